#!/usr/bin/env python3
"""Cell counts of a netlist or DEF: by threshold, flops, clock gates, macros, taps."""

import collections
import re
import sys

MACROS = ("fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def masters(path):
    text = open(path).read()
    if path.endswith(".def"):
        body = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", body, re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w+)\s+\\?\S+\s*\(", text, re.M)


def summary(names):
    counts = collections.Counter(names)
    by_vt = collections.Counter()
    flops = gates = taps = macros = 0
    for name, count in counts.items():
        if name in MACROS:
            macros += count
            continue
        match = re.search(r"_ASAP7_75t_(SL|R|L)$", name)
        if name.startswith("TAPCELL"):
            taps += count
            continue
        if match:
            by_vt[THRESHOLDS[match.group(1)]] += count
        if re.match(r"(DFF|SDF)", name):
            flops += count
        if name.startswith("ICG"):
            gates += count
    cells = sum(by_vt.values())
    lines = [f"cells {cells}", f"flops {flops}", f"clock_gates {gates}", f"macros {macros}", f"taps {taps}"]
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * by_vt[vt] / cells if cells else 0.0
        lines.append(f"{vt.lower()}_cells {by_vt[vt]} ({share:.1f}%)")
    return lines, by_vt, cells


def main():
    if len(sys.argv) < 2:
        print("usage: cell_report.py NETLIST.v|LAYOUT.def", file=sys.stderr)
        return 2
    lines, by_vt, cells = summary(masters(sys.argv[1]))
    for line in lines:
        print(f"cells: {line}")
    if cells and by_vt["SLVT"] > 0.25 * cells:
        print("cells: FAIL the SLVT share is over 25% of the cells")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
