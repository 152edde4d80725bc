Woad-TPR interface
==================

This document specifies what is seen at the ports and registers of ``woad_tpr``.
It is complete enough to verify the block from.
The function behind it (number formats, check updates, priors) is specified in the Woad-TPR specification, sections Function and Numbers.

Clock and reset
---------------

``woad_tpr`` has one clock, ``clk``, active on its rising edge.
Every port is synchronous to ``clk``.
Input and output delays count from the mean clock arrival at the block's registers.

``rst_n`` is a synchronous, active-low reset.
It is registered at the west edge and spread by a two-stage register tree, so the internal reset is asserted two cycles after ``rst_n`` falls and released two cycles after it rises.

* The least reset length is 8 cycles of ``clk`` with ``rst_n`` low.
  This covers the register tree, the longest pipeline that a reset must flush, and the clock-gate enables, which are forced open while the internal reset is asserted.
* ``rc_in_ready``, ``bm_tready``, ``rc_out_valid``, ``tst_bist_done`` and ``tst_bist_fail`` are low from the third cycle after ``rst_n`` falls until the internal reset is released.
  A beat offered in the first two cycles after ``rst_n`` falls may be taken and is then discarded.
* No port accepts a transfer while the logic behind it is in reset.
  The first transfer after reset can be accepted in the third cycle after ``rst_n`` rises.
* Reset clears every register of the control path: engine state, loaded flags, parameters (to their reset values), error counters, BIST results and any latched BIST request.
  The contents of the 19 memories are not cleared.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - west
     - synchronous reset, active low
   * - ``rc_in_valid``
     - in
     - 1
     - west
     - read channel beat valid
   * - ``rc_in_ready``
     - out
     - 1
     - west
     - ingress can take a beat
   * - ``rc_in_data``
     - in
     - 64
     - west
     - read channel beat
   * - ``rc_in_last``
     - in
     - 1
     - west
     - last beat of a packet
   * - ``rc_out_valid``
     - out
     - 1
     - west
     - egress beat valid
   * - ``rc_out_ready``
     - in
     - 1
     - west
     - read channel takes the egress beat
   * - ``rc_out_data``
     - out
     - 64
     - west
     - egress beat
   * - ``rc_out_last``
     - out
     - 1
     - west
     - last beat of an egress packet
   * - ``bm_tvalid``
     - in
     - 1
     - north
     - AXI4-Stream valid
   * - ``bm_tready``
     - out
     - 1
     - north
     - AXI4-Stream ready
   * - ``bm_tdata``
     - in
     - 64
     - north
     - syndrome beat
   * - ``bm_tlast``
     - in
     - 1
     - north
     - last beat of a syndrome set
   * - ``bm_tuser``
     - in
     - 1
     - north
     - syndrome set number, 0 or 1
   * - ``tst_mode``
     - in
     - 1
     - south
     - test mode; holds every macro's chip enable low
   * - ``tst_scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``tst_scan_in``
     - in
     - 16
     - south
     - scan chain inputs
   * - ``tst_scan_out``
     - out
     - 16
     - south
     - scan chain outputs (tied low in the RTL, rewired in layout)
   * - ``tst_bist_start``
     - in
     - 1
     - south
     - BIST request on a rising edge
   * - ``tst_bist_done``
     - out
     - 1
     - south
     - BIST results valid
   * - ``tst_bist_fail``
     - out
     - 1
     - south
     - some macro failed BIST

Handshakes
----------

``rc_in``, ``rc_out`` and ``bm_t`` are valid/ready ports.
A beat is transferred in a cycle in which valid and ready are both high.
A source that raises valid holds its beat unchanged until the beat is transferred.
The block follows this rule on ``rc_out``.
The block's ready outputs are registered and do not depend on the valid inputs in the same cycle.

The ingress has a two-beat input buffer.
A packet that must wait (see Engine states) is held with at most its header and first payload beat taken, and ``rc_in_ready`` stays low until the packet can proceed.
Nothing is dropped.
Once the payload of an LLR packet is being written, ``rc_in_ready`` stays high to the packet's last beat, so a sector streams at one beat per cycle.

