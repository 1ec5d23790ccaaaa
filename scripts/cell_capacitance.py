#!/usr/bin/env python3
"""Capacitance between VDD and VSS of every standard cell, from the kit's transistor netlists."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_report import InputError, read_liberty  # noqa: E402

FREQUENCY = 100e6
CORNERS = {"typical": ("tt", 1.2, 25), "slow": ("ss", 1.08, 125)}
SUBCIRCUIT = re.compile(r"^\.subckt\s+(\S+)\s+(.*)$", re.I)
RESULT = re.compile(r"^c_(\d+)\s*=\s*(-?[0-9.eE+-]+)")


def read_subcircuits(path):
    pins = {}
    with open(path) as handle:
        for line in handle:
            match = SUBCIRCUIT.match(line.strip())
            if match:
                pins[match.group(1)] = match.group(2).split()
    if not pins:
        raise InputError(f"{path}: no subcircuit")
    return pins


def read_areas(lef_path):
    areas = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    return areas


# one deck for all cells
# each cell hangs on a supply source of its own, every input at VSS, every output open, and
# the imaginary part of the source's current at 100 MHz gives the capacitance
def deck(cells, subcircuits, liberty, corner, netlist, models):
    section, volts, celsius = CORNERS[corner]
    lines = [f"capacitance between the supplies of each cell, {corner} corner",
             f".lib {models}/cornerMOSlv.lib mos_{section}", f".lib {models}/cornerDIO.lib dio_{section}",
             f".include {netlist}", f".temp {celsius}"]
    for index, cell in enumerate(cells):
        nodes = []
        for pin in subcircuits[cell]:
            if pin == "VDD":
                nodes.append(f"vdd_{index}")
            elif pin == "VSS":
                nodes.append("0")
            elif liberty[cell].pins.get(pin, {}).get("direction") == "input":
                nodes.append("0")
            else:
                nodes.append(f"open_{index}_{pin}")
        lines.append(f"v_{index} vdd_{index} 0 dc {volts} ac 1")
        lines.append(f"x_{index} {' '.join(nodes)} {cell}")
    lines.append(".control")
    lines.append(f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}")
    for index in range(len(cells)):
        lines.append(f"let c_{index} = -imag(i(v_{index})) / {2 * math.pi * FREQUENCY:.6e}")
        lines.append(f"print c_{index}")
    lines += [".endc", ".end", ""]
    return "\n".join(lines)


def simulate(text, spiceinit, pdk_root):
    with tempfile.TemporaryDirectory() as folder:
        Path(folder, ".spiceinit").write_text(Path(spiceinit).read_text())
        Path(folder, "cells.sp").write_text(text)
        environment = dict(os.environ, PDK_ROOT=pdk_root, PDK="ihp-sg13g2")
        result = subprocess.run(["ngspice", "-b", "cells.sp"], cwd=folder, env=environment,
                                capture_output=True, text=True, timeout=600)
    if result.returncode != 0:
        raise InputError(f"ngspice exited with {result.returncode}: {result.stderr.strip()[-400:]}")
    values = {}
    for line in result.stdout.splitlines():
        match = RESULT.match(line.strip())
        if match:
            values[int(match.group(1))] = float(match.group(2))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pdk-root", required=True)
    parser.add_argument("--netlist", required=True, help="the kit's transistor netlist of the cells")
    parser.add_argument("--liberty", required=True, help="Liberty view for the pin directions")
    parser.add_argument("--lef", required=True, help="cell abstracts for the areas")
    parser.add_argument("--models", required=True, help="folder of the kit's corner libraries")
    parser.add_argument("--spiceinit", required=True, help="the kit's simulator start-up file")
    parser.add_argument("--command", default="make cell-capacitance")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        for path in (args.netlist, args.liberty, args.lef, args.spiceinit, f"{args.models}/cornerMOSlv.lib",
                     f"{args.models}/cornerDIO.lib"):
            if not Path(path).is_file():
                raise InputError(f"{path}: no such file")
        subcircuits = read_subcircuits(args.netlist)
        liberty = read_liberty([args.liberty])
        areas = read_areas(args.lef)
        cells = sorted(cell for cell in subcircuits if cell in liberty and cell in areas)
        if not cells:
            raise InputError("no cell has a netlist, a Liberty view and an abstract")
        figures = {}
        for corner in CORNERS:
            values = simulate(deck(cells, subcircuits, liberty, corner, args.netlist, args.models),
                              args.spiceinit, args.pdk_root)
            missing = [cells[index] for index in range(len(cells)) if index not in values]
            if missing:
                raise InputError(f"{corner}: no result for {', '.join(missing[:5])}")
            figures[corner] = values
    except (InputError, subprocess.TimeoutExpired) as error:
        print(f"cell capacitance: ERROR: {error}", file=sys.stderr)
        return 1

    lines = [f"# written by scripts/cell_capacitance.py ({args.command})",
             "# capacitance between VDD and VSS at 100 MHz, every input at VSS and every output open",
             "# typical: tt models, 1.2 V, 25 C; slow: ss models, 1.08 V, 125 C; well junctions are not in the netlists",
             f"{'cell':<24}{'area_um2':>10}{'typical_ff':>12}{'slow_ff':>10}"]
    for index, cell in enumerate(cells):
        lines.append(f"{cell:<24}{areas[cell]:>10.3f}{figures['typical'][index] * 1e15:>12.2f}"
                     f"{figures['slow'][index] * 1e15:>10.2f}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"cell capacitance: {len(cells)} cells written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
