Run 10: tree at the extracted wire values, slew at its cause, ECO as a stage
===========================================================================

Run 10 rebuilds the tree, scan order, repair, routing and ECO stages on run 9's placement (stages up to ``5_place.odb`` unchanged) and takes the routed database through fill, GDS and the whole sign-off.
Threads: 8 for every stage of ``make``.
The RTL is the frozen commit 6b33819.

Changes from run 9
------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Cause found (run 9)
     - Change
   * - skew
     - the kit's extraction rules give the 0.160 um trunk its minimum-width resistance; the tree was balanced at 2.51 ohm/um and read 116.3 ps of skew extracted against 61.5 ps estimated
     - the tree's wires estimated at 6.6 ohm/um, the value at which run 9's estimate met its extracted latest arrival (``flow/clock_settings_trunk.tcl``)
   * - data slew
     - run 9's four nets over 320 ps read 1.18 to 1.75 times their global-route estimate once extracted; the worst (1.75) is a 114-load net on one ``BUFx10``, the others ``INVx1`` or ``SDFHx1`` driving 82 to 96 um over macros
     - the repair at global route keeps the estimate 35% below the limit (208 ps) and splits every net of more than 32 loads (``flow/route.tcl``)
   * - ECO
     - run 9's ``repair_design`` on the routed database stopped with RSZ-0074 (its global routes no longer reached every pin)
     - the ECO estimates the nets it changes from placement and keeps the extracted parasitics of the rest (``flow/slew_repair.tcl``)

Tree stage
----------

``make tree scan_order cts`` on run 9's placement; ``cts_clock_*.rpt`` after repair and legalisation, placement parasitics, late arrivals.

.. list-table::
   :header-rows: 1

   * - Corner
     - insertion, latest sink (ps)
     - skew (ps)
     - flop spread (ps)
     - gate / macro to flop mean (ps)
     - worst clock-pin slew (ps), pins over 60
   * - SS
     - 360.7
     - 66.1
     - 34.9 (99.3% within 15)
     - -38.0 / -35.9
     - 60.6, 12
   * - TT
     - 282.2
     - 58.4
     - 41.2 (96.0%)
     - -28.3 / -23.0
     - 41.6, 0
   * - FF
     - 239.6
     - 62.8
     - 49.5 (79.9%)
     - -23.0 / -15.7
     - not reported

Latest sink by segment at SS, placement parasitics (``flow/clock_segments.tcl``), against run 9's tree:

.. list-table::
   :header-rows: 1

   * - Segment
     - run 9 (ps)
     - run 10 (ps)
   * - port to root
     - 6.1
     - 6.1
   * - trunk
     - 37.4
     - 38.0
   * - delay chain
     - 152.9
     - 208.0
   * - feed
     - 36.8
     - 41.9
   * - cluster buffer
     - 26.9
     - 27.6
   * - gate
     - 36.4
     - 38.1
   * - leaf wire
     - 0.7
     - 0.9
   * - total
     - 297.3
     - 360.7

The latest sink is a west-strip flop (``u_ingress/buffer[1].data_half[1].data[12]``), held back by six delay cells to meet the far bank: at 6.6 ohm/um the far feeds arrive at about 297 ps, so the near feeds (122 to 160 ps) take 175 ps of delay chain.
Insertion is therefore set by the two trunk spans' wire; more trunk repeaters would shorten it.

Repair after the tree: 4,639 hold buffers (``HB4xp67``; run 9: 3,591); setup +17.8 ps SS, hold +17.5 ps SS and +8.0 ps FF with placement parasitics.
Scan order: 16 chains of 951 to 952 flops (0.105%), 1,381 leaf-to-leaf steps against 7,253 before.

Routing
-------

``make route``, commit a57353d.

* Global route: 0 overflow; the router dropped the rule from one feed net again (GRT-0273, ``clkfeed_0_0_south_2_net``); 7 min 53 s.
  Setup -31.7 ps at SS before repair.
