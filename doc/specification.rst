Woad-TPR specification
======================

Woad-TPR recovers up to three failed 4-KiB sectors of a hard-disk track from the track's two parity sets.
It runs offset min-sum check updates over the failed sectors' 4-bit log-likelihood ratios (LLRs) and returns extrinsic priors for the read channel's next detection pass.
The block is ``woad_tpr``, flat in ASAP7, with one clock ``clk`` of 943 ps, about 50,000 standard cells and 19 fakeram7_256x256 macros.
Its ports, packets, registers and engine states are specified in the Woad-TPR interface document.

Function
--------

A track holds up to 64 sectors of 32,768 bits, with sector index s = 0..63, the two parity sectors included.
Bit p of a sector (p = 0..32,767) lies in word p / 64, at position p mod 64 of that word.

* Set-0 check i (i = 0..32,767) covers bit i of every sector.
* Set-1 check j covers bit (j + 64 k s) mod 32,768 of sector s, where k = 0..511 is configured.

The buffer manager sends, for each set, the 32,768-bit syndrome of the good sectors: at each check, the XOR of that check's bit in every sector that did not fail.
A pass has n = 1..3 failed sectors in slots f = 0..n-1, slot f holding sector s_f.
Slot f's set-1 offset is d_f = (k s_f) mod 512 words, so set-1 check j covers bit (j + 64 d_f) mod 32,768 of slot f.
Shifts are whole words, so a bit keeps its position within the word.

Numbers
~~~~~~~

* LLRs and messages are 4-bit two's complement, -7..+7; a positive value means that the bit is more likely 0.
  An input LLR of -8 is taken as -7.
* A variable-to-check value v is 5-bit two's complement, -15..+15.
* The hard decision of v is 1 when v < 0 and 0 otherwise; its magnitude is |v|.
* sat4(x) limits x to -7..+7, and sat5(x) to -15..+15.

Iteration
~~~~~~~~~

Each slot f has an LLR L_f[p] and two messages for each bit p: m0_f[p] from set 0 and m1_f[p] from set 1.
A pass runs ``iterations`` iterations (1..15), each a set-0 phase and then a set-1 phase.

For each check of a phase, let p_f be the bit of slot f that the check covers (p_f = i in the set-0 phase, p_f = (j + 64 d_f) mod 32,768 in the set-1 phase), and m_f the slot's message from the other set at that bit: m1_f[p_f] in the set-0 phase (0 in the first set-0 phase of a pass), m0_f[p_f] in the set-1 phase.
For every active slot:

#. v_f = sat5(L_f[p_f] + m_f).
#. The sign of c2v_f is the check's syndrome bit XOR the hard decisions of the other active slots.
#. With one active slot, the magnitude of c2v_f is 7.
   Otherwise it is min(7, max(0, M - beta)), where M is the least |v_g| over the other active slots g and beta = 0..3 is configured.
#. c2v_f is the magnitude with that sign (a negative sign with magnitude 0 gives 0).
   It becomes the slot's message of this set at bit p_f: m0_f[p_f] in the set-0 phase, m1_f[p_f] in the set-1 phase.

All checks of a phase read the messages as they stood at the start of the phase.
After the last iteration, the prior of bit p of slot f is sat4(m0_f[p] + m1_f[p]).
The prior is extrinsic: it leaves out the slot's own LLR.

The Python model in ``model/`` is the bit-accurate reference of a pass and of BIST.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Place
     - Function
   * - ``tpr_reset``
     - 1
     - west strip
     - registers ``rst_n`` and spreads the active-high internal reset through a two-stage register tree
   * - ``tpr_ingress``
     - 1
     - west strip
     - two-beat input buffer, packet decode, LLR saturation and beat broadcast, length checks
   * - ``tpr_bm_rx``
     - 1
     - hub, north
     - syndrome port, set tracking with ``bm_tuser``
   * - ``tpr_cfg``
     - 1
     - west strip
     - engine state machine, registers, loaded flags, error counters, BIST request latch and results, configuration responses
   * - ``tpr_seq``
     - 1
     - hub
     - phase, word and group counts, per-slot offsets, drains, iteration count, egress start
   * - ``tpr_bank``
     - 3
     - banks 0 to 2
     - six collared macros of one slot, step decode and address generation, group select, v2c, write gather
   * - ``tpr_syn``
     - 1
     - hub, north
     - the syndrome macro and its collar, syndrome word select
   * - ``tpr_cnode``
     - 1
     - hub
     - LANES check nodes, each one check across the three slots per cycle
   * - ``tpr_egress``
     - 1
     - west strip
     - prior packets and configuration responses, whole-packet arbitration
   * - ``tpr_bist``
     - 1
     - hub, south
     - March C- and address-decoder sequence, operation broadcast
   * - ``tpr_collar``
     - 19
     - at each macro's pins
     - the macro's input registers with the BIST multiplexers in front, read register, compare, fail bit and first failing row
   * - ``tpr_sram``
     - 19
     - in each collar
     - wrapper of fakeram7_256x256
   * - ``tpr_icg``
     - many
     - at the leaves
     - wrapper of the kit's clock-gate cell

