Run 3: placement at LANES 16 with scan stitching
================================================

Commit: 6b33819 (RTL at LANES 16), flow with the stitch stage between global placement and detailed placement.
Stages: synth, count, floorplan, pdn, scan_swap, global_place, scan_stitch, place; 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1 (LANES 32)
     - Run 3 (LANES 16)
   * - synthesised cells
     - 69,596
     - 64,099
   * - synthesised cell area
     - 9,324.1 um2
     - 8,608.1 um2
   * - die
     - 449.280 x 280.800 um
     - 445.824 x 278.640 um
   * - utilisation after placement
     - 52.2%
     - 52.2%
   * - SLVT share after placement
     - 14.9%
     - 15.9%
   * - WNS / TNS at SS, ideal clock
     - +7.1 ps / 0
     - +10.7 ps / 0
   * - scan chains
     - none
     - 16 of 952 or 953 flops, spread 0.1%

The path through ``rc_out_ready``, ``tpr_cfg`` and ``bm_tready`` is gone: the input now meets only egress registers.
The worst path is now the ``tst_bist_done`` register to its output port, against the 470 ps output budget::

    u_cfg/tst_bist_done$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)  156.0
    u_cfg/_1285_/Y (INVx3_ASAP7_75t_R)                         237.7
    wire880/Y (BUFx16f_ASAP7_75t_R)                            355.5
    tst_bist_done (out)                                        434.3
    slack (MET)                                                 10.7

Worst slack by unit (ps): top-level ports 10.7, u_cfg 75.0, u_bm_rx 111.9, u_egress 121.4, u_seq 144.8, u_bank0 159.5, u_bank2 159.8, u_bank1 187.9, u_cnode 200.9.
The scan flush passed on this database for all 16 chains.
