import random
import time

import numpy as np
import pytest

import gen_cases
import tpr_model as model

N = model.SECTOR_BITS


def constant(value):
    return np.full(N, value, dtype=np.int16)


def reference_pass(params, llrs, syndromes):
    # one check at a time, straight from the function's text
    n = params.n
    llr = [[max(int(value), -7) for value in llrs[f]] for f in range(n)]
    offsets = [(params.k * params.s[f]) % 512 for f in range(n)]
    m0 = [[0] * N for _ in range(n)]
    m1 = [[0] * N for _ in range(n)]

    def update(bits, others, syndrome):
        v = [max(-15, min(15, llr[f][bits[f]] + others[f][bits[f]])) for f in range(n)]
        result = []
        for f in range(n):
            sign = syndrome
            for g in range(n):
                if g != f and v[g] < 0:
                    sign ^= 1
            if n == 1:
                size = 7
            else:
                least = min(abs(v[g]) for g in range(n) if g != f)
                size = min(7, max(0, least - params.beta))
            result.append(-size if sign else size)
        return result

    for _ in range(params.iterations):
        phase_m1 = [row[:] for row in m1]
        for i in range(N):
            c2v = update([i] * n, phase_m1, int(syndromes[0][i]))
            for f in range(n):
                m0[f][i] = c2v[f]
        phase_m0 = [row[:] for row in m0]
        for j in range(N):
            bits = [(j + 64 * offsets[f]) % N for f in range(n)]
            c2v = update(bits, phase_m0, int(syndromes[1][j]))
            for f in range(n):
                m1[f][bits[f]] = c2v[f]
    return [[max(-7, min(7, m0[f][p] + m1[f][p])) for p in range(N)] for f in range(n)]


# check node

def test_one_slot_magnitude_seven_sign_syndrome():
    assert list(model.check_node([0], 0, 3)) == [7]
    assert list(model.check_node([-12], 0, 3)) == [7]
    assert list(model.check_node([5], 1, 0)) == [-7]
    assert list(model.check_node([-1], 1, 2)) == [-7]


def test_two_slots():
    assert list(model.check_node([3, -5], 0, 0)) == [-5, 3]
    assert list(model.check_node([3, -5], 1, 0)) == [5, -3]
    assert list(model.check_node([14, 9], 0, 0)) == [7, 7]


def test_three_slots():
    assert list(model.check_node([-2, 9, -12], 1, 1)) == [7, -1, 1]
    assert list(model.check_node([4, 6, -3], 0, 0)) == [-3, -3, 4]


def test_beta_offset():
    assert list(model.check_node([5, 6], 0, 2)) == [4, 3]
    assert list(model.check_node([1, 2], 0, 3)) == [0, 0]
    assert list(model.check_node([-1, 2], 0, 3)) == [0, 0]
    assert list(model.check_node([15, 15, 15], 0, 3)) == [7, 7, 7]
    assert list(model.check_node([10, 11, 12], 1, 3)) == [-7, -7, -7]


def test_sign_of_zero_is_positive():
    assert list(model.check_node([0, 5], 0, 0)) == [5, 0]
    assert list(model.check_node([0, -5], 1, 0)) == [5, 0]
    assert list(model.check_node([0, 4, 6], 1, 0)) == [-4, 0, 0]


def test_vectorised_check_node_matches_columns():
    v = np.array([[3, 0, -9], [-5, 7, 2], [1, -1, -4]])
    syndrome = np.array([0, 1, 1])
    c2v = model.check_node(v, syndrome, 1)
    for column in range(3):
        assert list(c2v[:, column]) == list(model.check_node(v[:, column], syndrome[column], 1))


# pass

def test_two_slot_pass_by_hand():
    llrs = [constant(3), constant(-2)]
    syndromes = [np.ones(N, dtype=np.uint8), np.zeros(N, dtype=np.uint8)]
    one = model.run_pass(model.Params(2, 1, 1, 0, (0, 1, 2)), llrs, syndromes)
    assert set(one[0]) == {-2} and set(one[1]) == {1}
    two = model.run_pass(model.Params(2, 2, 1, 0, (0, 1, 2)), llrs, syndromes)
    assert set(two[0]) == {-1} and set(two[1]) == {2}


