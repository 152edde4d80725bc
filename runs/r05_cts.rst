Run 5: clock tree in the flow
=============================

Commit: 9430420. Stages through ``cts`` on the LANES 16 placement (21:26 rebuild of synthesis to placement, then the tree); 8 threads.
The tree is built by the tree builder with clock wires estimated on M5, the macros' clock pins taken off before the tree and hung on the register tree after it with one buffer each, and a leaf-balance pass.
Timing repair then ran for setup and hold at the slow and fast corners.

.. list-table::
   :header-rows: 1

   * - Step
     - Slow setup WNS / TNS (ps)
     - Slow hold WNS (ps)
     - Fast setup WNS (ps)
     - Fast hold WNS / TNS (ps)
   * - after the tree
     - -76.2 / -342.5
     - -67.1
     - +149.0
     - -76.8 / -75,169.5
   * - after the second repair
     - +7.5 / 0
     - +9.4
     - +172.3
     - +3.1 / 0

The clock report (placement parasitics) misses both bounds:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
     - Flop spread (ps)
     - Gates to flop mean (ps)
     - Macros to flop mean (ps)
   * - SS
     - 539.2
     - 202.5
     - 110.5
     - -57.3
     - -39.3
   * - FF
     - 359.7
     - 145.0
     - 81.1
     - -31.7
     - -24.1

The macros now lead the flops by 39 ps at SS, near the planned 40 to 50 ps.
Insertion and skew are the open items: the tree builder does not build the planned trunk along the mid-line, and the flops spread over 110 ps at SS.
Routing is the next stage.
