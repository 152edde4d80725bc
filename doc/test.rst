Woad-TPR test
=============

``woad_tpr`` has full scan in 16 chains and memory BIST on its 19 macros.
This document gives the scan architecture, the scan flush test, the BIST reference and the clock report.
Every check below was seen to fail once on a bad input, and the failure is given with it.

Scan architecture
-----------------

Every register is a scan flop.
``flow/scan_swap.tcl`` replaces each ``DFFHQNxN`` by the ``SDFHxN`` of the same drive and threshold voltage.
``flow/scan_stitch.tcl`` cuts the flops into 16 chains by location after global placement and writes the chain report ``build/woad_tpr/scan_chains.txt``.
After the clock tree, ``flow/scan_order.tcl`` stitches the chains again by clock leaf and writes the chain report over the stitch stage's.

Pins and modes
~~~~~~~~~~~~~~

Chain ``i`` runs from ``tst_scan_in[i]`` to ``tst_scan_out[i]``.
The test pins are on the south edge, west to east: ``tst_scan_in[0]``, ``tst_scan_out[0]``, and so on to ``tst_scan_in[7]``, ``tst_scan_out[7]``; then ``tst_mode``, ``tst_scan_en``, ``tst_bist_start``, ``tst_bist_done``, ``tst_bist_fail``; then ``tst_scan_in[8]``, ``tst_scan_out[8]``, and so on to ``tst_scan_in[15]``, ``tst_scan_out[15]``.
The Woad-TPR interface, section Test pins and pin order, is the reference for the order.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk`` period
     - ``tst_mode``
     - ``tst_scan_en``
     - Effect
   * - shift
     - 10 ns
     - 1
     - 1
     - every flop takes SI; every clock gate is open; every macro's ``ce_in`` is low
   * - capture
     - 10 ns
     - 1
     - 0
     - every flop takes D; every macro's ``ce_in`` is low

Chains
~~~~~~

The flops are sorted west to east and cut into 16 vertical strips of equal count, in the pin order of the south edge.
Each strip is split into sub-columns, which the chain runs south to north and north to south in turn.
The number of sub-columns is even, so each chain starts and ends at the south edge near its pins.
SI of the first flop is on the net of ``tst_scan_in[i]``, SI of each next flop on the QN net of the one before, and the QN net of the last flop drives the output buffer of ``tst_scan_out[i]``.

From release 1.2 the stitch stage also takes the 99 spare flops (``doc/eco.rst``, Spare cells).
On release 1.3 (run 15), as on release 1.2 (run 14), it stitched 15,330 scan flops, 15,231 of the RTL and 99 spares, into these lengths (``build/woad_tpr/scan_chains.rpt``):

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
     - Parity
   * - 7, 15
     - 959
     - odd
   * - the other 14
     - 958
     - even

The lengths spread by 0.104% of the longest, within the 5% of the requirements.
Release 1.1 (run 12) had no spares: 15,231 flops in chains of 951 and 952.

Order by clock leaf
~~~~~~~~~~~~~~~~~~~

A shift path has no logic, so its hold slack depends on the clock skew between its two flops.
Two flops on one leaf net (a clock gate or a ``clkleaf_*`` buffer, with no buffer below it) are clocked within a few picoseconds of each other, and their shift path needs no hold buffer.
The scan order stage therefore puts the flops of each leaf in sequence, so that only the steps from one leaf to the next can need one.
It reads ``6_1_tree.odb`` and writes ``6_2_order.odb``, ``scan_chains.txt`` and ``scan_order.rpt``.

#. Every scan flop must be clocked straight from an ``ICG*`` cell or a ``clkleaf_*`` buffer. Any other clock driver stops the stage.
#. The leaves are sorted west to east by the mean x of their flops and cut into 16 strips of equal flop count, in the pin order of the south edge. A leaf on the edge of two strips is split by x between the two chains.
#. Each strip's leaves are ordered in serpentine bands over an even number of sub-columns, as in the stitch stage. Each leaf then runs between its two outermost flops along its longer side, and a 2-opt pass on this path, with the scan pins fixed at both ends, reverses runs of leaves and their direction where that shortens the wire between leaves.
#. Inside a leaf the chain runs from the flop nearest the previous leaf to the flop nearest the next, by nearest neighbour and a 2-opt pass.
#. A flop whose D input is an input port through buffers or inverters only stands where a synchroniser's first stage would be. It is never placed first or last on a chain, so that no test pin is joined to such a stage. The design has no synchroniser today.
#. Every SI is disconnected and connected again in the new order. The first flop takes the net that ``tst_scan_in[i]`` reached before, and the last QN drives the pin that the old last flop drove (the port or its buffer). Buffers of the old chains that are left without a load are removed.
#. The chains are traced again from port to port in the database. A chain that differs from the order, a flop off the chains, a spread over 5% or a chain end on a port-fed flop stops the stage.

