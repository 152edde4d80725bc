Woad-TPR integration notes
==========================

``woad_tpr`` is delivered as one flat hard block in ASAP7, clocked at 943 ps, with 19 fakeram7_256x256 macros, memory BIST and 16 scan chains.
These notes give what the chip needs to place, clock, feed, constrain and test it.
The ports, packets and registers are specified in the Woad-TPR interface; the figures here come from the layout and its sign-off.

Release 1.0 is run 11's final database (commit adf812d): ``make signoff`` from a clean clone gave SIGNOFF PASS, with the views built from the same database.
Every figure below is run 11's unless it names another run.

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
   * - ``woad_tpr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of func mode at each corner, one corner a session
     - ``flow/views_lib.tcl``
   * - ``woad_tpr_MODE_CORNER.sdc``
     - constraints of func, bist, shift and capture at SS, TT and FF, with the port delays as numbers
     - ``flow/views_sdc.tcl``
   * - ``readback.txt``
     - what each tool read back from the views
     - ``flow/views_readback.tcl`` and ``flow/views_readback.py``

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``, which covers each used layer with one obstruction over the whole block, pins included.
``flow/views_lef.tcl`` then cuts each pin's shape out of its layer's obstruction, grown by the layer's least spacing and run out to the die edge that the pin touches.
The top therefore routes to every pin along its own layer from outside the block and crosses the block on no layer from M1 to M9.

The sign-off's constraints put each port budget against the register whose clock arrival is nearest the mean of all registers (``at_mean_arrival`` of the sign-off's SDC procedures).
The SDC views give it as a number instead: each input delay is the budget plus the mean register clock arrival of that mode and corner, and each output delay the budget minus it.
They source no file and name only ports, clocks and library cells, so each is one view per mode and corner.

The views are read back by the tools of the top:

* OpenROAD reads the abstract and checks that every port of the netlist has a pin on a die edge and that no obstruction of the pin's layer comes within the layer's spacing of it.
* KLayout reads the abstract and the GDS: one top cell ``woad_tpr``, the GDS's extent equal to the abstract's outline, a label for every port, and no empty cell but the macros.
* OpenSTA links the netlist against each corner's cell libraries, reads the SPEF (every driver annotated), reads each mode's SDC without a warning, runs ``check_setup`` and gives the worst setup and hold slack; it then reads the corner's Liberty model and checks its pins against the netlist's ports.

Outline and pins
----------------

The die is 445.824 x 278.640 um, with its origin at the south-west corner (run 11).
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
The supply pins are the 81 VDD and 82 VSS straps on M9 (run 11, grid B: M8 and M9 every 5.4 um); the abstract has 163 supply pin shapes.

Clock
-----

``clk`` is the only clock: 943 ps in func and bist mode, 10 ns in shift and capture mode.
It enters on the west edge at mid-height, beside ``rst_n``.
The read channel and the buffer manager are balanced to the block's insertion delay, so the top must know it at each corner.

The table gives the insertion delay (the latest clock pin), the skew over every flop, clock-gate and macro clock pin, and the mean arrival at the flops, from ``scripts/clock_report`` on the extracted routed database (arrival midway between early and late).
The figures are run 11's final database (``make signoff``, commit adf812d).

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Mean flop arrival (ps)
     - Source
   * - SS
     - 338.6
     - 68.4
     - 321.9
     - run 11
   * - TT
     - 272.4
     - 66.5
     - 253.2
     - run 11
   * - FF
     - 237.7
     - 72.7
     - 214.1
     - run 11

The bounds are 350 ps of insertion and 80 ps of skew at every corner; run 11 meets both (run 7 read 437.6 ps and 182.4 ps at SS).
With the 5% late derate of the constraints, the latest clock pin reads 363.9 ps at SS (``route_clock_slow.rpt``); the bound is judged on the underated arrival.
The clock-pin slew is at most 38.7 ps at TT with extracted parasitics (``route_clock_typical.rpt``, run 11).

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
The sign-off measured the port registers' clock arrival within 23.0 ps of the mean at SS, 28.5 ps at TT and 34.6 ps at FF, against 47.15 ps (run 11).

