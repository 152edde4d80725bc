Woad-TPR verification
=====================

The testbench ``tb/woad_tpr_tb.sv`` checks ``woad_tpr`` at its ports against the Woad-TPR interface and the reference model.
It was written from the interface and the specification, without the RTL.
Verilator builds it with ``--binary --timing``, and each run starts from the project's root with one plusargs entry of ``design.json`` and ``+period_ns=0.943``.
A run passes when its last line is ``BENCH PASS``.
Every failed check prints a line that starts with ``BENCH FAIL`` and gives the cycle, so a failing run ends with a ``BENCH FAIL`` summary.

Structure
---------

The top module ``woad_tpr_tb`` holds the clock, the instance ``dut`` and one object of the class ``Bench``.
The class holds the sources, the sink, the expected packets and the tests.
Its methods compile as separate functions, which keeps the C++ build of the bench to a few seconds.
At every falling edge of ``clk`` the module copies the outputs into the object, which runs its checks and sets the next input values, and the module drives them onto the ports.
The inputs therefore change half a cycle before the rising edge that samples them.
A transfer is counted in the cycle in which valid and ready are both high.

* The ingress source sends beats from a queue on ``rc_in``.
  It raises ``rc_in_valid`` only with a beat and holds the beat until it is taken.
* The syndrome source sends ``bm_tdata``, ``bm_tlast`` and ``bm_tuser`` alike.
* The egress sink drives ``rc_out_ready`` high, low, or in random stalls, and parses every packet it takes.
  A prior header must match the next expected prior packet, and every payload beat is compared bit for bit with the case's ``priorF.hex``.
  A response header must match the next expected response, and its payload is compared under a mask.
  Any other packet is an error.
* Random choices come from the bench's own xorshift generator, seeded from ``+seed``, so a run repeats exactly.

Each case of ``tests/cases/`` is read with ``$readmemh``.
Every line is first checked to be 16 lower-case hex digits, and the line counts (1, 1,024 and 2,048) are checked, so a missing or short file stops the run.
The prior header of slot f is expected as 0x81 in bits 63:56, s_f in bits 13:8 and f in bits 1:0, and no packet is expected for an inactive slot.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Egress hold
     - While ``rc_out_valid`` is high and ``rc_out_ready`` low, ``rc_out_valid``, ``rc_out_data`` and ``rc_out_last`` keep their values in the next cycle.
   * - Known outputs
     - From the third cycle of the first reset, ``$isunknown`` is false on ``rc_in_ready``, ``bm_tready``, ``rc_out_valid``, ``tst_bist_done``, ``tst_bist_fail`` and ``tst_scan_out``, and on ``rc_out_data`` and ``rc_out_last`` while ``rc_out_valid`` is high.
   * - Outputs in reset
     - ``rc_in_ready``, ``bm_tready``, ``rc_out_valid``, ``tst_bist_done`` and ``tst_bist_fail`` are low from the third cycle after ``rst_n`` falls to the second cycle after it rises.
   * - First transfer after reset
     - A beat offered on ``rc_in`` (and on ``bm_t`` where a run offers one) from the fifth cycle of a reset is taken in exactly the third cycle after ``rst_n`` rises.
   * - LLR streaming
     - Inside an LLR packet of an active slot, ``rc_in_ready`` is high in every cycle from the transfer of payload beat 2 to the transfer of the last beat, whether or not the source pauses.
   * - BIST fail
     - ``tst_bist_fail`` equals ``tst_bist_done`` from the fall of ``tst_bist_done`` that starts a BIST run which the test makes fail, to the next fall of ``tst_bist_done``.
       At every other time ``tst_bist_fail`` is low, since the macro models are good.
   * - Completion
     - At the end every queued beat has been taken, every expected packet has arrived, and no further packet comes out in 64 idle cycles.
   * - Watchdog
     - Each run stops with ``BENCH FAIL`` at a cycle limit of 40,000 to 300,000, and every wait has a limit of its own.

