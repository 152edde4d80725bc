Clock and reset plan
====================

``woad_tpr`` has one clock, ``clk``, with a period of 943 ps in func and bist mode and 10 ns in shift and capture mode.
There are no other clocks and no asynchronous inputs.

Tree
----

The clock enters at the west edge at mid-height, beside ``rst_n``.
A trunk runs east along the die's mid-line on M6 over the macro columns, with one tap for the spine of each bank and one for the hub.
The tree stage makes clock cells LVT, but for the two ``BUFx24`` SLVT cells of the trunk.
From release 1.2 the flavour ECO after routing may swap a tree cell to RVT or SLVT to bring the skew within its bound (``doc/flow.rst``, Flavour ECO); ``vt_eco.rpt`` lists each swap.
The tree is built by script (``flow/cts_trunk.tcl``, ``flow/clock_trunk.tcl``, ``flow/clock_settings_trunk.tcl``); the tree builder's tree of runs 5 to 7 is retired.

* Root: a ``BUFx24_ASAP7_75t_SL`` at the ``clk`` pin drives the first span, about 184 um, to a ``BUFx24_ASAP7_75t_SL`` repeater in the free column nearest the trunk's middle (bank 1's spine); the repeater drives the second span, about 210 um, to bank 2.
  The far bank is two cells from the pin (DR-11).
* Feeds: a ``BUFx16f_ASAP7_75t_L`` for each half of each free column (west strip, bank spines, hub) hangs on the span that passes it and drives its rib.
  A half column with more than 80 sinks is split into bands along the column, each with its own feed.
  Each feed's delay chain of ``BUFx4_ASAP7_75t_L`` balances the near columns against the far ones.
* Clusters: a buffer for at most 8 sinks within 30 um (gate and leaf-buffer inputs, macro clock pins), sized to one target, with a delay chain where it is early.
  Macro clusters aim 6 ps earlier, so that the macro clock pins lead the flop mean by about 40 ps at SS.
* Leaves: every flop hangs from exactly one leaf cell, a clock gate or a leaf buffer, with no buffer below it.
  Gates are cloned by location so that each drives at most 16 flops within 20 um (half-perimeter; 40 um for four flops or fewer), and each leaf cell is sized to its own delay first (DR-12).
  A sizing step that would push a clock pin over 80 ps of slew at SS is undone; TT slew is about 0.69 of SS, so 80 ps at SS keeps sign-off's 60 ps at TT.

Wires:

* The two trunk spans and the feeds' ribs route under the non-default rule ``clock_wide``: 0.160 um wide with 0.072 um spacing on M6 and M7 (``flow/clock_route_rules.tcl``).
  0.160 um is the first width of the kit's width table above the minimum on M6 and M7; 0.064 um is not in the table and fails DRC (DR-10).
* Every clock net above the leaves routes on M6 and M7 (``set_routing_layers -clock M6-M7``).
  The global router applies the clock range only to clock nets that clock no register or macro directly, so the leaf nets take the signal range and reach the flops' M1 pins.
  The rule is on the 25 long nets only: with it on all 494 nets above the leaves the global router looped, dropping it from one cluster net every 50 iterations.
* The tree and its repair estimate every clock net above the leaves at 6.6 ohm/um and 0.245 fF/um (``flow/clock_settings_trunk.tcl``).
  The kit's extraction rules hold one width a layer (M6 0.032 um, 11.88 ohm/um), so extraction gives the 0.160 um wires their minimum-width resistance, not the 2.51 ohm/um that scaling M7's 12.53 ohm/um to the width gives.
  Run 9's tree, balanced at 2.51 ohm/um, read 116 ps of skew extracted against 61.5 ps estimated; at 6.6 ohm/um the estimate of that tree meets its extracted latest arrival.
  A tree rebalanced by a review or an ECO uses 6.6 ohm/um.
  The capacitance is M6's minimum-width figure (0.176 fF/um) with about 0.07 fF/um of plate capacitance for the added width.

``flow/clock_report.tcl`` gives each corner's arrivals, insertion, skew, flop spread, gate and macro offsets and the worst clock-pin slew (with the count over 60 ps at TT); ``flow/clock_segments.tcl`` gives the latest flop's delay by segment, and ``flow/tree_image.py`` draws the tree over the floorplan.
``scripts/clock_report`` gives the same figures on the extracted routed database.
The run records give each tree's figures.

Every sink must lie within these bounds at every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
   * - insertion delay
     - 350 ps
     - the read channel and buffer manager are balanced to it
   * - skew over flops, clock-gate clock pins and macro clock pins
     - 80 ps
     - the same balance
   * - flop arrivals about their mean
     - 15 ps
     - share of the 80 ps window
   * - leaf clock-gate clock pins
     - about 40 ps before the flop mean
     - the gate must open before its flops' edge
   * - macro clock pins
     - 40 to 50 ps before the flop mean at SS
     - meets the macros' 50 ps hold without hold buffers on 5,000 pins

The macros' early clock shrinks to about half at FF, and hold buffers cover what remains.
The read path from the macro to its read register gains the same early clock.

Clock gates
-----------

Clock gating is on the datapath registers only, through ``tpr_icg``, which wraps the kit's ICG cell.
Each gate is a leaf: it drives its flops with no buffer below it, and no gate stands above another. The tree clones each gate by location to at most 16 flops within 20 um.
Each enable is the register's functional enable OR reset.
The gates of the banks, the collars' write data, the syndrome select, the hub and the egress bus stages and buffer also open while BIST runs, so BIST and reset reach those registers whatever the slot count.
The gates of the egress output register and skid entry, the ingress buffer and the configuration registers do not, since their registers hold packets and responses that must hold during BIST (the pipeline document, Clock gating).
The gate's test enable is ``tst_scan_en``, so the clock passes in shift.

Reset
-----

``rst_n`` is registered at the west edge and copied into one register for each unit.
The internal reset is synchronous and active high.
Its least length and what it clears are given in the interface document, section Clock and reset.