The parameter ``LANES`` (16, 32 or 64) of ``woad_tpr`` sets the check nodes, and ``GROUPS`` = 64 / ``LANES`` lane groups make one word.
A phase takes 32,768 / ``LANES`` issue cycles.
``LANES`` is 16, the value whose first synthesis came nearest the planned 50,000 cells (63,003 cells, against 69,596 at 32 and 81,706 at 64).
At 16 lanes an iteration takes 4,096 cycles and the prior latency is 2,066 cycles.

Internal reset
~~~~~~~~~~~~~~

``tpr_reset`` registers ``~rst_n`` once (``rst_root``), then copies it into one register for each unit (``rst`` of that unit).
Every unit takes an active-high synchronous ``rst``.
Control registers are reset; data registers are not.
Every clock-gate enable includes ``rst``, so gated registers see the reset.

Collar
~~~~~~

The collar holds every register at its macro's pins.
Its BIST multiplexers sit in front of those registers, so both the functional and the BIST path reach the macro through the same registers and wires, and no functional stage is added.
BIST compares the read register, so the macro's read data path to the datapath is tested by BIST too.

A functional access is requested one cycle before the macro performs it:

* cycle t: ``func_ce``, ``func_we``, ``func_addr`` presented; the last write-data group loaded in the same cycle;
* end of cycle t: the address, control and write-data registers capture;
* end of cycle t+1: the macro reads or writes;
* end of cycle t+2: the read register captures ``rd_out``;
* cycle t+3: ``rd_data`` holds the word, and keeps it until the next read.

The write-data register is loaded in ``GROUPS`` groups of 256 / ``GROUPS`` bits (4 x ``LANES`` bits for a message store, 64 bits for an LLR or syndrome store), so it is the write gather of its store.
In ``tst_mode`` the macro's ``ce_in`` is held low.

Collar ports (``GROUPS`` is a parameter, 1, 2 or 4; ``GW`` = 256 / ``GROUPS``):

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``, ``tst_mode``, ``tst_scan_en``
     - in
     - 1
     - clock, reset, test mode, clock-gate test enable
   * - ``func_ce``, ``func_we``
     - in
     - 1
     - functional access request for the next edge
   * - ``func_addr``
     - in
     - 8
     - row
   * - ``func_wd_load``
     - in
     - GROUPS
     - load enable of each write-data group
   * - ``func_wd_group``
     - in
     - GW
     - write data for the groups being loaded
   * - ``bist_active``
     - in
     - 1
     - BIST owns the macro
   * - ``bist_clear``
     - in
     - 1
     - clears fail bit and first failing row (start of BIST)
   * - ``bist_valid``, ``bist_we``
     - in
     - 1
     - a BIST operation in this cycle, and whether it writes
   * - ``bist_row``
     - in
     - 8
     - row of the operation
   * - ``bist_invert``, ``bist_checker``
     - in
     - 1
     - data: bit j of row a is bist_invert XOR (bist_checker AND (a[0] XOR j[0]))
   * - ``rd_data``
     - out
     - 256
     - read register
   * - ``bist_fail``
     - out
     - 1
     - sticky fail bit
   * - ``bist_first_row``
     - out
     - 8
     - row of the first failing read

The collar delays each BIST read's row and data selection by three cycles and compares ``rd_data`` with the expected word in cycle t+3.
A BIST run is complete four cycles after its last operation.

BIST broadcast
~~~~~~~~~~~~~~

``tpr_bist`` drives ``bist_active``, ``bist_clear``, ``bist_valid``, ``bist_we``, ``bist_row``, ``bist_invert`` and ``bist_checker`` from registers.
Each ``tpr_bank`` and ``tpr_syn`` registers the broadcast once before its collars, so every collar sees an operation in the same cycle.
``tpr_bist`` ports: ``clk``, ``rst``, ``start`` (pulse from ``tpr_cfg``), the broadcast outputs, ``busy`` and ``done`` (a one-cycle pulse when the last compare has been made).