Ingress packets
---------------

A packet is a header beat followed by its payload.
``rc_in_last`` marks the last beat, which is the header itself for a packet with no payload.

.. list-table::
   :header-rows: 1

   * - Type (header bits 63:56)
     - Packet
     - Header fields
     - Payload
   * - 0x01
     - LLRs of slot f
     - bits 1:0 = f
     - 2,048 beats
   * - 0x02
     - configuration write
     - bits 7:0 = register address
     - 1 beat, the register's new value
   * - 0x03
     - configuration read
     - bits 7:0 = register address
     - none
   * - 0x04
     - BIST start
     - none
     - none

Header bits not listed are reserved.
They are ignored on input and written as zero on output.

LLR beat b (b = 0..2047) of slot f carries the LLRs of bits 16b to 16b+15 of the slot's sector.
The LLR of bit 16b+i is in ``rc_in_data[4i+3:4i]``, as 4-bit two's complement.
The value -8 is taken as -7.

A bad packet is consumed to its last beat, changes nothing, and increments the bad-packet counter.
A packet is bad when:

* its type is not in the table;
* it is an LLR packet for a slot f with f >= n, the active slot count;
* it is a configuration write or read of a register that the map does not have, or a write of a read-only register;
* it is a parameter write with an out-of-range value (see PARAM);
* it is a configuration write, read or BIST start whose length differs from the table's.

An LLR packet of an active slot whose length is not 2,049 beats is consumed to its last beat, leaves the slot not loaded, and increments the LLR length-error counter.
Its beats may already have been written to the slot's LLR store.

A configuration read of an unmapped address is answered, with data zero and the error flag set in the response header, and also counts as a bad packet.

Egress packets
--------------

.. list-table::
   :header-rows: 1

   * - Type (header bits 63:56)
     - Packet
     - Header fields
     - Payload
   * - 0x81
     - priors of slot f
     - bits 1:0 = f, bits 13:8 = sector index s_f
     - 2,048 beats
   * - 0x83
     - configuration response
     - bits 7:0 = register address, bit 8 = error
     - 1 beat, the register's value

Prior beat b of slot f carries the priors of bits 16b to 16b+15, laid out as the LLR beats.
A pass sends one prior packet for each active slot, in slot order 0, 1, 2.
The egress arbitrates by whole packet.
A configuration response waits for the prior packet in flight to end and then goes out ahead of the next prior packet.
``rc_out_last`` is high on the last beat of each packet.

Syndrome port
-------------

The buffer manager sends two syndrome sets for each pass, set 0 then set 1.
A set is 512 beats with ``bm_tlast`` on its last beat and ``bm_tuser`` equal to the set number on every beat.
Beat q of a set (q = 0..511) carries checks 64q to 64q+63 of that set, check 64q+i in ``bm_tdata[i]``.

The receiver counts the beats up to each ``bm_tlast``.

* A set is correct when it has exactly 512 beats and ``bm_tuser`` is constant over it.
* The syndromes are loaded only when a correct set 0 is followed directly by a correct set 1.
* A correct set 0 that follows a correct set 0 replaces it.
* Every other set (a wrong length, a changing ``bm_tuser``, a set 1 not preceded directly by a correct set 0) is discarded, clears any held set 0, and increments the syndrome-error counter.

``bm_tready`` is high in IDLE and LOADING until the syndromes are loaded.
It is low from the cycle after the beat that completes the loaded pair until the pass ends, in RUNNING, DRAINING and BIST, while a BIST request is pending in IDLE, and during reset.
The next pass's syndromes therefore wait at the port.

