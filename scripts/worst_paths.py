#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner of a sign-off run, for run records.

    scripts/worst_paths.py build/signoff/NAME [--stages 3]

Reads every path of OUT/timing/MODE/CORNER/setup.rpt and hold.rpt and prints, for the worst
one row each: mode, corner, check, slack, startpoint, endpoint, and the largest
stage delays of the data path (cell or wire, with its delay in ns). Exits 1 if a
report is missing, holds no path, or a path cannot be read.
"""
import argparse
import pathlib
import re
import sys

ROW = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+)?(?:[-\d.]+\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[v^]\s+(\S+)(?:\s+\((\S+)\))?")


def worst_path(report):
    text = report.read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ValueError(f"{report}: no path")
    paths = [read_path(report, "Startpoint: " + block) for block in blocks]
    return min(paths, key=lambda path: path[2])


def read_path(report, block):
    block = block[len("Startpoint: "):]
    start = block.split()[0]
    end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
    slack_match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not end_match or not slack_match:
        raise ValueError(f"{report}: a path has no endpoint or slack")
    lines = block.splitlines()
    # The data path runs from the launch register's clock pin (or the input) to the
    # data arrival time; stages are the rows with a delay after the launch point
    stages = []
    launched = False
    for line in lines:
        if "data arrival time" in line:
            break
        match = ROW.match(line)
        if not match:
            continue
        delay, _time, pin, cell = match.groups()
        if not launched:
            launched = pin == start or pin.startswith(start + "/")
            continue
        stages.append((float(delay), pin, cell or ""))
    if not stages:
        raise ValueError(f"{report}: no stage read in the path from {start}")
    return start, end_match.group(1), float(slack_match.group(1)), stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--stages", type=int, default=3)
    args = parser.parse_args()
    timing = pathlib.Path(args.run) / "timing"
    reports = sorted(timing.glob("*/*/setup.rpt"))
    if not reports:
        print(f"FAIL: no timing reports under {timing}")
        return 1
    failed = 0
    for setup in reports:
        corner_dir = setup.parent
        for check in ("setup", "hold"):
            report = corner_dir / f"{check}.rpt"
            try:
                start, end, slack, stages = worst_path(report)
            except (OSError, ValueError) as error:
                print(f"FAIL: {error}")
                failed += 1
                continue
            largest = sorted(stages, key=lambda stage: -stage[0])[: args.stages]
            stage_text = ", ".join(f"{pin} {cell} {delay:.3f}".replace("  ", " ") for delay, pin, cell in largest)
            print(f"{corner_dir.parent.name}\t{corner_dir.name}\t{check}\t{slack:+.3f}\t{start}\t{end}\t{stage_text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
