#!/usr/bin/env python3
"""Cell count and Vt share of flat netlists"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
STD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLOP = re.compile(r"^(DFF|SDF)")


def count(path):
    text = open(path).read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    totals = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        match = STD_CELL.search(master)
        if not match:
            totals["macros"] += 1
        elif master.startswith(PHYSICAL):
            totals["physical"] += 1
        else:
            totals["cells"] += 1
            totals["vt_" + match.group(1)] += 1
            if FLOP.match(master):
                totals["flops"] += 1
                if master.startswith("SDF"):
                    totals["scan_flops"] += 1
            if master.startswith("ICG"):
                totals["clock_gates"] += 1
            if master.startswith(("BUF", "INV", "HB")):
                totals["buffers"] += 1
    return modules[-1] if modules else path, totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--max-slvt", type=float, help="fail above this SLVT share in percent")
    args = parser.parse_args()

    failed = False
    print(f"{'level':<12} {'netlist':<36} {'cells':>7} {'flops':>6} {'scan':>6} {'icg':>4} "
          f"{'buf/inv':>7} {'macros':>6} {'LVT%':>6} {'RVT%':>6} {'SLVT%':>6}")
    for path in args.netlists:
        level, totals = count(path)
        cells = totals["cells"]
        if cells == 0:
            print(f"{path}: no standard cells found", file=sys.stderr)
            failed = True
            continue
        share = {vt: 100.0 * totals["vt_" + vt] / cells for vt in ("L", "R", "SL")}
        print(f"{level:<12} {path[-36:]:<36} {cells:>7} {totals['flops']:>6} {totals['scan_flops']:>6} "
              f"{totals['clock_gates']:>4} {totals['buffers']:>7} {totals['macros']:>6} "
              f"{share['L']:>6.1f} {share['R']:>6.1f} {share['SL']:>6.1f}")
        if args.max_slvt is not None and share["SL"] > args.max_slvt:
            print(f"{level}: SLVT share {share['SL']:.1f}% is above {args.max_slvt}%", file=sys.stderr)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
