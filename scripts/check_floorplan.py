#!/usr/bin/env python3
"""Floorplan and scan targets of a placed layout.

Reads a DEF of the placed block and the flow's settings, and checks the
frozen outline, the utilization, the macro orientations and keep-outs, the pin
sides of every interface, the routing layers and the scan chains. Prints each
check as it runs and exits 1 if any fails.

    check_floorplan.py LAYOUT.def
    check_floorplan.py --only outline LAYOUT.def    runs the named checks alone
    check_floorplan.py --expect-fail BAD.def        passes only if the check fails
"""

import argparse
import collections
import os
import re
import sys

SETTINGS = "flow/settings.tcl"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Outline frozen with the RTL: core and die width and height, and the core's offset in the die
CORE = (319.14, 199.53)
DIE = (323.136, 203.850)
CORE_OFFSET = (1.998, 2.160)
OUTLINE_TOLERANCE = 0.0005

# Utilization at placement is measured, not aimed at: the outline was derived for 53% and must hold what grows
DERIVED_UTILIZATION = 53.0
UTILIZATION_CEILING = 56.0
ROW_MIN_WIDTH = 14.0
FLUSH = 0.1

# Allowed orientations by instance pattern: R0 (N), MY (FN), MX (FS), R180 (S)
MACRO_PLAN = [
    (r"u_d2hbuf\.u_bank[02]\.u_macro", {"N"}),
    (r"u_d2hbuf\.u_bank[13]\.u_macro", {"FN"}),
    (r"u_tracker\.u_store\.u_macro", {"FN"}),
    (r"u_h2dq[01]\.u_beat0\.u_macro", {"S"}),
    (r"u_h2dq[01]\.u_beat1\.u_macro", {"FS"}),
    (r"u_h2dq[23]\.u_beat0\.u_macro", {"FN"}),
    (r"u_h2dq[23]\.u_beat1\.u_macro", {"N"}),
]
MACRO_COUNT = 13
CHAINS = 16

# Pin side by port name: edge, and the half of the edge (None for the whole)
PIN_PLAN = [
    (r"(lnk_.*|clk_link|rst_link_n|div_sync)", "west", None),
    (r"(agt0_.*|rst_agt0_n)", "north", "west"),
    (r"(agt1_.*|rst_agt1_n)", "north", "east"),
    (r"(agt2_.*|rst_agt2_n)", "south", "west"),
    (r"(agt3_.*|rst_agt3_n)", "south", "east"),
    (r"(apb_.*|scan_.*|pclk|scan_clk|presetn)", "east", None),
]

failures = []
selected = None