* Repair on the global routes: 1,289 buffers in 740 nets (279 slew, 529 fanout and 1 capacitance violations), 69 cells resized; setup repair from -186.6 ps to +5.4 ps (110 cells resized, 11 buffers); after hold repair and a second slew repair (506 buffers in 250 nets, 307 resized), setup -8.6 ps SS, hold +17.7 ps SS and +7.6 ps FF.
* Detailed route: 0 violations after 24,546 in the first pass, 32 min 42 s, peak 16.5 GB; 0 antenna violations.
* Extracted, flow SDC: setup -22.1 ps SS (TNS -90.3 ps, 14 endpoints), +194.7 ps FF; hold -2.7 ps SS, -7.0 ps FF (TNS -51.1 ps).
  The setup misses are in bank 0 (``u_bank0/g_v[*]``), from a flop clocked at 351 ps to one clocked at 282 ps, through two ``BUFx2`` fanout buffers of the split nets (112 to 118 ps each).
* Slew on the extracted parasitics: no pin over 320 ps (``slew_routed.rpt``; run 9: 56 pins).

``scripts/clock_report`` on ``7_route.odb`` with ``7_route.spef`` (arrival midway between early and late):

.. list-table::
   :header-rows: 1

   * - Corner
     - insertion (ps)
     - skew (ps)
     - flops about their mean (ps)
     - gate / macro to flop mean (ps)
   * - SS
     - 345.0 (latest late arrival 370.9)
     - 73.9
     - 31.1
     - -34.4 / -30.4
   * - TT
     - 278.4
     - 72.4
     - 33.2
     - -26.3 / -19.2
   * - FF
     - 243.3
     - 78.2
     - 38.2
     - -21.9 / -12.8

Both bounds are met at every corner (``CLOCK REPORT PASS``); run 9 read 331.4 ps and 116.3 ps at SS.

ECO
---

* First session: the routing session's own ECO stopped in detailed placement (DPL-0036): eight hold buffers for ``u_bank0/u_llr0/u_sram`` address pins stood at the macro's origin, inside it, and no site was free within reach among the locked cells.
  ``7_route.odb`` was kept. The ECO became a stage of its own (``flow/eco.tcl``, commit 00871c1) that places a macro pin's buffer west of the macro's edge.
  The routing stage's last line, which sourced the ECO after ``write_db``, was removed; its stamp was written again by hand, since the database it wrote is the one the shortened script writes.
* Second session (``make eco``), first try: setup repair took -22.1 ps to +6.6 ps (estimate) with 18 cells resized (17 threshold swaps); 126 hold buffers. With only the changed nets' wires removed, the detailed route stood at 1,126,115 violations at 30% of its first pass and was stopped.
* Third session: the same round with every signal wire removed, and the hold buffers of mirrored macros (MY, pins on the east edge) west of the macro, 69 um from their pins: round 2 left 70 pins up to 564.3 ps over the slew limit (``u_bank1/u_m0_0`` address pins behind ``HB1xp67``).
  The buffer now stands outside the macro edge nearer its pin (commit c89cd57).
* Fourth session (``make eco``, commit c89cd57, 70 min 21 s):

  * round 1: setup repair -22.1 ps to +6.4 ps (18 cells resized: 17 threshold swaps, 1 up), 127 hold buffers (largest displacement 2.2 um), every signal wire removed and the block routed again: 0 violations; setup +6.4 ps SS, hold -4.7 ps SS and -5.3 ps FF;
  * round 2, same session: 29 hold buffers, 58 nets routed again, 0 violations;
  * after round 2: setup +6.4 ps SS, +192.7 ps FF; hold +22.4 ps SS, +4.6 ps FF; 0 endpoints below 0; 0 pins over 320 ps; 156 hold buffers in the ECO, 4,795 with the 4,639 of the repair after the tree (run 7: 7,268 in all, 3,495 of them on scan inputs only).

Final database
--------------

``make final`` (commit f82ef79, after a fix of ``flow/congestion_map.py``, which stopped on stacked vias in the final DEF):

* ``route_timing.rpt`` (extracted, flow SDC): setup +6.4 ps SS, hold +22.4 ps SS and +4.6 ps FF, 0 violating endpoints.
* ``route_clock_typical.rpt``: clock-pin slew at most 38.1 ps at TT, 0 of 16,389 pins over 60 ps.
* ``scripts/utilisation``: 53.19%; ``scripts/slvt_share``: 13.94% (10,172 of 72,951 cells); ``scripts/check_floorplan`` on ``final.odb``: every check passes, the west-strip fence included.
* Congestion of the final wires (``congestion.txt``): highest tile 63.8% on M3, 0 tiles over 80% on any layer.
* Layout picture: ``runs/r10_final.png``; congestion map: ``runs/r10_congestion.png``.

