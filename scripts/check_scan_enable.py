#!/usr/bin/env python3
"""Shift mode scan enable proof"""

import argparse
import glob
import gzip
import itertools
import json
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
ROOT_GATE = "u_clkgen."
DEFAULT_LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_*.lib*"
GATE_ROLES = ("clock", "enable", "test", "out")


class CheckError(Exception):
    pass


def read_netlist(path):
    """Ports, assigns and instances (master, name, {pin: net}) of a flat structural netlist.

    A pin connected to a concatenation maps to a tuple of its nets, most significant first.
    """
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, and a flat netlist holds one")
    body = text[text.index(";", text.index("module")) + 1:]
    ports = {"input": set(), "output": set(), "inout": set(), "wire": set()}
    assigns = {}
    instances = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        words = statement.split(" ", 1)
        if words[0] in ports:
            names = re.sub(r"^\[[^\]]*\]\s*", "", words[1])
            ports[words[0]].update(name.strip() for name in names.split(","))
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
        for pin, net in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+ |[^()\s]*(?:\[\d+\])?)\s*\)", match[3]):
            if net.startswith("{"):
                pins[pin] = tuple(part.strip() for part in net[1:-1].split(","))
            else:
                pins[pin] = net.strip()
        instances.append((match[1], match[2].strip(), pins))
    return ports, assigns, instances


def group_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError("unbalanced braces in a Liberty group")


def read_cells(patterns, masters):
    """Liberty text of each wanted cell, from the files that the patterns name."""
    found = {}
    files = []
    for pattern in patterns:
        files.extend(name for name in sorted(glob.glob(pattern)) if name not in files)
    if not files:
        raise CheckError(f"no Liberty file matches {' '.join(patterns)}")

    # Take each cell from the first file that holds it, so that an earlier pattern overrides the kit
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            if cell[1] in masters and cell[1] not in found:
                found[cell[1]] = text[cell.end():group_end(text, cell.end())]
    missing = sorted(set(masters) - set(found))
    if missing:
        raise CheckError(f"no Liberty cell for {', '.join(missing)}")
    return found


