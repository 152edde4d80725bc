Woad-TPR memory BIST
====================

Memory BIST tests the 19 fakeram7_256x256 macros of ``woad_tpr`` in parallel, at the functional clock of 943 ps.
``tpr_bist`` runs the sequence of the Woad-TPR interface, section Memory BIST, and broadcasts one operation per cycle.
Each ``tpr_bank`` and ``tpr_syn`` registers the broadcast once, so every collar sees an operation in the same cycle.
The collar ``tpr_collar`` at each macro sends the operation through the macro's own input registers, compares the read register with the expected word, and keeps a sticky fail bit and the first failing row.
``tpr_cfg`` starts a run and reports the results.

Sequence
--------

A run has 7,680 operations in three parts.

.. list-table::
   :header-rows: 1

   * - Part
     - ``bist_checker``
     - Elements
     - Operations
   * - March C-, solid background
     - 0
     - 0 to 5
     - 2,560
   * - March C-, checkerboard background
     - 1
     - 0 to 5
     - 2,560
   * - address-decoder pass
     - 0
     - one
     - 2,560

The data word of an operation follows from ``bist_row``, ``bist_invert`` and ``bist_checker`` as the Woad-TPR specification, section Collar, defines it.
D is the background with ``bist_invert`` low, and ~D the same with ``bist_invert`` high.
The interface leaves the order of both(w D) and both(r D) open, and both run upwards.

.. list-table::
   :header-rows: 1

   * - March element
     - Rows
     - Operations on each row
   * - 0
     - 0 to 255
     - w D
   * - 1
     - 0 to 255
     - r D, w ~D
   * - 2
     - 0 to 255
     - r ~D, w D
   * - 3
     - 255 to 0
     - r D, w ~D
   * - 4
     - 255 to 0
     - r ~D, w D
   * - 5
     - 0 to 255
     - r D

The address-decoder pass takes each row a from 0 to 255 in ten operations: w(a, D), then w(a XOR 2^i, ~D) for i = 0 to 7, then r(a).
D is solid zeros here.

Controller
----------

``tpr_bist`` holds the sequence position in four counters.

.. list-table::
   :header-rows: 1

   * - Counter
     - Range
     - Meaning
   * - ``phase``
     - 0 to 2
     - solid March C-, checkerboard March C-, address-decoder pass
   * - ``element``
     - 0 to 5
     - March element; 0 in the address-decoder pass
   * - ``operation``
     - 0 to 1, or 0 to 9
     - operation on the current row
   * - ``count``
     - 0 to 255
     - row count

Elements 3 and 4 run downwards, with ``bist_row`` = ~``count``.
Each cycle's operation is decoded from the counters and registered onto the broadcast outputs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     - clock, synchronous reset
   * - ``start``
     - in
     - 1
     - pulse that starts a run; ignored while ``busy`` is high
   * - ``bist_active``
     - out
     - 1
     - high from the cycle after ``start`` to the cycle before ``done``
   * - ``bist_clear``
     - out
     - 1
     - one-cycle pulse in the cycle after ``start``
   * - ``bist_valid``, ``bist_we``
     - out
     - 1
     - an operation in this cycle, and whether it writes
   * - ``bist_row``, ``bist_invert``, ``bist_checker``
     - out
     - 8, 1, 1
     - row and data of the operation
   * - ``busy``
     - out
     - 1
     - equal to ``bist_active``
   * - ``done``
     - out
     - 1
     - one-cycle pulse in the first cycle in which every collar's result is final

Every output comes from a register.
A reset ends a run, and the collars' own reset clears their results.

Timing
------

Cycle S holds the ``start`` pulse, and operation k (k = 0 to 7,679) reaches the collars in cycle S + 3 + k.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - S
     - ``start`` high
   * - S + 1
     - ``bist_active`` and ``bist_clear`` high at ``tpr_bist``
   * - S + 2
     - operation 0 at ``tpr_bist``; ``bist_clear`` at the collars clears their results
   * - S + 3
     - operation 0 at the collars, cycle t of the collar timing
   * - S + 7,682
     - operation 7,679, r(255) of the address-decoder pass, at the collars
   * - S + 7,685
     - the last compare
   * - S + 7,686
     - ``done`` high, ``bist_active`` low; every fail bit and first failing row final

