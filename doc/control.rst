Woad-TPR control units
======================

The control side of ``woad_tpr`` has four units in the west strip and the north hub.
``tpr_reset`` spreads the reset, ``tpr_ingress`` takes the read channel's packets, ``tpr_bm_rx`` takes the buffer manager's syndromes, and ``tpr_cfg`` holds the engine state machine, the configuration registers and the BIST request.
Their ports are those of the Woad-TPR specification, section Ingress, syndrome port and configuration, plus ``clk`` and an active-high synchronous ``rst``.
``tpr_ingress`` and ``tpr_cfg`` also take ``tst_scan_en`` as the test enable of their clock gates.
What is seen at the block's ports is specified in the Woad-TPR interface document, and this document only describes how these units meet it.

Cycles are counted as follows.
Cycle t of ``tpr_ingress`` is the cycle in which a beat is taken from its input buffer.
A register written at the end of cycle t shows its new value in cycle t+1.

Reset tree
----------

``tpr_reset`` registers ``~rst_n`` once into ``rst_root`` and copies ``rst_root`` into ``COPIES`` registers (``rst_out``, 12 by default), one for each unit.
Neither stage has a reset of its own.
The copies carry a ``keep`` attribute, because synthesis otherwise merges registers that have the same input.

If ``rst_n`` is low from cycle r, every unit's ``rst`` is high from cycle r+2, and the units' registers hold their reset values from cycle r+3.
If ``rst_n`` is high again from cycle s, ``rst`` is low from cycle s+2, and ``rc_in_ready`` and ``bm_tready`` can be high from cycle s+3.

The control units are cleared by a single cycle of ``rst``, so they need ``rst_n`` low for one cycle.
The least reset length of the block, 8 cycles, is set by the interface document for the rest of the block.
A beat taken in cycles r to r+2 is lost with the rest of the control state.
Its LLR beat may already have been written to an LLR store, whose contents reset does not clear.
``tst_bist_start`` is sampled in every cycle, reset or not, so a rising edge that falls inside the reset is not seen as a request.

Registers without reset hold data only: the input buffer, the LLR and syndrome broadcast data, the response, the slot of a pending LLR end, the registered syndrome beat and the BIST pin samples.
Each of them is qualified by a reset register (a fill count or a valid bit) before it is used.

Ingress
-------

Input buffer
~~~~~~~~~~~~

The input buffer has two entries with a write pointer, a read pointer and a fill count.
``rc_in_ready`` is a register, high in the next cycle when the buffer will hold fewer than two beats.
In every cycle that ``rc_in_ready`` is high, the entry under the write pointer loads ``rc_in_data`` and ``rc_in_last``, whether a beat is offered or not.
The write pointer moves only when a beat is transferred.
This keeps the port inputs out of the clock-gate enables.
The 64 data bits of each entry sit behind two ``tpr_icg`` gates of 32 flops.

The decoder works on the entry under the read pointer (the head) and can look at the other entry (the second beat).
It takes one beat a cycle, or two for a configuration write.
While it takes a beat in every cycle, the buffer holds at most one beat and ``rc_in_ready`` stays high, so a sector streams at one beat per cycle.
When the decoder holds a header, the buffer fills with the header and the next beat, and ``rc_in_ready`` falls.

Decision
~~~~~~~~

A header is judged in the cycle it is at the head, from the head, the second beat and the inputs ``state``, ``param_n``, ``bist_pending`` and ``resp_busy``, which are registers of ``tpr_cfg``.
The pulses ``llr_start``, ``cfg_wr_valid``, ``cfg_rd_valid``, ``bist_request`` and ``err_bad_packet`` are combinational outputs in that cycle.
``tpr_cfg`` therefore sees each packet in the same cycle in which the ingress read the state, and a packet can never be taken in one state and applied in another.

A configuration write is taken only when its header and payload are both in the buffer, and both leave it in one cycle with ``cfg_wr_valid``.
If the beat after the header is not the last, the write is of the wrong length and is discarded to its last beat.

.. list-table::
   :header-rows: 1

   * - Header type
     - Held while
     - Taken when the header is the last beat
     - Taken when more beats follow
   * - 0x01 LLR, active slot
     - LLR hold, or the same slot's end pending
     - ``llr_start``, then a length error
     - ``llr_start``, then the payload
   * - 0x01 LLR, inactive slot
     - LLR hold, or the same slot's end pending
     - ``err_bad_packet``
     - discarded, ``err_bad_packet`` at the last beat
   * - 0x02 write
     - LLR hold, or an LLR end pending, or the payload not yet in the buffer
     - ``err_bad_packet``
     - ``cfg_wr_valid`` if the payload is the last beat, else discarded
   * - 0x03 read
     - ``resp_busy``, or an LLR end pending
     - ``cfg_rd_valid``
     - discarded, ``err_bad_packet`` at the last beat
   * - 0x04 BIST start
     - LLR hold, or an LLR end pending
     - ``bist_request``
     - discarded, ``err_bad_packet`` at the last beat
   * - any other
     - an LLR end pending
     - ``err_bad_packet``
     - discarded, ``err_bad_packet`` at the last beat

