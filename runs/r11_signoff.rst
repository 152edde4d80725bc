Run 11: the ECO's database kept as routed, and the whole sign-off
=================================================================

Run 11 takes run 10's rebuilt stages (scan order fix a28f176, routing stage unchanged) through the ECO, fill, GDS and the whole sign-off.
Threads: 8 for every stage of ``make``.
The RTL is the frozen commit 6b33819.

Cause of run 10's routing, DRC and LVS failures
-----------------------------------------------

Run 10's final DEF held 23,938 stacked ``VIA12 VIA23`` pairs in one path and no M2 patch at them; a DEF written from its ``7_route.odb`` held none.

* The first session of the ECO with commit 3b67cd2 (a whole global route before round 1's detailed route) routed to 0 violations in eight passes, with the same wire length (805,554 um against 805,293 um) and via count (795,337 against 794,294) as the routing stage.
  A DEF written from its round-1 ``7_eco.odb`` still held 24,682 stacks, so the global route was not the cause.
* The same pin in both DEFs, ``bist_done`` at (25.353, 183.015) um:

  ::

      7_route.odb:  NEW M1 ( 25353 183015 ) VIA12
                    NEW M2 ( 25353 183015 ) VIA23
                    NEW M2 ( 25353 183015 ) RECT ( -23 -9 0 9 )
      7_eco.odb:    + ROUTED M1 ( 25353 183015 ) VIA12 VIA23 ( * 183375 ) VIA23 ( 24651 * ) VIA12 ;

  The router writes the stack with an M2 min-area patch (``RECT``); the ECO's database has the stack in one path and no patch.
* ``7_route.odb`` read, extracted with ``extract_parasitics`` and written as DEF in one session: 23,923 stacks and 258 ``RECT`` patches, against 0 and 114,381 without the extraction.
  ``extract_parasitics`` re-encodes the database's wires in memory. Each ECO session extracts its database, and run 10's wrote the database after that.
* Sign-off's Min_Area items on M2 (33,137) and V1.M2.EN.2 (36,164 markers) fit missing M2 patches; the first Min_Area marker is at ``bist_done``, the pin above. Whether each marker sits at a stack was not checked.

Change (commit adf812d): the ECO session never extracts its own database.
Each round writes ``7_eco.odb`` right after its detailed route, and ``flow/eco_extract.tcl`` extracts that file in a child session whose SPEF the ECO reads.
The SPEF of the child session on ``7_route.odb`` equals the in-session one but for its date line.
The session that found this (round 2 running) was stopped; its database was not used.

ECO stage
---------

``make final`` at commit adf812d: the ECO on the rebuilt ``7_route.odb``, then fill, GDS, routed timing and the checks (``eco.rpt``, flow SDC, extracted parasitics, ps).

.. list-table::
   :header-rows: 1

   * - Point
     - setup WNS SS
     - hold WNS SS
     - hold WNS FF
     - what the round did
   * - routed, extracted
     - -13.2
     - -2.2
     - -6.3
     - 
   * - after round 1
     - -9.9
     - +13.1
     - -1.7
     - 5 threshold swaps for setup; 129 hold buffers; every signal wire removed, a whole global route, detailed route to 0 violations in eight passes (24,855 after the first)
   * - after round 2
     - +0.9
     - +13.1
     - +1.7
     - 4 cells resized for setup (1 up, 3 threshold swaps); 21 hold buffers; 50 nets routed again in the same session, 0 violations in four passes

* 150 hold buffers in the ECO, 4,789 with the 4,639 of the repair after the tree (run 7: 7,268).
* 0 pins over the slew limit before and after; no endpoint left without a buffer; no legalisation run again.
* The stage took 4,707 s.
* Setup estimates before each route read better than the extraction after it: round 1's repair estimated +6.1 ps and read -9.9 ps once the block was routed again; round 2's estimated +5.4 ps and read +0.9 ps. The margin of the repair is 5 ps.

Final database
--------------

* ``route_timing.rpt`` (extracted, flow SDC): setup +0.9 ps SS and +184.2 ps FF, hold +13.1 ps SS and +1.7 ps FF, 0 violating endpoints.
* The final DEF holds 0 stacked ``VIA12 VIA23`` pairs in one path and 115,979 ``RECT`` patches.
* ``scripts/utilisation``: 53.19%; ``scripts/slvt_share``: 13.94% (10,164 of 72,937 cells); ``scripts/check_floorplan`` on ``final.odb``: every check passes, the west-strip fence and the 16 chains (951 to 952 flops) included.
* Congestion of the final wires (``congestion.txt``): highest tile 62.3% (M5), 0 tiles over 80% on any layer; 805,551 um of signal wire.
* Layout picture: ``runs/r11_final.png``; congestion map: ``runs/r11_congestion.png``.

``make signoff`` from a clean clone at the same path (commit adf812d): no stage was rebuilt; ``scripts/xcheck`` passed, ``scripts/scan_flush`` flushed all 16 chains (951 and 952 flops), and ``scripts/clock_report`` on ``final.odb`` with ``final.spef``:

.. list-table::
   :header-rows: 1

   * - Corner
     - insertion (ps)
     - skew (ps)
     - mean flop arrival (ps)
   * - SS
     - 338.6
     - 68.4
     - 321.9
   * - TT
     - 272.4
     - 66.5
     - 253.2
   * - FF
     - 237.7
     - 72.7
     - 214.1

``CLOCK REPORT PASS``. The arrival is midway between early and late; with the 5% late derate the latest pin reads 363.9 ps at SS (``route_clock_slow.rpt``).

Sign-off
--------

``make signoff`` at commit adf812d, in a clean clone at the same path (``signoff run signoff/woad_tpr.toml -j 8 --record --out build/signoff/full``), with an empty pending list.
Results in the order they ended (the tool's own lines):

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    6 of 6 items passed, 55 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  bench        14 of 14 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 133 s
    N/A   antenna      the kit has no antenna rules
    PASS  coverage     3 of 3 items passed, 150 s
    PASS  gatesim      22 of 22 items passed, 411 s
    PASS  mutants      2 of 2 items passed, 461 s
    PASS  rtl          7 of 7 items passed, 492 s
    PASS  placement    4 of 4 items passed, 1118 s
    PASS  grid         7 of 7 items passed, 2306 s
    PASS  lvs          7 of 7 items passed, 2495 s
    PASS  macros       7 of 7 items passed, 2941 s
    PASS  electrical   25 of 25 items passed, 3338 s
    PASS  parasitics   3 of 3 items passed, 3342 s
    PASS  corners      17 of 17 items passed, 3347 s
    PASS  slack        72 of 72 items passed, 3348 s
    PASS  crossings    6 of 6 items passed, 3393 s
    PASS  power        3 of 3 items passed, 3528 s
    PASS  drc          3 of 3 items passed, 3723 s
    PASS  ir           2 of 2 items passed, 4414 s
    PASS  exceptions   3 of 3 items passed, 4905 s
    PASS  clocks       20 of 20 items passed, 4906 s
    PASS  constrained  33 of 33 items passed, 4906 s
    PASS  sdc          38 of 38 items passed, 4907 s
    PASS  routing      6 of 6 items passed, 5307 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 144 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_prior_latency_cycles=2066 bench_sector_cycles=2048 bench_iteration_cycles=4096 bench_bist_cycles=7692 synth_cells=64238 die_area_um2=1.2422e+05 core_area_um2=1.2111e+05 cell_area_um2=10926 wire_length_um=8.0555e+05 power_mw=137.09 period_ns=0.943 setup_slack_ns=0.000913 hold_slack_ns=0.001666 timed_endpoints=1.4689e+05 exceptions=8 excepted_endpoints=0
    SIGNOFF PASS woad_tpr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Figures of the checks:

* slack, every mode: setup +0.9 ps SS (func and bist), +134.3 ps TT, +185.0 ps FF; hold +13.6 ps SS, +11.6 ps TT, +1.7 ps FF. Shift and capture have the same hold and 9.06 ns or more of setup.
* clocks: clock-pin slew at most 37.9 ps at TT, 0 of 15,231 pins over 60 ps; port registers within 23.0 ps (SS), 28.5 ps (TT) and 34.6 ps (FF) of the mean arrival, against 47.15 ps.
* electrical: 0 pins over a limit; worst slew 299.3 ps at SS (``u_egress/g_stage[3].g_chunk[1].data[19]``, limit 320 ps), worst load 13.35 fF against 23.04 fF.
* ir, bist mode, 50 um bump feed: 0.887% on VDD (6.21 mV) and 0.914% on VSS (6.40 mV), both at ``clkfeed_1_0_south_1``.
* power, bist mode at TT, ``test=bist`` activity: 137.1 mW, 95.5 mW of it in the 19 macros.
* routing: 0 opens, 0 shorts, 0 rule violations, no net above M7.
* drc: 0 violations on 252 of the die's 1,260 windows (the tool samples windows; ``--seed`` draws others); 208,464 markers in 16 rules that stock blocks break too are not judged. 0 database shapes missing from the GDS.
* lvs: 0 shorts, 0 opens of 77,958 nets, every port labelled; the kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted.
* gatesim: the synthesised and the final netlist pass all 11 benches from three random starts and all ones; BIST on the final netlist took 7,692 cycles by pin and 7,691 by packet, every fail bit clear.
* equiv and rtl: the final netlist equals the synthesised netlist and the RTL.

``runs/signoff.csv`` holds the figures that ``--record`` wrote.

Own checks on the final netlist
-------------------------------

* ``scripts/bist_fault -j 3 -n build/woad_tpr/final.v``: ``clean.case``, ``stuck0_syn.case`` and ``stuck1_bank1_m0_1.case`` pass; the planted macro alone fails, at its row, by pin and by packet (7,692 and 7,691 cycles). ``bad_row.case`` on the same netlist fails, as it must (``BIST FAULT SCRIPT FAIL: 1 of 1 cases failed``).
* ``make views`` on the final database, in the same clone after ``make signoff``: every readback passes (``READBACK PASS`` for LEF, abstract and GDS, and timing at SS, TT and FF).
  Not checked by the readback: in shift mode ``check_setup`` warns of 18,817 unconstrained endpoints (registers behind clock gates whose test enable is held at 1, which OpenSTA does not time).
  The FF views read -3.0 ps of hold to an output in func, bist and capture; sign-off, which times the budgets against the register nearest the mean arrival, reads at least +1.7 ps on every path at FF. ``doc/integration.rst`` gives the figures.

Weaknesses
----------

* Setup at SS is met by 0.9 ps and hold at FF by 1.7 ps. The ECO's setup repair estimated +5.4 ps before its last route.
* The DRC judged 252 of 1,260 windows; the other windows were not checked.
* No check of function follows the scan order stage inside the flow; sign-off's equiv found run 10's fault.
