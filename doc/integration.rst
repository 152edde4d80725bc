Woad-TPR integration notes
==========================

``woad_tpr`` is delivered as one flat hard block in ASAP7, clocked at 943 ps, with 19 fakeram7_256x256 macros, memory BIST and 16 scan chains.
These notes give what the chip needs to place, clock, feed, constrain and test it.
The ports, packets and registers are specified in the Woad-TPR interface; the figures here come from the layout and its sign-off.

Release 1.3 is run 15's final database: every stage built from an empty build folder with the RTL of commit a1b7132, signed off by ``make signoff`` (SIGNOFF PASS in func, bist, shift and capture) and by the release run, with the views built from the same database.
Its record is ``runs/r15_release_1_3.rst``; a figure below without a run named is run 15's.
Releases 1.0 to 1.2 let a configuration response stalled on ``rc_out`` during BIST change under ``rc_out_valid``; release 1.3 holds it (Memory BIST, below).

Views
-----

``make views`` writes the hand-off views of a final database into ``build/woad_tpr/views``.
``VIEWS_DB`` names another database folder (one that holds ``final.odb`` and ``final.gds``), and ``VIEWS_DIR`` another output folder.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Written by
   * - ``woad_tpr.gds``
     - layout; the macros are empty cells named ``fakeram7_256x256``, since the kit has no layout for them
     - ``flow/stream_gds.py`` in the flow, copied
   * - ``woad_tpr.lef``
     - abstract: outline, pins, every layer obstructed except around each pin
     - ``flow/views_lef.tcl``
   * - ``woad_tpr.v``
     - scan-inserted netlist, without taps and fill
     - ``flow/views_spef.tcl``
   * - ``woad_tpr.spef``
     - extracted parasitics for every corner, since the kit has one set of extraction rules; the name map escapes the slashes of the flat names (``u_bank0\/u_llr0\/...``), as the netlist does
     - ``flow/views_spef.tcl``
   * - ``woad_tpr_MODE_CORNER_late.lib``, ``woad_tpr_MODE_CORNER_early.lib``
     - timing models of func, shift and capture at SS, TT and FF: the late model for the top's max (setup) analysis, the early one for its min (hold) analysis (Liberty models, below); bist mode has func's constraints but for case analysis of the same values, so func's models serve it
     - ``flow/views_lib.tcl``, in sta, from the netlist, SPEF and SDC views
   * - ``woad_tpr_MODE_CORNER.sdc``
     - constraints of func, bist, shift and capture at SS, TT and FF, each port budget against the sign-off's reference register
     - ``flow/views_sdc.tcl``
   * - ``woad_tpr.scandef``, ``woad_tpr_scan_chains.txt``
     - scan chains: a DEF ``SCANCHAINS`` section, and a table of ports, lengths, shift values and parities (Scan chain view, below)
     - ``flow/views_scan.tcl``
   * - ``readback.txt``
     - what each tool read back from the views, and each timing view's port slacks beside the sign-off's
     - ``flow/views_readback.tcl`` and ``flow/views_readback.py``
   * - ``scan_readback.txt``
     - the scan chain view compared with the scan flush and the chain report
     - ``flow/views_scan_readback.py``

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, which covers each used layer with one obstruction over the whole block, pins included.
``flow/views_lef.tcl`` then cuts each pin's shape out of its layer's obstruction, grown by the layer's least spacing and run out to the die edge that the pin touches.
The top therefore routes to every pin along its own layer from outside the block and crosses the block on no layer from M1 to M9.

The sign-off's constraints put each port budget against the register whose clock arrival is nearest the mean of all registers (``at_mean_arrival`` of the sign-off's SDC procedures), as a ``-reference_pin``.
The SDC views keep that register, named as the netlist view names it (``u_bank0\/u_llr1\/...``), so that they time the block as the sign-off does; they source no file.
Each view's header gives the mean register clock arrival and the reference register's early and late arrival at that mode and corner, for a top that gives the budgets as numbers.
The timer takes the reference register's late arrival for the max side of a port delay and its early arrival for the min side, inputs and outputs alike.
A top that gives each budget as one number for both sides, such as the mean arrival without derates, does not time the ports as the sign-off does.

The views are read back by the tools of the top:

