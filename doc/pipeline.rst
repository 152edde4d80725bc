Woad-TPR pipeline
=================

The check updates of Woad-TPR run as one pipeline through the sequencer ``tpr_seq``, the three slot banks ``tpr_bank``, the syndrome store ``tpr_syn``, the check-node array ``tpr_cnode`` and back to the banks.
The banks run in lock step.
The priors leave the banks over a narrow bus to ``tpr_egress`` at the west edge.
This document gives the stages, the cycle budget of a pass, the access schedule of every memory and the egress flow control.
Figures are for ``LANES`` = 32 unless stated.
``GROUPS`` = 64 / ``LANES`` lane groups make one 64-position word, so a word takes ``GROUPS`` issue cycles.

Issue
-----

``tpr_seq`` counts the phase, the iteration, the word c (0..511) and the group g (0..``GROUPS``-1) of every issue cycle.
It broadcasts a step from registers: valid, set, first (the first set-0 phase of the pass, whose messages are taken as 0), final (the last iteration), group, the word of each slot and the check word.
In the set-0 phase every slot reads word c and the check word is c.
In the set-1 phase slot f reads word (c + d_f - d_0) mod 512 and the check word is (c - d_0) mod 512, so slot 0 runs in its natural order.
The sequencer computes k (s_f - s_0) and -k s_0 modulo 512 by shift and add in the nine cycles after ``run_start``, long before the first set-1 issue.
Each bank registers the step once where it arrives, so every bank issues in the same cycle.
A bank of an inactive slot takes no step, so it makes no memory access and its gated registers stay closed.

Stages
------

Cycle t is the cycle in which a bank presents a read request to its collars (stage A).
A word is read once, in the cycle of its group 0, and its read register holds it for the ``GROUPS`` cycles of stage V.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Work, and the registers loaded at the end of the cycle
     - Cycle
   * - step
     - ``tpr_seq``
     - step broadcast on wires to the banks, bank step register
     - t-1
   * - A
     - ``tpr_bank``
     - read request, collar address and control registers
     - t
   * - macro
     - ``tpr_collar``
     - the macro reads
     - t+1
   * - R
     - ``tpr_collar``
     - read register
     - t+2
   * - V
     - ``tpr_bank``
     - group select of LLR and message, v2c = L + m, V register at the bank edge
     - t+3
   * - X1
     - ``tpr_cnode``
     - X1 register at the hub, wire only before it
     - t+4
   * - C1
     - ``tpr_cnode``
     - sign of each slot's c2v, and \|v2c\| - beta clipped to 0..7
     - t+5
   * - C2
     - ``tpr_cnode``
     - least of the other two slots, sign applied, c2v
     - t+6
   * - X2
     - ``tpr_bank``
     - X2 register at the bank edge, wire only before it
     - t+7
   * - W
     - ``tpr_bank``
     - the group is loaded into the write-data register of the set's own message collar; with the last group, the write request
     - t+8
   * - macro
     - ``tpr_collar``
     - the macro writes the word
     - t+9 of the last group

LLRs and messages are -7..+7, so v2c = L + m lies in -14..+14 and sat5 never acts.
The bank takes the message as 0 in the first set-0 phase and does not read the set-1 store there.
C1 and C2 compute the check rule of the Woad-TPR specification, section Iteration, in the equivalent form min over g of min(7, max(0, \|v_g\| - beta)), which clipping before the minimum allows because the clip is monotonic.
For three slots the least of the other two equals min1, or min2 for the slot that holds min1.
An inactive slot counts as 7 in C2 and its hard decision as 0 in C1, so one active slot gets magnitude 7 and the syndrome bit as its sign.

``tpr_syn`` registers the step twice, reads the syndrome row in cycle t+1, and selects the check word's 64-bit quarter and the lane group into its select register in cycle t+4.
The syndrome bits and the X1 register therefore reach C1 in the same cycle.
The syndrome macro is read once per word, every ``GROUPS`` cycles.

