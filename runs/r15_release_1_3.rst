Run 15: release 1.3
===================

Run 15 builds release 1.3 from an empty build folder: the RTL with the egress mend, synthesis to the GDS with the spare cells, the three-round ECO and the flavour ECO, then the whole sign-off, the release run, the views and the project's checks on the same database.
Release 1.3 is run 15's final database.

Why a new run
-------------

The egress output register and skid entry had ``bist_active`` in their clock-gate enables, so a configuration response stalled on ``rc_out`` during BIST changed under ``rc_out_valid`` (commit a1b7132 gives the cause and the mend).
The mend changes two gate enables, which a metal-only ECO on release 1.2's spares could make; release 1.2's database was not on this machine, and rebuilding it costs the same flow time as a new run, so the mend went through every stage.
The metal-only trial's script names release 1.2's cells and stays at commit 7c27581 (``doc/eco.rst``, Rehearsal).

What was run
------------

#. A new checkout of the repository, with ``build/`` a link to an empty folder outside it.
#. ``make final THREADS=12`` with the RTL of commit a1b7132 in the working tree (the commit followed while synthesis ran; later commits change no flow input): every stage from synthesis to the GDS at 12 threads.
   Synthesis to the repaired tree in 1,132 s, route 3,267 s, ECO 4,876 s, flavour ECO 624 s.
#. ``make signoff THREADS=6``: ``scripts/xcheck``, ``scripts/scan_flush`` and ``scripts/clock_report``, then ``signoff run signoff/woad_tpr.toml -j 6 --record --out build/signoff/full``.
#. ``signoff run signoff/woad_tpr.toml -j 6 --release --out build/signoff/release``, started 13 minutes after the ``--record`` run.
#. ``make views`` beside the sign-off runs, its readback on the ``--record`` run's timing facts.
#. ``scripts/bist_fault -n build/woad_tpr/final.v`` with the clean and planted cases.
#. ``signoff run signoff/woad_tpr.toml --only lock,design,bench,coverage,mutants,faults`` after the mend, and ``bash .ci/run`` in clean clones of commits 550b117 and 3a837ed with an empty HOME: ``CI PASS make ci`` each time; later commits change only the README, documents and run records.

The flow
--------

* Synthesis: 64,137 cells by the sign-off's count (run 14: 64,238).
* Tree: 1,116 clock gates (698 clones) and 323 leaf buffers (run 14: 1,139 gates, 328 leaf buffers); 4,908 hold buffers in the tree repair; setup +7.6 ps at SS and hold +8.0 ps at FF after it.
* Global route: 0 overflow; setup -39.3 ps at SS before repair and -39.2 ps after (run 14: -44.0 and -25.1); hold +2.4 ps at FF after.
* Detailed route: 0 violations.
* The routed database, extracted: setup -38.5 ps at SS (26 endpoints), hold -15.0 ps at FF (run 14: -30.2 and -24.2 ps).

``eco.rpt``, whole route, three rounds:

* Round 1: 8 cells added or resized for setup (-38.5 to +8.8 ps on the round's own estimate), 371 hold buffers; 81,804 wires removed, 81,772 nets routed, 0 router violations.
* Round 2: 15 cells added or resized for one pin over the slew limit, 74 hold buffers; 177 nets edited, 386 routed, 9 more nets moved by the router, none of them a clock net.
* Round 3: 2 hold buffers; 4 nets edited and routed, 0 more moved.
* 447 hold buffers in all (run 14: 538); setup at SS -38.5, +2.2, +2.3 and +2.3 ps; hold at FF -15.0, -13.1, -0.6 and +5.0 ps after each round; no hold endpoint left; 4,869 s.

The clock after the ECO, ``eco_clock.rpt``: insertion and skew 344.1/79.3 ps at SS, 282.1/84.7 ps at TT, 247.2/88.7 ps at FF; CLOCK REPORT FAIL at TT and FF, which the flavour ECO is there to close.

The flavour ECO
---------------

``vt_eco.rpt``: 16 swaps, 15 on the clock tree and 1 for hold.

* Sped up to SLVT above the latest sinks: ``clkdelay_4_0_south_0_0``, ``clkfeed_4_0_south_0`` (bank 2's south feed, 838 clock pins), ``clkcluster_264`` and ``clkcluster_269``.
* Slowed to RVT above the earliest: eight ``BUFx4`` delay cells of the west strip's feeds (``clkdelay_0_0_north_0_3`` to ``_5``, ``clkdelay_0_0_south_0_3`` to ``_5``, ``clkdelay_0_0_south_1_4`` and ``_5``), ``clkfeed_0_0_south_0``, ``clkcluster_1`` and ``clkcluster_3``.
* For hold: ``u_bank2/p_group[7][0]`` to ``SDFHx1_ASAP7_75t_R`` (+7.2 ps at ``u_bank2/p_group[8][0]``, 663.6 ps of setup room).
* Clock on the ECO's SPEF: insertion and skew 335.8/73.1 ps at SS, 273.0/65.8 ps at TT, 240.6/73.9 ps at FF.
* Sign-off modes, one corner a session: setup +2.3 ps at SS in func and bist before and after; hold at FF +5.0 ps before and +3.4 ps after in every mode; no endpoint below 0.
* SLVT share 12.93% before and after (limit 32%).
* ``vt_eco_check.txt``: only masters within one family differ; ``make check_final`` fails the check on a resized and on a moved cell, naming each.
* The report's flow-SDC lines read setup +2.3 ps at SS before and -1,318.6 ps after, in the stage's own session.
  Fresh sessions on the stage's database read +2.3 ps: the stage's sign-off mode sessions, ``route_timing.rpt`` on ``final.odb``, and the sign-off.
  A session that loads ``7_eco.odb`` and swaps the one flop alone reads +2.3 ps after the swap too.
  The in-session figure is wrong and its cause is not found.
  The stage's guards read the same session's timing during the swaps and reject a swap that adds a violating endpoint; they kept every swap, which points to a fault after the swaps (not checked further).

Final database
--------------

* 78,558 standard cells (1,782 spare cells and 3,564 spare ties among them), 19 macros; cell area 11,294.0 um2; utilisation 53.49% with the spares and 53.19% without; SLVT 12.93% (``scripts/utilisation``, ``scripts/check_spares``, ``scripts/slvt_share``).
* ``route_timing.rpt`` (extracted, flow rules): setup +2.3 ps at SS and +220.8 ps at FF; hold +6.3 ps at SS and +3.4 ps at FF; no violating endpoint.
  The worst path at SS runs from ``u_bank0/p_group[3][0]`` through four buffers of a 32-load fanout and three ``MAJx2`` cells to ``u_bank0/g_v[0].data[14]``, captured behind the clock gate ``u_bank0/g_v[0].u_icg/u_cell_clone2``.
* ``scripts/check_spares``: every item passes; 0 spares taken; every register within 28.08 um of a cluster (``u_bank1/u_m1_1/bist_first_row[6]``), median 14.25 um.
* ``scripts/check_floorplan``: every item passes; the west strip's region at 16.9% utilisation against 65%.
* ``scripts/clock_report`` with ``final.spef``: CLOCK REPORT PASS; insertion and skew 335.8/73.1 ps at SS, 273.0/65.8 ps at TT, 240.6/73.9 ps at FF, over 15,330 flop, 1,116 clock-gate and 19 macro clock pins.
* ``scripts/scan_flush``: SCAN FLUSH PASS, 16 chains, 15,330 flops (chains 7 and 15 hold 959 flops and invert; the other 14 hold 958).
* ``scripts/xcheck``: XCHECK PASS.
* ``congestion.txt``: 809,938 um of wire on M2 to M7; mean tile usage 13.2%, highest 61.6% (M3, beside bank 0), no tile over 80%.
* ``runs/r15_final.png`` (the routed layout), ``runs/r15_placement.png`` (placement by unit, spares in red, the clock tree by its routed wires) and ``runs/r15_congestion.png``.

Project checks
--------------

* ``scripts/bist_fault -n build/woad_tpr/final.v``: BIST FAULT SCRIPT PASS, the clean case and the planted cells of macros 18 and 9 (5,821 s at 2 jobs).
* ``scripts/xcheck``, ``scripts/scan_flush`` and ``scripts/clock_report`` in ``make signoff``: all three pass (figures above).
* ``make check_final``: utilisation, SLVT share, floorplan check and spare check pass; the flavour check fails on its two bad cases, as required.

Views
-----

``make views`` on the final database: every view built; ``readback.txt`` gives 17 READBACK PASS lines (LEF; abstract and GDS; the SDC views at SS, TT and FF; the late and early Liberty models of func, bist, shift and capture at each corner).

* SDC views: 641 to 645 port paths a corner in func and bist, 2,873 to 2,877 in shift and 33,533 to 33,537 in capture; the largest difference from the sign-off's timing facts 0.00 ps everywhere.
* Liberty models: 476 port paths a corner in func and bist, 478 in shift and capture; the largest difference from the netlist view 0.00 ps everywhere.
* Port slacks in func at SS: setup from inputs 16.4 ps (``rc_out_ready`` to the skid entry's clock-gate enables), hold from inputs 23.3 ps, setup to outputs 96.5 ps, hold to outputs 85.3 ps.
* Mean register clock arrival 315.2, 248.7 and 211.1 ps at SS, TT and FF; reference register ``u_bank0/u_llr1/g_rd[0].data[6]``.
* ``scan_readback.txt``: SCAN VIEW READBACK PASS; 16 chains, 15,330 flops; 22 to 92 buffers a chain path, no inverter; 1,116 clock gates open in shift.
* ``readback_bad.txt`` and ``readback_model_bad.txt``: the readback fails on an SDC view with a port budget shifted by 2 ps and on a Liberty model with an arc shifted by 2 ps, as required.

Sign-off
--------

``signoff run signoff/woad_tpr.toml -j 6 --record --out build/signoff/full`` on the final database (``make signoff``, configuration of commit 550b117): SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, record (16 figures written to ``runs/signoff.csv``); 6,185 s.

* Setup: +2.3 ps at SS, +163.5 ps at TT, +221.0 ps at FF in func and bist; 7.64 ns or more in shift and capture.
  The worst path at SS runs from ``u_bank0/p_group[3][0]`` to ``u_bank0/g_v[0].data[14]``; at TT from ``rc_out_ready`` to ``u_egress/g_out[0].u_skid_icg``.
* Hold: +6.3 ps at SS, +3.8 ps at TT, +3.4 ps at FF in every mode, each at the chain link from ``u_egress/g_stage[1].g_chunk[1].data[28]`` to ``u_egress/g_entry[15].g_chunk[0].data[8]``.
* 164,754 timed endpoints; 7 exceptions, each with a reason and a match.
* electrical: 0 pins over; worst data slew 250.6 ps at SS against 320 ps; worst capacitance 14.6 fF against 23.04 fF.
* clocks: 15,349 clock pins; clock-pin slew 38.5 ps at TT, 0 of 15,330 pins over 60 ps; port skew at most 28.4 ps against 47.15 ps in func and bist.
* ir: 0.905% on VDD (6.33 mV at ``clktrunk_1``) and 0.958% on VSS (6.71 mV), against 2%.
* power: 137.2 mW at TT with the ``test=bist`` activity.
* routing: 0 of 81,894 signal nets open, 0 violations, 0 shorts, no net above M7.
* drc: 0 violations on the 252 of 1,260 windows of the default draw; 215,948 markers in 17 rules that stock blocks break too are not judged.
* lvs: 7 of 7 items; the kit has no LVS deck, so no device was extracted.
* equiv: 6 of 6 items, compared with ``tst_scan_en`` at 0; 6 of 50,896 compare points rest on 20,000 random cycles.
* bench: 15 of 15 items, the twelve runs with ``bist_read``; gatesim 24 of 24 (BIST 7,692 cycles by pin and 7,691 by packet on the final netlist).

``runs/signoff.csv`` moves from release 1.2's figures: cell area 11,301.4 to 11,294 um2, setup slack 5.7 to 2.3 ps, hold slack 1.2 to 3.4 ps, synthesised cells 64,238 to 64,137, timed endpoints 164,892 to 164,754, wire length 813,070 to 809,938 um, power 137.45 to 137.24 mW.

Release run
-----------

``signoff run signoff/woad_tpr.toml -j 6 --release --out build/signoff/release``, started 13 minutes after the ``--record`` run on the same database: SIGNOFF PASS, 30 checks passed (the 29 of the sign-off and ``record``, 18 of 18 figures within their tolerance of the new ``runs/signoff.csv``); not applicable: frozen, antenna, rebuilt, levels; 6,584 s.
Its figures equal the sign-off's: setup +2.3 ps and hold +3.4 ps, 164,754 timed endpoints, 7 exceptions, 11,294 um2 of cells, 809,938 um of wire, 137.24 mW.

Open after run 15
-----------------

* Setup at SS is met by 2.3 ps, against 5.7 ps on release 1.2.
* The flavour ECO's in-session flow-SDC figure after its swaps (above).
* No metal-only trial on release 1.3's spares; the trial's script stays at release 1.2 (commit 7c27581).
* The incremental ECO route on a database with spares (``doc/eco.rst``, The ECO route).
* Ten further DRC draws (``make drc_draws``).
