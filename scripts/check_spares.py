#!/usr/bin/env python3
"""Spare cells of the routed layout held to their plan and to their listed use, and the decap cells by region."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_report import InputError, read_liberty  # noqa: E402

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
UNITS_LINE = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
PIN = re.compile(r"\( (\S+) (\S+) \)")
BOX = r"\{([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)\}"
REGION_LINE = re.compile(r"\{\{g_lane\[(\d+)\]\.u_lane\} " + BOX + r"\}")
SPINE_LINE = re.compile(r"^set plan_spine " + BOX)
SPARE_NAME = re.compile(r"^(spare_([a-z]+\d*)_(\d+)_(\d+))_(?:tie_(\d+)|([a-z0-9]+)_(\d+))$")


def read_plan(spares_path, plan_path):
    kinds = defaultdict(dict)
    grids = {}
    tie = tie_pins = reach = None
    for number, line in enumerate(Path(spares_path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "kind" and len(words) == 5:
            kinds[words[1]][words[2]] = (words[3], int(words[4]))
        elif words[0] == "grid" and len(words) == 4:
            grids[words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "tie" and len(words) == 3:
            tie, tie_pins = words[1], int(words[2])
        elif words[0] == "reach" and len(words) == 2:
            reach = float(words[1])
        else:
            raise InputError(f"{spares_path}:{number}: line not understood: {line!r}")
    if set(kinds) != {"lane", "spine"} or set(grids) != {"lane", "spine"} or tie is None or reach is None:
        raise InputError(f"{spares_path}: lane and spine kinds and grids, tie cell and reach must all be given")
    regions = {}
    for line in Path(plan_path).read_text().splitlines():
        match = REGION_LINE.search(line)
        if match:
            regions[f"lane{match.group(1)}"] = tuple(float(value) for value in match.groups()[1:])
        match = SPINE_LINE.match(line)
        if match:
            regions["spine"] = tuple(float(value) for value in match.groups())
    if len(regions) != 9:
        raise InputError(f"{plan_path}: {len(regions)} regions, where eight lanes and the spine were expected")
    # the spine reaches across the channels to the lane fences
    lane_tops = [box[3] for name, box in regions.items() if name != "spine" and box[3] <= regions["spine"][1]]
    lane_bottoms = [box[1] for name, box in regions.items() if name != "spine" and box[1] >= regions["spine"][3]]
    left, bottom, right, top = regions["spine"]
    regions["spine"] = (left, max(lane_tops, default=bottom), right, min(lane_bottoms, default=top))
    return kinds, grids, (tie, tie_pins), reach, regions


def read_list(path):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "instance":
            continue
        if len(words) != 8 or words[6] not in ("yes", "no"):
            raise InputError(f"{path}:{number}: line not understood: {line!r}")
        rows[words[0]] = {"cell": words[1], "region": words[5], "dont_touch": words[6] == "yes",
                          "use": words[7].replace("\\", "")}
    if not rows:
        raise InputError(f"{path}: no spare cell")
    return rows


def read_def(path):
    places = {}
    nets = defaultdict(list)
    scale = None
    section = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if scale is None:
                match = UNITS_LINE.match(stripped)
                if match:
                    scale = float(match.group(1))
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, cell, x, y, _ = match.groups()
                    places[name.replace("\\", "")] = (cell, int(x), int(y))
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    collecting = True
                    pins = stripped[2 + len(stripped.split()[1]):]
                elif collecting and not stripped.startswith(("+", "NEW")):
                    pins = stripped
                else:
                    collecting = False
                    continue
                if "+" in pins:
                    pins = pins.split("+", 1)[0]
                    collecting = False
                for instance, pin in PIN.findall(pins):
                    nets[net].append((instance.replace("\\", ""), pin))
                if stripped.endswith(";"):
                    collecting = False
    if scale is None or not places or not nets:
        raise InputError(f"{path}: no units, components or nets")
    return scale, places, nets


def inside(box, x, y):
    left, bottom, right, top = box
    return left <= x < right and bottom <= y < top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="spare list of the routed database")
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--spares", required=True, help="the spare plan")
    parser.add_argument("--plan", required=True, help="floorplan plan with the lane fences and the spine")
    parser.add_argument("--liberty", required=True, help="Liberty view for pin directions")
    parser.add_argument("--capacitance", required=True, help="capacitance of each cell between the supplies")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        for path in (args.list, args.layout, args.spares, args.plan, args.liberty, args.capacitance):
            if not Path(path).is_file():
                raise InputError(f"{path}: no such file")
        kinds, grids, (tie_cell, tie_pins), reach, regions = read_plan(args.spares, args.plan)
        listed = read_list(args.list)
        cells = read_liberty([args.liberty])
        scale, places, nets = read_def(args.layout)
        capacitance = {}
        for line in Path(args.capacitance).read_text().splitlines():
            words = line.split()
            if len(words) == 4 and not words[0].startswith("#") and words[0] != "cell":
                capacitance[words[0]] = (float(words[1]), float(words[3 - 1]))
        if not capacitance:
            raise InputError(f"{args.capacitance}: no cell")
    except InputError as error:
        print(f"spare check: ERROR: {error}", file=sys.stderr)
        return 1

    faults = []
    lines = [f"spare and decap check of {args.layout}", f"plan: {args.spares}, regions of {args.plan}", ""]

    # names, cells, listed use and dont_touch
    # a used spare is one that the list gives a net for; it keeps its cluster and kind
    clusters = defaultdict(lambda: {"members": {}, "ties": [], "used": {}})
    placed_spares = {name: entry for name, entry in places.items() if name.startswith("spare_")}
    if set(placed_spares) != set(listed):
        faults.append(f"the layout has {len(placed_spares)} spare cells and ties, the list {len(listed)}")
    for name, (cell, x, y) in placed_spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"{name}: name not understood")
            continue
        cluster, region, _, _, tie_index, kind, _ = match.groups()
        is_tie = tie_index is not None
        plan = "spine" if region == "spine" else "lane"
        if is_tie:
            clusters[cluster]["ties"].append(name)
            if cell != tie_cell:
                faults.append(f"{name}: a {cell}, where the plan ties with {tie_cell}")
        elif kind not in kinds[plan]:
            faults.append(f"{name}: kind {kind} is not in the plan of a {plan} cluster")
        else:
            clusters[cluster]["members"][name] = kind
            if cell != kinds[plan][kind][0]:
                faults.append(f"{name}: a {cell}, where the plan has {kinds[plan][kind][0]}")
        clusters[cluster]["region"] = region
        if name not in listed:
            continue
        row = listed[name]
        if row["cell"] != cell:
            faults.append(f"{name}: listed as {row['cell']}, where the layout has {cell}")
        if is_tie != (row["use"] == "tie"):
            faults.append(f"{name}: listed with use {row['use']}")
        elif not is_tie and row["use"] != "free":
            if name in clusters[cluster]["members"]:
                clusters[cluster]["used"][name] = row["use"]
            if row["dont_touch"]:
                faults.append(f"{name}: used for {row['use']} and still dont_touch")
            continue
        if not row["dont_touch"]:
            faults.append(f"{name}: not dont_touch")

    # count by kind and region, and each cluster's centre in its region
    centres = {}
    spread = 0.0
    for cluster, data in sorted(clusters.items()):
        members = list(data["members"]) + data["ties"]
        points = [(places[name][1] / scale, places[name][2] / scale) for name in members]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        spread = max([spread] + [abs(x - centre[0]) + abs(y - centre[1]) for x, y in points])
        centres[cluster] = centre
        region = data["region"]
        if region not in regions:
            faults.append(f"{cluster}: region {region} is not in the plan")
        elif not inside(regions[region], *centre):
            faults.append(f"{cluster}: centre at ({centre[0]:.1f}, {centre[1]:.1f}) um lies outside {region}")
        free = defaultdict(int)
        used = defaultdict(int)
        for name, kind in data["members"].items():
            (used if name in data["used"] else free)[kind] += 1
        for kind, (_, count) in kinds["spine" if region == "spine" else "lane"].items():
            if free[kind] != count - used[kind]:
                faults.append(f"{cluster}: {free[kind]} free of kind {kind}, where the plan has {count} "
                              f"and {used[kind]} are used")
        if not data["ties"]:
            faults.append(f"{cluster}: no tie cell")

    # used spares
    used_rows = sorted((name, data["members"][name], cluster, function)
                       for cluster, data in clusters.items() for name, function in data["used"].items())
    if used_rows:
        lines.append("used spares")
        lines.append(f"{'instance':<36}{'kind':<10}{'cluster':<20}function")
        lines += [f"{name:<36}{kind:<10}{cluster:<20}{function}" for name, kind, cluster, function in used_rows]
    else:
        lines.append("used spares: none")
    lines.append("")

    table = defaultdict(lambda: defaultdict(int))
    used_by_region = defaultdict(int)
    for cluster, data in clusters.items():
        for name, kind in data["members"].items():
            if name in data["used"]:
                used_by_region[data["region"]] += 1
            else:
                table[data["region"]][kind] += 1
    lines.append("free spares by region and kind")
    names = list(kinds["lane"]) + [kind for kind in kinds["spine"] if kind not in kinds["lane"]]
    header = (f"{'region':<8}{'clusters':>9}" + "".join(f"{kind:>9}" for kind in names)
              + f"{'free':>7}{'used':>6}{'ties':>6}")
    lines.append(header)
    total = 0
    for region in sorted(regions, key=lambda name: (name == "spine", name)):
        grid = grids["spine" if region == "spine" else "lane"]
        expected = grid[0] * grid[1]
        found = sum(1 for data in clusters.values() if data["region"] == region)
        if found != expected:
            faults.append(f"{region}: {found} clusters, where the plan has {expected}")
        row = [table[region][kind] for kind in names]
        ties = sum(len(data["ties"]) for data in clusters.values() if data["region"] == region)
        total += sum(row)
        lines.append(f"{region:<8}{found:>9}" + "".join(f"{count:>9}" for count in row)
                     + f"{sum(row):>7}{used_by_region[region]:>6}{ties:>6}")
    lines.append(f"{'total':<8}{len(clusters):>9}"
                 + "".join(f"{sum(table[region][kind] for region in table):>9}" for kind in names)
                 + f"{total:>7}{len(used_rows):>6}{sum(len(data['ties']) for data in clusters.values()):>6}")
    logic = [name for name, (cell, _, _) in places.items()
             if not name.startswith("spare_") and cell in cells and cells[cell].pins_of("output")]
    lines.append(f"{total} free and {len(used_rows)} used spares "
                 f"and {sum(len(data['ties']) for data in clusters.values())} ties in {len(clusters)} clusters, "
                 f"{100 * (total + len(used_rows)) / len(logic):.2f}% of the {len(logic)} logic cells; "
                 f"widest spread of a cluster {spread:.1f} um")

    # tied inputs and unloaded outputs
    # every input of a free spare is on its own cluster's tie net, which reaches nothing
    # else, and no output of a free spare is on any net; a used spare drives the net that
    # the list gives, which has loads and no other driver, and no input of it is open
    def drives(instance, pin):
        cell = cells.get(places.get(instance, ("",))[0])
        return cell is not None and pin in cell.pins_of("output")

    def may_drive(instance, pin):
        cell = cells.get(places.get(instance, ("",))[0])
        return instance == "PIN" or cell is None or pin in cell.pins_of("output")

    pins_of = defaultdict(list)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance.startswith("spare_"):
                pins_of[instance].append((pin, net))
    for cluster, data in clusters.items():
        tie_nets = set()
        for tie in data["ties"]:
            outputs = [net for pin, net in pins_of[tie]]
            if len(outputs) != 1:
                faults.append(f"{tie}: output on {len(outputs)} nets")
                continue
            tie_nets.add(outputs[0])
            loads = [instance for instance, _ in nets[outputs[0]] if instance != tie]
            strangers = [instance for instance in loads if instance not in data["members"]]
            if strangers:
                faults.append(f"{outputs[0]}: a tie net of {cluster} reaches {strangers[0]}")
            if len(loads) > tie_pins:
                faults.append(f"{outputs[0]}: {len(loads)} pins on one tie, where the plan allows {tie_pins}")
        for name in data["members"]:
            cell = cells.get(places[name][0])
            if cell is None:
                faults.append(f"{name}: cell {places[name][0]} is in no Liberty file")
                continue
            connected = dict(pins_of[name])
            if name in data["used"]:
                function = data["used"][name]
                driven = sorted({connected[pin] for pin in cell.pins_of("output") if pin in connected})
                if not driven:
                    faults.append(f"{name}: listed as driving {function}, but its output is open")
                elif ",".join(driven) != function:
                    faults.append(f"{name}: listed as driving {function}, but its output is on {','.join(driven)}")
                for pin in cell.pins_of("output"):
                    if pin not in connected:
                        continue
                    others = [entry for entry in nets[connected[pin]] if entry != (name, pin)]
                    drivers = [entry for entry in others if drives(*entry)]
                    if drivers:
                        faults.append(f"{name}/{pin}: {connected[pin]} is driven also by {'/'.join(drivers[0])}")
                    if len(others) == len(drivers):
                        faults.append(f"{name}/{pin}: {connected[pin]} has no load")
                for pin in cell.pins_of("input"):
                    if pin not in connected:
                        faults.append(f"{name}/{pin}: open on a used spare")
                    elif not any(may_drive(*entry) for entry in nets[connected[pin]]):
                        faults.append(f"{name}/{pin}: on {connected[pin]}, which has no driver")
                continue
            for pin in cell.pins_of("input"):
                if connected.get(pin) not in tie_nets:
                    faults.append(f"{name}/{pin}: on {connected.get(pin, 'no net')}, not on a tie net of {cluster}")
            for pin in cell.pins_of("output"):
                if pin in connected:
                    loads = [entry for entry in nets[connected[pin]] if entry != (name, pin)]
                    faults.append(f"{name}/{pin}: output on {connected[pin]} with {len(loads)} other pins")
            if cell.kind_of() == "flop" and connected.get("CLK") not in tie_nets:
                faults.append(f"{name}/CLK: not tied, so it may sit on a clock tree")
            if "SCD" in cell.pins or "SCE" in cell.pins:
                faults.append(f"{name}: a scan cell")

    # spacing
    # the centre of a full cluster within reach of every logic cell; a cluster is full while
    # every kind of the plan stands in it, used or free, with its ties, because a metal-only
    # fix leaves the placed grid as it is
    full = {cluster: centres[cluster] for cluster, data in clusters.items()
            if data["ties"] and set(data["members"].values()) >= set(kinds["lane"])}
    farthest = (0.0, None)
    beyond = 0
    nearest = {}
    for name in logic:
        _, x, y = places[name]
        x /= scale
        y /= scale
        distance, cluster = min(((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in full.items()),
                                default=(float("inf"), None))
        nearest[name] = (x, y, cluster, distance)
        if distance > farthest[0]:
            farthest = (distance, name)
        if distance > reach:
            beyond += 1
    if beyond:
        faults.append(f"{beyond} logic cells lie beyond {reach:.0f} um of a full cluster, "
                      f"the farthest {farthest[1]} at {farthest[0]:.1f} um")
    lines.append(f"farthest logic cell from a full cluster: {farthest[1]} at {farthest[0]:.1f} um "
                 f"(reach {reach:.0f} um, {len(full)} full clusters"
                 + (", their used spares counted in)" if used_rows else ")"))

    # reach of the free spares
    # a kind that fixes have used up in some full cluster is reached only from the others;
    # this is reported for the next fix and is no fault, since the plan's reach is a rule
    # of the placed grid
    spent = defaultdict(list)
    for cluster in full:
        data = clusters[cluster]
        free_kinds = {kind for name, kind in data["members"].items() if name not in data["used"]}
        for kind in kinds["lane"]:
            if kind not in free_kinds:
                spent[kind].append(cluster)
    if spent:
        lines += ["", "reach of a free spare, for each kind used up in a full cluster",
                  f"{'kind':<10}{'clusters':>9}{'beyond':>8}  {'farthest logic cell':<28}{'um':>7}  used up in"]
    for kind in sorted(spent, key=list(kinds["lane"]).index):
        others = {cluster: centre for cluster, centre in full.items() if cluster not in spent[kind]}
        kind_farthest = (0.0, None)
        kind_beyond = 0
        for name, (x, y, cluster, distance) in nearest.items():
            if cluster in spent[kind]:
                distance = min((abs(x - cx) + abs(y - cy) for cx, cy in others.values()), default=float("inf"))
            if distance > kind_farthest[0]:
                kind_farthest = (distance, name)
            if distance > reach:
                kind_beyond += 1
        lines.append(f"{kind:<10}{len(others):>9}{kind_beyond:>8}  {kind_farthest[1] or '-':<28}{kind_farthest[0]:>7.1f}"
                     f"  {' '.join(sorted(spent[kind]))}")

    # decap by region
    decap = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, x, y) in places.items():
        if cell in capacitance and "decap" in cell:
            region = next((region for region, box in regions.items() if inside(box, x / scale, y / scale)),
                          "channels")
            decap[region][0] += 1
            decap[region][1] += capacitance[cell][0]
            decap[region][2] += capacitance[cell][1]
    lines += ["", "decap by region (capacitance at the typical corner)",
              f"{'region':<8}{'cells':>8}{'area um2':>11}{'nF':>8}"]
    for region in sorted(decap, key=lambda name: (name in ("spine", "channels"), name)):
        count, area, farads = decap[region]
        lines.append(f"{region:<8}{count:>8}{area:>11.0f}{farads * 1e-6:>8.3f}")
    lines.append(f"{'total':<8}{sum(entry[0] for entry in decap.values()):>8}"
                 f"{sum(entry[1] for entry in decap.values()):>11.0f}"
                 f"{sum(entry[2] for entry in decap.values()) * 1e-6:>8.3f}")

    lines.append("")
    lines += [f"FAIL: {fault}" for fault in faults[:40]]
    if len(faults) > 40:
        lines.append(f"FAIL: and {len(faults) - 40} more")
    lines.append("spare check: " + ("FAIL" if faults else "PASS"))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
