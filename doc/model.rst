Woad-TPR reference model
========================

The reference model in ``model/tpr_model.py`` computes a pass and a memory BIST run bit for bit as the Woad-TPR specification (section Function) and the Woad-TPR interface (sections Ingress packets, Egress packets, Syndrome port, Configuration registers and Memory BIST) define them.
It is written in Python 3.11 with NumPy.
``model/gen_cases.py`` uses it to write the testbench's cases into ``tests/cases/``, and ``model/test_model.py`` holds its tests.

Pass
----

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``Params(n, iterations, beta, k, s)``
     - the pass parameters, with ``s`` the three sector indices
   * - ``run_pass(params, llrs, syndromes)``
     - one pass over one array of 32,768 LLRs (-8 to 7) for each active slot and the set-0 and set-1 arrays of 32,768 syndrome bits, giving one array of 32,768 priors (-7 to 7) for each active slot
   * - ``check_node(v, syndrome, beta)``
     - the check update of every active slot, with one row of ``v`` for each active slot and one column for each check
   * - ``offsets(params)``
     - the set-1 offsets d_f = (k s_f) mod 512 of the active slots, in words
   * - ``check_params(params)``
     - raises ``ValueError`` for a parameter set that ``run_pass`` must not take

``run_pass`` takes -8 as -7 and starts every message at 0.
Set 1 is computed by rotating each slot's arrays by 64 d_f bits, so check j meets bit (j + 64 d_f) mod 32,768 of slot f.
A pass of 15 iterations over three slots takes about 0.05 s.

Two properties follow from the function, and the model shows them:

* v = L + m lies in -14 to +14, so sat5 never limits it.
* The hard decision of a zero v never reaches an output, because M, and with it the magnitude, is then zero for every other slot.

Beats, packets and registers
----------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Description
   * - ``pack_values``, ``unpack_values``
     - 32,768 LLRs or priors to and from 2,048 beats, value 16b+i in bits 4i+3:4i of beat b
   * - ``pack_syndromes``, ``unpack_syndromes``
     - 32,768 checks of one set to and from 512 beats, check 64q+i in bit i of beat q
   * - ``encode_param``, ``decode_param``
     - a ``Params`` to and from the PARAM register word, ignoring reserved bits on decode
   * - ``param_is_valid(word)``, ``param_problem(params)``
     - whether a PARAM write is taken (it is a bad packet with n = 0, iterations = 0, or two equal sector indices among the active slots)
   * - ``llr_header``, ``config_write_header``, ``config_read_header``, ``bist_start_header``
     - ingress header words
   * - ``prior_header``, ``config_response_header``
     - egress header words
   * - ``id_word(lanes)``
     - the ID register value
   * - ``bist_register_words(results)``
     - BIST_FAIL and BIST_RESULT0 to 3 from 19 (fail, first row) pairs in macro order
   * - ``read_hex``, ``write_hex``
     - files of 16-digit hex words, one a line

Memory BIST
-----------

``Memory(faults, initial)`` models one fakeram7_256x256 as 256 rows of 256 bits, zero at the start unless ``initial`` gives the rows.
``run_bist(memory)`` applies the 7,680 operations of ``bist_operations()`` in order and returns ``BistResult(fail, first_row, operations, first_fail_operation)``.
``first_row`` is the row of the first read, in time, whose data differs from the expected word, and is 0 when no read fails.
``first_fail_operation`` counts from 0 and is -1 when no read fails.
The interface leaves the direction of the March C- elements both(w D) and both(r D) open, and the model runs both upwards.

