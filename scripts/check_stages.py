#!/usr/bin/env python3
"""Fail on negative slack, global-route overflow, router violations, antennas or unrouted nets in
the flow's stage summary unless signoff/pending lists them under the project's own keys."""

import argparse
import sys

# key, column, what counts as met
FIGURES = [
    ("routed_setup_slack", "setup slow", lambda value: value >= 0.0),
    ("routed_hold_slack_slow", "hold slow", lambda value: value >= 0.0),
    ("routed_hold_slack_fast", "hold fast", lambda value: value >= 0.0),
    ("global_route_overflow", "overflow", lambda value: value == 0),
    ("router_violations", "drc", lambda value: value == 0),
    ("antenna_violations", "antennas", lambda value: value == 0),
    ("unrouted_nets", "unrouted", lambda value: value == 0),
]
ROUTED = ("6_final", "shift")
COLUMNS = ["stage", "setup slow", "hold slow", "hold fast", "overflow", "drc", "antennas", "unrouted", "time s",
           "peak MB"]


def pending_keys(path):
    keys = {}
    try:
        text = open(path).read()
    except FileNotFoundError:
        return keys
    for line in text.splitlines():
        words = line.split(None, 1)
        if words and not line.lstrip().startswith("#"):
            keys[words[0]] = words[1] if len(words) > 1 else ""
    return keys


def read_rows(path):
    rows = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split()[:2] != ["stage", "setup"]:
        raise SystemExit(f"FAIL {path}: no stage table header")
    for line in lines[1:]:
        if not line.strip():
            break
        words = line.split()
        if len(words) not in (4, len(COLUMNS)):
            raise SystemExit(f"FAIL {path}: line not understood: {line}")
        rows[words[0]] = dict(zip(COLUMNS, words + ["-"] * (len(COLUMNS) - len(words))))
    return rows


def figure(text):
    if text == "-":
        return None
    return float(text.split("/")[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    rows = read_rows(args.summary)
    listed = pending_keys(args.pending)
    failed = 0
    for key, column, met in FIGURES:
        values = [(stage, figure(row[column])) for stage, row in rows.items() if figure(row[column]) is not None]
        if "slack" in key:
            # the routed design in every mode that the summary gives
            values = [(stage, value) for stage, value in values if stage in ROUTED]
        if not values:
            print(f"FAIL {key}: no stage gives '{column}' in {args.summary}")
            failed += 1
            continue
        stage, value = min(values, key=lambda pair: pair[1]) if "slack" in key else values[-1]
        if met(value):
            state = "FAIL" if key in listed else "PASS"
            note = f", but {args.pending} still lists it" if key in listed else ""
        else:
            state = "OPEN" if key in listed else "FAIL"
            note = f", listed: {listed[key]}" if key in listed else f", not listed in {args.pending}"
        print(f"{state} {key}: {column} {value:g} at {stage}{note}")
        failed += state == "FAIL"
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
