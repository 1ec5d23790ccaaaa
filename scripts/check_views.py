#!/usr/bin/env python3
"""Checks the block abstract and the two routed netlists of make views against each other."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TOLERANCE = 1e-4
SAMPLE_PINS = ("clk_core", "ts_data[0]", "hk_addr[0]", "ho_ready", "ho_valid", "hk_rdata[0]", "scan_out[15]")


class ViewError(Exception):
    pass


def read_lef(path):
    """Masters of a LEF file: pins with direction, use, layers and antenna areas, and obstruction layers."""
    masters = {}
    master = pin = None
    pin_name = section = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        if keyword == "MACRO":
            master = {"pins": {}, "obstructions": set()}
            masters[fields[1]] = master
        elif master is None:
            continue
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "layers": [], "shapes": 0, "gate": 0.0, "diffusion": 0.0}
            pin_name = fields[1]
            master["pins"][pin_name] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obstruction"
        elif keyword == "END" and pin is not None and fields[1:2] == [pin_name]:
            pin = None
            section = None
        elif keyword == "END" and section == "obstruction" and len(fields) == 1:
            section = None
        elif keyword == "LAYER" and section == "pin":
            pin["layers"].append(fields[1])
        elif keyword in ("RECT", "POLYGON") and section == "pin":
            pin["shapes"] += 1
        elif keyword == "LAYER" and section == "obstruction":
            master["obstructions"].add(fields[1])
        elif section == "pin" and keyword in ("DIRECTION", "USE"):
            pin[keyword.lower()] = fields[1]
        elif section == "pin" and keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            try:
                area = float(fields[1])
            except (IndexError, ValueError) as error:
                raise ViewError(f"{path}:{number}: line not understood: {line.strip()!r}") from error
            pin["gate" if keyword == "ANTENNAGATEAREA" else "diffusion"] += area
    return masters


def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path):
    """Ports, supply ports and instances (cell and pin-to-net map) of a flat Verilog netlist."""
    text = Path(path).read_text()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, flags=re.S | re.M)
    if not header:
        raise ViewError(f"{path}: no module header")
    directions = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = unescape(name)
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{name}[{bit}]"] = direction.upper()
            else:
                directions[name] = direction.upper()
    instances = {}
    body = text[header.end():]
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\s*$", flags=re.S | re.M)
    for cell, name, connections in pattern.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\\\S+\s|\w+)\s*\(\s*(\{[^}]*\}|[^)]*?)\s*\)", connections):
            pin = unescape(pin)
            if net.startswith("{"):
                bits = [unescape(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = unescape(net)
        instances[unescape(name)] = (cell, pins)
    if not instances:
        raise ViewError(f"{path}: no instance")
    return directions, instances


def check_abstract(block, cells, directions, instances, supply_layer, chip_layer):
    """Supply pins, layers, signal pins and their antenna areas against the netlist and the kit's LEF."""
    faults = []
    pins = block["pins"]
    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"no supply pin {name}")
        elif pin["use"] != use or not pin["layers"] or set(pin["layers"]) != {supply_layer}:
            faults.append(f"supply pin {name} is USE {pin['use']} on {sorted(set(pin['layers']))}")
    used = set(block["obstructions"]) | {layer for pin in pins.values() for layer in pin["layers"]}
    if chip_layer in used:
        faults.append(f"the abstract uses {chip_layer}, which belongs to the chip")

    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if set(signal_pins) != set(directions):
        missing = sorted(set(directions) - set(signal_pins))[:5]
        extra = sorted(set(signal_pins) - set(directions))[:5]
        faults.append(f"signal pins differ from the netlist's ports: missing {missing}, extra {extra}")

    loads = defaultdict(lambda: [0.0, 0.0])
    for cell, connections in instances.values():
        master = cells.get(cell)
        if master is None:
            faults.append(f"no LEF for cell {cell}")
            continue
        for pin, net in connections.items():
            if net in directions and pin in master["pins"]:
                loads[net][0] += master["pins"][pin]["gate"]
                loads[net][1] += master["pins"][pin]["diffusion"]

    counted = {}
    for name, pin in sorted(signal_pins.items()):
        if pin["direction"] != directions.get(name):
            faults.append(f"pin {name} is {pin['direction']} in the abstract and {directions.get(name)} in the netlist")
        if not pin["layers"] or not set(pin["layers"]) <= set(SIGNAL_LAYERS):
            faults.append(f"pin {name} lies on {sorted(set(pin['layers']))}")
        gate, diffusion = loads[name]
        counted[name] = (pin["gate"], gate, pin["diffusion"], diffusion)
        if abs(pin["gate"] - gate) > TOLERANCE or abs(pin["diffusion"] - diffusion) > TOLERANCE:
            faults.append(f"pin {name}: gate {pin['gate']:.5f} and diffusion {pin['diffusion']:.5f} um2 in the abstract, "
                          f"{gate:.5f} and {diffusion:.5f} um2 counted in the netlist")
        if directions.get(name) == "INPUT" and gate <= 0:
            faults.append(f"input {name} reaches no gate")
        if directions.get(name) == "OUTPUT" and diffusion <= 0:
            faults.append(f"output {name} has no driver")
    return faults, counted


