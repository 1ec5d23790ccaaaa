#!/usr/bin/env python3
"""One region's worst droop with and without decap, and its worst cell's droop over time.

Reads the region tables (--regions-out) and the cell's droop traces (--trace-out) of runs of
scripts/dynamic_drop.py that differ in the decap cells kept, the time step or the number of
windows, and writes them side by side: the region's worst droop in each run against the
first, and the traced cell's droop around its peak in the last window of each run. It makes
no verdict; the checks of the analysis are scripts/drop_checks.py's."""

import argparse
import sys
from pathlib import Path


def fail(message):
    raise SystemExit(f"decap split: ERROR: {message}")


def read_region(path, region):
    if not Path(path).is_file():
        fail(f"{path}: no such file")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 6:
            fail(f"{path}:{number}: line not understood: {line!r}")
        if words[0] == region:
            try:
                return float(words[1]), float(words[2]), words[3]
            except ValueError:
                fail(f"{path}:{number}: line not understood: {line!r}")
    fail(f"{path}: no region {region!r}")


def read_trace(path):
    """The trace's last window: (time in the window in ns, droop in mV) at each step."""
    if not Path(path).is_file():
        fail(f"{path}: no such file")
    rows = []
    lines = Path(path).read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("# droop of ") or lines[1] != "window\ttime_ns\tdroop_mv":
        fail(f"{path}: not a droop trace")
    for number, line in enumerate(lines[2:], 3):
        try:
            window, time_ns, droop = line.split("\t")
            rows.append((int(window), float(time_ns), float(droop)))
        except ValueError:
            fail(f"{path}:{number}: line not understood: {line!r}")
    last = max(row[0] for row in rows)
    steps = [row for row in rows if row[0] == last]
    first_of_last = min(row[1] for row in steps)
    step = steps[1][1] - steps[0][1] if len(steps) > 1 else 0.0
    start = first_of_last - step / 2
    return lines[0][len("# droop of "):].split(",")[0], last, [(t - start, v) for _, t, v in steps]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--region", required=True)
    parser.add_argument("--case", action="append", required=True, metavar="LABEL=REGIONS:TRACE",
                        help="a run: its label, its region table and its cell trace; the first is the reference")
    parser.add_argument("--around-ps", type=float, default=200.0, help="the trace shown this far before the peak")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    cases = []
    for text in args.case:
        label, _, paths = text.partition("=")
        regions, _, trace = paths.partition(":")
        if not label or not regions or not trace:
            fail(f"--case {text!r}: not LABEL=REGIONS:TRACE")
        cases.append((label, read_region(regions, args.region), read_trace(trace)))
    cells = {case[2][0] for case in cases}
    if len(cells) != 1:
        fail(f"the traces are of different cells: {', '.join(sorted(cells))}")
    cell = cells.pop()
    reference = cases[0][1][0]
    width = max(len(case[0]) for case in cases) + 2
    lines = [f"{args.region}: worst droop of the region in each run, and the droop of {cell} (the reference "
             f"run's worst cell of the region) in the last window of each run",
             "",
             f"{'run':<{width}}{'worst mV':>9}{'at ns':>8}{'change mV':>11}  worst cell; traced cell's peak mV, at ns, window"]
    for label, (value, at, worst_cell), (_, last, steps) in cases:
        peak_time, peak = max(steps, key=lambda row: row[1])
        lines.append(f"{label:<{width}}{value:>9.3f}{at:>8.3f}{value - reference:>+11.3f}  {worst_cell}; "
                     f"{peak:.3f}, {peak_time:.3f}, {last}")
    # the traced droop around the reference run's peak, at the reference run's steps
    _, _, ref_steps = cases[0][2]
    peak_time = max(ref_steps, key=lambda row: row[1])[0]
    shown = [t for t, _ in ref_steps if peak_time - args.around_ps * 1e-3 - 1e-9 <= t <= peak_time + args.around_ps * 5e-4]
    lines += ["", f"droop of the traced cell in mV, last window, around the reference run's peak at {peak_time:.3f} ns",
              f"{'ns':>8}" + "".join(f"{label:>{max(len(label) + 2, 10)}}" for label, *_ in cases)]
    for t in shown:
        row = f"{t:>8.3f}"
        for label, _, (_, _, steps) in cases:
            nearest = min(steps, key=lambda step: abs(step[0] - t))
            row += f"{nearest[1]:>{max(len(label) + 2, 10)}.3f}"
        lines.append(row)
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
