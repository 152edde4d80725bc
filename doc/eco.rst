Woad-TPR engineering change orders
==================================

From release 1.2, ``woad_tpr`` is ready for a change after the base layers are fixed: a metal-only ECO.
A metal-only ECO can add no cell, so the base layers carry spare cells, and the ECO stage routes only the nets that it changes.
This document gives the spare-cell plan, the incremental route, the procedure from a changed RTL to a released ECO, and the rehearsal of one.
The spare cells are the flow's, not the RTL's.

Spare cells
-----------

Kinds
~~~~~

The kinds follow what the synthesised netlist is made of (``build/woad_tpr/1_synth.v``, counted by master):
6,209 inverters, 4,585 NAND2, 3,519 OA211, 2,424 AO21, 2,366 buffers, 775 XNOR2, 711 NOR2, 621 OAI21, 388 AOI21, 365 XOR2 and 182 AO22 among them.
Most of its logic is RVT, so the spare gates are RVT; the spare flop is the design's scan flop.

.. list-table:: One cluster
   :header-rows: 1

   * - Cell
     - Count
     - Tied inputs
     - Serves
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 4
     - any two-input function with the inverters
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 4
     - the same, other polarity
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 2
     - polarity, an inverter pair as a repeater, a multiplexer's select
   * - ``AOI21x1_ASAP7_75t_R``, ``OAI21x1_ASAP7_75t_R``
     - 1 each
     - 3 each
     - and-or and or-and with inversion
   * - ``AO21x1_ASAP7_75t_R``, ``OA211x2_ASAP7_75t_R``
     - 1 each
     - 3 and 4
     - the netlist's commonest complex gates
   * - ``XOR2x2_ASAP7_75t_R``, ``XNOR2x2_ASAP7_75t_R``
     - 1 each
     - 2 each
     - parity and compare logic
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 4
     - a two-input multiplexer with a spare inverter on its select; the kit has no multiplexer cell
   * - ``BUFx2_ASAP7_75t_R``, ``BUFx4f_ASAP7_75t_R``
     - 1 each
     - 1 each
     - a repeater or a load split
   * - ``HB2xp67_ASAP7_75t_R``, ``HB4xp67_ASAP7_75t_R``
     - 1 each
     - 1 each
     - delay cells for a hold fix
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - ``D``
     - a register: scanned and on the clock tree
   * - ``TIELOx1_ASAP7_75t_R``
     - 36
     - none
     - one tie for each tied input

A cluster has 18 cells and 36 ties in four adjacent rows, about 3.4 um wide.
The platform bars the ``*xp*`` cells from synthesis and repair; that list binds the tools, not a spare, and the HB cells are the kit's only delay cells.

Ties and outputs
~~~~~~~~~~~~~~~~

Every tied input has a ``TIELOx1`` of its own, named ``<cell>_tie_<pin>``, on a net of its own, named ``<cell>_tie_<pin>_net``.
The net's name differs from the tie's: in the SPEF, an internal node ``NET:INDEX`` of a net named like a cell reads as a pin of that cell, and run 13's first clock report stopped on 3,564 such nodes.
An ECO frees one input by taking its net off the pin, and disturbs no other input.
Inputs tied low hold each gate's output at a constant, so a spare draws leakage only.
Outputs are left open.

The spare flop
~~~~~~~~~~~~~~

The spare flop is made like every other register (design review DR-15).
Its ``CLK`` is on the ``clk`` root net, so the tree stage hangs it on an ungated leaf; it is a sink of the tree, balanced with the rest.
Its ``SE`` is on ``tst_scan_en`` and its ``SI`` on the swap stage's tie net, so the scan stitch and the scan order stages put it on a chain like any other flop.
Only ``D`` is tied.
The chains hold (15,231 + 99) / 16 flops: 958 or 959.
No spare carries ``dont_touch``, since that stops the tree builder on a flop.

Grid and reach
~~~~~~~~~~~~~~

A wire that an ECO adds runs from a register or gate to the spare and back.
At SS a 30 um M2 or M3 run adds about 1.3 kohm and 4 fF; with the load on an x1 driver that is 15 to 25 ps, which a non-critical net at 943 ps can give.
So every row site lies within 30 um of a cluster's centre (Manhattan distance), and any register of the design is then within 30 um of a cluster.

``flow/spares.tcl`` lays the grid:

* Grid rows stand 24.9 um apart (11 over the core's 274.3 um).
* In each grid row, the core is cut into spans free of the macros and their 2.16 um halos at that height.
  Each span is cut into equal parts of at most 34 um, with a point at each part's centre.
  The west strip (30.7 um) and the three spines (28.5 um) take one point a grid row.
  A point lies at most 17 um in x and 12.5 um in y from a site of its part.
* A point that falls on the clock trunk's band (the ``clk`` pin's height, 4 um either side beyond the cluster's rows), on a row end, or across the west strip's edge moves to the nearest valid point, ring by ring on a 0.54 um lattice.
* Every fourth row is sampled every 2 um; a sample beyond 30 um of every cluster gets a cluster at the valid point nearest to it.

Run 13's stage made 99 clusters: 12 in the west strip, 15, 13 and 13 in the spines of banks 0, 1 and 2, and 46 in the hub.
The farthest of 27,596 row samples lies 29.0 um from a cluster.
The spares take 1,782 cells, 3,564 ties and 359.4 um2, 0.297% of the core's 121,113.4 um2, against a limit of 0.5%.
The outline does not change.

Placement
~~~~~~~~~

The spares are made after global placement (design review, section on the spare-cell and ECO plan, the lesser finding).
Made before it, they would move every later figure of release 1.1.
Each cluster's cells go into legal sites of its four rows, clear of taps and end caps, and are set ``FIRM``, so the legaliser, the tree and repair place the design's cells around them and move none of them.
A cluster in the west strip joins the strip's group (design review DR-18).

The ECO route
-------------

``flow/eco.tcl`` repairs setup, slew and hold on the extracted routed database and routes what it changed.
``ECO_ROUTE`` selects how:

* ``whole`` (the default): the first round removes every signal wire and routes the block again; the second routes the nets that it changed. Release 1.1 closed this way.
* ``incremental``: every round removes only the wires of the nets whose pins changed or moved, and routes those (with any net that the global router took up).

In the incremental route the router also moves neighbouring nets, and FIXED wires and ``dont_touch`` do not stop it (design review DR-17).
The stage therefore holds the clock nets (``flow/eco_hold.tcl``): each of the 1,980 nets from ``clk`` through buffers, inverters and clock-gate outputs to the clock pins becomes a special net with special wires of the same shapes during the detailed route, and gets its own wire back after it.
Each round compares every net's shapes before and after the route, writes the nets that the router moved besides the ones it had to route (``eco_moved_N.txt``), and the stage fails on a moved clock net or on any net of two or more pins left without a wire.

On a copy of run 12's routed database (4 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - Incremental
     - Whole (run 12)
   * - cells added, resized, moved
     - 138, 5, 0
     - 150, 9, 1 (a resized cell moved 0.108 um)
   * - nets edited (clock)
     - 269 and 18 in rounds 1 and 2 (0)
     - every net
   * - other nets moved by the router
     - 37 and 1, all signal; 0 clock
     - not measured
   * - sign-off ``frozen`` ``nets_rerouted``
     - 331
     - 59,257
   * - router violations at the end
     - 0
     - 0
   * - setup and hold at SS, FF (ps)
     - +4.2 / +22.0, +194.9 / +5.0
     - +0.9 / +13.1, +184.2 / +1.7
   * - detailed route of round 1
     - 28 min 22 s
     - 36 min 33 s (8 threads)

The sign-off's ``frozen`` check ran on both in a configuration of its own (``signoff/eco_frozen.toml``: start the routed database, keep ports, logic, clock tree, placement, pins, pin order and outline, and the wires of V7 to M9).
It passed the incremental result; on run 12's whole re-route it failed ``placement`` on the resized cell that moved.
A held clock keeps the routing stage's clock: on run 12's routed database the clock report read 80.3 ps of skew at FF, over the 80 ps bound, and 72.7 ps after the whole re-route.

On run 13's routed database the incremental route did not complete: 30 minutes into the detailed route it stopped on a scan flop's ``SE`` pin without an access point (DRT-1231), next to a held clock pin, and a second try after that net's wire was removed stopped on the held clock nets' guides (DRT-0218).
The cause, read on run 14's routed database (the same as run 13's from synthesis to routing) and in the router's source, not watched in a router debug session: the router cuts wires where a worker's box ends, and its detailed route left 76 wire ends on the M2 shape of a flop pin (SI 32, SE 25, D 18, one A pin), each on a cell edge and off every access point of its pin.
Run 13's ``SE`` pin is one of them, at the same coordinates.
A worker whose box ends there picks the pin up through that wire end, finds none of the pin's access points inside its box, and stops with DRT-1231.
Holding the clock nets does not cause it: with all 2,027 clock nets held, the router's pin access left no pin without an access point that its wire lands on.
A scan before each detailed route for such wire ends, with their nets' wires removed so that they are routed again, took one trial round on run 14's routed database through the point where run 13 stopped (0 router violations, 0 clock nets moved, 76 nets routed again for wire ends, 54 signal nets moved by the router); the round's own route left 30 new such ends.
That trial's second round did not complete (its session was stopped for memory beside the release runs), and the scan is not part of the flow: it reads the router's access points from memory by their layout, which the tool's bindings do not return.
Run 13's and run 14's routed databases also read 81.2 ps of skew at FF, so a held clock could not meet the bound without the flavour ECO (``doc/flow.rst``, Flavour ECO).
The flow's closure ECO therefore keeps ``whole``; the incremental route serves a metal-only ECO on a released database, where the clock must not move.

Procedure for a metal-only ECO
------------------------------