Drain
-----

The write request of a word leaves a bank 8 cycles after the issue of the word's last group (P = 8).
The first read of the next phase may touch any macro word, since slot f's set-1 reads start at word (d_f - d_0) mod 512.
Every phase change, the first one of a pass included, therefore leaves 8 cycles without issue.
The first read request of the next phase then leaves one cycle after the last write request, and the macro performs the write one edge before the read.
A shorter drain would let a read reach a word whose write is still in the pipeline.

Cycle budget
------------

The budget below counts from the transfer of the last LLR beat of a pass (cycle 0), with one iteration, the syndromes loaded earlier and ``rc_out_ready`` high.
It is the timeline of an RTL simulation of case ``main`` at ``LANES`` = 32.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - last beat in the bank's LLR input register, last LLR write request
     - 3
   * - ``llr_end`` from the ingress
     - 3
   * - ``run_start`` from the configuration
     - 4
   * - first issue (stage A) of the set-0 phase
     - 7
   * - set-0 phase, 1,024 issue cycles
     - 7 to 1,030
   * - drain, 8 cycles
     - 1,031 to 1,038
   * - first issue of the set-1 phase
     - 1,039
   * - write request of slot 0's word 0 of m1
     - 1,048
   * - egress read of slot 0's word 0 from m0 and m1
     - 1,049
   * - first prior beat in the bank's beat register
     - 1,054
   * - first beat in the egress input register
     - 1,055
   * - prior header on ``rc_out_data``
     - 1,057
   * - first prior payload beat transferred
     - 1,058

An iteration takes 1,024 + 8 + 1,024 + 8 = 2,064 cycles, so a pass of N iterations gives its first prior payload beat 1,058 + 2,064 (N - 1) cycles after its last LLR beat.
The bound of the requirements is 2,080 cycles for one iteration.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Issue cycles per phase
     - Iteration
     - First prior payload beat, one iteration
   * - 16
     - 2,048
     - 4,112
     - 2,084
   * - 32
     - 1,024
     - 2,064
     - 1,058
   * - 64
     - 512
     - 1,040
     - 545

Access schedule
---------------

Word w of a slot store lies in macro w[0], so the two macros of a store alternate word by word.
In a phase each store macro sees one datapath access every 2 x ``GROUPS`` cycles (every 4 cycles at 32 lanes).
The egress reads one word of m0 and m1 for every 4 beats, so at one beat a cycle each macro is read once every 8 cycles.

.. list-table::
   :header-rows: 1

   * - Store
     - LOADING
     - Set-0 phase
     - Set-1 phase
     - Drain and DRAINING
   * - LLR
     - ingress writes, one per 4 beats
     - read
     - read
     - none
   * - m0
     - none
     - group loads every cycle, one write per word
     - read; in the final iteration slot 0's egress reads
     - last writes of the set-0 phase; egress reads in DRAINING
   * - m1
     - none
     - read, except in the first iteration
     - group loads every cycle, one write per word; in the final iteration slot 0's egress reads
     - last writes of the set-1 phase; egress reads in DRAINING
   * - syndromes
     - port writes, one per 4 beats
     - read once per word
     - read once per word
     - none

In the BIST state the BIST controller owns every collar through ``bist_active``.

Prior egress
------------

The prior of every bit is sat4(m0 + m1), computed in the bank next to the read registers, 16 positions a cycle.
Slot 0's packet starts in the final iteration as soon as its word 0 of m1 is written, and trails the set-1 writes.
Slots 1 and 2 follow when every word of their set-1 phase is written, since they write in rotated order.

A bank reads word e of m0 and m1 in a cycle when all of these hold:

* it holds a word credit from the egress;
* the word is written: for slot 0, e is below the count of set-1 write requests of the final iteration; for slots 1 and 2, all 512 are written;
* at least 4 cycles have passed since its last egress read;
* its stage A is not working on a word in macro e[0], which keeps the read register that stage V is using unchanged;
* its stage W sends no write request to macro e[0] in that cycle.

