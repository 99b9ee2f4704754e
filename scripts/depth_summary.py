#!/usr/bin/env python3
# Results of the request-queue depths

import argparse
import json
import pathlib
import re
import sys


def bench_runs(folder):
    report = folder / "signoff" / "report.json"
    if not report.is_file():
        return None
    items = json.loads(report.read_text())["checks"].get("bench", {}).get("items", [])
    runs = [item for item in items if item["name"].startswith("run/")]
    if not runs:
        return None
    passed = sum(item["status"] == "pass" for item in runs)
    return passed, len(runs) - passed


def more_runs(folder):
    log = folder / "more.log"
    if not log.is_file():
        return None
    found = re.findall(r"^(\d+) passed, (\d+) failed(?:, (\d+) listed misses.*)?$", log.read_text(), re.M)
    if not found:
        return None
    passed, failed, listed = found[-1]
    return int(passed), int(failed), int(listed or 0)


def coverage(folder):
    path = folder / "coverage.txt"
    if not path.is_file():
        return None
    figures = []
    for line in path.read_text().splitlines():
        match = re.match(r"^(\S+)\tlines \S+ (\S+)\tbranches \S+ (\S+)$", line)
        if match:
            figures.append(f"{pathlib.Path(match.group(1)).stem} {match.group(2)}/{match.group(3)}")
    return ", ".join(figures) or None


def cells(path):
    if not path.is_file():
        return None
    text = path.read_text()
    found = [re.search(rf"^cells: {name} (\d+)$", text, re.M) for name in ("cells", "flops")]
    return tuple(int(match.group(1)) for match in found) if all(found) else None


def pair(value, words):
    if not value:
        return "missing"
    return ", ".join(f"{count} {word}" for count, word in zip(value, words) if count or word != "listed")


def main():
    parser = argparse.ArgumentParser(description="Summarize the depth runs.")
    parser.add_argument("--depth", action="append", required=True, help="DEPTH:FOLDER:SYNTH_SUMMARY")
    parser.add_argument("--more", required=True, help="the second run list")
    args = parser.parse_args()

    missing = 0
    print(f"depth-summary: {'depth':<5}  {'sign-off runs':<20}  {args.more + ' runs':<30}  "
          f"{'coverage, lines/branches':<54}  cells and flops")
    for entry in args.depth:
        depth, folder, synth = entry.split(":")
        folder = pathlib.Path(folder)
        figures = [bench_runs(folder), more_runs(folder), coverage(folder), cells(pathlib.Path(synth))]
        missing += figures.count(None)
        print(f"depth-summary: {depth:<5}  {pair(figures[0], ('passed', 'failed')):<20}  "
              f"{pair(figures[1], ('passed', 'failed', 'listed')):<30}  {figures[2] or 'missing':<54}  "
              f"{pair(figures[3], ('cells', 'flops'))}")
    if missing:
        print(f"depth-summary: FAIL {missing} results are missing")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
