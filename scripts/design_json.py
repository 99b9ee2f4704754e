#!/usr/bin/env python3
"""Write design.json from the RTL file list and the testbench's run list."""

import glob
import json
import pathlib
import sys


def lines(path):
    file = pathlib.Path(path)
    if not file.exists():
        return []
    out = []
    for line in file.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith(("#", "//")):
            out.append(line)
    return out


def main():
    files = lines("rtl/files.f")
    if not files:
        print("design_json: rtl/files.f is missing or empty", file=sys.stderr)
        return 1
    design = {
        "top": "dcoh",
        "files": files,
        "inc": [],
        "clocks": [
            {"port": "clk_link", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0},
            {"port": "scan_clk", "period_ns": None, "target_ns": 10.0},
        ],
        "reset": {"port": "rst_link_n", "active": "low", "sync": False},
        "more_resets": [
            {"port": f"rst_agt{agent}_n", "active": "low", "sync": False} for agent in range(4)
        ] + [{"port": "presetn", "active": "low", "sync": False}],
        "bench": {
            "top": "dcoh_tb",
            "files": sorted(glob.glob("tb/*.sv")),
            "inc": [],
            "data": ["tb/vectors"],
            "seconds": 40,
            "plusargs": lines("tb/runs.txt"),
        },
        "spec": "doc/spec.rst",
        "model": "model/dcoh_ref.py",
        "macros": ["fakeram7_64x256", "fakeram_256x128", "fakeram7_128x64"],
        "platform": "asap7",
        "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/dcoh_func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    pathlib.Path("design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"design_json: {len(files)} RTL files, {len(design['bench']['files'])} bench files, "
          f"{len(design['bench']['plusargs'])} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
