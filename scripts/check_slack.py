#!/usr/bin/env python3
"""Fail on negative slack in a flow timing report unless signoff/pending lists it.

The report holds lines such as 'report 3_5_place_dp' followed by
'setup slow all       wns -0.376 ns, tns -4.521 ns'. The last report of the file is judged.
A pending row names the key given by --key, for example 'placed_setup_slack'.
"""

import argparse
import re
import sys


def pending_keys(path):
    keys = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return keys
    for line in lines:
        words = line.split(None, 1)
        if words and not line.startswith("#"):
            keys[words[0]] = words[1] if len(words) > 1 else ""
    return keys


def last_report(path):
    stage, figures = None, {}
    for line in open(path):
        match = re.match(r"report (\S+)", line)
        if match:
            stage, figures = match.group(1), {}
            continue
        match = re.match(r"(setup|hold) (\S+) all\s+wns (\S+) ns, tns (\S+) ns", line)
        if match:
            figures[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)))
    return stage, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--key", required=True)
    parser.add_argument("--check", default="setup", choices=["setup", "hold"])
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    stage, figures = last_report(args.report)
    wanted = (args.check, args.corner)
    if stage is None or wanted not in figures:
        print(f"FAIL {args.key}: no '{args.check} {args.corner} all' line in the last report of {args.report}")
        return 1
    wns, tns = figures[wanted]
    listed = pending_keys(args.pending)
    if wns >= 0:
        if args.key in listed:
            print(f"FAIL {args.key}: {stage} meets {args.check} (wns {wns:.3f} ns) but {args.pending} still lists it")
            return 1
        print(f"PASS {args.key}: {stage} {args.check} {args.corner} wns {wns:.3f} ns, tns {tns:.3f} ns")
        return 0
    if args.key in listed:
        print(f"OPEN {args.key}: {stage} {args.check} {args.corner} wns {wns:.3f} ns, tns {tns:.3f} ns, listed: {listed[args.key]}")
        return 0
    print(f"FAIL {args.key}: {stage} {args.check} {args.corner} wns {wns:.3f} ns, tns {tns:.3f} ns, not listed in {args.pending}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
