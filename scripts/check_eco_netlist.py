#!/usr/bin/env python3
"""Netlist of the leaf gate change against its start"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_scan_enable import CheckError, read_netlist  # noqa: E402

CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
ROOT_GATE = "u_clkgen."


def source_of(net, drivers, assigns, inputs):
    """Input port behind a net through buffers and inverters, with the parity of the inversions."""
    parity = 0
    for _ in range(1000):
        if net in inputs:
            return net, parity
        if net in assigns:
            net = assigns[net]
            continue
        found = drivers.get(net, [])
        if len(found) != 1:
            return None, parity
        master, source = found[0]
        parity ^= 1 if INVERTER.match(master) else 0
        net = source
    return None, parity


def main():
    parser = argparse.ArgumentParser(description="Compare the changed netlist with the one it started from.")
    parser.add_argument("--start", default="build/dcoh/6_final.v", help="netlist before the change")
    parser.add_argument("--changed", default="build/dcoh/7_eco.v", help="netlist after the change")
    parser.add_argument("--json", default="build/dcoh/checks/eco_netlist.json")
    args = parser.parse_args()

    failures = []
    moved = 0
    leaves = 0
    try:
        print(f"eco netlist: reading {args.start}", flush=True)
        start_ports, start_assigns, start_instances = read_netlist(args.start)
        print(f"eco netlist: reading {args.changed}", flush=True)
        ports, assigns, changed_instances = read_netlist(args.changed)
        before = {name: (master, pins) for master, name, pins in start_instances}
        after = {name: (master, pins) for master, name, pins in changed_instances}
        drivers = {}
        for master, name, pins in changed_instances:
            if BUFFER.match(master) or INVERTER.match(master):
                drivers.setdefault(pins.get("Y"), []).append((master, pins.get("A")))
        start_drivers = {}
        for master, name, pins in start_instances:
            if BUFFER.match(master) or INVERTER.match(master):
                start_drivers.setdefault(pins.get("Y"), []).append((master, pins.get("A")))

        # Compare the cells
        for name in sorted(set(before) - set(after))[:10]:
            failures.append(f"cell {name} was removed")
        for name in sorted(set(after) - set(before))[:10]:
            failures.append(f"cell {name} was added")
        for name in sorted(set(before) & set(after)):
            if before[name][0] != after[name][0]:
                failures.append(f"cell {name} changed from {before[name][0]} to {after[name][0]}")
        print(f"eco netlist: {len(before)} cells before, {len(after)} after", flush=True)

        # Compare every connection, and allow only a leaf gate's SE moving from scan_mode to scan_en
        for name in sorted(set(before) & set(after)):
            master, pins = after[name]
            old_pins = before[name][1]
            is_leaf = CLOCK_GATE.match(master) and not name.lstrip("\\").startswith(ROOT_GATE)
            leaves += 1 if is_leaf else 0
            for pin in sorted(set(pins) | set(old_pins)):
                old_net = old_pins.get(pin)
                new_net = pins.get(pin)
                if old_net == new_net:
                    continue
                if not (is_leaf and pin == "SE"):
                    failures.append(f"{name}/{pin} moved from {old_net} to {new_net}")
                    continue
                old_port, old_parity = source_of(old_net, start_drivers, start_assigns, start_ports["input"])
                new_port, new_parity = source_of(new_net, drivers, assigns, ports["input"])
                if (old_port, old_parity) != ("scan_mode", 0):
                    failures.append(f"{name}/SE did not start on scan_mode ({old_net})")
                elif (new_port, new_parity) != ("scan_en", 0):
                    failures.append(f"{name}/SE moved to {new_net}, which does not carry scan_en")
                else:
                    moved += 1
        if moved != leaves:
            failures.append(f"{moved} of {leaves} leaf gates moved from scan_mode to scan_en")
        print(f"eco netlist: {moved} of {leaves} leaf gates moved their SE from scan_mode to scan_en", flush=True)
    except (CheckError, OSError) as error:
        failures.append(str(error))

    os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump({"start": args.start, "changed": args.changed, "leaf_gates": leaves, "moved": moved,
                   "failures": failures, "pass": not failures}, handle, indent=2)
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: and {len(failures) - 20} more")
    print("ECO NETLIST PASS" if not failures else "ECO NETLIST FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
