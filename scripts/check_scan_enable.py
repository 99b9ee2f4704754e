#!/usr/bin/env python3
"""Proof behind the shift mode's false paths into scan flops' D pins.

The shift constraints hold scan_en high and leave the D pins of the scan flops untimed. That holds only if
every scan flop loads SI while scan_en is high, whatever D holds. This check proves both halves on a flat
netlist:

1. the SE pin of every scan flop is driven from the input port scan_en through buffers and an even number of
   inverters alone, so that it is high whenever scan_en is;
2. the next state of every scan flop master in the netlist, read from the kit's Liberty, depends on SI alone
   while SE is high (every value of D and SI is tried).

Any cell on an SE path that is not a buffer or an inverter, a net with no driver or several, a master with no
next state in the Liberty, or one that still depends on D, fails the check.
"""

import argparse
import glob
import gzip
import itertools
import json
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
DEFAULT_LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib*"


class CheckError(Exception):
    pass


def read_netlist(path):
    """Instances of a flat structural netlist as (master, name, {pin: net}), with its input ports and assigns."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, and a flat netlist holds one")
    body = text[text.index(";", text.index("module")) + 1:]
    inputs = set()
    assigns = {}
    instances = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        words = statement.split(" ", 1)
        if words[0] in ("input", "output", "inout", "wire"):
            if words[0] == "input":
                names = re.sub(r"\[[^\]]*\]\s*", "", words[1]) if words[1].startswith("[") else words[1]
                inputs.update(name.strip() for name in names.split(","))
            continue
        if words[0] == "endmodule":
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign (\S+|\\\S+ ) = (\S+|\\\S+ )", statement)
            if not match:
                raise CheckError(f"unparsed assign: {statement[:80]}")
            assigns[match[1].strip()] = match[2].strip()
            continue
        match = re.fullmatch(r"([A-Za-z_][\w$]*) (\\\S+ |[A-Za-z_][\w$\[\]]*) ?\((.*)\)", statement)
        if not match:
            raise CheckError(f"unparsed statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*((?:\\\S+ )|[^()\s]*(?:\[\d+\])?)\s*\)", match[3]):
            pins[pin] = net.strip()
        instances.append((match[1], match[2].strip(), pins))
    return inputs, assigns, instances


def next_states(patterns, masters):
    """Next-state function of each master, from the Liberty files that the patterns name."""
    found = {}
    files = sorted(set(name for pattern in patterns for name in glob.glob(pattern)))
    if not files:
        raise CheckError(f"no Liberty file matches {' '.join(patterns)}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            master = cell[1]
            if master not in masters or master in found:
                continue
            end = text.find("cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            ff = re.search(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
            if not ff or not state:
                raise CheckError(f"{master} in {path} has no ff group with a next_state")
            found[master] = (ff[1], state[1])
    missing = sorted(set(masters) - set(found))
    if missing:
        raise CheckError(f"no Liberty next state for {', '.join(missing)}")
    return found


def evaluate(expression, values):
    """Value of a Liberty Boolean expression (!, ', *, &, +, |, ^, parentheses) for a dict of pin values."""
    python = expression
    python = re.sub(r"([A-Za-z_]\w*)\s*'", r"(!\1)", python)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    names = set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"}
    unknown = names - set(values)
    if unknown:
        raise CheckError(f"next state '{expression}' names {', '.join(sorted(unknown))}")
    return bool(eval(python, {"__builtins__": {}}, {name: bool(values[name]) for name in names}))


def main():
    parser = argparse.ArgumentParser(description="scan flops load SI whenever scan_en is high")
    parser.add_argument("--netlist", default="build/dcoh/6_final.v", help="flat final netlist")
    parser.add_argument("--liberty", action="append", help="Liberty files, glob patterns allowed")
    parser.add_argument("--enable", default="scan_en", help="input port that holds the flops in shift")
    parser.add_argument("--json", default="build/dcoh/checks/scan_enable.json", help="figures written here")
    args = parser.parse_args()
    patterns = args.liberty or [DEFAULT_LIBERTY]
    failures = []

    try:
        if not os.path.exists(args.netlist):
            raise CheckError(f"no netlist at {args.netlist}")
        print(f"check: reading {args.netlist}")
        inputs, assigns, instances = read_netlist(args.netlist)
        if args.enable not in inputs:
            raise CheckError(f"the netlist has no input port {args.enable}")

        # Drivers of the nets that buffers and inverters drive, the only cells allowed on an SE path
        drivers = {}
        for master, name, pins in instances:
            if BUFFER.match(master) or INVERTER.match(master):
                if "Y" not in pins or "A" not in pins:
                    raise CheckError(f"{name} ({master}) lacks its A or Y connection")
                drivers.setdefault(pins["Y"], []).append((master, name, pins["A"]))
        flops = [(master, name, pins) for master, name, pins in instances if SCAN_FLOP.match(master)]
        if not flops:
            raise CheckError("the netlist has no scan flop")
        verdict_of_net = {}

        def trace(net, depth=0):
            """Parity of the inversions from the enable port to a net, or the reason that the path is not clean."""
            if net in verdict_of_net:
                return verdict_of_net[net]
            if depth > 1000:
                result = (None, f"net {net} lies on a loop")
            elif net == args.enable:
                result = (0, None)
            elif net in assigns:
                result = trace(assigns[net], depth + 1)
            elif len(drivers.get(net, [])) > 1:
                result = (None, f"net {net} has {len(drivers[net])} drivers")
            elif not drivers.get(net):
                result = (None, f"net {net} is driven by no buffer or inverter from {args.enable}")
            else:
                master, name, source = drivers[net][0]
                parity, reason = trace(source, depth + 1)
                result = (None, reason) if parity is None else (parity ^ (1 if INVERTER.match(master) else 0), None)
            verdict_of_net[net] = result
            return result

        clean = 0
        for master, name, pins in flops:
            if "SE" not in pins or not pins["SE"]:
                failures.append(f"{name} ({master}) has no SE connection")
                continue
            parity, reason = trace(pins["SE"])
            if parity is None:
                failures.append(f"{name}/SE: {reason}")
            elif parity:
                failures.append(f"{name}/SE is the inverse of {args.enable}")
            else:
                clean += 1
        print(f"check: {len(flops)} scan flops, {clean} with SE driven from {args.enable} through buffers and an "
              f"even number of inverters")

        # The cells' own function: with SE high the next state is SI's alone
        masters = sorted(set(master for master, _, _ in flops))
        for master, (state, function) in next_states(patterns, masters).items():
            outcomes = {}
            for d, si in itertools.product((0, 1), repeat=2):
                outcomes[(d, si)] = evaluate(function, {"D": d, "SI": si, "SE": 1})
            independent = all(outcomes[(0, si)] == outcomes[(1, si)] for si in (0, 1))
            follows = outcomes[(0, 0)] != outcomes[(0, 1)]
            print(f"check: {master} next {state} = {function}; with SE high: "
                  f"{'SI alone' if independent and follows else 'not SI alone'}")
            if not (independent and follows):
                failures.append(f"{master}: with SE high its next state is not SI's alone")
    except CheckError as error:
        failures.append(str(error))
        flops = []
        clean = 0

    figures = {"netlist": args.netlist, "scan_flops": len(flops), "clean": clean, "failures": failures,
               "pass": not failures}
    os.makedirs(os.path.dirname(args.json) or ".", exist_ok=True)
    with open(args.json, "w") as handle:
        json.dump(figures, handle, indent=2)
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: and {len(failures) - 20} more")
    print(f"check: wrote {args.json}")
    print("SCAN ENABLE PASS" if not failures else "SCAN ENABLE FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
