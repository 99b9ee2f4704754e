#!/usr/bin/env python3
"""Scan capture simulation"""

import argparse
import glob
import os
import random
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))

import capture_files as generated  # noqa: E402
from cell_models import cell_model_files  # noqa: E402
from run_scan import read_chains, verilog_name  # noqa: E402

SIMULATE = os.path.join(ROOT, "tools", "sim_capture.sh")
SHOWN = 10


class Failure(Exception):
    pass


def say(text):
    print("scan capture: " + text, flush=True)


def trace_chains(netlist, chains, faults):
    """Find the inverters on every link of every chain, and check the order against the netlist."""
    traced = {}
    for index in sorted(chains):
        chain = chains[index]
        names = [verilog_name(element) for element in chain["elements"]]
        links = []
        previous = "scan_in[%d]" % index
        for name in names + ["scan_out[%d]" % index]:
            if name.startswith("scan_out"):
                net = name
            elif name in netlist.cells and generated.SCAN_FLOP.match(netlist.cells[name]):
                net = netlist.pins[name].get("SI", "")
            else:
                faults.append("chain %d: %s is no scan flop of %s" % (index, name, netlist.path))
                break
            driver, pin, inversions = netlist.back(net)
            source = pin if driver is None else driver
            if source != previous or (driver is not None and pin != "QN"):
                faults.append("chain %d: %s is fed from %s, not from %s" % (index, name, source, previous))
                break
            links.append(inversions % 2)
            previous = name
        else:
            length = len(names)
            if (sum(links) + length) % 2 != chain["inversion"]:
                faults.append("chain %d: the netlist inverts %d times, the chain list says %d" % (
                    index, (sum(links) + length) % 2, chain["inversion"]))

            # Count the inversions from scan_in to each flop and from each flop to scan_out
            before = [(sum(links[:position + 1]) + position) % 2 for position in range(length)]
            after = [(sum(links[position + 1:]) + length - position) % 2 for position in range(length)]
            traced[index] = {"names": names, "before": before, "after": after}
    return traced


def check_designs(netlist, reference_netlist, chains):
    """Trace the chains, match the registers by name and sort the clock gates."""
    faults = []
    traced = trace_chains(netlist, chains, faults)
    registers = [name for index in sorted(traced) for name in traced[index]["names"]]
    plain_flops = set(reference_netlist.of_kind(generated.PLAIN_FLOP))
    scan_flops = set(netlist.of_kind(generated.SCAN_FLOP))
    for name in [name for name in registers if name not in plain_flops][:SHOWN]:
        faults.append("%s is no plain flop of the reference" % name)
    if len(plain_flops) != len(registers) or len(scan_flops) != len(registers):
        faults.append("%d registers on the chains, %d scan flops in the netlist, %d flops in the reference" % (
            len(registers), len(scan_flops), len(plain_flops)))
    if sorted(netlist.ports) != sorted(reference_netlist.ports):
        faults.append("the two netlists have different ports")
    longest = max(len(chain["names"]) for chain in traced.values()) if traced else 0
    say("%d chains traced, %d registers, longest chain %d flops" % (len(traced), len(registers), longest))

    # Check how each netlist drives the test enables
    every_gate = reference_netlist.of_kind(generated.CLOCK_GATE)
    gates = [name for name in every_gate if not name.startswith("u_clkgen.")]
    roots = [name for name in every_gate if name.startswith("u_clkgen.")]
    for label, design in (("reference", reference_netlist), ("netlist", netlist)):
        for kind, group in (("leaf", gates), ("root", roots)):
            sources = {}
            for gate in group:
                if gate not in design.cells:
                    faults.append("clock gate %s is not in the %s" % (gate, label))
                    continue
                source = design.enable_source(gate)
                sources[source] = sources.get(source, 0) + 1
            say("%s: %d %s gates, SE from %s" % (label, len(group), kind, ", ".join(
                "%s (%d)" % (source, count) for source, count in sorted(sources.items()))))
            wanted = "tie low" if kind == "leaf" else "scan_mode"
            if design is reference_netlist and set(sources) != {wanted}:
                faults.append("the reference's %s gates do not all have SE on %s" % (kind, wanted))

    # Find the leaf gate in front of each register
    gate_of = {}
    registers_of = {gate: [] for gate in gates}
    for name in registers:
        gate = reference_netlist.clock_gate_of(name) if name in reference_netlist.cells else None
        if gate in registers_of:
            gate_of[name] = gate
            registers_of[gate].append(name)
    say("%d registers behind leaf gates, %d behind root gates alone" % (len(gate_of), len(registers) - len(gate_of)))
    if faults:
        raise Failure(faults)
    return traced, registers, gates, gate_of, registers_of, longest