* OpenROAD reads the abstract and checks that every port of the netlist has a pin on a die edge and that no obstruction of the pin's layer comes within the layer's spacing of it.
* KLayout reads the abstract and the GDS: one top cell ``woad_tpr``, the GDS's extent equal to the abstract's outline, a label for every port, and no empty cell but the macros.
* OpenSTA links the netlist against each corner's cell libraries, reads the SPEF (every driver annotated), reads each mode's SDC without a warning and runs ``check_setup``, which must list no unconstrained endpoint.
  For every endpoint whose worst path in the sign-off's timing facts (``build/signoff/full/timing/MODE/CORNER/sta.tsv``) starts at an input or ends at an output, it times the same path on the views and sets the two slacks side by side; a difference over 1 ps, an untimed path or a negative slack fails the readback.
  A func view at SS with one output budget 2 ps off must fail it (``tests/cases/views/shift_budget.sh``, run by ``make views``).
* OpenSTA reads each mode's late model with ``read_liberty -max`` and its early model with ``read_liberty -min`` into a netlist of its own, one mode a session, with the budgets as numbers against the reference register's arrival and the SDC view's clock, drivers, loads and derates, and sets each port's slack beside the netlist view's.
  A difference over 1 ps, an untimed port or a negative slack fails the readback.
  A func model at SS with one input's setup check 2 ps smaller must fail it (``tests/cases/views/model_arc.sh``).

Outline and pins
----------------

The die is 445.824 x 278.640 um, with its origin at the south-west corner.
Signals use M1 to M7; M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Ports
   * - west
     - 136
     - M4
     - ``rc_in_*``, ``rst_n``, ``clk``, ``rc_out_*``
   * - north
     - 68
     - M5
     - ``bm_t*``
   * - south
     - 37
     - M5
     - ``tst_*``
   * - east
     - none
     -
     -

The order of the pins along each edge, and each pin's position, are given in the Woad-TPR interface, sections Test pins and pin order and Pin positions.
The supply pins are the 81 VDD and 82 VSS straps on M9 (Power, below); the abstract has 163 supply pin shapes (run 15).

Clock
-----

``clk`` is the only clock: 943 ps in func and bist mode, 10 ns in shift and capture mode.
It enters on the west edge at mid-height, beside ``rst_n``.
The read channel and the buffer manager are balanced to the block's insertion delay, so the top must know it at each corner.

The table gives the insertion delay (the latest clock pin), the skew over every flop, clock-gate and macro clock pin, and the mean arrival at the flops, from ``scripts/clock_report`` on the extracted routed database (arrival midway between early and late).
The figures are run 15's final database (release 1.3).

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Mean flop arrival (ps)
     - Source
   * - SS
     - 335.8
     - 73.1
     - 315.2
     - run 15
   * - TT
     - 273.0
     - 65.8
     - 248.7
     - run 15
   * - FF
     - 240.6
     - 73.9
     - 211.1
     - run 15

The bounds are 350 ps of insertion and 80 ps of skew at every corner; run 15 meets both.
The latest clock pin's late arrival, with the 5% late derate of the constraints, is 359.3 ps at SS (``route_clock_slow.rpt``); the bound is judged on the arrival midway between early and late.
The clock-pin slew is at most 44.3 ps at TT with extracted parasitics (``route_clock_typical.rpt``, run 15).

Port budgets
------------

Each budget is the time that the logic outside takes, counted from the mean register clock arrival inside the block, at both ends: an input arrives at most the budget after it, an output is taken at most the budget before the next one.
The least delay is 0 for every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget, input and output (ps)
   * - ``rc_in_*``, ``rc_out_*``, ``rst_n``
     - west
     - 380
   * - ``bm_t*``
     - north
     - 470
   * - ``tst_*``
     - south
     - 470

The constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output, a clock uncertainty of 28 ps for setup and 8 ps for hold, derates of 0.95 and 1.05 on cells and nets, and 0.90 and 1.10 on the macros.
The sign-off measured the port registers' clock arrival within 27.0 ps of the mean at SS, 21.5 ps at TT and 28.4 ps at FF, against 47.15 ps.

The mean register clock arrival, and the reference register's early and late arrival, of each SDC view (``flow/views_sdc.tcl``, run 15); func, bist, shift and capture give the same:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (ps)
     - Reference register, early (ps)
     - Reference register, late (ps)
   * - SS
     - 315.2
     - 291.3
     - 339.1
   * - TT
     - 248.7
     - 228.8
     - 268.7
   * - FF
     - 211.1
     - 196.5
     - 225.7