No tool here computes a functional patch, so the patch is made by hand from a resynthesised netlist:

#. Change the RTL and give the reason in its commit, as the RTL freeze requires. Run the bench and the model tests on it.
#. Synthesise the changed RTL (``make synth`` in a build folder of its own). The new ``1_synth.v`` is the reference of the ECO: ``files.synth`` of the ECO's sign-off configuration names it, and ``equiv`` compares the ECO's final netlist with it.
#. Find the changed registers: the registers whose next-state function differs between the old and new synthesised netlists (``signoff run --only equiv`` of the old final netlist against the new ``1_synth.v`` names them in ``points.txt``).
#. Take each changed register's fan-in cone in the new netlist, back to registers and ports that both netlists share, and write it in the spare kinds of one cluster: NAND2, NOR2, inverters, AOI21, OAI21, AO21, OA211, XOR2, XNOR2, AO22 as a multiplexer, buffers and the HB delay cells. A new register takes a spare flop; it is already scanned and on a clock leaf.
#. Map each cone onto the nearest clusters with free cells of the kinds it needs (``scripts/check_spares`` prints the spares already taken). Keep each new wire within 30 um where the path has less than 50 ps of slack at SS.
#. Write the edits as a script in the form of ``flow/eco_trial.tcl``: take each spare's inputs off their tie nets, connect the cone, move the loads. The script adds, removes, moves and resizes no cell.
#. Route only the edited nets with every other net held as a special net (``flow/eco_hold.tcl``, as ``flow/eco_trial.tcl`` does), extract in a session of its own, and stream the GDS.
#. Run the clock report at SS, TT and FF, ``scripts/check_spares`` and ``scripts/check_floorplan`` on the result.
#. Run the whole sign-off with a ``[frozen]`` block against the released final database keeping ``base_layers``, ``placement`` and ``clock_tree``, with no exception (design review DR-16), and ``files.synth`` the new netlist. A change of function needs its own release: record it with ``--record``, release it with ``--release``, and tag it.

Rehearsal
---------

``make trial`` runs ``flow/eco_trial.tcl`` on a copy of the final database; ``make trial_signoff`` runs the trial's sign-off (``signoff/eco_trial.toml``) after its two bad cases.
The script names release 1.2's cells and nets, so it runs on release 1.2's final database, recorded at commit 7c27581; on another layout it stops with an error where a named cell, pin or net is missing or is not what the script expects.
Neither target is part of ``make``, ``make ci`` or a release.
The trial keeps function (design review DR-19) and is not released:

* two spare inverters of cluster ``spare_c034`` in series take every load of the net driven by ``u_bank1/u_m1_1/_1521_/Y``;
* the cluster's spare flop ``spare_c034_sdfh_1`` becomes a clone of ``u_bank1/e_word[4]``: ``D`` from the register's ``D`` net, and part of the register's ``QN`` loads on its own ``QN`` net, which also carries its scan chain to the next flop; its ``CLK``, ``SE`` and ``SI`` pins stay as the release made them.

The script adds, removes, moves and resizes no cell; it takes each used spare input off its own tie net, whose tie then drives that net alone.
It holds every net but the edited ones as a special net during the detailed route, so the router can move no other wire, and it compares every net's shapes before and after.

Run 14 (release 1.2's final database, in a folder of its own, 4 threads; the Makefile's rules of commit b5fb1fe by hand with the same settings):

* cells taken: 3 (``spare_c034_inv_1``, ``spare_c034_inv_2``, ``spare_c034_sdfh_1``); 3 ties left driving their own net alone;
* nets edited: 9; nets moved by the router besides them: 0 (0 clock; 81,832 nets held); router violations: 0; nets without a wire: 0; 362 s;
* slack of the whole design before and after: setup +5.7 ps at SS, hold +1.1 ps at FF, unchanged; on the trial's own paths the worst setup at SS is +435.4 ps and the worst hold at FF +56.4 ps (the clone's ``D``);
* ``scripts/clock_report`` on the trial with its own SPEF: CLOCK REPORT PASS, 335.1/73.6 ps at SS, 269.5/68.2 ps at TT, 235.1/73.6 ps at FF, the release's figures;
* ``scripts/check_spares``: every item passes, 3 spares taken.

Its sign-off (``signoff/eco_trial.toml``, frozen against the release's ``final.odb``): frozen passes (7 of 7 items: base layers, placement, clock tree, and V7 to M9 unchanged) and bench passes; the run was then stopped for memory beside the release runs.
A second run with ``--only equiv,rtl,gatesim,lvs`` passed all four (equiv 6 of 6 items, rtl 7 of 7, gatesim 22 of 22, lvs 7 of 7).
Slack, routing and drc have not run on the trial, so it is not signed off.
The frozen check fails on the two bad cases, on development trial databases made from a copy of run 14's routed database: a taken spare moved by one site fails ``base_layers`` and ``placement``; an added buffer fails ``base_layers``.