def model_files(netlist_path, work, models, replaced):
    """Copy the kit's models, leaving out the cells that the macro models or the run replace."""
    cells = cell_model_files(netlist_path, work)
    generated.strip_modules(cells, generated.defined_modules(models) | replaced)
    return cells


def simulate(label, top, files, work, plusargs):
    filelist = os.path.join(work, "files.f")
    with open(filelist, "w") as listing:
        listing.write("+incdir+%s\n" % work)
        for path in files:
            listing.write(path + "\n")
    say("%s: simulating %s" % (label, files[-2]))
    log_path = os.path.join(work, "sim.log")
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen([SIMULATE, top, filelist] + plusargs, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, cwd=work)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan capture") or "rror" in line or "atal" in line:
                print("  " + line, end="", flush=True)
        status = process.wait()
    seconds = time.time() - start
    say("%s: simulation took %.0f s (exit %d, log in %s)" % (label, seconds, status, log_path))
    return status == 0, seconds


def read_lines(path):
    if not os.path.exists(path):
        return []
    with open(path) as listing:
        return [line.strip() for line in listing if line.strip()]


def write_pattern(work, input_hex, loaded=None, registers=None, load_words=None):
    os.makedirs(work, exist_ok=True)
    paths = {"inputs": os.path.join(work, "inputs.memh")}
    with open(paths["inputs"], "w") as target:
        target.write(input_hex + "\n")
    if registers is not None:
        paths["state"] = os.path.join(work, "state.memb")
        with open(paths["state"], "w") as target:
            target.writelines("%d\n" % loaded[name] for name in registers)
    if load_words is not None:
        paths["load"] = os.path.join(work, "load.memh")
        with open(paths["load"], "w") as target:
            target.writelines("%04x\n" % word for word in load_words)
    return paths


def run_reference(arguments, reference_netlist, registers, gates, loaded, input_hex, models):
    """Place the loaded state in the synthesized netlist, give one pulse and read every register."""
    work = os.path.join(arguments.work, "reference")
    paths = write_pattern(work, input_hex, loaded=loaded, registers=registers)

    # Give the reference flop models with an assignable state
    # A flop of the kit keeps its state in a table primitive, which the
    # bench cannot assign, so each plain flop master is replaced by a copy
    # with a state register that place_state sets by instance name.
    flop_cells = {reference_netlist.cells[name] for name in registers}
    flop_models = os.path.join(work, "reference_flops.v")
    generated.write_flop_models(flop_models, flop_cells)
    generated.write_ports(reference_netlist, os.path.join(work, "capture_ports.svh"))
    generated.write_gates(os.path.join(work, "capture_gates.svh"), gates)
    generated.write_registers(os.path.join(work, "reference_registers.svh"), registers)
    files = (model_files(arguments.reference, work, models, flop_cells) + [flop_models] + models +
             [arguments.reference, os.path.join(HERE, "reference_tb.sv")])
    passed, seconds = simulate("reference", "reference_tb", files, work,
                               ["+state=" + paths["state"], "+inputs=" + paths["inputs"], "+out=" + work])

    # Read D and the captured value of each register
    lines = read_lines(os.path.join(work, "registers.txt"))
    gate_lines = read_lines(os.path.join(work, "gates.txt"))
    outputs = read_lines(os.path.join(work, "outputs.txt"))
    if not passed or len(lines) != len(registers) or len(gate_lines) != len(gates) or not outputs:
        raise Failure(["the reference run did not finish (log in %s)" % os.path.join(work, "sim.log")])
    reference = {
        "registers": {name: (line[0], line[1]) for name, line in zip(registers, lines)},
        "outputs": outputs[0],
        "gate_state": {gate: {"0": "closed", "1": "open"}.get(value, "unknown")
                       for gate, value in zip(gates, gate_lines)},
    }
    return reference, seconds


