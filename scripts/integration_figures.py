#!/usr/bin/env python3
# Figures of the integration notes

import argparse
import csv
import json
import pathlib
import re
import sys


def fail(message):
    sys.exit(f"integration_figures: FAIL: {message}")


def note(message):
    print(f"integration_figures: {message}", file=sys.stderr)


def existing(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path


def read_json(path):
    try:
        data = json.loads(existing(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    note(f"read {path}")
    return data


def read_tsv(path):
    with existing(path).open(newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    note(f"read {path}, {len(rows)} rows")
    return rows


def key(data, path, *names):
    value = data
    for name in names:
        if not isinstance(value, dict) or name not in value:
            fail(f"{path} has no {'.'.join(names)}")
        value = value[name]
    return value


def number(text, source):
    try:
        return float(text)
    except (TypeError, ValueError):
        fail(f"{source}: '{text}' is not a number")


def match(pattern, text, source, flags=0):
    found = re.search(pattern, text, flags)
    if not found:
        fail(f"{source}: no figure in '{text[:80]}'")
    return found


class Figures:
    def __init__(self):
        self.rows = []

    def add(self, section, figure, value, source):
        self.rows.append((section, figure, value, source))

    def print(self):
        for row in self.rows:
            print("\t".join(row))


def ps(value):
    return f"{value:.1f}"


# Read the run and the hashes of the layout
def layout(figures, handoff):
    path = existing(handoff / "layout.txt")
    run = None
    hashes = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "run" and len(fields) == 2:
            run = fields[1]
        elif fields[0] == "sha256" and len(fields) == 3:
            hashes[pathlib.Path(fields[2]).name] = fields[1]
    defs = [name for name in hashes if name.endswith(".def")]
    if run is None or len(defs) != 1:
        fail(f"{path} names no run or not exactly one DEF hash")
    note(f"read {path}")
    figures.add("intro", "layout run", run, f"{path}: run")
    figures.add("intro", f"{defs[0]} SHA-256 (first 12)", hashes[defs[0]][:12], f"{path}: sha256 {defs[0]}")


# Read the verdict, checks, die, IR drop and worst functional setup path of sign-off
def report(figures, path):
    data = read_json(path)
    checks = key(data, path, "checks")
    passed = sum(1 for check in checks.values() if check.get("status") == "pass")
    figures.add("status", "sign-off verdict", key(data, path, "verdict"), f"{path}: verdict")
    figures.add("status", "checks passed", str(passed), f"{path}: checks.*.status == pass")
    slack_items = {item["name"]: item["text"] for item in key(data, path, "checks", "slack", "items")}
    modes = sorted({name.split("/")[1] for name in slack_items})
    figures.add("status", "modes timed by sign-off", " ".join(modes), f"{path}: checks.slack.items names")
    slack_list(figures, path, key(data, path, "checks", "slack", "items"))
    width = key(data, path, "figures", "die_width_um")
    height = key(data, path, "figures", "die_height_um")
    figures.add("views", "LEF size (um)", f"{width:g} by {height:g}", f"{path}: figures.die_width_um, die_height_um")
    figures.add("views", "scan flops in dcoh.v", f"{key(data, path, 'figures', 'registers'):.0f}",
                f"{path}: figures.registers")
    ir_items = {item["name"]: item["text"] for item in key(data, path, "checks", "ir", "items")}
    for rail in ("VDD", "VSS"):
        name = f"drop/{rail}"
        if name not in ir_items:
            fail(f"{path} has no checks.ir item {name}")
        found = match(r"([0-9.]+) %.*?([0-9.]+) mV", ir_items[name], f"{path}: checks.ir {name}")
        figures.add("power grid", f"static IR drop {rail}",
                    f"{float(found.group(1)):.2f}% ({found.group(2)} mV)", f"{path}: checks.ir.items {name}")
    name = "setup/func/SS"
    if name not in slack_items:
        fail(f"{path} has no checks.slack item {name}")
    found = match(r"([-0-9.]+) ns .*?\), (\S+) to (\S+)", slack_items[name], f"{path}: checks.slack {name}")
    figures.add("known limits", "sign-off worst setup, func SS",
                f"{number(found.group(1), path) * 1000:+.1f} ps, {found.group(2)} to {found.group(3)}",
                f"{path}: checks.slack.items {name}")
    return found.group(2), found.group(3)


# List setup and hold of every mode and corner that sign-off timed
def slack_list(figures, path, items):
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in ("setup", "hold", "output_setup", "output_hold"):
            continue
        found = match(r"([-0-9.e]+) ns .*?\), (\S+) to (\S+)", item["text"], f"{path}: checks.slack {item['name']}")
        figures.add("sign-off slack", item["name"],
                    f"{number(found.group(1), path) * 1000:+.1f} ps, {item['status']}, {found.group(2)} to {found.group(3)}",
                    f"{path}: checks.slack.items {item['name']}")


# Count the hold cells of the hand-off netlist by master
def hold_cells(figures, handoff):
    path = existing(handoff / "dcoh.v")
    masters = {}
    for line in path.open():
        found = re.match(r"\s*(\S+)\s+hold\d+\s*\(", line)
        if found:
            masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    note(f"read {path}")
    figures.add("known limits", "hold cells", f"{sum(masters.values()):,} ("
                + ", ".join(f"{count:,} {master}" for master, count in sorted(masters.items())) + ")",
                f"{path}: instances named hold<N>")


# List the pins by group
def pins(figures, handoff):
    path = existing(handoff / "pins.txt")
    count = 0
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[1].isdigit():
            figures.add("pins", fields[0], f"{fields[1]} pins, {fields[2]} shapes, {fields[3]}, {fields[4]}",
                        f"{path}: row {fields[0]}")
            count += 1
    if count == 0:
        fail(f"{path} has no pin rows")
    note(f"read {path}, {count} groups")


# Measure the supply straps of the abstract
def straps(figures, handoff):
    path = existing(handoff / "dcoh.lef")
    text = path.read_text()
    found = match(r"^\s*PIN VDD\s*$(.*?)^\s*END VDD\s*$", text, f"{path}: PIN VDD", re.S | re.M)
    rects = [tuple(float(value) for value in rect)
             for rect in re.findall(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", found.group(1))]
    if len(rects) < 2:
        fail(f"{path}: VDD has fewer than two shapes")
    widths = sorted({round(right - left, 3) for left, _, right, _ in rects})
    lefts = sorted(left for left, _, _, _ in rects)
    pitches = sorted({round(b - a, 3) for a, b in zip(lefts, lefts[1:])})
    note(f"read {path}")
    figures.add("power grid", "VDD straps, width, pitch (um)",
                f"{len(rects)}, {'/'.join(map(str, widths))}, {'/'.join(map(str, pitches))}",
                f"{path}: PIN VDD RECTs")


# List the clock latencies by mode, corner and clock
def latencies(figures, handoff):
    path = handoff / "clock_latency.tsv"
    for row in read_tsv(path):
        try:
            values = [float(row[name]) for name in ("min_ps", "mean_ps", "max_ps", "early_ps", "late_ps")]
        except (KeyError, TypeError, ValueError):
            fail(f"{path}: row {row} does not parse")
        low, mean, high, early, late = values
        figures.add("latencies", f"{row['mode']} {row['corner']} {row['clock']}",
                    f"sinks {int(row['sinks']):,}, {ps(low)} / {ps(mean)} / {ps(high)}, {ps(early)} / {ps(late)}, "
                    f"spread of means {ps(high - low)}",
                    f"{path}: mode={row['mode']} corner={row['corner']} clock={row['clock']}")


# Find the least slack between registers across clocks
def crossings(figures, handoff, signoff_path):
    least = {}
    for corner in ("SS", "FF"):
        path = handoff / f"crossings_func_{corner}.tsv"
        for row in read_tsv(path):
            if row["paths"] != "registers":
                continue
            slack = number(row["slack_ps"], path)
            item = (corner, row["check"])
            if item not in least or slack < least[item][0]:
                least[item] = (slack, row, path)
    for corner, check in (("SS", "setup"), ("FF", "hold")):
        if (corner, check) not in least:
            fail(f"crossings_func_{corner}.tsv has no {check} row between registers")
        slack, row, path = least[(corner, check)]
        figures.add("skew at crossings", f"least {check} between registers, {corner}",
                    f"{slack:+.1f} ps ({row['launch']} to {row['capture']})", f"{path}: min slack_ps, check={check}")
    start, end = signoff_path
    path = handoff / "crossings_func_SS.tsv"
    same = [row for row in read_tsv(path) if row["startpoint"] == start and row["endpoint"] == end]
    if same:
        figures.add("known limits", "hand-off timer on sign-off's worst func SS setup path",
                    f"{number(same[0]['slack_ps'], path):+.1f} ps", f"{path}: startpoint/endpoint of that path")
    else:
        figures.add("known limits", "hand-off timer on sign-off's worst func SS setup path",
                    "not in the crossing table", f"{path}")


# Summarize the validation of the timing models
def validation(figures, handoff):
    path = handoff / "validation" / "timing_model.json"
    data = read_json(path)
    groups = key(data, path, "groups")
    scenes = key(data, path, "scenes")
    figures.add("validation", "result", "pass" if key(data, path, "pass") else "FAIL", f"{path}: pass")
    figures.add("validation", "tolerance", f"{key(data, path, 'tolerance_ps')} ps or {key(data, path, 'tolerance_pct')}%",
                f"{path}: tolerance_ps, tolerance_pct")
    failed = sum(1 for group in groups if not group["pass"])
    figures.add("validation", "group figures, failed", f"{len(groups)}, {failed}", f"{path}: groups[].pass")
    for scene in scenes:
        figures.add("validation", f"ports {scene['mode']} {scene['corner']}",
                    f"block {scene['block_ports']:,}, model {scene['model_ports']:,}, one view only {scene['one_only']}",
                    f"{path}: scenes[mode={scene['mode']},corner={scene['corner']}]")
    largest = max(groups, key=lambda group: abs(group["difference_ps"]))
    figures.add("validation", "largest group difference",
                f"{largest['difference_ps']:+.2f} ps ({largest['group']} {largest['figure']}, {largest['mode']} "
                f"{largest['corner']}, model {largest['model_ps']:.1f} against block {largest['block_ps']:.1f})",
                f"{path}: max |groups[].difference_ps|")
    for kind, names in (("input", ("input_setup", "input_hold")), ("output", ("output_late", "output_early"))):
        chosen = [group for group in groups if group["figure"] in names]
        if not chosen:
            fail(f"{path} has no {kind} groups")
        worst = max(chosen, key=lambda group: abs(group["difference_ps"]))
        figures.add("validation", f"largest {kind} group difference",
                    f"{worst['difference_ps']:+.2f} ps ({worst['group']} {worst['figure']}, {worst['mode']} {worst['corner']})",
                    f"{path}: max |difference_ps| over {'/'.join(names)}")
    for mode in sorted({group["mode"] for group in groups}):
        rows = [group for group in groups if group["mode"] == mode and group["corner"] == "SS"
                and group["figure"] == "input_setup"]
        if rows:
            figures.add("validation", f"worst input setup arc by group, {mode} SS",
                        ", ".join(f"{group['group']} {group['block_ps']:.1f} (model {group['model_ps']:.1f})" for group in rows),
                        f"{path}: groups[mode={mode},corner=SS,figure=input_setup].block_ps/model_ps")
    over = [group for group in groups if group["largest_port_difference_ps"] > group["allowed_ps"]]
    rest = [group["largest_port_difference_ps"] for group in groups if group not in over]
    figures.add("validation", "largest single-pin difference in the other groups", f"{max(rest, default=0.0):.2f} ps",
                f"{path}: groups[].largest_port_difference_ps")
    figures.add("validation", "single-pin differences over the tolerance (largest per group)",
                "; ".join(f"{group['largest_at']} {group['largest_port_difference_ps']:.2f} ps ({group['figure']}, "
                          f"{group['mode']} {group['corner']})" for group in over) or "none",
                f"{path}: groups[].largest_port_difference_ps > allowed_ps")


# Read the bad-input case of the timing model check
def bad_model_case(figures, checks):
    path = checks / "cases" / "timing_model_no_parasitics" / "check" / "timing_model.json"
    data = read_json(path)
    groups = key(data, path, "groups")
    failed = [group for group in groups if not group["pass"]]
    figures.add("validation", "case timing_model_no_parasitics",
                f"{'pass' if key(data, path, 'pass') else 'FAIL'}, {len(failed)} of {len(groups)} group figures fail",
                f"{path}: pass, groups[].pass")
    link = [group for group in groups if group["group"] == "lnk" and group["figure"] == "output_late"]
    if not link:
        fail(f"{path} has no lnk output_late group")
    figures.add("validation", "case, lnk latest output",
                f"model {link[0]['model_ps']:.1f} ps against block {link[0]['block_ps']:.1f} ps",
                f"{path}: groups[group=lnk,figure=output_late]")


# Read insertion, skew and crossing skew of the clock check
def clocks(figures, path):
    data = read_json(path)
    figures.add("clocks", "clock check result", "pass" if key(data, path, "pass") else "FAIL", f"{path}: pass")
    figures.add("latencies", "insertion clk_link, latest late arrival, SS",
                f"{key(data, path, 'figures', 'insertion_clk_link_ps'):.1f} ps", f"{path}: figures.insertion_clk_link_ps")
    for scene in key(data, path, "scenes"):
        for clock in scene["clocks"]:
            limit = clock["skew_limit_ps"]
            figures.add("clocks", f"{scene['mode']} {scene['corner']} {clock['name']}",
                        f"{clock['earliest_ps']:.1f} to {clock['latest_ps']:.1f} ps, skew {clock['skew_ps']:.1f} ps "
                        f"against {limit if limit is not None else 'no limit'}, {'pass' if clock['pass'] else 'FAIL'}",
                        f"{path}: scenes[mode={scene['mode']},corner={scene['corner']}].clocks[name={clock['name']}]")
        for crossing in scene["crossings"]:
            figures.add("skew at crossings", f"{scene['corner']} {crossing['reference']} to {crossing['other']}",
                        f"{crossing['skew_ps']:.1f} ps against {crossing['limit_ps']}",
                        f"{path}: scenes[mode={scene['mode']},corner={scene['corner']}].crossings")
        for failure in scene["failures"]:
            figures.add("clocks", f"{scene['mode']} {scene['corner']} failure", failure,
                        f"{path}: scenes[mode={scene['mode']},corner={scene['corner']}].failures")


# Read full-load standard-cell power and the idle ratio
def power(figures, checks):
    path = checks / "power.json"
    data = read_json(path)
    full = key(data, path, "workload", "standard_mw")
    idle = key(data, path, "idle", "standard_mw")
    figures.add("known limits", "full-load standard-cell power",
                f"{full:.2f} mW at {key(data, path, 'corner')} (idle {idle:.2f} mW, ratio {key(data, path, 'ratio_pct'):.2f}%)",
                f"{path}: workload.standard_mw, idle.standard_mw, ratio_pct")


# Group the chains by tree from the chain list
def chains(figures, checks):
    path = existing(checks / "scan_chains.txt")
    trees = {}
    inverting = []
    latches = 0
    flops = 0
    for line in path.read_text().splitlines():
        header = re.match(r"chain (\d+) tree (\S+) length (\d+) inversion ([01])$", line)
        if header:
            index, tree, length, inversion = int(header.group(1)), header.group(2), int(header.group(3)), header.group(4)
            trees.setdefault(tree, []).append((index, length))
            if inversion == "1":
                inverting.append(index)
            continue
        fields = line.split()
        if len(fields) >= 2 and fields[1] == "flop":
            flops += 1
        elif len(fields) >= 2 and fields[1] == "latch":
            latches += 1
        elif fields:
            fail(f"{path}: line '{line[:60]}' does not parse")
    if not trees:
        fail(f"{path} has no chain")
    note(f"read {path}")
    count = sum(len(members) for members in trees.values())
    lengths = [length for members in trees.values() for _, length in members]
    if sum(lengths) != flops:
        fail(f"{path}: chain lengths add up to {sum(lengths)}, but {flops} flops are listed")
    figures.add("scan", "chains, flops, lockup latches, longest", f"{count}, {flops:,}, {latches}, {max(lengths):,}",
                f"{path}: chain headers and flop/latch lines")
    for tree, members in trees.items():
        low = min(length for _, length in members)
        high = max(length for _, length in members)
        figures.add("scan", f"tree {tree}", f"chains {', '.join(str(index) for index, _ in members)}; "
                    f"{low:,} to {high:,} flops", f"{path}: chain headers, tree {tree}")
    steady = sorted(index for members in trees.values() for index, _ in members if index not in inverting)
    figures.add("scan", "chains that do not invert", ", ".join(map(str, steady)) or "none", f"{path}: inversion 0")


def main():
    parser = argparse.ArgumentParser(description="Print the figures of doc/integration.rst with their sources.")
    parser.add_argument("--handoff", default="build/handoff", help="folder that make handoff wrote")
    parser.add_argument("--report", default="build/signoff/dcoh_eco/report.json", help="report.json of the whole sign-off run")
    parser.add_argument("--checks", default="build/dcoh/checks", help="own checks of make signoff")
    parser.add_argument("--clocks", help="clocks.json of the clock check (default: CHECKS/clocks.json)")
    args = parser.parse_args()
    handoff = pathlib.Path(args.handoff)
    checks = pathlib.Path(args.checks)
    clocks_path = pathlib.Path(args.clocks) if args.clocks else checks / "clocks.json"
    figures = Figures()
    try:
        layout(figures, handoff)
        signoff_path = report(figures, pathlib.Path(args.report))
        pins(figures, handoff)
        straps(figures, handoff)
        latencies(figures, handoff)
        crossings(figures, handoff, signoff_path)
        validation(figures, handoff)
        hold_cells(figures, handoff)
        bad_model_case(figures, checks)
        clocks(figures, clocks_path)
        chains(figures, checks)
        power(figures, checks)
    except (KeyError, TypeError, ValueError) as error:
        fail(f"a file lacks an expected field or value: {error!r}")
    figures.print()
    note(f"printed {len(figures.rows)} figures")


if __name__ == "__main__":
    main()
