Woad-TPR pipeline
=================

The check updates of Woad-TPR run as one pipeline through the sequencer ``tpr_seq``, the three slot banks ``tpr_bank``, the syndrome store ``tpr_syn``, the check-node array ``tpr_cnode`` and back to the banks.
The banks run in lock step.
The priors leave the banks over a narrow bus to ``tpr_egress`` at the west edge.
This document gives the stages, the cycle budget of a pass, the access schedule of every memory and the egress flow control.
Figures are for ``LANES`` = 16, the block's value, unless stated.
``GROUPS`` = 64 / ``LANES`` lane groups make one 64-position word, so a word takes ``GROUPS`` issue cycles.

Issue
-----

``tpr_seq`` counts the phase, the iteration, the word c (0..511) and the group g (0..``GROUPS``-1) of every issue cycle.
It broadcasts a step from registers: valid, set, first (the first set-0 phase of the pass, whose messages are taken as 0), final (the last iteration), group, the word of each slot and the check word.
In the set-0 phase every slot reads word (c + b) mod 512 and the check word is the same, where b is the start word of the pass (see Phase changes).
In the set-1 phase slot f reads word (c + d_f - d_0) mod 512 and the check word is (c - d_0) mod 512, so slot 0 runs in its natural order.
The order of the checks within a phase does not change the function, because every check of a phase reads the messages as they stood at the start of the phase.
The sequencer registers k (s_f - s_0) and -k s_0 modulo 512 in every cycle, one multiplication each, and b in the cycle after.
The parameters are fixed for at least a whole LLR packet before ``run_start``, so both are settled long before the pass.
Between passes the counters rest at the pass's first issue, so the cycle of ``run_start`` is the first issue cycle of the sequencer.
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

Phase changes
-------------

The write request of a word leaves a bank 8 cycles after the issue of the word's last group (P = 8).
Let a phase issue its last group in cycle T.
Its word j places before its last word is then written at T + 8 - ``GROUPS`` x j, and if the next phase follows without a gap, its word k places after its first word is read at T + 1 + ``GROUPS`` x k.

* A read and a write meet in one cycle only when ``GROUPS`` x (j + k) = 7.
  That needs ``GROUPS`` = 1.
* A read reaches a word before its write only when the two are the same word and ``GROUPS`` x (j + k) < 8, so when the next phase of some slot starts at most 8 / ``GROUPS`` - 1 words before the slot's last word of the phase.

Set 1 starts slot f at word d_f - d_0 and ends it at word d_f - d_0 - 1.
Set 0 starts every slot at b and ends at b - 1.
Both changes are therefore safe when (b - (d_f - d_0)) mod 512 is neither 1 to 8 / ``GROUPS`` (set 0 to set 1) nor 512 - 8 / ``GROUPS`` to 511 (set 1 to set 0) for every slot.
The sequencer takes the first of 0, 128 and 256 that meets this for slots 1 and 2, whether active or not.
Slot 0 never excludes a candidate, since d_0 - d_0 = 0, and one slot excludes at most one, since the candidates lie 128 words apart and the window is at most 4 words either side.
So at 16 and 32 lanes the phases of a pass follow one another without a gap, and an iteration takes exactly 65,536 / ``LANES`` cycles.
The case of DR-1 (slot 1 at d_1 - d_0 = 1, set 1 to set 0) excludes b = 0, and b = 128 is taken.

With ``GROUPS`` = 1 (64 lanes) a read and a write of the same macro meet in one cycle for any b, depending on the parity of each slot's offset.
Every phase change within a pass then leaves 8 cycles without issue, and b is 0.
The first read request of the next phase leaves one cycle after the last write request, and the macro performs the write one edge before the read.

Cycle budget
------------

The budget below counts from the transfer of the last LLR beat of a pass (cycle 0), with one iteration, the syndromes loaded earlier and ``rc_out_ready`` high.
It is the timeline of an RTL simulation of case ``main`` at ``LANES`` = 16.
No event in it depends on the parameters, so it holds for every pass.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - last beat in the bank's LLR input register, last LLR write request
     - 3
   * - ``llr_end`` from the ingress
     - 3
   * - ``run_start`` from the configuration, first issue of the sequencer
     - 4
   * - first issue (stage A) of the set-0 phase
     - 6
   * - set-0 phase, 2,048 issue cycles
     - 6 to 2,053
   * - first issue of the set-1 phase
     - 2,054
   * - stage W of slot 0's word 0, group 0, whose prior beat is formed from X2
     - 2,062
   * - first prior beat in bank 0's beat register
     - 2,063
   * - first beat in the egress input register, prior header loaded
     - 2,064
   * - prior header transferred on ``rc_out_data``
     - 2,065
   * - first prior payload beat transferred
     - 2,066