def count_reference(reference, gates, registers_of, loaded):
    """Count the leaf gates closed and open at the edge, and what their registers did."""
    counts = {"closed": 0, "open": 0, "unknown": 0}
    held = held_not = held_against_d = 0
    loaded_d = loaded_d_changed = loaded_d_unknown = loaded_not = 0
    for gate in gates:
        kind = reference["gate_state"][gate]
        counts[kind] += 1
        for name in registers_of[gate]:
            d_value, captured = reference["registers"][name]
            if kind == "closed":
                if captured == str(loaded[name]):
                    held += 1
                    if d_value in "01" and d_value != captured:
                        held_against_d += 1
                else:
                    held_not += 1
            elif kind == "open":
                if captured == d_value:
                    loaded_d += 1
                    if captured not in "01":
                        loaded_d_unknown += 1
                    elif captured != str(loaded[name]):
                        loaded_d_changed += 1
                else:
                    loaded_not += 1
    unknown = sum(1 for d_value, captured in reference["registers"].values() if captured not in "01")
    say("reference: leaf gates at the capture edge: %d closed, %d open, %d unknown" % (
        counts["closed"], counts["open"], counts["unknown"]))
    say("reference: behind closed gates %d registers held their loaded bit (%d against a different D), %d did not" % (
        held, held_against_d, held_not))
    say("reference: behind open gates %d registers loaded D (%d a changed value, %d an unknown one), %d did not" % (
        loaded_d, loaded_d_changed, loaded_d_unknown, loaded_not))
    say("reference: %d registers captured an unknown value" % unknown)
    if held_not or loaded_not:
        raise Failure(["the reference's registers do not follow their gates"])


def choose_gate(case, reference, gates, registers_of, loaded):
    """Pick a leaf gate that is closed in the pattern and has a register whose D differs from its loaded bit."""
    settings = {}
    with open(case) as text:
        for line in text:
            words = line.split("#")[0].split()
            if len(words) == 2:
                settings[words[0]] = words[1]
    showing = {}
    for gate in gates:
        if reference["gate_state"][gate] == "closed":
            showing[gate] = [name for name in registers_of[gate]
                             if reference["registers"][name][0] in "01" and
                             reference["registers"][name][0] != str(loaded[name])]
    wanted = settings.get("gate", "auto")
    if wanted == "auto":
        choices = sorted((gate for gate in showing if showing[gate]), key=lambda gate: (-len(showing[gate]), gate))
        if not choices:
            raise Failure(["no leaf gate is closed with a register whose D differs from its loaded bit"])
        gate = choices[0]
    elif showing.get(wanted):
        gate = wanted
    else:
        raise Failure(["%s is not a closed leaf gate with a register whose D differs from its loaded bit" % wanted])
    say("case %s ties ENA of %s high: closed in the pattern, %d registers, %d with D unlike the loaded bit" % (
        os.path.basename(case), gate, len(registers_of[gate]), len(showing[gate])))
    return gate


