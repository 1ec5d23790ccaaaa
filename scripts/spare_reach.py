#!/usr/bin/env python3
"""Delay that a spare at a given distance adds to a path, from the slow corner's Liberty tables."""

import argparse
import bisect
import re
import sys
from pathlib import Path

SPARES = ("sg13g2_inv_2", "sg13g2_nand2_2", "sg13g2_nor2_2", "sg13g2_nand3_1", "sg13g2_mux2_1")
DRIVERS = ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_nand3_1", "sg13g2_nor3_1")
TABLE = re.compile(r"\s*\(\s*\"?[^)]*\)?\s*\{(.*?)\}", re.S)


class Liberty:
    def __init__(self, path):
        self.text = Path(path).read_text()

    def cell(self, name):
        start = self.text.find(f"cell ({name})")
        if start < 0:
            raise KeyError(f"cell {name} is not in the Liberty file")
        end = self.text.find("\n  cell (", start + 10)
        return self.text[start:end]

    def tables(self, cell, kind):
        found = []
        for match in re.finditer(kind + TABLE.pattern, self.cell(cell), re.S):
            body = match.group(1)
            first = [float(value) for value in re.search(r'index_1 \("([^"]*)"', body).group(1).split(",")]
            second = [float(value) for value in re.search(r'index_2 \("([^"]*)"', body).group(1).split(",")]
            values = re.search(r"values \((.*?)\);", body, re.S).group(1)
            rows = [[float(value) for value in row.replace("\\", "").replace('"', "").split(",")]
                    for row in values.split('",')]
            found.append((first, second, rows))
        if not found:
            raise KeyError(f"cell {cell} has no {kind} table")
        return found

    def worst(self, cell, slew, load):
        delay = max(lookup(table, slew, load) for kind in ("cell_rise", "cell_fall")
                    for table in self.tables(cell, kind))
        transition = max(lookup(table, slew, load) for kind in ("rise_transition", "fall_transition")
                         for table in self.tables(cell, kind))
        return delay, transition

    def input_capacitance(self, cell):
        return max(float(value) for value in re.findall(r"\n\s*capacitance : ([0-9.]+);", self.cell(cell)))


def lookup(table, slew, load):
    first, second, rows = table

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    low, high = bracket(first, slew)
    left, right = bracket(second, load)
    along = (load - second[left]) / (second[right] - second[left])
    across = (slew - first[low]) / (first[high] - first[low])
    near = rows[low][left] + (rows[low][right] - rows[low][left]) * along
    far = rows[high][left] + (rows[high][right] - rows[high][left]) * along
    return near + (far - near) * across


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="slow corner Liberty of the cells")
    parser.add_argument("--distance", type=float, nargs="+", required=True, help="um from the logic to the spare")
    parser.add_argument("--wire-pf-per-um", type=float, required=True)
    parser.add_argument("--wire-kohm-per-um", type=float, required=True)
    parser.add_argument("--slew", type=float, default=0.15, help="input slew of the tapped driver, ns")
    parser.add_argument("--load", type=float, default=0.005, help="original load of the driver, pF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        liberty = Liberty(args.liberty)
        lines = [f"added delay of a spare in a path, ns, from {args.liberty}",
                 f"tapped driver at {args.slew} ns input slew and {args.load * 1e3:.0f} fF of original load; "
                 f"two wires of the distance at {args.wire_pf_per_um * 1e3:.3f} fF/um and "
                 f"{args.wire_kohm_per_um * 1e3:.2f} ohm/um",
                 f"{'spare':<16}{'um':>6}" + "".join(f"{driver[7:]:>10}" for driver in DRIVERS)]
        for spare in SPARES:
            for distance in args.distance:
                wire = args.wire_pf_per_um * distance
                resistance_delay = 0.5 * args.wire_kohm_per_um * args.wire_pf_per_um * distance ** 2
                row = []
                for driver in DRIVERS:
                    before, _ = liberty.worst(driver, args.slew, args.load)
                    tapped, slew = liberty.worst(driver, args.slew, wire + liberty.input_capacitance(spare))
                    inserted, _ = liberty.worst(spare, slew, wire + args.load)
                    row.append(tapped - before + inserted + 2 * resistance_delay)
                lines.append(f"{spare[7:]:<16}{distance:>6.0f}" + "".join(f"{value:>10.2f}" for value in row))
    except (OSError, KeyError, AttributeError, ValueError) as error:
        print(f"spare reach: ERROR: {error}", file=sys.stderr)
        return 1
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