def flop_next_state(master, body):
    ff = re.search(r"ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
    state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", body)
    if not ff or not state:
        raise CheckError(f"{master} has no ff group with a next_state")
    return ff[1], state[1]


def evaluate(expression, values):
    """Value of a Liberty Boolean expression (!, ', *, &, +, |, ^, parentheses) for a dict of pin values."""
    python = expression
    python = re.sub(r"([A-Za-z_]\w*)\s*'", r"(!\1)", python)
    python = python.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    python = python.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    names = set(re.findall(r"[A-Za-z_]\w*", python)) - {"not", "and", "or"}
    unknown = names - set(values)
    if unknown:
        raise CheckError(f"function '{expression}' names {', '.join(sorted(unknown))}")
    return bool(eval(python, {"__builtins__": {}}, {name: bool(values[name]) for name in names}))


def read_clock_gate(master, body):
    """Pin roles, output function and state table of an integrated clock gate."""
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", body)
    if not kind:
        raise CheckError(f"{master} is not an integrated clock gating cell in the Liberty")
    roles = {}
    out_function = None
    for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
        group = body[pin.end():group_end(body, pin.end())]
        for role in GATE_ROLES:
            if re.search(rf"clock_gate_{role}_pin\s*:\s*true", group):
                if role in roles:
                    raise CheckError(f"{master} has two clock gate {role} pins")
                roles[role] = pin[1]
                if role == "out":
                    function = re.search(r"state_function\s*:\s*\"([^\"]+)\"", group)
                    out_function = function[1] if function else None
    missing = [role for role in GATE_ROLES if role not in roles]
    if missing:
        raise CheckError(f"{master} names no clock gate {', '.join(missing)} pin")
    if out_function is None:
        raise CheckError(f"{master}: output {roles['out']} has no state_function")
    table = re.search(r"statetable\s*\(\s*\"([^\"]+)\"\s*,\s*\"([^\"]+)\"\s*\)\s*\{(.*?)\}", body, re.S)
    if not table:
        raise CheckError(f"{master} has no statetable")
    inputs = table[1].split()
    nodes = table[2].split()
    rows_text = re.search(r"table\s*:\s*\"(.*?)\"", table[3].replace("\\\n", " "), re.S)
    if not rows_text:
        raise CheckError(f"{master}: unreadable statetable")
    rows = []
    for row in rows_text[1].replace("\\", " ").split(","):
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or len(parts[0]) != len(inputs) or len(parts[1]) != len(nodes) \
                or len(parts[2]) != len(nodes):
            raise CheckError(f"{master}: unreadable statetable row '{row.strip()}'")
        rows.append(parts)
    return {"kind": kind[1], "roles": roles, "function": out_function, "inputs": inputs, "nodes": nodes,
            "rows": rows}


def settle(gate, values, state):
    """Internal state of a clock gate once its state table is stable for fixed inputs."""
    for _ in range(8):
        results = set()
        for inputs, current, following in gate["rows"]:
            if not all(symbol == "-" or symbol == "LH"[values[name]]
                       for name, symbol in zip(gate["inputs"], inputs)):
                continue
            if not all(symbol == "-" or symbol == "LH"[state[name]]
                       for name, symbol in zip(gate["nodes"], current)):
                continue
            result = []
            for name, symbol in zip(gate["nodes"], following):
                if symbol == "N":
                    result.append(state[name])
                elif symbol in ("L", "H"):
                    result.append("LH".index(symbol))
                else:
                    raise CheckError(f"state table leaves {name} at '{symbol}'")
            results.add(tuple(result))
        if len(results) != 1:
            raise CheckError(f"state table gives {len(results)} next states for {values}")
        following = dict(zip(gate["nodes"], results.pop()))
        if following == state:
            return state
        state = following
    raise CheckError(f"state table does not settle for {values}")


def passes_clock(gate):
    """Tell whether the output follows the clock while the test pin is high, whatever the enable does.

    The run starts in a low clock phase from either state and lets the enable change within each phase.
    """
    roles = gate["roles"]
    for start in itertools.product((0, 1), repeat=len(gate["nodes"])):
        for enables in itertools.product((0, 1), repeat=8):
            state = dict(zip(gate["nodes"], start))
            for step, enable in enumerate(enables):
                clock = (step // 2) % 2
                values = {roles["clock"]: clock, roles["enable"]: enable, roles["test"]: 1}
                state = settle(gate, values, state)
                if evaluate(gate["function"], {**values, **state}) != bool(clock):
                    return False
    return True


def main():
    parser = argparse.ArgumentParser(description="scan flops load SI whenever scan_en is high")
    parser.add_argument("--netlist", default="build/dcoh/6_final.v", help="flat final netlist")
    parser.add_argument("--liberty", action="append", help="Liberty files, glob patterns allowed")
    parser.add_argument("--enable", default="scan_en", help="input port that holds the flops in shift")
    parser.add_argument("--mode", default="scan_mode", help="input port that holds the root clock gates open")
    parser.add_argument("--json", default="build/dcoh/checks/scan_enable.json", help="figures written here")
    args = parser.parse_args()
    patterns = args.liberty or [DEFAULT_LIBERTY]
    failures = []
    figures = {"scan_flops": 0, "clean": 0, "leaf_gates": 0, "leaf_on_enable": 0, "leaf_on_mode": 0,
               "root_gates": 0, "root_on_mode": 0}

    try:
        if not os.path.exists(args.netlist):
            raise CheckError(f"no netlist at {args.netlist}")
        print(f"check: reading {args.netlist}")
        ports, assigns, instances = read_netlist(args.netlist)
        inputs = ports["input"]
        if args.enable not in inputs:
            raise CheckError(f"the netlist has no input port {args.enable}")

        # Index the buffers and inverters, the only cells allowed on an SE path
        drivers = {}
        for master, name, pins in instances:
            if BUFFER.match(master) or INVERTER.match(master):
                if "Y" not in pins or "A" not in pins:
                    raise CheckError(f"{name} ({master}) lacks its A or Y connection")
                drivers.setdefault(pins["Y"], []).append((master, name, pins["A"]))
        flops = [(master, name, pins) for master, name, pins in instances if SCAN_FLOP.match(master)]
        gates = [(master, name.lstrip("\\"), pins) for master, name, pins in instances if CLOCK_GATE.match(master)]
        if not flops:
            raise CheckError("the netlist has no scan flop")
        source_of_net = {}

        def trace(net, depth=0):
            """Input port behind a net and the parity of the inversions on the way, or why there is none."""
            if net in source_of_net:
                return source_of_net[net]
            if depth > 1000:
                result = (None, None, f"net {net} lies on a loop")
            elif net in inputs or re.sub(r"\[\d+\]$", "", net) in inputs:
                result = (net, 0, None)
            elif net in assigns:
                result = trace(assigns[net], depth + 1)
            elif len(drivers.get(net, [])) > 1:
                result = (None, None, f"net {net} has {len(drivers[net])} drivers")
            elif not drivers.get(net):
                result = (None, None, f"net {net} is driven by no buffer, inverter or input port")
            else:
                master, name, source = drivers[net][0]
                port, parity, reason = trace(source, depth + 1)
                if port is not None:
                    parity ^= 1 if INVERTER.match(master) else 0
                result = (port, parity, reason)
            source_of_net[net] = result
            return result

        # Trace every scan flop's SE to scan_en
        clean = 0
        for master, name, pins in flops:
            if not isinstance(pins.get("SE"), str) or not pins["SE"]:
                failures.append(f"{name} ({master}) has no SE connection")
                continue
            port, parity, reason = trace(pins["SE"])
            if port is None:
                failures.append(f"{name}/SE: {reason}")
            elif port != args.enable:
                failures.append(f"{name}/SE is driven from {port}, not {args.enable}")
            elif parity:
                failures.append(f"{name}/SE is the inverse of {args.enable}")
            else:
                clean += 1
        figures["scan_flops"] = len(flops)
        figures["clean"] = clean
        print(f"check: {len(flops)} scan flops, {clean} with SE driven from {args.enable} through buffers and an "
              f"even number of inverters")

        # The flops' own function: with SE high the next state is SI's alone
        masters = sorted(set(master for master, _, _ in flops))
        gate_masters = sorted(set(master for master, _, _ in gates))
        cells = read_cells(patterns, masters + gate_masters)
        for master in masters:
            state, function = flop_next_state(master, cells[master])
            outcomes = {}
            for d, si in itertools.product((0, 1), repeat=2):
                outcomes[(d, si)] = evaluate(function, {"D": d, "SI": si, "SE": 1})
            independent = all(outcomes[(0, si)] == outcomes[(1, si)] for si in (0, 1))
            follows = outcomes[(0, 0)] != outcomes[(0, 1)]
            print(f"check: {master} next {state} = {function}; with SE high: "
                  f"{'SI alone' if independent and follows else 'not SI alone'}")
            if not (independent and follows):
                failures.append(f"{master}: with SE high its next state is not SI's alone")

        # The gates' own function: with the test pin high the output follows the clock
        gate_cells = {}
        for master in gate_masters:
            gate = read_clock_gate(master, cells[master])
            gate_cells[master] = gate
            roles = gate["roles"]
            verdict = passes_clock(gate)
            print(f"check: {master} ({gate['kind']}) {roles['out']} = {gate['function']}, state table on "
                  f"{' '.join(gate['inputs'])}; with {roles['test']} high from a low {roles['clock']} phase: "
                  f"{roles['out']} {'follows' if verdict else 'does not follow'} {roles['clock']} "
                  f"{'whatever' if verdict else 'for every value'} {roles['enable']} holds")
            if not verdict:
                failures.append(f"{master}: with {roles['test']} high {roles['out']} does not follow "
                                f"{roles['clock']} for every {roles['enable']}")

        # Trace the gates' test pins: leaf gates to scan_en, root gates to scan_mode
        # Leaf gates on scan_mode would pass the capture pulse whatever their enables hold, so the enable
        # logic would never be observed.
        if any(name.startswith(ROOT_GATE) for _, name, _ in gates) and args.mode not in inputs:
            raise CheckError(f"the netlist has root clock gates but no input port {args.mode}")
        for master, name, pins in gates:
            test_pin = gate_cells[master]["roles"]["test"]
            root = name.startswith(ROOT_GATE)
            wanted = args.mode if root else args.enable
            figures["root_gates" if root else "leaf_gates"] += 1
            net = pins.get(test_pin)
            if not isinstance(net, str) or not net:
                failures.append(f"{'root' if root else 'leaf'} gate {name} has no {test_pin} connection")
                continue
            port, parity, reason = trace(net)
            if port == args.mode and not parity and not root:
                figures["leaf_on_mode"] += 1
            if port is None:
                failures.append(f"{'root' if root else 'leaf'} gate {name}/{test_pin}: {reason}")
            elif port != wanted:
                failures.append(f"{'root' if root else 'leaf'} gate {name}/{test_pin} is driven from {port}, "
                                f"not {wanted}")
            elif parity:
                failures.append(f"{'root' if root else 'leaf'} gate {name}/{test_pin} is the inverse of {wanted}")
            else:
                figures["root_on_mode" if root else "leaf_on_enable"] += 1
        print(f"check: {figures['leaf_gates']} leaf clock gates, {figures['leaf_on_enable']} with the test pin on "
              f"{args.enable}, {figures['leaf_on_mode']} on {args.mode}")
        print(f"check: {figures['root_gates']} root clock gates, {figures['root_on_mode']} with the test pin on "
              f"{args.mode}")
    except CheckError as error:
        failures.append(str(error))

    figures.update({"netlist": args.netlist, "failures": failures, "pass": not failures})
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