The SDC views resolve the mean arrival to these numbers (``flow/views_sdc.tcl`` on run 11's final database):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - func
     - 321.9
     - 253.2
     - 214.1
   * - bist
     - 321.9
     - 253.2
     - 214.1
   * - shift
     - 318.8
     - 247.5
     - 206.7
   * - capture
     - 321.9
     - 253.2
     - 214.1

In shift mode the clock gates' test enable is held at 1, and the timer then passes no clock through them, so the mean counts only the ungated registers.

The views' port slacks in func mode (``readback.txt``, run 11):

.. list-table::
   :header-rows: 1

   * - Corner
     - setup from inputs (ps)
     - hold from inputs (ps)
     - setup to outputs (ps)
     - hold to outputs (ps)
     - worst setup / hold over all paths (ps)
   * - SS
     - 115.5
     - 37.1
     - 30.5
     - 52.3
     - 0.9 / 21.6
   * - TT
     - 209.3
     - 30.0
     - 116.4
     - 18.3
     - 116.4 / 11.6
   * - FF
     - 255.3
     - 22.0
     - 169.1
     - -3.0
     - 169.1 / -3.0

The FF views read -3.0 ps of hold to an output in func, bist and capture.
Sign-off times the same budgets against the register whose clock arrival is nearest the mean and reads at least +1.7 ps of hold on every path at FF, outputs included.
In run 7 the views were 17.5 to 28.8 ps more pessimistic than the sign-off at the outputs and 17.6 to 21.1 ps less pessimistic at the inputs; the cause was not analysed.
Until it is, the top must take neither the views' input slack nor their output hold as the block's: the sign-off's figures are the block's.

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
     - both test pins high, ``clk`` slowed to 100 MHz
   * - capture
     - 10 ns
     - 1
     - 0
     - ``tst_mode`` high and ``tst_scan_en`` low for the capture cycles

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
   * - 0
     - 951
     - odd: each bit comes out inverted
     - run 11
   * - 1 to 15
     - 952
     - even
     - run 11

The 15,231 scan flops spread over the chains within 0.11%.
``scripts/scan_flush`` shifted a pattern through all 16 chains of run 11's final database in shift mode at 10 ns and passed (runs 7 and 10 too).

Memory BIST
-----------

BIST is started by a BIST-start packet on the read channel (header type 0x04, no payload) or by a rising edge of ``tst_bist_start``.
``tst_mode`` and ``tst_scan_en`` must be held low throughout the run, as in func mode: raising ``tst_mode`` during a run makes every macro fail.
All 19 macros are tested in parallel by March C- on solid and checkerboard backgrounds and an address-decoder pass, 7,680 operations.

``tst_bist_done`` falls in the cycle after a request is accepted and rises when the results are final; ``tst_bist_fail`` is then the OR of the 19 fail bits.
BIST_FAIL and BIST_RESULT0 to BIST_RESULT3 give each macro's fail bit and first failing row, in the order of the interface's BIST results table.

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
     - sign-off ``bench``, run 11
   * - final routed, scan-inserted netlist, run ``test=bist``, from three random starts and all ones
     - 7,692
     - 7,691
     - all 19 clear
     - sign-off ``gatesim``, run 11
   * - final netlist, ``scripts/bist_fault`` with ``clean.case``
     - 7,692
     - 7,691
     - all 19 clear
     - own script, run 11
   * - final netlist, ``scripts/bist_fault`` with one stuck cell planted in macro 9 (row 0x5a) or macro 18 (row 0xff)
     - 7,692
     - 7,691
     - the planted macro alone, at the planted row
     - own script, run 11

The bound is 12,000 cycles.
The bench reads BIST_FAIL and all four result registers after each run and requires them to be zero; it counts from the first cycle with ``tst_bist_start`` high, or from the last beat of the packet, to the first cycle with ``tst_bist_done`` high.
In gate simulation the sign-off holds ``tst_scan_en`` at 0, as its configuration's ``[[inserted]]`` entry says; the bench holds ``tst_scan_in`` at 0, and ``tst_mode`` at 0 except in the run that raises it on purpose to make every macro fail.

Power
-----

VDD and VSS run on every layer from M1 to M9: rails on M1 and M2, straps on M5, sparse straps on M6 and M7, and a mesh on M8 and M9.
M9 is the feed layer, with 41 straps a net, 1.6 um wide on a 10.8 um pitch.
The static IR figure assumes a flip-chip feed from bumps on a 50 um array centred on the die, 9 by 6, VDD and VSS alternating, each bump with a 16 um pad that feeds the M9 straps of its rail under it: 117 feed points for VDD and 126 for VSS (``signoff/feed_points.toml``).
A different feed changes the figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - power in bist mode, TT, ``test=bist`` activity
     - 137.1 mW, 95.5 mW of it in the 19 macros; 2.6 mW of leakage
     - sign-off ``power``, run 11
   * - static IR drop, bist mode
     - 0.887% on VDD (6.21 mV), 0.914% on VSS (6.40 mV), against 2%; worst at ``clkfeed_1_0_south_1``
     - sign-off ``ir``, run 11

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

Run 11's sign-off (``make signoff``, commit adf812d) passes every check: SIGNOFF PASS, 29 checks passed, ``signoff/pending`` empty.
What the top should know:

* Setup at SS is met by 0.9 ps and hold at FF by 1.7 ps.
* The DRC judged 252 of the die's 1,260 windows; the tool samples them.
* The kit has no LVS deck: the sign-off traced the GDS's metal and vias to the cells' pins and extracted no device.
* The FF views read -3.0 ps of hold to an output (see Port budgets).