At 32 and 64 lanes a lane group holds more than one beat, and slot 0's word 0 takes the path of every other word (see Prior egress).
At 32 lanes the write request of word 0 of m1 leaves in cycle 1,039, the egress reads the word in cycle 1,040, its first beat is in the beat register in cycle 1,045, and the first payload beat is transferred in cycle 1,048.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Issue cycles per phase
     - Iteration
     - First prior payload beat, one iteration
   * - 16
     - 2,048
     - 4,096
     - 2,066
   * - 32
     - 1,024
     - 2,048
     - 1,048
   * - 64
     - 512
     - 1,040
     - 543

A pass of N iterations gives its first prior payload beat one iteration, 4,096 cycles at 16 lanes, later for each iteration after the first.
The bound of the Woad-TPR specification is 2,080 cycles for one iteration.

Access schedule
---------------

Word w of a slot store lies in macro w[0], so the two macros of a store alternate word by word.
In a phase each store macro sees one datapath access every 2 x ``GROUPS`` cycles (every 8 cycles at 16 lanes).
The egress reads one word of m0 and m1 for every 4 beats, so at one beat a cycle each macro is read once every 8 cycles.

.. list-table::
   :header-rows: 1

   * - Store
     - LOADING
     - Set-0 phase
     - Set-1 phase
     - DRAINING
   * - LLR
     - ingress writes, one per 4 beats
     - read
     - read
     - none
   * - m0
     - none
     - group loads every cycle, one write per word
     - read; in the final iteration slot 0's egress reads
     - egress reads
   * - m1
     - none
     - read, except in the first iteration
     - group loads every cycle, one write per word; in the final iteration slot 0's egress reads
     - egress reads
   * - syndromes
     - port writes, one per 4 beats
     - read once per word
     - read once per word
     - none

In the BIST state the BIST controller owns every collar through ``bist_active``.

Prior egress
------------

The prior of every bit is sat4(m0 + m1), computed in the bank next to the read registers, 16 positions a cycle.
Slot 0's packet starts in the final set-1 phase and trails the set-1 writes.
Slots 1 and 2 follow when every word of their set-1 phase is written, since they write in rotated order.

At 16 lanes a lane group is one beat, and bank 0 forms the four beats of word 0 without reading the stores.
At stage V of word 0, group 0, in the final set-1 phase it copies the m0 word that stage V reads into its 256-bit m0 register.
At stage W of each group g of the word it forms beat g from that register and the new c2v in X2, and loads the beat register.
The word takes one of the four credits that the egress grants at ``run_start``, which bank 0 still holds then, and the egress reads start at word 1.
At 32 and 64 lanes word 0 is read like every other word.

A bank reads word e of m0 and m1 in a cycle when all of these hold:

* it holds a word credit from the egress;
* the word is written: for slot 0, e is below the count of set-1 write requests of the final iteration; for slots 1 and 2, all 512 are written;
* at least 4 cycles have passed since its last egress read;
* its stage A is not working on a word in macro e[0], which keeps the read register that stage V is using unchanged;
* its stage W sends no write request to macro e[0] in that cycle.

The four beats of the word follow in the 4th to 7th cycle after the read.
The set-1 reads replace slot 0's m0 read register, so bank 0 holds its m0 word in the 256-bit m0 register for the four beats.
The m1 read register is read by nothing else in the final set-1 phase, and after the phase no datapath read remains, so both read registers keep their word until the next egress read of the same macro, at least 8 cycles later.

Each bank sends its beats, in order, over its own bus of 64 data bits and a valid: the bank's beat register, one register in the egress for banks 0 and 1, and a second one half way for bank 2, which lies across the hub.
Credits go back as one bit per bank, through the same number of registers.