Ingress, syndrome port and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tpr_ingress`` to the banks, registered, one beat a cycle:

* ``llr_valid``, ``llr_slot[1:0]``, ``llr_beat[10:0]``, ``llr_data[63:0]`` (saturated to -7..+7).
  Beat b goes to word b[10:2] (macro b[2], row b[10:3]), group b[1:0] of the LLR store of bank ``llr_slot``.

``tpr_ingress`` to ``tpr_cfg``, one-cycle pulses:

* ``llr_start`` with ``llr_start_slot[1:0]``: the header of an LLR packet for an active slot is taken;
* ``llr_end`` with ``llr_end_slot[1:0]`` and ``llr_end_ok``: that packet's last beat is taken, after its last word has been handed to the bank, and whether its length was 2,049 beats;
* ``cfg_wr_valid`` with ``cfg_wr_addr[7:0]`` and ``cfg_wr_data[63:0]``: a configuration write of the right length;
* ``cfg_rd_valid`` with ``cfg_rd_addr[7:0]``: a configuration read of the right length;
* ``bist_request``: a BIST-start packet of the right length;
* ``err_bad_packet``: a packet of unknown type or wrong length, or an LLR packet of an inactive slot;
* ``err_llr_length``: an LLR packet of an active slot with the wrong length.

``tpr_cfg`` to ``tpr_ingress``: ``state[2:0]``, ``param_n[1:0]``, ``bist_pending`` and ``resp_busy`` (a response is waiting to go out).
The ingress holds an LLR header, a configuration write and a BIST-start packet while ``state`` is RUNNING, DRAINING or BIST, or while ``state`` is IDLE and ``bist_pending`` is high.
It holds a configuration read while ``resp_busy`` is high.

``tpr_bm_rx`` to ``tpr_syn``, registered: ``syn_valid``, ``syn_beat[9:0]`` (bit 9 the set, bits 8:0 the beat in the set), ``syn_data[63:0]``.
Beat q of set t goes to row 128 t + q[8:2], group q[1:0].
``tpr_bm_rx`` to ``tpr_cfg``: ``syn_first`` (pulse, a beat was taken), ``syn_held0`` and ``syn_loaded`` (levels), ``err_syn`` (pulse).
``tpr_cfg`` to ``tpr_bm_rx``: ``bm_enable`` (level: IDLE without a pending BIST request, or LOADING) and ``syn_clear`` (pulse at the end of a pass and at the start of BIST).

``tpr_cfg`` to ``tpr_seq``: ``run_start`` (pulse, LOADING to RUNNING) and the parameters ``param_n``, ``param_iterations``, ``param_beta``, ``param_k``, ``param_s0``, ``param_s1``, ``param_s2``, stable from ``run_start`` to the end of the pass.
``tpr_seq`` to ``tpr_cfg``: ``run_done`` (pulse after the final issue cycle).
``tpr_egress`` to ``tpr_cfg``: ``drain_done`` (a registered pulse in the cycle after the last prior beat of the last active slot).
``tpr_cfg`` to ``tpr_egress``: ``resp_valid``, ``resp_header[63:0]``, ``resp_data[63:0]``; ``tpr_egress`` answers ``resp_taken`` (a registered pulse in the cycle after the response's last beat is transferred).
``tpr_cfg`` to ``tpr_bist``: ``bist_start`` (pulse, IDLE to BIST).
The banks and ``tpr_syn`` return each collar's ``bist_fail`` and ``bist_first_row`` to ``tpr_cfg``, numbered as in the interface document.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macros per slot
     - Read in
     - Written in
   * - LLR
     - 2
     - both phases
     - ingress
   * - set-0 messages (m0)
     - 2
     - set-1 phase, egress
     - set-0 phase
   * - set-1 messages (m1)
     - 2
     - set-0 phase (not in the first iteration), egress
     - set-1 phase
   * - syndromes, one for all slots
     - 1
     - both phases
     - syndrome port

Word w of a slot store lies in macro w[0], row w[8:1].
Bit position j of a word (j = 0..63) occupies bits 4j+3:4j of the macro word.
The syndrome macro's row r < 128 holds set-0 checks 256 r to 256 r + 255, check 256 r + c at bit c; row 128 + r holds set 1 alike.
The macros have no write mask, so every write is a whole word.