def test_one_slot_priors_saturate():
    syndromes = [np.zeros(N, dtype=np.uint8), np.zeros(N, dtype=np.uint8)]
    syndromes[0][:10] = 1
    syndromes[1][:5] = 1
    priors = model.run_pass(model.Params(1, 1, 0, 0, (0, 0, 0)), [constant(-3)], syndromes)[0]
    assert list(priors[:5]) == [-7] * 5
    assert list(priors[5:10]) == [0] * 5
    assert set(priors[10:]) == {7}


def test_minus_eight_taken_as_minus_seven():
    generator = np.random.default_rng(7)
    llrs = [generator.integers(-8, 8, N) for _ in range(3)]
    syndromes = [generator.integers(0, 2, N) for _ in range(2)]
    params = model.Params(3, 2, 1, 5, (3, 17, 40))
    direct = model.run_pass(params, llrs, syndromes)
    clipped = model.run_pass(params, [np.maximum(llr, -7) for llr in llrs], syndromes)
    assert np.mean(llrs[0] == -8) > 0.05
    for f in range(3):
        assert np.array_equal(direct[f], clipped[f])
        assert direct[f].min() >= -7 and direct[f].max() <= 7


def test_set1_offset_mapping_one_slot():
    # k = 300, s = 50: d = 15,000 mod 512 = 152 words
    check = 32757
    bit = (32757 + 64 * 152) % 32768
    assert bit == 9717
    syndromes = [np.zeros(N, dtype=np.uint8), np.zeros(N, dtype=np.uint8)]
    syndromes[1][check] = 1
    priors = model.run_pass(model.Params(1, 1, 0, 300, (50, 0, 0)), [constant(7)], syndromes)[0]
    assert list(np.flatnonzero(priors != 7)) == [bit]
    assert priors[bit] == 0


def test_set1_offset_mapping_three_slots():
    # k = 5, s = (3, 17, 40): d = 15, 85, 200 words
    params = model.Params(3, 1, 0, 5, (3, 17, 40))
    assert model.offsets(params) == [15, 85, 200]
    check = 100
    bits = [100 + 64 * 15, 100 + 64 * 85, 100 + 64 * 200]
    syndromes = [np.zeros(N, dtype=np.uint8), np.zeros(N, dtype=np.uint8)]
    syndromes[1][check] = 1
    priors = model.run_pass(params, [constant(7)] * 3, syndromes)
    for f in range(3):
        assert list(np.flatnonzero(priors[f] != 7)) == [bits[f]]
        assert priors[f][bits[f]] == 0


def test_strong_correct_llrs_give_right_signs():
    generator = random.Random(5)
    for n, beta, k, s in ((1, 3, 7, (4, 0, 0)), (2, 3, 511, (1, 63, 0)), (3, 3, 5, (3, 17, 40)), (3, 0, 1, (5, 6, 7))):
        params = model.Params(n, 3, beta, k, s)
        shifts = [64 * offset for offset in model.offsets(params)]
        true_bits = [np.array([generator.getrandbits(1) for _ in range(N)], dtype=np.uint8) for _ in range(n)]
        syndromes = [np.zeros(N, dtype=np.uint8), np.zeros(N, dtype=np.uint8)]
        for f in range(n):
            syndromes[0] ^= true_bits[f]
            syndromes[1] ^= np.roll(true_bits[f], -shifts[f])
        magnitudes = [np.array([generator.randint(4, 7) for _ in range(N)], dtype=np.int16) for _ in range(n)]
        llrs = [np.where(true_bits[f] == 1, -magnitudes[f], magnitudes[f]) for f in range(n)]
        priors = model.run_pass(params, llrs, syndromes)
        for f in range(n):
            assert np.all((priors[f] < 0) == (true_bits[f] == 1))
            assert np.all(priors[f] != 0)


def test_matches_check_by_check_reference():
    generator = np.random.default_rng(11)
    params = model.Params(3, 2, 1, 3, (5, 6, 60))
    llrs = [generator.integers(-8, 8, N) for _ in range(3)]
    syndromes = [generator.integers(0, 2, N) for _ in range(2)]
    expected = reference_pass(params, llrs, syndromes)
    actual = model.run_pass(params, llrs, syndromes)
    for f in range(3):
        assert list(actual[f]) == expected[f]


