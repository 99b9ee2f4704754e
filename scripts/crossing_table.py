#!/usr/bin/env python3
"""Cross-domain path groups with their worst slack at SS and FF, from the hand-off's timing sessions.

Reads what `make handoff` leaves in its folder: layout.txt (the run and the layout's hashes),
crossings_MODE_CORNER.tsv (the worst setup and hold slack of each pair of clocks, apart for paths between
registers and paths that start or end at a port) and exceptions_MODE_CORNER.tsv (each path exception with
the constraint file and line that set it). The reason of each exception is the comment right above its
line in that file, or right after it. Writes the page as reStructuredText.
"""
import argparse
import csv
import pathlib
import re
import sys

GROUPS = (
    ("clk_link", "clk_div2"), ("clk_div2", "clk_link"),
    ("clk_link", "clk_div4"), ("clk_div4", "clk_link"),
    ("clk_div2", "clk_div4"), ("clk_div4", "clk_div2"),
    ("pclk", "clk_link"), ("clk_link", "pclk"),
    ("pclk", "clk_div2"), ("clk_div2", "pclk"),
    ("pclk", "clk_div4"), ("clk_div4", "pclk"),
)
CORNERS = ("SS", "FF")
KINDS = ("registers", "ports")


def fail(message):
    sys.exit(f"crossing_table: FAIL: {message}")


def read_tsv(path):
    if not path.exists():
        fail(f"missing {path}")
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    print(f"crossing_table: read {path}, {len(rows)} rows", file=sys.stderr)
    return rows


def read_layout(folder):
    path = folder / "layout.txt"
    if not path.exists():
        fail(f"missing {path}")
    run = None
    hashes = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "run":
            run = fields[1]
        elif fields[0] == "sha256":
            hashes[fields[2]] = fields[1]
    if run is None:
        fail(f"{path} names no run")
    return run, hashes


def reason(root, file_name, line_number):
    """The comment right above the line, or above the loop or block that holds it (code lines up to the comment,
    with no blank line between), or else right after it"""
    path = root / file_name
    if not path.exists():
        fail(f"the exception's file {path} is missing")
    lines = path.read_text().splitlines()
    index = int(line_number) - 1
    if not 0 <= index < len(lines):
        fail(f"{file_name} has no line {line_number}")
    above = []
    at = index - 1
    while at >= 0 and lines[at].strip() and not lines[at].lstrip().startswith("#"):
        at -= 1
    while at >= 0 and lines[at].lstrip().startswith("#"):
        above.insert(0, lines[at].lstrip()[1:].strip())
        at -= 1
    if above:
        return " ".join(above)
    after = []
    at = index + 1
    while at < len(lines) and lines[at].lstrip().startswith("#"):
        after.append(lines[at].lstrip()[1:].strip())
        at += 1
    if after:
        return " ".join(after)
    fail(f"{file_name}:{line_number} has no written reason")
    return ""


def clocks(field):
    return {word.split(":", 1)[1] for word in field.split() if word.startswith("clock:")}


def exceptions_of(rows, root):
    """Exceptions that name clocks at both ends, each with its clock pairs and reason"""
    found = []
    for row in rows:
        launch = clocks(row["from"])
        capture = clocks(row["to"])
        if not launch and not capture:
            continue
        what = row["command"]
        if row["flags"]:
            what += " " + row["flags"]
        if row["value"]:
            what += " " + row["value"]
        found.append({
            "what": what,
            "where": f"{row['file']}:{row['line']}",
            "from": launch,
            "to": capture,
            "reason": reason(root, row["file"], row["line"]),
        })
    return found


def applies(exception, launch, capture):
    return (not exception["from"] or launch in exception["from"]) and (not exception["to"] or capture in exception["to"])


