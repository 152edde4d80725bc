Woad-TPR physical flow
======================

``woad_tpr`` is synthesised by OpenROAD-flow-scripts and then taken through the team's own Tcl stages in OpenROAD, from the floorplan to a routed, filled database, and streamed to GDS by KLayout.
The ``Makefile`` at the repository's root runs the stages.
``make`` builds every stage through ``final.gds`` and ``route_timing.rpt`` and runs the checks on the placed and on the final database.
``make final`` builds the same without the checks of the placed database, ``make place`` stops after detailed placement (the CI's target), each stage's target builds it and the stages before it, and ``make clean`` removes ``build/woad_tpr``.
``FLOW_HOME`` must name the flow folder of OpenROAD-flow-scripts, as on the machines of the project.
Every OpenROAD run uses 8 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Writes to ``build/woad_tpr``
   * - ``synth``
     - ``flow/config.mk`` in OpenROAD-flow-scripts
     - ``rtl/*.v``, ``constraints/flow.sdc``
     - ``1_synth.v``, ``synth.rpt``
   * - ``count``
     - ``scripts/count_cells``
     - ``1_synth.v``
     - ``cells.rpt``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - ``1_synth.v``
     - ``2_floorplan.odb``, ``floorplan.rpt``
   * - ``pdn``
     - ``flow/pdn.tcl``
     - ``2_floorplan.odb``
     - ``3_pdn.odb``, ``pdn.rpt``, ``feed_points.toml``
   * - ``scan_swap``
     - ``flow/scan_swap.tcl``
     - ``3_pdn.odb``
     - ``4_scan.odb``, ``scan_swap.rpt``
   * - ``global_place``
     - ``flow/global_place.tcl``
     - ``4_scan.odb``, ``constraints/flow.sdc``
     - ``5_1_global.odb``
   * - ``spares``
     - ``flow/spares.tcl``, ``flow/spare_settings.tcl``
     - ``5_1_global.odb``
     - ``5_1_spares.odb``, ``spares.rpt``
   * - ``scan_stitch``
     - ``flow/scan_stitch.tcl``
     - ``5_1_spares.odb``
     - ``5_2_stitch.odb``, ``scan_chains.txt``, ``scan_chains.rpt``
   * - ``place``
     - ``flow/place.tcl``, ``scripts/placement_image.py``
     - ``5_2_stitch.odb``, ``constraints/flow.sdc``
     - ``5_place.odb``, ``place.rpt``, ``place.png``
   * - ``tree``
     - ``flow/cts_trunk.tcl``, ``flow/clock_trunk.tcl``, ``flow/clock_settings_trunk.tcl``, ``flow/region_join.tcl``
     - ``5_place.odb``, ``constraints/flow.sdc``
     - ``6_1_tree.odb``, ``tree.rpt``
   * - ``scan_order``
     - ``flow/scan_order.tcl``
     - ``6_1_tree.odb``
     - ``6_2_order.odb``, ``scan_order.rpt``, ``scan_chains.txt``
   * - ``cts``
     - ``flow/cts_repair.tcl``, ``flow/region_join.tcl``, ``flow/clock_report.tcl``
     - ``6_2_order.odb``, ``constraints/flow.sdc``
     - ``6_cts.odb``, ``cts.rpt``, ``cts_clock_slow.rpt``, ``cts_clock_fast.rpt``
   * - ``route``
     - ``flow/route.tcl``, ``flow/clock_route_rules.tcl``
     - ``6_cts.odb``, ``constraints/flow.sdc``
     - ``7_1_global.odb``, ``7_route.odb``, ``route.rpt``, ``route_drc.rpt``, ``antenna.rpt``
   * - ``eco``
     - ``flow/eco.tcl``, ``flow/eco_extract.tcl``, ``flow/slew_repair.tcl``
     - ``7_route.odb``, ``constraints/flow.sdc``
     - ``7_eco.odb``, ``7_eco.spef``, ``eco.rpt``, ``slew_routed.rpt``, ``slew_eco.rpt``
   * - ``vt_eco``
     - ``flow/vt_eco.tcl``, ``flow/vt_eco_mode.tcl``, ``flow/check_vt_eco.tcl``
     - ``7_eco.odb``, ``7_eco.spef``, the flow SDC and the four mode SDCs
     - ``7_vt.odb``, ``vt_eco.rpt``, ``vt_eco_check.txt``, ``vt_clock.rpt``
   * - ``fill``
     - ``flow/fill.tcl``
     - ``7_vt.odb``
     - ``final.odb``, ``final.def``, ``final.v``, ``fill.rpt``
   * - ``route_timing``
     - ``flow/route_timing.tcl``, ``flow/clock_report.tcl``
     - ``final.odb``, ``constraints/flow.sdc``
     - ``final.spef``, ``route_timing.rpt``, ``route_clock_slow.rpt``, ``route_clock_fast.rpt``
   * - ``gds``
     - ``flow/stream_gds.py``, ``flow/layout_image.py``
     - ``final.def``
     - ``final.gds``, ``final.png``
   * - ``check``
     - ``scripts/utilisation``, ``scripts/slvt_share``, ``scripts/check_floorplan``, ``scripts/check_spares``, and the bad cases of the floorplan, scan order and spare checks
     - ``5_place.odb``
     - nothing; each fails on a miss
   * - ``check_final``
     - the same
     - ``final.odb``
     - nothing; each fails on a miss

All stages also read ``flow/settings.tcl``, which holds the views and the settings of every stage.
Each stage writes its log as ``STAGE.log`` and adds its run time to ``times.txt``.

A stage is redone when the content of one of its inputs changes, never on a date alone.
For each stage the Makefile keeps ``stamp/STAGE``, the SHA-256 sums of the stage's inputs (scripts, settings, the previous stage's database, and for synthesis the RTL, the SDC and the cells barred from mapping).
The stamp is rewritten only when the sums change, and the stage depends on the stamp.
A stage that fails leaves no database behind.

Synthesis
---------

OpenROAD-flow-scripts runs its ``synth`` target alone, in ``build/woad_tpr/orfs``, from a clean folder each time.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``CORNER``
     - ``WC``
     - the platform's default is the fast corner; the clock is met at SS
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - the first named gives the flops, ties and clock buffers
   * - ``ADDER_MAP_FILE``
     - empty
     - the stock full and half adders make slow ripple chains
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - no generic ABC pass before technology mapping
   * - ``SYNTH_HIERARCHICAL``, ``SYNTH_MINIMUM_KEEP_SIZE``
     - 1, 0
     - every module is kept, so every cell's name starts with its unit's path (``u_bank0/...``)
   * - ``DONT_USE_CELLS``
     - the platform's list and ``DFFHQx4_ASAP7*``
     - Yosys would map every flop to DFFHQx4, which has no scan twin; without it flops map to DFFHQN
   * - ``ADDITIONAL_LEFS``, ``ADDITIONAL_LIBS``
     - ``fakeram7_256x256`` of the platform
     - the memory macro

``DONT_USE_CELLS`` is given on make's command line, because the platform's configuration overwrites it.
The flow keeps each register's name, with a suffix that Yosys adds (``u_bank0/b_active$_SDFF_PP0_``).
The RTL instantiates its clock gates, so no clock-gating pass is run.

The cell count by unit and kind is ``cells.rpt``.
``scripts/count_cells`` links the netlist against the kit's LEF files and stops on a missing or unreadable file, a syntax error and an unknown cell.

Floorplan, power grid and pins
------------------------------

``flow/floorplan.tcl`` sizes the core from the synthesised cell area, places the 19 macros and the pins, cuts the rows, adds the blockages and places the taps.
The synthesis ties are split, one for each load.
``flow/pdn.tcl`` builds the grid from M1 to M9 and writes the feed points.
The floorplan's design and the grid's layers are described in the Woad-TPR floorplan document.

Scan flops
----------

``flow/scan_swap.tcl`` replaces each ``DFFHQNxN`` by the ``SDFHxN`` of the same drive and threshold voltage, keeping its name and its D, CLK and QN nets.
SE goes to the net of ``tst_scan_en``, and SI to a single ``TIELOx1`` until the chains are stitched by location after global placement.
The stage stops if any other register remains, such as a negative-edge flop, a latch or a flop with an asynchronous reset.
OpenROAD's ``scan_replace`` is not used, because it crashes on ASAP7.

Placement
---------

Placement is split so that the scan chains are stitched between global placement and the repair that follows it.
``flow/global_place.tcl`` and ``flow/place.tcl`` read the flow SDC (``constraints/flow.sdc``) at the slow corner, with the platform's wire resistance and capacitance.
Each stops if the SDC names an object that does not exist or leaves an endpoint unconstrained.

#. ``global_place``: timing-driven global placement at a target density of 0.60.
#. ``spares``: the spare-cell clusters for a metal-only ECO at the points of a grid, in legal sites and ``FIRM`` (``doc/eco.rst``, Spare cells).
#. ``scan_stitch``: the scan chains, by location (see Scan chains).
#. ``place``: buffers on every input and output port, ``repair_design`` for slew, capacitance and long wires (the stitched scan nets among them), detailed placement, ``repair_timing -setup``, detailed placement again, then ``check_placement``.

The SDC in ps and fF takes its units from the first Liberty file read, so the macro's Liberty, in ns and pF, is read last.
The clock is ideal at this stage: slack includes the 28 ps of setup uncertainty and the derates of 5% on cells and nets and 10% on the macros, but no skew.

``place.rpt`` gives the worst slack, the total negative slack, the worst slack of each unit's endpoints, and the five worst paths.
``place.png`` draws the placed cells coloured by unit, with the macros in grey.

Scan chains
-----------

``flow/scan_stitch.tcl`` puts every scan flop (``SDFH*``) on one of 16 chains, from ``tst_scan_in[i]`` to ``tst_scan_out[i]``.

* The flops are sorted by x and cut into 16 vertical strips of equal count, so chain lengths differ by one flop at most.
  Strip i, counted from the west, is chain i, the order of the chain pins along the south edge.
* A strip is split into sub-columns where no flop stands for 10 um (a macro column lies there) and where it is wider than 20 um.
  The number of sub-columns is made even, and the chain runs up the first, down the next and so on, so that it ends at the south edge beside its start.
* A sub-column is run as a serpentine in horizontal bands, each band crossed in the other direction from the last.
  A band is sqrt(3 / density) high, the height that makes a serpentine through uniformly spread points shortest.
* SI of the first flop is on ``tst_scan_in[i]``, SI of each other flop on the QN net of the flop before it, and ``tst_scan_out[i]`` on the QN net of the last.
  The RTL ties ``tst_scan_out`` low through a buffer: the tie cell is removed and the buffer kept as the port's buffer.
  The single tie of the swap stage, which held every SI low, is removed.
* SDFH has only QN, so every flop inverts.
  Flop j of a chain, 0 at the scan input, holds the scan-in bit inverted j times, and a chain of odd length delivers each bit inverted at its scan output.
  ``scan_chains.txt`` gives each chain's length, ports and parity, then its flops in order from the scan input.

The stage fails if a flop is off the chains, an SI is still tied, or the lengths spread by more than 5% of the longest.
``scan_chains.rpt`` gives each chain's length, x range, parity, the Manhattan length from flop to flop, and the distance from each chain pin to the chain's end.
The scan enable of every flop and the clock gates' test enable come from ``tst_scan_en`` as synthesised.

Clock tree
----------

The tree is the scripted trunk of the clocking plan; the clock and reset plan describes its levels, its wires and its bounds.
Three stages build it and its repair; each reads both corners (the platform's SS Liberty files of the three threshold voltages as ``slow``, its FF files as ``fast``, each with the macro's Liberty).

#. ``tree`` (``flow/cts_trunk.tcl``): the trunk, feeds, clusters and leaves by script, balanced at the slow corner with placement parasitics and the tree's wires at the clock-wire estimate of the clock and reset plan, Tree; the cells made for the west strip's units join its fence (``flow/region_join.tcl``).
   ``tree.rpt`` gives the gates, clones, leaf buffers, spans and each balance round.
#. ``scan_order`` (``flow/scan_order.tcl``): the chains are stitched again so that each clock leaf's flops run in sequence (see Scan chains).
#. ``cts`` (``flow/cts_repair.tcl``): ``clock_tree_built`` is set to 1 and the flow SDC is read again, so the port budgets count from the mean register arrival; clocks are propagated.
   ``repair_design`` (20% below the Liberty's slew and capacitance limits), ``repair_timing -setup`` and ``repair_timing -hold`` at both corners at once, with a setup margin of 5 ps and a hold margin of 8 ps, ``repair_design`` again for the hold buffers' nets, detailed placement, then a second, smaller round.
   Hold repair may use the platform's hold buffers ``HB*xp67``, which the platform's list of barred cells (``*xp*``) otherwise keeps out: at the fast corner ``BUFx2`` gives only a few ps a cell.

``flow/clock_report.tcl`` runs once for each corner (slow, typical, fast), in a session with that corner alone, and writes ``cts_clock_slow.rpt``, ``cts_clock_typical.rpt`` and ``cts_clock_fast.rpt``: the late rising arrival at every flop, gate and macro clock pin, their means, the insertion delay (latest sink), the skew over all of them, the spread of the flops about their mean and the share within 15 ps, the worst clock-pin slew and the count over 60 ps, then OpenSTA's ``report_clock_skew`` and ``report_clock_latency``.
``flow/clock_segments.tcl`` gives the latest flop's delay by segment and a drawing file, which ``flow/tree_image.py`` draws over the floorplan.

Routing
-------

``flow/route.tcl`` reads both corners and the flow SDC with ``clock_tree_built`` at 1.
Signals and leaf clock nets route on M2 to M7 and the clock nets above the leaves on M6 and M7 (``set_routing_layers``; ``flow/clock_route_rules.tcl`` puts the trunk and feed nets under the 0.160 um rule ``clock_wide``), so M8 and M9 carry only the power grid; M1 holds the cells' pins and rails.
Each layer keeps the platform's global-route adjustment of 0.25.

#. ``global_route`` with up to 50 congestion iterations.
   The stage stops unless the final congestion report's total overflow is 0, and ``congestion.rpt`` then lists the congested cells.
#. On the global routes' parasitics: ``repair_design``, ``repair_timing -setup`` and ``-hold`` as in the clock tree stage, detailed placement, and the changed nets routed again (``global_route -start_incremental`` and ``-end_incremental``).
#. ``detailed_route``; its remaining violations are in ``route_drc.rpt`` and counted in ``route.rpt``.
#. ``check_antennas``: the kit's LEF has no antenna rules, so it has nothing to find; it runs all the same, and its summary is in ``route.rpt`` and ``antenna.rpt``.

``congestion.rpt`` is written only when global routing overflows, and OpenROAD run without its window draws no congestion heat map (``gui::dump_heatmap`` reports GUI-0072), so the map is drawn from the routed wires.
``flow/congestion_map.py`` draws the routing usage of ``final.def`` as ``congestion.png``, one block for each tile of 10.8 um (five rows), coloured from white at 0 through yellow to red at 100% and above by the highest usage over M2 to M7, with the macros and the die outlined in black.
A layer's usage in a tile is the length of routed wire on that layer in the tile, special nets left out, divided by the tile's track length: the tile's width times the tracks across it at the layer's pitch in the technology LEF.
``congestion.txt`` gives each layer's mean, 95th percentile and highest tile.
The script stops on a DEF without routed wires, an unparsed statement or an unknown layer; ``make ci`` runs it on the hand-written cases in ``tests/cases/congestion``, one good and one without a NETS section, which must fail.

Repair after routing
--------------------

Extraction reads setup, hold and slew differently from the global routes' estimate, so the routed database is repaired again, as a scripted stage of its own (``make eco``, ``flow/eco.tcl``).
Run 10 read setup -22.1 ps at SS after routing (global route: -8.6 ps), hold -7.0 ps at FF, and no pin over 320 ps.

#. The database is extracted with the platform's rules in a child session (``flow/eco_extract.tcl``), and the ECO session reads its SPEF at both corners with the flow SDC.
   ``extract_parasitics`` re-encodes the database's wires in memory: it drops the router's M2 min-area patches and writes each via stack as one ``VIA12 VIA23`` path. Run 10's ECO extracted in its own session and wrote its database after that; sign-off's routing, DRC and LVS failed on it (run 11's record gives the evidence). The ECO session therefore never extracts.
#. Setup: ``repair_timing -setup`` on the extracted parasitics; the nets that it changes are estimated from placement. Only sizing, threshold swaps and buffering are allowed, since buffer removal, pin swaps and cloning change a net without a new or resized cell to show it.
#. Slew: ``repair_design`` on the same parasitics, when a pin is over the limit (``flow/slew_repair.tcl``; ``slew_routed.rpt`` before, ``slew_eco.rpt`` after). With the global routes as its source it stopped run 9 with RSZ-0074.
#. Hold: every endpoint whose hold slack at either corner is below 5 ps gets one hold buffer (``HB1xp67`` to ``HB4xp67``, RVT) by its pin; for a macro pin, 1 um outside the macro's pin edge.
   The smallest buffer that covers the miss at the fast corner is taken, as long as the endpoint keeps 10 ps of setup slack at the slow corner; an endpoint without that room, or a port, is listed and left alone.
#. Every cell placed before the round is locked, so detailed placement moves only new and resized cells; if one finds no site within reach, the legalisation runs again with every cell free.
#. New cells of the west strip's units join its fence before the detailed placement.
#. The first round removes every signal wire, takes a whole global route and routes the block again. Run 10's first try removed only the changed nets' wires and stood at 1.1 million violations at 30% of the first pass; that session had extracted its database in memory first. A route on wires that were not extracted in the session has not been tried.
#. The round writes ``7_eco.odb`` right after its detailed route, and the child session extracts that file. A second round runs in the same session only for a real miss (hold or setup below 0 ps, or a slew pin); there the router keeps its routes, and only the changed nets' wires are removed.

``eco.rpt`` lists the rounds, the cells and buffers of each, the endpoints left alone, the slack after each round, the endpoints still failing and the router's violations; violations left by the last round fail the stage.
The stage writes ``7_eco.odb`` after each round's detailed route; it is precious, like ``7_route.odb``.
Routing sessions peak at 16 to 29 GB, so they must run alone on a 48 GB machine; in run 7 a sign-off run started beside one and the kernel stopped it.

Flavour ECO
-----------

The ECO's whole re-route leaves the clock as the routing stage made it, and on run 13 and run 14 that read 81.8 ps of skew at FF against the 80 ps bound.
The tree's cells can be slowed or sped up without a new wire: the kit's ``_R``, ``_L`` and ``_SL`` cells share their footprint and pins and differ only in the threshold-voltage layers, so a swap keeps every wire and the ECO's SPEF.
``flow/vt_eco.tcl`` (``make vt_eco``) reads ``7_eco.odb`` with ``7_eco.spef`` and makes only such swaps:

#. Clock: while the skew over flop, clock-gate and macro clock pins exceeds 74 ps at SS, TT or FF, or the insertion exceeds 345 ps at SS, a cell above the earliest sinks goes from ``_L`` to ``_R`` or a cell above the latest from ``_L`` to ``_SL``. Arrivals are the clock report's (midway between early and late). The trunk's two ``BUFx24`` and every spare stay as they are.
#. Hold: an endpoint below 1 ps at FF, in the flow SDC or in a sign-off mode (``flow/vt_eco_mode.tcl``, one mode and corner a session), gets the smallest slowing swap on its path that leaves 10 ps of setup at SS through the swapped cell.
#. Each swap stays only if no endpoint newly fails setup or hold at SS, TT or FF and no failing one gets worse, and the worst clock-pin slew at SS does not rise.

The tree stage's ``dont_touch`` on the tree's cells is lifted for a swap and set again.
``flow/check_vt_eco.tcl`` compares ``7_eco.odb`` with ``7_vt.odb``: only masters within one family may differ; places, orientations, placement status, ``dont_touch``, pin nets and wires must be equal (``vt_eco_check.txt``).
``make check_final`` plants a resized cell and a moved cell in copies of ``7_vt.odb`` and requires the check to fail on each, naming the instance.
``vt_clock.rpt`` is the clock report on ``7_vt.odb`` with the ECO's SPEF.

Fill, database and GDS
----------------------

``flow/fill.tcl`` reads ``7_vt.odb`` and fills every gap of every row with ``FILLER_ASAP7_75t_L`` and ``FILLERxp5_ASAP7_75t_L``, which carry only the rails, joins their supply pins, checks the placement, and writes ``final.odb``, ``final.def`` and ``final.v``.
``fill.rpt`` gives the instances and area of cells, taps, macros and fill, and the utilisation.

``flow/stream_gds.py`` (KLayout's Python module, ``$PYTHON_EXE``) streams ``final.def`` to ``final.gds`` as the flow's own ``def2stream`` does: the platform's ``asap7.lyt`` gives the layer map, the LEF files of the technology, the three cell libraries and the macro are read with the DEF, each cell's LEF view is replaced by the cell's GDS from the platform (``asap7sc7p5t_28_{L,R,SL}_220121a.gds``), and the instances stay cell references under the top cell ``woad_tpr``.
The kit ships no GDS of ``fakeram7_256x256``, so its cell stays empty, a black box; any other cell without layout stops the stage.
``flow/layout_image.py`` draws ``final.gds`` with the platform's layer colours as ``final.png``.

Timing after routing
--------------------

``flow/route_timing.tcl`` extracts the parasitics of ``final.odb`` with the platform's rules (``rcx_patterns.rules``), writes ``final.spef``, reads it for each corner, and reads the flow SDC with ``clock_tree_built`` at 1.
``route_timing.rpt`` gives the worst and total negative slack for setup and hold at each corner, the count of failing endpoints, and the five worst setup and five worst hold paths of each corner.
``route_clock_slow.rpt`` and ``route_clock_fast.rpt`` are the clock reports on the extracted parasitics.

Hand-off views
--------------

``make views`` writes the hand-off views of the final database; the integration notes list them, how each is made and how each is read back.

Checks
------

.. list-table::
   :header-rows: 1

   * - Script
     - Holds the design to
   * - ``scripts/utilisation``
     - prints cells, taps and macros over the core area; fails on a file that is not a database and on unplaced instances
   * - ``scripts/slvt_share``
     - SLVT cells (``*_SL``) at most 32% of the standard cells, taps left out; reads a database or a netlist
   * - ``scripts/check_floorplan``
     - an outline of 1.6:1, utilisation within 3 points of 53%, each macro's orientation and column by bank, the spines, the west strip, the hub and the syndrome macro's place, no row in a halo, the 12 blockages, no short row, each pin's edge, layer and order, ``clk`` at mid-height, signal and clock layers within M1 to M7 in ``flow/settings.tcl``, every register a scan flop whose enable comes from ``tst_scan_en`` through buffers and hold buffers, and the 16 scan chains traced from each ``tst_scan_in[i]`` to its ``tst_scan_out[i]`` through buffers and hold buffers, every scan flop on one of them once, lengths within 5%
   * - ``scripts/check_spares``
     - the spare clusters of ``flow/spares.tcl``: their count and places against the grid, each cluster's kinds, each tied input on a tie of its own, every spare ``FIRM`` on legal sites, the west strip's spares in its group, every register within 30 um of a cluster, the spare flops scanned and on a clock leaf with only ``D`` tied, and the spares' area within 0.5% of the core; it prints the utilisation with and without the spares and the spares that an ECO took

Results
-------

The figures are run 12's: release 1.1's rebuild of every stage from an empty build folder, in a clean clone at a new path, with the flow of commit e8cfb03 (the flow and RTL of release 1.0), at 8 threads.
Each comes from the report named beside it in ``build/woad_tpr``.
Run 11 (release 1.0) gave the same figures wherever both have one: the ECO's 150 hold buffers and 9 resized cells, the tree's 4,639 hold buffers, the routed slack, the clock figures, the chain lengths and the utilisation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time, run 12
   * - synth
     - 103 s
   * - floorplan, pdn, scan_swap
     - 14 s, 262 s, 3 s
   * - global_place, scan_stitch, place
     - 533 s, 3 s, 82 s
   * - tree, scan_order, scan order check
     - 227 s, 11 s, 23 s
   * - cts (and its three clock reports)
     - 208 s (93 s)
   * - route
     - 3,816 s
   * - eco
     - 5,062 s
   * - fill, gds (and the picture)
     - 45 s, 24 s (12 s)
   * - route_timing (and its three clock reports)
     - 143 s (228 s)
   * - congestion, placement picture
     - 6 s, 20 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Value, run 12
   * - synthesis (``synth.rpt``)
     - 64,257 cells in Yosys's count, 60,908.5 um2 with the macros
   * - scan chains (``scan_chains.rpt``, ``scan_order.rpt``)
     - 16, 951 or 952 flops each (spread 0.11%), 15,231 flops; chain 0 of odd parity
   * - worst setup slack after placement, slow corner, ideal clock (``place.rpt``)
     - +3.1 ps
   * - clock gates and leaf buffers (``tree.rpt``, ``cts.rpt``)
     - 1,139 gates (721 clones, at most 16 flops each), 245 leaf buffers; tree cells: 2 trunk, 23 feed, 82 delay, 200 cluster delay, 288 cluster
   * - scan order check (``scan_order_check.txt``)
     - PASS: 161,917 input pins and 70 output ports keep their drivers; 10 scan-path buffers removed
   * - hold buffers after the tree (``cts.rpt``)
     - 4,639 ``HB4``
   * - slack after the tree's repair, placement parasitics (``cts.rpt``)
     - slow: setup +17.8 ps, hold +17.5 ps; fast: setup +144.6 ps, hold +8.0 ps
   * - global route (``route.rpt``)
     - 10.82% of M2 to M7 used, total overflow 0; after its repair: slow setup -7.1 ps, fast hold +7.6 ps
   * - detailed route (``route.rpt``)
     - 0 violations
   * - ECO (``eco.rpt``)
     - 2 rounds; 150 hold buffers, 9 cells resized; slow setup -13.2 ps and fast hold -6.3 ps before it, +0.9 ps and +1.7 ps after; 0 router violations
   * - utilisation after fill (``fill.rpt``)
     - 53.19%: 72,937 cells (10,926.4 um2), 14,554 taps (424.4 um2), 19 macros; 1,601,802 fillers
   * - timing, extracted, slow corner (``route_timing.rpt``)
     - setup WNS +0.9 ps, hold WNS +13.1 ps, no failing endpoint
   * - timing, extracted, fast corner (``route_timing.rpt``)
     - setup WNS +184.2 ps, hold WNS +1.7 ps, no failing endpoint
   * - clock, extracted, SS (``route_clock_slow.rpt``, 5% late derate)
     - flop mean 346.4 ps, latest sink 363.9 ps, skew over flops, gates and macros 75.7 ps; 94.1% of flops within 15 ps of their mean
   * - clock, extracted, TT and FF (``route_clock_typical.rpt``, ``route_clock_fast.rpt``)
     - latest sink 293.5 ps and 255.6 ps, skew 73.6 ps and 79.6 ps
   * - GDS (``gds.log``)
     - ``final.gds``, top cell ``woad_tpr``, 201 cells; ``fakeram7_256x256`` an empty black box

The route stage's reports read the derated arrival; ``scripts/clock_report``, which judges the bounds of 350 ps and 80 ps, reads the arrival midway between early and late (``doc/integration.rst``, Clock).

The synthesised cells by unit and kind (``cells.rpt`` of run 12; every row was compared with it):

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Buffers
     - Inverters
     - Ties
     - Logic
     - Macros
     - Cells
     - Area (um2)
   * - top level
     - 0
     - 0
     - 16
     - 0
     - 1
     - 0
     - 0
     - 17
     - 1.2
   * - u_bank0
     - 4,066
     - 113
     - 815
     - 4,573
     - 0
     - 7,288
     - 6
     - 16,861
     - 2233.6
   * - u_bank1
     - 3,810
     - 105
     - 723
     - 4,559
     - 0
     - 6,986
     - 6
     - 16,189
     - 2128.5
   * - u_bank2
     - 3,810
     - 105
     - 723
     - 4,559
     - 0
     - 6,986
     - 6
     - 16,189
     - 2128.5
   * - u_bist
     - 36
     - 0
     - 21
     - 28
     - 0
     - 123
     - 0
     - 208
     - 27.0
   * - u_bm_rx
     - 93
     - 0
     - 9
     - 94
     - 0
     - 76
     - 0
     - 272
     - 40.0
   * - u_cfg
     - 334
     - 9
     - 180
     - 180
     - 2
     - 753
     - 0
     - 1,458
     - 201.9
   * - u_cnode
     - 626
     - 21
     - 244
     - 594
     - 0
     - 2,718
     - 0
     - 4,203
     - 536.8
   * - u_egress
     - 1,486
     - 44
     - 298
     - 437
     - 0
     - 2,148
     - 0
     - 4,413
     - 728.2
   * - u_ingress
     - 236
     - 4
     - 62
     - 161
     - 0
     - 457
     - 0
     - 920
     - 127.6
   * - u_reset
     - 12
     - 0
     - 11
     - 13
     - 0
     - 0
     - 0
     - 36
     - 5.2
   * - u_seq
     - 94
     - 0
     - 82
     - 120
     - 0
     - 1,017
     - 0
     - 1,313
     - 159.4
   * - u_syn
     - 628
     - 17
     - 81
     - 737
     - 0
     - 714
     - 1
     - 2,178
     - 304.8
   * - total
     - 15,231
     - 418
     - 3,265
     - 16,055
     - 3
     - 29,266
     - 19
     - 64,257
     - 8622.7

Inverters are a quarter of the cells, because the flops have only an inverted output (QN).

The worst path after placement runs from ``u_ingress/read_pointer`` to ``u_cfg/response[0].data[23]``, with 11.9 ps of slack at the slow corner with an ideal clock.
