import argparse
import filecmp
import random
import sys
import tempfile
from pathlib import Path

import numpy as np

import tpr_model as model

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"

# magnitude weights for 0..7 and wrong-sign shares, out of 256
CORRECT_MAGNITUDES = (10, 16, 24, 30, 36, 40, 46, 54)
WRONG_MAGNITUDES = (40, 64, 56, 40, 28, 16, 8, 4)
NOISY_MAGNITUDES = (40, 48, 48, 40, 32, 24, 14, 10)

QUALITIES = {
    "normal": {"wrong": 20, "correct": CORRECT_MAGNITUDES, "mistaken": WRONG_MAGNITUDES},
    "noisy": {"wrong": 80, "correct": NOISY_MAGNITUDES, "mistaken": WRONG_MAGNITUDES},
}


def case(name, n, iterations, beta, k, s, seed, quality="normal", minus_eight=0):
    return {
        "name": name,
        "params": model.Params(n, iterations, beta, k, tuple(s)),
        "seed": seed,
        "quality": quality,
        "minus_eight": minus_eight,
    }


CASES = (
    case("main", 3, 1, 1, 5, (3, 17, 40), seed=101),
    case("adjacent1", 3, 1, 1, 1, (5, 6, 7), seed=102),
    case("adjacent3", 3, 3, 1, 1, (5, 6, 7), seed=102),
    case("one_slot", 1, 2, 0, 9, (12, 0, 0), seed=103),
    case("two_slots", 2, 2, 2, 100, (1, 50, 0), seed=104),
    case("equal_offsets", 2, 2, 1, 256, (2, 4, 0), seed=105),
    case("k0", 3, 1, 1, 0, (10, 20, 30), seed=106),
    case("edges", 3, 2, 3, 511, (0, 63, 31), seed=107, minus_eight=40),
    case("beta0", 3, 4, 0, 77, (8, 9, 60), seed=108),
    case("second", 2, 1, 1, 3, (40, 41, 0), seed=109),
    case("noisy", 3, 2, 1, 13, (33, 2, 61), seed=110, quality="noisy"),
    case("reverse3", 3, 3, 1, 1, (5, 4, 3), seed=111),
    case("wrap2", 3, 2, 1, 2, (0, 1, 63), seed=112),
)

PARAMS_BAD = (
    model.Params(0, 1, 1, 5, (3, 17, 40)),
    model.Params(3, 0, 1, 5, (3, 17, 40)),
    model.Params(2, 2, 1, 5, (9, 9, 40)),
    model.Params(3, 2, 1, 5, (3, 17, 17)),
    model.Params(3, 2, 1, 5, (21, 17, 21)),
)

PARAMS_GOOD_EDGE = (
    model.Params(2, 2, 1, 5, (5, 6, 6)),
    model.Params(3, 15, 1, 5, (3, 17, 40)),
    model.Params(3, 1, 1, 511, (3, 17, 40)),
    model.Params(1, 1, 0, 0, (7, 7, 7)),
    model.Params(3, 15, 3, 511, (63, 0, 62)),
)

MIN_MINUS_EIGHT_SHARE = 0.05

# operations of a BIST run lost to tst_mode, and how far the window may slide without changing the result
BIST_WINDOW = (1200, 1360)
BIST_WINDOW_SLACK = 64

CASE_FILES = (
    "param.hex",
    "llr0.hex",
    "llr1.hex",
    "llr2.hex",
    "syn.hex",
    "prior0.hex",
    "prior1.hex",
    "prior2.hex",
)


def random_bytes(generator, count):
    return np.frombuffer(generator.randbytes(count), dtype=np.uint8)


