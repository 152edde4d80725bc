Run 1: first synthesis and placement at LANES 32
================================================

Commit: the flow commit after ``df21da8`` (RTL at LANES 32).
Stages: synth, count, floorplan, pdn, scan_swap, place; 8 threads.

The first full synthesis by OpenROAD-flow-scripts gave 69,596 cells, against the plan's estimate of about 50,000.
The count script splits them as follows.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
   * - flops
     - 16,271
   * - clock gates
     - 446
   * - buffers
     - 3,538
   * - inverters
     - 17,152
   * - ties
     - 3
   * - other logic
     - 32,167
   * - macros
     - 19

The 17,152 inverters come mostly from the flops: the kit's scan flop has only an inverted output, so the flow maps every register to DFFHQNx1 with an inverter beside it.
The synthesised standard-cell area was 9,324.1 um2, which gave a core of 122,117 um2 and a die of 449.280 x 280.800 um.

Placement reached 52.2% utilisation, WNS +7.1 ps and TNS 0 at the slow corner with an ideal clock, scan flops, the derates and 28 ps of uncertainty.
The five worst paths start at ``rc_out_ready``, run through the egress and the configuration unit, and end at ``bm_tready``'s register across the die::

    rc_out_ready (in)                          420.3
    u_egress/wire1815/Y (BUFx16f_ASAP7_75t_R)  477.7
    u_cfg/_2313_/Y (AO21x1_ASAP7_75t_R)        733.3
    u_bm_rx/bm_tready$_SDFF_PP0_/D             885.0
    slack (MET)                                  7.1

Decision: this path is cut in the RTL by driving ``drain_done`` and ``resp_taken`` from registers (see run 2).
