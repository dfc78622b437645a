#!/usr/bin/env python3
"""Count the SLVT share of all cells, flat: every copy of the tile and the top's own cells."""

import argparse
import collections
import os
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(SL|SRAM|L|R)\s+\S+\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}


def fail(message):
    print(f"VT SHARE FAIL: {message}")
    sys.exit(1)


def count(path, block=None):
    """Logic cells by flavour, and the instances of the block, in one netlist."""
    if not os.path.isfile(path):
        fail(f"missing netlist {path}")
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    flavours = collections.Counter(FLAVOURS[end] for name, end in CELL.findall(text) if not PHYSICAL.match(name))
    copies = len(re.findall(rf"^\s*{block}\s+\S+\s*\(", text, re.M)) if block else 0
    if not sum(flavours.values()):
        fail(f"{path} holds no ASAP7 cell")
    return flavours, copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block", default="rib_tile")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--max-pct", type=float, required=True, help="largest SLVT share of all cells")
    args = parser.parse_args()

    top, copies = count(args.top_netlist, args.block)
    block, _ = count(args.block_netlist)
    if copies != args.copies:
        fail(f"{args.top_netlist} places {copies} copies of {args.block}, expected {args.copies}")
    flat = top + collections.Counter({flavour: copies * number for flavour, number in block.items()})

    # REPORT
    total = sum(flat.values())
    share = 100 * flat["SLVT"] / total
    lines = [f"{'':12} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7}"]
    for name, counter in ((args.block, block), ("top", top), ("flat", flat)):
        cells = sum(counter.values())
        lines.append(f"{name:12} {cells:8d} {counter['SLVT']:8d} {counter['LVT']:8d} {counter['RVT']:8d} "
                     f"{100 * counter['SLVT'] / cells:7.2f}")
    lines.append(f"flat is {copies} x {args.block} + top; tap, filler and decap cells are left out")
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    if verdict == "FAIL":
        lines.append(f"ERROR SLVT {share:.2f} % of {total} cells, over {args.max_pct:g} %")
    lines.append(f"VT SHARE {verdict}: SLVT {share:.2f} % (at most {args.max_pct:g} %)")
    print("\n".join(lines))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