A run takes 7,686 cycles from ``start`` to ``done``.
The interface allows 12,000 cycles from a request taken in IDLE to ``tst_bist_done``, which leaves ``tpr_cfg`` and the ingress over 4,000 cycles.
The five cycles from the last operation at ``tpr_bist`` to ``done`` are the bank's broadcast register, the collar's input registers, the macro, the read register and the compare.

Collar
------

The collar's ports and its functional timing are given in the Woad-TPR specification, section Collar.
Its BIST multiplexers select ``bist_row``, ``bist_valid``, ``bist_we`` and the data pattern while ``bist_active`` is high.
A BIST operation then takes the same registers, wires and cycles as a functional access.

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Clock
     - Reset
   * - address
     - 8
     - ``clk``
     - no
   * - chip enable and write enable
     - 2
     - ``clk``
     - yes
   * - write data, ``GROUPS`` groups
     - 256
     - 8 leaf gates of 32 flops, open on the group's load enable, in BIST and in reset
     - no
   * - read done
     - 1
     - ``clk``
     - yes
   * - read register ``rd_data``
     - 256
     - 8 leaf gates of 32 flops, open in the cycle that captures a read and in reset
     - no
   * - compare pipeline: read flags, rows and patterns
     - 25
     - ``clk``
     - read flags only
   * - ``bist_fail``, ``bist_first_row``
     - 9
     - ``clk``
     - yes

A collar has 557 flops and 16 clock gates for every value of ``GROUPS``.
Every gate is a ``tpr_icg`` on ``clk``, with ``tst_scan_en`` as its test enable.
The read register takes ``rd_out`` only in the cycle after the macro reads, so a write leaves ``rd_data`` unchanged.

A BIST read's row and expected pattern travel three cycles down the compare pipeline, whose first row stage is the address register.
In cycle t + 3 the collar compares ``rd_data`` with the expected word.
The first mismatch sets ``bist_fail`` and stores the row in ``bist_first_row``.
Later mismatches change nothing until ``bist_clear`` or ``rst``.

While ``tst_mode`` is high the macro's ``ce_in`` is low, and the read register is loaded only in reset.

.. list-table::
   :header-rows: 1

   * - Module
     - Flops
     - Cells, Yosys 0.69 ``synth``
   * - ``tpr_collar``, ``GROUPS`` = 1
     - 557
     - 1,449
   * - ``tpr_collar``, ``GROUPS`` = 2
     - 557
     - 1,322
   * - ``tpr_collar``, ``GROUPS`` = 4
     - 557
     - 1,260
   * - ``tpr_bist``
     - 36
     - 155

The cell counts are generic gates, flops, clock gates and the macro, without the technology mapping of the flow.

Results
-------

``tpr_cfg`` reads each collar's ``bist_fail`` and ``bist_first_row`` after ``done``.
The registers BIST_FAIL and BIST_RESULT0 to BIST_RESULT3, and the numbering of the macros, are given in the Woad-TPR interface, section Configuration registers.

Macro model
-----------

``tb/models/fakeram7_256x256.v`` is the model of the macro in the testbench, in gate simulation and in mutant runs.
It has the kit's module name and ports and one read-write port.

.. list-table::
   :header-rows: 1

   * - Case
     - This model
     - The kit's model
   * - write with ``ce_in`` high
     - stores ``wd_in``, and ``rd_out`` takes the row's old contents
     - ORs ``wd_in`` into the row
   * - read with ``ce_in`` high
     - ``rd_out`` takes the row
     - the same
   * - ``ce_in`` low
     - ``rd_out`` holds
     - ``rd_out`` becomes unknown
   * - unknown ``we_in`` or ``addr_in``
     - not modelled
     - every row becomes unknown

Fault patches
-------------

Each patch in ``tests/faults/`` plants a fault in the macro model.
It is applied with ``patch -p1`` from the root of a copy of the repository, never to the committed model.

.. list-table::
   :header-rows: 1

   * - Patch
     - Fault
     - Expected result
   * - ``stuck_cell.patch``
     - bit 77 of row 0x5a stuck at 1 in every macro
     - every macro fails, first failing row 0x5a
   * - ``alias_rows.patch``
     - row 0xa7 decodes to row 0x87 in every macro, address bit 5 being ignored
     - every macro fails, first failing row 0xa7
   * - ``idle_bank_cell.patch``
     - bit 200 of row 0xc3 stuck at 0 in the macros whose hierarchical name contains ``u_bank2``
     - macros 12 to 17 fail, first failing row 0xc3; no other macro fails

