Run 13: spare cells and the incremental ECO route
=================================================

Run 13 is the first build of release 1.2's flow: run 12's stages up to global placement, then the spare-cell stage and every later stage again.
It is not a release: release 1.2 is to be built from an empty build folder in a clean clone.

What was run
------------

#. A build folder under ``/var/cache`` holding copies of run 12's synthesis, floorplan, grid, scan swap and global placement results, whose stamps match the committed inputs, so that ``make`` took them as done.
#. ``make place`` with ``flow/spares.tcl`` (commit 9a51933): the spare stage (4 s), the scan stitch and the placement.
#. ``make cts``: the tree (167 s), the scan order (6 s) and the repair (204 s), at 8 threads.
#. ``make route`` (4,212 s, 8 threads).
#. The ECO stage three times on ``7_route.odb``:

   * the incremental route (``ECO_ROUTE=incremental``) at 8 threads: stopped 30 minutes into its detailed route with DRT-1231 (a pin without an access point);
   * the same with a retry after that net's wire was removed: stopped with DRT-0218 on held clock nets' guides;
   * the whole route (``ECO_ROUTE=whole``) at 7 threads, in a folder of its own, beside the second: 5,431 s, two rounds, 0 router violations.

#. The tie nets of the whole route's ``7_eco.odb`` renamed (below), then ``flow/fill.tcl``, ``flow/route_timing.tcl``, ``flow/stream_gds.py``, ``flow/layout_image.py`` and ``flow/placement_view.tcl`` by hand with the Makefile's settings, since ``make`` would have rebuilt every stage from the spare stage after commit ddcfd8f.
#. On ``final.odb``: ``scripts/check_spares``, ``scripts/check_floorplan``, ``scripts/utilisation``, ``scripts/slvt_share``, ``scripts/clock_report`` with ``final.spef``, ``scripts/scan_flush`` (SCAN FLUSH PASS: 16 chains, 15,330 flops, 69 s) and ``scripts/bist_fault -n final.v`` (BIST FAULT SCRIPT PASS: the clean case and the planted cells of macros 18 and 9, 3,312 s at 2 jobs).
#. ``signoff run signoff/woad_tpr.toml --only timing,lvs,placement -j 8 --out build/signoff/r13_final``: SIGNOFF FAIL on slack alone; placement, lvs, parasitics, electrical, corners, clocks, sdc, constrained and exceptions pass.

   * Setup: +6.0 ps at SS, +156.2 ps at TT, +197.1 ps at FF in func and bist; 8.01 ns or more in shift and capture.
   * Hold: +23.3 ps at SS, +11.2 ps at TT, -6.8 ps at FF in every mode, at ``u_bank1/u_m1_0/addr_q[5]`` to the macro's ``addr_in[5]`` (2 endpoints in func and bist, 1 in shift and capture).
   * 164,892 timed endpoints (run 12: 148,027; capture now times ``tst_scan_en``, and the spare flops add their own); clock-pin slew 39.0 ps at TT; port skew 35.8 ps.
   * lvs: 7 of 7 items, the 3,564 ties and the open spare outputs included; the kit has no LVS deck, so no device was extracted.

#. ``scripts/check_floorplan`` and ``scripts/check_spares`` on the placed, tree, repaired and routed databases; ``scripts/clock_report`` on the routed database.
#. ``signoff run signoff/woad_tpr.toml --only equiv,rtl,gatesim,structure -j 4`` on a copy of ``7_route.odb`` with the tie nets renamed (below): PASS (structure 6 of 6 items, equiv 6 of 6, rtl 7 of 7, gatesim 22 of 22). No structure item names a spare, so ``signoff/woad_tpr.toml`` lists none.
#. ``bash .ci/run`` in a clean clone of commit 1bf99fe with an empty HOME: ``CI PASS make ci`` in 31 minutes, the spare stage, ``scripts/check_spares`` and its three bad cases included.

Spare cells
-----------

``spares.rpt`` and ``scripts/check_spares`` on ``5_place.odb``:

* 99 clusters: 98 grid points and 1 added for reach; 12 in the west strip, 15, 13 and 13 in the spines of banks 0, 1 and 2, 46 in the hub.
* 1,782 cells and 3,564 ties, 359.4 um2, 0.297% of the core's 121,113.4 um2.
* The farthest of 27,596 row samples lies 29.0 um from a cluster; the farthest register 28.08 um (``u_bank0/u_m1_0/bist_first_row[4]``), the median 14.36 um.
* Utilisation 52.56% with the spares, 52.26% without.
* The floorplan check passes: the west strip's group holds the strip's 12 clusters, no cell outside the group lies in the region, and the region's utilisation is 15.0% against 65%.
* No spare moved from the spare stage to the routed database (positions, orientations and ``FIRM`` compared on ``5_1_spares.odb`` and ``5_place.odb``; ``scripts/check_spares`` on ``6_cts.odb`` and ``7_route.odb``).
* Each tie net was named like its tie cell. In the SPEF an internal node ``NET:INDEX`` of such a net reads as a pin of the cell, and ``scripts/clock_report`` stopped on the routed database's SPEF.
  Commit ddcfd8f gives the nets a ``_net`` suffix; run 13's databases from ``7_route.odb`` on were renamed by a one-off OpenROAD session (3,564 nets renamed, nothing else changed) before extraction, so later figures come from renamed copies.
* The chains hold 958 flops (14 chains) and 959 (chains 7 and 15, odd parity): 15,330 flops with the 99 spare flops.