Every run starts with a reset of 8 cycles, the least reset length of the Woad-TPR interface (section Clock and reset).
All resets are 8 cycles long.
Every run but ``reset`` offers a PARAM read from the fifth cycle of its first reset, which must return the reset value 0x0002_0100_0000_0011; ``reset`` offers a BIST-start packet there.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
   * - ``+test=main``
     - Case ``main``: PARAM write and read-back, both syndrome sets with ``bm_tuser``, and the three LLR packets back to back with the source never idle.
       ``rc_out_ready`` is held high.
     - Every prior beat and header, STATUS 0 and ERRORS 0 after the pass.
       Prints ``prior_latency_cycles`` and ``sector_cycles``.
   * - ``+test=iterations``
     - Cases ``adjacent1`` and ``adjacent3`` in turn: set-1 offsets of 5, 6 and 7 words, one and three iterations.
     - The priors of both passes, and that the two PARAM words differ only in the iteration count.
       Prints ``iteration_cycles``.
   * - ``+test=slots``
     - Cases ``one_slot``, ``two_slots`` and ``equal_offsets`` in turn.
     - The priors, only n prior packets per pass, STATUS 0 after each pass.
   * - ``+test=edges``
     - Cases ``k0``, ``edges`` (sector indices 0 and 63, beta 3, k 511, LLRs of -8) and ``beta0`` (beta 0, four iterations).
       The LLR packets of ``edges`` are sent in the slot order 2, 1, 0 and those of ``beta0`` in the order 1, 0, 2, so a write that strays into another slot's LLR store corrupts priors.
     - As ``slots``.
   * - ``+test=stalls +seed=1``
     - Cases ``noisy`` and then ``second``, with random gaps before and inside packets on ``rc_in`` and ``bm_t``, random data on idle inputs, random reserved header bits and random ``rc_out_ready`` stalls of up to 300 cycles.
       The second pass is offered as soon as STATUS shows the first RUNNING.
     - The priors of both passes, the LLR streaming rule under source pauses, that reserved header bits are ignored, ERRORS 0.
   * - ``+test=longstall``
     - Case ``main``, with ``rc_out_ready`` held low for 6,500 cycles after 100 payload beats of slot 0.
       During the stall the next pass (case ``second``: PARAM write, syndromes, LLRs) is offered.
     - No more than two beats of the next pass are taken on ``rc_in`` and none on ``bm_t`` until the first pass ends, and both passes' priors match.
   * - ``+test=errors``
     - Unknown packet types, configuration writes, reads and BIST starts of the wrong length, writes to read-only and unmapped registers, reads of unmapped addresses, each word of ``params_good_edge.hex`` and ``params_bad.hex``, LLR packets for inactive slots (one whole, one short), short, header-only and long LLR packets for slot 0, syndrome sets with ``bm_tlast`` early and late, a set whose ``bm_tuser`` changes, set 1 without set 0.
       Then 65,540 one-beat syndrome sets on ``bm_t`` and, on ``rc_in`` in turn, 65,540 header-only packets of the unknown types 0x05 to 0xFF and 65,540 header-only LLR packets of slot 0, which saturate the three counters together.
       Then a write to ERRORS and a correct pass of case ``second``, whose first set 0 is random and is replaced by the correct set 0.
     - ERRORS after every group with its exact counts, 0xFFFF in each counter after saturation, no response to a bad read, the error flag and zero data for unmapped reads, PARAM unchanged after every rejected write and equal to every legal edge word, STATUS loaded flags after each LLR packet, STATUS bits 8 and 9 after each set, ERRORS 0 after the write and after the pass, and the pass's priors.
   * - ``+test=overlap``
     - Pass 1 (case ``main``): a PARAM write in IDLE, the first syndrome beat, slot 0, a second PARAM write in LOADING, slots 1 and 2, slot 0 with complemented LLRs, then slot 0 resent while set 1 still lacks its last beat, which is sent after 1,048 beats of the resent packet.
       Pass 2 (case ``second``): its syndromes right after pass 1's pair; ``tst_bist_start`` raised and its PARAM write and LLRs offered in RUNNING.
       Pass 3 (case ``second`` again, no PARAM write): a STATUS read and a BIST-start packet after 1,500 prior beats of pass 2 slot 0, then its LLRs, and its syndromes once that BIST runs.
     - STATUS state and loaded flags after each step of pass 1 (a PARAM write in LOADING clears them), PARAM read-back, STATUS RUNNING with the request pending, no beat of pass 2 taken on ``bm_t`` and at most two on ``rc_in`` until the BIST after pass 1 ends, that BIST starting at the end of pass 1, STATUS DRAINING, the response coming out right after the prior packet in flight, ``tst_bist_done`` high to the end of pass 2 and low within 10 cycles after it, pass 3 waiting through DRAINING and BIST, the priors of all three passes, BIST_FAIL 0.
   * - ``+test=bist``
     - BIST by pin (held high past the end of the run), BIST by packet, a pass of case ``one_slot`` with ``tst_bist_start`` raised during RUNNING, and the BIST that follows it.
       Then a BIST by packet with ``tst_mode`` high over the operations of ``tests/cases/bist_window.hex`` (see Failing BIST run), a configuration read of each of the 247 unmapped addresses, a write to ERRORS, and a clean BIST by pin.
     - The whole register map after reset and after each clean BIST: ID (bits 63:8 0x74_7001, LANES in bits 7:0 one of 16, 32 and 64, printed), PARAM, STATUS, ERRORS, BIST_FAIL and BIST_RESULT0 to 3, all of the last three zero.
       STATUS shows BIST while it runs, a held pin starts no second run, ``tst_bist_done`` falls within 8 cycles of the BIST-start packet and within 4 cycles of a pin rising during the pass, and the last BIST of the pass starts after the pass.
       After the failing run: ``tst_bist_fail`` high with ``tst_bist_done``, STATUS with BIST done and BIST fail, and BIST_FAIL and BIST_RESULT0 to 3 equal to the words of ``bist_window.hex``.
       Every unmapped read then returns zero data with the error flag while every result bit is set, and ERRORS counts 247 bad packets.
       ``tst_bist_done`` and ``tst_bist_fail`` are low 4 cycles after the pin rises, and the clean run clears every result.
       Prints ``bist_cycles``.
       This is the power workload: BIST runs for about 38,400 of its 47,700 cycles, and ``tst_mode`` is high for 161 of them.
   * - ``+test=reset``
     - Resets in the middle of BIST (offered in the first cycle after the initial reset), inside the LLR packet of slot 1 (after an unknown packet made ERRORS 1), about 350 cycles into RUNNING and inside the prior packet of slot 1 in DRAINING.
       After each of the last four resets a PARAM read and set 0 of the next pass are offered; a clean pass of case ``second`` ends the run.
     - The outputs in each reset and the first transfer after it, PARAM at its reset value, STATUS LOADING with no loaded flag and no BIST result after each reset, ERRORS 0 after the reset that followed the error, BIST_FAIL 0 after the reset in BIST, STATUS RUNNING and DRAINING before the resets there, and the clean pass's priors.

   * - ``+test=bist_read``
     - Three STATUS reads with ``rc_out_ready`` held low over their responses.
       The first response's header is stalled on ``rc_out`` and its data beat waits in the skid entry when ``tst_bist_start`` rises; the stall ends 13 cycles later, in BIST.
       In a BIST by packet, a read whose header is stalled for at least 6 cycles, then a read whose data beat is stalled for 6 cycles after its header is transferred.
     - ``rc_out`` holds every stalled beat (the hold monitor of every run), the first read returns IDLE and the other two BIST, no data beat is taken while stalled, both runs end with STATUS BIST done.

