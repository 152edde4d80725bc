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
A prior packet whose header the egress has started by the cycle in which the read is taken (the cycle after the read's header is transferred, if it does not wait) goes first.
With ``rc_out_ready`` high, that header is on ``rc_out`` by the next cycle.
While ``rc_out_ready`` is high, the packets of slots 1 and 2 send one beat a cycle.
Slot 0's packet trails the set-1 writes and can pause (8 cycles after its fourth payload beat at 16 lanes).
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
A request in the cycle of the move from IDLE to BIST counts as a request during that run.
A configuration read waits at its header while an earlier response has not yet gone out.
The ingress takes packets in order, so a read that follows a held packet waits with it.
A BIST-start packet that waited at its header and a syndrome beat of the next pass can meet in the first IDLE cycle.
The order is then free: if the syndrome beat is taken first, the engine enters LOADING, the packet is consumed and latched there, and BIST runs after that pass.
A parameter write taken in LOADING clears the slots' loaded flags, so a write sent right behind a pass's last LLR packet makes that pass wait for its LLRs again.
The read channel therefore sends the next pass's parameter write only once STATUS shows RUNNING or later.
Slot 0's prior packet can start in RUNNING, during the final set-1 phase, since it trails the message writes.

Configuration registers
-----------------------

Registers are 64 bits wide and are reached by the configuration write and read packets.
Reserved bits read as zero and are ignored on write.
A configuration read is answered by a response packet (type 0x83) whose header gives the address in bits 7:0 and an error flag in bit 8, and whose one payload beat is the register's value at the time the read was taken.
The table follows ``tpr_cfg``; the reset values are those of the built design, with LANES 16.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
     - Effect
   * - 0x00
     - ID
     - RO
     - 0x0000_0000_7470_0110
     - 7:0 LANES (0x10); 15:8 version, 0x01; 31:16 0x7470
     - none; a write is a bad packet
   * - 0x01
     - PARAM
     - RW
     - 0x0002_0100_0000_0011
     - 1:0 n; 7:4 iterations; 9:8 beta; 24:16 k; 37:32 s0; 45:40 s1; 53:48 s2
     - parameters of the next pass; a write that is taken clears every slot's loaded flag and keeps the syndromes; an out-of-range write changes nothing and is a bad packet
   * - 0x02
     - STATUS
     - RO
     - 0
     - 2:0 engine state; 6:4 slot loaded flags (bit 4 + f for slot f); 8 syndrome set 0 held; 9 syndromes loaded; 12 BIST request pending; 16 BIST done; 17 BIST fail
     - none; bits 16 and 17 equal ``tst_bist_done`` and ``tst_bist_fail``; a write is a bad packet
   * - 0x03
     - ERRORS
     - RW
     - 0
     - 15:0 bad packets; 31:16 LLR length errors; 47:32 syndrome-set errors
     - each counter saturates at 0xFFFF; a write of any value clears all three, and an LLR length or syndrome-set error in the same cycle then counts 1
   * - 0x04
     - BIST_FAIL
     - RO
     - 0
     - 18:0 fail bit of macro i in bit i
     - none; a write is a bad packet
   * - 0x10
     - BIST_RESULT0
     - RO
     - 0
     - macros 0 to 5: macro 6j+m at bits 9m+8:9m, bit 9m+8 fail, bits 9m+7:9m first failing row
     - none; a write is a bad packet
   * - 0x11
     - BIST_RESULT1
     - RO
     - 0
     - macros 6 to 11, laid out as BIST_RESULT0
     - as BIST_RESULT0
   * - 0x12
     - BIST_RESULT2
     - RO
     - 0
     - macros 12 to 17, laid out as BIST_RESULT0
     - as BIST_RESULT0
   * - 0x13
     - BIST_RESULT3
     - RO
     - 0
     - macro 18 at bits 8:0; bits 63:9 zero
     - as BIST_RESULT0

Every other address is unmapped.
A read of it is answered with data zero and the error flag set, and counts as a bad packet; a write of it is a bad packet.

PARAM ranges: n = 1..3, iterations = 1..15, beta = 0..3, k = 0..511, s_f = 0..63.
A PARAM write with n = 0, iterations = 0, or two equal sector indices among the active slots (s_f for f < n) is a bad packet.
Sector indices of inactive slots are not checked.

BIST_FAIL and BIST_RESULT0 to BIST_RESULT3 are loaded in the cycle after a BIST run ends, and by reset.
While a run is in progress they still hold the results of the previous run (zero after reset), so they are read once ``tst_bist_done`` or STATUS bit 16 is high.
A run ended by reset leaves them zero.

BIST results
~~~~~~~~~~~~

The 19 macros are numbered as below, which is also the order of their fields in BIST_FAIL and in BIST_RESULT0 to BIST_RESULT3.
Bank b (b = 0..2) holds macros 6b to 6b+5 in the order LLR[0], LLR[1], m0[0], m0[1], m1[0], m1[1]; the syndrome macro is 18.
The instance is the macro's name in the netlist and the layout.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Store
     - BIST_FAIL bit
     - Result register
     - Fail bit
     - First failing row, bits
   * - 0
     - ``u_bank0/u_llr0/u_sram/u_macro``
     - bank 0, LLR[0]
     - 0
     - BIST_RESULT0 (0x10)
     - 8
     - 7:0
   * - 1
     - ``u_bank0/u_llr1/u_sram/u_macro``
     - bank 0, LLR[1]
     - 1
     - BIST_RESULT0 (0x10)
     - 17
     - 16:9
   * - 2
     - ``u_bank0/u_m0_0/u_sram/u_macro``
     - bank 0, m0[0]
     - 2
     - BIST_RESULT0 (0x10)
     - 26
     - 25:18
   * - 3
     - ``u_bank0/u_m0_1/u_sram/u_macro``
     - bank 0, m0[1]
     - 3
     - BIST_RESULT0 (0x10)
     - 35
     - 34:27
   * - 4
     - ``u_bank0/u_m1_0/u_sram/u_macro``
     - bank 0, m1[0]
     - 4
     - BIST_RESULT0 (0x10)
     - 44
     - 43:36
   * - 5
     - ``u_bank0/u_m1_1/u_sram/u_macro``
     - bank 0, m1[1]
     - 5
     - BIST_RESULT0 (0x10)
     - 53
     - 52:45
   * - 6
     - ``u_bank1/u_llr0/u_sram/u_macro``
     - bank 1, LLR[0]
     - 6
     - BIST_RESULT1 (0x11)
     - 8
     - 7:0
   * - 7
     - ``u_bank1/u_llr1/u_sram/u_macro``
     - bank 1, LLR[1]
     - 7
     - BIST_RESULT1 (0x11)
     - 17
     - 16:9
   * - 8
     - ``u_bank1/u_m0_0/u_sram/u_macro``
     - bank 1, m0[0]
     - 8
     - BIST_RESULT1 (0x11)
     - 26
     - 25:18
   * - 9
     - ``u_bank1/u_m0_1/u_sram/u_macro``
     - bank 1, m0[1]
     - 9
     - BIST_RESULT1 (0x11)
     - 35
     - 34:27
   * - 10
     - ``u_bank1/u_m1_0/u_sram/u_macro``
     - bank 1, m1[0]
     - 10
     - BIST_RESULT1 (0x11)
     - 44
     - 43:36
   * - 11
     - ``u_bank1/u_m1_1/u_sram/u_macro``
     - bank 1, m1[1]
     - 11
     - BIST_RESULT1 (0x11)
     - 53
     - 52:45
   * - 12
     - ``u_bank2/u_llr0/u_sram/u_macro``
     - bank 2, LLR[0]
     - 12
     - BIST_RESULT2 (0x12)
     - 8
     - 7:0
   * - 13
     - ``u_bank2/u_llr1/u_sram/u_macro``
     - bank 2, LLR[1]
     - 13
     - BIST_RESULT2 (0x12)
     - 17
     - 16:9
   * - 14
     - ``u_bank2/u_m0_0/u_sram/u_macro``
     - bank 2, m0[0]
     - 14
     - BIST_RESULT2 (0x12)
     - 26
     - 25:18
   * - 15
     - ``u_bank2/u_m0_1/u_sram/u_macro``
     - bank 2, m0[1]
     - 15
     - BIST_RESULT2 (0x12)
     - 35
     - 34:27
   * - 16
     - ``u_bank2/u_m1_0/u_sram/u_macro``
     - bank 2, m1[0]
     - 16
     - BIST_RESULT2 (0x12)
     - 44
     - 43:36
   * - 17
     - ``u_bank2/u_m1_1/u_sram/u_macro``
     - bank 2, m1[1]
     - 17
     - BIST_RESULT2 (0x12)
     - 53
     - 52:45
   * - 18
     - ``u_syn/u_collar/u_sram/u_macro``
     - syndromes
     - 18
     - BIST_RESULT3 (0x13)
     - 8
     - 7:0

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
A request taken in IDLE reaches ``tst_bist_done`` within 12,000 cycles.
A latched request, or one made during a run, starts its run when IDLE returns.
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

Pin positions
~~~~~~~~~~~~~

The tables below give every signal pin of the final layout, edge by edge in the order above, with its layer and the centre of its shape.
They are generated from a final database by ``scripts/pin_table DATABASE doc/interface.rst``, which rewrites the lines between the two markers and fails on a missing database or one without placed pins.

.. pin table begin

Generated by ``scripts/pin_table`` from ``build/woad_tpr/final.odb``; not edited by hand.
Die 445.824 x 278.640 um, origin at its south-west corner; positions are pin centres in um.

West edge, north to south
^^^^^^^^^^^^^^^^^^^^^^^^^

=====  ===================  =====  ========  ========
#      Pin                  Layer  x         y
=====  ===================  =====  ========  ========
0      ``rc_in_valid``      M4        0.096   273.132
1      ``rc_in_ready``      M4        0.096   271.164
2      ``rc_in_last``       M4        0.096   269.196
3      ``rc_in_data[63]``   M4        0.096   267.228
4      ``rc_in_data[62]``   M4        0.096   265.260
5      ``rc_in_data[61]``   M4        0.096   263.292
6      ``rc_in_data[60]``   M4        0.096   261.324
7      ``rc_in_data[59]``   M4        0.096   259.356
8      ``rc_in_data[58]``   M4        0.096   257.388
9      ``rc_in_data[57]``   M4        0.096   255.420
10     ``rc_in_data[56]``   M4        0.096   253.452
11     ``rc_in_data[55]``   M4        0.096   251.484
12     ``rc_in_data[54]``   M4        0.096   249.516
13     ``rc_in_data[53]``   M4        0.096   247.548
14     ``rc_in_data[52]``   M4        0.096   245.580
15     ``rc_in_data[51]``   M4        0.096   243.612
16     ``rc_in_data[50]``   M4        0.096   241.644
17     ``rc_in_data[49]``   M4        0.096   239.676
18     ``rc_in_data[48]``   M4        0.096   237.708
19     ``rc_in_data[47]``   M4        0.096   235.740
20     ``rc_in_data[46]``   M4        0.096   233.772
21     ``rc_in_data[45]``   M4        0.096   231.804
22     ``rc_in_data[44]``   M4        0.096   229.836
23     ``rc_in_data[43]``   M4        0.096   227.868
24     ``rc_in_data[42]``   M4        0.096   225.900
25     ``rc_in_data[41]``   M4        0.096   223.932
26     ``rc_in_data[40]``   M4        0.096   221.964
27     ``rc_in_data[39]``   M4        0.096   219.996
28     ``rc_in_data[38]``   M4        0.096   218.028
29     ``rc_in_data[37]``   M4        0.096   216.060
30     ``rc_in_data[36]``   M4        0.096   214.092
31     ``rc_in_data[35]``   M4        0.096   212.124
32     ``rc_in_data[34]``   M4        0.096   210.156
33     ``rc_in_data[33]``   M4        0.096   208.188
34     ``rc_in_data[32]``   M4        0.096   206.220
35     ``rc_in_data[31]``   M4        0.096   204.252
36     ``rc_in_data[30]``   M4        0.096   202.284
37     ``rc_in_data[29]``   M4        0.096   200.316
38     ``rc_in_data[28]``   M4        0.096   198.348
39     ``rc_in_data[27]``   M4        0.096   196.380
40     ``rc_in_data[26]``   M4        0.096   194.412
41     ``rc_in_data[25]``   M4        0.096   192.444
42     ``rc_in_data[24]``   M4        0.096   190.476
43     ``rc_in_data[23]``   M4        0.096   188.508
44     ``rc_in_data[22]``   M4        0.096   186.540
45     ``rc_in_data[21]``   M4        0.096   184.572
46     ``rc_in_data[20]``   M4        0.096   182.604
47     ``rc_in_data[19]``   M4        0.096   180.636
48     ``rc_in_data[18]``   M4        0.096   178.668
49     ``rc_in_data[17]``   M4        0.096   176.700
50     ``rc_in_data[16]``   M4        0.096   174.732
51     ``rc_in_data[15]``   M4        0.096   172.764
52     ``rc_in_data[14]``   M4        0.096   170.796
53     ``rc_in_data[13]``   M4        0.096   168.828
54     ``rc_in_data[12]``   M4        0.096   166.860
55     ``rc_in_data[11]``   M4        0.096   164.892
56     ``rc_in_data[10]``   M4        0.096   162.924
57     ``rc_in_data[9]``    M4        0.096   160.956
58     ``rc_in_data[8]``    M4        0.096   158.988
59     ``rc_in_data[7]``    M4        0.096   157.020
60     ``rc_in_data[6]``    M4        0.096   155.052
61     ``rc_in_data[5]``    M4        0.096   153.084
62     ``rc_in_data[4]``    M4        0.096   151.116
63     ``rc_in_data[3]``    M4        0.096   149.148
64     ``rc_in_data[2]``    M4        0.096   147.180
65     ``rc_in_data[1]``    M4        0.096   145.212
66     ``rc_in_data[0]``    M4        0.096   143.244
67     ``rst_n``            M4        0.096   141.276
68     ``clk``              M4        0.096   139.308
69     ``rc_out_valid``     M4        0.096   137.340
70     ``rc_out_ready``     M4        0.096   135.372
71     ``rc_out_last``      M4        0.096   133.404
72     ``rc_out_data[63]``  M4        0.096   131.436
73     ``rc_out_data[62]``  M4        0.096   129.468
74     ``rc_out_data[61]``  M4        0.096   127.500
75     ``rc_out_data[60]``  M4        0.096   125.532
76     ``rc_out_data[59]``  M4        0.096   123.564
77     ``rc_out_data[58]``  M4        0.096   121.596
78     ``rc_out_data[57]``  M4        0.096   119.628
79     ``rc_out_data[56]``  M4        0.096   117.660
80     ``rc_out_data[55]``  M4        0.096   115.692
81     ``rc_out_data[54]``  M4        0.096   113.724
82     ``rc_out_data[53]``  M4        0.096   111.756
83     ``rc_out_data[52]``  M4        0.096   109.788
84     ``rc_out_data[51]``  M4        0.096   107.820
85     ``rc_out_data[50]``  M4        0.096   105.852
86     ``rc_out_data[49]``  M4        0.096   103.884
87     ``rc_out_data[48]``  M4        0.096   101.916
88     ``rc_out_data[47]``  M4        0.096    99.948
89     ``rc_out_data[46]``  M4        0.096    97.980
90     ``rc_out_data[45]``  M4        0.096    96.012
91     ``rc_out_data[44]``  M4        0.096    94.044
92     ``rc_out_data[43]``  M4        0.096    92.076
93     ``rc_out_data[42]``  M4        0.096    90.108
94     ``rc_out_data[41]``  M4        0.096    88.140
95     ``rc_out_data[40]``  M4        0.096    86.172
96     ``rc_out_data[39]``  M4        0.096    84.204
97     ``rc_out_data[38]``  M4        0.096    82.236
98     ``rc_out_data[37]``  M4        0.096    80.268
99     ``rc_out_data[36]``  M4        0.096    78.300
100    ``rc_out_data[35]``  M4        0.096    76.332
101    ``rc_out_data[34]``  M4        0.096    74.364
102    ``rc_out_data[33]``  M4        0.096    72.396
103    ``rc_out_data[32]``  M4        0.096    70.428
104    ``rc_out_data[31]``  M4        0.096    68.460
105    ``rc_out_data[30]``  M4        0.096    66.492
106    ``rc_out_data[29]``  M4        0.096    64.524
107    ``rc_out_data[28]``  M4        0.096    62.556
108    ``rc_out_data[27]``  M4        0.096    60.588
109    ``rc_out_data[26]``  M4        0.096    58.620
110    ``rc_out_data[25]``  M4        0.096    56.652
111    ``rc_out_data[24]``  M4        0.096    54.684
112    ``rc_out_data[23]``  M4        0.096    52.716
113    ``rc_out_data[22]``  M4        0.096    50.748
114    ``rc_out_data[21]``  M4        0.096    48.780
115    ``rc_out_data[20]``  M4        0.096    46.812
116    ``rc_out_data[19]``  M4        0.096    44.844
117    ``rc_out_data[18]``  M4        0.096    42.876
118    ``rc_out_data[17]``  M4        0.096    40.908
119    ``rc_out_data[16]``  M4        0.096    38.940
120    ``rc_out_data[15]``  M4        0.096    36.972
121    ``rc_out_data[14]``  M4        0.096    35.004
122    ``rc_out_data[13]``  M4        0.096    33.036
123    ``rc_out_data[12]``  M4        0.096    31.068
124    ``rc_out_data[11]``  M4        0.096    29.100
125    ``rc_out_data[10]``  M4        0.096    27.132
126    ``rc_out_data[9]``   M4        0.096    25.164
127    ``rc_out_data[8]``   M4        0.096    23.196
128    ``rc_out_data[7]``   M4        0.096    21.228
129    ``rc_out_data[6]``   M4        0.096    19.260
130    ``rc_out_data[5]``   M4        0.096    17.292
131    ``rc_out_data[4]``   M4        0.096    15.324
132    ``rc_out_data[3]``   M4        0.096    13.356
133    ``rc_out_data[2]``   M4        0.096    11.388
134    ``rc_out_data[1]``   M4        0.096     9.420
135    ``rc_out_data[0]``   M4        0.096     7.452
=====  ===================  =====  ========  ========

North edge, west to east
^^^^^^^^^^^^^^^^^^^^^^^^

=====  ================  =====  ========  ========
#      Pin               Layer  x         y
=====  ================  =====  ========  ========
0      ``bm_tvalid``     M5      240.540   278.544
1      ``bm_tready``     M5      241.980   278.544
2      ``bm_tlast``      M5      243.420   278.544
3      ``bm_tuser``      M5      244.860   278.544
4      ``bm_tdata[63]``  M5      246.300   278.544
5      ``bm_tdata[62]``  M5      247.740   278.544
6      ``bm_tdata[61]``  M5      249.180   278.544
7      ``bm_tdata[60]``  M5      250.620   278.544
8      ``bm_tdata[59]``  M5      252.060   278.544
9      ``bm_tdata[58]``  M5      253.500   278.544
10     ``bm_tdata[57]``  M5      254.940   278.544
11     ``bm_tdata[56]``  M5      256.380   278.544
12     ``bm_tdata[55]``  M5      257.820   278.544
13     ``bm_tdata[54]``  M5      259.260   278.544
14     ``bm_tdata[53]``  M5      260.700   278.544
15     ``bm_tdata[52]``  M5      262.140   278.544
16     ``bm_tdata[51]``  M5      263.580   278.544
17     ``bm_tdata[50]``  M5      265.020   278.544
18     ``bm_tdata[49]``  M5      266.460   278.544
19     ``bm_tdata[48]``  M5      267.900   278.544
20     ``bm_tdata[47]``  M5      269.340   278.544
21     ``bm_tdata[46]``  M5      270.780   278.544
22     ``bm_tdata[45]``  M5      272.220   278.544
23     ``bm_tdata[44]``  M5      273.660   278.544
24     ``bm_tdata[43]``  M5      275.100   278.544
25     ``bm_tdata[42]``  M5      276.540   278.544
26     ``bm_tdata[41]``  M5      277.980   278.544
27     ``bm_tdata[40]``  M5      279.420   278.544
28     ``bm_tdata[39]``  M5      280.860   278.544
29     ``bm_tdata[38]``  M5      282.300   278.544
30     ``bm_tdata[37]``  M5      283.740   278.544
31     ``bm_tdata[36]``  M5      285.180   278.544
32     ``bm_tdata[35]``  M5      286.620   278.544
33     ``bm_tdata[34]``  M5      288.060   278.544
34     ``bm_tdata[33]``  M5      289.500   278.544
35     ``bm_tdata[32]``  M5      290.940   278.544
36     ``bm_tdata[31]``  M5      292.380   278.544
37     ``bm_tdata[30]``  M5      293.820   278.544
38     ``bm_tdata[29]``  M5      295.260   278.544
39     ``bm_tdata[28]``  M5      296.700   278.544
40     ``bm_tdata[27]``  M5      298.140   278.544
41     ``bm_tdata[26]``  M5      299.580   278.544
42     ``bm_tdata[25]``  M5      301.020   278.544
43     ``bm_tdata[24]``  M5      302.460   278.544
44     ``bm_tdata[23]``  M5      303.900   278.544
45     ``bm_tdata[22]``  M5      305.340   278.544
46     ``bm_tdata[21]``  M5      306.780   278.544
47     ``bm_tdata[20]``  M5      308.220   278.544
48     ``bm_tdata[19]``  M5      309.660   278.544
49     ``bm_tdata[18]``  M5      311.100   278.544
50     ``bm_tdata[17]``  M5      312.540   278.544
51     ``bm_tdata[16]``  M5      313.980   278.544
52     ``bm_tdata[15]``  M5      315.420   278.544
53     ``bm_tdata[14]``  M5      316.860   278.544
54     ``bm_tdata[13]``  M5      318.300   278.544
55     ``bm_tdata[12]``  M5      319.740   278.544
56     ``bm_tdata[11]``  M5      321.180   278.544
57     ``bm_tdata[10]``  M5      322.620   278.544
58     ``bm_tdata[9]``   M5      324.060   278.544
59     ``bm_tdata[8]``   M5      325.500   278.544
60     ``bm_tdata[7]``   M5      326.940   278.544
61     ``bm_tdata[6]``   M5      328.380   278.544
62     ``bm_tdata[5]``   M5      329.820   278.544
63     ``bm_tdata[4]``   M5      331.260   278.544
64     ``bm_tdata[3]``   M5      332.700   278.544
65     ``bm_tdata[2]``   M5      334.140   278.544
66     ``bm_tdata[1]``   M5      335.580   278.544
67     ``bm_tdata[0]``   M5      337.020   278.544
=====  ================  =====  ========  ========

South edge, west to east
^^^^^^^^^^^^^^^^^^^^^^^^

=====  ====================  =====  ========  ========
#      Pin                   Layer  x         y
=====  ====================  =====  ========  ========
0      ``tst_scan_in[0]``    M5        9.372     0.096
1      ``tst_scan_out[0]``   M5       23.868     0.096
2      ``tst_scan_in[1]``    M5       38.316     0.096
3      ``tst_scan_out[1]``   M5       52.812     0.096
4      ``tst_scan_in[2]``    M5       67.260     0.096
5      ``tst_scan_out[2]``   M5       81.756     0.096
6      ``tst_scan_in[3]``    M5       96.204     0.096
7      ``tst_scan_out[3]``   M5      110.700     0.096
8      ``tst_scan_in[4]``    M5      125.148     0.096
9      ``tst_scan_out[4]``   M5      139.644     0.096
10     ``tst_scan_in[5]``    M5      154.092     0.096
11     ``tst_scan_out[5]``   M5      168.588     0.096
12     ``tst_scan_in[6]``    M5      183.036     0.096
13     ``tst_scan_out[6]``   M5      197.532     0.096
14     ``tst_scan_in[7]``    M5      211.980     0.096
15     ``tst_scan_out[7]``   M5      226.476     0.096
16     ``tst_mode``          M5      280.764     0.096
17     ``tst_scan_en``       M5      284.796     0.096
18     ``tst_bist_start``    M5      288.780     0.096
19     ``tst_bist_done``     M5      292.764     0.096
20     ``tst_bist_fail``     M5      296.796     0.096
21     ``tst_scan_in[8]``    M5      347.004     0.096
22     ``tst_scan_out[8]``   M5      353.244     0.096
23     ``tst_scan_in[9]``    M5      359.484     0.096
24     ``tst_scan_out[9]``   M5      365.724     0.096
25     ``tst_scan_in[10]``   M5      371.916     0.096
26     ``tst_scan_out[10]``  M5      378.156     0.096
27     ``tst_scan_in[11]``   M5      384.396     0.096
28     ``tst_scan_out[11]``  M5      390.636     0.096
29     ``tst_scan_in[12]``   M5      396.876     0.096
30     ``tst_scan_out[12]``  M5      403.116     0.096
31     ``tst_scan_in[13]``   M5      409.356     0.096
32     ``tst_scan_out[13]``  M5      415.596     0.096
33     ``tst_scan_in[14]``   M5      421.836     0.096
34     ``tst_scan_out[14]``  M5      428.076     0.096
35     ``tst_scan_in[15]``   M5      434.316     0.096
36     ``tst_scan_out[15]``  M5      440.556     0.096
=====  ====================  =====  ========  ========

East edge, north to south
^^^^^^^^^^^^^^^^^^^^^^^^^

No pins.

Supply pins: ``VSS`` 82 shapes on M9, ``VDD`` 81 shapes on M9.

.. pin table end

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
