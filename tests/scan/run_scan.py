#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cell_models import cell_model_files  # noqa: E402


def read_chains(path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if words and words[0] == "chain":
                index = int(words[1])
                chains[index] = {
                    "tree": words[3],
                    "length": int(words[5]),
                    "inversion": int(words[7]),
                    "elements": [],
                }
            elif words:
                chains[index]["elements"].append(words[3])
    return chains


def verilog_name(def_name):
    return def_name.replace("\\", "")


def break_link(netlist, out_path, inst):
    """Tie one flop's scan input low in a copy of the netlist."""
    with open(netlist) as source:
        text = source.read()
    escaped = "\\" + inst + " "
    at = text.find(escaped)
    if at < 0:
        pattern = re.compile(r"\b" + re.escape(inst) + r"\s*\(")
        found = pattern.search(text)
        if not found:
            raise SystemExit("scan shift: %s is not in %s" % (inst, netlist))
        at = found.start()
    end = text.find(";", at)
    statement = text[at:end]
    changed = re.sub(r"\.SI\s*\([^)]*\)", ".SI(1'b0)", statement, count=1)
    if changed == statement:
        raise SystemExit("scan shift: %s has no SI connection" % inst)
    with open(out_path, "w") as target:
        target.write(text[:at] + changed + text[end:])


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="stitched gate netlist")
    parser.add_argument("--chains", required=True, help="chain list from scripts/scan_chains.py")
    parser.add_argument("--models", default=os.path.join(ROOT, "rtl", "models"), help="macro models")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "shift"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--case", help="a broken-link case from tests/cases")
    arguments = parser.parse_args()
    for name in ("netlist", "chains", "models", "work", "case"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))

    os.makedirs(arguments.work, exist_ok=True)
    chains = read_chains(arguments.chains)
    if sorted(chains) != list(range(16)):
        print("scan shift: FAIL, the chain list holds chains %s" % sorted(chains))
        return 1
    for index in sorted(chains):
        chain = chains[index]
        print("scan shift: chain %2d  %-8s %5d flops  inversion %d" % (
            index, chain["tree"], chain["length"], chain["inversion"]), flush=True)

    # Write lengths and inversions for the bench
    words_path = os.path.join(arguments.work, "chains.memh")
    with open(words_path, "w") as words:
        for index in range(16):
            chain = chains[index]
            words.write("%08x\n" % ((chain["inversion"] << 31) | chain["length"]))

    # Break one link for a bad-input case
    netlist = arguments.netlist
    if arguments.case:
        settings = {}
        with open(arguments.case) as case:
            for line in case:
                words = line.split("#")[0].split()
                if len(words) == 2:
                    settings[words[0]] = int(words[1])
        chain = chains[settings["chain"]]
        inst = verilog_name(chain["elements"][settings["position"]])
        netlist = os.path.join(arguments.work, "broken.v")
        break_link(arguments.netlist, netlist, inst)
        print("scan shift: case %s ties SI of %s (chain %d position %d) low" % (
            os.path.basename(arguments.case), inst, settings["chain"], settings["position"]), flush=True)

    # List the cell models, macro models, netlist and bench
    files = cell_model_files(netlist, arguments.work)
    models = sorted(glob.glob(os.path.join(arguments.models, "*.v")) + glob.glob(os.path.join(arguments.models, "*.sv")))
    filelist = os.path.join(arguments.work, "files.f")
    with open(filelist, "w") as listing:
        for path in files + models + [netlist, os.path.join(ROOT, "tests", "scan", "scan_tb.sv")]:
            listing.write(path + "\n")
    print("scan shift: simulating %s with %d model files" % (netlist, len(files) + len(models)), flush=True)

    command = [os.path.join(ROOT, "tools", "sim_bench.sh"), "scan_tb", filelist,
               "+chains=" + words_path, "+seed=%d" % arguments.seed]
    log_path = os.path.join(arguments.work, "sim.log")
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=arguments.work)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan shift") or "rror" in line or "atal" in line:
                print(line, end="", flush=True)
        status = process.wait()
    with open(log_path) as log:
        passed = any(line.startswith("scan shift: 16 passed, 0 failed") for line in log)
    if status != 0 or not passed:
        print("scan shift: FAIL (log in %s)" % log_path)
        return 1
    print("scan shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