def ports_sentence(slacks):
    """Which ports the port rows' worst paths start or end at"""
    names = set()
    for (_, _, kind), corners in slacks.items():
        if kind != "ports":
            continue
        for checks in corners.values():
            for row in checks.values():
                for pin in (row["startpoint"], row["endpoint"]):
                    if "/" not in pin:
                        names.add(re.sub(r"\[\d+\]$", "", pin))
    if not names:
        return "No crossing path starts or ends at a port."
    listed = ", ".join(f"``{name}``" for name in sorted(names))
    if names <= {"scan_in", "scan_out"}:
        return (f"The worst of those start or end at {listed}: in functional mode the scan ports are timed against "
                "clk_link and reach the flops of the other trees through their scan inputs, which only shift mode uses.")
    return f"The worst of those start or end at {listed}."


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", default="build/handoff", help="the folder that make handoff wrote")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--root", default=".", help="the checkout whose constraints the run read")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = pathlib.Path(args.handoff)
    root = pathlib.Path(args.root)

    run, hashes = read_layout(folder)
    def_name, def_hash = next(((name, value) for name, value in hashes.items() if name.endswith(".def")), (None, None))
    if def_hash is None:
        fail(f"{folder / 'layout.txt'} has no hash of the DEF")

    # (launch, capture, kind) -> corner -> check -> row
    slacks = {}
    for corner in CORNERS:
        for row in read_tsv(folder / f"crossings_{args.mode}_{corner}.tsv"):
            if row["mode"] != args.mode or row["corner"] != corner:
                fail(f"crossings_{args.mode}_{corner}.tsv holds a row of {row['mode']} {row['corner']}")
            key = (row["launch"], row["capture"], row["paths"])
            slacks.setdefault(key, {}).setdefault(corner, {})[row["check"]] = row
    exceptions = exceptions_of(read_tsv(folder / f"exceptions_{args.mode}_{CORNERS[0]}.tsv"), root)
    for corner in CORNERS[1:]:
        other = exceptions_of(read_tsv(folder / f"exceptions_{args.mode}_{corner}.tsv"), root)
        if [entry["where"] for entry in other] != [entry["where"] for entry in exceptions]:
            fail(f"the exceptions differ between {CORNERS[0]} and {corner}")
    for launch, capture, _ in slacks:
        if (launch, capture) not in GROUPS:
            fail(f"paths from {launch} to {capture} are in no group of the table")

    numbers = {}
    for entry in exceptions:
        numbers[entry["where"]] = len(numbers) + 1

    def value(entry, corner, check):
        row = entry.get(corner, {}).get(check)
        return f"{float(row['slack_ps']):+.1f}" if row else "none"

    lines = [
        "Cross-domain path groups",
        "========================",
        "",
        f"Each row is one group of paths from a launch clock to a capture clock in functional mode, with the worst "
        f"setup and hold slack at the slow (SS) and the fast (FF) corner. The table is generated by "
        f"``scripts/crossing_table.py`` from the timing sessions of ``make handoff`` (``flow/handoff_signoff.tcl``) "
        f"on the layout of run {run} (``{def_name}``, SHA-256 {def_hash[:12]}), with its extracted parasitics, "
        f"5% OCV, the specification's uncertainties and the constraints as sign-off reads them. "
        f"Regenerate it with ``make handoff HANDOFF_RUN=NAME doc-crossings``.",
        "",
        "Paths between registers are apart from paths that start or end at a port. " + ports_sentence(slacks)
        + " A group with no path in the layout is shown as such. Slack is in ps; none means that the group has "
        "no such check, as where a hold exception removes it.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - run",
        "     - launch clock",
        "     - capture clock",
        "     - paths",
    ]
    for corner in CORNERS:
        lines += [f"     - setup, {corner}", f"     - hold, {corner}"]
    lines += ["     - exception"]
    worst_rows = []
    for launch, capture in GROUPS:
        marks = ", ".join(f"{numbers[entry['where']]}" for entry in exceptions if applies(entry, launch, capture)) or "none"
        kinds = [kind for kind in KINDS if (launch, capture, kind) in slacks]
        if not kinds:
            lines += [f"   * - {run}", f"     - {launch}", f"     - {capture}", "     - no path"]
            lines += ["     - "] * (2 * len(CORNERS))
            lines += [f"     - {marks}"]
            continue
        for kind in kinds:
            entry = slacks[(launch, capture, kind)]
            lines += [f"   * - {run}", f"     - {launch}", f"     - {capture}", f"     - {kind}"]
            for corner in CORNERS:
                lines += [f"     - {value(entry, corner, 'setup')}", f"     - {value(entry, corner, 'hold')}"]
            lines += [f"     - {marks}"]
            for check in ("setup", "hold"):
                row = entry.get("SS", {}).get(check)
                if row:
                    worst_rows.append((launch, capture, kind, check, row))

    lines += [
        "",
        "Exceptions",
        "----------",
        "",
        "Each exception between clocks, numbered as in the last column above, with the reason written above it "
        "in the constraints.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - number",
        "     - exception",
        "     - from",
        "     - to",
        "     - where",
        "     - reason",
    ]
    for entry in exceptions:
        lines += [
            f"   * - {numbers[entry['where']]}",
            f"     - ``{entry['what']}``",
            f"     - {', '.join(sorted(entry['from'])) or 'any'}",
            f"     - {', '.join(sorted(entry['to'])) or 'any'}",
            f"     - ``{entry['where']}``",
            f"     - {entry['reason']}",
        ]

    lines += [
        "",
        "Worst paths at SS",
        "-----------------",
        "",
        f"The path that sets each figure at the slow corner, run {run}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - group",
        "     - paths",
        "     - check",
        "     - slack (ps)",
        "     - endpoints",
        "     - from",
        "     - to",
    ]
    for launch, capture, kind, check, row in worst_rows:
        lines += [
            f"   * - {launch} to {capture}",
            f"     - {kind}",
            f"     - {check}",
            f"     - {float(row['slack_ps']):+.1f}",
            f"     - {row['endpoints']}",
            f"     - ``{row['startpoint']}``",
            f"     - ``{row['endpoint']}``",
        ]

    out = pathlib.Path(args.out)
    out.write_text("\n".join(lines) + "\n")
    print(f"crossing_table: wrote {out} for run {run}", file=sys.stderr)


if __name__ == "__main__":
    main()
