#!/usr/bin/env python3
"""Leaf clock gate enable cones"""

import argparse
import glob
import json
import os
import re
import sys
import time

from check_scan_enable import CheckError, read_netlist
from scan_chains import read_lef

SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
STANDARD_CELL = re.compile(r"_ASAP7_")
ROOT_GATE = "u_clkgen."
CONSTANT = re.compile(r"^\d*'[bhd][0-9a-fA-FxXzZ]+$")


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description="count the cells observed only through leaf clock gate enables")
    parser.add_argument("--netlist", default="build/dcoh/6_final.v", help="flat netlist")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF (repeat)")
    parser.add_argument("--json", default="build/dcoh/checks/enable_cones.json", help="figures written here")
    args = parser.parse_args()
    started = time.time()

    try:
        if not os.path.exists(args.netlist):
            raise CheckError(f"no netlist at {args.netlist}")
        lef_paths = args.lef
        if not lef_paths:
            platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
            lef_paths = sorted(glob.glob(os.path.join(platform, "*.lef")))
        if not lef_paths:
            raise CheckError("no LEF files found")
        outputs, inputs = read_lef(lef_paths)
        print(f"cones: reading {args.netlist}", flush=True)
        ports, assigns, instances = read_netlist(args.netlist)
        if assigns:
            raise CheckError(f"the netlist has {len(assigns)} assigns, which this count does not follow")

        # Classify every instance
        kinds = []
        for master, name, _ in instances:
            name = name.lstrip("\\")
            if master not in outputs:
                raise CheckError(f"{name}: no LEF for {master}")
            if CLOCK_GATE.match(master):
                kinds.append("root gate" if name.startswith(ROOT_GATE) else "leaf gate")
            elif SEQUENTIAL.match(master):
                kinds.append("flop")
            elif not STANDARD_CELL.search(master):
                kinds.append("macro")
            elif TIE.match(master):
                kinds.append("tie")
            else:
                kinds.append("logic")

        # Connect the pins by direction
        output_bases = {master: {bus_base(pin) for pin in pins} for master, pins in outputs.items()}
        input_bases = {master: {bus_base(pin) for pin in pins} for master, pins in inputs.items()}
        driver = {}
        loads = {}
        for index, (master, name, pins) in enumerate(instances):
            for pin, nets in pins.items():
                if pin in output_bases[master]:
                    direction = "output"
                elif pin in input_bases[master]:
                    direction = "input"
                else:
                    raise CheckError(f"{name}: pin {pin} of {master} has no direction in the LEF")
                for net in (nets if isinstance(nets, tuple) else (nets,)):
                    if not net or CONSTANT.match(net):
                        continue
                    if direction == "output":
                        if net in driver:
                            raise CheckError(f"net {net} has two drivers")
                        driver[net] = (index, pin)
                    else:
                        loads.setdefault(net, []).append((index, pin))
        wires = ports["wire"]
        output_ports = ports["output"]

        def is_output_port(net):
            return net not in wires and (net in output_ports or bus_base(net) in output_ports)

        def logic_driver(net):
            source = driver.get(net)
            if source is not None and kinds[source[0]] == "logic":
                return source[0]
            return None

        def input_nets(index):
            master, _, pins = instances[index]
            for pin, nets in pins.items():
                if pin in output_bases[master]:
                    continue
                for net in (nets if isinstance(nets, tuple) else (nets,)):
                    if net and not CONSTANT.match(net):
                        yield net

        # Mark the logic that reaches a flop D or SI pin, a macro input, a root gate's ENA or an output port
        observed = set()
        other_sinks = set()
        pending = []
        pending_other = []
        for net in set(driver) | set(loads):
            observing = is_output_port(net)
            elsewhere = False
            for index, pin in loads.get(net, []):
                kind = kinds[index]
                if (kind == "flop" and pin in ("D", "SI")) or kind == "macro" or (kind == "root gate" and pin == "ENA"):
                    observing = True
                elif kind in ("flop", "root gate") or (kind == "leaf gate" and pin != "ENA"):
                    elsewhere = True
            source = logic_driver(net)
            if source is not None:
                if observing:
                    pending.append(source)
                if elsewhere:
                    pending_other.append(source)
        for marked, stack in ((observed, pending), (other_sinks, pending_other)):
            while stack:
                index = stack.pop()
                if index in marked:
                    continue
                marked.add(index)
                for net in input_nets(index):
                    source = logic_driver(net)
                    if source is not None and source not in marked:
                        stack.append(source)
        print(f"cones: {len(instances)} instances, {kinds.count('logic')} combinational cells, "
              f"{len(observed)} of them reach a flop D or SI pin, a macro, a root gate enable or an output port",
              flush=True)

        # Walk each leaf gate's enable cone back to flops, macros, tie cells and input ports
        gates = [index for index, kind in enumerate(kinds) if kind == "leaf gate"]
        roots = kinds.count("root gate")
        if not gates:
            raise CheckError("the netlist has no leaf clock gate")
        cones = {}
        sources = {"flop": set(), "macro": set(), "tie": set(), "input port": set(), "other": set()}
        for gate in gates:
            enable = instances[gate][2].get("ENA")
            if not isinstance(enable, str) or not enable:
                raise CheckError(f"leaf gate {instances[gate][1]} has no ENA connection")
            cone = set()
            stack = [enable]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                source = driver.get(net)
                if source is None:
                    if net in ports["input"] or bus_base(net) in ports["input"]:
                        sources["input port"].add(net)
                    elif not CONSTANT.match(net):
                        raise CheckError(f"net {net} in the enable cone of {instances[gate][1]} has no driver")
                    continue
                index = source[0]
                kind = kinds[index]
                if kind != "logic":
                    sources[kind if kind in sources else "other"].add(index)
                    continue
                cone.add(index)
                stack.extend(input_nets(index))
            cones[gate] = cone

        # Count the cone cells that only leaf gate enables observe
        in_cones = set().union(*cones.values())
        only_enable = in_cones - observed
        buffers = sum(1 for index in only_enable if BUFFER.match(instances[index][0]))
        whole = [gate for gate in gates if cones[gate] and not cones[gate] & observed]
        partly = [gate for gate in gates if cones[gate] - observed]
        empty = [gate for gate in gates if not cones[gate]]
        also_elsewhere = len(only_enable & other_sinks)
        print(f"cones: {len(gates)} leaf gates ({roots} root gates), enable cones of {len(in_cones)} cells", flush=True)
        print(f"cones: {len(only_enable)} cells observed only through leaf gate enables "
              f"({buffers} buffers and inverters, {len(only_enable) - buffers} other cells)", flush=True)
        print(f"cones: {also_elsewhere} of those also reach a clock or test pin", flush=True)
        print(f"cones: {len(whole)} of {len(gates)} leaf gates ({len(whole)} of {len(gates) + roots} gates) have "
              f"an enable cone observed only through leaf gate enables, {len(empty)} have an empty cone", flush=True)
        print(f"cones: {len(partly)} of {len(gates)} leaf gates ({len(partly)} of {len(gates) + roots} gates) have "
              f"at least one such cell in their enable cone", flush=True)
        print(f"cones: the cones start at {len(sources['flop'])} flops, {len(sources['macro'])} macros, "
              f"{len(sources['input port'])} input port bits and {len(sources['tie'])} tie cells", flush=True)
        if sources["other"]:
            raise CheckError(f"{len(sources['other'])} enable cones start at a clock gate's output")
    except CheckError as error:
        print(f"FAIL: {error}")
        print("ENABLE CONES FAIL")
        return 1

    figures = {
        "netlist": args.netlist,
        "leaf_gates": len(gates),
        "root_gates": roots,
        "cone_cells": len(in_cones),
        "only_enable_cells": len(only_enable),
        "only_enable_buffers": buffers,
        "only_enable_also_clock_or_test": also_elsewhere,
        "gates_whole_cone_only_enable": len(whole),
        "gates_with_only_enable_cells": len(partly),
        "gates_empty_cone": len(empty),
        "cone_sources": {kind: len(members) for kind, members in sources.items() if kind != "other"},
        "gates": {instances[gate][1].lstrip("\\"): {"cone": len(cones[gate]),
                                                    "only_enable": len(cones[gate] - observed)} for gate in gates},
        "seconds": round(time.time() - started, 1),
    }
    os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)
    print(f"cones: wrote {args.json} in {figures['seconds']} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