.. list-table::
   :header-rows: 1

   * - Fault
     - Effect
   * - ``StuckAtFault(row, bit, value)``
     - the cell always holds ``value``
   * - ``TransitionFault(row, bit, rising)``
     - the cell cannot rise (or fall)
   * - ``CouplingFault(aggressor_row, aggressor_bit, victim_row, victim_bit, value)``
     - a rising aggressor cell sets the victim cell to ``value``
   * - ``RowAliasFault(row, alias)``
     - every access to row ``alias`` reaches the cells of row ``row``
   * - ``AddressBitFault(bit, value)``
     - address bit ``bit`` is stuck at ``value``, so rows a and a XOR 2^bit share one cell row
   * - ``ReadBitFault(bit, value)``
     - bit ``bit`` of every read word is stuck at ``value``
   * - ``BridgeFault(row, bit)``
     - cells ``bit`` and ``bit`` + 1 of the row both store the AND of the written bits, so only the checkerboard background finds it

Bench cases
-----------

``python3 model/gen_cases.py`` writes every case, and ``python3 model/gen_cases.py --check`` regenerates them into a temporary folder and exits 1, naming each file that differs from or is missing in ``tests/cases/``.
The random data come from Python's own generator with fixed seeds, so NumPy's version does not change them.

Each case folder holds ``param.hex`` (the PARAM word), ``llr0.hex`` to ``llr2.hex`` (2,048 LLR beats of each slot), ``syn.hex`` (512 set-0 beats, then 512 set-1 beats) and ``prior0.hex`` to ``prior2.hex`` (2,048 expected prior beats of each slot, zero for an inactive slot).
Every line is one word of 16 lower-case hex digits, for ``$readmemh``.
The true bits of each failed sector are drawn at random and both syndromes are computed from them, so the true bits satisfy every check.

.. list-table::
   :header-rows: 1

   * - Case
     - n
     - iterations
     - beta
     - k
     - s0, s1, s2
     - What it covers
   * - ``main``
     - 3
     - 1
     - 1
     - 5
     - 3, 17, 40
     - the ordinary pass
   * - ``adjacent1``
     - 3
     - 1
     - 1
     - 1
     - 5, 6, 7
     - adjacent set-1 offsets
   * - ``adjacent3``
     - 3
     - 3
     - 1
     - 1
     - 5, 6, 7
     - the inputs of ``adjacent1`` over three iterations
   * - ``one_slot``
     - 1
     - 2
     - 0
     - 9
     - 12, 0, 0
     - one slot, unchecked sector indices of inactive slots
   * - ``two_slots``
     - 2
     - 2
     - 2
     - 100
     - 1, 50, 0
     - two slots
   * - ``equal_offsets``
     - 2
     - 2
     - 1
     - 256
     - 2, 4, 0
     - d_0 = d_1 = 0 with different sector indices
   * - ``k0``
     - 3
     - 1
     - 1
     - 0
     - 10, 20, 30
     - k = 0
   * - ``edges``
     - 3
     - 2
     - 3
     - 511
     - 0, 63, 31
     - range ends, with about 8% of LLRs at -8
   * - ``beta0``
     - 3
     - 4
     - 0
     - 77
     - 8, 9, 60
     - beta = 0
   * - ``second``
     - 2
     - 1
     - 1
     - 3
     - 40, 41, 0
     - the second pass of back-to-back runs
   * - ``noisy``
     - 3
     - 2
     - 1
     - 13
     - 33, 2, 61
     - about 30% wrong signs

``params_bad.hex`` holds five PARAM words that must be rejected (n = 0, iterations = 0, s0 = s1 with n = 2, s1 = s2 and s0 = s2 with n = 3).
``params_good_edge.hex`` holds five legal words at the range edges (s1 = s2 with n = 2, iterations = 15, k = 511, n = 1 with three equal sector indices, beta = 3 with s0 = 63).
The cases take 2.5 MB.

Tests
-----

``python3 -m pytest model/`` runs the model's tests, which need pytest.
They check the check update against hand-worked values, a pass against a check-by-check implementation of the function's text, the set-1 offset mapping, the beat layouts, the PARAM fields and their validation, and the first failing row of each fault kind.
They also fail when a committed case differs from what the model gives.
