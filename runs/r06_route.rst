Run 6: routing, fill and GDS
============================

Commit: 70e3f82. Every stage from synthesis to ``final.gds`` on the LANES 16 RTL (64,257 synthesised cells, 15,231 flops); 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global-route overflow
     - 0 (10.03% of M2 to M7 used, 886,485 um of wire)
   * - detailed-route violations
     - 25,221 in the first pass, 0 at the end
   * - antenna violations
     - 0 (the kit has no antenna rules)
   * - utilisation after fill
     - 52.96% (10,647.0 um2 of cells, 1.235 x the synthesised area)
   * - SLVT share
     - 13.89%
   * - route stage run time
     - 3,988 s

Timing with parasitics extracted by the platform's rules:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
     - Hold failing endpoints
   * - slow
     - +13.7 / 0
     - -16.9 / -117.2
     - 24
   * - fast
     - +210.1 / 0
     - -18.0 / -205.3
     - 56

Clock, extracted: insertion 468.4 ps and skew 196.1 ps at SS, 312.0 ps and 141.3 ps at FF; macros 48.0 ps before the flop mean at SS.

Extracted hold came out 26 to 30 ps below the global-route estimate.
A post-route hold repair inserted 67 buffers and rerouted 1,979 nets, after which detailed routing climbed to over two million violations, so that stage was removed.
A rerun with a 38 ps hold margin at global route found 17,778 hold endpoints and made no progress in 18 minutes, so it was stopped.
Hold after routing and the clock bounds are the open items; ``signoff`` has not been run on this database.
