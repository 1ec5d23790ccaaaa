#!/usr/bin/env python3
"""Scan shift droop by the fraction of flip-flops toggling at a scan_clk edge, and the toggle limit.

Each case is a report of scripts/dynamic_drop.py in shift mode at one fraction. The toggle
limit is the largest fraction solved with every cell within the budget. The worst droop grows
with the fraction no faster than a straight line between two solved fractions (the charge is
the clock's plus the fraction times the data's, and the network is linear), so the fraction
where that line meets the budget is the one to solve next (--next).
"""

import argparse
import math
import re
import sys
from pathlib import Path

REGION_ORDER = [f"lane {lane}" for lane in range(8)] + ["spine", "scorer"]
ROW = re.compile(r"^(lane \d|spine|scorer)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)\s+([-\d.]+,[-\d.]+)\s+(within|over) budget$")
OVER = re.compile(r"^cells with signal pins over the budget: (\d+) of (\d+)$")
CHARGE = re.compile(r"^charge in the window: cells ([\d.]+) pC .*memories ([\d.]+) pC")
BUDGET = re.compile(r"^mode shift; .*; budget ([\d.]+) mV$")
WORST = re.compile(r"^worst cell (\S+) \((.+?), ([-\d.]+,[-\d.]+) um\): ([\d.]+) mV at ([\d.]+) ns$")


class InputError(Exception):
    pass


def read_case(text):
    fraction, _, path = text.partition("=")
    try:
        fraction = float(fraction)
    except ValueError:
        raise InputError(f"{text}: not FRACTION=REPORT")
    if not 0.0 <= fraction <= 1.0:
        raise InputError(f"{text}: the fraction is outside 0 to 1")
    if not Path(path).is_file():
        raise InputError(f"{path}: no such file")
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("dynamic drop, scan shift"):
        raise InputError(f"{path}: not a report of the drop analysis in shift mode")
    case = {"fraction": fraction, "path": path, "regions": {}}
    for line in lines:
        match = ROW.match(line)
        if match:
            case["regions"][match.group(1)] = float(match.group(3))
        match = OVER.match(line)
        if match:
            case["over"] = (int(match.group(1)), int(match.group(2)))
        match = CHARGE.match(line)
        if match:
            case["charge"] = float(match.group(1)) + float(match.group(2))
        match = WORST.match(line)
        if match:
            case["worst"] = (match.group(1), match.group(2), match.group(3), float(match.group(4)))
        match = BUDGET.match(line)
        if match:
            case["budget"] = float(match.group(1))
    missing = [region for region in REGION_ORDER if region not in case["regions"]]
    if missing:
        raise InputError(f"{path}: no line for {', '.join(missing)}")
    for key, what in (("over", "count of cells over the budget"), ("charge", "charge in the window"),
                      ("worst", "worst cell"), ("budget", "budget")):
        if key not in case:
            raise InputError(f"{path}: no {what}")
    return case


def next_fraction(cases, budget):
    """The fraction where the line between the last solved fraction within the budget and the
    first over it meets the budget, rounded down to 0.01; None when none is left to solve."""
    ordered = sorted(cases, key=lambda case: case["fraction"])
    below = None
    for case in ordered:
        if case["worst"][3] > budget:
            if below is None:
                return None
            low, high = below["worst"][3], case["worst"][3]
            span = case["fraction"] - below["fraction"]
            guess = below["fraction"] + (budget - low) / (high - low) * span
            guess = math.floor(guess * 100 + 1e-9) / 100
            if guess <= below["fraction"] + 1e-9 or guess >= case["fraction"] - 1e-9:
                return None
            return guess
        below = case
    return None


def summary(cases, budget, command):
    ordered = sorted(cases, key=lambda case: case["fraction"])
    names = [f"{case['fraction']:.2f}" for case in ordered]
    lines = [f"Scan shift droop by the fraction of flip-flops toggling at a scan_clk edge ({command})",
             "written by scripts/shift_fractions.py; worst droop of the cells with signal pins in mV, "
             f"budget {budget:g} mV; 0.00 is the clock alone",
             "",
             f"{'region':<10}" + "".join(f"{name:>9}" for name in names)]
    for region in REGION_ORDER:
        lines.append(f"{region:<10}" + "".join(f"{case['regions'][region]:>9.2f}" for case in ordered))
    lines.append(f"{'block':<10}" + "".join(f"{case['worst'][3]:>9.2f}" for case in ordered))
    lines.append(f"{'over':<10}" + "".join(f"{case['over'][0]:>9}" for case in ordered))
    lines.append(f"{'charge pC':<10}" + "".join(f"{case['charge']:>9.1f}" for case in ordered))
    lines.append("")
    lines.append("over: cells with signal pins over the budget; charge: cells and memories in the 40 ns window")
    for case in ordered:
        name, region, place, droop = case["worst"]
        lines.append(f"{case['fraction']:.2f}: worst cell {name} ({region}, {place} um) {droop:.2f} mV; {case['path']}")
    lines.append("")
    within = [case for case in ordered if case["worst"][3] <= budget]
    clock = ordered[0]
    if clock["fraction"] != 0.0:
        raise InputError("no case at 0.00, the clock alone")
    if not within:
        region = clock["worst"][1]
        lines.append(f"toggle limit: none; the clock alone misses the budget, {clock['worst'][3]:.2f} mV in {region} "
                     f"({clock['over'][0]} cells over)")
    else:
        best = within[-1]
        beyond = [case for case in ordered if case["fraction"] > best["fraction"]]
        if beyond:
            lines.append(f"toggle limit: {best['fraction']:.2f}, worst {best['worst'][3]:.2f} mV; "
                         f"{beyond[0]['fraction']:.2f} gives {beyond[0]['worst'][3]:.2f} mV")
        else:
            lines.append(f"toggle limit: at least {best['fraction']:.2f}, the largest fraction solved")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="+", metavar="FRACTION=REPORT")
    parser.add_argument("--budget-mv", type=float, required=True)
    parser.add_argument("--next", action="store_true", help="print the fraction to solve next, or none")
    parser.add_argument("--command", default="make drop-shift-fractions", help="the command, for the title")
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    try:
        cases = [read_case(text) for text in args.cases]
        for case in cases:
            if case["budget"] != args.budget_mv:
                raise InputError(f"{case['path']}: solved at a budget of {case['budget']:g} mV, not {args.budget_mv:g}")
        if args.next:
            found = next_fraction(cases, args.budget_mv)
            print("none" if found is None else f"{found:.2f}")
            return 0
        lines = summary(cases, args.budget_mv, args.command)
    except InputError as error:
        print(f"shift_fractions: ERROR: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