def run_netlist(label, netlist, netlist_path, work, models, pattern, bits, gates):
    """Load, capture and unload one netlist; return the unload, the output strobe and the gates."""
    paths = write_pattern(work, pattern["inputs"], load_words=pattern["load"])
    generated.write_ports(netlist, os.path.join(work, "capture_ports.svh"))
    generated.write_gates(os.path.join(work, "capture_gates.svh"), gates)
    files = model_files(netlist_path, work, models, set()) + models + [netlist_path, os.path.join(HERE, "capture_tb.sv")]
    passed, seconds = simulate(label, "capture_tb", files, work, [
        "+load=" + paths["load"], "+inputs=" + paths["inputs"], "+bits=%d" % bits, "+out=" + work])
    result = {
        "unload": read_lines(os.path.join(work, "unload.txt")),
        "outputs": (read_lines(os.path.join(work, "outputs.txt")) or [""])[0],
        "gates": read_lines(os.path.join(work, "gates.txt")),
    }
    if not passed or len(result["unload"]) != bits or len(result["gates"]) != len(gates) or not result["outputs"]:
        raise Failure(["the %s run did not finish (log in %s)" % (label, os.path.join(work, "sim.log"))])
    return result, seconds


def unloaded_state(result, traced):
    """Turn the unloaded bits back into each register's captured value."""
    state = {}
    for index, chain in traced.items():
        length = len(chain["names"])
        for strobe in range(length):
            position = length - 1 - strobe
            value = result["unload"][strobe][15 - index]
            if value in "01":
                value = str(int(value) ^ chain["after"][position])
            state[chain["names"][position]] = value
    return state


def compare(label, state, outputs, reference, loaded, gate_of):
    """Compare one unload and output strobe with the reference; return the two mismatch counts."""
    compared = masked = wrong = 0
    shown = []
    places = {}
    for register, (d_value, captured) in reference["registers"].items():
        if captured not in "01":
            masked += 1
            continue
        compared += 1
        if state[register] == captured:
            continue
        wrong += 1
        gate = gate_of.get(register)
        place = "behind %s leaf gates" % reference["gate_state"][gate] if gate else "behind root gates alone"
        places[place] = places.get(place, 0) + 1
        if len(shown) < SHOWN:
            where = "behind %s (%s)" % (gate, reference["gate_state"][gate]) if gate else "behind a root gate"
            shown.append("%s: unloaded %s, reference %s (loaded %d, D %s), %s" % (
                register, state[register], captured, loaded[register], d_value, where))
    say("%s: %d bits compared, %d masked, %d mismatched" % (label, compared, masked, wrong))
    for place, count in sorted(places.items()):
        say("%s: %d mismatches %s" % (label, count, place))
    for line in shown:
        say("  " + line)

    # Compare the output strobe
    outputs_masked = sum(1 for expected in reference["outputs"] if expected not in "01")
    outputs_wrong = sum(1 for seen, expected in zip(outputs, reference["outputs"]) if expected in "01" and seen != expected)
    say("%s: %d output bits compared, %d masked, %d mismatched" % (
        label, len(reference["outputs"]) - outputs_masked, outputs_masked, outputs_wrong))
    return wrong, outputs_wrong


def main():
    parser = argparse.ArgumentParser(description="Capture one scan pattern on a final netlist and check it against the synthesized netlist.")
    parser.add_argument("--netlist", required=True, help="final netlist with scan chains")
    parser.add_argument("--chains", required=True, help="chain list from scripts/scan_chains.py")
    parser.add_argument("--reference", default=os.path.join(ROOT, "build", "dcoh", "1_synth.v"),
                        help="synthesized netlist before scan insertion")
    parser.add_argument("--models", default=os.path.join(ROOT, "rtl", "models"), help="macro models")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "capture"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", help="a stuck-enable case from tests/cases")
    parser.add_argument("--compare-plain", action="store_true",
                        help="with --case, run the netlist with and without the stuck enable and compare the unloads")
    arguments = parser.parse_args()
    for name in ("netlist", "chains", "reference", "models", "work", "case"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))
    if arguments.compare_plain and not arguments.case:
        parser.error("--compare-plain needs --case")
    try:
        return capture(arguments)
    except (Failure, ValueError) as failure:
        faults = failure.args[0] if isinstance(failure, Failure) else [str(failure)]
        for fault in faults:
            print("FAIL: " + fault)
        print("CAPTURE FAIL")
        return 1