def check_supplies(cells, instances, supply_instances):
    """The netlist with supplies holds the same cells, each with its supply pins on VDD and VSS."""
    faults = []
    if set(instances) != set(supply_instances):
        faults.append(f"the netlists differ in {len(set(instances) ^ set(supply_instances))} instances")
    for name, (cell, connections) in supply_instances.items():
        master = cells.get(cell)
        if master is None:
            continue
        for pin, data in master["pins"].items():
            wanted = {"POWER": "VDD", "GROUND": "VSS"}.get(data["use"])
            if wanted and connections.get(pin) != wanted:
                faults.append(f"{name}/{pin} is on {connections.get(pin)}, not {wanted}")
                if len(faults) > 10:
                    return faults
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("abstract", help="the block abstract (build/views/mulloway_acq.lef)")
    parser.add_argument("--netlist", required=True, help="the routed netlist without supplies")
    parser.add_argument("--supply-netlist", required=True, help="the routed netlist with supplies")
    parser.add_argument("--lef", nargs="+", required=True, help="the cells' and memories' LEF")
    parser.add_argument("--supply-layer", default="TopMetal1")
    parser.add_argument("--chip-layer", default="TopMetal2")
    arguments = parser.parse_args()
    try:
        blocks = read_lef(arguments.abstract)
        if len(blocks) != 1:
            raise ViewError(f"{arguments.abstract}: {len(blocks)} macros")
        block = next(iter(blocks.values()))
        cells = {}
        for path in arguments.lef:
            cells.update(read_lef(path))
        directions, instances = read_netlist(arguments.netlist)
        supply_directions, supply_instances = read_netlist(arguments.supply_netlist)
    except (OSError, ViewError) as error:
        print(f"check_views: {error}", file=sys.stderr)
        return 1

    faults, counted = check_abstract(block, cells, directions, instances, arguments.supply_layer, arguments.chip_layer)
    for name, use in SUPPLIES.items():
        if supply_directions.get(name) != "INOUT":
            faults.append(f"the netlist with supplies has no inout port {name}")
    faults += check_supplies(cells, instances, supply_instances)

    print(f"{'pin':<14} {'gate in LEF':>12} {'counted':>10} {'diffusion in LEF':>17} {'counted':>10}")
    for name in SAMPLE_PINS:
        if name in counted:
            print(f"{name:<14} {counted[name][0]:>12.5f} {counted[name][1]:>10.5f} {counted[name][2]:>17.5f} {counted[name][3]:>10.5f}")
    supply_shapes = ", ".join(f"{name} {block['pins'][name]['shapes']}" for name in SUPPLIES if name in block["pins"])
    print(f"{len(counted)} signal pins, {len(instances)} instances, supply pin shapes: {supply_shapes}")
    for fault in faults:
        print(f"fault: {fault}")
    print(f"views check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