On the trunk tree of run 8, rebuilt from the run 7 placement (15,231 scan flops, 736 leaves), the stage took 5 s and gave:

.. list-table::
   :header-rows: 1

   * - Chains
     - Leaf-to-leaf steps
     - Chain wire, pin to pin (um)
     - Lengths
   * - stitched by location
     - 6,277
     - 33,525
     - 951 and 952
   * - ordered by leaf
     - 734
     - 32,435
     - 951 and 952

734 steps is the least possible: one step for each leaf and each split leaf, less one for each chain.
The chain wire is the Manhattan distance between flop centres, from the scan-in pin to the scan-out pin.

Timing repair (``flow/cts_repair.tcl``) on the same tree gave these hold buffers, counted by the endpoints that each buffer's chain reaches, at the fast corner with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Chains
     - Hold buffers
     - On scan inputs
     - On data inputs
     - On both
     - Scan inputs below 8 ps before repair
   * - stitched by location
     - 4,635
     - 1,813
     - 2,651
     - 171
     - 1,933
   * - ordered by leaf
     - 3,232
     - 202
     - 3,005
     - 25
     - 215

Before repair the worst shift path inside a leaf had 13.8 ps of hold slack at the fast corner, against the 8 ps margin of repair, and none of the 227 buffers on scan inputs is inside a leaf.
213 are on steps between leaves and 14 behind the scan-in pins.
The buffers on data inputs rose by 354, nearly all on macro ``wd_in`` pins.
The flops that launch those paths now have shorter scan wires on their QN nets (0.87 um against 1.27 um on average), so their clock-to-output delay is shorter; this explanation was not checked path by path.
The chains have not been routed, so hold inside a leaf after extraction is not known.

Inversion
~~~~~~~~~

SDFH has only the inverted output QN, so each flop inverts.
Flop j of a chain, counted from 0 at the scan input, holds the scan-in bit inverted j times.
A chain of odd parity delivers each bit inverted at its scan output, a chain of even parity as it was shifted in.
A test pattern generator must take the parity of each chain from the chain report.

Lock-up latches
~~~~~~~~~~~~~~~

There are none.
``woad_tpr`` has one clock and every flop takes its rising edge, so no chain crosses a clock domain or an edge.
Hold on the shift paths between neighbouring flops is timed by the sign-off in shift mode.

Clock gates in shift
~~~~~~~~~~~~~~~~~~~~

