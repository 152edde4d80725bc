Run 12: release 1.1
===================

Run 12 rebuilds every stage of release 1.0's flow from an empty build folder and signs the layout off with the shift constraints of commit 593f3c6.
Release 1.1 is run 12's final database.

What was run
------------

#. A clean clone of the repository at a new path, with ``build/`` a link to an empty folder under ``/var/cache``.
   The clone started at commit e8cfb03 (release 1.0's record; flow and RTL of adf812d) and was brought forward to later commits while the flow ran.
   No later commit changed an input of a flow stage (RTL, ``flow/config.mk``, ``flow/settings.tcl``, a stage's script, ``constraints/flow.sdc`` or ``constraints/common.sdc``), so every stage ran once, from synthesis to the GDS, at 8 threads.
#. ``make final``: every stage in 11,010 s (route 3,816 s, ECO 5,062 s), then the scan order check (commit d4f074d) and the placement picture (commit 7999f74).
#. ``make signoff`` at commit 7999f74: ``scripts/xcheck``, ``scripts/scan_flush``, ``scripts/clock_report`` and ``signoff run signoff/woad_tpr.toml -j 8 --record --out build/signoff/full``.
#. ``make views`` in the same clone, beside the sign-off; its readback ran once the sign-off's timing facts were written.
#. ``signoff run signoff/woad_tpr.toml -j 6 --release --out build/signoff/release`` in the same clone, started 16 minutes after the sign-off run, on the same database.
#. ``scripts/bist_fault -n build/woad_tpr/final.v`` with the clean and planted cases, and with ``bad_row.case``.
#. Further seeds of the sign-off's DRC (``signoff run ... --only drc --seed N``), beside the other runs.
#. ``bash .ci/run`` in a clean clone of commit 7999f74 with an empty HOME: ``CI PASS make ci`` in 37 minutes (``make ci`` now builds through the tree and scan order stages for the scan order check). Later commits changed documents, the ``all`` target and ``scripts/drc_windows``, none of which ``make ci`` runs.

Rebuild against run 11
----------------------

Run 12 repeats run 11 wherever both have a figure:

* the ECO: 2 rounds, 150 hold buffers, 9 cells resized; slow setup -13.2 ps and fast hold -6.3 ps before it, +0.9 ps and +1.7 ps after (``eco.rpt``);
* the tree's repair: 4,639 hold buffers (``cts.rpt``);
* utilisation 53.19%, 72,937 standard cells, SLVT 13.94%;
* ``scripts/clock_report`` on the extracted final database: insertion and skew 338.6 ps and 68.4 ps at SS, 272.4 ps and 66.5 ps at TT, 237.7 ps and 72.7 ps at FF;
* 16 chains of 951 and 952 flops; ``scripts/scan_flush`` passes;
* ``final.png`` (the routed layout) and ``congestion.png`` are byte for byte run 11's ``r11_final.png`` and ``r11_congestion.png``.

Shift mode timed through the clock gates
----------------------------------------

``constraints/shift.sdc`` held ``tst_scan_en`` at 1 by case analysis.
That port drives the ``SE`` pin of every clock gate; with ``SE`` a constant 1, OpenSTA with the kit's Liberty disables the gate's arc from ``CLK`` to ``GCLK`` (``report_disabled_edges``: ``constant SE=1``) and passes no rising edge.
Commit 593f3c6 holds the scan flops' ``SE`` pins at 1 instead, and leaves ``tst_scan_en`` free, timed into the gates' ``SE`` pins.

Run 12's final database, shift mode at SS with ``final.spef``, census of ``check_setup -unconstrained_endpoints`` (own session, OpenROAD 26Q2):

.. list-table::
   :header-rows: 1

   * - Constraints and Liberty
     - Endpoints
     - Unconstrained
     - Unconstrained SI pins (of 15,231)
     - Clock gate arcs disabled by a constant
   * - case 1 on ``tst_scan_en``, the kit's Liberty
     - 36,930
     - 18,817 (13,185 SI, 688 D, 4,944 macro pins and ``rc_out_data``)
     - 13,185
     - 10,251
   * - case 1 on the scan flops' ``SE`` pins, the kit's Liberty
     - 38,351
     - 0
     - 0
     - 0
   * - case 1 on ``tst_scan_en``, the sign-off's copy of the sequential Liberty
     - 36,930
     - 0
     - 0
     - 9,112

The sign-off times with its own copy of the kit's sequential Liberty, in which the condition of the gate's first ``CLK`` to ``GCLK`` arc is removed.
With that copy the old constraints also left no endpoint untimed, and the worst shift hold paths and the mean clock arrival were those of the new constraints.
So release 1.0's sign-off timed every chain link in shift; its SDC views, its readback and any reader with the kit's Liberty timed about 2,046 of the 15,231 scan inputs.
The new constraints give 1,421 more endpoints; the 1,139 clock gates' ``SE`` pins, now timed from ``tst_scan_en``, are among them, and the others were not sorted.

Scan order check
----------------

``flow/check_scan_order.tcl`` (commit d4f074d) compares ``6_2_order.odb`` with ``6_1_tree.odb``: every functional input pin and output port must keep its driver.
Run 12: PASS, 161,917 input pins (15,231 ``SE`` and 16,370 clock pins among them) and 70 output ports compared; 15,231 SI pins, 81 scan-path buffer inputs and 16 ``tst_scan_out`` ports not compared; 10 scan-path buffers removed by the stage, as ``scan_order.rpt`` gives.
``make check`` plants two faults into ``6_2_order.odb`` and requires the check to fail on each, naming the pin: a buffer that drives function moved onto the last flop (the pattern of run 10's fault; ``u_egress/place6790/A``) and one flop's ``D`` pin moved to another flop's output.
The scan order stage as it was before commit a28f176, run on run 12's ``6_1_tree.odb``, fails the check at ``wire8579/A``.

Placement picture
-----------------

``runs/r12_placement.png`` (``flow/placement_view.py``, commit 7999f74): the final database's placement, the 19 macros outlined and named by BIST number, bank and store, the standard cells coloured by unit, and the 596 clock nets above the leaves drawn by their routed wires.

Sign-off
--------

``make signoff`` at commit 7999f74 in the clone (``signoff run signoff/woad_tpr.toml -j 8 --record --out build/signoff/full``), with an empty pending list.
Results in the order they ended (the tool's own lines):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  bench        14 of 14 items passed, 73 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 155 s
    PASS  gatesim      22 of 22 items passed, 477 s
    PASS  mutants      2 of 2 items passed, 672 s
    PASS  placement    4 of 4 items passed, 685 s
    PASS  rtl          7 of 7 items passed, 843 s
    PASS  lvs          7 of 7 items passed, 1404 s
    PASS  drc          3 of 3 items passed, 1961 s
    PASS  grid         7 of 7 items passed, 3360 s
    PASS  macros       7 of 7 items passed, 3601 s
    PASS  power        3 of 3 items passed, 4128 s
    PASS  electrical   25 of 25 items passed, 4906 s
    PASS  parasitics   3 of 3 items passed, 4908 s
    PASS  slack        72 of 72 items passed, 4916 s
    PASS  corners      17 of 17 items passed, 4916 s
    PASS  crossings    6 of 6 items passed, 4955 s
    PASS  ir           2 of 2 items passed, 6501 s
    PASS  exceptions   3 of 3 items passed, 6812 s
    PASS  clocks       20 of 20 items passed, 6814 s
    PASS  constrained  33 of 33 items passed, 6815 s
    PASS  sdc          38 of 38 items passed, 6815 s
    PASS  routing      6 of 6 items passed, 7212 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 215 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS woad_tpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures (``report.json``):

* slack: setup +0.9 ps SS, +134.3 ps TT, +185.0 ps FF in func and bist; shift 8,181.4, 8,574.3 and 8,775.2 ps; capture 9,057.9, 9,191.3 and 9,242.0 ps. Hold +13.6 ps SS, +11.6 ps TT, +1.7 ps FF in all four modes.
* clocks: mean register arrival 321.9 ps SS, 253.2 ps TT, 214.1 ps FF, the same in every mode (shift included); clock-pin slew at most 37.9 ps at TT; port skew at most 34.6 ps.
* ir: 0.914% (6.40 mV) on the worse rail; power 137.09 mW, 11.03 mW of it in the clock.
* drc: 0 violations on 252 of 1,260 windows; 208,464 markers in 16 rules that stock blocks break too are not judged.
* ``runs/signoff.csv``: every figure equals run 11's but ``timed_endpoints``, 148,027 against 146,888; the 1,139 more are the clock gates' ``SE`` pins, timed in shift from ``tst_scan_en``.

Project scripts on the same database: ``scripts/xcheck`` (XCHECK PASS), ``scripts/scan_flush`` (all 16 chains, SCAN FLUSH PASS), ``scripts/clock_report`` (CLOCK REPORT PASS: 338.6 and 68.4 ps at SS, 272.4 and 66.5 ps at TT, 237.7 and 72.7 ps at FF), ``scripts/utilisation`` 53.19%, ``scripts/slvt_share`` 13.94%, ``scripts/check_floorplan`` (all floorplan checks passed).
``scripts/bist_fault -j 2 -n build/woad_tpr/final.v``: ``clean.case`` (7,692 cycles by pin, 7,691 by packet, no fail bit), ``stuck0_syn.case`` (macro 18 alone at row 0xff) and ``stuck1_bank1_m0_1.case`` (macro 9 alone at row 0x5a) pass: BIST FAULT SCRIPT PASS.

Views
-----

``make views`` after the sign-off's timing facts were written: every view built, ``readback.txt`` gives READBACK PASS for the LEF, the abstract and GDS, the timing views at SS, TT and FF and the Liberty models of every mode at each corner; ``scan_readback.txt`` gives SCAN VIEW READBACK PASS.

* SDC views: ``check_setup`` clean in every mode and corner, shift included. The port paths compared with the sign-off's timing facts: 668 to 671 a corner in func, bist and capture, 2,946 to 2,949 in shift; the largest difference 0.00 ps everywhere. Worst slack read: setup +0.9 ps and hold +13.6 ps at SS, +1.7 ps hold at FF; no negative slack.
* The same readback on a func SDC view at SS with one output budget 2 ps larger fails: ``port slack differs from the sign-off's by 2.00 ps`` (``readback_bad.txt``).
* Liberty models: at SS they read 30.0, 20.4, 40.2 and 35.7 ps more slack than the netlist view on the worst path of input setup, input hold, output setup and output hold in func; TT and FF 15 to 31 ps; shift up to 75.8 ps (``tst_scan_en`` setup). ``doc/integration.rst``, Liberty models, gives what was found of the cause.
* Scan chain view: 16 chains, 15,231 flops; 0 differences from OpenROAD's DEF reading, the layout's DEF, the scan flush's netlist and simulation, and the chain report; a copy with two flops of chain 5 swapped fails at position 300.

DRC draws
---------

``signoff run signoff/woad_tpr.toml --only drc --seed N -j 3 --out build/signoff/drc_N`` on the final GDS, beside the other runs:

.. list-table::
   :header-rows: 1

   * - Draw
     - drc
     - Windows
     - Not judged by an earlier draw
     - Distinct windows so far
   * - whole sign-off (default seed)
     - PASS, 0 violations
     - 252
     - 252
     - 252
   * - seed 1 (3,864 s)
     - PASS, 0 violations
     - 252
     - 94
     - 346 (27.5% of 1,260)

``scripts/drc_windows`` places each window file of a draw on the die's 45 by 28 grid and counts the distinct windows; it fails on a draw with one window given twice (``tests/cases/drc_windows/duplicate_window.sh``).
The draw favours windows with more wire, so draws overlap: seed 1 added 94 new windows to the sign-off's 252.
Seeds 2 onwards did not finish in this session; at least ten draws, or a cover of the die, remain open.

Weaknesses
----------

* Setup at SS is met by 0.9 ps and hold at FF by 1.7 ps, as in run 11.
* The Liberty models do not reproduce the sign-off at the ports; they are optimistic by 15 to 76 ps, hold included. The cause was traced in part (one table an arc, from the late analysis; derates folded into the check arcs); it is not fixed.
* The DRC judged 346 of the die's 1,260 windows over two draws; the other windows were not checked.
* The scan chain view's trace and its readback's netlist trace follow one method, written twice; the scan flush checks only lengths and parities.
* The clone was brought forward to later commits while the flow ran; no commit in between changed an input of a flow stage, and the stamps show it, but the stages did not all run at one commit.
* The first round of the ECO routes the whole block again; the stages' stamps hold absolute paths.

Release run
-----------

``signoff run signoff/woad_tpr.toml -j 6 --release --out build/signoff/release`` in the same clone, on the same database, started 16 minutes after the sign-off run; its record check ran after the sign-off run had written ``runs/signoff.csv``.
The tool's own lines, in the order the checks ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 56 s
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    6 of 6 items passed, 63 s
    PASS  bench        14 of 14 items passed, 103 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  coverage     3 of 3 items passed, 215 s
    PASS  gatesim      22 of 22 items passed, 708 s
    PASS  grid         7 of 7 items passed, 968 s
    PASS  rtl          7 of 7 items passed, 1004 s
    PASS  mutants      2 of 2 items passed, 1274 s
    PASS  placement    4 of 4 items passed, 1329 s
    PASS  crossings    6 of 6 items passed, 1386 s
    PASS  macros       7 of 7 items passed, 1932 s
    PASS  power        3 of 3 items passed, 2291 s
    PASS  drc          3 of 3 items passed, 2664 s
    PASS  ir           2 of 2 items passed, 4870 s
    PASS  lvs          7 of 7 items passed, 5080 s
    PASS  parasitics   3 of 3 items passed, 5422 s
    PASS  electrical   25 of 25 items passed, 5422 s
    PASS  slack        72 of 72 items passed, 5430 s
    PASS  corners      17 of 17 items passed, 5430 s
    PASS  exceptions   3 of 3 items passed, 6854 s
    PASS  clocks       20 of 20 items passed, 6857 s
    PASS  constrained  33 of 33 items passed, 6857 s
    PASS  sdc          38 of 38 items passed, 6858 s
    PASS  routing      6 of 6 items passed, 7439 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 204 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS woad_tpr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``report.json`` of the run gives ``release: true``, no check left out, and the verdict PASS; the record check compared the 16 figures with ``runs/signoff.csv`` and found each within its tolerance.
The tag ``v1.1`` marks the commit that records this run.