The LLR hold is ``state`` RUNNING, DRAINING or BIST, or ``state`` IDLE with ``bist_pending`` high.
The slot of an LLR header is judged against ``param_n`` when the header is taken.
Held types are held by their header type alone, so a write or BIST-start packet of the wrong length also waits in RUNNING, DRAINING and BIST, and is counted when it proceeds.
A packet of unknown type is never held by the engine state.

LLR stream
~~~~~~~~~~

After ``llr_start`` the decoder takes a payload beat in every cycle in which one is at the head.
A beat taken in cycle t appears on the broadcast in cycle t+1 with ``llr_valid``, ``llr_slot``, ``llr_beat`` (the beat's index) and ``llr_data``, in which every nibble 0x8 (-8) is replaced by 0x9 (-7).
Payload beats beyond the 2,048th are taken but not broadcast, so an overlong packet never writes outside its own slot's words.

The packet's last beat, taken in cycle p, is on the broadcast in cycle p+1.
``llr_end``, ``llr_end_slot`` and ``llr_end_ok`` are registers, high in cycle p+2, and ``err_llr_length`` is ``llr_end`` with ``llr_end_ok`` low.
A header-only LLR packet of an active slot gives ``llr_start`` in cycle p and ``llr_end`` with ``llr_end_ok`` low in cycle p+2.

While an end is pending (cycles p+1 and p+2), every header waits except an LLR header of another slot.
A read then sees the slot's loaded flag and the length count already updated, and a write of PARAM or ERRORS comes after the end that it clears.
An LLR header of another slot goes ahead, so back-to-back sectors of different slots stream without a gap.
An LLR header of the same slot waits, so that its ``llr_start`` can never be followed by the end of the slot's previous packet.

Syndrome port
-------------

``tpr_bm_rx`` registers each taken beat (taken, ``bm_tlast``, ``bm_tuser``) and updates the set tracking from that register one cycle later.
The next beat at the port is judged against the tracking state with the registered beat already counted in.
The port inputs therefore reach only a few gates before a register.

The tracking state is the beat count in the set (0 to 511, and an overflow flag for more than 512 beats), the first beat's ``bm_tuser``, a flag that ``bm_tuser`` has changed, the held set 0 (``syn_held0``) and the loaded pair (``syn_loaded``).
A set is judged at its last beat:

.. list-table::
   :header-rows: 1

   * - Set at ``bm_tlast``
     - Outcome
   * - 512 beats, ``bm_tuser`` 0 throughout
     - set 0 held, replacing any held set 0
   * - 512 beats, ``bm_tuser`` 1 throughout, set 0 held
     - syndromes loaded
   * - 512 beats, ``bm_tuser`` 1 throughout, no set 0 held
     - ``err_syn``, nothing held
   * - any other length, or ``bm_tuser`` changing
     - ``err_syn``, held set 0 cleared

``syn_held0`` stays high once the pair is loaded, because set 0 is still held in the syndrome store.
``syn_held0``, ``syn_loaded`` and ``err_syn`` change two cycles after the set's last beat is taken.
``syn_first`` is high in the cycle after every taken beat.

``bm_tready`` is a register.
It is high when ``bm_enable`` allows it and the syndromes are not loaded.
The beat that completes the pair is recognised at the port, so ``bm_tready`` is low from the next cycle.
``syn_clear`` clears the tracking state, and ``bm_tready`` rises again in the cycle after it when ``bm_enable`` allows.

Beat q of a set is broadcast in the cycle after it is taken with ``syn_valid``, ``syn_beat`` (``bm_tuser`` of that beat, then q) and ``syn_data``.
Beats after the 512th of a set are taken and not broadcast.
Every beat of a bad set that is broadcast has been written to the syndrome store, which is harmless because the set is never used.

Configuration unit
------------------

Engine state machine
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Next state
     - Condition, in priority order
   * - IDLE
     - 0
     - BIST
     - a request pending, ``syn_first`` low and ``bist_busy`` low
   * -
     -
     - LOADING
     - ``llr_start`` or ``syn_first``
   * - LOADING
     - 1
     - RUNNING
     - ``syn_loaded`` and every active slot's flag set, including this cycle's ``llr_start`` and ``llr_end``
   * - RUNNING
     - 2
     - DRAINING
     - ``run_done``
   * - DRAINING
     - 3
     - IDLE
     - ``drain_done``
   * - BIST
     - 4
     - IDLE
     - one cycle after ``bist_done``

``run_start``, ``pass_end`` and ``bist_start`` are registers, high in the first cycle of RUNNING, IDLE after DRAINING, and BIST.
``drain_done`` and ``resp_taken`` are registers of ``tpr_egress``, high in the cycle after the transfer of the pass's last prior beat and of a response's data beat.
``rc_out_ready`` therefore stays in the egress, and the engine leaves DRAINING and ``resp_valid`` falls one cycle after the transfer.
An LLR packet in progress has cleared its own slot's flag at its header, so the condition for RUNNING also means that no LLR packet is in progress.
A PARAM write that is taken clears every slot flag in the same cycle, so a pass never starts with a parameter write in flight.
The parameters therefore stay fixed from ``run_start`` to the end of the pass, because the ingress holds writes outside IDLE and LOADING.

In IDLE a pending request wins over a syndrome beat taken in an earlier cycle only when ``syn_first`` is low.
``bm_tready`` is already low in the cycle in which the request becomes pending (see below), so the last beat that can have been taken shows as ``syn_first`` in that cycle.
The ingress holds LLR headers in IDLE while a request is pending, so ``llr_start`` cannot meet a pending request there.

Loaded flags
~~~~~~~~~~~~

Each slot has a loaded flag.
``llr_start`` clears the slot's flag, ``llr_end`` with ``llr_end_ok`` sets it, and a PARAM write that is taken or the end of a pass (``drain_done``) clears all three.
The syndromes' flags live in ``tpr_bm_rx``.
``syn_clear`` is a combinational pulse in the cycle of ``drain_done`` in DRAINING and in the cycle of the move from IDLE to BIST.

``bm_enable`` is the level for the next cycle, which ``tpr_bm_rx`` registers into ``bm_tready``.
It is high when the next state is LOADING, or IDLE without a pending request, so ``bm_tready`` is low in every cycle in which a request is pending in IDLE.
It stays high from LOADING into RUNNING, where ``syn_loaded`` already holds ``bm_tready`` low, and this keeps the parameter checks out of the path to the north hub.

BIST request and results
~~~~~~~~~~~~~~~~~~~~~~~~

``tst_bist_start`` is registered twice, and a rising edge is a high sample following a low one in the second and third registers.
The first register has no other load, so that it can be placed at the pin on the south edge, and only the register-to-register path crosses to the west strip.
A request is that edge or ``bist_request``.
A request sets ``bist_pending`` and clears ``tst_bist_done`` and ``tst_bist_fail`` at the end of its cycle.
``bist_pending`` is cleared by the move from IDLE to BIST.
A request in the cycle of that move keeps ``bist_pending`` set, and counts as a request during the run.

``tpr_bist``'s ``done`` pulse is registered once, and the collars' ``bist_fail`` and ``bist_first_row`` are taken in that next cycle, when the last compare has reached them.
The results are latched into 19 fields of 9 bits (fail bit, then first failing row), behind seven ``tpr_icg`` gates that open only then and during reset.
The same cycle sets ``tst_bist_done``, and ``tst_bist_fail`` when any fail bit is set, unless a request arrived during the run.
A request during a run keeps ``tst_bist_done`` low, and the next run starts after one cycle in IDLE.
The results stay latched until the next run ends or a reset.

If ``tst_bist_start`` rises in cycle r in IDLE, ``tst_bist_done`` is low from cycle r+3, the engine is in BIST from cycle r+4, and ``tst_bist_done`` rises 2 cycles after ``tpr_bist``'s ``done`` pulse.

Registers
~~~~~~~~~

Writes are applied in the cycle of ``cfg_wr_valid``.
A write is bad, counted and ignored when its address is not PARAM or ERRORS, or when it is a PARAM write with n = 0, iterations = 0 or two equal sector indices among the active slots.
A read of an address outside the map is answered with data zero and the error bit, and is counted.

Each error counter saturates at 0xFFFF.
A write of ERRORS clears the three counters, and an increment in the same cycle (only ``err_syn`` can coincide) is counted after the clear.

A read loads the response register in the cycle of ``cfg_rd_valid``, so the response is a snapshot of that cycle.
``resp_valid`` stays high until ``resp_taken``, and ``resp_busy`` is ``resp_valid``.
The 64 data bits sit behind two ``tpr_icg`` gates; the address and error bit are ordinary enabled flops.
The upper bits of ``resp_header`` are the constant type 0x83.

Ambiguities settled here
------------------------

The interface document leaves these points open, and the units settle them as follows.

* A request that arrives during a BIST run keeps ``tst_bist_done`` low at the end of that run, and the latched request runs next.
* BIST results read during a run are those of the previous run.
* ``syn_held0`` stays set when the pair is loaded.
* A write or BIST-start packet of the wrong length waits at its header where a correct one would wait.
* A configuration read waits at its header behind any held packet in the buffer, because packets are taken in order.
