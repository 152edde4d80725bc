Woad-TPR integration notes
==========================

``woad_tpr`` is delivered as one flat hard block in ASAP7, clocked at 943 ps, with 19 fakeram7_256x256 macros, memory BIST and 16 scan chains.
These notes give what the chip needs to place, clock, feed, constrain and test it.
The ports, packets and registers are specified in the Woad-TPR interface; the figures here come from the layout and its sign-off.

The block is not signed off.
Until the final run, the figures of the layout are those of run 7 (the routed database before the hold ECO, judged by ``signoff run signoff/woad_tpr.toml -D layout=build/noeco``) or of run 10, each marked with its run.
Run 10's final database failed sign-off's equivalence: its scan order stage had changed the function of 18 registers in bank 1. The flow is mended (scan order, commit a28f176) and the stages from the scan order on are being rebuilt; the clock and layout figures of run 10 are not expected to move with it, since the change touches a few scan-out nets.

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

The die is 445.824 x 278.640 um, with its origin at the south-west corner (run 7).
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
The supply pins are the 81 VDD and 82 VSS straps on M9 (run 10, grid B: M8 and M9 every 5.4 um).

Clock
-----

``clk`` is the only clock: 943 ps in func and bist mode, 10 ns in shift and capture mode.
It enters on the west edge at mid-height, beside ``rst_n``.
The read channel and the buffer manager are balanced to the block's insertion delay, so the top must know it at each corner.

The table gives the insertion delay (the latest clock pin), the skew over every flop, clock-gate and macro clock pin, and the mean arrival at the flops, from ``scripts/clock_report`` on the extracted routed database (arrival midway between early and late).
The figures are run 10's final database (``make signoff``, commit f82ef79); the rebuild after the scan order change replaces them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Mean flop arrival (ps)
     - Source
   * - SS
     - 346.9
     - 76.2
     - 323.8
     - run 10
   * - TT
     - 278.6
     - 73.0
     - 255.1
     - run 10
   * - FF
     - 243.6
     - 78.7
     - 215.9
     - run 10

The bounds are 350 ps of insertion and 80 ps of skew at every corner; run 10 meets both (run 7 read 437.6 ps and 182.4 ps at SS).
The clock-pin slew is at most 38.1 ps at TT with extracted parasitics (``route_clock_typical.rpt``, run 10).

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
The sign-off measured the port registers' clock arrival within 34.1 ps of the mean at SS, 29.5 ps at TT and 28.9 ps at FF, against 47.15 ps (run 7).

The SDC views resolve the mean arrival to these numbers (``flow/views_sdc.tcl`` on run 7's database; run 7):

.. list-table::
   :header-rows: 1

   * - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - func
     - 386.9
     - 297.7
     - 247.4
   * - bist
     - 386.9
     - 297.7
     - 247.4
   * - shift
     - 389.5
     - 297.0
     - 244.6
   * - capture
     - 386.9
     - 297.7
     - 247.4

In shift mode the clock gates' test enable is held at 1, and the timer then passes no clock through them, so the mean counts only the ungated registers.

The port slacks of the views differ from the sign-off's, which times the budgets against the reference register (run 7, func mode):

.. list-table::
   :header-rows: 1

   * - Check
     - Views (ps)
     - Sign-off (ps)
   * - worst setup to an output, SS
     - 25.4
     - 54.2
   * - worst hold to an output, SS
     - 80.0
     - 108.8
   * - worst setup to an output, TT
     - 130.1
     - 151.2
   * - worst setup from an input, TT (the sign-off's worst setup path at TT)
     - 213.5
     - 192.4
   * - worst setup to an output, FF
     - 193.1
     - 210.6
   * - worst setup from an input, FF (the sign-off's worst setup path at FF)
     - 266.7
     - 249.1

So the views are 17.5 to 28.8 ps more pessimistic at the outputs and 17.6 to 21.1 ps less pessimistic at the inputs.
The cause was not analysed; until it is, the top must not take the views' input slack as the block's.
The worst setup (+13.7 ps) and hold (-16.9 ps) over all paths equal the sign-off's.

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
     - run 7
   * - 1 to 15
     - 952
     - even
     - run 7

The 15,231 scan flops spread over the chains within 0.11%.
``scripts/scan_flush`` shifted a pattern through all 16 chains of run 10's final database in shift mode at 10 ns and passed (run 7's too).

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
     - sign-off ``bench``, run 7
   * - final routed, scan-inserted netlist, run ``test=bist``, from three random starts and all ones
     - 7,692
     - 7,691
     - all 19 clear
     - sign-off ``gatesim``, run 7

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
     - 135.8 mW, 95.5 mW of it in the 19 macros
     - sign-off ``power``, run 7
   * - static IR drop, bist mode
     - 3.48% on VDD, 3.71% on VSS, against 2%
     - sign-off ``ir``, run 7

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

The block is not signed off; ``signoff/pending`` is empty, since no miss has been through three attempts.

Run 10's sign-off (``make signoff``, commit f82ef79) passes timing in every mode and corner (setup +6.4 ps, hold +4.6 ps), clocks (37.8 ps of clock-pin slew at TT), electrical, ir (0.891% on VDD, 0.917% on VSS) and power (137.1 mW), and fails:

* equiv, rtl and gatesim: the scan order stage changed 18 registers of bank 1 (mended in commit a28f176; not yet signed off);
* routing, drc and lvs: the ECO's second routing of the block wrote stacked ``VIA12 VIA23`` pairs; sign-off finds min-area and corner-spacing items, five DRC rules on M2, M3 and V1, and 15 M2 shapes missing from the GDS.

The views and every figure marked run 7 above are to be written again from the final database.
