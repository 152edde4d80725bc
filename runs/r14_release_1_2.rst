Run 14: release 1.2
===================

Run 14 builds release 1.2's flow from an empty build folder in a clean clone: synthesis to the GDS with the spare cells, the three-round ECO and the flavour ECO, then the whole sign-off, the release run, the views and the project's checks on the same database.
Release 1.2 is run 14's final database.

What was run
------------

#. A clean clone of the repository at a new path, with ``build/`` a link to an empty folder under ``/var/cache``.
   The clone started at commit 3d79043 and was brought forward to later commits while the flow ran.
   Only commit a9ab79a changed flow inputs: it added the ``vt_eco`` stage between the ECO and fill and made ``flow/fill.tcl`` read its database; ``make final`` then ran ``vt_eco`` and every later stage again, and no earlier stage.
#. ``make final`` at commit 3d79043: every stage from synthesis to the GDS at 8 threads; synthesis to the repaired tree in 953 s, route 3,493 s, ECO 5,890 s.
#. ``make signoff`` at commit 866c366 on that database, stopped by hand 15 minutes in: ``eco_clock.rpt`` read 81.8 ps of FF skew, and the flavour ECO was taken into the flow first.
#. ``make final`` at commit a9ab79a: ``vt_eco`` (427 s), fill, routed timing, GDS, the clock reports and checks.
#. ``make signoff`` at commit a9ab79a: ``scripts/xcheck``, ``scripts/scan_flush`` and ``scripts/clock_report`` passed; its ``signoff run signoff/woad_tpr.toml -j 8 --record --out build/signoff/full`` passed 25 checks and was then stopped by the kernel's OOM killer, when three further DRC draws had been started beside it and the release run.
#. A first ``signoff run signoff/woad_tpr.toml -j 6 --release --out build/signoff/release``, started 14 minutes after that sign-off run, passed 29 checks and failed ``record`` alone: ``runs/signoff.csv`` still held release 1.1's figures (cell area, exceptions and timed endpoints differ), since the ``--record`` run had not ended.
#. ``signoff run signoff/woad_tpr.toml -j 6 --record --out build/signoff/full`` again by hand on the same database (the command of ``make signoff``, at 6 jobs), then ``signoff run signoff/woad_tpr.toml -j 6 --release --out build/signoff/release`` again, started 13 minutes after it.
#. ``make views`` in the same clone, beside the sign-off; its readback ran on the first sign-off run's timing facts and again on the second's.
#. ``scripts/bist_fault -n build/woad_tpr/final.v`` with the clean and planted cases.
#. Further draws of the sign-off's DRC (``signoff run ... --only drc --seed N -j 2``), beside the other runs.
#. ``bash .ci/run`` in clean clones of commits efbb741, a9ab79a and 9d6149f with an empty HOME: ``CI PASS make ci`` each time; later commits change only documents and run records.

Rebuild against run 13
----------------------

Run 14 repeats run 13 from synthesis to the routed database: the same 99 spare clusters (1,782 cells, 3,564 ties, 359.4 um2, 0.297% of the core), the same tree (328 leaf buffers; insertion and skew 354.4/68.6 ps at SS and 237.4/64.5 ps at FF), the same tree repair (4,579 hold buffers; setup +8.8 ps at SS, hold +7.7 ps at FF), global route -44.0 ps before and -25.1 ps after repair with 0 overflow, 0 router violations, and the routed database's extracted -30.2 ps setup at SS and -24.2 ps hold at FF.
The route stage took 3,493 s against run 13's 4,212 s.

The ECO
-------

``eco.rpt``, whole route, three rounds (commit acd61cd allows three; run 13 ran two):

* Round 1: 348 hold buffers, 2 cells resized for setup (the setup repair stopped on RSZ-0074), 6 for slew; 81,680 wires removed, 0 router violations.
* Round 2: 185 hold buffers, 10 cells resized; 389 nets edited, 846 routed, 4 more nets moved by the router, none of them a clock net.
* Round 3: 5 hold buffers; 10 nets edited, 18 routed, 0 more moved.
* 538 hold buffers in all; setup at SS -30.2, -34.0, +5.7 and +5.7 ps; hold at FF -24.2, -12.5, -6.8 and +5.0 ps after each round. No hold endpoint is left; run 13's macro address pin closed in round 3.

