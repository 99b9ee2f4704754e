#!/usr/bin/env python3
"""Scan chain list"""

import argparse
import fnmatch
import glob
import os
import re
import sys

TREE_ROOTS = [
    ("*u_link_mux*", "clk_link"),
    ("*u_div2_mux*", "clk_div2"),
    ("*u_div4_mux*", "clk_div4"),
    ("*u_pclk_mux*", "pclk"),
]

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|ASYNC)")
LOCKUP = re.compile(r"^DLL")
CLOCK_GATE = re.compile(r"^ICG")
ROOT_GATE = "u_clkgen."


def read_lef(paths):
    outputs = {}
    inputs = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                    inputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    if words[1] == "OUTPUT":
                        outputs[macro].add(pin)
                    elif words[1] == "INPUT":
                        inputs[macro].add(pin)
                elif words[0] == "USE" and macro and pin and words[1] in ("POWER", "GROUND"):
                    outputs[macro].discard(pin)
                    inputs[macro].discard(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs, inputs


def sections(path):
    """Yield (section, statement words) for COMPONENTS, PINS and NETS."""
    section = None
    statement = []
    with open(path) as deffile:
        for line in deffile:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                statement = []
                continue
            statement.extend(words)
            if statement and statement[-1] == ";":
                yield section, statement
                statement = []


def read_def(path):
    masters = {}
    places = {}
    port_directions = {}
    nets = {}
    for section, words in sections(path):
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            masters[words[1]] = words[2]
            if "(" in words:
                at = words.index("(")
                places[words[1]] = (int(words[at + 1]), int(words[at + 2]))
        elif section == "PINS":
            if "DIRECTION" in words:
                port_directions[words[1]] = words[words.index("DIRECTION") + 1]
        elif section == "NETS":
            pins = []
            index = 2
            while index < len(words) and words[index] != "+" and words[index] != ";":
                if words[index] == "(":
                    pins.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    index += 1
            nets[words[1]] = pins
    return masters, places, port_directions, nets


class Design:
    def __init__(self, def_path, lef_paths):
        self.outputs, self.inputs = read_lef(lef_paths)
        self.masters, self.places, self.ports, self.nets = read_def(def_path)
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, pins in self.nets.items():
            self.loads[net] = []
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if self.ports.get(pin) == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif pin in self.outputs.get(self.masters.get(inst, ""), ()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.root_cache = {}

    def master(self, inst):
        return self.masters.get(inst, "")

    def clock_root(self, net):
        """Name the tree root that clocks a net."""
        seen = []
        root = None
        while root is None:
            if net in self.root_cache:
                root = self.root_cache[net]
                break
            seen.append(net)
            inst, pin = self.driver.get(net, (None, None))
            if inst is None:
                root = "undriven:" + net
            elif inst == "PIN":
                root = "port:" + pin
            else:
                master = self.master(inst)
                through = None
                if BUFFER.match(master) or INVERTER.match(master):
                    through = "A"
                elif CLOCK_GATE.match(master):
                    through = "CLK"
                if through and (inst, through) in self.net_of:
                    net = self.net_of[(inst, through)]
                else:
                    root = inst
        for name in seen:
            self.root_cache[name] = root
        return root

    def tree(self, inst):
        net = self.net_of.get((inst, "CLK"))
        if net is None:
            return "unclocked"
        root = self.clock_root(net)
        for pattern, tree in TREE_ROOTS:
            if fnmatch.fnmatchcase(root, pattern):
                return tree
        return "root " + root

    def scan_loads(self, net):
        """Follow buffers and inverters from a net to the scan loads."""
        found = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            current, inversions = stack.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in self.loads.get(current, []):
                master = self.master(inst)
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin, inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((inst, pin, inversions))
                elif LOCKUP.match(master) and pin == "D":
                    found.append((inst, pin, inversions))
                elif BUFFER.match(master) or INVERTER.match(master):
                    output = self.net_of.get((inst, "Y"))
                    if output:
                        step = 1 if INVERTER.match(master) else 0
                        stack.append((output, inversions + step))
        return found

    def functional_end(self, inst):
        """Tell whether a flop's output reaches exactly one flop's D and nothing else."""
        net = self.net_of.get((inst, "QN"))
        while net:
            loads = []
            for load_inst, pin in self.loads.get(net, []):
                master = self.master(load_inst)
                if load_inst == "PIN":
                    if pin.startswith("scan_out"):
                        continue
                    return False
                if SCAN_FLOP.match(master) and pin in ("SI", "SE"):
                    continue
                loads.append((load_inst, pin))
            if len(loads) != 1:
                return False
            load_inst, pin = loads[0]
            master = self.master(load_inst)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net_of.get((load_inst, "Y"))
                continue
            return (SCAN_FLOP.match(master) or PLAIN_FLOP.match(master)) and pin == "D"
        return False


def trace_chain(design, index, faults, reached):
    """Follow one chain from its scan input to its scan output."""
    start = "scan_in[%d]" % index
    finish = "scan_out[%d]" % index
    net = design.net_of.get(("PIN", start))
    if net is None:
        faults.append("chain %d: %s is not connected" % (index, start))
        return None
    elements = []
    inversions = 0
    while True:
        found = design.scan_loads(net)
        if len(found) != 1:
            names = ", ".join("%s/%s" % (inst, pin) for inst, pin, _ in found) or "nothing"
            last = elements[-1][0] if elements else start
            faults.append("chain %d: after %s the chain reaches %s" % (index, last, names))
            return None
        inst, pin, steps = found[0]
        inversions += steps
        if inst == "PIN":
            if pin != finish:
                faults.append("chain %d: ends on port %s" % (index, pin))
                return None
            break
        if inst in reached:
            faults.append("chain %d: reaches %s a second time" % (index, inst))
            return None
        reached.add(inst)
        master = design.master(inst)
        if SCAN_FLOP.match(master):
            elements.append((inst, "flop", design.tree(inst)))
            inversions += 1
            net = design.net_of.get((inst, "QN"))
        else:
            elements.append((inst, "lockup", design.tree(inst)))
            net = design.net_of.get((inst, "Q"))
        if net is None:
            faults.append("chain %d: output of %s is not connected" % (index, inst))
            return None
    return {"index": index, "elements": elements, "inversion": inversions % 2}


def check_scan_enable(design, scan_flops, faults, fanout_limit):
    """Follow scan_en through its buffers and inverter pairs to every SE pin of a flop or clock gate."""
    net = design.net_of.get(("PIN", "scan_en"))
    if net is None:
        faults.append("scan_en is not connected")
        return {}
    reached = set()
    inverted = set()
    gates = set()
    inverted_gates = set()
    gates_on_net = {}
    buffers = 0
    depth = 0
    widest = 0
    level = [(net, 0)]
    while level:
        following = []
        for current, inversions in level:
            loads = design.loads.get(current, [])
            widest = max(widest, len(loads))
            for inst, pin in loads:
                master = design.master(inst)
                if SCAN_FLOP.match(master) and pin == "SE":
                    if inversions % 2:
                        inverted.add(inst)
                    else:
                        reached.add(inst)
                elif CLOCK_GATE.match(master) and pin == "SE":
                    if inversions % 2:
                        inverted_gates.add(inst)
                    else:
                        gates.add(inst)
                        gates_on_net[current] = gates_on_net.get(current, 0) + 1
                elif BUFFER.match(master) or INVERTER.match(master):
                    buffers += 1
                    output = design.net_of.get((inst, "Y"))
                    if output:
                        step = 1 if INVERTER.match(master) else 0
                        following.append((output, inversions + step))
        if following:
            depth += 1
        level = following
    missing = [inst for inst in scan_flops if inst not in reached]
    for inst in missing[:20]:
        reason = "inverted" if inst in inverted else "not reached"
        faults.append("SE of %s is %s from scan_en" % (inst, reason))
    if len(missing) > 20:
        faults.append("%d more SE pins are not on scan_en" % (len(missing) - 20))
    if widest > fanout_limit:
        faults.append("a net of the scan_en tree drives %d loads (limit %d)" % (widest, fanout_limit))
    busiest = max((len(design.loads[current]) for current in gates_on_net), default=0)
    return {"buffers": buffers, "depth": depth, "widest": widest, "reached": len(reached), "gates": gates,
            "inverted_gates": inverted_gates, "gate_nets": len(gates_on_net),
            "most_gates": max(gates_on_net.values(), default=0), "busiest_gate_net": busiest}


def reaches_port(design, net, port):
    """Tell whether a net is the given input port through buffers and inverter pairs."""
    inversions = 0
    while net is not None:
        inst, pin = design.driver.get(net, (None, None))
        if inst == "PIN":
            return pin == port and inversions % 2 == 0
        master = design.master(inst) if inst else ""
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return False
        if INVERTER.match(master):
            inversions += 1
        net = design.net_of.get((inst, "A"))
    return False


def main():
    parser = argparse.ArgumentParser(description="List and check the scan chains of a placed design.")
    parser.add_argument("--def", dest="def_path", required=True, help="stitched DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro LEF (repeat)")
    parser.add_argument("--out", default=os.path.join("build", "dcoh", "scan_chains.txt"), help="chain list to write")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--fanout-limit", type=int, default=64, help="largest fanout allowed in the scan_en tree")
    arguments = parser.parse_args()

    lef_paths = arguments.lef
    if not lef_paths:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
        lef_paths = sorted(glob.glob(os.path.join(platform, "*.lef")))
    print("scan chains: reading %s" % arguments.def_path, flush=True)
    design = Design(arguments.def_path, lef_paths)
    faults = []

    # Collect every sequential cell
    scan_flops = sorted(inst for inst, master in design.masters.items() if SCAN_FLOP.match(master))
    plain_flops = sorted(inst for inst, master in design.masters.items() if PLAIN_FLOP.match(master))
    for inst in plain_flops[:20]:
        faults.append("%s (%s) has no scan input" % (inst, design.master(inst)))
    if len(plain_flops) > 20:
        faults.append("%d more flops have no scan input" % (len(plain_flops) - 20))
    print("scan chains: %d scan flops, %d other flops" % (len(scan_flops), len(plain_flops)), flush=True)

    # Trace each chain
    chains = []
    on_chain = {}
    reached = set()
    for index in range(arguments.chains):
        chain = trace_chain(design, index, faults, reached)
        if chain is None:
            continue
        chains.append(chain)
        trees = [tree for inst, kind, tree in chain["elements"] if kind == "flop"]
        chain["trees"] = sorted(set(trees))
        chain["length"] = len(trees)
        print("scan chains: chain %2d  %-18s %5d flops  %d lockup latches" % (
            index, "+".join(chain["trees"]), chain["length"],
            sum(1 for element in chain["elements"] if element[1] == "lockup")), flush=True)
        for inst, kind, tree in chain["elements"]:
            if inst in on_chain:
                faults.append("%s is on chains %d and %d" % (inst, on_chain[inst], index))
            on_chain[inst] = index
            if tree.startswith("root ") or tree == "unclocked":
                faults.append("chain %d: %s is clocked from no known tree (%s)" % (index, inst, tree))

        # Check tree changes and the chain end
        previous = None
        for inst, kind, tree in chain["elements"]:
            if kind == "lockup":
                if previous is not None and tree != previous[2]:
                    faults.append("chain %d: lockup latch %s is clocked by %s after a %s flop" % (
                        index, inst, tree, previous[2]))
            elif previous is not None and previous[2] != tree and previous[1] != "lockup":
                faults.append("chain %d: %s (%s) follows %s (%s) without a lockup latch" % (
                    index, inst, tree, previous[0], previous[2]))
            previous = (inst, kind, tree)
        flops = [element for element in chain["elements"] if element[1] == "flop"]
        if flops and design.functional_end(flops[-1][0]):
            faults.append("chain %d ends on %s, whose output feeds one flop alone" % (index, flops[-1][0]))

    # Check that every scan flop is on a chain
    missing = [inst for inst in scan_flops if inst not in reached]
    for inst in missing[:20]:
        faults.append("%s is on no chain" % inst)
    if len(missing) > 20:
        faults.append("%d more scan flops are on no chain" % (len(missing) - 20))

    # Check balance within each tree
    lengths = {}
    for chain in chains:
        if len(chain["trees"]) == 1:
            lengths.setdefault(chain["trees"][0], []).append(chain["length"])
    for tree, values in sorted(lengths.items()):
        print("scan chains: %-8s %2d chains, %5d flops, lengths %d to %d" % (
            tree, len(values), sum(values), min(values), max(values)), flush=True)
        if max(values) - min(values) > 1:
            faults.append("%s chains are unbalanced (%d to %d flops)" % (tree, min(values), max(values)))

    # Check the scan enable tree
    enable = check_scan_enable(design, scan_flops, faults, arguments.fanout_limit)
    if enable:
        print("scan chains: scan_en reaches %d flop and %d clock gate SE pins through %d buffers, %d levels, "
              "widest net %d loads" % (enable["reached"], len(enable["gates"]), enable["buffers"], enable["depth"],
                                       enable["widest"]), flush=True)
        print("scan chains: %d nets of the scan_en tree drive clock gates, up to %d gates and %d loads a net" % (
            enable["gate_nets"], enable["most_gates"], enable["busiest_gate_net"]), flush=True)

    # Check the clock gates' test enables
    # Leaf gates take scan_en, so that in capture they pass the clock only where their enables are 1. Root gates
    # take scan_mode and stay open in capture.
    gates = sorted(inst for inst, master in design.masters.items() if CLOCK_GATE.match(master))
    leaves = [inst for inst in gates if not inst.startswith(ROOT_GATE)]
    roots = [inst for inst in gates if inst.startswith(ROOT_GATE)]
    on_enable = enable.get("gates", set())
    misplaced = {
        "leaf on mode": ("leaf gate %s takes scan_mode on SE, not scan_en", "%d more leaf gates take scan_mode"),
        "leaf inverted": ("leaf gate %s takes the inverse of scan_en on SE", "%d more leaf gates are inverted"),
        "leaf elsewhere": ("leaf gate %s takes neither scan_en nor scan_mode on SE", "%d more leaf gates are off"),
        "root on enable": ("root gate %s takes scan_en on SE, not scan_mode", "%d more root gates take scan_en"),
        "root elsewhere": ("root gate %s does not take scan_mode on SE", "%d more root gates are off"),
    }
    found = {reason: [] for reason in misplaced}
    for inst in leaves:
        if inst in on_enable:
            continue
        if reaches_port(design, design.net_of.get((inst, "SE")), "scan_mode"):
            found["leaf on mode"].append(inst)
        elif inst in enable.get("inverted_gates", set()):
            found["leaf inverted"].append(inst)
        else:
            found["leaf elsewhere"].append(inst)
    for inst in roots:
        if inst in on_enable:
            found["root on enable"].append(inst)
        elif not reaches_port(design, design.net_of.get((inst, "SE")), "scan_mode"):
            found["root elsewhere"].append(inst)
    for reason, (each, more) in misplaced.items():
        names = found[reason]
        for inst in names[:10]:
            faults.append(each % inst)
        if len(names) > 10:
            faults.append(more % (len(names) - 10))
    leaf_count = len(leaves) - sum(len(names) for reason, names in found.items() if reason.startswith("leaf"))
    root_count = len(roots) - sum(len(names) for reason, names in found.items() if reason.startswith("root"))
    print("scan chains: %d clock gates: %d leaf gates, %d on scan_en and %d on scan_mode; %d root gates, %d on "
          "scan_mode" % (len(gates), len(leaves), leaf_count, len(found["leaf on mode"]), len(roots), root_count),
          flush=True)

    # Write the chain list
    directory = os.path.dirname(arguments.out)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(arguments.out, "w") as listing:
        for chain in chains:
            listing.write("chain %d tree %s length %d inversion %d\n" % (
                chain["index"], "+".join(chain["trees"]), chain["length"], chain["inversion"]))
            for position, (inst, kind, tree) in enumerate(chain["elements"]):
                listing.write("  %d %s %s %s\n" % (position, kind, tree, inst))
    print("scan chains: wrote %s" % arguments.out, flush=True)

    for fault in faults:
        print("FAIL: %s" % fault)
    if faults or len(chains) != arguments.chains:
        print("scan chains: %d faults, %d of %d chains traced" % (len(faults), len(chains), arguments.chains))
        print("SCAN CHAINS FAIL")
        return 1
    print("scan chains: %d chains, %d flops" % (len(chains), len(scan_flops)))
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
