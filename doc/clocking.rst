Clock and reset plan
====================

``woad_tpr`` has one clock, ``clk``, with a period of 943 ps in func and bist mode and 10 ns in shift and capture mode.
There are no other clocks and no asynchronous inputs.

Tree
----

The clock enters at the west edge at mid-height, beside ``rst_n``.
A trunk runs east along the die's mid-line on M6 over the macro columns, with one tap for the spine of each bank and one for the hub.
Clock cells are LVT.
Clock-tree wires are estimated at the M5 resistance, since the trunk and branches run on the upper layers.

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

The far end of bank 2 is about 500 um of wire from the root, about 250 ps buffered on M6 at SS.
The macros' early clock shrinks to about half at FF, and hold buffers cover what remains.
The read path from the macro to its read register gains the same early clock.

Clock gates
-----------

Clock gating is on the datapath registers only, through ``tpr_icg``, which wraps the kit's ICG cell.
Each gate is a leaf: it drives at most 32 flops with no buffer below it, and no gate stands above another.
Each enable is the register's functional enable OR BIST running OR reset, so BIST and reset reach every gated register whatever the slot count.
The gate's test enable is ``tst_scan_en``, so the clock passes in shift.

Reset
-----

``rst_n`` is registered at the west edge and copied into one register for each unit.
The internal reset is synchronous and active high.
Its least length and what it clears are given in the interface document, section Clock and reset.