Cost at placement, tree and global route
----------------------------------------

Against run 12 at the same stages:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 13
   * - placement: worst slack at SS, ideal clock
     - +3.1 ps
     - +3.1 ps
   * - tree: leaf buffers over ungated flops
     - 245 over 2,030 flops
     - 328 over 2,129 flops
   * - tree: insertion and skew at SS, TT, FF (ps)
     - 360.7/66.1, 282.2/58.4, 239.6/62.8
     - 354.4/68.6, 276.9/58.7, 237.4/64.5
   * - tree repair: hold buffers
     - 4,639
     - 4,579
   * - tree repair: setup at SS, hold at FF
     - +17.8 ps, +8.0 ps
     - +8.8 ps, +7.7 ps
   * - global route: overflow
     - 0
     - 0
   * - global route: setup at SS before and after repair
     - -31.7 ps, -7.1 ps
     - -44.0 ps, -25.1 ps
   * - routed and extracted: setup at SS, hold at FF
     - -13.2 ps, -6.3 ps
     - -30.2 ps, -24.2 ps
   * - routed: insertion and skew at SS, TT, FF (ps)
     - not measured
     - 333.9/70.2, 272.7/74.1, 240.2/81.2

What the spares cost:

* The spare flops stand apart from the other ungated flops, so the tree gave 83 more leaf buffers for 99 flops; the sinks' mean arrival at SS fell from 311.1 to 302.0 ps.
* The tree repair's worst setup path is the output ``tst_bist_fail``, from ``u_cfg`` in the west strip to the south edge: its budget counts from the mean arrival, which fell 33 ps, while the launching flop's arrival fell 24 ps (+8.8 ps against +17.8 ps).
* The routed database's worst path (``u_bank0/p_set[3]`` to ``u_bank0/g_v[0].data[10]``, -30.2 ps) has the same cells in the same places as run 12's; its clock skew is 59.9 ps against 61.3 ps, and its data path 37 ps longer through the high-fanout buffering that the route stage's repair made anew.
* The FF skew of the routed database (81.2 ps) is over the 80 ps bound; run 12's routed database read 80.3 ps and its whole re-route 72.7 ps.

ECO route
---------

The whole route (``eco.rpt``):

* Round 1: 348 hold buffers, 2 cells resized for setup (the setup repair stopped on RSZ-0074), 6 for slew; 81,680 wires removed and routed again; 0 router violations.
* Round 2: 185 hold buffers, 10 cells resized for setup; 389 nets edited and routed, 7 more nets moved by the router, none of them a clock net (2,008 clock nets held); 0 router violations.
* 533 hold buffers in all (run 12: 150).
* Setup at SS -30.2 ps before, -34.0 ps after round 1, +6.0 ps after round 2; hold at FF -24.2, -12.5 and -6.8 ps.
* Two hold endpoints at FF were left: ``u_bank1/u_m1_0/u_sram/u_macro/addr_in[5]`` at -6.8 ps and ``ce_in`` at -0.6 ps. The stage ran two rounds; commit acd61cd allows three.

The incremental route (``ECO_ROUTE=incremental``) on the same routed database:

* Round 1's repair: the same setup, slew and hold edits as the whole route's round 1.
* Its detailed route stopped after the first optimisation pass (813 violations left) with DRT-1231 on ``u_bank2/u_m0_0/g_rd[4].data[5]/SE``, a pin without an access point on a net that the round did not touch, next to the flop's held clock pin.
* A second session removed that net's wire, routed it globally again, held the clock nets again and reran the detailed route: it stopped at once with DRT-0218, guides not connected to the held clock nets (``clkcluster_*_delay_0_net``).

Final database
--------------

* Utilisation 53.50% with the spares and 53.20% without (run 12: 53.19%); 78,530 standard cells.
* ``scripts/check_spares``: every item passes; 0 spares taken; every register within 28.08 um of a cluster.
* ``scripts/check_floorplan``: every item passes, the west strip's fence with the spares in it included.
* ``route_timing.rpt`` (extracted, flow rules): setup +6.0 ps at SS, +196.7 ps at FF; hold +23.3 ps at SS, -6.8 ps at FF (2 endpoints).
* ``scripts/clock_report`` with ``final.spef``: insertion and skew 336.3/79.8 ps at SS, 273.7/75.1 ps at TT, 241.0/81.8 ps at FF. The FF skew misses the 80 ps bound by 1.8 ps.

  * The earliest pins are the egress's clock-gate clones in the west strip (159.3 ps at FF; run 12: 165.0 ps), the latest bank 2's m1_0 read registers (241.0 ps; run 12: 237.7 ps). At SS the latest pin is a spare flop, ``spare_c097_sdfh_1`` (336.3 ps).
  * The global router dropped the wide rule on ``clkfeed_4_0_south_0_net``, a feed of bank 2's south half, in both the route and the ECO (GRT-0273); in run 12 it dropped it on ``clkfeed_0_0_south_2_net``.
    The latest pin at SS, ``spare_c097_sdfh_1``, hangs below that feed (``clkleaf_226``, ``clkcluster_270``); the latest at FF, ``u_bank2/u_m1_0/g_rd[2].data[15]``, below ``clkfeed_4_0_south_1`` and its clock gate; the earliest, the egress gate clone, below ``clkfeed_0_0_north_0`` and seven delay cells (traced on ``final.odb``).
    How much each of these moves the skew has not been measured.

``runs/r13_placement.png``: the final placement by unit, the spares in red, and the clock tree by its routed wires.
