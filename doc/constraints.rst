Woad-TPR timing constraints
===========================

``woad_tpr`` has one clock, ``clk``, and is timed flat in four modes.
Each mode has its own SDC file, which creates the clock and sets the test pins by case analysis.
It then reads ``constraints/common.sdc`` for what every mode shares: uncertainty, derates, drivers, loads and port budgets.
Times are in ps and capacitances in fF, the units of the ASAP7 Liberty files.
The figures come from the specification's limits, which sign-off holds the SDC to.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - ``clk`` period
     - ``tst_mode``
     - ``tst_scan_en``
     - Timed
   * - func
     - ``constraints/func.sdc``
     - 943 ps
     - 0
     - 0
     - functional paths, macros enabled
   * - bist
     - ``constraints/bist.sdc``
     - 943 ps
     - 0
     - 0
     - the same paths as func; the mode of the power and IR-drop analysis, with the BIST workload
   * - shift
     - ``constraints/shift.sdc``
     - 10,000 ps
     - 1
     - free; 1 at the scan flops' ``SE`` pins
     - scan chains, macros disabled, ``tst_scan_en`` to the clock gates' ``SE`` pins
   * - capture
     - ``constraints/capture.sdc``
     - 10,000 ps
     - 1
     - free
     - functional paths and scan chains at the test clock, macros disabled, ``tst_scan_en`` to the ``SE`` pins of the scan flops and the clock gates

func and bist constrain the same logic, because memory BIST runs at speed through the collars' registers on the functional paths.
They differ only in the workload that sign-off simulates for power.

Clock
-----

``clk`` is created on its port with a rising edge at 0 and a 50% duty cycle.
The clock is ideal in the SDC, and the timer propagates it through the built tree.
Insertion delay and skew are limits of the clock tree, not of the SDC.

Uncertainty is 28 ps for setup and 8 ps for hold in every mode.
It covers jitter and margin only, since the tree's skew is timed from the layout.

Derates
-------

Every cell and net delay is derated by 5% on clock and data paths, 0.95 early and 1.05 late.
The fakeram7_256x256 macros have only a typical Liberty view, so their cell delays are derated by 10% instead (0.90 early, 1.10 late).
The 218 ps read access therefore counts as 240 ps for setup and 196 ps for hold.
The macros' setup and hold checks of 50 ps are taken from the Liberty file as given.

Ports
-----

Every input, ``clk`` included, is driven by a BUFx4_ASAP7_75t_R, and every output has a load of 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Input delay, max and min
     - Output delay, max and min
     - Source
   * - ``rst_n``, ``rc_in_valid``, ``rc_in_last``, ``rc_in_data``, ``rc_out_ready``
     - west
     - 380 ps, 0 ps
     -
     - read channel
   * - ``rc_in_ready``, ``rc_out_valid``, ``rc_out_last``, ``rc_out_data``
     - west
     -
     - 380 ps, 0 ps
     - read channel
   * - ``bm_tvalid``, ``bm_tlast``, ``bm_tuser``, ``bm_tdata``
     - north
     - 470 ps, 0 ps
     -
     - buffer manager, across the die
   * - ``bm_tready``
     - north
     -
     - 470 ps, 0 ps
     - buffer manager
   * - ``tst_mode``, ``tst_scan_en``, ``tst_scan_in``, ``tst_bist_start``
     - south
     - 470 ps, 0 ps
     -
     - tester
   * - ``tst_scan_out``, ``tst_bist_done``, ``tst_bist_fail``
     - south
     -
     - 470 ps, 0 ps
     - tester

The read channel and the buffer manager are balanced to the same clock insertion delay as the block.
The port delays therefore count from the mean clock arrival at the block's registers, not from the clock port.
The command ``at_mean_arrival clk`` of the sign-off tool's Tcl procedures gives ``-clock clk`` before the clock tree is built.
Once ``clock_tree_built`` is 1 it also gives ``-reference_pin``, the clock pin of the register nearest the mean arrival at every corner.
Case analysis and the loads must be set before it is called, since both change the arrivals that it reads.

