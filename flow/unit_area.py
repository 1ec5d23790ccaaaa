#!/usr/bin/env python3
"""Cell count and area of each unit of the synthesized netlist."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

UNITS = ["acq_lane", "acq_ingest", "acq_sequencer", "acq_scorer", "acq_handover", "acq_regs", "acq_clocks"]
FLOPS = re.compile(r"^sg13g2_s?dfrbp")
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def base_module(name):
    name = re.sub(r"\$\d+$", "", name)
    return re.sub(r"__[0-9a-f]{8}$", "", name)


def read_modules(path):
    modules = {}
    current = None
    instance = re.compile(r"^  (\S+) (\\?\S+)\s*\($")
    for line in Path(path).read_text().splitlines():
        if line.startswith("module "):
            current = re.match(r"module (\S+?)\(", line).group(1)
            modules[current] = []
        elif line.startswith("endmodule"):
            current = None
        elif current:
            found = instance.match(line)
            if found:
                modules[current].append((found.group(1), found.group(2).lstrip("\\").strip()))
    return modules


class Tally:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.registers = 0
        self.scan_growth = 0.0
        self.macros = 0
        self.macro_area = 0.0

    def add(self, other):
        for key in vars(self):
            setattr(self, key, getattr(self, key) + getattr(other, key))


def tally(module, modules, sizes, memo):
    if module in memo:
        return memo[module]
    total = Tally()
    for master, _ in modules[module]:
        if master in modules:
            total.add(tally(master, modules, sizes, memo))
            continue
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            total.macros += 1
            total.macro_area += width * height
            continue
        total.cells += 1
        total.area += width * height
        if FLOPS.match(master):
            total.registers += 1
            twin = SCAN_TWIN.get(master)
            if twin:
                total.scan_growth += sizes[twin][0] * sizes[twin][1] - width * height
    memo[module] = total
    return total


def units(netlist, lefs, top="mulloway_acq"):
    """{unit: (copies, instance names, Tally of all copies)} and the Tally of the whole."""
    modules = read_modules(netlist)
    sizes = lef_sizes(lefs)
    memo = {}
    found = {name: [0, [], Tally()] for name in UNITS + ["top"]}
    for master, name in modules[top]:
        unit = base_module(master) if master in modules else None
        if unit in UNITS:
            found[unit][0] += 1
            found[unit][1].append(name)
            found[unit][2].add(tally(master, modules, sizes, memo))
        elif master in modules:
            found["top"][2].add(tally(master, modules, sizes, memo))
        else:
            found["top"][2].add(tally(top, {top: [(master, name)]}, sizes, {}))
    found["top"][0] = 1
    found["top"][1].append(top)
    whole = Tally()
    for entry in found.values():
        whole.add(entry[2])
    return found, whole


def table(found, whole, source):
    lines = [
        f"Cells and area by unit, written by flow/unit_area.py from {source}.",
        "Areas are LEF sizes in um2. Registers are flip-flops, and scan is the area that the swap",
        "to scan flip-flops will add. Memories are counted apart from the cells.",
        "",
        f"{'unit':<15}{'copies':>7}{'cells':>9}{'area':>12}{'registers':>11}{'scan':>10}"
        f"{'memories':>10}{'memory area':>13}{'cells, all':>12}{'area, all':>12}",
    ]
    for name, (copies, _, total) in found.items():
        if not copies:
            lines.append(f"{name:<15}{0:>7}  not in the netlist")
            continue
        each = copies
        lines.append(
            f"{name:<15}{copies:>7}{total.cells / each:>9.0f}{total.area / each:>12.0f}"
            f"{total.registers / each:>11.0f}{total.scan_growth / each:>10.0f}{total.macros / each:>10.0f}"
            f"{total.macro_area / each:>13.0f}{total.cells:>12}{total.area:>12.0f}"
        )
    lines.append(
        f"{'total':<15}{'':>7}{'':>9}{'':>12}{whole.registers:>11}{whole.scan_growth:>10.0f}"
        f"{whole.macros:>10}{whole.macro_area:>13.0f}{whole.cells:>12}{whole.area:>12.0f}"
    )
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="hierarchical netlist of synthesis")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files")
    parser.add_argument("--source", help="name of the netlist in the table's first line")
    parser.add_argument("-o", "--output", help="table file; standard output if left out")
    arguments = parser.parse_args()
    found, whole = units(arguments.netlist, arguments.lef)
    missing = [name for name in UNITS if not found[name][0]]
    text = table(found, whole, arguments.source or arguments.netlist)
    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    if missing:
        sys.exit(f"unit_area: no instance of {', '.join(missing)} under the top")


if __name__ == "__main__":
    main()
