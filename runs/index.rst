Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - df21da8 (flow commit after it)
     - detailed placement, LANES 32
     - +7.1
     - 0
     - not timed
     - not routed
     - not run
     - 9,324.1 synthesised
   * - 2
     - df21da8
     - synthesis at LANES 16 and 64
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 8,510.3 and 10,933.5
   * - 3
     - 6b33819
     - detailed placement with scan chains, LANES 16
     - +10.7
     - 0
     - not timed
     - not routed
     - not run
     - 8,608.1 synthesised, 9,729.3 placed

   * - 4
     - ff20025
     - trial clock tree, not repaired
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - as run 3

   * - 5
     - 9430420
     - clock tree with setup and hold repair
     - +7.5 (placement parasitics)
     - 0
     - +9.4 slow, +3.1 fast
     - not routed
     - not run
     - as run 3

   * - 6
     - 70e3f82
     - routed, filled, GDS
     - +13.7 slow (extracted)
     - 0
     - -16.9 slow, -18.0 fast
     - 0
     - 0 router violations; kit DRC not run
     - 10,647.0 routed

   * - 7
     - 3660387
     - rebuilt to the routed database; hold ECO round 1 in the routing session; whole sign-off before the ECO
     - +13.7 slow (extracted)
     - 0
     - -16.9 slow, -18.0 fast; +6.9 slow, +3.3 fast after ECO round 1
     - 0
     - 0 router violations; kit DRC passes on its sampled windows
     - 10,647.0 routed
   * - 8
     - 3660387
     - trunk clock tree with setup and hold repair, on run 7's placement
     - +9.6 (placement parasitics)
     - 0
     - +9.4 slow, +8.0 fast
     - not routed
     - not run
     - as run 7
   * - 9
     - 10f1b90
     - rebuilt with the west fence, grid B, trunk tree on M6 and M7, scan order by leaf; detailed route 0 violations; the ECO stopped (RSZ-0074); record ``r09_closure.rst``
     - +11.5 slow (extracted)
     - 0
     - -11.9 slow, -34.1 fast (extracted, no ECO)
     - 0
     - 0 router violations; sign-off not run
     - 9,771.8 placed
   * - 10
     - a57353d to f82ef79
     - tree at 6.6 ohm/um, slew repair at global route, ECO as its own stage; routed, ECO, fill, GDS and the whole sign-off; SIGNOFF FAIL: the scan order stage had changed 18 registers' function (fixed in a28f176, not yet rebuilt); record ``r10_closure.rst``
     - +6.4 slow (extracted)
     - 0
     - +22.4 slow, +4.6 fast (extracted, after the ECO)
     - 0
     - 0 router violations; sign-off results in the record
     - 10,927.4 routed
   * - 11
     - a28f176 to adf812d
     - run 10's stages rebuilt from the scan order on; the ECO extracts in a child session, so its database keeps the router's M2 patches; ECO, fill, GDS, the whole sign-off and the views; SIGNOFF PASS; record ``r11_signoff.rst``
     - +0.9 slow (sign-off, every mode)
     - 0
     - +13.6 slow, +1.7 fast (sign-off, every mode)
     - 0
     - 0 violations (sign-off drc on 252 of 1,260 windows), routing and lvs pass
     - 10,926.4 routed

   * - 12
     - e8cfb03 to 7999f74 (flow of adf812d)
     - every stage rebuilt from an empty build folder in a clean clone at a new path; shift constraints hold the scan flops' SE pins (593f3c6); scan order check, placement picture, views with the sign-off's reference register, Liberty models of shift and capture, scan chain view; SIGNOFF PASS; record ``r12_release_1_1.rst``
     - +0.9 slow (sign-off, every mode)
     - 0
     - +13.6 slow, +1.7 fast (sign-off, every mode)
     - 0
     - 0 violations (sign-off drc on 252 windows, 346 with seed 1), routing and lvs pass
     - 10,926.4 routed
   * - 13
     - 9a51933 to acd61cd (run 12's stages to global placement)
     - spare cells after global placement, the tree, routing, a whole-route ECO (an incremental one stopped, DRT-1231), fill and GDS; partial sign-off; record ``r13_spares.rst``
     - +6.0 slow (sign-off)
     - 0
     - -6.8 fast (sign-off, every mode, one macro pin)
     - 0
     - not run
     - 11,301.1 routed
   * - 14
     - 3d79043 to a9ab79a
     - every stage rebuilt from an empty build folder in a clean clone at a new path, with the spares, a three-round ECO and the flavour ECO; views, the whole sign-off and the release run; SIGNOFF PASS; record ``r14_release_1_2.rst``
     - +5.7 slow (sign-off, every mode)
     - 0
     - +20.8 slow, +1.2 fast (sign-off, every mode)
     - 0
     - 0 violations (sign-off drc on 252 of 1,260 windows), routing and lvs pass
     - 11,301.4 routed
   * - 15
     - a1b7132 (flow and RTL), 550b117 (sign-off)
     - every stage rebuilt from an empty build folder with the egress mend, the spares, a three-round ECO and the flavour ECO; views, the whole sign-off and the release run; SIGNOFF PASS; record ``r15_release_1_3.rst``
     - +2.3 slow (sign-off, every mode)
     - 0
     - +6.3 slow, +3.4 fast (sign-off, every mode)
     - 0
     - 0 violations (sign-off drc on 252 of 1,260 windows), routing and lvs pass
     - 11,294.0 routed

Release 1.0 is run 11; its release run is recorded in ``release_1_0.rst``.
Release 1.1 is run 12, recorded in ``r12_release_1_1.rst``.
Run 13 is the first build of release 1.2's flow, with spare cells; it is not a release.
Release 1.2 is run 14, recorded in ``r14_release_1_2.rst``.
Release 1.3 is run 15, recorded in ``r15_release_1_3.rst``.

WNS and TNS are setup figures at the slow corner; runs 1 to 3 have an ideal clock.