Engine states
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Entered
     - Left
   * - IDLE
     - 0
     - after reset, at the end of a pass, at the end of BIST
     - to BIST when a BIST request is pending, else to LOADING
   * - LOADING
     - 1
     - when an LLR header of an active slot or a first syndrome beat is taken
     - to RUNNING when every active slot and the syndromes are loaded
   * - RUNNING
     - 2
     - all loaded
     - to DRAINING after the last issue cycle of the final iteration
   * - DRAINING
     - 3
     - see RUNNING
     - to IDLE with the last prior beat of the last active slot
   * - BIST
     - 4
     - a BIST request in IDLE
     - to IDLE when BIST is done

Slot f counts as loaded only after a whole correct LLR packet for it.
Its loaded flag is cleared when the header of any LLR packet for it is taken, and set when that packet's last word has been written with the correct length.
A parameter write clears every slot's loaded flag and keeps the syndromes.
At the end of a pass every loaded flag, the slots' and the syndromes', is cleared.

What each state takes:

.. list-table::
   :header-rows: 1

   * - Request
     - IDLE
     - LOADING
     - RUNNING, DRAINING, BIST
   * - LLR packet, active slot
     - taken, state becomes LOADING
     - taken
     - waits at its header
   * - LLR packet, inactive slot
     - consumed as a bad packet
     - consumed as a bad packet
     - waits at its header
   * - configuration write
     - taken
     - taken
     - waits at its header
   * - configuration read
     - answered
     - answered
     - answered
   * - BIST-start packet
     - taken, BIST starts
     - consumed, request latched
     - waits at its header
   * - rising ``tst_bist_start``
     - BIST starts
     - request latched
     - request latched
   * - syndrome beat
     - taken, state becomes LOADING
     - taken until loaded
     - waits

A latched BIST request runs as soon as the engine returns to IDLE, before any beat of a new pass is taken.
A request accepted while BIST runs keeps ``tst_bist_done`` low at the end of that run, and runs next.
A configuration read waits at its header while an earlier response has not yet gone out.
The ingress takes packets in order, so a read that follows a held packet waits with it.
A BIST-start packet that waited at its header and a syndrome beat of the next pass can meet in the first IDLE cycle.
The order is then free: if the syndrome beat is taken first, the engine enters LOADING, the packet is consumed and latched there, and BIST runs after that pass.
A parameter write taken in LOADING clears the slots' loaded flags, so a write sent right behind a pass's last LLR packet makes that pass wait for its LLRs again.
The read channel therefore sends the next pass's parameter write only once STATUS shows RUNNING or later.
Slot 0's prior packet can start in RUNNING, during the final set-1 phase, since it trails the message writes.

Configuration registers
-----------------------

Registers are 64 bits wide.
Reserved bits read as zero and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - see fields
     - 7:0 LANES; 15:8 version, 0x01; 31:16 0x7470
   * - 0x01
     - PARAM
     - RW
     - 0x0002_0100_0000_0011
     - 1:0 n; 7:4 iterations; 9:8 beta; 24:16 k; 37:32 s0; 45:40 s1; 53:48 s2
   * - 0x02
     - STATUS
     - RO
     - 0
     - 2:0 engine state; 6:4 slot loaded flags; 8 syndrome set 0 held; 9 syndromes loaded; 12 BIST request pending; 16 BIST done; 17 BIST fail
   * - 0x03
     - ERRORS
     - RW
     - 0
     - 15:0 bad packets; 31:16 LLR length errors; 47:32 syndrome-set errors. Each counter saturates at 0xFFFF. Any write clears all three.
   * - 0x04
     - BIST_FAIL
     - RO
     - 0
     - 18:0 fail bit of each macro
   * - 0x10 to 0x13
     - BIST_RESULT0 to 3
     - RO
     - 0
     - macro 6j+m (m = 0..5) of register j at bits 9m+8:9m: bit 9m+8 fail, bits 9m+7:9m first failing row

PARAM ranges: n = 1..3, iterations = 1..15, beta = 0..3, k = 0..511, s_f = 0..63.
A PARAM write with n = 0, iterations = 0, or two equal sector indices among the active slots (s_f for f < n) is a bad packet.
Sector indices of inactive slots are not checked.