def capture(arguments):
    started = time.time()
    os.makedirs(arguments.work, exist_ok=True)
    models = sorted(glob.glob(os.path.join(arguments.models, "*.v")) + glob.glob(os.path.join(arguments.models, "*.sv")))

    # Read the chains and the two netlists
    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(16)):
        raise Failure(["the chain list holds chains %s" % sorted(chains)])
    say("reading %s" % arguments.netlist)
    netlist = generated.Netlist(arguments.netlist)
    say("reading %s" % arguments.reference)
    reference_netlist = generated.Netlist(arguments.reference)
    traced, registers, gates, gate_of, registers_of, longest = check_designs(netlist, reference_netlist, chains)

    # Draw a state for every register and a value for every primary input
    draw = random.Random(arguments.seed)
    loaded = {name: draw.getrandbits(1) for name in registers}
    input_bits = generated.port_bits(netlist, "input")
    pattern = {"inputs": "%0*x" % ((len(input_bits) + 3) // 4, draw.getrandbits(len(input_bits)))}
    say("seed %d: %d register bits and %d primary input bits" % (arguments.seed, len(registers), len(input_bits)))

    # Work out the scan_in words that leave that state after the last shift edge
    pattern["load"] = [0] * longest
    for index, chain in traced.items():
        for position, name in enumerate(chain["names"]):
            pattern["load"][longest - 1 - position] |= (loaded[name] ^ chain["before"][position]) << index

    # Run the reference and count what its gates did
    reference, seconds = run_reference(arguments, reference_netlist, registers, gates, loaded, pattern["inputs"], models)
    run_times = [("reference", seconds)]
    count_reference(reference, gates, registers_of, loaded)

    # Run the netlist as given, with the stuck enable, or both
    runs = []
    if not arguments.case or arguments.compare_plain:
        runs.append(("netlist", arguments.netlist))
    if arguments.case:
        stuck_gate = choose_gate(arguments.case, reference, gates, registers_of, loaded)
        stuck_path = os.path.join(arguments.work, "stuck", "stuck.v")
        generated.tie_enable(arguments.netlist, stuck_path, stuck_gate)
        runs.append(("stuck", stuck_path))
    results = {}
    for label, path in runs:
        results[label], seconds = run_netlist(label, netlist, path, os.path.join(arguments.work, label), models,
                                              pattern, longest, gates)
        run_times.append((label, seconds))

    # Compare each run with the reference
    failures = []
    states = {}
    for label, result in results.items():
        closed = result["gates"].count("0")
        opened = result["gates"].count("1")
        say("%s: leaf gates at the capture edge: %d closed, %d open, %d unknown" % (
            label, closed, opened, len(gates) - closed - opened))
        states[label] = unloaded_state(result, traced)
        wrong, outputs_wrong = compare(label, states[label], result["outputs"], reference, loaded, gate_of)
        if label == "stuck":
            behind = sum(1 for name in registers_of[stuck_gate]
                         if reference["registers"][name][1] in "01" and
                         states[label][name] != reference["registers"][name][1])
            say("stuck: %d of the mismatches are behind %s" % (behind, stuck_gate))
        if (wrong or outputs_wrong) and not (label == "stuck" and arguments.compare_plain):
            failures.append("%s: %d unloaded bits and %d output bits differ from the reference" % (
                label, wrong, outputs_wrong))

    # Compare the runs with and without the stuck enable
    if arguments.compare_plain:
        differing = sum(1 for name in registers if states["netlist"][name] != states["stuck"][name])
        outputs_differing = sum(1 for a, b in zip(results["netlist"]["outputs"], results["stuck"]["outputs"]) if a != b)
        if differing or outputs_differing:
            say("the stuck enable on %s changes %d unloaded bits and %d output bits" % (
                stuck_gate, differing, outputs_differing))
        else:
            say("the unload is the same with and without the stuck enable on %s" % stuck_gate)
            failures.append("the stuck enable on %s does not show in the unload" % stuck_gate)

    for label, seconds in run_times:
        say("run time: %s %.0f s" % (label, seconds))
    say("run time: %.0f s in all" % (time.time() - started))
    if failures:
        raise Failure(failures)
    print("CAPTURE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