The egress keeps a buffer of 16 beats and a count of reserved places: the beats in the buffer and those credited but not yet arrived.
It grants one word credit a cycle to the slot being received while four places are free, so the buffer never overflows, however long ``rc_out_ready`` stays low.
A credit's round trip is about 15 cycles for bank 2, so 16 places keep the stream at one beat a cycle once the slot's words are written; slot 0's packet, which trails the set-1 writes, can pause (the interface document, Egress packets).
In simulation with ``rc_out_ready`` high, at 16 and 64 lanes, slot 1's packet of 2,049 beats ends 2,057 cycles after slot 0's, and slot 2's ends 2,059 cycles after slot 1's.
Slot f+1 gets credits only once all 2,048 beats of slot f have arrived, so two slots never interleave.

Between packets the egress sends a waiting configuration response (header, then data) first, and otherwise the next prior header once that slot's first beat is in the egress input register or the buffer.
A response that arrives during a prior packet waits for its last beat.

The output stage at the west edge has the output register (``rc_out_valid``, ``rc_out_data``, ``rc_out_last``) and one skid entry.
The output register loads when it is empty or its beat is transferred, so it holds while ``rc_out_ready`` is low.
A beat pushed while the output register holds an untaken beat goes to the skid entry, and the output register takes it from there.
The packet control, the buffer and the credits see only whether the skid entry is full, which is a register.
``rc_out_ready`` therefore reaches only the registers of the output stage and two pulse registers, through at most a few gates.
The pulse registers give ``resp_taken`` in the cycle after the response's data beat is transferred, and ``drain_done`` in the cycle after the last beat of the last active slot is transferred.
With ``rc_out_ready`` high the skid entry stays empty and a beat pushed in one cycle is on ``rc_out_data`` in the next, one beat a cycle.
After a stall the skid entry's beat goes out first and the next push follows it without a gap.

Collisions
----------

Every macro has one port, and each of its collars takes at most one request a cycle by construction:

* LLR stores: the ingress writes only in IDLE and LOADING and holds LLR headers in RUNNING, DRAINING and BIST.
  ``llr_end`` comes with the bank's last LLR write request and ``run_start`` one cycle later, and the first read request leaves the bank two cycles after ``run_start`` (the sequencer's and the bank's step registers).
  The first datapath read therefore reaches the macro 3 cycles after the last LLR write, whatever the words.
* Syndrome store: the port writes only until the syndromes are loaded, and the first syndrome read reaches the macro 4 cycles after the last write.
* Message stores: in a phase the datapath reads the other set's store and writes its own, and the start word or the 8-cycle gap separates the phases (see Phase changes).
* Egress reads: the conditions above keep them off every cycle of a datapath request and off the read register in use.
* BIST: it runs only in the BIST state, which excludes a pass and loading, and the collar's multiplexers give it the macro while ``bist_active`` is high.

Clock gating
------------

Every datapath register of these units is behind a leaf ``tpr_icg`` driving at most 32 flops, with no gate above another.
The enable is the register's function OR ``rst``, OR ``bist_active`` where the table says so; the test enable is ``tst_scan_en``.
``bist_active`` opens only gates whose registers hold nothing that is needed after or during a BIST run.
The egress output register and skid entry hold a configuration response, which is answered during BIST and must hold while ``rc_out_ready`` is low, so ``bist_active`` is not in their enables.
The banks use their registered copy of ``bist_active``.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits at 16 lanes
     - Gates
     - Function enable
     - ``bist_active``
   * - bank LLR input data
     - 64
     - 2
     - an LLR beat for this slot
     - yes
   * - bank V
     - 80
     - 3
     - stage V valid, active slot only
     - yes
   * - bank X2
     - 64
     - 2
     - stage X2 valid, active slot only
     - yes
   * - bank 0 m0 register
     - 256
     - 8
     - egress read data arriving, or stage V of word 0 in the final set-1 phase at 16 lanes
     - yes
   * - bank beat register
     - 64
     - 2
     - a prior beat being sent
     - yes
   * - hub X1, C1, C2, each slot
     - 80, 64, 64
     - 3, 2, 2
     - the stage's valid and the slot active
     - yes
   * - syndrome select
     - 16
     - 1
     - select valid
     - yes
   * - egress bus stages
     - 4 x 64
     - 8
     - incoming valid
     - yes
   * - egress buffer
     - 16 x 64
     - 32
     - a write to the entry
     - yes
   * - egress output register
     - 64
     - 2
     - the output register loads
     - no
   * - egress skid entry
     - 64
     - 2
     - a beat pushed while the output register holds an untaken beat
     - no

Control registers (valids, counters, credits, states) are not gated and are reset.
Data registers are not reset.