The shift constraints hold the scan flops' ``SE`` pins, not the clock gates' test enable (``doc/constraints.rst``, Case analysis), so the timer passes the clock through the gates and the mean counts every register.

The SDC views' port slacks in func mode, each the sign-off's on the same path (``readback.txt``, run 15; bist, shift and capture have the same hold figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - setup from inputs (ps)
     - hold from inputs (ps)
     - setup to outputs (ps)
     - hold to outputs (ps)
     - worst setup / hold over all paths (ps)
   * - SS
     - 16.4
     - 23.3
     - 96.5
     - 85.3
     - 2.3 / 6.3
   * - TT
     - 163.5
     - 15.7
     - 176.5
     - 49.0
     - 163.5 / 3.8
   * - FF
     - 233.2
     - 6.6
     - 221.0
     - 18.2
     - 221.0 / 3.4

The worst setup from an input at SS is ``rc_out_ready``'s (16.4 ps), at the enables of the skid entry's clock gates (``u_egress/g_out[0].u_skid_icg``).
The readback compared 641 to 645 port paths a corner in func and bist, 2,873 to 2,877 in shift and 33,533 to 33,537 in capture with the sign-off's timing facts; the largest difference was 0.00 ps in every mode and corner.

Liberty models
--------------

Each mode and corner has two models: ``woad_tpr_MODE_CORNER_late.lib`` for the top's max (setup) analysis and ``woad_tpr_MODE_CORNER_early.lib`` for its min (hold) analysis.
The readback reads them with ``read_liberty -max`` and ``read_liberty -min``; OpenSTA's ``define_scene`` takes the same pair as ``-liberty_max`` and ``-liberty_min`` (not tried).
Both hold the same setup and hold checks at the inputs; the late model holds the late clock-to-output delay of each output, the early model the early one.

OpenSTA's source of ``write_timing_model`` sets the SDC's derates aside while it measures, and writes one clock-to-output table an arc, from the late arrival, for setup and hold alike.
A model written so reads more slack than the netlist view in every class, hold included.

``flow/views_lib.tcl`` therefore keeps ``write_timing_model``'s pins, pin capacitances and arcs, and measures every value again on the netlist view with the mode's SDC view, derates included:

* an input's setup margin: the data delay from the port to the check, less the clock delay from ``clk`` to the checking register, plus the setup time; its hold margin: the clock delay less the data delay plus the hold time; each the largest over every endpoint, for a rising and a falling input;
* an output's clock-to-output delay, late and early, from ``clk`` to the port with the SDC view's 5 fF load.

The top counts each driver's delay into the model pin's capacitance; the netlist view counts it into the port's net with its parasitics, and the two differ.
At SS, ``tst_bist_start``'s ``BUFx4_ASAP7_75t_R`` took 29.5 ps into its net in the netlist view (late) and 18.2 ps into its 9.28 fF pin capacitance without derates (run 12's views).
The script therefore times the model as the readback does (the SDC view's clock, drivers, loads and derates), takes the top's driver delay at each input and at ``clk`` out of each arc, and shifts each clock-to-output table to the measured delay at the load where the top looks it up: the 5 fF plus the pin's own capacitance, which the top adds (4.92 fF for ``tst_scan_out[15]``).
The measured values are written into copies of ``write_timing_model``'s model; the slope of each output table over load stays the driving cell's.

The top must:

* read the late model for its max analysis and the early one for its min analysis;
* keep its own derates and set 1.0 on the block's instance, ``-cell_delay`` and ``-cell_check``, since the arcs carry the block's derates;
* drive each input with ``BUFx4_ASAP7_75t_R`` and load each output with 5 fF, as the budgets assume; the models are measured at that driver and load.

The readback's figures (run 15's final database, the sign-off's timing facts), the largest difference from the netlist view over every port path; 0.00 is under 0.005 ps:

.. list-table::
   :header-rows: 1

   * - Modes
     - Port paths a corner
     - Late and early models at SS, TT and FF (ps)
   * - func, bist
     - 476
     - 0.00
   * - shift, capture
     - 478
     - 0.00

The worst slack of every class (setup and hold from the inputs and to the outputs) reads the netlist view's to 0.1 ps in every mode and corner; func SS: setup from inputs 16.4 ps, hold from inputs 23.3 ps, setup to outputs 96.5 ps, hold to outputs 85.3 ps.
Shift's and capture's models count ``tst_scan_en``, so they compare two port paths more than func's.

What remains:

* Another driver at an input changes the top's driver delay into the pin's capacitance, but not the arc, which holds the difference between ``BUFx4_ASAP7_75t_R``'s delay into the port's net and into its pin capacitance (on run 12's views, -0.5 to +10.5 ps at SS and -0.2 to +11.4 ps at FF; over 1 ps only at ``tst_bist_start``, ``tst_scan_in[2]``, ``tst_scan_in[4]``, ``tst_scan_in[15]`` and ``bm_tdata[32]`` to ``bm_tdata[36]``, func models; not measured again on release 1.3).
* Another load at an output moves along the table's slope, which is the driving cell's without derates and without the parasitics of the block's net.
* The checks are scalars: the input's slew at the pin, which moves the block's first delays, is taken at the documented driver's.
* The ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` are ``write_timing_model``'s, without derates; the readback compares port slacks only.

The shift and capture models give ``tst_scan_en`` a setup and a hold check, the worst of its paths (shift: to the clock gates' ``SE`` pins; capture: to the ``SE`` pins of the scan flops and of the clock gates), and every model gives ``tst_scan_in`` and ``tst_scan_out`` arcs; ``tst_mode`` is held by case analysis in every mode and has no arc.

Reset
-----

``rst_n`` is a synchronous, active-low reset, registered at the west edge.
It must be held low for at least 8 cycles of a running ``clk``.
The internal reset is asserted two cycles after ``rst_n`` falls and released two cycles after it rises; the first transfer can be accepted in the third cycle after ``rst_n`` rises.
While the internal reset is asserted, ``rc_in_ready``, ``bm_tready``, ``rc_out_valid``, ``tst_bist_done`` and ``tst_bist_fail`` are low.
Reset clears the control path (engine state, loaded flags, parameters, error counters, BIST results and any latched BIST request), ends a BIST run, and leaves the contents of the 19 memories as they are.
The Woad-TPR interface, section Clock and reset, is the reference.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``tst_mode``
     - ``tst_scan_en``
     - Entered by
   * - func
     - 943 ps
     - 0
     - 0
     - holding both test pins low; the read channel and buffer manager then drive the engine
   * - bist
     - 943 ps
     - 0
     - 0
     - a BIST-start packet or a rising ``tst_bist_start``, taken when the engine is idle; the run ends by itself
   * - shift
     - 10 ns
     - 1
     - 1
     - both test pins high, ``clk`` slowed to 100 MHz; the constraints hold the scan flops' ``SE`` pins at 1 and time ``tst_scan_en`` into the clock gates
   * - capture
     - 10 ns
     - 1
     - 0
     - ``tst_mode`` high and ``tst_scan_en`` low for the capture cycles; the constraints leave ``tst_scan_en`` free and time its fall after the last shift edge into every ``SE`` pin

func and bist differ only in what the engine does; their constraints are the same.
``tst_mode`` holds every macro's chip enable low, so shift and capture cycles reach no macro.

Scan
----

Every flop is a scan flop (the kit's SDFH, with an inverting output only), on one of 16 chains from ``tst_scan_in[i]`` to ``tst_scan_out[i]``.
There are no lock-up latches, since every flop takes the rising edge of ``clk``.
The chains are stitched by location after placement; the chain report ``scan_chains.txt`` of the flow gives each chain's flops in order and its parity.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Parity
     - Source
   * - 7, 15
     - 959
     - odd: each bit comes out inverted
     - run 15
   * - the other 14
     - 958
     - even
     - run 15

The 15,330 scan flops (15,231 of the RTL and 99 spare flops) spread over the chains within 0.104%.
``scripts/scan_flush`` shifted a pattern through all 16 chains of run 15's final database in shift mode at 10 ns and passed.

Scan chain view
---------------

``make views`` writes the chains of the final database as two views, both by ``flow/views_scan.tcl``:

* ``woad_tpr.scandef``: a DEF ``SCANCHAINS`` section with one chain for each ``tst_scan_in[i]``, named ``chain0`` to ``chain15``, each in a partition of its own so that no flop moves between chains.
  Each chain runs from ``START PIN tst_scan_in[i]`` to ``STOP PIN tst_scan_out[i]`` and lists every flop in one ``ORDERED`` segment, from the scan input, as ``name ( IN SI ) ( OUT QN )``.
  The names are those of the layout's DEF.
* ``woad_tpr_scan_chains.txt``: for each chain, its scan-in and scan-out ports, its length, the shift values of ``tst_scan_en`` and ``tst_mode``, the buffers and inverters on its path, and its parity at the scan output; then each flop with its position and its parity at SI.

Each chain is traced from the database's connectivity, not from the chain report: from ``tst_scan_in[i]`` through SI and QN of each flop, and through any cell that the Liberty gives as a buffer or an inverter, to ``tst_scan_out[i]``.
A fork, a loop, a flop off the chains or a path through any other cell stops the script.
The parity counts the inversions of the scan-in bit from the port: one for each QN and one for each inverter.
A flop's parity is taken at its SI, so on a path without inverters flop j holds the bit inverted j times.
``tst_scan_en`` is traced through buffers and inverters to the SE pin of every scan flop and every clock gate; its shift value is the one that puts 1 on all of them.
``tst_mode`` takes the value that the shift mode's constraints set.
The scan DEF names only the flops; the buffers on the chain paths (port buffers, repair and hold buffers) are counted in the table.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Parity at the scan output
     - Buffers on the path
     - Source
   * - 7, 15
     - 959
     - odd
     - 25 and 22
     - run 15
   * - the other 14
     - 958
     - even
     - 25 to 92
     - run 15

No chain has an inverter.
In shift, ``tst_scan_en`` at 1 reaches SE at 1 on all 15,330 scan flops, the 99 spare flops included, and opens all 1,116 clock gates; ``tst_mode`` is 1 (run 15).

``flow/views_scan_readback.py`` reads the view back into ``scan_readback.txt``:

* OpenROAD reads the layout's DEF with the view's ``SCANCHAINS`` added and writes it again; the chains it writes are the view's.
* Every flop of the scan DEF is an ``SDFH`` component of the layout's DEF, and the DEF has no other ``SDFH``.
* ``scripts/scan_flush`` runs on the same database.
  The netlist it writes, traced again, gives the same order and parities; its flop list gives the same flops; and its simulation measures the same length and parity at every scan output.
* The chain report ``scan_chains.txt`` gives the same order, lengths and parities.

The scan flush checks only the length and parity of each chain, so the order is checked only against the traced netlist and the chain report; the view's trace and the readback's netlist trace follow the same method, written twice.
A copy of the view with flops 300 and 301 of chain 5 swapped, written by ``tests/cases/scan_view/bad_view.py``, fails the readback at position 300 of chain 5, and ``make views`` requires that failure.
OpenROAD's DEF reader stops on a chain without a partition, so the view gives each chain one.

Spare cells
-----------

The block carries spare cells for a metal-only ECO (``doc/eco.rst``, Spare cells).

* 99 clusters on a grid of about 34 by 25 um over the standard-cell area: the west strip, the three bank spines and the hub. Every register lies within 30 um (Manhattan) of a cluster's centre.
* Each cluster: two NAND2, two NOR2, two inverters, AOI21, OAI21, AO21, OA211, XOR2, XNOR2, AO22, BUFx2, BUFx4f, the delay cells HB2 and HB4 (RVT), and one scan flop ``SDFHx1_ASAP7_75t_L``; 18 cells and 36 ties, 359.4 um2 in all, 0.297% of the core.
* Names: ``spare_cNNN_<kind>_<k>`` (for example ``spare_c012_nand2_1``); the tie of input ``PIN`` is ``spare_cNNN_<kind>_<k>_tie_PIN`` on the net ``..._tie_PIN_net``.
  ``spares.rpt`` of the flow lists each cluster's centre; the netlist, DEF, GDS and scan chain views carry every spare.
* Every spare is placed ``FIRM``; the gates' inputs are tied low, each through its own tie, and their outputs are open.
* The spare flops are scanned and clocked: each sits on an ungated clock leaf and on a scan chain, with only ``D`` tied, so the chains hold (15,231 + 99) / 16 flops, 958 or 959.
  A test program takes these lengths from the scan chain view of its release.

The spares lie inside the block, under its abstract's obstructions, so an ECO reaches them only in the block's own database: it frees a spare's inputs from their ties and wires the spare with the block's metal (``doc/eco.rst``, Procedure for a metal-only ECO).
The top sees a changed block as new views of the same outline and pins.

Memory BIST
-----------

BIST is started by a BIST-start packet on the read channel (header type 0x04, no payload) or by a rising edge of ``tst_bist_start``.
``tst_mode`` and ``tst_scan_en`` must be held low throughout the run, as in func mode: raising ``tst_mode`` during a run loses the operations of those cycles, and the results of that run are not valid.
All 19 macros are tested in parallel by March C- on solid and checkerboard backgrounds and an address-decoder pass, 7,680 operations.

``tst_bist_done`` falls in the cycle after a request is accepted and rises when the results are final; ``tst_bist_fail`` is then the OR of the 19 fail bits.
BIST_FAIL and BIST_RESULT0 to BIST_RESULT3 give each macro's fail bit and first failing row, in the order of the interface's BIST results table.
Configuration reads are answered while BIST runs, so the read channel can poll STATUS; a response holds on ``rc_out`` while ``rc_out_ready`` is low (bench run ``bist_read``).

.. list-table::
   :header-rows: 1

   * - Run
     - By pin (cycles)
     - By packet (cycles)
     - Fail bits
     - Source
   * - RTL, bench run ``test=bist``
     - 7,692
     - 7,691
     - all 19 clear
     - sign-off ``bench``, run 15
   * - final routed, scan-inserted netlist, run ``test=bist``, from three random starts and all ones
     - 7,692
     - 7,691
     - all 19 clear
     - sign-off ``gatesim``, run 15
   * - final netlist, ``scripts/bist_fault`` with ``clean.case``
     - 7,692
     - 7,691
     - all 19 clear
     - own script, run 15
   * - final netlist, ``scripts/bist_fault`` with one stuck cell planted in macro 9 (row 0x5a) or macro 18 (row 0xff)
     - 7,692
     - 7,691
     - the planted macro alone, at the planted row
     - own script, run 15

The bound is 12,000 cycles from a request taken in IDLE; a latched request, or one made during a run, starts its run when IDLE returns.
The bench reads BIST_FAIL and all four result registers after each run and requires them to be zero; it counts from the first cycle with ``tst_bist_start`` high, or from the last beat of the packet, to the first cycle with ``tst_bist_done`` high.
In gate simulation the sign-off holds ``tst_scan_en`` at 0, as its configuration's ``[[inserted]]`` entry says; the bench holds ``tst_scan_in`` at 0, and ``tst_mode`` at 0 except in the run that raises it on purpose to make every macro fail.

Power
-----

VDD and VSS run on every layer from M1 to M9: rails on M1 and M2, straps on M5, sparse straps on M6 and M7, and a mesh on M8 and M9.
M9 is the feed layer: 81 VDD and 82 VSS straps, 1.6 um wide, each net on a 5.4 um pitch (the power document gives every layer).
The static IR figure assumes a flip-chip feed from bumps on a 50 um array centred on the die, 9 by 6, VDD and VSS alternating, each bump with a 16 um pad that feeds the M9 straps of its rail under it: 27 bumps and 243 feed points for each net (``signoff/feed_points.toml``).
A different feed changes the figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - power in bist mode, TT, ``test=bist`` activity
     - 137.2 mW
     - sign-off ``power``, run 15
   * - static IR drop, bist mode
     - 0.905% on VDD (6.33 mV), 0.958% on VSS (6.71 mV), against 2%; worst at ``clktrunk_1``
     - sign-off ``ir``, run 15

Each macro is counted at 5 mW in bist mode: the macro's Liberty gives about 3 mW at 943 ps, and the sign-off adds 2 mW to each.
The block's drop adds to the chip's own, so the 2% limit is the block's share.

Estimates
---------

The kit gives the macro a typical view only, and no layout.
These figures rest on it and are estimates:

* every timing path through a macro at SS and FF (the typical view with derates of 0.90 and 1.10), so also setup and hold through the macros in the sign-off and in the Liberty views at SS and FF;
* the macros' clock-pin load in the clock figures at SS and FF;
* the power in bist mode and the static IR drop, which take the macros' power from the typical view plus the 2 mW added to each;
* the GDS, whose macro cells are empty, so the chip's layout checks do not cover the macros' insides.

Open items
----------

Run 15's sign-off (``make signoff``) passes every check: SIGNOFF PASS, 29 checks passed, ``signoff/pending`` empty.
What the top should know:

* Setup at SS is met by 2.3 ps and hold at FF by 3.4 ps.
* The late and early Liberty models reproduce the netlist view's port slacks at the budgets' driver and load; with another driver or load, time the ports with the netlist, SPEF and SDC views (Liberty models, above).
* The DRC of the whole sign-off judged 252 of the die's 1,260 windows; no further draw has run on release 1.3.
* The kit has no LVS deck: the sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
