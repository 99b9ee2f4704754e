#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import glob
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))

from cell_models import cell_model_files  # noqa: E402

PLANS = [
    ("link", "rst_link_n and presetn alone", []),
    ("all", "every reset together", ["+agent_reset=1"]),
]


def read_file_list(path):
    """Resolve a file list against the checkout, or else against its own folder."""
    words = []
    with open(path) as listing:
        for line in listing:
            line = line.split("//")[0].split("#")[0].strip()
            if not line:
                continue
            if line.startswith(("-", "+")):
                words.append(line)
                continue
            for candidate in (os.path.join(ROOT, line), os.path.join(os.path.dirname(path), line), line):
                if os.path.exists(candidate):
                    words.append(os.path.abspath(candidate))
                    break
            else:
                raise SystemExit("reset4: %s lists %s, which does not exist" % (path, line))
    return words


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--files", default=os.path.join(ROOT, "rtl", "files.f"), help="RTL file list")
    parser.add_argument("--netlist", help="a gate netlist to run in place of the RTL")
    parser.add_argument("--models", default=os.path.join(ROOT, "rtl", "models"), help="macro models")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset4"))
    parser.add_argument("--case", help="a case from tests/cases with plusargs, one a line")
    arguments = parser.parse_args()
    for name in ("files", "netlist", "models", "work", "case"):
        if getattr(arguments, name):
            setattr(arguments, name, os.path.abspath(getattr(arguments, name)))

    # List the design
    if arguments.netlist:
        design = [arguments.netlist]
        print("reset4: netlist %s" % arguments.netlist, flush=True)
    else:
        if not os.path.exists(arguments.files):
            print("reset4: FAIL, no RTL file list at %s" % arguments.files)
            return 1
        design = read_file_list(arguments.files)
        print("reset4: RTL from %s, %d entries" % (arguments.files, len(design)), flush=True)
    sources = [word for word in design if not word.startswith(("-", "+"))]
    models = sorted(glob.glob(os.path.join(arguments.models, "*.v")) + glob.glob(os.path.join(arguments.models, "*.sv")))
    models = [path for path in models if path not in sources]

    extra = []
    if arguments.case:
        with open(arguments.case) as case:
            for line in case:
                line = line.split("#")[0].strip()
                if line:
                    extra.append(line)
        print("reset4: case %s adds %s" % (os.path.basename(arguments.case), " ".join(extra)), flush=True)

    failures = 0
    for name, title, plusargs in PLANS:
        work = os.path.join(arguments.work, name)
        os.makedirs(work, exist_ok=True)
        cells = cell_model_files(sources, work)
        filelist = os.path.join(work, "files.f")
        with open(filelist, "w") as listing:
            for word in cells + models + design + [os.path.join(ROOT, "tests", "reset4", "reset4_tb.sv")]:
                listing.write(word + "\n")
        print("reset4: run %s: %s" % (name, title), flush=True)

        # Run the bench and keep its log
        command = [os.path.join(ROOT, "tools", "sim_bench.sh"), "reset4_tb", filelist] + plusargs + extra
        log_path = os.path.join(work, "sim.log")
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
            for line in process.stdout:
                log.write(line)
                if line.startswith("reset4") or "rror" in line or "atal" in line:
                    print(line, end="", flush=True)
            status = process.wait()
        with open(log_path) as log:
            passed = any(line.startswith("reset4: ") and line.rstrip().endswith(" 0 failed") for line in log)
        if status != 0 or not passed:
            print("reset4: run %s FAIL (log in %s)" % (name, log_path), flush=True)
            failures += 1
        else:
            print("reset4: run %s pass" % name, flush=True)

    if failures:
        print("reset4: FAIL, %d of %d runs" % (failures, len(PLANS)))
        return 1
    print("reset4: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