def test_fifteen_iterations_under_a_second():
    generator = np.random.default_rng(3)
    llrs = [generator.integers(-8, 8, N) for _ in range(3)]
    syndromes = [generator.integers(0, 2, N) for _ in range(2)]
    start = time.perf_counter()
    model.run_pass(model.Params(3, 15, 1, 5, (3, 17, 40)), llrs, syndromes)
    assert time.perf_counter() - start < 1.0


def test_run_pass_rejects_bad_params():
    llrs = [constant(1)] * 3
    syndromes = [np.zeros(N, dtype=np.uint8)] * 2
    for params in (model.Params(0, 1, 0, 0, (0, 1, 2)), model.Params(2, 0, 0, 0, (0, 1, 2)), model.Params(2, 1, 0, 0, (4, 4, 2))):
        with pytest.raises(ValueError):
            model.run_pass(params, llrs, syndromes)


# beats and packets

def test_llr_beat_layout():
    values = np.zeros(N, dtype=np.int16)
    values[0] = 1
    values[15] = -1
    values[16] = -8
    values[16 * 2047 + 3] = 7
    beats = model.pack_values(values)
    assert int(beats[0]) == 0xF000_0000_0000_0001
    assert int(beats[1]) == 0x8
    assert int(beats[2047]) == 0x7000
    assert np.array_equal(model.unpack_values(beats), values)


def test_syndrome_beat_layout():
    bits = np.zeros(N, dtype=np.uint8)
    bits[0] = 1
    bits[63] = 1
    bits[64 * 511 + 5] = 1
    beats = model.pack_syndromes(bits)
    assert int(beats[0]) == 0x8000_0000_0000_0001
    assert int(beats[511]) == 0x20
    assert np.array_equal(model.unpack_syndromes(beats), bits)


def test_headers():
    assert model.llr_header(2) == 0x0100_0000_0000_0002
    assert model.config_write_header(0x01) == 0x0200_0000_0000_0001
    assert model.config_read_header(0x13) == 0x0300_0000_0000_0013
    assert model.bist_start_header() == 0x0400_0000_0000_0000
    assert model.prior_header(1, 63) == 0x8100_0000_0000_3F01
    assert model.config_response_header(0x20, error=True) == 0x8300_0000_0000_0120
    assert model.packet_type(model.prior_header(0, 5)) == model.TYPE_PRIOR
    assert model.id_word(32) == 0x7470_0120


def test_bist_register_words():
    results = [(False, 0)] * 19
    results[0] = (True, 0x12)
    results[7] = (True, 0xFF)
    results[18] = (True, 3)
    words = model.bist_register_words(results)
    assert words[model.REGISTER_BIST_FAIL] == (1 << 0) | (1 << 7) | (1 << 18)
    assert words[0x10] == 0x112
    assert words[0x11] == 0x1FF << 9
    assert words[0x12] == 0
    assert words[0x13] == 0x103


# PARAM

def test_param_reset_value():
    assert model.decode_param(model.PARAM_RESET) == model.Params(1, 1, 0, 0, (0, 1, 2))


def test_param_fields():
    word = model.encode_param(model.Params(3, 15, 3, 511, (63, 0, 42)))
    assert word == 0x002A_003F_01FF_03F3
    assert model.decode_param(word) == model.Params(3, 15, 3, 511, (63, 0, 42))
    assert model.decode_param(word | 0x8000_0000_0000_0C0C) == model.decode_param(word)
    with pytest.raises(ValueError):
        model.encode_param(model.Params(3, 16, 0, 0, (0, 1, 2)))
    with pytest.raises(ValueError):
        model.encode_param(model.Params(3, 1, 0, 512, (0, 1, 2)))


def test_param_validation():
    def valid(n, iterations, s):
        return model.param_is_valid(model.encode_param(model.Params(n, iterations, 1, 5, s)))

    assert not valid(0, 1, (1, 2, 3))
    assert not valid(3, 0, (1, 2, 3))
    assert not valid(2, 1, (4, 4, 3))
    assert not valid(3, 1, (1, 4, 4))
    assert not valid(3, 1, (4, 1, 4))
    assert valid(2, 1, (1, 4, 4))
    assert valid(1, 1, (4, 4, 4))
    assert valid(3, 15, (0, 63, 31))
    assert model.param_is_valid(model.PARAM_RESET)


# BIST

def bist(*faults):
    return model.run_bist(model.Memory(faults))


def test_bist_good_memory():
    result = bist()
    assert not result.fail
    assert result.first_row == 0
    assert result.operations == 7680


