#!/usr/bin/env python3
# Coverage of chosen RTL files from a sign-off coverage run

import argparse
import collections
import json
import os
import pathlib
import re
import sys

POINT = re.compile(r"^C '(.*)' (\d+)$")
COUNTED = re.compile(r"(\d+) of (\d+) covered")
LEFT_OUT = re.compile(r"^(\d+) points in constant functions")


def fail(message):
    print(f"depth_coverage: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# The design's names of its RTL files, by real path, since sign-off reports paths through links resolved
NAMES = {}


def relative(path):
    name = NAMES.get(os.path.realpath(path))
    if name:
        return name
    return os.path.relpath(path) if os.path.isabs(path) else os.path.normpath(path)


def read_points(folder, rtl_files):
    points = collections.defaultdict(int)
    runs = sorted(folder.glob("line0/*.dat"))
    if not runs:
        fail(f"no run data in {folder}/line0")
    for run in runs:
        text = run.read_text().splitlines()
        if not text or not text[0].startswith("# SystemC::Coverage"):
            fail(f"{run} is not a coverage data file")
        for line in text[1:]:
            match = POINT.match(line)
            if not match:
                fail(f"unread line in {run}: {line[:80]!r}")
            fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01")[1:])
            if not {"f", "l", "n", "o"} <= fields.keys():
                fail(f"point without file, line, column or kind in {run}")
            path = relative(fields["f"])
            if path not in rtl_files:
                continue

            # Count every instance of a module, and every parameter set, as one point
            key = (path, int(fields["l"]), int(fields["n"]), fields["o"], fields.get("S", ""))
            points[key] += int(match.group(2))
    return points


def read_uncovered(folder):
    path = folder / "uncovered.txt"
    if not path.is_file():
        fail(f"no {path}")
    reported = set()
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        columns = line.split("\t")
        where = re.match(r"^(.+):(\d+)$", columns[0])
        if len(columns) < 3 or not where:
            fail(f"unread line in {path}: {line!r}")
        reported.add((relative(where.group(1)), int(where.group(2)), columns[2]))
    return path.read_text().splitlines(), reported


def read_totals(folder):
    report = folder.parent / "report.json"
    if not report.is_file():
        fail(f"no {report}")
    check = json.loads(report.read_text())["checks"].get("coverage")
    if not check:
        fail(f"{report} holds no coverage check")
    totals = {}
    for item in check["items"]:
        if item["name"] in ("lines", "branches"):
            match = COUNTED.search(item["text"])
            if not match:
                fail(f"unread {item['name']} item in {report}: {item['text']}")
            totals[item["name"]] = (int(match.group(1)), int(match.group(2)))
    if set(totals) != {"lines", "branches"}:
        fail(f"{report} gives no line and branch counts")
    left_out = 0
    for note in check.get("notes", []):
        match = LEFT_OUT.match(note)
        if match:
            left_out = int(match.group(1))
    return totals, left_out


def line_numbers(span):
    numbers = []
    for part in filter(None, span.split(",")):
        first, _, last = part.partition("-")
        numbers.extend(range(int(first), int(last or first) + 1))
    return numbers


def measure(points):
    lines = collections.defaultdict(bool)
    branches = {}
    for key, count in points.items():
        path, number, _, kind, span = key
        for line in line_numbers(span):
            lines[(path, line)] |= count > 0
        if kind != "block":
            branches[key] = count > 0
    return lines, branches


def figures(lines, branches, path=None):
    line_set = [covered for (name, _), covered in lines.items() if path in (None, name)]
    branch_set = [covered for key, covered in branches.items() if path in (None, key[0])]
    return (sum(line_set), len(line_set)), (sum(branch_set), len(branch_set))


def percent(pair):
    return 100.0 * pair[0] / pair[1] if pair[1] else 0.0


def main():
    parser = argparse.ArgumentParser(description="Line and branch coverage of chosen files from sign-off's coverage output.")
    parser.add_argument("coverage", help="the coverage folder of a sign-off run")
    parser.add_argument("--files", nargs="+", required=True, help="RTL files to report, as the design names them")
    parser.add_argument("--design", required=True, help="the design file of the run")
    parser.add_argument("--out", help="also write the figures to this file")
    args = parser.parse_args()

    folder = pathlib.Path(args.coverage)
    design_files = json.loads(pathlib.Path(args.design).read_text())["files"]
    NAMES.update((os.path.realpath(name), os.path.normpath(name)) for name in design_files)
    rtl_files = {relative(name) for name in design_files}
    for name in args.files:
        if relative(name) not in rtl_files:
            fail(f"{name} is not a file of {args.design}")

    # Read the points of every run and what sign-off reported
    points = read_points(folder, rtl_files)
    uncovered, reported = read_uncovered(folder)
    totals, left_out = read_totals(folder)
    print(f"depth_coverage: {len(points)} points in {len(rtl_files)} RTL files from {folder}/line0")

    # Leave out the unreached points that sign-off does not count, then match its totals
    dropped = [key for key, count in points.items() if count == 0 and (key[0], key[1], key[3]) not in reported]
    if len(dropped) != left_out:
        fail(f"{len(dropped)} unreached points are not in uncovered.txt, but sign-off left out {left_out}: "
             + ", ".join(f"{key[0]}:{key[1]} ({key[3]})" for key in dropped))
    for key in dropped:
        print(f"depth_coverage: not counted, as sign-off: {key[0]}:{key[1]} ({key[3]})")
        del points[key]
    lines, branches = measure(points)
    line_total, branch_total = figures(lines, branches)
    if line_total != totals["lines"] or branch_total != totals["branches"]:
        fail(f"the points give lines {line_total[0]} of {line_total[1]} and branches {branch_total[0]} of "
             f"{branch_total[1]}, sign-off {totals['lines'][0]} of {totals['lines'][1]} and "
             f"{totals['branches'][0]} of {totals['branches'][1]}")
    print(f"depth_coverage: all RTL, lines {line_total[0]} of {line_total[1]}, branches {branch_total[0]} of "
          f"{branch_total[1]}, as sign-off counted")

    # Report the chosen files
    out = []
    for name in args.files:
        path = relative(name)
        line_pair, branch_pair = figures(lines, branches, path)
        missed = [line for line in uncovered if relative(line.split("\t")[0].rsplit(":", 1)[0]) == path]
        out.append(f"{path}\tlines {line_pair[0]}/{line_pair[1]} {percent(line_pair):.1f}%"
                   f"\tbranches {branch_pair[0]}/{branch_pair[1]} {percent(branch_pair):.1f}%")
        out.extend(f"  not reached: {line}" for line in missed)
    for line in out:
        print(f"depth_coverage: {line}")
    if args.out:
        pathlib.Path(args.out).write_text("".join(f"{line}\n" for line in out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