def random_bits(generator):
    return np.unpackbits(random_bytes(generator, model.SECTOR_BITS // 8), bitorder="little")


def draw_magnitudes(draw, weights):
    thresholds = np.cumsum(weights)
    if thresholds[-1] != 256:
        raise ValueError("magnitude weights must add up to 256")
    return np.searchsorted(thresholds, draw, side="right").astype(np.int16)


def draw_llrs(generator, true_bits, quality, minus_eight):
    setting = QUALITIES[quality]
    wrong = random_bytes(generator, model.SECTOR_BITS) < setting["wrong"]
    magnitude_draw = random_bytes(generator, model.SECTOR_BITS)
    magnitude = np.where(
        wrong,
        draw_magnitudes(magnitude_draw, setting["mistaken"]),
        draw_magnitudes(magnitude_draw, setting["correct"]),
    )
    believed_one = (true_bits == 1) ^ wrong
    llrs = np.where(believed_one, -magnitude, magnitude)

    # -8 only where the channel believes a one
    eight_draw = random_bytes(generator, model.SECTOR_BITS)
    llrs = np.where(believed_one & (eight_draw < minus_eight), -8, llrs)
    return llrs.astype(np.int16)


def make_case(entry):
    params = entry["params"]
    generator = random.Random(entry["seed"])
    shifts = [model.WORD_BITS * offset for offset in model.offsets(params)]

    true_bits = [random_bits(generator) for _ in range(params.n)]
    syndrome0 = np.zeros(model.SECTOR_BITS, dtype=np.uint8)
    syndrome1 = np.zeros(model.SECTOR_BITS, dtype=np.uint8)
    for f in range(params.n):
        syndrome0 ^= true_bits[f]
        syndrome1 ^= np.roll(true_bits[f], -shifts[f])

    llrs = [draw_llrs(generator, true_bits[f], entry["quality"], entry["minus_eight"]) for f in range(params.n)]
    for f in range(params.n, model.SLOTS):
        nibbles = random_bytes(generator, model.SECTOR_BITS).astype(np.int16) & 0xF
        llrs.append((nibbles ^ 8) - 8)

    if entry["minus_eight"]:
        share = min(np.mean(llrs[f] == -8) for f in range(params.n))
        if share < MIN_MINUS_EIGHT_SHARE:
            raise ValueError(f"{entry['name']}: only {share:.3f} of the LLRs are -8")

    priors = model.run_pass(params, llrs[: params.n], [syndrome0, syndrome1])
    return llrs, [syndrome0, syndrome1], priors


def write_case(folder, entry):
    params = entry["params"]
    llrs, syndromes, priors = make_case(entry)
    folder.mkdir(parents=True, exist_ok=True)
    model.write_hex(folder / "param.hex", [model.encode_param(params)])
    for f in range(model.SLOTS):
        model.write_hex(folder / f"llr{f}.hex", model.pack_values(llrs[f]))
    syndrome_beats = np.concatenate([model.pack_syndromes(syndromes[0]), model.pack_syndromes(syndromes[1])])
    model.write_hex(folder / "syn.hex", syndrome_beats)
    zero_beats = np.zeros(model.BEATS, dtype=np.uint64)
    for f in range(model.SLOTS):
        beats = model.pack_values(priors[f]) if f < params.n else zero_beats
        model.write_hex(folder / f"prior{f}.hex", beats)


def write_param_lists(folder):
    for params in PARAMS_BAD:
        if model.param_is_valid(model.encode_param(params)):
            raise ValueError(f"{params} should be out of range")
    for params in PARAMS_GOOD_EDGE:
        if not model.param_is_valid(model.encode_param(params)):
            raise ValueError(f"{params} should be in range")
    model.write_hex(folder / "params_bad.hex", [model.encode_param(params) for params in PARAMS_BAD])
    model.write_hex(folder / "params_good_edge.hex", [model.encode_param(params) for params in PARAMS_GOOD_EDGE])


# chip enable low for operations first to last; fakeram7_256x256 holds rd_out while ce_in is low,
# so a lost read returns the last word read
class WindowedMemory(model.Memory):
    def __init__(self, first, last):
        super().__init__()
        self.first = first
        self.last = last
        self.count = 0
        self.output = 0

    def lost(self):
        lost = self.first <= self.count <= self.last
        self.count += 1
        return lost

    def write(self, row, data):
        if not self.lost():
            super().write(row, data)

    def read(self, row):
        if not self.lost():
            self.output = super().read(row)
        return self.output


def bist_window_words():
    first, last = BIST_WINDOW
    outcomes = set()
    for shift in range(-BIST_WINDOW_SLACK, BIST_WINDOW_SLACK + 1):
        result = model.run_bist(WindowedMemory(first + shift, last + shift))
        outcomes.add((result.fail, result.first_row))
    if len(outcomes) != 1:
        raise ValueError(f"BIST window {BIST_WINDOW}: the result depends on its alignment: {sorted(outcomes)}")
    fail, first_row = outcomes.pop()
    if not fail:
        raise ValueError(f"BIST window {BIST_WINDOW} makes no macro fail")
    words = model.bist_register_words([(fail, first_row)] * model.MACROS)
    registers = [model.REGISTER_BIST_FAIL, *model.REGISTER_BIST_RESULT]
    return [first, last] + [words[address] for address in registers]


def case_table():
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - n",
        "     - iterations",
        "     - beta",
        "     - k",
        "     - s0, s1, s2",
        "     - set-1 offsets d_f (words)",
        "     - PARAM",
    ]
    for entry in CASES:
        params = entry["params"]
        offsets = ", ".join(str(offset) for offset in model.offsets(params))
        lines += [
            f"   * - ``{entry['name']}``",
            f"     - {params.n}",
            f"     - {params.iterations}",
            f"     - {params.beta}",
            f"     - {params.k}",
            f"     - {', '.join(str(sector) for sector in params.s)}",
            f"     - {offsets}",
            f"     - ``{model.encode_param(params):016x}``",
        ]
    return "\n".join(lines)


README = """Bench cases
===========

The files in this folder are generated by ``model/gen_cases.py`` from the Python reference model, except the folders ``congestion``, ``floorplan``, ``bist_fault``, ``scan_order``, ``scan_view``, ``placement_view``, ``views``, ``drc_windows``, ``spares`` and ``eco_trial``.
Do not edit them.
``congestion`` holds hand-written DEF files that test ``flow/congestion_map.py``: ``good.def`` passes, and each ``bad_*.def`` must fail.
``floorplan`` holds hand-written OpenROAD scripts for ``scripts/check_floorplan``: ``move_strip_cell.tcl`` makes a database that must fail the west-strip items, and ``join_buffers.tcl`` tests ``flow/region_join.tcl``.
``bist_fault`` holds hand-written case files of ``scripts/bist_fault``; each ``bad_*.case`` must fail.
``scan_order`` holds hand-written OpenROAD scripts that plant faults in the scan order stage's database, each of which ``flow/check_scan_order.tcl`` must fail: ``move_chain_end_buffer.tcl`` moves the input of a buffer that drives both function and the scan-out path onto the last flop, and ``reconnect_d_pin.tcl`` moves one flop's data input.
``scan_view`` holds ``bad_view.py``, which writes a scan chain view with two flops swapped or one dropped; ``flow/views_scan_readback.py`` must fail it.
``placement_view`` holds hand-written item files of ``flow/placement_view.py``: ``good.txt`` draws, and each ``bad_*.txt`` (no macro, no cell, no clock net) must fail.
``views`` holds ``shift_budget.sh``, which writes a func SDC view at SS with one output budget 2 ps larger, and ``model_arc.sh``, which writes a func late model at SS whose first setup check is 2 ps smaller; the views' readback must fail on each.
``drc_windows`` holds ``duplicate_window.sh``, which copies one DRC draw with one window twice; ``scripts/drc_windows`` must fail on it.
``spares`` holds three OpenROAD scripts that spoil a placed database: ``remove_cluster.tcl`` removes the cluster whose loss leaves the farthest register, ``share_tie.tcl`` puts two spare inputs on one tie, and ``move_spare.tcl`` moves one spare 1 um off its site; ``scripts/check_spares`` must fail each.
``eco_trial`` holds OpenROAD scripts that spoil a metal-only trial: ``move_spare.tcl`` moves one spare cell by one site and ``add_cell.tcl`` adds a cell; the trial's frozen check must fail each.
``python3 model/gen_cases.py`` writes them again, and ``python3 model/gen_cases.py --check`` fails when a committed file differs from what the model gives.
The seeds are fixed, so every run gives the same files.

Every ``.hex`` file is read with ``$readmemh``.
It has one word a line, 16 lower-case hex digits, and no other lines.

Files of a case
---------------

.. list-table::
   :header-rows: 1

   * - File
     - Lines
     - Content
   * - ``param.hex``
     - 1
     - the PARAM register value
   * - ``llr0.hex`` to ``llr2.hex``
     - 2,048
     - the LLR payload beats of slots 0 to 2 as the read channel sends them, with random data for an inactive slot
   * - ``syn.hex``
     - 1,024
     - syndrome beats 0 to 511 of set 0, then beats 0 to 511 of set 1
   * - ``prior0.hex`` to ``prior2.hex``
     - 2,048
     - the expected prior payload beats of slots 0 to 2, all zero for an inactive slot

Beat layouts are those of the Woad-TPR interface document: LLR or prior bit 16b+i in bits 4i+3:4i of beat b, and check 64q+i of a set in bit i of its beat q.

Each case draws the true bits of its failed sectors at random and computes both syndromes from them, so the true bits satisfy every check.
LLRs mostly carry the true sign, with magnitudes spread over 0 to 7, some wrong signs and some zeros.
Case ``noisy`` has many wrong signs.
Case ``edges`` has at least 5% LLRs of -8, which the block takes as -7; no other case has -8 in an active slot.
Cases ``adjacent1`` and ``adjacent3`` have the same inputs.
Case ``second`` has its own random data and serves as the second pass of back-to-back runs.
Sector indices of inactive slots are not checked, so ``one_slot`` sets them to 0.

CASE_TABLE

Parameter words
---------------

``params_bad.hex`` holds PARAM words that must be rejected as bad packets: n = 0, iterations = 0, s0 = s1 with n = 2, s1 = s2 with n = 3, and s0 = s2 with n = 3.
``params_good_edge.hex`` holds PARAM words at the edges of the legal ranges: s1 = s2 with n = 2 (slot 2 is inactive), iterations = 15, k = 511, n = 1 with all three sector indices equal, and beta = 3 with s0 = 63.
Their reserved bits are zero.

BIST with lost operations
-------------------------

``bist_window.hex`` describes a BIST run during which ``tst_mode`` holds every macro's chip enable low.
Its seven lines are the first and last lost operation (numbered from 0 in the order of the Woad-TPR interface, section Memory BIST), then the expected BIST_FAIL and BIST_RESULT0 to BIST_RESULT3.
The model loses every write in the window and returns the last read word for a lost read, as fakeram7_256x256 holds ``rd_out`` while ``ce_in`` is low.
The window spans the end of the second solid March C- element, so the last rows keep ~D, and the first read of the third element (row 255) fails in every macro.
The generator checks that sliding the window by up to 64 operations either way gives the same registers.
"""


def generate(folder):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    for entry in CASES:
        write_case(folder / entry["name"], entry)
    write_param_lists(folder)
    model.write_hex(folder / "bist_window.hex", bist_window_words())
    (folder / "README.rst").write_text(README.replace("CASE_TABLE", case_table()))
    names = [f"{entry['name']}/{file}" for entry in CASES for file in CASE_FILES]
    return names + ["params_bad.hex", "params_good_edge.hex", "bist_window.hex", "README.rst"]


def compare(committed):
    committed = Path(committed)
    with tempfile.TemporaryDirectory() as scratch:
        names = generate(scratch)
        differing = []
        for name in names:
            target = committed / name
            if not target.is_file() or not filecmp.cmp(Path(scratch) / name, target, shallow=False):
                differing.append(name)
        return differing, len(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_FOLDER)
    parser.add_argument("--check", action="store_true", help="compare the committed cases with the model")
    arguments = parser.parse_args()

    if arguments.check:
        differing, count = compare(arguments.out)
        for relative in differing:
            print(f"differs from the model or is missing: {arguments.out / relative}")
        if differing:
            return 1
        print(f"{count} case files match the model")
        return 0

    names = generate(arguments.out)
    print(f"wrote {len(names)} files to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
