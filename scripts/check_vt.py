#!/usr/bin/env python3
"""Threshold-voltage mix of the final cells."""

import argparse
import json
import os
import re
import sys

from check_util import CheckError, default_lefs, read_lefs, statements

SLVT_LIMIT_PCT = 25.0

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def masters_from_def(path):
    with open(path) as handle:
        text = handle.read()
    found = []
    for item in statements(text, "COMPONENTS"):
        fields = item.split()
        if fields[0] != "-" or len(fields) < 3:
            raise CheckError(f"unparsed component: {item[:80]}")
        found.append(fields[2])
    return found


def masters_from_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, and a flat netlist holds one")
    found = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [master for master in found if master != "module"]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the final standard cells")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--def", dest="def_path", help="final DEF (default build/dcoh/6_final.def)")
    source.add_argument("--netlist", help="final flat Verilog netlist")
    parser.add_argument("--json", default="build/dcoh/checks/vt.json", help="figures written here")
    args = parser.parse_args()
    path = args.netlist or args.def_path or "build/dcoh/6_final.def"

    try:
        if not os.path.exists(path):
            raise CheckError(f"no final layout or netlist at {path}")
        print(f"check: reading {path}")
        masters = masters_from_netlist(path) if args.netlist else masters_from_def(path)
        sizes, _ = read_lefs(default_lefs())

        # Count logic cells only: fill, decap and taps carry no signal, and macros have no flavor
        counts = {name: [0, 0.0] for name in FLAVORS.values()}
        macros = physical = 0
        for master in masters:
            flavor = KIT_CELL.search(master)
            if master.startswith(PHYSICAL):
                physical += 1
            elif flavor:
                if master not in sizes:
                    raise CheckError(f"cell {master} is in no LEF")
                counts[FLAVORS[flavor[1]]][0] += 1
                counts[FLAVORS[flavor[1]]][1] += sizes[master][0] * sizes[master][1]
            elif master in sizes and sizes[master][2].startswith("BLOCK"):
                macros += 1
            elif master in sizes or re.fullmatch(r"[A-Za-z_][\w$]*", master):
                raise CheckError(f"instance of {master}, which is neither a kit cell nor a macro")
        total = sum(count for count, _ in counts.values())
        area = sum(value for _, value in counts.values())
        if not total:
            raise CheckError("no standard cell found")
    except CheckError as error:
        print(f"FAIL: {error}")
        print("VT FAIL")
        return 1

    share = 100.0 * counts["SLVT"][0] / total
    print()
    print("Threshold-voltage mix")
    print(f"{'flavor':<8} {'cells':>8} {'share':>8} {'area um2':>10} {'area share':>10}")
    for name, (count, value) in counts.items():
        print(f"{name:<8} {count:>8} {100.0 * count / total:>7.2f}% {value:>10.1f} {100.0 * value / area:>9.2f}%")
    print(f"{'total':<8} {total:>8} {'':>8} {area:>10.1f}")
    print(f"left out: {physical} fill, decap and tap cells, {macros} macros")
    print(f"SLVT share {share:.2f}% of cells, limit {SLVT_LIMIT_PCT:.0f}%")

    figures = {
        "source": path,
        "cells": total,
        "slvt_pct": share,
        "limit_pct": SLVT_LIMIT_PCT,
        "flavors": {name: {"cells": count, "area_um2": value} for name, (count, value) in counts.items()},
        "pass": share <= SLVT_LIMIT_PCT,
    }
    os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)
    print(f"check: wrote {args.json}")
    if not figures["pass"]:
        print(f"FAIL: SLVT share {share:.2f}% is over {SLVT_LIMIT_PCT:.0f}%")
        print("VT FAIL")
        return 1
    print("VT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
