from dataclasses import dataclass

import numpy as np

SECTOR_BITS = 32768
SECTOR_WORDS = 512
WORD_BITS = 64
SLOTS = 3
BEATS = 2048
VALUES_PER_BEAT = 16
SYNDROME_BEATS = 512
LLR_LIMIT = 7
V2C_LIMIT = 15

TYPE_LLR = 0x01
TYPE_CONFIG_WRITE = 0x02
TYPE_CONFIG_READ = 0x03
TYPE_BIST_START = 0x04
TYPE_PRIOR = 0x81
TYPE_CONFIG_RESPONSE = 0x83

REGISTER_ID = 0x00
REGISTER_PARAM = 0x01
REGISTER_STATUS = 0x02
REGISTER_ERRORS = 0x03
REGISTER_BIST_FAIL = 0x04
REGISTER_BIST_RESULT = (0x10, 0x11, 0x12, 0x13)

PARAM_RESET = 0x0002_0100_0000_0011

ROWS = 256
ROW_BITS = 256
ROW_MASK = (1 << ROW_BITS) - 1
ADDRESS_BITS = 8
MACROS = 19
BIST_OPERATIONS = 7680


@dataclass(frozen=True)
class Params:
    n: int
    iterations: int
    beta: int
    k: int
    s: tuple


def as_params(params):
    if isinstance(params, Params):
        return params
    if isinstance(params, dict):
        return Params(params["n"], params["iterations"], params["beta"], params["k"], tuple(params["s"]))
    raise TypeError("params must be Params or dict")


# PARAM register

PARAM_FIELDS = (
    ("n", 0, 2),
    ("iterations", 4, 4),
    ("beta", 8, 2),
    ("k", 16, 9),
    ("s0", 32, 6),
    ("s1", 40, 6),
    ("s2", 48, 6),
)


def encode_param(params):
    params = as_params(params)
    if len(params.s) != SLOTS:
        raise ValueError("s must hold three sector indices")
    values = {
        "n": params.n,
        "iterations": params.iterations,
        "beta": params.beta,
        "k": params.k,
        "s0": params.s[0],
        "s1": params.s[1],
        "s2": params.s[2],
    }
    word = 0
    for name, low, width in PARAM_FIELDS:
        value = values[name]
        if value < 0 or value >= (1 << width):
            raise ValueError(f"PARAM field {name} = {value} does not fit {width} bits")
        word |= value << low
    return word


def decode_param(word):
    fields = {}
    for name, low, width in PARAM_FIELDS:
        fields[name] = (word >> low) & ((1 << width) - 1)
    return Params(fields["n"], fields["iterations"], fields["beta"], fields["k"], (fields["s0"], fields["s1"], fields["s2"]))


def param_problem(params):
    params = as_params(params)
    if params.n == 0:
        return "n = 0"
    if params.iterations == 0:
        return "iterations = 0"
    active = list(params.s[: params.n])
    if len(set(active)) != len(active):
        return "equal sector indices among active slots"
    return None


def param_is_valid(word):
    return param_problem(decode_param(word)) is None


def check_params(params):
    params = as_params(params)
    if not 1 <= params.n <= SLOTS:
        raise ValueError(f"n = {params.n} out of range")
    if not 1 <= params.iterations <= 15:
        raise ValueError(f"iterations = {params.iterations} out of range")
    if not 0 <= params.beta <= 3:
        raise ValueError(f"beta = {params.beta} out of range")
    if not 0 <= params.k < SECTOR_WORDS:
        raise ValueError(f"k = {params.k} out of range")
    if len(params.s) != SLOTS or any(not 0 <= sector <= 63 for sector in params.s):
        raise ValueError(f"s = {params.s} out of range")
    problem = param_problem(params)
    if problem is not None:
        raise ValueError(problem)
    return params


def offsets(params):
    params = as_params(params)
    return [(params.k * params.s[f]) % SECTOR_WORDS for f in range(params.n)]


