#!/usr/bin/env python3
"""Supply droop of mulloway_acq at a clk_core edge, by region, from the workload power and the layout."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_report import (ClockNetwork, Connectivity, InputError, classify, read_liberty,  # noqa: E402
                          read_netlist, read_power)

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
BOX = r"\{([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)\}"
REGION_LINE = re.compile(r"\{\{g_lane\[(\d+)\]\.u_lane\} " + BOX + r"\}")
SPINE_LINE = re.compile(r"^set plan_spine " + BOX)
EDGE_CLASSES = ("flip-flops", "latches", "clock gates", "clock tree", "memories")
SHARED_CLASSES = EDGE_CLASSES + ("logic",)
TILE_UM = 75.6
REGION_ORDER = [f"lane {lane}" for lane in range(8)] + ["spine", "scorer"]


def read_capacitance(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "cell":
                continue
            try:
                figures[words[0]] = (float(words[1]), float(words[2]) * 1e-15)
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: line not understood: {line.rstrip()!r}") from None
    if not figures:
        raise InputError(f"{path}: no cell")
    return figures


def read_plan(path):
    lanes = {}
    spine = None
    for line in Path(path).read_text().splitlines():
        match = REGION_LINE.search(line)
        if match:
            lanes[f"lane {match.group(1)}"] = tuple(float(value) for value in match.groups()[1:])
        match = SPINE_LINE.match(line)
        if match:
            spine = tuple(float(value) for value in match.groups())
    if len(lanes) != 8 or spine is None:
        raise InputError(f"{path}: {len(lanes)} lane fences and {'a' if spine else 'no'} spine")
    return lanes, spine


def read_placement(path):
    places = {}
    scale = None
    with open(path) as handle:
        for line in handle:
            match = UNITS_LINE.match(line)
            if match:
                scale = float(match.group(1))
            match = COMPONENT.match(line)
            if match:
                name, cell, x, y, _ = match.groups()
                places[name.replace("\\", "")] = (cell, int(x) / scale, int(y) / scale)
    if scale is None or not places:
        raise InputError(f"{path}: no units or no placed component")
    return places


def inside(box, x, y):
    left, bottom, right, top = box
    return left <= x < right and bottom <= y < top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="sign-off's per-instance power table of the workload")
    parser.add_argument("--netlist", required=True, help="routed netlist of the same run")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout of the same run")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--capacitance", required=True, help="capacitance of each cell between the supplies")
    parser.add_argument("--plan", required=True, help="floorplan plan with the lane fences and the spine")
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--budget-mv", type=float, required=True)
    parser.add_argument("--name", required=True, help="what the layout is, for the report's title")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        for path in [args.power, args.netlist, args.layout, args.capacitance, args.plan] + args.liberty:
            if not Path(path).is_file():
                raise InputError(f"{path}: no such file")
        power = read_power(args.power)
        cells = read_liberty(args.liberty)
        instances, ports = read_netlist(args.netlist)
        clocks = ClockNetwork(instances, cells, Connectivity(instances, ports, cells))
        classes = classify(power, instances, cells, clocks)
        capacitance = read_capacitance(args.capacitance)
        lanes, spine = read_plan(args.plan)
        places = read_placement(args.layout)
        missing = [name for name in power if name not in places]
        if missing:
            raise InputError(f"{len(missing)} instances of the power table are not in the layout, "
                             f"such as {missing[0]}")
    except InputError as error:
        print(f"droop estimate: ERROR: {error}", file=sys.stderr)
        return 1

    # tiles and regions
    # tiles are cut at the fence and spine edges, and a tile of the spine belongs to the scorer
    # where the scorer draws most of its charge; cells between the fences and the spine join
    # the nearest of them
    boxes = dict(lanes, spine=spine)

    def tile_of(x, y):
        for name, box in boxes.items():
            if inside(box, x, y):
                return (name, int(x // TILE_UM), int(y // TILE_UM))
        name, box = min(boxes.items(), key=lambda item: max(item[1][0] - x, x - item[1][2], 0)
                        + max(item[1][1] - y, y - item[1][3], 0))
        x = min(max(x, box[0]), box[2] - 1e-3)
        y = min(max(y, box[1]), box[3] - 1e-3)
        return (name, int(x // TILE_UM), int(y // TILE_UM))

    def tile_area(tile):
        name, column, row = tile
        left, bottom, right, top = boxes[name]
        width = min(right, (column + 1) * TILE_UM) - max(left, column * TILE_UM)
        height = min(top, (row + 1) * TILE_UM) - max(bottom, row * TILE_UM)
        return max(width, 0) * max(height, 0)

    per_cycle = args.period_ns * 1e-9 / args.supply
    charge = defaultdict(float)
    by_class = defaultdict(lambda: defaultdict(float))
    scorer_share = defaultdict(float)
    intrinsic = defaultdict(float)
    decap = defaultdict(lambda: [0, 0.0, 0.0])
    unplaced = []
    for name, (cell, x, y) in places.items():
        tile = tile_of(x, y)
        row = power.get(name)
        if cell in capacitance and "decap" in cell:
            decap[tile][0] += 1
            decap[tile][1] += capacitance[cell][0]
            decap[tile][2] += capacitance[cell][1]
            continue
        if row is not None and cell in capacitance and classes.get(name) not in ("clock tree", "clock gates"):
            intrinsic[tile] += capacitance[cell][1]
        if row is None:
            continue
        _, internal, switching, _, _ = row
        cycle_charge = (internal + switching) * per_cycle
        if classes[name] not in SHARED_CLASSES:
            if cycle_charge > 0:
                unplaced.append(name)
            continue
        by_class[tile][classes[name]] += cycle_charge
        if classes[name] in EDGE_CLASSES:
            charge[tile] += cycle_charge
            if name.startswith("u_scorer."):
                scorer_share[tile] += cycle_charge
    tiles = set(charge) | set(intrinsic) | set(decap)
    area = {tile: tile[0] for tile in tiles}
    for tile in tiles:
        if tile[0] == "spine" and charge[tile] > 0 and scorer_share[tile] > charge[tile] / 2:
            area[tile] = "scorer"

    totals = defaultdict(lambda: defaultdict(float))
    worst = {}
    for tile, region in area.items():
        total = totals[region]
        total["charge"] += charge[tile]
        total["edge"] += charge[tile]
        total["logic"] += by_class[tile]["logic"]
        total["intrinsic"] += intrinsic[tile]
        total["decap cells"] += decap[tile][0]
        total["decap area"] += decap[tile][1]
        total["decap"] += decap[tile][2]
        total["tiles"] += 1
        held = intrinsic[tile] + decap[tile][2]
        if charge[tile] > 0 and held > 0 and tile_area(tile) >= TILE_UM * TILE_UM / 2:
            droop = charge[tile] / held
            if droop > worst.get(region, (0, None))[0]:
                worst[region] = (droop, tile)

    lines = [f"droop at a clk_core edge, {args.name}",
             f"written by scripts/droop_estimate.py from {args.power}, {args.layout} and {args.capacitance}",
             f"charge at the edge: a whole cycle's dynamic charge of the flip-flops, latches, clock gates, clock tree "
             f"and memories at {args.period_ns} ns and {args.supply} V; the logic's is shown apart",
             "capacitance: decap cells, and the cells other than the clock tree and clock gates, at the typical corner",
             f"droop = charge at the edge / capacitance within the region, and in its worst tile of {TILE_UM} um "
             f"(tiles at least half inside); budget {args.budget_mv:.0f} mV",
             "left out: the package, the chip's grid and decap, the block's own grid resistance, the memories' own "
             "capacitance, well junctions, and the timing of the current within the edge; the charge of the logic, "
             "drawn in the nanoseconds after the edge",
             "",
             f"{'region':<8}{'edge pC':>9}{'logic pC':>10}{'decap':>8}{'decap um2':>11}{'decap nF':>10}"
             f"{'cells nF':>10}{'droop mV':>10}{'tile mV':>9}  {'tile (um)':<14}verdict"]
    summary = defaultdict(float)
    misses = []
    for region in REGION_ORDER:
        total = totals.get(region)
        if not total or total["charge"] <= 0:
            print(f"droop estimate: ERROR: region {region} draws no charge", file=sys.stderr)
            return 1
        held = total["intrinsic"] + total["decap"]
        droop = total["charge"] / held * 1e3
        tile_droop, tile = worst[region]
        verdict = "within budget" if droop <= args.budget_mv else "over budget"
        if droop > args.budget_mv:
            misses.append(region)
        where = f"{tile[1] * TILE_UM:.0f},{tile[2] * TILE_UM:.0f}"
        lines.append(f"{region:<8}{total['edge'] * 1e12:>9.1f}{total['logic'] * 1e12:>10.1f}"
                     f"{int(total['decap cells']):>8}{total['decap area']:>11.0f}{total['decap'] * 1e9:>10.3f}"
                     f"{total['intrinsic'] * 1e9:>10.3f}{droop:>10.1f}{tile_droop * 1e3:>9.1f}  {where:<14}{verdict}")
        for key in ("charge", "edge", "logic", "intrinsic", "decap", "decap cells", "decap area"):
            summary[key] += total[key]
    lines.append(f"{'block':<8}{summary['edge'] * 1e12:>9.1f}{summary['logic'] * 1e12:>10.1f}"
                 f"{int(summary['decap cells']):>8}{summary['decap area']:>11.0f}{summary['decap'] * 1e9:>10.3f}"
                 f"{summary['intrinsic'] * 1e9:>10.3f}"
                 f"{summary['charge'] / (summary['intrinsic'] + summary['decap']) * 1e3:>10.1f}")
    if unplaced:
        lines.append(f"note: {len(unplaced)} instances of other classes are left out, such as {unplaced[0]}")
    lines.append(f"regions over the budget: {', '.join(misses) if misses else 'none'}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
