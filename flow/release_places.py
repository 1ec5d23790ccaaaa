#!/usr/bin/env python3
"""Outline, pin and memory places of a release, from its committed abstract and its routed DEF."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

DEF_ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def microns(value):
    return round(float(value) * 1000)


def text(value):
    return f"{value / 1000:.3f}"


def read_abstract(source):
    """Die size, signal pins and supply shapes of the abstract, in nm from its origin."""
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", source, re.S | re.M)
    if not macro:
        raise ValueError("the abstract holds no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    if not size:
        raise ValueError("the abstract gives no size")
    if origin and (microns(origin.group(1)), microns(origin.group(2))) != (0, 0):
        raise ValueError("the abstract's origin is not the die's lower left corner")
    die = (0, 0, microns(size.group(1)), microns(size.group(2)))

    pins = {}
    supplies = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        shapes = []
        layer = None
        for line in pin.splitlines():
            fields = line.split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"]:
                shapes.append((layer, tuple(microns(value) for value in fields[1:5])))
        if not shapes:
            raise ValueError(f"pin {name} has no shape in the abstract")
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = (use.group(1), sorted(shapes))
        elif len(shapes) != 1:
            raise ValueError(f"signal pin {name} has {len(shapes)} shapes in the abstract, and one is expected")
        else:
            pins[name] = shapes[0]
    return die, pins, supplies


def transform(box, place, orientation):
    """A pin shape of the DEF, relative to its placement point, in die coordinates."""
    x0, y0, x1, y1 = box
    x, y = place
    if orientation == "N":
        corners = ((x0, y0), (x1, y1))
    elif orientation == "S":
        corners = ((-x0, -y0), (-x1, -y1))
    elif orientation == "E":
        corners = ((-y0, x0), (-y1, x1))
    elif orientation == "W":
        corners = ((y0, -x0), (y1, -x1))
    elif orientation == "FN":
        corners = ((-x0, y0), (-x1, y1))
    elif orientation == "FS":
        corners = ((x0, -y0), (x1, -y1))
    elif orientation == "FE":
        corners = ((y0, x0), (y1, x1))
    else:
        corners = ((-y0, -x0), (-y1, -x1))
    xs = sorted(corner[0] + x for corner in corners)
    ys = sorted(corner[1] + y for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


def read_def(path, masters):
    """Die area, memory places and pin shapes of a DEF, in nm, read line by line."""
    units = None
    die = None
    memories = []
    pins = {}
    section = None
    pending = ""
    with open(path) as lines:
        for line in lines:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                    if units != 1000:
                        raise ValueError(f"{path} has {units} units a micron, and 1000 are expected")
                elif stripped.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
                elif re.match(r"COMPONENTS \d+ ;", stripped):
                    section = "components"
                elif re.match(r"PINS \d+ ;", stripped):
                    section = "pins"
                continue
            if stripped.startswith("END "):
                section = None
                continue

            if section == "components":
                pending = stripped if stripped.startswith("- ") else pending + " " + stripped
                if not pending.endswith(";"):
                    continue
                fields = pending.split()
                pending = ""
                if fields[2] not in masters:
                    continue
                found = re.search(r"\+ (FIXED|FIRM|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(fields))
                if not found:
                    raise ValueError(f"memory {fields[1]} is not placed in {path}")
                memories.append((fields[1].replace("\\", ""), fields[2], found.group(4),
                                 int(found.group(2)), int(found.group(3))))
                continue

            pending = stripped if stripped.startswith("- ") else pending + " " + stripped
            if not pending.endswith(";"):
                continue
            entry = pending
            pending = ""
            name = entry.split()[1].replace("\\", "")
            use = re.search(r"\+ USE (\w+)", entry)
            if "+ POLYGON" in entry:
                raise ValueError(f"pin {name} has a polygon, which is not read")
            shapes = []
            for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
                found = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
                if not found or found.group(4) not in DEF_ORIENTATIONS:
                    raise ValueError(f"pin {name} is not placed in {path}")
                place = (int(found.group(2)), int(found.group(3)))
                for layer, *box in re.findall(
                        r"\+ LAYER (\S+) (?:\+ \w+ \d+ )*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                    shapes.append((layer, transform(tuple(map(int, box)), place, found.group(4))))
            pins[name] = (use.group(1) if use else "SIGNAL", sorted(shapes))
    if die is None or units is None:
        raise ValueError(f"{path} has no DIEAREA or UNITS line")
    return die, memories, pins


def read_table(path):
    """The table that main() writes: die, memories, signal pins and supply shapes, in um."""
    table = {"die": None, "memory": [], "pin": [], "supply": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "die" and len(fields) == 5 and table["die"] is None:
                table["die"] = tuple(float(value) for value in fields[1:])
            elif fields[0] == "memory" and len(fields) == 6 and fields[3] in DEF_ORIENTATIONS:
                table["memory"].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5])))
            elif fields[0] in ("pin", "supply") and len(fields) == 8:
                box = tuple(float(value) for value in fields[3:7])
                table[fields[0]].append((fields[1], fields[2], box, fields[7]))
            else:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}, line {number}: not a line of the places table") from None
    if table["die"] is None or not table["memory"] or not table["pin"]:
        raise ValueError(f"{path} lacks the die, the memories or the pins")
    return table


def read_plan(path):
    """Memory places of a plan in the form of release 1.0: (kind, key, orientation, x, y)."""
    entries = re.findall(r"^\s*\{(unit|master) \{(\S+)\} (\w+) ([\d.]+) ([\d.]+)\}$", Path(path).read_text(), re.M)
    return [(kind, key, orientation, microns(x), microns(y)) for kind, key, orientation, x, y in entries]


def block_masters(paths):
    masters = set()
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", Path(path).read_text(), re.S | re.M):
            if re.search(r"^\s*CLASS BLOCK", body, re.M):
                masters.add(name)
    return masters


def bus_order(item):
    found = re.fullmatch(r"(.*)\[(\d+)\]", item[0])
    return (found.group(1), int(found.group(2))) if found else (item[0], -1)


def edge(box, die):
    sides = [side for side, touches in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                        ("south", box[1] == die[1]), ("north", box[3] == die[3])) if touches]
    if len(sides) != 1:
        raise ValueError(f"a pin at {box} touches {len(sides)} die edges, and one is expected")
    return sides[0]


def compare(abstract, routed):
    """Differences between the abstract and the routed DEF."""
    die, pins, supplies = abstract
    def_die, _, shapes = routed
    problems = []
    if die != def_die:
        problems.append(f"die {die} in the abstract, {def_die} in the DEF")
    for name, (layer, box) in pins.items():
        found = shapes.get(name)
        if found is None or found[1] != [(layer, box)]:
            problems.append(f"pin {name} is {layer} {box} in the abstract and {found} in the DEF")
    for name, (use, boxes) in supplies.items():
        found = shapes.get(name)
        if found is None or found[0] != use or found[1] != boxes:
            problems.append(f"supply pin {name} differs between the abstract and the DEF")
    extra = sorted(set(shapes) - set(pins) - set(supplies))
    if extra:
        problems.append(f"the DEF has pins that the abstract lacks: {extra[:5]}")
    return problems


def check_plan(memories, plan):
    """Differences between the DEF's memory places and those of the plan of the same build."""
    tcl = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    problems = []
    for name, master, orientation, x, y in memories:
        matches = [entry for entry in plan if (entry[0] == "unit" and name.startswith(entry[1] + "."))
                   or (entry[0] == "master" and entry[1] == master)]
        if len(matches) != 1:
            problems.append(f"memory {name} matches {len(matches)} entries of the plan")
        elif matches[0][2:] != (tcl.get(orientation, orientation), x, y):
            problems.append(f"memory {name} is {orientation} {text(x)} {text(y)} in the DEF, "
                            f"and {matches[0][2]} {text(matches[0][3])} {text(matches[0][4])} in the plan")
    if len(plan) != len(memories):
        problems.append(f"the plan places {len(plan)} memories and the DEF {len(memories)}")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="commit of the release, whose abstract is read")
    parser.add_argument("--abstract", default="views/mulloway_acq.lef", help="path of the abstract in the repository")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the release")
    parser.add_argument("--plan", help="plan.tcl of the release's build, to compare the memory places with")
    parser.add_argument("--lef", nargs="+", required=True, help="memory LEF files, which name the memory masters")
    parser.add_argument("--name", required=True, help="name of the release, for the table's header")
    parser.add_argument("--supplies-only", action="store_true",
                        help="write the die and the supply shapes alone, for a release that changed only its grid")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        source = subprocess.run(["git", "show", f"{arguments.release}:{arguments.abstract}"],
                                check=True, capture_output=True, text=True).stdout
        abstract = read_abstract(source)
        routed = read_def(arguments.def_file, block_masters(arguments.lef))
        problems = compare(abstract, routed)
        if arguments.plan:
            problems += check_plan(routed[1], read_plan(arguments.plan))
        die, pins, supplies = abstract
        memories = sorted(routed[1])
        if len(memories) != 10:
            problems.append(f"the DEF holds {len(memories)} memories, and 10 are expected")
        rows = [("pin", name, layer, *map(text, box), edge(box, die))
                for name, (layer, box) in sorted(pins.items(), key=bus_order)]
    except (OSError, ValueError, subprocess.CalledProcessError) as error:
        sys.exit(f"release_places: {error}")
    if problems:
        sys.exit("release_places: " + "\nrelease_places: ".join(problems))

    checked = ", checked against the floorplan plan of its build" if arguments.plan else ""
    target, content = ("supply-places", "") if arguments.supplies_only else (
        "release-places", f", with the memory places from that release's routed DEF{checked}")
    lines = [
        f"# written by flow/release_places.py (make {target}) from {arguments.abstract} at commit "
        f"{arguments.release} ({arguments.name}){content}",
        "# um from the die's lower left corner, rectangles as left bottom right top, orientations as in DEF",
        "",
        f"die {' '.join(map(text, die))}",
        "",
    ]
    table = [] if arguments.supplies_only else [
        ("memory", name, master, orientation, text(x), text(y)) for name, master, orientation, x, y in memories]
    if not arguments.supplies_only:
        table += rows
    for name, (use, boxes) in sorted(supplies.items()):
        table += [("supply", name, layer, *map(text, box), use.lower()) for layer, box in boxes]
    widths = {}
    for row in table:
        key = row[0]
        widths[key] = [max(old, len(value)) for old, value in zip(widths.get(key, [0] * len(row)), row)]
    kind = None
    for row in table:
        if kind is not None and row[0] != kind:
            lines.append("")
        kind = row[0]
        lines.append(" ".join(value.ljust(width) for value, width in zip(row, widths[kind])).rstrip())
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"{len(memories)} memories, {len(pins)} signal pins, "
          f"{sum(len(boxes) for _, boxes in supplies.values())} supply shapes of {len(supplies)} supply pins")


if __name__ == "__main__":
    main()
