Woad-TPR physical flow
======================

``woad_tpr`` is synthesised by OpenROAD-flow-scripts and then taken through the team's own Tcl stages in OpenROAD, up to a detailed-placed database.
The ``Makefile`` at the repository's root runs the stages.
``make`` builds every stage and runs the floorplan checks, ``make synth floorplan pdn scan_swap place`` builds them one at a time, and ``make clean`` removes ``build/woad_tpr``.
``FLOW_HOME`` must name the flow folder of OpenROAD-flow-scripts, as on the machines of the project.
Every OpenROAD run uses 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes to ``build/woad_tpr``
   * - ``synth``
     - ``flow/config.mk`` in OpenROAD-flow-scripts
     - ``rtl/*.v``, ``constraints/flow.sdc``
     - ``1_synth.v``, ``synth.rpt``
   * - ``count``
     - ``scripts/count_cells``
     - ``1_synth.v``
     - ``cells.rpt``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``1_synth.v``
     - ``2_floorplan.odb``, ``floorplan.rpt``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``2_floorplan.odb``
     - ``3_pdn.odb``, ``pdn.rpt``, ``feed_points.toml``
   * - ``scan_swap``
     - ``flow/scan_swap.tcl``
     - ``3_pdn.odb``
     - ``4_scan.odb``, ``scan_swap.rpt``
   * - ``place``
     - ``flow/place.tcl``, ``scripts/placement_image.py``
     - ``4_scan.odb``, ``constraints/flow.sdc``
     - ``5_place.odb``, ``place.rpt``, ``place.png``
   * - ``check``
     - ``scripts/utilisation``, ``scripts/slvt_share``, ``scripts/check_floorplan``
     - ``5_place.odb``
     - nothing; each fails on a miss

All stages also read ``flow/settings.tcl``, which holds the views and the settings of every stage.
Each stage writes its log as ``STAGE.log`` and adds its run time to ``times.txt``.

A stage is redone when the content of one of its inputs changes, never on a date alone.
For each stage the Makefile keeps ``stamp/STAGE``, the SHA-256 sums of the stage's inputs (scripts, settings, the previous stage's database, and for synthesis the RTL, the SDC and the cells barred from mapping).
The stamp is rewritten only when the sums change, and the stage depends on the stamp.
A stage that fails leaves no database behind.

Synthesis
---------

OpenROAD-flow-scripts runs its ``synth`` target alone, in ``build/woad_tpr/orfs``, from a clean folder each time.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``CORNER``
     - ``WC``
     - the platform's default is the fast corner; the clock is met at SS
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - the first named gives the flops, ties and clock buffers
   * - ``ADDER_MAP_FILE``
     - empty
     - the stock full and half adders make slow ripple chains
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - no generic ABC pass before technology mapping
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 0
     - every module is kept, so every cell's name starts with its unit's path (``u_bank0/...``)
   * - ``DONT_USE_CELLS``
     - the platform's list and ``DFFHQx4_ASAP7*``
     - Yosys would map every flop to DFFHQx4, which has no scan twin; without it flops map to DFFHQN
   * - ``ADDITIONAL_LEFS``, ``ADDITIONAL_LIBS``
     - ``fakeram7_256x256`` of the platform
     - the memory macro

``DONT_USE_CELLS`` is given on make's command line, because the platform's configuration overwrites it.
The flow keeps each register's name, with a suffix that Yosys adds (``u_bank0/b_active$_SDFF_PP0_``).
The RTL instantiates its clock gates, so no clock-gating pass is run.

The cell count by unit and kind is ``cells.rpt``.
``scripts/count_cells`` links the netlist against the kit's LEF files and stops on a missing or unreadable file, a syntax error and an unknown cell.

Floorplan, power grid and pins
------------------------------

``flow/floorplan.tcl`` sizes the core from the synthesised cell area, places the 19 macros and the pins, cuts the rows, adds the blockages and places the taps.
The synthesis ties are split, one for each load.
``flow/pdn.tcl`` builds the grid from M1 to M9 and writes the feed points.
The floorplan's design and the grid's layers are described in the Woad-TPR floorplan document.

Scan flops
----------

``flow/scan_swap.tcl`` replaces each ``DFFHQNxN`` by the ``SDFHxN`` of the same drive and threshold voltage, keeping its name and its D, CLK and QN nets.
SE goes to the net of ``tst_scan_en``, and SI to a single ``TIELOx1`` until the chains are stitched by location after global placement.
The stage stops if any other register remains, such as a negative-edge flop, a latch or a flop with an asynchronous reset.
OpenROAD's ``scan_replace`` is not used, because it crashes on ASAP7.

Placement
---------

``flow/place.tcl`` reads the flow SDC (``constraints/flow.sdc``) at the slow corner, with the platform's wire resistance and capacitance.
It stops if the SDC names an object that does not exist or leaves an endpoint unconstrained.

#. Timing-driven global placement at a target density of 0.60.
#. Buffers on every input and output port, then ``repair_design`` for slew, capacitance and long wires.
#. Detailed placement, ``repair_timing -setup``, and detailed placement again, then ``check_placement``.

The SDC in ps and fF takes its units from the first Liberty file read, so the macro's Liberty, in ns and pF, is read last.
The clock is ideal at this stage: slack includes the 28 ps of setup uncertainty and the derates of 5% on cells and nets and 10% on the macros, but no skew.

``place.rpt`` gives the worst slack, the total negative slack, the worst slack of each unit's endpoints, and the five worst paths.
``place.png`` draws the placed cells coloured by unit, with the macros in grey.

Checks
------

.. list-table::
   :header-rows: 1

   * - Script
     - Holds the design to
   * - ``scripts/utilisation``
     - prints cells, taps and macros over the core area; fails on a file that is not a database and on unplaced instances
   * - ``scripts/slvt_share``
     - SLVT cells (``*_SL``) at most 32% of the standard cells, taps left out; reads a database or a netlist
   * - ``scripts/check_floorplan``
     - an outline of 1.6:1, utilisation within 3 points of 53%, each macro's orientation and column by bank, the spines, the west strip, the hub and the syndrome macro's place, no row in a halo, the 12 blockages, no short row, each pin's edge, layer and order, ``clk`` at mid-height, signal and clock layers within M1 to M7 in ``flow/settings.tcl``, and every register a scan flop whose enable comes from ``tst_scan_en`` through buffers

Results
-------

The first run on the RTL at 32 lanes gave these figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
   * - synth
     - 81 s
   * - count
     - 3 s
   * - floorplan
     - 11 s
   * - pdn
     - 147 s
   * - scan_swap
     - 3 s
   * - place
     - 512 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesised cells (macros included)
     - 69,596, of which 16,271 flops and 446 clock gates
   * - synthesised standard-cell area
     - 9,324.1 um2
   * - standard-cell area after placement
     - 10,744.3 um2, and 427.7 um2 of taps
   * - utilisation after placement
     - 52.22%
   * - SLVT share after placement
     - 14.92% (10,506 of 70,410 cells)
   * - worst setup slack, slow corner, ideal clock
     - +7.1 ps
   * - total negative slack
     - 0 ps


The synthesised cells by unit and kind (``cells.rpt``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Buffers
     - Inverters
     - Ties
     - Logic
     - Macros
     - Cells
     - Area (um2)
   * - top level
     - 0
     - 0
     - 16
     - 0
     - 1
     - 0
     - 0
     - 17
     - 1.2
   * - u_bank0
     - 4,210
     - 117
     - 793
     - 4,589
     - 0
     - 7,327
     - 6
     - 17,042
     - 2284.9
   * - u_bank1
     - 3,954
     - 109
     - 786
     - 4,794
     - 0
     - 7,401
     - 6
     - 17,050
     - 2237.2
   * - u_bank2
     - 3,954
     - 109
     - 786
     - 4,794
     - 0
     - 7,401
     - 6
     - 17,050
     - 2237.2
   * - u_bist
     - 36
     - 0
     - 21
     - 28
     - 0
     - 123
     - 0
     - 208
     - 27.0
   * - u_bm_rx
     - 93
     - 0
     - 9
     - 94
     - 0
     - 76
     - 0
     - 272
     - 40.0
   * - u_cfg
     - 333
     - 9
     - 174
     - 166
     - 2
     - 773
     - 0
     - 1,457
     - 201.4
   * - u_cnode
     - 1,250
     - 39
     - 494
     - 1,247
     - 0
     - 5,414
     - 0
     - 8,444
     - 1064.3
   * - u_egress
     - 1,416
     - 42
     - 223
     - 405
     - 0
     - 1,782
     - 0
     - 3,868
     - 662.5
   * - u_ingress
     - 236
     - 4
     - 63
     - 162
     - 0
     - 456
     - 0
     - 921
     - 127.2
   * - u_reset
     - 12
     - 0
     - 11
     - 13
     - 0
     - 0
     - 0
     - 36
     - 5.2
   * - u_seq
     - 133
     - 0
     - 84
     - 107
     - 0
     - 684
     - 0
     - 1,008
     - 126.0
   * - u_syn
     - 644
     - 17
     - 78
     - 753
     - 0
     - 730
     - 1
     - 2,223
     - 310.0
   * - total
     - 16,271
     - 446
     - 3,538
     - 17,152
     - 3
     - 32,167
     - 19
     - 69,596
     - 9324.1

Inverters are a quarter of the cells, because the flops have only an inverted output (QN).

The worst path runs from the input ``rc_out_ready`` through ``u_egress`` and ``u_cfg`` to the register ``u_bm_rx/bm_tready``.
It spends 380 ps of input delay and 505 ps of logic and wire across the die.
Inside the banks, the worst endpoint has 123 ps of slack.