The four beats of the word follow in the 4th to 7th cycle after the read.
The set-1 reads replace slot 0's m0 read register, so bank 0 holds its m0 word in a 256-bit register for the four beats.
The m1 read register is read by nothing else in the final set-1 phase, and after the phase no datapath read remains, so both read registers keep their word until the next egress read of the same macro, at least 8 cycles later.

Each bank sends its beats, in order, over its own bus of 64 data bits and a valid: the bank's beat register, one register in the egress for banks 0 and 1, and a second one half way for bank 2, which lies across the hub.
Credits go back as one bit per bank, through the same number of registers.

The egress keeps a buffer of 16 beats and a count of reserved places: the beats in the buffer and those credited but not yet arrived.
It grants one word credit a cycle to the slot being received while four places are free, so the buffer never overflows, however long ``rc_out_ready`` stays low.
A credit's round trip is about 15 cycles for bank 2, so 16 places keep the stream at one beat a cycle.
In simulation a prior packet of 2,049 beats takes 2,058 to 2,059 cycles from the end of the previous one, the difference being the credit round trip at the change of slot.
Slot f+1 gets credits only once all 2,048 beats of slot f have arrived, so two slots never interleave.

``rc_out_valid``, ``rc_out_data`` and ``rc_out_last`` are registers, loaded when empty or when their beat is transferred, so they hold while ``rc_out_ready`` is low.
Between packets the egress sends a waiting configuration response (header, then data) first, and otherwise the next prior header once that slot's first beat is in the buffer.
A response that arrives during a prior packet waits for its last beat.
``resp_taken`` pulses in the cycle the response's data beat is transferred, and ``drain_done`` in the cycle the last beat of the last active slot is transferred.

Collisions
----------

Every macro has one port, and each of its collars takes at most one request a cycle by construction:

* LLR stores: the ingress writes only in IDLE and LOADING and holds LLR headers in RUNNING, DRAINING and BIST.
  ``run_start`` comes one cycle after ``llr_end``, so the first datapath read reaches the macro 4 cycles after the last LLR write.
* Syndrome store: the port writes only until the syndromes are loaded, and the first syndrome read reaches the macro 5 cycles after the last write.
* Message stores: in a phase the datapath reads the other set's store and writes its own, and the drain separates the phases.
* Egress reads: the conditions above keep them off every cycle of a datapath request and off the read register in use.
* BIST: it runs only in the BIST state, which excludes a pass and loading, and the collar's multiplexers give it the macro while ``bist_active`` is high.

Clock gating
------------

Every datapath register of these units is behind a leaf ``tpr_icg`` driving at most 32 flops, with no gate above another.
The enable is the register's function OR ``bist_active`` OR ``rst``, and the test enable is ``tst_scan_en``.
The banks use their registered copy of ``bist_active``.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits at 32 lanes
     - Gates
     - Function enable
   * - bank LLR input data
     - 64
     - 2
     - an LLR beat for this slot
   * - bank V
     - 160
     - 5
     - stage V valid, active slot only
   * - bank X2
     - 128
     - 4
     - stage X2 valid, active slot only
   * - bank 0 m0 hold
     - 256
     - 8
     - egress read data arriving
   * - bank beat register
     - 64
     - 2
     - a prior beat being sent
   * - hub X1, C1, C2, each slot
     - 160, 128, 128
     - 5, 4, 4
     - the stage's valid and the slot active
   * - syndrome select
     - 32
     - 1
     - select valid
   * - egress bus stages
     - 4 x 64
     - 8
     - incoming valid
   * - egress buffer
     - 16 x 64
     - 32
     - a write to the entry
   * - egress output
     - 64
     - 2
     - the output register loads

Control registers (valids, counters, credits, states) are not gated and are reset.
Data registers are not reset.