Sign-off reads those procedures before every SDC.
Any other session must name their file in the environment variable ``SIGNOFF_SDC_TCL``, which ``constraints/common.sdc`` and ``constraints/flow.sdc`` then source.
The file is ``sdc.tcl`` in the folder above the ``bin`` folder of the ``signoff`` command.

``tst_scan_in`` and ``tst_scan_out`` are declared in the RTL, with the outputs tied low, and rewired to the scan chains in layout.
They are constrained like the other test pins from the start.

Case analysis
-------------

Case analysis on ``tst_mode``, on ``tst_scan_en`` in func and bist, and in shift on the scan flops' ``SE`` pins is the only kind of exception in the sign-off SDC.
There is no false path, multicycle path, maximum delay or disabled arc.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setting
     - Reason
   * - func
     - ``tst_mode`` 0, ``tst_scan_en`` 0
     - the memories stay enabled and every scan multiplexer selects its data input
   * - bist
     - ``tst_mode`` 0, ``tst_scan_en`` 0
     - BIST runs at speed on the functional paths, with the scan controls inactive
   * - shift
     - ``tst_mode`` 1; the ``SE`` pin of every scan flop (``SDFH*``) 1
     - the memories are disabled and the scan multiplexers select the chains
   * - capture
     - ``tst_mode`` 1; ``tst_scan_en`` free
     - the memories are disabled; the enable's fall after the last shift edge is timed into every ``SE`` pin

In shift the enable is held at the scan flops' ``SE`` pins and not at ``tst_scan_en``.
That port also drives the ``SE`` pin of every clock gate (``rtl/tpr_icg.v``).
The kit's gate gives ``GCLK`` as a state function, and its arc from ``CLK`` to ``GCLK`` carries conditions; with ``SE`` a constant 1, OpenSTA disables the arc (``report_disabled_edges``: ``constant SE=1``), passes no rising edge and leaves every register behind a gate untimed.
With case 1 on the port, the netlist of the tree stage read with the kit's Liberty at SS left 18,817 endpoints unconstrained (13,185 scan inputs, 688 data inputs, the rest macro pins and ``rc_out_data``); with case 1 on the ``SE`` pins it leaves none.
The sign-off times with its own copy of the kit's sequential Liberty, in which that arc's condition is removed; the same database read with that copy and case 1 on the port also left none, with the same mean clock arrival (215.7 ps) as the pins' form with the kit's Liberty.
So release 1.0's sign-off timed every chain link in shift; its hand-off views and any top that reads the kit's Liberty did not, and need the pins' form.
In shift, ``tst_scan_en`` is therefore free and timed against its 470 ps budget into the clock gates' ``SE`` pins.

In capture, ``tst_scan_en`` falls after the last shift edge and must settle at the 15,231 scan flops' ``SE`` pins before the capture edge.
Shift holds those pins at 1, so only capture can time that path, and capture's constraints leave ``tst_scan_en`` free.
The path from ``tst_scan_en`` to every ``SE`` pin is then timed at the 100 MHz period against the test pins' 470 ps budget; so is its path to the clock gates' ``SE`` pins, as in shift.
With ``SE`` free, the timer keeps each clock gate's arc from ``CLK`` to ``GCLK``: capture's mean register clock arrival stays 321.9 ps at SS, and no endpoint is unconstrained (sign-off ``constrained`` and ``clocks``: PASS).

.. list-table::
   :header-rows: 1

   * - Corner
     - setup, scan flop ``SE`` (ps)
     - setup, clock gate ``SE`` (ps)
     - hold, scan flop ``SE`` (ps)
     - hold, clock gate ``SE`` (ps)
   * - SS
     - 8,219.8
     - 8,181.4
     - 42.4
     - 172.8
   * - TT
     - 8,591.6
     - 8,574.3
     - 22.9
     - 110.6
   * - FF
     - 8,784.5
     - 8,775.2
     - 9.4
     - 71.4