# packet headers and registers

def llr_header(slot):
    return (TYPE_LLR << 56) | (slot & 3)


def config_write_header(address):
    return (TYPE_CONFIG_WRITE << 56) | (address & 0xFF)


def config_read_header(address):
    return (TYPE_CONFIG_READ << 56) | (address & 0xFF)


def bist_start_header():
    return TYPE_BIST_START << 56


def prior_header(slot, sector):
    return (TYPE_PRIOR << 56) | ((sector & 0x3F) << 8) | (slot & 3)


def config_response_header(address, error=False):
    return (TYPE_CONFIG_RESPONSE << 56) | (int(bool(error)) << 8) | (address & 0xFF)


def packet_type(header):
    return (header >> 56) & 0xFF


def id_word(lanes):
    return (0x7470 << 16) | (0x01 << 8) | (lanes & 0xFF)


def bist_register_words(results):
    if len(results) != MACROS:
        raise ValueError("one (fail, first row) pair per macro")
    words = {REGISTER_BIST_FAIL: 0}
    for address in REGISTER_BIST_RESULT:
        words[address] = 0
    for macro, (fail, first_row) in enumerate(results):
        words[REGISTER_BIST_FAIL] |= int(bool(fail)) << macro
        register = REGISTER_BIST_RESULT[macro // 6]
        position = 9 * (macro % 6)
        words[register] |= ((int(bool(fail)) << 8) | (first_row & 0xFF)) << position
    return words


# beats

NIBBLE_SHIFTS = np.arange(VALUES_PER_BEAT, dtype=np.uint64) * np.uint64(4)
BIT_SHIFTS = np.arange(WORD_BITS, dtype=np.uint64)


def pack_values(values):
    values = np.asarray(values, dtype=np.int64)
    if values.shape != (SECTOR_BITS,):
        raise ValueError("a sector holds 32,768 values")
    if values.min() < -8 or values.max() > 7:
        raise ValueError("values must lie in -8..7")
    nibbles = (values & 0xF).astype(np.uint64).reshape(BEATS, VALUES_PER_BEAT)
    return np.bitwise_or.reduce(nibbles << NIBBLE_SHIFTS, axis=1)


def unpack_values(beats):
    beats = np.asarray(beats, dtype=np.uint64)
    if beats.shape != (BEATS,):
        raise ValueError("a sector takes 2,048 beats")
    nibbles = ((beats[:, None] >> NIBBLE_SHIFTS) & np.uint64(0xF)).astype(np.int16)
    return ((nibbles ^ 8) - 8).reshape(SECTOR_BITS)


def pack_syndromes(bits):
    bits = np.asarray(bits, dtype=np.uint64)
    if bits.shape != (SECTOR_BITS,):
        raise ValueError("a syndrome set holds 32,768 checks")
    if bits.max() > 1:
        raise ValueError("syndrome bits must be 0 or 1")
    return np.bitwise_or.reduce(bits.reshape(SYNDROME_BEATS, WORD_BITS) << BIT_SHIFTS, axis=1)


def unpack_syndromes(beats):
    beats = np.asarray(beats, dtype=np.uint64)
    if beats.shape != (SYNDROME_BEATS,):
        raise ValueError("a syndrome set takes 512 beats")
    return ((beats[:, None] >> BIT_SHIFTS) & np.uint64(1)).astype(np.uint8).reshape(SECTOR_BITS)


def write_hex(path, words):
    with open(path, "w") as stream:
        for word in words:
            stream.write(f"{int(word):016x}\n")


def read_hex(path):
    with open(path) as stream:
        return np.array([int(line, 16) for line in stream if line.strip()], dtype=np.uint64)


# pass

def sat(values, limit):
    return np.clip(values, -limit, limit)


def check_node(v, syndrome, beta):
    v = np.asarray(v, dtype=np.int16)
    column = v.ndim == 1
    if column:
        v = v[:, None]
    syndrome = np.asarray(syndrome, dtype=np.int16)
    slots = v.shape[0]
    decision = (v < 0).astype(np.int16)
    magnitude = np.abs(v)
    parity = np.bitwise_xor.reduce(decision, axis=0) ^ syndrome
    c2v = np.empty_like(v)
    for f in range(slots):
        sign = parity ^ decision[f]
        if slots == 1:
            size = np.full(v.shape[1], LLR_LIMIT, dtype=np.int16)
        else:
            least = np.delete(magnitude, f, axis=0).min(axis=0)
            size = np.minimum(LLR_LIMIT, np.maximum(0, least - beta))
        c2v[f] = np.where(sign == 1, -size, size)
    if column:
        return c2v[:, 0]
    return c2v


def run_pass(params, llrs, syndromes):
    params = check_params(params)
    slots = params.n
    if len(llrs) < slots:
        raise ValueError("one LLR array per active slot")
    llr = np.array([np.asarray(llrs[f], dtype=np.int16) for f in range(slots)])
    if llr.shape != (slots, SECTOR_BITS):
        raise ValueError("a sector holds 32,768 LLRs")
    if llr.min() < -8 or llr.max() > 7:
        raise ValueError("LLRs must lie in -8..7")
    llr = np.maximum(llr, -LLR_LIMIT)

    syndrome = [np.asarray(syndromes[t], dtype=np.int16) for t in range(2)]
    for bits in syndrome:
        if bits.shape != (SECTOR_BITS,) or bits.min() < 0 or bits.max() > 1:
            raise ValueError("a syndrome set is 32,768 bits")

    # set-1 check j covers bit j + shift of slot f
    shifts = [WORD_BITS * offset for offset in offsets(params)]
    llr_set1 = np.array([np.roll(llr[f], -shifts[f]) for f in range(slots)])

    m0 = np.zeros_like(llr)
    m1 = np.zeros_like(llr)
    for _ in range(params.iterations):
        v = sat(llr + m1, V2C_LIMIT)
        m0 = check_node(v, syndrome[0], params.beta)

        m0_set1 = np.array([np.roll(m0[f], -shifts[f]) for f in range(slots)])
        v = sat(llr_set1 + m0_set1, V2C_LIMIT)
        c2v = check_node(v, syndrome[1], params.beta)
        m1 = np.array([np.roll(c2v[f], shifts[f]) for f in range(slots)])

    priors = sat(m0 + m1, LLR_LIMIT).astype(np.int8)
    return [priors[f] for f in range(slots)]


# memory BIST

@dataclass(frozen=True)
class StuckAtFault:
    row: int
    bit: int
    value: int


@dataclass(frozen=True)
class TransitionFault:
    row: int
    bit: int
    rising: bool


@dataclass(frozen=True)
class CouplingFault:
    aggressor_row: int
    aggressor_bit: int
    victim_row: int
    victim_bit: int
    value: int


@dataclass(frozen=True)
class RowAliasFault:
    row: int
    alias: int


@dataclass(frozen=True)
class AddressBitFault:
    bit: int
    value: int


@dataclass(frozen=True)
class ReadBitFault:
    bit: int
    value: int


@dataclass(frozen=True)
class BridgeFault:
    row: int
    bit: int


def force_bit(word, bit, value):
    if value:
        return word | (1 << bit)
    return word & ~(1 << bit)


class Memory:
    def __init__(self, faults=(), initial=None):
        self.faults = list(faults)
        if initial is None:
            self.cells = [0] * ROWS
        else:
            self.cells = [int(word) & ROW_MASK for word in initial]
        if len(self.cells) != ROWS:
            raise ValueError("a fakeram7_256x256 has 256 rows")

    def cell_row(self, row):
        for fault in self.faults:
            if isinstance(fault, AddressBitFault):
                row = force_bit(row, fault.bit, fault.value)
        for fault in self.faults:
            if isinstance(fault, RowAliasFault) and row == fault.alias:
                row = fault.row
        return row

    def stuck(self, cell_row, word):
        for fault in self.faults:
            if isinstance(fault, StuckAtFault) and fault.row == cell_row:
                word = force_bit(word, fault.bit, fault.value)
        return word

    def write(self, row, data):
        cell_row = self.cell_row(row)
        old = self.cells[cell_row]
        new = data & ROW_MASK
        for fault in self.faults:
            if isinstance(fault, BridgeFault) and fault.row == cell_row:
                both = (new >> fault.bit) & (new >> (fault.bit + 1)) & 1
                new = force_bit(force_bit(new, fault.bit, both), fault.bit + 1, both)
            if isinstance(fault, TransitionFault) and fault.row == cell_row:
                before = (old >> fault.bit) & 1
                after = (new >> fault.bit) & 1
                if fault.rising and before == 0 and after == 1:
                    new = force_bit(new, fault.bit, 0)
                if not fault.rising and before == 1 and after == 0:
                    new = force_bit(new, fault.bit, 1)
        new = self.stuck(cell_row, new)
        self.cells[cell_row] = new
        for fault in self.faults:
            if isinstance(fault, CouplingFault) and fault.aggressor_row == cell_row:
                rose = ((old >> fault.aggressor_bit) & 1) == 0 and ((new >> fault.aggressor_bit) & 1) == 1
                if rose:
                    victim = force_bit(self.cells[fault.victim_row], fault.victim_bit, fault.value)
                    self.cells[fault.victim_row] = self.stuck(fault.victim_row, victim)

    def read(self, row):
        cell_row = self.cell_row(row)
        word = self.stuck(cell_row, self.cells[cell_row])
        for fault in self.faults:
            if isinstance(fault, ReadBitFault):
                word = force_bit(word, fault.bit, fault.value)
        return word


@dataclass(frozen=True)
class BistOperation:
    write: bool
    row: int
    invert: int
    checker: int


@dataclass(frozen=True)
class BistResult:
    fail: bool
    first_row: int
    operations: int
    first_fail_operation: int


CHECKER_EVEN_ROW = int("aa" * (ROW_BITS // 8), 16)


def bist_data(row, invert, checker):
    # bit j of row a is invert XOR (checker AND (a[0] XOR j[0]))
    word = 0
    if checker:
        word = CHECKER_EVEN_ROW
        if row & 1:
            word ^= ROW_MASK
    if invert:
        word ^= ROW_MASK
    return word


def march_operations(checker):
    up = range(ROWS)
    down = range(ROWS - 1, -1, -1)
    # both(w D) runs upwards
    for row in up:
        yield BistOperation(True, row, 0, checker)
    for order, expect in ((up, 0), (up, 1), (down, 0), (down, 1)):
        for row in order:
            yield BistOperation(False, row, expect, checker)
            yield BistOperation(True, row, 1 - expect, checker)
    for row in up:
        yield BistOperation(False, row, 0, checker)


def decoder_operations():
    for row in range(ROWS):
        yield BistOperation(True, row, 0, 0)
        for bit in range(ADDRESS_BITS):
            yield BistOperation(True, row ^ (1 << bit), 1, 0)
        yield BistOperation(False, row, 0, 0)


def bist_operations():
    yield from march_operations(0)
    yield from march_operations(1)
    yield from decoder_operations()


def run_bist(memory):
    fail = False
    first_row = 0
    first_fail_operation = -1
    count = 0
    for operation in bist_operations():
        data = bist_data(operation.row, operation.invert, operation.checker)
        if operation.write:
            memory.write(operation.row, data)
        elif memory.read(operation.row) != data and not fail:
            fail = True
            first_row = operation.row
            first_fail_operation = count
        count += 1
    return BistResult(fail, first_row, count, first_fail_operation)
