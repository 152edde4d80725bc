Design review
=============

The plan was reviewed twice before RTL: once for ordinary operation, limits, errors, mode changes and budgets (DR-1 to DR-9), and once more on the pass and engine states, the syndrome port and test (SR-1 to SR-5).
The closure changes after the first full pass were reviewed once more (DR-10 to DR-14): clock wire widths and delay budget, leaf and gate loads, scan order and the west strip's regions.
The plan for spare cells, an ECO route that keeps unchanged wires and a metal-only trial was reviewed before release 1.2 (DR-15 to DR-19).
Each row gives the failing case, its severity, the fix and the test or run that covers it.
The state column says what that test or run has shown so far; the README gives the run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - With set-1 offsets one to four words apart, a slot's last m1 writes of one phase meet the next set-0 reads of the same word on a single-port macro, so the slot uses stale messages.
     - high
     - A phase never reads a word that the previous phase still writes: at 16 and 32 lanes set 0 starts at word 0, 128 or 256, whichever lies clear of every slot's last set-1 writes; at 64 lanes every phase change waits 8 cycles for the pipeline to drain.
     - bench run ``iterations`` (cases adjacent1, adjacent3, reverse3, wrap2)
     - passes (commit 6b33819)
   * - DR-2
     - Idle banks' clock gates stay shut in BIST and reset, so their collars never run and their macros read as good.
     - high
     - Leaf gates only; each enable of the banks' registers is function OR BIST OR reset.
     - bench run ``bist`` (BIST after a pass with n = 1); fault ``idle_bank_cell``
     - passes; the fault fails the bench
   * - DR-3
     - The next pass's syndromes or LLRs, offered during a pass or BIST, overwrite stores that are still in use.
     - high
     - Engine states; ``bm_tready`` low and LLR headers held in RUNNING, DRAINING and BIST; loaded flags set only by whole correct packets.
     - bench runs ``overlap`` and ``errors``
     - passes
   * - DR-4
     - A long egress stall lets the next pass rewrite messages that the prior packet has not yet sent.
     - high
     - A pass ends only with its last prior beat; the next pass's requests wait for IDLE.
     - bench run ``longstall``
     - passes
   * - DR-5
     - iterations = 0, n = 0 or two equal sector indices are accepted and hang the engine or corrupt the priors.
     - medium
     - Such a parameter write is a bad packet: no change, counted.
     - bench run ``errors``
     - passes
   * - DR-6
     - A BIST start or a parameter write made while busy is lost, and old BIST results read as current.
     - medium
     - Requests wait at their header; a rising ``tst_bist_start`` is latched; ``tst_bist_done`` falls when a request is accepted.
     - bench runs ``overlap`` and ``bist``
     - passes
   * - DR-7
     - M6 and M8 run the same way, so a grid of M5, M6, M8 and M9 is open; macro power was counted twice.
     - high
     - M7 straps join M6 to M8; 2 mW is added to each macro for 5 mW in all; feed points at a 50 um bump pitch on M9.
     - sign-off checks grid and ir in bist mode, power report's macro total
     - grid and ir pass sign-off on run 11: 0.887% on VDD and 0.914% on VSS in bist mode with the 50 um bump feed (run 7: 3.48% and 3.71%)
   * - DR-8
     - Clock gates above buffer trees lead their flops by 120 to 150 ps and push the far bank past 350 ps of insertion.
     - high
     - Leaf gates of at most 32 flops with no buffer below; macros clocked 40 to 50 ps early at SS.
     - the project's clock script at every corner after the tree
     - met on run 11's extracted final database: 338.6 ps and 68.4 ps at SS, 272.4 ps and 66.5 ps at TT, 237.7 ps and 72.7 ps at FF (``scripts/clock_report`` in ``make signoff``); runs 6 and 7 read 468 ps and 196 ps at SS
   * - DR-9
     - A core sized from the synthesised netlist ends above 53% once scan, tree, taps and repair are added.
     - medium
     - Core area = (macro area + 1.25 x synthesised cell area) / 0.53.
     - the project's utilisation script on the routed database
     - 53.19% on run 11's final database (52.96% in runs 6 and 7)
   * - DR-10
     - The kit's width table on M6 and M7 allows 0.032, 0.160, 0.288, 0.416 and 0.544 um only; a 0.064 um clock wire breaks M6.W.3 and M7.W.3 on every piece shorter than 0.641 um, and the router does not read the table.
     - high
     - Trunk and feed ribs under the non-default rule ``clock_wide``: 0.160 um wide, 0.072 um apart, on M6 and M7.
     - sign-off DRC on the routed tree; the rule in the run 9 record
     - rule in place on 25 nets; detailed route 0 violations (runs 9 to 11); sign-off DRC on run 11 passes: 0 violations on the 252 of 1,260 windows that it samples. Run 10's failures on M2, M3 and V1 came from the ECO's database, written after an in-session extraction that dropped the router's M2 patches (run 11 record)
   * - DR-11
     - 393 um of trunk and 137 um of rib to bank 2's far corner, eight cells from the pin, take 340 to 376 ps at SS against 350.
     - high
     - The trunk is driven in two spans (183.9 um and 209.5 um in run 9) on the wide wire, with bank 0 and the hub branching off; the tree is judged on its extracted figure.
     - ``scripts/clock_report`` on the extracted routed database at SS, TT and FF, with the latest sink by segment
     - met on run 11 with the tree estimated at 6.6 ohm/um: insertion 338.6 ps SS, 272.4 TT, 237.7 FF; skew 68.4, 66.5, 72.7 ps (run 9 read 116.3 ps of skew)
   * - DR-12
     - 32 scan-flop clock pins and a 20 um leaf on ICGx5 take 50 to 61 ps at SS, so the gate leads its flops by 55 to 67 ps and the skew reaches 85 to 97 ps.
     - high
     - Gates cloned by location to at most 16 flops within 20 um and sized to their own delay; a sizing step that takes a clock pin over 80 ps at SS is undone.
     - the clock report's gate-to-flop figures at every corner; sign-off's clock-pin slew at TT
     - clock-pin slew at most 38.7 ps at TT on run 11's extracted final database (flow report); gates -34.4 ps from the flop mean at SS; sign-off's ``clocks`` check on run 11 passes: 37.9 ps at TT, 0 of 15,231 pins over 60 ps
   * - DR-13
     - At LANES 16 set 0 alone is 2,048 cycles, so the plan's items give 2,074 to 2,076 cycles against 2,080.
     - high as raised
     - None in the design: the frozen RTL starts set 0 at word 0, 128 or 256 with no drain at 16 lanes.
     - the bench's latency figure, judged by the goal in every sign-off run
     - 2,066 cycles, goal met (bench, run 7; RTL unchanged)
   * - DR-14
     - A fence admits no other cell, so the clock root, leaf buffers, cloned gates and hold buffers made later for the west units land in bank 0's spine, 50 um or more from their flops.
     - medium
     - ``flow/region_join.tcl`` joins those cells to the strip's group by connection before each legalisation, in the tree, repair and routing ECO stages.
     - the floorplan check on the routed database; the clock report's leaf figures
     - 457 cells joined by connection at the tree stage (run 10); ``scripts/check_floorplan`` passes on run 11's final database, the fence included
   * - DR-15
     - The floorplan check, the scan stitch and the scan chain view require every scan flop on a chain with its SE from ``tst_scan_en``; a spare scan flop with SE, SI and D tied fails all three.
     - serious
     - ``flow/spares.tcl`` makes each spare flop with ``CLK`` on the ``clk`` root net, ``SE`` on ``tst_scan_en`` and ``SI`` on the swap stage's tie net, before the scan stitch; only ``D`` is tied. The chains hold (15,231 + 99) / 16 flops.
     - the floorplan check, the scan flush and the scan chain view's readback on the final database
     - ``scripts/check_floorplan`` passes on run 13's placed and final databases: 15,330 scan flops, each on one of 16 chains of 958 or 959 flops with its ``SE`` from ``tst_scan_en``; ``scripts/check_spares`` finds the 99 spare flops on chains and clock leaves with only ``D`` tied. ``scripts/scan_flush`` passes on run 13's and run 14's final databases (16 chains, lengths and parities as the chain report gives), and on run 14 (release 1.2) the scan chain view's readback passes: 15,330 flops, 0 chains that differ from the view in order, length, ports or parity.
   * - DR-16
     - An exception for the spares in the trial's frozen check matches no change on a correct trial and fails as unused; on a trial that moves a spare it hides the base-layer change.
     - serious
     - The trial's ``[frozen]`` block has no exception; one negative trial moves a spare cell, another adds a cell.
     - the trial's frozen check, passing on the trial and failing on both negative trials
     - open: on release 1.2's final database (run 14) the trial's frozen check passes (7 of 7 items, no exception); on development trials from run 14's routed database it fails on a moved spare (``base_layers``, ``placement``) and on an added cell (``base_layers``). ``make trial_signoff``, which requires both failures, has not run as a whole.
   * - DR-17
     - Routing a few changed nets on the routed block also moves neighbouring nets and the clock trunk, and FIXED wires and ``dont_touch`` do not stop it; insertion is 338.6 of 350 ps at SS in release 1.1 and no sign-off check judges it.
     - serious
     - The ECO stage routes only the nets that it changed, holds every clock net during the detailed route, lists the nets that the router moved besides the edited ones and fails on any clock net among them; the clock report runs after every incremental route.
     - the ECO stage's report; the frozen check's rerouted-net figure against the edited nets; the clock report at SS, TT and FF after each incremental route
     - open: on a copy of run 12's routed database the incremental route moved 38 signal nets and no clock net, and the frozen check read 331 nets rerouted against 59,257 for the whole route; on run 13's it stopped on a pin without an access point (DRT-1231). On run 14's routed database the cause was found: 76 wire ends that the router left on flop pins' M2 shapes off their access points (``doc/eco.rst``, The ECO route); a scan that routes those nets again took one round through with 0 violations and 0 clock nets moved, but is not in the flow and no incremental ECO has completed on a database with spares. The held clock keeps the routing stage's FF skew, 81.2 ps on runs 13 and 14, which only the flavour ECO after it brings within the bound.
   * - DR-18
     - The west strip is an exclusive region with one group; spare NAND, NOR, AOI, XOR and flop cells made there outside the group fail the floorplan check's "no cell outside the group in the region".
     - serious
     - The spare stage adds the strip's clusters to the strip's group; the group stays within the 65% limit.
     - the floorplan check on the placed and final databases
     - ``scripts/check_floorplan`` passes on run 13's placed and final databases: the strip's 12 clusters are in its group, no other cell lies in the region, region utilisation 15.0%; ``scripts/check_spares`` checks the strip's spares against the group. Both pass on run 14's final database (release 1.2), region utilisation 17.2%.
   * - DR-19
     - A trial that wires a spare flop and gate as a new enable changes function under a frozen RTL, and equivalence and RTL match then fail at the new register.
     - serious
     - The trial keeps function: a spare inverter pair in a non-critical net and a spare flop as a clone of an existing register. The functional change comes as its own release with resynthesised RTL.
     - the trial's sign-off with frozen, equiv, rtl, gatesim, bench, slack, routing, drc and lvs
     - open: on release 1.2's final database (run 14) the trial took 3 spares and 9 nets, the router moved no other net, and slack and the clock report are the release's; its sign-off gave frozen, bench, equiv, rtl, gatesim and lvs PASS; slack, routing and drc have not run on it.
   * - SR-1
     - A syndrome beat taken in IDLE starts LOADING one cycle before the read channel's parameter write, which then waits forever with the LLRs queued behind it.
     - high
     - Parameter writes are taken in LOADING and clear the slots' loaded flags; a BIST-start packet in LOADING is consumed and latched.
     - bench run ``overlap``
     - passes
   * - SR-2
     - With three slots the LLRs take 6,147 cycles while both syndrome sets take 1,024, so the next pass's syndromes overwrite the current ones during LOADING.
     - high
     - ``bm_tready`` stays low from the beat that completes the loaded pair until the pass ends.
     - bench run ``overlap``
     - passes
   * - SR-3
     - The collar multiplexer drives only the macro, and BIST compares ``rd_out``, so neither scan nor BIST observes the functional write legs or the read register's input.
     - high
     - The BIST multiplexers sit in front of the macro-edge registers, and BIST compares the read register, so BIST exercises the functional registers and wires at the macro.
     - bench run ``bist``; BIST fault patches
     - passes; each fault patch fails the bench
   * - SR-4
     - After one misplaced ``bm_tlast`` the receiver cannot tell set 0 from set 1, and stores the sets swapped or takes the next pass's set.
     - medium
     - ``bm_tuser`` carries the set number; only a correct set 0 directly followed by a correct set 1 loads.
     - bench run ``errors``
     - passes
   * - SR-5
     - A slot that is loaded while its LLR packet is resent lets RUNNING start with the packet half written.
     - high
     - A slot's loaded flag clears when an LLR header for it is taken, and is set only at the end of a correct packet.
     - bench run ``overlap``
     - passes
   * - CR-1
     - Removing the drain at 16 and 32 lanes (to meet the latency bound at LANES 16) lets a set-0 read overtake a pending set-1 write when a slot's set-1 offset lies just below slot 0's, and a set-0 start word of 0 then reads stale m1.
     - high
     - The start word of set 0 is chosen per pass among 0, 128 and 256 so that no slot's pending writes are within reach; one candidate always remains because slot 0's offset is 0 and each other offset excludes at most one.
     - bench run ``iterations`` (reverse3: offsets 511 and 510; wrap2: offsets 2 and 126); with the start word forced to 0 both fail
     - passes; the forced start word fails both
