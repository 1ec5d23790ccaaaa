#!/usr/bin/env python3
"""Every net of a SPEF file whose resistor network joins all of its pins."""

import argparse
import sys
from pathlib import Path


def check(path, names):
    faults = []
    nets = 0
    net = pins = edges = section = None

    def finish():
        if net is None:
            return
        parent = {}

        def root(node):
            while parent.setdefault(node, node) != node:
                parent[node] = parent[parent[node]]
                node = parent[node]
            return node

        for first, second in edges:
            parent[root(first)] = root(second)
        groups = {root(pin) for pin in pins}
        if len(pins) > 1 and len(groups) > 1:
            faults.append(f"{names.get(net, net)}: {len(pins)} pins in {len(groups)} unconnected parts")

    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "names"
                continue
            if section == "names" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                finish()
                net, pins, edges, section = words[1], [], [], "net"
                nets += 1
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                finish()
                net = None
                section = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                pins.append(words[1])
            elif section == "*RES" and len(words) >= 4:
                edges.append((words[1], words[2]))
    if nets == 0:
        faults.append("no net")
    return nets, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = []
    failed = False
    for path in args.spef:
        if not Path(path).is_file():
            print(f"spef connectivity: ERROR: {path}: no such file", file=sys.stderr)
            return 1
        nets, faults = check(path, {})
        lines.append(f"{path}: {nets} nets, {len(faults)} with unconnected pins")
        lines += [f"FAIL: {fault}" for fault in faults[:20]]
        failed |= bool(faults)
    lines.append("spef connectivity: " + ("FAIL" if failed else "PASS"))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