def report(name, ok, text):
    if selected is not None and name not in selected:
        return
    print(f"check_floorplan: {'PASS' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures.append(name)


def read_settings(path):
    values = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def read_lef_sizes():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    sizes = {}
    for name in os.listdir(platform):
        if not name.endswith(".lef"):
            continue
        text = open(os.path.join(platform, name)).read()
        for macro, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes.setdefault(macro, (float(width), float(height)))
    return sizes


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if not start:
        return ""
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    components = []
    for statement in section(text, "COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            components.append((unescape(name), master, float(x) / units, float(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", statement):
            components.append((unescape(statement.split()[1]), statement.split()[2], None, None, None))
    pins = {}
    for statement in section(text, "PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET.*?\+\s+LAYER\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)", statement, re.S)
        if match:
            name, layer, _, x, y = match.groups()
            pins[unescape(name)] = (layer, float(x) / units, float(y) / units)
        elif re.search(r"-\s+(\S+)", statement) and "SPECIAL" not in statement:
            pins[unescape(statement.split()[1])] = (None, None, None)
    nets = {}
    for statement in section(text, "NETS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        terminals = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        nets[unescape(match.group(1))] = terminals
    return die, rows, components, pins, nets


def same(measured, frozen):
    return all(abs(a - b) <= OUTLINE_TOLERANCE for a, b in zip(measured, frozen))


def figures(values):
    return " x ".join(f"{v:.3f}" for v in values)


def check_settings(settings):
    try:
        frozen = tuple(float(v) for v in settings.get("frozen_core", "").split())
        offset = (float(settings.get("core_margin_x", "nan")), float(settings.get("core_margin_y", "nan")))
    except ValueError:
        frozen, offset = (), ()
    ok = len(frozen) == 2 and same(frozen, CORE) and len(offset) == 2 and same(offset, CORE_OFFSET)
    report("outline settings", ok, f"frozen_core {figures(frozen) if frozen else 'not set'}, margins {figures(offset) if offset else 'not set'} um, "
           f"frozen at {figures(CORE)} and {figures(CORE_OFFSET)} um")
    low, high = settings.get("signal_layers", "-").split("-")
    report("routing layers", (low, high) == ("M2", "M7"), f"signals on {low} to {high}, planned M2 to M7")
    pin_layers = (settings.get("pin_layers_horizontal", "") + " " + settings.get("pin_layers_vertical", "")).split()
    inside = all(LAYERS.index("M2") <= LAYERS.index(layer) <= LAYERS.index("M7") for layer in pin_layers)
    report("pin layers", bool(pin_layers) and inside, f"pins on {' '.join(pin_layers)}")


def core_box(rows):
    if not rows:
        return None
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)


def check_layout(path, settings):
    sizes = read_lef_sizes()
    die, rows, components, pins, nets = read_def(path)
    halo = float(settings.get("macro_halo", 0))
    margin_x = float(settings.get("core_margin_x", 0))
    margin_y = float(settings.get("core_margin_y", 0))
    core = (die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y)
    if rows:
        rows_box = core_box(rows)
        inside = all(rows_box[i] >= core[i] - 0.01 for i in (0, 1)) and all(rows_box[i] <= core[i] + 0.01 for i in (2, 3))
        report("core", inside, f"{core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, rows {'inside' if inside else 'reaching outside'} it")
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Outline: die and rows exactly as frozen
    die_size = (die[2] - die[0], die[3] - die[1])
    rows_box = core_box(rows)
    if rows_box:
        rows_size = (rows_box[2] - rows_box[0], rows_box[3] - rows_box[1])
        rows_offset = (rows_box[0] - die[0], rows_box[1] - die[1])
        ok = same(die_size, DIE) and same(rows_size, CORE) and same(rows_offset, CORE_OFFSET)
        text = f"die {figures(die_size)} um, core {figures(rows_size)} um at {figures(rows_offset)}"
    else:
        ok = False
        text = f"die {figures(die_size)} um and no rows"
    report("outline", ok, f"{text}, frozen at die {figures(DIE)} um and core {figures(CORE)} um at {figures(CORE_OFFSET)}")

    # Placement of every instance
    unplaced = [c[0] for c in components if c[2] is None]
    report("placed", not unplaced, f"{len(unplaced)} of {len(components)} instances unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    # Utilization: cells, taps and macros over the core
    missing = sorted({c[1] for c in components if c[1] not in sizes})
    if missing:
        report("cell sizes", False, f"no LEF size for {', '.join(missing[:5])}")
    area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in components if c[1] in sizes)
    utilization = 100.0 * area / core_area if core_area else 0.0
    report("utilization", utilization <= UTILIZATION_CEILING,
           f"{utilization:.1f}% of a {core_area:.0f} um2 core, measured (outline derived for {DERIVED_UTILIZATION:.0f}%, at most {UTILIZATION_CEILING:.0f}%)")

    # Macros: count, orientation by plan, inside the core, apart, and flush or far from the edges
    macros = []
    for name, master, x, y, orient in components:
        if master.startswith("fakeram") and x is not None:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((name, master, x, y, x + w, y + h, orient))
    report("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} macros placed, planned {MACRO_COUNT}")
    for name, master, x0, y0, x1, y1, orient in macros:
        allowed = next((set_ for pattern, set_ in MACRO_PLAN if re.fullmatch(pattern, name)), None)
        if allowed is None:
            report("macro orientation", False, f"{name} is not in the plan")
            continue
        if orient not in allowed:
            report("macro orientation", False, f"{name} is {orient}, planned {' or '.join(sorted(allowed))}")
        inside = x0 >= core[0] - 0.001 and y0 >= core[1] - 0.001 and x1 <= core[2] + 0.001 and y1 <= core[3] + 0.001
        if not inside:
            report("macro inside core", False, f"{name} reaches outside the core")
        for gap, edge in ((x0 - core[0], "west"), (core[2] - x1, "east"), (y0 - core[1], "south"), (core[3] - y1, "north")):
            if halo + FLUSH < gap < ROW_MIN_WIDTH + halo:
                report("macro edge gap", False, f"{name} stands {gap:.2f} um from the {edge} edge: rows there would be under {ROW_MIN_WIDTH:.0f} um")
    if "macro orientation" not in failures:
        report("macro orientation", True, "every macro upright or mirrored as planned")
    if "macro edge gap" not in failures and "macro inside core" not in failures:
        report("macro edges", True, f"every macro within its {halo:.0f} um halo of the core edge, which leaves no row, or at least {ROW_MIN_WIDTH + halo:.0f} um from it")
    narrow = []
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if a[2] < b[4] and b[2] < a[4] and a[3] < b[5] and b[3] < a[5]:
                report("macro overlap", False, f"{a[0]} overlaps {b[0]}")
            overlap_y = min(a[5], b[5]) - max(a[3], b[3])
            overlap_x = min(a[4], b[4]) - max(a[2], b[2])
            gap_x = max(b[2] - a[4], a[2] - b[4])
            gap_y = max(b[3] - a[5], a[3] - b[5])
            if overlap_y > 0 and FLUSH < gap_x < ROW_MIN_WIDTH + 2 * halo:
                narrow.append(f"{a[0]} and {b[0]} ({gap_x:.2f} um)")
            if overlap_x > 0 and FLUSH < gap_y < ROW_MIN_WIDTH + 2 * halo:
                narrow.append(f"{a[0]} and {b[0]} ({gap_y:.2f} um)")
    report("macro channels", not narrow, "every channel between macros holds rows of at least 14 um" if not narrow else "narrow channel between " + narrow[0])

    # Keep-outs: no cell inside a macro's halo
    intruders = []
    boxes = [(m[2] - halo, m[3] - halo, m[4] + halo, m[5] + halo, m[0]) for m in macros]
    for name, master, x, y, orient in components:
        if x is None or master.startswith("fakeram") or master not in sizes:
            continue
        w, h = sizes[master]
        for bx0, by0, bx1, by1, macro in boxes:
            if x < bx1 - 0.001 and bx0 < x + w - 0.001 and y < by1 - 0.001 and by0 < y + h - 0.001:
                intruders.append(f"{name} in the halo of {macro}")
                break
    report("keep-outs", not intruders, f"no cell within {halo:.1f} um of a macro" if not intruders else f"{len(intruders)} cells, such as {intruders[0]}")

    # Pin sides by interface
    wrong = []
    counted = collections.Counter()
    for name, (layer, x, y) in sorted(pins.items()):
        if name in ("VDD", "VSS"):
            continue
        rule = next(((edge, half) for pattern, edge, half in PIN_PLAN if re.fullmatch(pattern, name.split("[")[0])), None)
        if rule is None:
            wrong.append(f"{name} has no planned side")
            continue
        if x is None:
            wrong.append(f"{name} is not placed")
            continue
        tolerance = 1.0
        edge = "west" if x <= die[0] + tolerance else "east" if x >= die[2] - tolerance else "south" if y <= die[1] + tolerance else "north" if y >= die[3] - tolerance else "inside"
        half = "west" if x < (die[0] + die[2]) / 2 else "east"
        if edge != rule[0] or (rule[1] and half != rule[1]):
            wrong.append(f"{name} on the {edge} edge{'' if not rule[1] else ', ' + half + ' half'}, planned {rule[0]}{'' if not rule[1] else ', ' + rule[1] + ' half'}")
        if layer and not LAYERS.index("M2") <= LAYERS.index(layer) <= LAYERS.index("M7"):
            wrong.append(f"{name} on {layer}")
        counted[rule[0]] += 1
    summary = ", ".join(f"{count} {edge}" for edge, count in sorted(counted.items()))
    report("pin sides", not wrong, summary if not wrong else f"{len(wrong)} pins off plan, such as {wrong[0]}")

    check_chains(components, nets)


def check_chains(components, nets):
    masters = {c[0]: c[1] for c in components}
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")}
    if not scan_flops:
        report("scan chains", False, "no scan flop in the layout: the flops are not swapped yet")
        return
    loads = collections.defaultdict(list)
    drives = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            drives[(inst, pin)] = net
            loads[net].append((inst, pin))
    stitched = [f for f in scan_flops if (f, "SI") in drives]
    if not stitched:
        report("scan chains", False, f"{len(scan_flops)} scan flops, none stitched yet")
        return

    def next_stops(net, seen):
        stops = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("out", pin))
                continue
            master = masters.get(inst, "")
            if pin == "SI" and master.startswith("SDF"):
                stops.append(("flop", inst))
            elif pin == "D" and master.startswith(("DLL", "DHL")):
                out = drives.get((inst, "Q"))
                if out and out not in seen:
                    seen.add(out)
                    stops.extend(next_stops(out, seen))
            elif pin == "A" and master.startswith(("BUF", "HB", "INV", "CKINV", "CKBUF")):
                out = drives.get((inst, "Y"))
                if out and out not in seen:
                    seen.add(out)
                    stops.extend(next_stops(out, seen))
        return stops

    lengths = []
    reached = set()
    broken = []
    for index in range(CHAINS):
        net = drives.get(("PIN", f"scan_in[{index}]"))
        count = 0
        end = None
        while net is not None:
            stops = next_stops(net, {net})
            if len(stops) != 1:
                broken.append(f"chain {index} forks or stops after {count} flops")
                break
            kind, target = stops[0]
            if kind == "out":
                end = target
                break
            if target in reached:
                broken.append(f"chain {index} meets {target} twice")
                break
            reached.add(target)
            count += 1
            net = drives.get((target, "QN")) or drives.get((target, "Q"))
        if end is not None and end != f"scan_out[{index}]":
            broken.append(f"chain {index} ends at {end}")
        lengths.append(count)
    left = len(scan_flops - reached)
    ok = not broken and left == 0
    text = f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {len(reached)} of {len(scan_flops)} scan flops on them"
    if broken:
        text = broken[0]
    elif left:
        text += f", {left} left off"
    report("scan chains", ok, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="DEF of the placed block")
    parser.add_argument("--settings", default=SETTINGS)
    parser.add_argument("--only", help="comma-separated names of the checks to run, such as outline")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if some check fails")
    args = parser.parse_args()
    global selected
    if args.only:
        selected = {name.strip() for name in args.only.split(",")}
    print(f"check_floorplan: {args.layout} against {args.settings}")
    settings = read_settings(args.settings)
    check_settings(settings)
    check_layout(args.layout, settings)
    if args.expect_fail:
        if failures:
            print(f"check_floorplan: the bad input failed as it must ({', '.join(sorted(set(failures)))})")
            return 0
        print("check_floorplan: FAIL the bad input passed every check")
        return 1
    if failures:
        names = sorted(set(failures))
        print(f"FAIL: {', '.join(names)}")
        print("check_floorplan: FAIL")
        return 1
    print("check_floorplan: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