Each leaf clock gate (``tpr_icg``, the kit's ICG cell) has ``tst_scan_en`` on its test enable SE.
In shift the gate is open whatever its functional enable, so every gated flop takes every shift edge.
A gate whose SE did not follow ``tst_scan_en`` could hold its flops still, and the flush test below would then fail the chains through them.

Chain report
~~~~~~~~~~~~

``scan_chains.txt`` has comment lines starting with ``#``, then for each chain one line

.. code-block:: text

   chain 3 length 953 scan_in tst_scan_in[3] scan_out tst_scan_out[3] parity odd

followed by the chain's flops, one instance name a line, indented by two spaces, from the scan input to the scan output.
The stitch stage writes it first; the scan order stage writes it again in the same format for the chains of ``6_2_order.odb`` and every later database.
``scripts/scan_flush`` refuses a database older than the chain report, so ``5_place.odb`` is no longer checked against it once the scan order stage has run.

Scan flush test
---------------

``scripts/scan_flush`` shifts a pattern through all 16 chains of the layout's netlist in shift mode and checks each chain's length and parity at its scan output.

.. code-block:: text

   scripts/scan_flush [-d WORK_DIR] [DESIGN [CHAIN_REPORT]]

``DESIGN`` is a database (``.odb``) or a Verilog netlist.
Without it, the script takes ``build/woad_tpr/final.odb``, or while that does not exist the latest stage database of ``build/woad_tpr``.
``CHAIN_REPORT`` is ``build/woad_tpr/scan_chains.txt`` by default, and ``WORK_DIR`` is ``build/dft``.
``FLOW_HOME`` must be set.

Steps
~~~~~

#. OpenROAD writes the netlist of the database with ``write_verilog``, leaving out the cells without signal pins (taps, fill, decaps).
#. The chain report is parsed: 16 chains, each once, its ports matching its number, a parity of odd or even, and as many flop names as its length. A line that does not parse stops the script.
#. Every scan flop (``SDFH*``) of the netlist must be on exactly one chain of the report, and every flop of the report in the netlist.
#. A copy of the netlist names every cell by its RVT model, since the kit's behavioural models are RVT only and the three threshold voltages share their function.
#. Every cell of the netlist must have a model, and no sequential cell other than a scan flop, a clock gate or a macro may be present.
#. Icarus compiles the bench ``tb/scan_flush_tb.v``, the kit's models ``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v`` (read in place), the macro model ``tb/models/fakeram7_256x256.v`` and the netlist. The only message allowed is Icarus's note, three times, that it skips ``ifnone`` edge paths in the kit's specify blocks.
#. ``vvp`` runs the bench, at most 20 minutes.

The script exits non-zero on a missing tool, file or model, a chain report that does not parse or disagrees with the netlist, a compile error or message, a failed or stopped simulation, fewer than 16 passing chain lines, a missing ``SCAN FLUSH PASS`` line, or any ``FAIL`` line.
The kit's ``dff.v`` and ``empty.v`` are not read: the first repeats the DFFHQN cells for Verilator, and the second gives the physical cells that the netlist leaves out.

Bench
~~~~~

The bench holds ``tst_mode`` and ``tst_scan_en`` at 1 throughout and drives ``clk`` with a period of 10 ns.
``rst_n`` is low for the first 8 cycles and high after; in shift the reset enters only the functional D inputs, so the test does not depend on it.
The other inputs are held at 0.

Each ``tst_scan_in[i]`` receives 64 bits and then zeros:

* bits 0 to 31: 0011 repeated;
* bits 32 to 63: a 32-bit marker of the chain, 0x12345679 + i x 0x9E3779B9;
* then 0 to the end.

The run is the longest expected chain plus 128 cycles.
Inputs change at the falling edge, and each ``tst_scan_out[i]`` is sampled at the falling edge before the input changes, so a chain of N flops shows the bit sent in cycle t in cycle t + N.
For each chain the bench finds the smallest delay d and the inversion p for which every sample from cycle d to the end equals the bit sent d cycles before, XOR p.
The flops start unknown (X), so no delay shorter than the chain matches, and the marker lets only the chain's own input at its own delay match.
The run ends 64 cycles after the whole pattern has left a chain of the expected length, so a chain up to 64 flops longer than expected is still measured.
A chain passes when the delay equals its length and the inversion its parity (odd = 1).

Once the pattern is through, the inputs are constant and the flops keep their values, so the simulation spends its time only while the 64 bits pass.
A chain for which no delay matches is checked for a cut: if its output is unknown and then constant, the bench gives the flop at which the unknown values stop, counted from the scan input.

The kit's scan flop switches QN in the same instant as its clock in this zero-delay simulation.
A flop later on the clock tree, by events of the same instant, could then take its neighbour's new value.
The bench therefore wraps each ``SDFHxN`` (N = 1 to 4) in a module ``scan_flush_SDFHxN`` that instantiates the kit's model and adds 50 ps to QN.
Without the wrapper, a trial netlist with a clock tree showed one chain a flop short.
The simulation has no other delay and checks no timing.

Results
~~~~~~~

``scripts/scan_flush`` on ``build/woad_tpr/5_place.odb`` (detailed placement after stitching; 64,052 cells with the 19 macros, taps left out; 15,236 scan flops) gave 16 chains with the expected length and parity, and ``SCAN FLUSH PASS``.
It shifted 1,081 cycles and took 77 s in all on one thread: 1 s for the netlist, 9 s for the checks and the compile, and 67 s to simulate.

Seen failure
~~~~~~~~~~~~

A copy of that netlist in ``build/dft/broken`` had two SI connections changed:

* the SI of ``u_bank0/u_m0_1/g_wd[6].data[24]$_DFF_P_``, flop 301 of chain 3, tied to ``1'b0``;
* the SI of ``u_bank1/u_llr0/g_wd[5].data[19]$_DFF_P_``, flop 500 of chain 5, moved from the QN net of flop 499 to that of flop 498, so that flop 499 is skipped.

``scripts/scan_flush -d build/dft/broken build/dft/broken/broken_netlist.v`` printed

.. code-block:: text

   chain  3: length seen none, expected 953; parity seen none, expected odd; FAIL
   chain  3: output unknown to cycle 651, then constant: a cut at about flop 301 of 953 from the scan input
   chain  5: length seen 951, expected 952; parity seen odd, expected even; FAIL
   SCAN FLUSH FAIL: 2 of 16 chains

and exited with status 1.
The other 14 chains passed.

Memory BIST
-----------

Memory BIST is described in the Woad-TPR memory BIST document: the sequence, the controller, the collars, the results and the fault patches.
The pins ``tst_bist_start``, ``tst_bist_done`` and ``tst_bist_fail`` and the BIST requests by packet are specified in the Woad-TPR interface, section Memory BIST.
BIST runs in func timing at 943 ps with ``tst_mode`` low; scan does not touch it.

Clock report
------------

``scripts/clock_report`` measures the clock tree against the Woad-TPR clock and reset plan, section Tree, and design review finding DR-8.

.. code-block:: text

   scripts/clock_report DATABASE REPORT [SPEF]

``SIGNOFF_SDC_TCL`` must name the sign-off's SDC procedures, as the ``Makefile`` exports it.

Corners and views
~~~~~~~~~~~~~~~~~

One OpenROAD session runs for each corner, with one thread each, since a session with several corners mixes their clock latencies.
The three sessions run at the same time.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty
     - Held
   * - SS
     - ``slow_libs`` of ``flow/settings.tcl``
     - yes
   * - FF
     - ``fast_libs`` of ``flow/settings.tcl``
     - yes
   * - TT
     - ``slow_libs`` with SS replaced by TT
     - yes when its files exist and load; otherwise reported as not loaded

The macro's Liberty has one view and is read last at every corner.

Each session reads the database, the Liberty files and the parasitics, sets ``clock_tree_built`` to 1, reads ``constraints/flow.sdc`` and propagates the clock.
A constraint that names no object stops the session.
The parasitics are read from a SPEF when one is given or lies beside the database with its name (``final.spef`` for ``final.odb``); a SPEF that names an object the database lacks stops the session.
Otherwise they are estimated from placement (``estimate_parasitics -placement``) with the platform's layer values and the clock wires on ``clock_wire_layer`` of ``flow/settings.tcl`` (M5), as the clock and reset plan assumes.
The report says which.

Figures
~~~~~~~

The pins are every flop clock pin, every clock-gate clock pin and every macro clock pin.
A cell is a flop or a macro when its Liberty has a register clock pin (a macro is a block in the database); it is a clock gate when it has a clock pin that clocks no register.
A pin's arrival is that of the rising edge of ``clk``, midway between its early and late arrival, so that the SDC's derates of 0.95 and 1.05 cancel.

For each corner the report gives:

* the clock buffers and inverters found from the ``clk`` port (the tree builder's dummy loads included), and the most clock pins on one net;
* for flops, clock gates and macros: the number of pins, the least, mean and largest arrival, and the largest late arrival;
* the insertion delay, the largest arrival over all pins, against 350 ps;
* the skew, the largest minus the least arrival over all pins, against 80 ps;
* the largest distance of a flop from the flop mean, and the mean of the clock gates and of the macros minus the flop mean, against the plan's spending of the window (15 ps; about -40 ps; -40 to -50 ps at SS);
* the three earliest and three latest pins.

The report ends with ``CLOCK REPORT PASS`` or ``CLOCK REPORT FAIL`` and the misses.
The script exits non-zero when at SS, FF or a loaded TT the insertion delay exceeds 350 ps or the skew 80 ps, when the clock has no tree (no clock buffer, or more than 64 clock pins on one net, where a leaf gate drives at most 32 flops), when a class has no pins, when a pin has no propagated rising arrival of ``clk``, on a missing database, SPEF or Liberty file at SS or FF, and when a session fails.
The flop spread and the offsets of gates and macros are reported and not held.

Seen failure
~~~~~~~~~~~~

``scripts/clock_report build/woad_tpr/5_place.odb build/dft/clock_place/clock.rpt``, on the placed database before the clock tree, took 33 s and reported at each corner

.. code-block:: text

   tree: 0 clock buffers and inverters; at most 2472 clock pins on one net
   no clock tree: the clock is ideal or unbuffered

It ended with ``CLOCK REPORT FAIL: ss: no clock tree; ff: no clock tree; tt: no clock tree`` and exited with status 1.
A missing database and a SPEF of another layout also stopped it with status 1.
