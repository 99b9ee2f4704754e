#!/usr/bin/env python3
"""Utilization at placement."""

import argparse
import glob
import json
import os
import re
import sys

TARGET_PCT = 53.0
TOLERANCE_PCT = 3.0

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")


class CheckError(Exception):
    pass


def default_lefs():
    folder = os.path.join(PLATFORM, "lef")
    lefs = [os.path.join(folder, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("R", "L", "SL", "SRAM")]
    return lefs + sorted(glob.glob(os.path.join(folder, "fake*.lef")))


def read_lefs(paths):
    """Sizes and classes of every macro and site in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"no LEF file {path}")
        with open(path) as handle:
            text = handle.read()
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)\s*\n(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not size:
                raise CheckError(f"{path}: {kind} {name} has no SIZE")
            width, height = float(size[1]), float(size[2])
            if kind == "SITE":
                sites[name] = (width, height)
                continue
            found = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            masters[name] = (width, height, " ".join(found[1].split()) if found else "CORE")
    return masters, sites


def statements(text, section):
    match = re.search(rf"^{section}\s+(\d+)\s*;(.*?)^END\s+{section}\b", text, re.M | re.S)
    if not match:
        raise CheckError(f"the DEF has no {section} section")
    items = [item.strip() for item in match[2].split(";") if item.strip()]
    if len(items) != int(match[1]):
        raise CheckError(f"{section}: {len(items)} entries read, the header says {match[1]}")
    return items


def measure(def_path, lef_paths):
    if not os.path.exists(def_path):
        raise CheckError(f"no placed DEF at {def_path}")
    print(f"check: reading {len(lef_paths)} LEF files")
    masters, sites = read_lefs(lef_paths)
    print(f"check: reading {def_path}")
    with open(def_path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError("the DEF has no UNITS DISTANCE MICRONS line")
    scale = float(units[1])

    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise CheckError("the DEF has no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die[1])]
    die_box = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))

    # Take the core as the box of the placement rows, as the placer does
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M)
    if not rows:
        raise CheckError("the DEF has no rows, so it has no core")
    edges = []
    for site, x, y, _, across, up, step_x, step_y in rows:
        if site not in sites:
            raise CheckError(f"row site {site} is in no LEF")
        width, height = sites[site]
        x, y, across, up, step_x, step_y = map(int, (x, y, across, up, step_x, step_y))
        edges.append((x, y, x + (across - 1) * step_x + round(width * scale), y + (up - 1) * step_y + round(height * scale)))
    box = (min(e[0] for e in edges), min(e[1] for e in edges), max(e[2] for e in edges), max(e[3] for e in edges))
    core_width = (box[2] - box[0]) / scale
    core_height = (box[3] - box[1]) / scale
    core_area = core_width * core_height

    # Add up cells, taps and macros
    counts = {"cells": [0, 0.0], "taps": [0, 0.0], "macros": [0, 0.0], "fill": [0, 0.0]}
    unplaced = []
    for item in statements(text, "COMPONENTS"):
        fields = item.split()
        if fields[0] != "-" or len(fields) < 3:
            raise CheckError(f"unparsed component: {item[:80]}")
        name, master = fields[1], fields[2]
        if master not in masters:
            raise CheckError(f"master {master} of {name} is in no LEF")
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(", item):
            unplaced.append(name)
        width, height, kind = masters[master]
        if kind.startswith("BLOCK"):
            group = "macros"
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind == "CORE SPACER" or master.startswith(("FILLER", "DECAP")):
            group = "fill"
        else:
            group = "cells"
        counts[group][0] += 1
        counts[group][1] += width * height
    if unplaced:
        raise CheckError(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")

    used = counts["cells"][1] + counts["taps"][1] + counts["macros"][1]
    return {
        "def": def_path,
        "die_area_um2": (die_box[2] - die_box[0]) * (die_box[3] - die_box[1]) / scale / scale,
        "core_width_um": core_width,
        "core_height_um": core_height,
        "core_area_um2": core_area,
        "cells": counts["cells"][0],
        "cell_area_um2": counts["cells"][1],
        "taps": counts["taps"][0],
        "tap_area_um2": counts["taps"][1],
        "macros": counts["macros"][0],
        "macro_area_um2": counts["macros"][1],
        "fill_cells_left_out": counts["fill"][0],
        "utilization_pct": 100.0 * used / core_area,
    }


def main():
    parser = argparse.ArgumentParser(description="Utilization of the placed layout over its core")
    parser.add_argument("--def", dest="def_path", default="build/dcoh/5_detail_place.def", help="placed DEF")
    parser.add_argument("--lef", action="append", help="LEF file with cell and macro sizes (repeat); default: the platform's")
    parser.add_argument("--json", default="build/dcoh/checks/util.json", help="figures written here")
    args = parser.parse_args()

    low, high = TARGET_PCT - TOLERANCE_PCT, TARGET_PCT + TOLERANCE_PCT
    try:
        figures = measure(args.def_path, args.lef or default_lefs())
    except CheckError as error:
        print(f"FAIL: {error}")
        print("UTIL FAIL")
        return 1

    figures["target_pct"] = TARGET_PCT
    figures["tolerance_pct"] = TOLERANCE_PCT
    figures["pass"] = low <= figures["utilization_pct"] <= high
    rows = [
        ("core", f"{figures['core_width_um']:.2f} x {figures['core_height_um']:.2f} um", f"{figures['core_area_um2']:.1f} um2"),
        ("standard cells", str(figures["cells"]), f"{figures['cell_area_um2']:.1f} um2"),
        ("taps", str(figures["taps"]), f"{figures['tap_area_um2']:.1f} um2"),
        ("macros", str(figures["macros"]), f"{figures['macro_area_um2']:.1f} um2"),
        ("fill, left out", str(figures["fill_cells_left_out"]), ""),
        ("utilization", f"{figures['utilization_pct']:.2f}%", f"target {low:.0f}% to {high:.0f}%"),
    ]
    print()
    print("Utilization at placement")
    for row in rows:
        print(f"{row[0]:<16} {row[1]:>24} {row[2]:>22}")

    os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)
    print(f"check: wrote {args.json}")
    if not figures["pass"]:
        print(f"FAIL: utilization {figures['utilization_pct']:.2f}% is outside {low:.0f}% to {high:.0f}%")
        print("UTIL FAIL")
        return 1
    print("UTIL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
