Woad-TPR engineering change orders
==================================

Release 1.2 makes ``woad_tpr`` ready for a change after the base layers are fixed: a metal-only ECO.
A metal-only ECO can add no cell, so the base layers carry spare cells, and the ECO stage routes only the nets that it changes.
This document gives the spare-cell plan, the incremental route, the procedure from a changed RTL to a released ECO, and the rehearsal of one.
The RTL stays frozen at 6b33819; the spare cells are the flow's, not the RTL's.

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

Every tied input has a ``TIELOx1`` of its own on a net of its own, named ``<cell>_tie_<pin>``.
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