The third patch finds its macros from the instance's hierarchical name, read with ``%m`` in an initial block.
It shows that bank 2's collars run in BIST whatever the slot count.
The reference model's ``run_bist`` gives the same first failing rows for these faults.

Raising ``tst_mode`` during a run loses the operations of those cycles, so a macro fails only where a later read sees the loss, and the results of that run are not valid.

Planted faults on RTL and netlist
---------------------------------

``scripts/bist_fault`` runs the bench ``tb/bist_fault_tb.v`` on the RTL, or with ``-n NETLIST`` on a netlist, with one fault planted in one macro.
The bench plants a stuck cell without changing the macro model: at every falling edge of ``clk`` it writes the stuck value into the chosen bit and row of the chosen macro's model array.
The rising edge's write is thus overwritten before the next read, so every read of that row sees the cell stuck.
March C- reads every cell with both values, and only reads of the planted row mismatch, so the first failing row is the planted row.

Each simulation:

* resets the block and plants the fault;
* starts BIST by ``tst_bist_start``, high for 4 cycles, and waits for ``tst_bist_done``;
* reads STATUS, BIST_FAIL and BIST_RESULT0 to BIST_RESULT3 by configuration read packets;
* starts BIST by a BIST-start packet and reads the same registers again.

After each run it checks that:

* the expected macro alone has its fail bit set, and its first failing row is the planted row;
* every other macro has fail bit 0 and first failing row 0;
* BIST_FAIL equals the 19 fail bits of BIST_RESULT0 to BIST_RESULT3, and reserved bits are zero;
* STATUS shows IDLE and BIST done, with the fail bit equal to the OR of the fail bits, and the pins agree;
* ``tst_bist_done`` rose within 12,000 cycles, counted as the bench figure ``bist_cycles`` counts them.

The script reads each run's 19 result lines from the log and checks them against the case as well.
It fails on a mismatch, a missing file, a compile message, a simulator error or a time-out.

.. list-table::
   :header-rows: 1

   * - Case in ``tests/cases/bist_fault/``
     - Fault
     - Expected result
   * - ``clean.case``
     - none
     - every macro passes
   * - ``stuck1_bank1_m0_1.case``
     - bit 77 of row 0x5a of macro 9 stuck at 1
     - macro 9 alone fails, first failing row 0x5a
   * - ``stuck0_syn.case``
     - bit 0 of row 0xff of macro 18 stuck at 0
     - macro 18 alone fails, first failing row 0xff
   * - ``bad_row.case``
     - as ``stuck1_bank1_m0_1.case``
     - expects row 0x5b, so the script must fail; not run by default

On a netlist the script prepares the cells as ``scripts/scan_flush`` does: physical cells removed, every threshold voltage on the kit's RVT models, and scan flops on the 50 ps wrappers of ``tb/scan_flush_tb.v``.
On the RTL both runs take 7,692 cycles by pin and 7,691 by packet, the figures of the bench's BIST test.
On the netlist they are the same; one case, 15,474 cycles, takes about 28 minutes in Icarus Verilog 13.0 (1,696 s for ``clean.case`` on the run 7 netlist), so the netlist runs are started in the background.

On run 11's final netlist (commit adf812d, ``scripts/bist_fault -j 3 -n build/woad_tpr/final.v``) the three default cases passed:

.. list-table::
   :header-rows: 1

   * - Case
     - By pin (cycles)
     - By packet (cycles)
     - Failing macros (macro at row), pin / packet
     - Simulation (s)
   * - ``clean.case``
     - 7,692
     - 7,691
     - none / none
     - 1,928
   * - ``stuck0_syn.case``
     - 7,692
     - 7,691
     - 18 at 0xff / 18 at 0xff
     - 1,975
   * - ``stuck1_bank1_m0_1.case``
     - 7,692
     - 7,691
     - 9 at 0x5a / 9 at 0x5a
     - 1,965

With ``bad_row.case`` on the same netlist (row 0x5a planted, row 0x5b expected) the script failed, as it must: ``bench: run pin: macro 9 first failing row 90, expected 91``, the same for the packet run, and ``BIST FAULT SCRIPT FAIL: 1 of 1 cases failed`` (2,341 s).
