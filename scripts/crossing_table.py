#!/usr/bin/env python3
"""Cross-domain path groups with their worst slack, from sign-off's timing tables"""
import argparse
import collections
import pathlib
import sys

PORT_CLOCKS = (("lnk_", "clk_link"), ("div_sync", "clk_link"), ("agt0_", "clk_div2"), ("agt1_", "clk_div2"),
               ("agt2_", "clk_div4"), ("agt3_", "clk_div4"), ("apb_", "pclk"))


def port_clock(name):
    for prefix, clock in PORT_CLOCKS:
        if name.startswith(prefix):
            return clock
    return None


def read_corner(path):
    sinks = {}
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "sink":
            sinks[fields[2].rsplit("/", 1)[0]] = fields[1]
        elif fields[0] == "slack":
            rows.append(fields)
    if not rows:
        sys.exit(f"crossing_table: no slack rows in {path}")
    if any(len(row) != 7 for row in rows):
        sys.exit(f"crossing_table: unparsed slack row in {path}")
    worst = collections.defaultdict(dict)
    for _, _, check, _, slack, end, start in rows:
        if check not in ("setup", "hold"):
            continue
        launch = sinks.get(start.rsplit("/", 1)[0]) or port_clock(start)
        capture = sinks.get(end.rsplit("/", 1)[0]) or port_clock(end)
        if launch is None or capture is None or launch == capture:
            continue
        group = (launch, capture)
        value = float(slack) * 1000.0
        if check not in worst[group] or value < worst[group][check]:
            worst[group][check] = value
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", default="build/signoff/dcoh/timing")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    corners = {}
    for corner in ("SS", "FF"):
        path = pathlib.Path(args.timing) / args.mode / corner / "sta.tsv"
        if not path.exists():
            sys.exit(f"crossing_table: missing {path}")
        print(f"crossing_table: reading {path}", file=sys.stderr)
        corners[corner] = read_corner(path)
    groups = sorted(set(corners["SS"]) | set(corners["FF"]))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - launch clock")
    print("     - capture clock")
    for corner in corners:
        print(f"     - setup, {corner} (ps)")
        print(f"     - hold, {corner} (ps)")
    for launch, capture in groups:
        print(f"   * - {launch}")
        print(f"     - {capture}")
        for corner in corners:
            for check in ("setup", "hold"):
                value = corners[corner].get((launch, capture), {}).get(check)
                print(f"     - {value:.1f}" if value is not None else "     - none")


if __name__ == "__main__":
    main()
