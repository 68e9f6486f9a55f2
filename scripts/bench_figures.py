"""Bench figures against targets"""

# Run as: python3 scripts/bench_figures.py LOGDIR

import json
import math
import os
import re
import sys

# Each row is a target name, the figures whose product is judged, and the largest value allowed (None
# for a figure that is only reported).
TARGETS = [
    # one unclipped triangle per 3 cycles when its box covers at most one quad
    ("tri_cycles", ["tri_cycles"], 3.0),
    # the same rate for triangles that cover all four tiles of their quad
    ("four_tile_cycles", ["four_tile_cycles"], 3.0),
    # larger boxes take one cycle a quad with 4 lanes, scaling with the lane count
    ("lane_cycles_per_quad", ["quad_cycles", "lanes"], 4.0),
    # first list write within 40 cycles of the primitive port, without contention
    ("first_write_cycles", ["first_write_cycles"], 40),
    # the same bound for a triangle with no vertex in the grid
    ("off_grid_first_write_cycles", ["off_grid_first_write_cycles"], 40),
    # dense coverage runs at the port's rate, reported only
    ("dense_entries_per_cycle", ["dense_entries_per_cycle"], None),
]

FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?\d+(?:\.\d+)?)")
problems = []


def problem(message):
    print(f"  FAIL {message}")
    problems.append(message)


if len(sys.argv) != 2:
    print("bench_figures: FAIL usage: bench_figures.py LOGDIR")
    sys.exit(1)
log_directory = sys.argv[1]
root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

# name the logs as tests/bench/run.sh does
with open(os.path.join(root, "design.json")) as file:
    entries = json.load(file)["bench"]["plusargs"]
runs = [re.sub(r"^\+", "", entry).replace(" +", ",") for entry in entries]
print(f"bench_figures: reading {len(runs)} run logs in {log_directory}")
if not os.path.isdir(log_directory):
    print(f"bench_figures: FAIL {log_directory} is not a directory")
    sys.exit(1)

# check each run and collect its figures
figures = {}
for run in runs:
    path = os.path.join(log_directory, f"{run}.log")
    if not os.path.isfile(path):
        problem(f"{run}: no log {path}")
        continue
    with open(path, errors="replace") as file:
        lines = file.read().splitlines()
    kept = [line for line in lines if not line.startswith("- ")]
    last = kept[-1] if kept else ""
    if last != "BENCH PASS":
        problem(f"{run}: last line is '{last}', not BENCH PASS")
    elif any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines):
        problem(f"{run}: log reports a failure before BENCH PASS")
    for line in lines:
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.fullmatch(line.strip())
        if match is None or not math.isfinite(float(match.group(2))):
            problem(f"{run}: cannot parse '{line}'")
            continue
        name, value = match.group(1), float(match.group(2))
        if name in figures:
            print(f"  note {name} printed again by {run}, the larger value is kept")
            value = max(value, figures[name][0])
        figures[name] = (value, run)

# judge each target
met = 0
judged = 0
print(f"  {'target':30} {'value':>10} {'limit':>8}  result  figures")
for name, parts, limit in TARGETS:
    absent = [part for part in parts if part not in figures]
    if absent:
        problem(f"{name}: no FIGURE {' '.join(absent)} in the logs")
        if limit is not None:
            judged += 1
        continue
    value = math.prod(figures[part][0] for part in parts)
    sources = " * ".join(f"{part} {figures[part][0]:g} ({figures[part][1]})" for part in parts)
    if limit is None:
        print(f"  {name:30} {value:10.3f} {'-':>8}  REPORT  {sources}")
        continue
    judged += 1
    result = "PASS" if value <= limit else "FAIL"
    met += result == "PASS"
    print(f"  {name:30} {value:10.3f} {limit:8g}  {result:6}  {sources}")
    if result == "FAIL":
        problems.append(f"{name} {value:g} over {limit:g}")

# report the figures that have no row
listed = {part for _, parts, _ in TARGETS for part in parts}
for name in sorted(set(figures) - listed):
    print(f"  {name:30} {figures[name][0]:10.3f} {'-':>8}  REPORT  ({figures[name][1]})")

if problems:
    print(f"bench_figures: FAIL {met} of {judged} targets met, {len(problems)} problems: {'; '.join(problems)}")
    sys.exit(1)
print(f"bench_figures: {met} of {judged} targets met")