def test_bist_good_memory_with_random_contents():
    generator = random.Random(2)
    result = model.run_bist(model.Memory(initial=[generator.getrandbits(256) for _ in range(256)]))
    assert not result.fail and result.operations == 7680


def test_bist_sequence():
    operations = list(model.bist_operations())
    assert len(operations) == 7680
    reads = [operation for operation in operations if not operation.write]
    assert len(reads) == 2 * 1280 + 256
    assert operations[256] == model.BistOperation(False, 0, 0, 0)
    assert operations[256 + 512 * 2] == model.BistOperation(False, 255, 0, 0)
    assert operations[2560] == model.BistOperation(True, 0, 0, 1)
    decoder = operations[5120 + 50:5120 + 60]
    assert [operation.row for operation in decoder] == [5, 4, 7, 1, 13, 21, 37, 69, 133, 5]
    assert [operation.write for operation in decoder] == [True] * 9 + [False]
    assert [operation.invert for operation in decoder] == [0] + [1] * 8 + [0]


def test_bist_data_backgrounds():
    assert model.bist_data(7, 0, 0) == 0
    assert model.bist_data(7, 1, 0) == (1 << 256) - 1
    assert model.bist_data(0, 0, 1) & 0xF == 0xA
    assert model.bist_data(1, 0, 1) & 0xF == 0x5
    assert model.bist_data(2, 1, 1) & 0xF == 0x5


@pytest.mark.parametrize(
    "fault, row, operation",
    [
        (model.StuckAtFault(37, 5, 1), 37, 256 + 2 * 37),
        (model.StuckAtFault(37, 5, 0), 37, 768 + 2 * 37),
        (model.TransitionFault(100, 7, True), 100, 768 + 2 * 100),
        (model.TransitionFault(100, 7, False), 100, 1280 + 2 * (255 - 100)),
        (model.CouplingFault(10, 0, 200, 0, 1), 200, 256 + 2 * 200),
        (model.CouplingFault(200, 0, 10, 0, 1), 10, 1280 + 2 * (255 - 10)),
        (model.RowAliasFault(20, 20 ^ 8), 28, 256 + 2 * 28),
        (model.RowAliasFault(28, 28 ^ 8), 28, 256 + 2 * 28),
        (model.AddressBitFault(3, 0), 8, 256 + 2 * 8),
        (model.AddressBitFault(3, 1), 8, 256 + 2 * 8),
        (model.AddressBitFault(0, 1), 1, 256 + 2 * 1),
        (model.AddressBitFault(7, 0), 128, 256 + 2 * 128),
        (model.ReadBitFault(3, 1), 0, 256),
        (model.ReadBitFault(200, 0), 0, 768),
        (model.BridgeFault(77, 10), 77, 2560 + 256 + 2 * 77),
    ],
)
def test_bist_fault_first_row(fault, row, operation):
    result = bist(fault)
    assert result.fail
    assert result.first_row == row
    assert result.first_fail_operation == operation
    assert result.operations == 7680


# committed cases

def test_committed_cases_match_model():
    differing, count = gen_cases.compare(gen_cases.CASES_FOLDER)
    assert count == 108
    assert differing == []


def test_case_inputs_are_consistent():
    for entry in gen_cases.CASES:
        params = entry["params"]
        generator = random.Random(entry["seed"])
        true_bits = [gen_cases.random_bits(generator) for _ in range(params.n)]
        llrs, syndromes, priors = gen_cases.make_case(entry)
        shifts = [64 * offset for offset in model.offsets(params)]
        parity0 = np.zeros(N, dtype=np.uint8)
        parity1 = np.zeros(N, dtype=np.uint8)
        for f in range(params.n):
            parity0 ^= true_bits[f]
            parity1 ^= np.roll(true_bits[f], -shifts[f])
        assert np.array_equal(parity0, syndromes[0])
        assert np.array_equal(parity1, syndromes[1])
        for f in range(params.n):
            wrong = np.mean((llrs[f] < 0) != (true_bits[f] == 1))
            assert wrong < (0.5 if entry["quality"] == "noisy" else 0.15)
            has_minus_eight = np.mean(llrs[f] == -8)
            assert has_minus_eight >= (0.05 if entry["minus_eight"] else 0.0)
            if not entry["minus_eight"]:
                assert has_minus_eight == 0
