#!/usr/bin/env python3
# RTL copy at another queue depth

import argparse
import difflib
import json
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from design_json import lines  # noqa: E402

DEFAULT = re.compile(r"(parameter\s+int\s+REQ_QUEUE_DEPTH\s*=\s*)(\d+)")
DEPTHS = range(4, 13)


def fail(message):
    print(f"depth_rtl: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def copy_rtl(out, depth, patched):
    target = out / "rtl"
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree("rtl", target)

    # Change the top's default and nothing else
    top = target / "dcoh.sv"
    text = top.read_text()
    found = DEFAULT.findall(text)
    if len(found) != 1:
        fail(f"rtl/dcoh.sv has {len(found)} REQ_QUEUE_DEPTH defaults, not one")
    if int(found[0][1]) == depth:
        if not patched:
            fail(f"rtl/dcoh.sv already has REQ_QUEUE_DEPTH {depth}, so the block itself runs at that depth")
        return target
    changed = DEFAULT.sub(lambda match: f"{match.group(1)}{depth}", text)
    top.write_text(changed)
    return target


def copy_bench(out):
    # Take the bench and the reference model along, so that a patch can change them
    for name in ("tb", "model"):
        target = out / name
        if target.exists():
            shutil.rmtree(target)
        shutil.copytree(name, target, ignore=shutil.ignore_patterns("vectors", "__pycache__"))


def check_one_change(target, depth):
    differences = []
    for original in sorted(pathlib.Path("rtl").rglob("*")):
        if original.is_dir():
            continue
        copy = target / original.relative_to("rtl")
        old = original.read_text().splitlines()
        new = copy.read_text().splitlines()
        for line in difflib.unified_diff(old, new, lineterm="", n=0):
            if line.startswith(("+", "-")) and not line.startswith(("+++", "---")):
                differences.append((original, line[0], line[1:]))
    signs = sorted(sign for _, sign, _ in differences)
    shown = [f"{path}: {sign}{text}" for path, sign, text in differences]
    expected = [] if int(DEFAULT.findall(pathlib.Path("rtl/dcoh.sv").read_text())[0][1]) == depth else ["+", "-"]
    if signs != expected or not all(DEFAULT.search(text) for _, _, text in differences):
        fail("the copy must differ from rtl/ in the top's REQ_QUEUE_DEPTH default alone:\n  "
             + "\n  ".join(shown or ["no difference"]))
    for line in shown:
        print(f"depth_rtl: {line}")


def write_lists(target):
    prefix = target.as_posix()
    files = [name.replace("rtl/", f"{prefix}/", 1) for name in lines("rtl/files.f")]
    models = [name.replace("rtl/", f"{prefix}/", 1) for name in lines("rtl/models.f")]
    if not files:
        fail("rtl/files.f is missing or empty")
    (target / "files.f").write_text("".join(f"{name}\n" for name in files))
    (target / "models.f").write_text("".join(f"{name}\n" for name in models))
    return files, models


def apply_patches(out, patches):
    for patch in patches:
        # Try each patch before applying it, so that a rejected hunk leaves no half-changed copy
        for dry in (True, False):
            command = ["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-r", "-",
                       "-d", str(out), "-i", str(pathlib.Path(patch).resolve())]
            if dry:
                command.append("--dry-run")
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0:
                fail(f"{patch} does not apply to {out}:\n{result.stdout}{result.stderr}")
        print(f"depth_rtl: applied {patch}")


def write_design(out, files, vectors, bench, sdc):
    design = json.loads(pathlib.Path("design.json").read_text())
    prefix = "" if bench == "." else f"{bench}/"
    runs = lines(f"{prefix}tb/runs.txt")
    if not runs:
        fail(f"{prefix}tb/runs.txt lists no run")
    design["files"] = files
    design["bench"]["files"] = [f"{prefix}tb/dcoh_tb.sv"]
    design["bench"]["data"] = [vectors]
    design["bench"]["plusargs"] = [f"{run} +vectors={vectors}" for run in runs]
    design["model"] = f"{prefix}model/dcoh_ref.py"

    # Take the clocks that a patched bench applies, when it lists them
    clocks = pathlib.Path(f"{prefix}tb/clocks.json")
    if bench != "." and clocks.is_file():
        design["clocks"] = json.loads(clocks.read_text())
        print(f"depth_rtl: clocks from {clocks}")
    design["flow"]["sdc"] = design["flow"]["sdc"] + sdc
    path = out / "design.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"depth_rtl: wrote {path}, {len(files)} RTL files, {len(runs)} runs")
    return path


def write_config(out, design, models):
    macros = []
    for name in json.loads(design.read_text())["macros"]:
        model = [path for path in models if pathlib.Path(path).stem == name]
        if len(model) != 1:
            fail(f"no single model of macro {name} in the copy's models.f")
        macros.append(f'[[macro]]\nname = "{name}"\nmodel = ["{model[0]}"]\n')
    text = (f'# Queue depth {out.name[1:]}: the design, the bench and coverage on the RTL copy\n'
            f'include = "signoff/dcoh.limits.toml"\n'
            f'design = "{design.as_posix()}"\n'
            f'name = "dcoh-{out.name}"\n\n'
            + "\n".join(macros))
    path = out / "signoff.toml"
    path.write_text(text)
    print(f"depth_rtl: wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of rtl/ at another REQ_QUEUE_DEPTH default.")
    parser.add_argument("--depth", type=int, required=True)
    parser.add_argument("--out", help="default: build/depth/dDEPTH")
    parser.add_argument("--patch", action="append", default=[], help="a patch of eco/ for this depth, in order")
    parser.add_argument("--bench-patch", action="append", default=[],
                        help="a patch of eco/ for the copy's tb/ and model/, in order")
    parser.add_argument("--sdc", action="append", default=[], help="a constraint file that the copy adds")
    parser.add_argument("--no-vectors", action="store_true")
    args = parser.parse_args()

    if args.depth not in DEPTHS:
        fail(f"REQ_QUEUE_DEPTH {args.depth} is outside {DEPTHS.start} to {DEPTHS.stop - 1}")
    out = pathlib.Path(args.out or f"build/depth/d{args.depth}")
    if out.is_absolute() or ".." in out.parts:
        fail(f"{out} must be a folder below the project's root")
    for patch in args.patch + args.bench_patch:
        if not pathlib.Path(patch).is_file():
            fail(f"no patch {patch}")
    for sdc in args.sdc:
        if not pathlib.Path(sdc).is_file():
            fail(f"no constraint file {sdc}")
    out.mkdir(parents=True, exist_ok=True)

    # Copy the RTL at the new default
    target = copy_rtl(out, args.depth, bool(args.patch))
    check_one_change(target, args.depth)
    files, models = write_lists(target)
    print(f"depth_rtl: copied rtl/ to {target} with REQ_QUEUE_DEPTH {args.depth}")

    # Apply the depth's patches in order
    apply_patches(out, args.patch)

    # Copy the bench when a patch changes it, else run the project's own
    bench = "."
    if args.bench_patch:
        copy_bench(out)
        apply_patches(out, args.bench_patch)
        bench = out.as_posix()

    # Write the sign-off design and configuration
    vectors = (out / "vectors").as_posix()
    design = write_design(out, files, vectors, bench, args.sdc)
    write_config(out, design, models)

    # Regenerate the vectors for the copy's depth
    if not args.no_vectors:
        if (out / "vectors").exists():
            shutil.rmtree(out / "vectors")
        generator = f"{'' if bench == '.' else bench + '/'}tb/gen_vectors.py"
        result = subprocess.run([sys.executable, generator, "--rtl", target.as_posix(), "--out", vectors])
        if result.returncode != 0:
            fail(f"{generator} failed for {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