Macro numbering: bank b (b = 0..2) holds macros 6b to 6b+5 in the order LLR[0], LLR[1], m0[0], m0[1], m1[0], m1[1]; the syndrome macro is 18.

Memory BIST
-----------

A BIST request comes from a BIST-start packet or from a rising edge of ``tst_bist_start``.
``tst_bist_done`` falls in the cycle after a request is accepted (taken or latched).
BIST runs on all 19 macros in parallel, whatever the slot count:

#. March C- with a solid background of zeros: {up(w D); up(r D, w ~D); up(r ~D, w D); down(r D, w ~D); down(r ~D, w D); up(r D)}, 2,560 operations.
   The first and last elements, whose order March C- leaves free, run in ascending row order.
#. The same with a checkerboard background: bit j of row a is a[0] XOR j[0].
#. The address-decoder pass: for each row a in ascending order, w(a, D), then w(a XOR 2^i, ~D) for i = 0..7, then r(a) expecting D, with D solid zeros; 2,560 operations.

Each macro has a sticky fail bit and keeps the first failing row, the row of its first read in time that differs from the expected word.
The first failing row of a macro that has not failed reads 0.
``tst_bist_done`` rises when BIST ends and stays high until the next request is accepted.
``tst_bist_fail`` is high while ``tst_bist_done`` is high and some macro's fail bit is set.
BIST takes at most 12,000 cycles from the accepted request to ``tst_bist_done``.
BIST overwrites every memory, so LLRs and syndromes are loaded again after it.
A reset during BIST ends it and clears its results.

Test pins and pin order
-----------------------

``tst_mode`` and ``tst_scan_en`` are held low in functional use.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock period
     - ``tst_mode``
     - ``tst_scan_en``
   * - func
     - 943 ps
     - 0
     - 0
   * - bist
     - 943 ps
     - 0
     - 0
   * - shift
     - 10 ns
     - 1
     - 1
   * - capture
     - 10 ns
     - 1
     - 0

Every flop is on one of 16 scan chains, from ``tst_scan_in[i]`` to ``tst_scan_out[i]``.
The scan flops of the kit have an inverting output, so a chain may invert; the chain report gives each chain's length and polarity.

Pin order along each edge:

* West, north to south: ``rc_in_valid``, ``rc_in_ready``, ``rc_in_last``, ``rc_in_data[63:0]`` (bit 63 first), ``rst_n``, ``clk``, ``rc_out_valid``, ``rc_out_ready``, ``rc_out_last``, ``rc_out_data[63:0]`` (bit 63 first).
* North, west to east: ``bm_tvalid``, ``bm_tready``, ``bm_tlast``, ``bm_tuser``, ``bm_tdata[63:0]`` (bit 63 first).
* South, west to east: ``tst_scan_in[0]``, ``tst_scan_out[0]``, and so on to ``tst_scan_in[7]``, ``tst_scan_out[7]``; then ``tst_mode``, ``tst_scan_en``, ``tst_bist_start``, ``tst_bist_done``, ``tst_bist_fail``; then ``tst_scan_in[8]``, ``tst_scan_out[8]``, and so on to ``tst_scan_in[15]``, ``tst_scan_out[15]``.
* East: no pins.

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
   * - ``prior_latency_cycles``
     - cycles from the transfer of the last LLR beat of a pass to the transfer of the first payload beat of its first prior packet; 1 iteration, ``rc_out_ready`` held high, syndromes loaded before the last LLR beat
   * - ``sector_cycles``
     - cycles from the transfer of the first payload beat of an LLR packet to the transfer of its last beat, both counted, with the source never idle (2,048 at one beat per cycle)
   * - ``iteration_cycles``
     - (latency of a pass of N iterations - latency of the same pass with 1 iteration) / (N - 1)
   * - ``bist_cycles``
     - cycles from the transfer of the last beat of a BIST-start packet, or from the first cycle with ``tst_bist_start`` high, to the first cycle with ``tst_bist_done`` high
