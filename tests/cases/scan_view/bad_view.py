"""Writes a bad copy of the scan chain view, consistent in itself, that
flow/views_scan_readback.py must fail.

usage: python3 tests/cases/scan_view/bad_view.py swap|drop VIEWS_DIR BAD_DIR

swap: flops 300 and 301 of chain 5 change places, in the scan DEF and the table.
drop: flop 300 of chain 5 is left out of both; the table's length and the
parities behind it follow, so only the references can tell.
"""
import os
import re
import sys

DESIGN = "woad_tpr"
CHAIN = 5
POSITION = 300


def bad_scandef(lines, mode):
    start = lines.index(f"- chain{CHAIN}\n")
    members = []
    for index in range(start + 1, len(lines)):
        if lines[index].lstrip().startswith("+ STOP"):
            break
        if "( IN SI )" in lines[index]:
            members.append(index)
    if len(members) <= POSITION + 1:
        raise SystemExit(f"chain {CHAIN} has {len(members)} flops, too few for the case")
    first, second = members[POSITION], members[POSITION + 1]
    name = lambda index: re.search(r"(\S+) \( IN SI \)", lines[index]).group(1)
    if mode == "swap":
        a, b = name(first), name(second)
        lines[first] = lines[first].replace(a, b)
        lines[second] = lines[second].replace(b, a)
    else:
        if POSITION == 0:
            lines[second] = lines[second].replace("     ", "  + ORDERED", 1)
        del lines[first]
    return lines


def bad_table(lines, mode):
    flops = [i for i, line in enumerate(lines) if line.split()[:2] == ["flop", str(CHAIN)]]
    first, second = flops[POSITION], flops[POSITION + 1]
    if mode == "swap":
        a, b = lines[first].split(), lines[second].split()
        lines[first] = f"flop {a[1]:<2} {int(a[2]):4d} {a[3]:<4} {b[4]}\n"
        lines[second] = f"flop {b[1]:<2} {int(b[2]):4d} {b[3]:<4} {a[4]}\n"
        return lines
    flip = {"even": "odd", "odd": "even"}
    for index in flops[POSITION + 1:]:
        f = lines[index].split()
        lines[index] = f"flop {f[1]:<2} {int(f[2]) - 1:4d} {flip[f[3]]:<4} {f[4]}\n"
    del lines[first]
    for index, line in enumerate(lines):
        f = line.split()
        if f[:2] == ["chain", str(CHAIN)]:
            lines[index] = line.replace(f" {f[4]} ", f" {int(f[4]) - 1} ", 1)
            lines[index] = lines[index].rstrip()[: -len(f[9])] + flip[f[9]] + "\n"
    return lines


def main(argv):
    if len(argv) != 4 or argv[1] not in ("swap", "drop"):
        print(__doc__.strip().splitlines()[3])
        return 2
    mode, views_dir, bad_dir = argv[1:]
    os.makedirs(bad_dir, exist_ok=True)
    for name, change in ((f"{DESIGN}.scandef", bad_scandef), (f"{DESIGN}_scan_chains.txt", bad_table)):
        with open(os.path.join(views_dir, name)) as source:
            lines = source.readlines()
        with open(os.path.join(bad_dir, name), "w") as target:
            target.writelines(change(lines, mode))
    print(f"{mode}: chain {CHAIN}, flop {POSITION}, written to {bad_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