``make signoff`` from a clean clone at the same path (the stages' stamps name absolute paths, so a clone elsewhere rebuilds every stage), commit f82ef79: no stage was rebuilt; ``scripts/xcheck`` passed, ``scripts/scan_flush`` flushed all 16 chains, and ``scripts/clock_report`` on ``final.odb`` with ``final.spef``:

.. list-table::
   :header-rows: 1

   * - Corner
     - insertion (ps)
     - skew (ps)
   * - SS
     - 346.9
     - 76.2
   * - TT
     - 278.6
     - 73.0
   * - FF
     - 243.6
     - 78.7

``CLOCK REPORT PASS``: insertion at most 350 ps and skew at most 80 ps at every corner, against run 9's 116.3 ps of skew.


Sign-off
--------

``make signoff`` at commit f82ef79, in a clean clone at the same path (``signoff run signoff/woad_tpr.toml -j 8 --record --out build/signoff/full``), with an empty pending list.

Results in the order they ended (the tool's own lines):

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  bench        14 of 14 items passed, 86 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  mutants      2 of 2 items passed, 292 s
    FAIL  equiv        5 of 6 items passed, 295 s
    FAIL  gatesim      12 of 22 items passed, 494 s
    FAIL  rtl          5 of 6 items passed, 765 s
    PASS  crossings    6 of 6 items passed, 795 s
    PASS  placement    4 of 4 items passed, 795 s
    FAIL  lvs          6 of 7 items passed, 1847 s
    PASS  grid         7 of 7 items passed, 1968 s
    PASS  macros       7 of 7 items passed, 2374 s
    FAIL  drc          2 of 8 items passed, 2970 s
    PASS  parasitics   3 of 3 items passed, 3254 s
    PASS  electrical   25 of 25 items passed, 3255 s
    PASS  slack        72 of 72 items passed, 3258 s
    PASS  corners      17 of 17 items passed, 3258 s
    PASS  power        3 of 3 items passed, 3382 s
    PASS  exceptions   3 of 3 items passed, 4381 s
    PASS  constrained  33 of 33 items passed, 4381 s
    PASS  clocks       20 of 20 items passed, 4382 s
    PASS  sdc          38 of 38 items passed, 4382 s
    PASS  ir           2 of 2 items passed, 4960 s
    FAIL  routing      5 of 19 items passed, 5698 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 150 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_prior_latency_cycles=2066 bench_sector_cycles=2048 bench_iteration_cycles=4096 bench_bist_cycles=7692 synth_cells=64238 die_area_um2=1.2422e+05 core_area_um2=1.2111e+05 cell_area_um2=10927 wire_length_um=8.0525e+05 power_mw=137.1 period_ns=0.943 setup_slack_ns=0.006445 hold_slack_ns=0.004631 timed_endpoints=1.4689e+05 exceptions=8 excepted_endpoints=0
    SIGNOFF FAIL woad_tpr (not signed off): 23 passed; failed: gatesim, equiv, rtl, routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, record

Figures of the passing checks: setup +6.4 ps (func and bist at SS), hold +4.6 ps (FF), +12.5 ps (TT), +22.4 ps (SS) in every mode; clock-pin slew at most 37.8 ps at TT, 0 of 15,231 pins over 60 ps; static IR drop 0.891% on VDD and 0.917% on VSS in bist mode (worst at ``clkfeed_1_0_south_1``); power 137.1 mW in bist mode at TT.
``runs/signoff.csv`` holds the figures that ``--record`` wrote.

routing (sign-off's own check of the routed database), judged items failed: Corner_Spacing on M2 to M7 (740, 4,957, 1,333, 28, 2 and 4), Min_Area on M2 (33,137), M3 (3,159) and M4 (3,670), end-of-line keep-out (9), end-of-line spacing (3) and metal spacing (3) on M3, and two more items in ``report.json``; the first Min_Area marker is at ``bist_done`` (25.353, 183.015), one of the stacked ``VIA12 VIA23`` pairs below. The ECO's detailed route had reported 0 violations.

Function: equiv, rtl and gatesim
--------------------------------

* equiv: ``18 of 15231 registers' next states differ from the synthesised netlist``: ``u_bank1.g_prior_out[1].data[12..15]``, ``u_bank1.g_v[1].data[23..27]``, ``u_bank1.u_m1_0.bist_fail`` and ``bist_first_row[0..7]``; rtl gives the same 18 against the RTL.
* gatesim: the final netlist fails 10 of its benches (e.g. ``78 of 2048 prior beats differ, first at beat 1: 77b5d9ce99cb5451, expected 77b5e9ce99cb5451``); the synthesised netlist passes.
* ``signoff run ... --only equiv -D layout=FOLDER`` on each stage's database: ``5_place.odb`` and ``6_1_tree.odb`` pass; ``6_2_order.odb``, ``6_cts.odb``, ``7_route.odb`` and ``7_eco.odb`` fail with the same 18 registers.
* Cause: ``scan_out_pin`` in ``flow/scan_order.tcl`` walked back from each ``tst_scan_out`` port through every buffer to the last flop, and the stage moved the first buffer's input to the new last flop.
  Seven of those buffers (``wire8579``, ``wire8573``, ``wire8587``, ``load_slew8576`` and others, made by the placement repair on the old chain ends) also drove functional loads, which then took another flop's output.
* Change (commit a28f176): the walk stops at the first net with loads besides the port's path, and the stage cuts the path at its pin there.
  ``6_2_order.odb`` rebuilt with it passes equiv (38 s), and ``scripts/scan_flush`` passes on it.
* Weakness: neither the scan order stage nor ``make ci`` checks function after the stage; the miss surfaced only in the whole sign-off, two routing runs later.

Layout: drc and lvs
-------------------

* lvs and drc, item gds/wires: 15 wires, vias or pins of the database are missing from the GDS, all on M2 at x 405.834 um; the three looked up lie at the same offset inside ``SDFHx1`` flops of one column in ``u_bank2/u_m1_1``.
* drc, judged rules on 252 of 1,260 windows: V1.M2.EN.2 (36,164 markers), M3.S.6 (3,291), M2.S.6 (604), V1.S.3 (19), M2.S.2 (1).
* Run 10's final DEF holds 23,938 stacked ``VIA12 VIA23`` pairs (a via with no point after it); a DEF written from run 10's ``7_route.odb`` (the routing stage's own detailed route) holds none, and neither does run 7's final DEF, whose DRC passed.
  The stacks therefore come from the ECO's first round, which removes every signal wire and routes the block again in a new session.
  Whether the markers sit at the stacks was not checked, and whether the stacks break the rules as drawn or the GDS stream reads them wrongly is not settled.
* Change (commit 92b7937, not yet run): the ECO's first round takes a whole global route before its detailed route, as the routing stage does, in place of the incremental global route begun in its session.
* If stacks remain: route the ECO's changes in the routing session itself, as run 7 did, where the router keeps its routes; judge the routed database with ``signoff run --only routing`` before fill.

Rebuild
-------

Commit a28f176 started ``make final`` from the scan order stage on (``cts``, ``route``, ``eco``, fill); the tree stage's database is unchanged.
The repair after the tree gave the same figures as before (setup +17.8 ps SS, hold +8.0 ps FF, 4,639 hold buffers); ``scripts/scan_flush`` passed on the new ``6_2_order.odb``.
* Routing stage, rebuilt: 0 overflow, 0 detailed-route violations; a DEF written from its ``7_route.odb`` holds no stacked ``VIA12 VIA23`` pair. Extracted: setup -13.2 ps SS, hold -2.2 ps SS and -6.3 ps FF.
* ECO stage with commit 92b7937 (fifth ECO session): ``repair_timing`` stopped with signal 11 in ``grt::GlobalRouter::addDirtyNet`` under ``odb::dbInst::swapMaster``, on its first threshold swap: the global router's database callbacks follow every resized cell, and that commit had moved the session's incremental global route after the edits.
* Change: the incremental global route begins before any edit again; round 1 ends it and then takes a whole global route before its detailed route.
  A session of this ECO on the rebuilt ``7_route.odb``, stopped just before its detailed route, ran to that point: setup repair of 12 endpoints with 5 threshold swaps (+6.1 ps, estimate), hold buffers, legalisation with 0 failures, the incremental global route ended and a whole global route taken (0 extra iterations). Its detailed route, extraction and sign-off have not run.

No sign-off has run on the rebuilt stages.