The clock after the ECO, ``eco_clock.rpt`` (``scripts/clock_report`` on ``7_eco.odb`` with the ECO's SPEF): insertion and skew 336.2/79.7 ps at SS, 273.7/75.1 ps at TT, 241.0/81.8 ps at FF, the FF skew over its 80 ps bound as in run 13.

The flavour ECO
---------------

``vt_eco.rpt``: 7 swaps, all on the clock tree, none for hold.

* Slowed to RVT above the earliest sinks: ``clkfeed_3_0_south_0`` (BUFx16f, 522 clock pins) and ``clkdelay_0_0_north_0_6`` (BUFx4, the last delay cell above the egress clock-gate clones, in the west strip's group).
* Sped up to SLVT above the latest: ``clkdelay_4_0_south_1_0`` and ``clkfeed_4_0_north_1`` (bank 2), ``clkleaf_226`` (above ``spare_c097_sdfh_1``), ``clkcluster_282`` and ``clkcluster_267``.
* Clock on the ECO's SPEF: insertion and skew 335.2/73.6 ps at SS, 269.5/68.2 ps at TT, 235.1/73.6 ps at FF.
* Flow SDC: setup +5.7 ps at SS before and after; hold at FF +5.0 ps before, +1.1 ps after, at bank 2's ``u_m1_1`` write data pins (``wd_in[164]``, ``[165]``, ``[169]``), whose launching flops now see an earlier clock. The stage keeps hold at or above 0 ps, not the ECO's 5 ps margin.
* In each sign-off mode, one corner a session: setup +5.7 ps at SS in func and bist, hold +1.1 ps at FF in every mode, no endpoint below 0.
* SLVT share 12.95% before and 12.96% after (limit 32%).
* ``vt_eco_check.txt``: only masters within one family differ; ``make check_final`` fails the check on a resized and on a moved cell, naming each.

Final database
--------------

* 78,535 standard cells (1,782 spare cells and 3,564 spare ties among them), 14,554 taps, 19 macros; utilisation 53.50% with the spares and 53.20% without; SLVT 12.96% (``scripts/utilisation``, ``scripts/check_spares``, ``scripts/slvt_share``).
* ``route_timing.rpt`` (extracted, flow rules): setup +5.7 ps at SS and +197.8 ps at FF; hold +20.8 ps at SS and +1.1 ps at FF; no violating endpoint.
* ``scripts/check_spares``: every item passes; 0 spares taken; every register within 28.08 um of a cluster (``u_bank0/u_m1_0/bist_first_row[4]``), median 14.36 um; 99 spare flops on chains and clock leaves with only ``D`` tied.
* ``scripts/check_floorplan``: every item passes; the west strip's region at 17.2% utilisation against 65%, its 12 clusters in its group.
* ``scripts/clock_report`` with ``final.spef``: CLOCK REPORT PASS; insertion and skew 335.1/73.6 ps at SS, 269.5/68.2 ps at TT, 235.1/73.6 ps at FF, over 15,330 flop (the 99 spare flops among them), 1,139 clock-gate and 19 macro clock pins.
* ``scripts/scan_flush``: SCAN FLUSH PASS, 16 chains, 15,330 flops (chains 7 and 15 hold 959 flops and invert; the other 14 hold 958).
* ``scripts/xcheck``: XCHECK PASS.
* ``scripts/bist_fault -n build/woad_tpr/final.v``: BIST FAULT SCRIPT PASS, the clean case and the planted cells of macros 18 and 9 (3,471 s at 2 jobs).
* ``runs/r14_final.png`` (the routed layout), ``runs/r14_placement.png`` (placement by unit, spares in red, the clock tree by its routed wires) and ``runs/r14_congestion.png``.

Views
-----

``make views`` on the final database: every view built; ``readback.txt`` gives 17 READBACK PASS lines (LEF; abstract and GDS; the SDC views at SS, TT and FF; the late and early Liberty models of func, bist, shift and capture at each corner).

* SDC views: 675 port paths a corner in func and bist at SS, 2,953 in shift and 33,613 in capture (capture times ``tst_scan_en`` into every ``SE`` pin); the largest difference from the sign-off's timing facts 0.00 ps everywhere.
* Liberty models: 476 to 478 port paths a mode and corner; the largest difference from the netlist view 0.00 ps everywhere.
* The readback compared with the timing facts of the first ``signoff --record`` run on this database (below), which the OOM killer stopped after its timing checks had written them.
* ``scan_readback.txt``: SCAN VIEW READBACK PASS; 16 chains, 15,330 flops, 0 chains that differ from the view in order, length, ports or parity; the buffers on the chain paths 17 to 107 a chain, no inverter.
* ``readback_bad.txt`` and ``readback_model_bad.txt``: the readback fails on an SDC view with a port budget shifted by 2 ps and on a Liberty model with an arc shifted by 2 ps, as required.

Sign-off
--------

``signoff run signoff/woad_tpr.toml -j 6 --record --out build/signoff/full`` on the final database: SIGNOFF PASS, 29 checks passed; not applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, record (16 figures written to ``runs/signoff.csv``).

* Setup: +5.7 ps at SS, +155.6 ps at TT, +197.1 ps at FF in func and bist; 8.01 ns or more in shift and capture.
  The worst path at SS runs from ``u_bank0/p_word[8][6]`` to ``u_bank0/g_prior_out[1].data[2]``.
* Hold: +20.8 ps at SS, +11.3 ps at TT, +1.2 ps at FF in every mode.
* 164,892 timed endpoints (run 12: 148,027; capture times ``tst_scan_en`` into every ``SE`` pin, and the spare flops add their own); 7 exceptions, each with a reason and a match.
* electrical: 0 pins over; worst data slew 309.3 ps at SS against 320 ps; worst capacitance 15.2 fF against 23.04 fF.
* clocks: 15,349 clock pins; clock-pin slew 39.0 ps at TT (``u_bank1/u_m1_0/g_rd[0].data[11]``), 0 of 15,330 pins over 60 ps; port skew at most 32.9 ps against 47.15 ps.
* ir: 0.787% on VDD (5.51 mV at ``clkfeed_1_0_north_2``) and 0.854% on VSS (5.98 mV), against 2%.
* power: 137.5 mW at TT with the ``test=bist`` activity.
* routing: 0 of 81,871 signal nets open, 0 violations, 0 shorts, no net above M7.
* drc: 0 violations on the 252 of 1,260 windows of the default draw; 216,279 markers in 17 rules that stock blocks break too are not judged.
* lvs: 7 of 7 items; the kit has no LVS deck, so no device was extracted.
* equiv: 6 of 6 items, compared with ``tst_scan_en`` at 0; 6 of 50,903 compare points rest on 20,000 random cycles.

``runs/signoff.csv`` moves from release 1.1's figures: cell area 10,926.4 to 11,301.4 um2 (spares, ties and ECO buffers), exceptions 8 to 7, setup slack 0.9 to 5.7 ps, hold slack 1.7 to 1.2 ps, timed endpoints 148,027 to 164,892, wire length 805,551 to 813,070 um, power 137.1 to 137.5 mW.

Release run
-----------

``signoff run signoff/woad_tpr.toml -j 6 --release --out build/signoff/release``, the second start: SIGNOFF PASS, 30 checks passed (the 29 of the sign-off and ``record``, 18 of 18 figures within their tolerance of the new ``runs/signoff.csv``); not applicable: frozen, antenna, rebuilt, levels.
Its figures equal the sign-off's: setup +5.7 ps and hold +1.2 ps, 164,892 timed endpoints, 7 exceptions, 11,301 um2 of cells, 813,070 um of wire, 137.45 mW.

Further DRC draws
-----------------

None completed.
Draws 1 and 2 (``--only drc --seed N -j 2``) were started beside the first sign-off and release runs and stopped after 31 minutes to free memory for the trial's route; draws 1 to 3 were started again beside them and stopped after the kernel's OOM killer had stopped the first sign-off run.
``make drc_draws`` and its ten draws are open on release 1.2.

The metal-only trial
--------------------

``flow/eco_trial.tcl`` on a copy of the final database (``doc/eco.rst``, Rehearsal), 4 threads, 362 s: 3 spares of cluster ``spare_c034`` taken, 9 nets edited, 0 other nets moved (81,832 nets held), 0 router violations; setup +5.7 ps at SS and hold +1.1 ps at FF before and after; ``scripts/clock_report`` on the trial with its SPEF equals the release's; ``scripts/check_spares`` and ``scripts/check_floorplan`` pass.

* ``signoff run signoff/eco_trial.toml --only frozen,equiv,rtl,gatesim,bench,slack,routing,drc,lvs -j 4``: bench and frozen (7 of 7 items) passed; the run was stopped for memory beside the release runs, and a second start ended without a verdict.
* ``signoff run signoff/eco_trial.toml --only equiv,rtl,gatesim,lvs -j 4`` after the ``--record`` run: SIGNOFF PARTIAL, 4 passed (equiv 6 of 6 items, rtl 7 of 7, gatesim 22 of 22, lvs 7 of 7).
* slack, routing and drc have not run on the trial; it is not signed off.
* On development trials from a copy of run 14's routed database, ``--only frozen`` failed on a moved spare (``base_layers``, ``placement``) and on an added buffer (``base_layers``), and passed on the unspoilt trial.
* Routing the edited nets with only the clock nets held took 16 to 18 GB and 13 to 16 minutes a pass and was stopped for memory in every try, so the trial holds every net that it does not route.

Open after run 14
-----------------

* The trial's slack, routing and drc, and ``make trial_signoff`` as a whole.
* The incremental ECO route on a database with spares (``doc/eco.rst``, The ECO route: the cause of DRT-1231 is known; the fix tried for one round reads the router's access points by memory layout and is not in the flow).
* Ten further DRC draws (``make drc_draws``).
* Hold at FF is met by 1.2 ps: the flavour ECO took the ECO's +5.0 ps to +1.1 ps on the flow's figures (launching flops of bank 2's ``u_m1_1`` write data now see an earlier clock), and its guard keeps hold at or above 0 ps only.
* The flavour ECO's clock cells leave the tree stage's LVT plan: 5 SLVT and 2 RVT cells (``doc/clocking.rst``).
