Run 4: trial clock tree
=======================

Database: a trial tree built on the run 3 placement in a development folder, before timing repair; the CTS stage is not yet part of the committed flow.
Check: ``scripts/clock_report`` at SS, FF and TT with placement parasitics and clock wires on M5.

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion (ps)
     - Skew (ps)
   * - SS
     - 572.7
     - 248.2
   * - FF
     - 392.4
     - 186.7
   * - TT
     - 457.8
     - 209.0

Bounds: 350 ps of insertion and 80 ps of skew at every corner (the clocking document).
The macros' mean arrival was 23.8 ps before the flop mean at SS, against the planned 40 to 50 ps.
The script exited 1, as it must on a miss.
The tree is the next work: the clock plan's trunk along the mid-line and the balancing of the gated leaves against the free ones are not built yet.
