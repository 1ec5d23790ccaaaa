"""Puts the wires of an ECO's routed nets into the patched layout and checks the held layers.

The patched DEF holds the changed netlist with the wires of whole nets removed and the old
wires of branch nets kept; the routed DEF holds the new wires alone. A whole net takes the new
wires, and a branch net keeps its old wires and gains the new ones. Every changed net must
then hold the same shapes as in the start layout on each held layer, and the new wires must
lie on the layers that the change may use.
"""

import argparse
import re
import sys
from pathlib import Path

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def net_blocks(path):
    """Each net of the NETS section as its header text and its list of wiring statements."""
    nets = {}
    order = []
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                lines.append(line.rstrip("\n"))
    text = "\n".join(lines)
    for block in re.split(r"\n(?=\s*- )", text):
        block = block.strip()
        if not block.startswith("- "):
            continue
        if not block.endswith(";"):
            raise SystemExit(f"eco_splice: {path}: a net does not end in ';': {block[:80]}")
        name = block.split()[1]
        body = block[:-1].rstrip()
        match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", body)
        if match:
            header = body[:match.start()].rstrip()
            wiring = body[match.start():]
            if re.search(r"\n\s*\+ (?!ROUTED)", wiring[1:]) or "+ SOURCE" in wiring or "+ USE" in wiring:
                raise SystemExit(f"eco_splice: {path}: net {name} has properties after its wires")
            statements = re.split(r"\s*\n\s*(?:NEW\s+)|\s+NEW\s+", wiring[len(match.group(0)):].strip())
            statements = [" ".join(statement.split()) for statement in statements if statement.strip()]
            if match.group(1) != "ROUTED":
                raise SystemExit(f"eco_splice: {path}: net {name} has {match.group(1)} wires")
        else:
            header = body
            statements = []
        nets[name] = (header, statements)
        order.append(name)
    return nets, order


def shapes(statements):
    """Wire segments, patches and vias of a net as comparable tuples, with their layers."""
    result = set()
    for statement in statements:
        words = statement.split()
        layer = words[0]
        rest = statement[len(layer):]
        if layer == "VIRTUAL":
            continue
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
        points = []
        x = y = None
        for match in POINT.finditer(rest.split("RECT")[0]):
            px, py = match.group(1), match.group(2)
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        if rect:
            result.add((layer, "rect", points[0], tuple(int(value) for value in rect.groups())))
            continue
        for first, second in zip(points, points[1:]):
            result.add((layer, "wire", min(first, second), max(first, second)))
        tail = POINT.sub(" ", rest).split()
        vias = [word for word in tail if not re.fullmatch(r"-?\d+", word) and word != "MASK"]
        if len(points) == 1 and not vias:
            result.add((layer, "point", points[0]))
        for via in vias:
            result.add((via, "via", points[-1]))
    return result


def layer_of(shape, via_layers):
    name = shape[0]
    if shape[1] == "via":
        return via_layers(name)
    return {name}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", type=Path, required=True, help="routed DEF of the start layout")
    parser.add_argument("--patched", type=Path, required=True)
    parser.add_argument("--routed", type=Path, required=True)
    parser.add_argument("--changes", type=Path, required=True)
    parser.add_argument("--held", nargs="+", required=True, help="layers that must not change")
    parser.add_argument("--allowed", nargs="+", required=True, help="layers that the new wires may use")
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    whole = []
    branch = []
    for line in args.changes.read_text().splitlines():
        words = line.split(" ")
        if words[0] == "whole":
            whole.append(words[1])
        elif words[0] == "branch":
            branch.append(words[1])
    changed = whole + branch

    start, _ = net_blocks(args.start)
    patched, _ = net_blocks(args.patched)
    routed, _ = net_blocks(args.routed)

    # a via is named after its cut layer, Via1 to Via4, TopVia1 and TopVia2
    def via_layers(name):
        cut = re.match(r"(Via\d|TopVia\d)", name)
        if not cut:
            raise SystemExit(f"eco_splice: via {name} names no cut layer")
        return {cut.group(1)}

    faults = []
    lines = []
    spliced = {}
    for name in changed:
        if name not in patched or name not in routed:
            faults.append(f"{name}: missing in the {'patched' if name not in patched else 'routed'} layout")
            continue
        new = routed[name][1]
        if not new:
            faults.append(f"{name}: no new wire")
        new_shapes = shapes(new)
        stray = sorted({layer for shape in new_shapes for layer in layer_of(shape, via_layers)} - set(args.allowed))
        if stray:
            faults.append(f"{name}: new wire on {' '.join(stray)}")
        old = patched[name][1] if name in branch else []
        if name in whole and patched[name][1]:
            faults.append(f"{name}: a whole net kept old wires")
        spliced[name] = old + new

        before = {shape for shape in shapes(start[name][1]) if layer_of(shape, via_layers) & set(args.held)} \
            if name in start else set()
        after = {shape for shape in shapes(spliced[name]) if layer_of(shape, via_layers) & set(args.held)}
        if before != after:
            faults.append(f"{name}: held layers changed ({len(before - after)} shapes gone, {len(after - before)} new)")
        lines.append(f"{'whole' if name in whole else 'branch':6s} {name:44s} old {len(old):4d} new {len(new):4d} "
                     f"held shapes {len(before):4d}")

    # every other net keeps its wires
    for name, (header, statements) in patched.items():
        if name in spliced:
            continue
        if name in start and shapes(start[name][1]) != shapes(statements):
            faults.append(f"{name}: wires changed outside the change")

    with open(args.patched) as source, open(args.output, "w") as target:
        inside = False
        block = []
        for line in source:
            if line.startswith("NETS "):
                inside = True
                target.write(line)
                continue
            if line.startswith("END NETS"):
                inside = False
            if not inside:
                target.write(line)
                continue
            block.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(block)
                block = []
                name = text.split()[1]
                if name in spliced:
                    header = patched[name][0]
                    statements = spliced[name]
                    text = "    " + header
                    if statements:
                        text += "\n      + ROUTED " + "\n      NEW ".join(statements)
                    text += " ;\n"
                target.write(text)

    with open(args.report, "w") as report:
        report.write(f"changed nets {len(changed)} (whole {len(whole)}, branch {len(branch)})\n")
        report.write(f"held layers {' '.join(args.held)}\n")
        report.write("\n".join(lines) + "\n")
        for fault in faults:
            report.write(f"FAIL {fault}\n")
        report.write("held layers unchanged\n" if not faults else f"{len(faults)} faults\n")
    if faults:
        for fault in faults[:20]:
            print(f"FAIL {fault}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