Other lane counts
-----------------

The sign-off's bench stands ``woad_tpr`` once, with its ``LANES`` of 16.
Its coverage and mutants count only the code that 16 lanes switch on.
``scripts/bench_lanes`` runs the twelve runs of ``design.json`` on ``woad_tpr`` built with ``LANES`` 32 and 64, so the code of two lane groups a word and of one (among it the 8-cycle phase drain of ``tpr_seq``) is simulated there.

* It copies the bench into ``build/bench_lanes/lanes_N/`` with its one instance line of ``dut`` changed to set ``LANES``.
* Verilator builds the copy with the RTL files of ``design.json``, ``tb/models/fakeram7_256x256.v`` and ``tb/models/icg_behavioural.v``.
  The last is the function of the clock-gate cell, since the kit's model of that cell uses a UDP and timing checks that Verilator does not build.
* Each run starts from the project's root with ``+verilator+seed+1``, its plusargs and ``+period_ns=0.943``, and has 120 s.
* A run passes when it exits with 0, prints no ``BENCH FAIL``, ``%Error`` or failed assertion, and its last line other than Verilator's own is ``BENCH PASS``.
  Every ID read must show the ``LANES`` built, and at each count some run reads it.
* The script fails on a missing tool or file, a compile error, a run over its time, or a bench without exactly one instance line ``woad_tpr dut (``.

``make ci`` and ``make signoff`` run it.
On the current RTL all 24 runs pass, in 69 s with ``-j 8`` including the two builds.
The figures they print are those of the pipeline document, section Cycle budget:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``prior_latency_cycles``
     - ``iteration_cycles``
     - ``sector_cycles``
     - ``bist_cycles``
   * - 32
     - 1,048
     - 2,048
     - 2,048
     - 7,692
   * - 64
     - 543
     - 1,040
     - 2,048
     - 7,692

The sign-off fault ``tests/faults/drain_start.patch`` loads the drain count of ``tpr_seq`` in every cycle but the one that starts the drain.
At 64 lanes the drain then never ends, and ``bench_lanes`` fails at run ``main``: "pass 1: last prior beat not seen within 30000 cycles".
At 16 and 32 lanes the patch changes nothing, since they build no drain.

Failing BIST run
----------------

``tst_mode`` holds every macro's chip enable low, so a macro neither writes nor reads while it is high.
The run ``bist`` raises it from cycle R + 1,200 to cycle R + 1,360, where R is the transfer cycle of the BIST-start packet.
Operation k of the run reaches the macros a fixed few cycles after cycle R + k (``bist_cycles`` is 7,691 for 7,680 operations), so the window covers about operations 1,200 to 1,360.
That is the end of element 2 of the solid March C- (operations 768 to 1,279) and the start of element 3.

* The writes of D to the last rows in element 2 are lost, so those rows keep ~D from element 1.
* Reads lost in element 2 return the last word read, which is ~D, as expected.
* The first read of element 3 is r(255) expecting D.
  It returns ~D whether it is made or lost, so every macro fails there first.

``model/gen_cases.py`` runs the reference model's ``run_bist`` on a macro that loses every operation in the window and returns the last word read for a lost read, as fakeram7_256x256 holds ``rd_out`` while ``ce_in`` is low.
It writes the window and the expected registers to ``tests/cases/bist_window.hex``: BIST_FAIL 0x7_FFFF and, in BIST_RESULT0 to 3, the fail bit and first failing row 255 (0x1FF) in each of the 19 fields.
It also checks that sliding the window by up to 64 operations either way gives the same registers, so the result does not depend on the latency from the request to the first operation.
It does depend on the read word being held, which the interface does not state.

Review findings
---------------

.. list-table::
   :header-rows: 1

   * - Finding
     - Covered by
   * - DR-1, no drain between set 1 and the next set 0
     - ``iterations``: case ``adjacent3``, three iterations with adjacent offsets, compared bit for bit.
   * - DR-2, idle-bank clock gates defeat BIST and reset
     - ``bist``: BIST after a pass with n = 1 must end with every fail bit clear; the sign-off fault patch ``idle_bank_cell`` plants a stuck bit in bank 2's macros, and ``bist`` fails on it through ``tst_bist_fail``.
       ``reset`` covers the reset half: resets in BIST and in a pass, followed by a clean pass.
   * - DR-3, stores not locked during a pass or BIST
     - ``overlap`` (the next pass's syndromes and LLRs during RUNNING, DRAINING and BIST), ``errors`` (short LLR packet).
   * - DR-4, the next pass overwrites messages before the egress sends them
     - ``longstall``.
   * - DR-5, out-of-range parameters accepted
     - ``errors``: each word of ``params_bad.hex``, then a correct pass.
   * - DR-6, requests made while busy are lost
     - ``overlap`` (pin and packet during a pass, PARAM write during a pass), ``bist`` (pin during a pass, ``tst_bist_done`` falling).
   * - SR-1, a syndrome beat starts LOADING before the parameter write
     - ``overlap`` (PARAM write after the first syndrome beat) and ``reset`` (set 0 offered with the first beat after each reset, PARAM write after it).
   * - SR-2, the next pass's syndromes overwrite the current ones during LOADING
     - ``overlap``: pass 2's syndromes follow pass 1's pair at once.
   * - SR-3, BIST does not observe the functional registers at the macro
     - ``bist`` with the sign-off fault patches ``stuck_cell`` and ``alias_rows``.
   * - SR-4, a misplaced ``bm_tlast`` swaps the sets
     - ``errors``.
   * - SR-5, a slot stays loaded while its LLR packet is resent
     - ``overlap``: the syndromes complete halfway through a resent packet of slot 0, whose earlier data was complemented.

DR-7, DR-8 and DR-9 concern the power grid, the clock tree and the floorplan, and are checked on the layout, not by this bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured as
   * - ``prior_latency_cycles``
     - ``main``
     - Transfer cycle of the first payload beat of slot 0's prior packet minus the transfer cycle of the last beat of slot 2's LLR packet.
       Case ``main`` has one iteration, ``rc_out_ready`` is high, and the run checks that set 1's last beat was taken before the last LLR beat.
   * - ``sector_cycles``
     - ``main``
     - The largest, over the three LLR packets, of (transfer cycle of the last beat) - (transfer cycle of the first payload beat) + 1.
   * - ``iteration_cycles``
     - ``iterations``
     - (latency of ``adjacent3`` - latency of ``adjacent1``) / (iterations of ``adjacent3`` - 1), rounded, with the latencies measured as ``prior_latency_cycles``.
   * - ``bist_cycles``
     - ``bist``
     - The larger of two runs: first cycle with ``tst_bist_done`` high minus the first cycle with ``tst_bist_start`` high, and minus the transfer cycle of the BIST-start packet.

``signoff run signoff/woad_tpr.toml --only lock,design,bench,coverage,mutants,faults`` on the current RTL (16 lanes) gave these figures, with all twelve runs passing in 13.9 s of simulation (``rtl_simulation_s``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Measured
   * - ``prior_latency_cycles``
     - at most 2,080
     - 2,066
   * - ``sector_cycles``
     - at most 2,048
     - 2,048
   * - ``iteration_cycles``
     - recorded
     - 4,096
   * - ``bist_cycles``
     - at most 12,000
     - 7,692

Mutants and coverage
--------------------

``signoff run signoff/woad_tpr.toml --only coverage,mutants`` draws its mutants from the RTL.
A survivor gets a better test; the design is not changed to remove one.
On the current RTL the runs catch 30 of 30 mutants drawn over all modules and 18 of 20 in control logic, and cover 784 of 786 lines and 377 of 378 branches.
These tests answer earlier survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test
   * - ``tst_bist_fail`` set from ``|bist_fail`` stuck at 0
     - ``bist``: the failing BIST run.
   * - a constant bit of the BIST_RESULT2 address in the read decode
     - ``bist``: BIST_RESULT2 reads 0x3F_FFFF_FFFF_FFFF after the failing run, and no unmapped address returns data.
   * - saturation of the syndrome-set error counter
     - ``errors``: the three counters saturate together.

Two survivors are left, since no traffic at the ports changes an output with them:

* Bank 1, LLR[1] chip enable: ``l_here & l_request`` with ``l_here`` stuck at 1.
  The write enable and address are unchanged, so the mutant only adds a read of LLR[1] while bank 1 writes an LLR word into LLR[0].
  LLR words are written only in IDLE and LOADING, when no datapath read of the bank is in flight, and every datapath use of a read register follows a read of its own in RUNNING.
  The same change in all three banks, made on a copy of the RTL, passes every run.
  ``edges`` sends the LLR packets in the orders 2, 1, 0 and 1, 0, 2 in case a stray write were possible; it also passes with the mutant.
* Bank 2, the guard that holds an egress read while the datapath writes the same macro (``w_word[0] == e_word[0]``, inverted).
  The guard acts only when bank 2's egress reads meet its message writes.
  The prior packets leave in slot order, and slot 0's starts no earlier than the final set-1 phase, which lasts about half of ``iteration_cycles``.
  Slot 2's packet follows the 4,098 transfers of slots 0 and 1, so it starts about 3,000 cycles after the pass's last message write at the earliest.
  The egress would have to read slot 2's words that far ahead of sending them for the two to meet.
  The next pass writes no message before the last prior beat, since the engine leaves DRAINING only then.
  Stalls on ``rc_out_ready`` only delay the egress further.
  ``stalls`` with seeds 1 to 8 passes with the mutant.

In bank 0, whose prior packet trails the message writes, the guard does act.
The same inversion in all three banks, made on a copy of the RTL, fails ``+test=stalls +seed=2`` (4 prior beats of slot 0 differ) and passes ``+test=stalls +seed=1`` and seeds 3 to 24, so only rare stall patterns reach it.

Coverage leaves one item, the ``default`` arm of the engine-state case in ``tpr_cfg``.
The state register holds only the five codes of the interface after reset, so no input reaches it.

Four-state check
----------------

``scripts/xcheck`` runs ``tb/xcheck_tb.v`` under Icarus 13 (``iverilog -g2012``) on the RTL files of ``design.json``, ``tb/models/fakeram7_256x256.v`` and the kit's sequential cell models (``$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v``, for the clock-gate cell).
Every register and memory starts unknown.
The bench holds ``rst_n`` low for 8 cycles with every other input at 0 (``rc_out_ready`` at 1), then reads PARAM, writes it, reads it back and reads STATUS.
From the third cycle of the reset it checks with ``===`` that ``rc_in_ready``, ``bm_tready``, ``rc_out_valid``, ``tst_bist_done`` and ``tst_bist_fail`` are never X or Z, and after the reset also ``rc_out_last``, and ``rc_out_data`` while ``rc_out_valid`` is high.
It prints ``XCHECK PASS`` or ``XCHECK FAIL`` lines.
The script builds into ``build/xcheck/`` and exits non-zero on a failed check, a missing tool or file, a compile error, an Icarus older than 13, which leaves the clock-gate cell's delayed clock undriven, or a run without the PASS line.
``--rtl-dir DIR`` takes each RTL file from ``DIR`` where it holds one of the same name.

On the current RTL it passes for 86 cycles after reset.
With a copy of ``tpr_cfg.v`` whose reset of ``tst_bist_done`` is removed, it fails from the third cycle of the reset with ``tst_bist_done unknown``, and STATUS reads back with bit 16 unknown.

Readings of the interface
-------------------------

Where the Woad-TPR interface leaves a choice, the bench takes these readings.

* Reset: ready and valid outputs are registered, so they stay low through the second cycle after ``rst_n`` rises, and a beat already offered is taken in the third.
* ``tst_bist_done`` falls "in the cycle after a request is accepted", but acceptance is not visible at the ports.
  The bench allows 4 cycles from a rising ``tst_bist_start``, 8 from the transfer of a BIST-start packet in IDLE, and 10 from the end of the pass behind which a packet waited.
* A rising ``tst_bist_start`` in IDLE may show as a pending request (STATUS bit 12, state IDLE) for a few cycles before the state becomes BIST, so STATUS is read 16 cycles after the edge.
* Prior beats leave in RUNNING, since RUNNING lasts to the last issue cycle of the final iteration.
  STATUS is expected to show DRAINING only after 1,500 payload beats of slot 0.
* STATUS bit 8 (set 0 held) is not specified once the pair is loaded, so it is masked in RUNNING and DRAINING.
  The slots' loaded flags and bit 9 are expected set until the pass ends.
* A PARAM write is taken in LOADING, so a read channel that sends the next pass's PARAM write right behind the last LLR beat of a pass may change the pass it is loading, depending on internal latency.
  The bench offers the next pass's PARAM write only after STATUS has shown RUNNING, or during DRAINING.
* When a pass ends with a BIST-start packet waiting at its header and syndrome beats waiting at ``bm_t``, the interface does not say which is taken first.
  The RTL takes a syndrome beat, so the packet is latched and BIST runs after the next pass.
  The bench offers syndromes only once that BIST has started.
* A configuration read of the wrong length gets no response.
* ``tst_mode`` holds every macro's chip enable low, but the interface does not say what a read made then returns.
  The failing BIST run takes the macro model's behaviour, in which the read output keeps the last word read.

Limits
------

* Verilator has two-valued logic, so the known-output check only acts in a four-valued simulation such as ``scripts/xcheck``.
* The bench plants no memory fault itself; the sign-off fault patches do, and ``bist`` fails on each.
  Its only failing BIST run loses operations to ``tst_mode``, so every macro fails at the same row (255).
* The scan ports and ``tst_scan_en`` are not exercised, and ``tst_mode`` only during BIST.
* The sign-off's mutants are drawn at 16 lanes only.
  No mutant has been drawn in the code that only 32 or 64 lanes build; ``scripts/bench_lanes`` runs it, and one planted fault there (``drain_start``) fails the script.
  Line and branch coverage of that code has not been measured.
* The ingress takes a header-only packet every second cycle, so saturating the bad-packet and LLR length counters takes about 262,000 cycles of ``errors``.
