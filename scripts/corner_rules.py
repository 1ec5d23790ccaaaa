#!/usr/bin/env python3
"""Extraction rules of one RC corner, from the platform's rules and the kit's corner spread."""

import argparse
import statistics
import sys
from pathlib import Path


class RulesError(Exception):
    pass


def read_tables(path):
    """The value rows of each DIST table, with the line number of every row."""
    tables = []
    section = None
    for number, line in enumerate(Path(path).read_text().splitlines()):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "Metal":
            section = line.strip()
        elif fields[0] == "DIST":
            tables.append({"section": section, "head": line.strip(), "rows": []})
        elif fields[0] == "END" and fields[1:2] == ["DIST"]:
            continue
        elif tables and len(fields) == 4:
            try:
                values = [float(field) for field in fields]
            except ValueError:
                continue
            tables[-1]["rows"].append((number, values))
    if not tables:
        raise RulesError(f"{path}: no DIST table")
    return tables


def same_layout(first, second, first_name, second_name, geometry):
    """Stops where two rule files differ in tables, rows or, with geometry, in distances."""
    if len(first) != len(second):
        raise RulesError(f"{first_name} has {len(first)} tables and {second_name} {len(second)}")
    for one, other in zip(first, second):
        if (one["section"], one["head"], len(one["rows"])) != (other["section"], other["head"], len(other["rows"])):
            raise RulesError(f"{first_name} and {second_name} differ at {one['section']} {one['head']}")
        if geometry:
            for (_, values), (_, others) in zip(one["rows"], other["rows"]):
                if values[0] != others[0]:
                    raise RulesError(f"{first_name} and {second_name} differ in distance at {one['section']}")


def scale(platform_path, nominal_path, corner_path):
    """The platform's lines with every value scaled by the kit's corner-to-nominal ratio."""
    platform = read_tables(platform_path)
    nominal = read_tables(nominal_path)
    corner = read_tables(corner_path)
    same_layout(platform, nominal, platform_path, nominal_path, geometry=False)
    same_layout(nominal, corner, nominal_path, corner_path, geometry=True)

    lines = Path(platform_path).read_text().splitlines()
    ratios = {"resistance": [], "capacitance": []}
    for table, kit_nominal, kit_corner in zip(platform, nominal, corner):
        # a RESOVER row holds two spacings, a zero and the resistance; the other rows hold the
        # spacing, two capacitances and the resistance
        if " RESOVER" in table["section"]:
            kinds = {3: "resistance"}
        else:
            kinds = {1: "capacitance", 2: "capacitance", 3: "resistance"}
        for (number, values), (_, base), (_, spread) in zip(table["rows"], kit_nominal["rows"], kit_corner["rows"]):
            scaled = list(values)
            for column, kind in kinds.items():
                if base[column]:
                    ratio = spread[column] / base[column]
                    scaled[column] = values[column] * ratio
                    ratios[kind].append(ratio)
            lines[number] = " ".join(f"{value:.6g}" for value in scaled)
    return "\n".join(lines) + "\n", ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("platform", help="the platform's extraction rules (rcx_patterns.rules)")
    parser.add_argument("--nominal", required=True, help="the kit's nominal rules")
    parser.add_argument("--corner", required=True, help="the kit's rules of the corner (max or min)")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        text, ratios = scale(arguments.platform, arguments.nominal, arguments.corner)
    except (OSError, RulesError) as error:
        print(f"corner_rules: {error}", file=sys.stderr)
        return 1
    for kind, values in ratios.items():
        if not values:
            print(f"corner_rules: the kit's rules give no {kind} ratio", file=sys.stderr)
            return 1
        print(f"{Path(arguments.output).name}: {kind} x {min(values):.3f} to {max(values):.3f}, "
              f"median {statistics.median(values):.3f}, over {len(values)} values")
    Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