The worst slack from ``tst_scan_en`` at each corner, run 12's final database (``signoff run --only timing``); the clock gates' figures are shift's.
At SS the worst setup path runs through 19 buffers from ``tst_scan_en`` to ``u_bank0/u_m0_0/g_rd[5].u_icg/u_cell_clone1/SE`` and arrives at 1,992.7 ps; the worst hold is at ``u_egress/g_stage[2].g_chunk[0].data[12]$_DFF_P_/SE``.

The timed endpoints of each mode at SS (the sign-off's timing facts on run 12's final database, setup side, with the capture constraints of release 1.2):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - func, bist
     - shift
     - capture
   * - scan flops' ``D``
     - 15,231
     - 15,212
     - 15,212
   * - scan flops' ``SI``
     - 15,231
     - 15,231
     - 15,231
   * - scan flops' ``SE``, from ``tst_scan_en``
     - 0
     - 0
     - 15,231
   * - clock gates' ``SE``, from ``tst_scan_en``
     - 0
     - 1,139
     - 1,139
   * - clock gates' ``ENA``
     - 1,139
     - 1,139
     - 1,139
   * - macro pins
     - 5,054
     - 5,035
     - 5,035
   * - output ports
     - 86
     - 86
     - 86
   * - total
     - 36,741
     - 37,842
     - 53,073

Release 1.1's capture constraints, with ``tst_scan_en`` at 0, timed 36,703 endpoints: the same less the 16,370 ``SE`` pins.
Freeing ``tst_scan_en`` in capture changed the slack of no endpoint that was timed before.
The ``SI`` checks are timed in every mode, so chain links are timed at 943 ps in func and bist and at 10 ns in shift and capture, in release 1.1's capture as in release 1.2's.
``tst_scan_en`` is timed only where it is free: into the clock gates in shift, and into every ``SE`` pin in capture.

``tst_mode`` is held in every mode, and no sign-off mode times a change of it.

Flow constraints
----------------

``constraints/flow.sdc`` constrains placement, clock tree synthesis and timing repair.
It has the clock of func (943 ps) and the same uncertainty, derates, drivers, loads and port budgets as ``constraints/common.sdc``.
It leaves ``tst_mode`` and ``tst_scan_en`` free, so that both the functional and the scan inputs of every flop are timed and the shift paths get hold repair.

Paths from ``tst_mode`` and ``tst_scan_en`` get ten cycles for setup, with the hold check kept at the launch edge (multicycle 10 and 9).
Both pins change only between cycles of the 100 MHz test clock, and without this the repair would buffer the scan-enable net of every flop to a 943 ps budget.

The flow must keep to these rules when it reads the file:

* The file sources no other project file, because OpenROAD-flow-scripts reads a copy of it in its results folder.
  Its first line holds ``-period 943``, from which the flow takes the clock period for synthesis.
* ``SIGNOFF_SDC_TCL`` names the sign-off procedures' file, in every stage that reads the SDC.
* The Liberty of fakeram7_256x256 is loaded before the SDC, so that its derate finds the cell.
  It is loaded after a standard-cell Liberty, because the first one read sets the units of the SDC and the macro's file is in ns and pF.
* Before the clock tree, ``clock_tree_built`` is unset or 0, and the port delays count from the ideal clock.
* After the clock tree, the flow sets the global ``clock_tree_built`` to 1 and sources ``constraints/flow.sdc`` again, ahead of timing repair.
  The port delays then count from the mean register arrival, as in sign-off.
  With OpenROAD-flow-scripts this is ``SKIP_CTS_REPAIR_TIMING = 1`` and a ``POST_CTS_TCL`` that sets the variable, sources the file, repairs timing and places again.
* Every port that the file names exists from synthesis on, so no second SDC is needed after scan stitching.
