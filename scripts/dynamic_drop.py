#!/usr/bin/env python3
"""Dynamic supply drop of mulloway_acq: the voltage between each cell's VDD and VSS over a cycle.

The routed layout's VDD and VSS nets are a resistor network (wires at their sheet resistance,
vias at their resistance a cut), with the decap cells and the cells that do not switch in the
cycle as capacitors between them and each switching cell as a current drawn at the time that
timing gives it. The network is stepped in time by backward Euler. Every figure is a
deviation from the static solution at the workload's average current, so a droop is the fall
of VDD minus VSS below its static value. The method and its sources are in the
specification, section Dynamic drop analysis.
"""

import argparse
import bisect
import math
import re
import struct
import sys
import time
import zlib
from collections import defaultdict
from pathlib import Path
from types import SimpleNamespace

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
import scipy.sparse.linalg as linalg

NETS = ("VDD", "VSS")
LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
TOP = LAYERS.index("TopMetal1")
DOMAIN_ORDER = ("clk_core", "clk_div2", "clk_div4", "clk_hk", "scan_clk")
REGION_ORDER = [f"lane {lane}" for lane in range(8)] + ["spine", "scorer"]
BOX = r"\{([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)\}"
REGION_LINE = re.compile(r"\{\{g_lane\[(\d+)\]\.u_lane\} " + BOX + r"\}")
SPINE_LINE = re.compile(r"^set plan_spine " + BOX)
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
VIA_DEF = re.compile(r"^\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+) .*\+ ROWCOL (\d+) (\d+)")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*) \)")
TILE_UM = 75.6


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def lines_of(path):
    if not Path(path).is_file():
        fail(f"{path}: no such file")
    with open(path) as handle:
        yield from enumerate(handle, 1)


# inputs

def read_resistance(path):
    """Sheet resistance and width loss of each layer, resistance of a cut of each via layer."""
    sheet, loss, cut = {}, {}, {}
    for number, line in lines_of(path):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if words[0] == "layer" and len(words) == 4:
                sheet[words[1]] = float(words[2])
                loss[words[1]] = float(words[3])
            elif words[0] == "via" and len(words) == 3:
                cut[words[1]] = float(words[2])
            else:
                raise ValueError
        except ValueError:
            fail(f"{path}:{number}: line not understood: {line.rstrip()!r}")
    for layer in LAYERS:
        if layer not in sheet:
            fail(f"{path}: no sheet resistance for {layer}")
    for via in ("Via1", "Via2", "Via3", "Via4", "TopVia1"):
        if via not in cut:
            fail(f"{path}: no resistance for {via}")
    return sheet, loss, cut


def read_capacitance(path):
    figures = {}
    for number, line in lines_of(path):
        words = line.split()
        if not words or words[0].startswith("#") or words[0] == "cell":
            continue
        try:
            figures[words[0]] = float(words[3]) * 1e-15
        except (IndexError, ValueError):
            fail(f"{path}:{number}: line not understood: {line.rstrip()!r}")
    if not figures:
        fail(f"{path}: no cell")
    return figures


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for number, line in lines_of(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                try:
                    sizes[macro] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: SIZE not understood")
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def read_plan(path):
    lanes, spine = {}, None
    for _, line in lines_of(path):
        match = REGION_LINE.search(line)
        if match:
            lanes[f"lane {match.group(1)}"] = tuple(float(value) for value in match.groups()[1:])
        match = SPINE_LINE.match(line)
        if match:
            spine = tuple(float(value) for value in match.groups())
    if len(lanes) != 8 or spine is None:
        fail(f"{path}: {len(lanes)} lane fences and {'a' if spine else 'no'} spine")
    return lanes, spine


def read_power(path):
    power = {}
    header = None
    for number, line in lines_of(path):
        words = line.rstrip("\n").split("\t")
        if header is None:
            header = words
            if words[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail(f"{path}: not a power table")
            continue
        try:
            toggles = float(words[6]) if len(header) > 6 else None
            power[words[0]] = (float(words[2]), float(words[3]), float(words[4]), toggles)
        except (IndexError, ValueError):
            fail(f"{path}:{number}: line not understood: {line.rstrip()!r}")
    if not power:
        fail(f"{path}: no instance")
    return power


def read_timing(path):
    timing, clocks = {}, {}
    header = None
    for number, line in lines_of(path):
        if line.startswith("# clock "):
            words = line.split()
            clocks[words[2]] = float(words[4])
            continue
        if line.startswith("#"):
            continue
        words = line.rstrip("\n").split("\t")
        if header is None:
            header = words
            if words[0] != "instance" or len(words) != 10:
                fail(f"{path}: not a timing table")
            continue
        if len(words) != 10:
            fail(f"{path}:{number}: line not understood: {line.rstrip()!r}")

        def value(text):
            return None if text == "-" else float(text)
        try:
            timing[words[0]] = (words[2].split(",") if words[2] != "-" else [],
                                value(words[3]), value(words[4]), value(words[5]), value(words[6]),
                                value(words[7]), value(words[8]),
                                words[9].split(",") if words[9] != "-" else [])
        except ValueError:
            fail(f"{path}:{number}: line not understood: {line.rstrip()!r}")
    if not timing or not clocks:
        fail(f"{path}: no cells or no clocks")
    return timing, clocks


ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """Highest toggle rate (transitions a second) at any pin of each instance, from the
    workload's activity as sign-off's power run reads it."""
    rates = {}
    for number, line in lines_of(path):
        # the file ends in the loop that hands the table to the timer
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.match(line.strip())
        if not match:
            fail(f"{path}:{number}: line not understood: {line.rstrip()!r}")
        name = match.group(1).replace("\\", "")
        try:
            rate = float(match.group(2))
        except ValueError:
            fail(f"{path}:{number}: line not understood: {line.rstrip()!r}")
        instance, _, pin = name.rpartition(".")
        if instance:
            rates[instance] = max(rates.get(instance, 0.0), rate)
    if not rates:
        fail(f"{path}: no pin activity")
    return rates


LIB_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIB_PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)")
LIB_POWER = re.compile(r"^\s*(rise_power|fall_power)\s*\(")
LIB_VALUES = re.compile(r"values\s*\(([^;]*)\)\s*;")
LIB_ATTRIBUTE = re.compile(r"^\s*(direction|clock|function)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_edge_energy(paths):
    """Internal energy of each cell at a rising and at a falling clock edge, and the highest
    energy of a memory access at its clock pins.

    A pin's energy is the mean of its Liberty table. The clock edge that a transition follows:
    a clock pin's own rise and fall; the output of a buffer or clock gate rises with the clock,
    an inverter's falls with it; a register's outputs change after the rising edge only."""
    pins = defaultdict(lambda: {"rise": 0.0, "fall": 0.0, "direction": "", "clock": False, "function": ""})
    access = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path}: no such file")
        cell = pin = kind = None
        depth = 0
        cell_depth = pin_depth = None
        buffer = ""
        for line in Path(path).read_text().splitlines():
            match = LIB_CELL.match(line)
            if match:
                cell, cell_depth = match.group(1), depth
            match = LIB_PIN.match(line)
            if match and cell:
                pin, pin_depth = match.group(1), depth
            match = LIB_ATTRIBUTE.match(line)
            if match and cell and pin and depth == pin_depth + 1:
                key, value = match.groups()
                record = pins[(cell, pin)]
                if key == "clock":
                    record["clock"] = value.strip() == "true"
                else:
                    record[key] = value.strip()
            match = LIB_POWER.match(line)
            if match and cell and pin:
                kind, buffer = match.group(1), ""
            if kind:
                buffer += line
                values = LIB_VALUES.search(buffer)
                if values:
                    numbers = [float(item) for item in re.findall(r"-?[\d.]+(?:e-?\d+)?",
                                                                  values.group(1).replace('"', ""))]
                    if numbers:
                        mean = max(sum(numbers) / len(numbers), 0.0)
                        record = pins[(cell, pin)]
                        record["rise" if kind == "rise_power" else "fall"] += mean
                        if cell.startswith("RM_IHPSG13") and pin.endswith("CLK") and kind == "rise_power":
                            access[(cell, pin)] = max(access.get((cell, pin), 0.0), max(numbers))
                    kind = None
            depth += line.count("{") - line.count("}")
            if pin_depth is not None and depth <= pin_depth:
                pin, pin_depth = None, None
            if cell_depth is not None and depth <= cell_depth:
                cell, cell_depth = None, None
    by_cell = defaultdict(list)
    for (cell, pin), record in pins.items():
        by_cell[cell].append(record)
    energy = {}
    clocked = set()
    for cell, records in by_cell.items():
        clock_pins = [record for record in records if record["clock"]]
        if clock_pins:
            clocked.add(cell)
        outputs = [record for record in records if record["direction"] == "output"]
        rise = fall = 0.0
        if clock_pins:
            # a register or clock gate: its clock pin at both edges
            rise += sum(record["rise"] for record in clock_pins)
            fall += sum(record["fall"] for record in clock_pins)
            for record in outputs:
                if "CLK" in record["function"]:
                    # a gated clock output follows the clock
                    rise += record["rise"]
                    fall += record["fall"]
                else:
                    rise += (record["rise"] + record["fall"]) / 2
        else:
            inputs = [record for record in records if record["direction"] == "input"]
            rise += sum((record["rise"] + record["fall"]) / 2 for record in inputs)
            for record in outputs:
                if record["function"].startswith("!"):
                    rise += record["fall"]
                    fall += record["rise"]
                else:
                    rise += record["rise"]
                    fall += record["fall"]
        energy[cell] = (rise, fall)
    return energy, access, clocked


# layout

class Layout:
    def __init__(self, path):
        self.scale = None
        self.vias = {}
        self.wires = {net: [] for net in NETS}
        self.via_points = {net: [] for net in NETS}
        self.components = []
        self.die = None
        section = None
        net = None
        for number, line in lines_of(path):
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.scale = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    self.die = tuple(values[:4])
                elif line.startswith("VIAS "):
                    section = "vias"
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("SPECIALNETS "):
                    section = "specialnets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "vias":
                match = VIA_DEF.match(line)
                if match:
                    name, bottom, cut, top, rows, columns = match.groups()
                    self.vias[name] = (bottom, cut, top, int(rows) * int(columns))
                elif line.strip().startswith("- "):
                    fail(f"{path}:{number}: via not understood: {line.rstrip()!r}")
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    self.components.append((name.replace("\\", ""), cell, int(x), int(y), orient))
                elif line.strip().startswith("- "):
                    fail(f"{path}:{number}: component not understood: {line.rstrip()!r}")
            elif section == "specialnets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    if net not in NETS:
                        fail(f"{path}:{number}: special net {net} is not a supply")
                    continue
                if not (stripped.startswith("+ ROUTED") or stripped.startswith("NEW")):
                    continue
                words = stripped.replace("+ ROUTED", "NEW").split()
                layer, width = words[1], int(words[2])
                points = POINT.findall(stripped)
                if not points:
                    fail(f"{path}:{number}: wire without a point: {stripped!r}")
                last = stripped.rsplit(")", 1)[1].strip().rstrip(";").strip()
                if width == 0 or (last and last in self.vias):
                    if last not in self.vias:
                        fail(f"{path}:{number}: unknown via {last!r}")
                    x, y = (int(value) for value in points[0])
                    self.via_points[net].append((last, x, y))
                    continue
                if len(points) != 2 or last:
                    fail(f"{path}:{number}: wire not understood: {stripped!r}")
                (x1, y1), (x2, y2) = points
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                if x1 != x2 and y1 != y2:
                    fail(f"{path}:{number}: diagonal wire: {stripped!r}")
                self.wires[net].append((layer, width, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if self.scale is None or not self.components or not all(self.wires.values()) or self.die is None:
            fail(f"{path}: no units, die, components or supply wires")


class Grid:
    """Nodes and resistors of one supply net, with Metal1 rails cut into nodes at a given step."""

    def __init__(self, layout, net, sheet, loss, cut, step_um, cut_strap_x=None):
        self.net = net
        self.keys = {}
        self.layer_of = []
        self.xy = []
        self.edges = []
        scale = layout.scale
        step = int(round(step_um * scale))
        wires = list(layout.wires[net])
        if cut_strap_x is not None:
            # a TopMetal1 strap taken out, with the vias that land on it
            target = int(round(cut_strap_x * scale))
            strap = min((wire for wire in wires if wire[0] == "TopMetal1"),
                        key=lambda wire: abs((wire[2] + wire[4]) / 2 - target))
            self.cut_strap = ((strap[2] + strap[4]) / 2 / scale)
            wires.remove(strap)
        else:
            strap = None
            self.cut_strap = None
        # via points on each layer, by the line they sit on
        on_layer = defaultdict(list)
        vias = []
        for name, x, y in layout.via_points[net]:
            bottom, cut_layer, top, cuts = layout.vias[name]
            if strap is not None and top == "TopMetal1" and strap[2] <= x <= strap[4] and strap[3] <= y <= strap[5]:
                continue
            vias.append((bottom, cut_layer, top, cuts, x, y))
            on_layer[bottom].append((x, y))
            on_layer[top].append((x, y))
        by_y = {layer: defaultdict(list) for layer in LAYERS}
        by_x = {layer: defaultdict(list) for layer in LAYERS}
        for layer, points in on_layer.items():
            for x, y in points:
                by_y[layer][y].append(x)
                by_x[layer][x].append(y)
        sorted_y = {layer: sorted(by_y[layer]) for layer in LAYERS}
        sorted_x = {layer: sorted(by_x[layer]) for layer in LAYERS}
        for layer in LAYERS:
            for table in (by_y[layer], by_x[layer]):
                for key in table:
                    table[key].sort()
        self.located = {}
        for layer, width, x1, y1, x2, y2 in wires:
            if layer not in sheet:
                fail(f"no sheet resistance for layer {layer}")
            drawn = (width - loss[layer] * scale) / scale
            if drawn <= 0:
                fail(f"a {layer} wire of {width / scale} um is narrower than its width loss")
            horizontal = y1 == y2
            half = width // 2
            positions = {x1, x2} if horizontal else {y1, y2}
            if horizontal:
                ys = sorted_y[layer]
                for line in ys[bisect.bisect_left(ys, y1 - half):bisect.bisect_right(ys, y1 + half)]:
                    xs = by_y[layer][line]
                    for x in xs[bisect.bisect_left(xs, x1):bisect.bisect_right(xs, x2)]:
                        positions.add(x)
                        self.located.setdefault((layer, x, line), []).append((layer, x, y1))
                if layer == "Metal1":
                    positions.update(range(x1 - x1 % step + step, x2, step))
            else:
                xs = sorted_x[layer]
                for line in xs[bisect.bisect_left(xs, x1 - half):bisect.bisect_right(xs, x1 + half)]:
                    ys2 = by_x[layer][line]
                    for y in ys2[bisect.bisect_left(ys2, y1):bisect.bisect_right(ys2, y2)]:
                        positions.add(y)
                        self.located.setdefault((layer, line, y), []).append((layer, x1, y))
            ordered = sorted(positions)
            previous = None
            for position in ordered:
                point = (layer, position, y1) if horizontal else (layer, x1, position)
                node = self.node(*point)
                if previous is not None:
                    length = (position - previous[1]) / scale
                    if length > 0:
                        self.edges.append((previous[0], node, length / drawn * sheet[layer]))
                    else:
                        pass
                previous = (node, position)
        self.memory_contacts = []
        for bottom, cut_layer, top, cuts, x, y in vias:
            if cut_layer not in cut:
                fail(f"no resistance for via layer {cut_layer}")
            ends = []
            for layer in (bottom, top):
                # a via on wires that overlap joins all of them
                points = self.located.get((layer, x, y), [(layer, x, y)])
                nodes = [self.node(*point) for point in points]
                for other in nodes[1:]:
                    self.edges.append((nodes[0], other, 1e-3))
                ends.append(nodes[0])
            a, b = ends
            self.edges.append((a, b, cut[cut_layer] / cuts))
            if bottom == "Metal4" and (bottom, x, y) not in self.located:
                # a memory's own Metal4 supply column, reached from the Metal5 straps above it
                self.memory_contacts.append((a, x / scale, y / scale))
        # Metal1 rails: nodes by rail height
        self.rails = defaultdict(list)
        for (layer, x, y), node in self.keys.items():
            if layer == "Metal1":
                self.rails[y].append((x, node))
        for y in self.rails:
            self.rails[y].sort()
        self.rail_x = {y: [x for x, _ in nodes] for y, nodes in self.rails.items()}

    def node(self, layer, x, y):
        key = (layer, x, y)
        index = self.keys.get(key)
        if index is None:
            index = len(self.layer_of)
            self.keys[key] = index
            self.layer_of.append(LAYERS.index(layer) if layer in LAYERS else -1)
            self.xy.append((x, y))
        return index

    def rail_node(self, y, x):
        xs = self.rail_x.get(y)
        if not xs:
            return None
        place = bisect.bisect_left(xs, x)
        best = min((candidate for candidate in (place - 1, place) if 0 <= candidate < len(xs)),
                   key=lambda candidate: abs(xs[candidate] - x))
        return self.rails[y][best][1]


# the network

class Network:
    """Both nets in one system: VDD nodes first, then VSS nodes, then the pin-group nodes."""

    def __init__(self, grids, boundary, group_r, group_l):
        self.grids = grids
        self.offset = {"VDD": 0, "VSS": len(grids["VDD"].layer_of)}
        total = self.offset["VSS"] + len(grids["VSS"].layer_of)
        # the supply pins: every TopMetal1 node; in the ideal case they are held, in the chip
        # case each strap (a pin group) is one node joined to the supply by a resistor and an
        # inductor
        fixed = np.zeros(total, dtype=bool)
        group_of = np.full(total, -1)
        # nodes that reach no TopMetal1 shape (wires that meet without a via) are left out
        live = np.zeros(total, dtype=bool)
        self.dead = {}
        for net, grid in grids.items():
            n = len(grid.layer_of)
            if grid.edges:
                ends = np.array([(a, b) for a, b, _ in grid.edges])
                adjacency = sparse.coo_matrix((np.ones(len(ends)), (ends[:, 0], ends[:, 1])), shape=(n, n))
            else:
                adjacency = sparse.coo_matrix((n, n))
            _, labels = csgraph.connected_components(adjacency, directed=False)
            top = np.array(grid.layer_of) == TOP
            fed = np.zeros(labels.max() + 1, dtype=bool)
            fed[labels[top]] = True
            live[self.offset[net]:self.offset[net] + n] = fed[labels]
            self.dead[net] = int((~fed[labels]).sum())
        self.groups = []
        for net, grid in grids.items():
            straps = {}
            for index, layer in enumerate(grid.layer_of):
                if layer == TOP:
                    x = grid.xy[index][0]
                    strap = straps.setdefault(x, len(self.groups) + len(straps))
                    fixed[self.offset[net] + index] = True
                    group_of[self.offset[net] + index] = strap
            for x, strap in sorted(straps.items(), key=lambda item: item[1]):
                self.groups.append((net, x))
        self.boundary = boundary
        self.group_r = group_r
        self.group_l = group_l
        if boundary == "ideal":
            self.free = np.flatnonzero(~fixed & live)
            position = np.full(total, -1)
            position[~live] = -2
            position[self.free] = np.arange(len(self.free))
            self.size = len(self.free)
        else:
            # the strap's nodes join their group node with no resistance: a strap is one pin
            self.free = np.flatnonzero(~fixed & live)
            position = np.full(total, -2)
            position[self.free] = np.arange(len(self.free))
            joined = group_of >= 0
            position[joined] = len(self.free) + group_of[joined]
            self.size = len(self.free) + len(self.groups)
        self.group_base = len(self.free)
        self.position = position
        self.total = total
        self.fixed = fixed
        self.group_of = group_of
        rows, columns, values = [], [], []
        self.pin_edges = []
        for net, grid in grids.items():
            base = self.offset[net]
            for a, b, resistance in grid.edges:
                if resistance <= 0:
                    resistance = 1e-6
                conductance = 1.0 / resistance
                ga, gb = base + a, base + b
                pa, pb = position[ga], position[gb]
                if pa == -2 or pb == -2:
                    continue
                if pa >= 0 and pb >= 0:
                    if pa == pb:
                        continue
                    rows += [pa, pb, pa, pb]
                    columns += [pa, pb, pb, pa]
                    values += [conductance, conductance, -conductance, -conductance]
                elif pa >= 0:
                    rows.append(pa)
                    columns.append(pa)
                    values.append(conductance)
                    self.pin_edges.append((pa, group_of[gb], conductance))
                elif pb >= 0:
                    rows.append(pb)
                    columns.append(pb)
                    values.append(conductance)
                    self.pin_edges.append((pb, group_of[ga], conductance))
        self.conductance = sparse.csc_matrix((values, (rows, columns)), shape=(self.size, self.size))

    def place(self, net, node):
        return self.position[self.offset[net] + node]


def png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(fraction):
    """White to yellow to red to black over 0..1 of the scale."""
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (255, 255, 255)), (0.25, (255, 230, 90)), (0.6, (230, 60, 20)), (1.0, (60, 0, 0))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0) if f1 > f0 else 0
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files, for the cell sizes")
    parser.add_argument("--power", required=True, help="per-instance power of the mode's workload")
    parser.add_argument("--timing", required=True, help="per-cell switching times (scripts/drop_timing.tcl)")
    parser.add_argument("--liberty", nargs="+", required=True, help="typical Liberty of the cells and memories")
    parser.add_argument("--capacitance", required=True, help="capacitance of each cell between the supplies")
    parser.add_argument("--resistance", required=True, help="sheet and cut resistances of the grid")
    parser.add_argument("--plan", required=True, help="floorplan plan with the lane fences and the spine")
    parser.add_argument("--mode", choices=("func", "shift"), required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--step-um", type=float, default=7.56, help="node step along the Metal1 rails")
    parser.add_argument("--time-step-ps", type=float, default=10.0)
    parser.add_argument("--boundary", choices=("ideal", "chip"), default="ideal")
    parser.add_argument("--group-r", type=float, default=0.0, help="chip case: ohm between a pin group and the supply")
    parser.add_argument("--group-l", type=float, default=0.0, help="chip case: henry between a pin group and the supply")
    parser.add_argument("--cycles", type=int, default=1, help="windows stepped in a row (the same currents in each)")
    parser.add_argument("--memory-access", action="store_true", help="every memory accessed in the cycle")
    parser.add_argument("--gates-open", metavar="ACTIVITY",
                        help="every clock gate open: cells clocked less than every cycle in the workload's activity "
                             "(sign-off's activity file) draw a full cycle's clock charge")
    parser.add_argument("--shift-toggles", type=float, default=0.5,
                        help="shift: the flip-flops' toggles a cycle, and the most that a logic output makes")
    parser.add_argument("--cycle-charge", metavar="CHARGES",
                        help="func: solve traced cycles, each cell's and memory's charge in each (scripts/cycle_rank.py "
                             "rank) in place of the workload's average")
    parser.add_argument("--cycle-batch", type=int, default=4, help="traced cycles stepped together")
    parser.add_argument("--data-pins", choices=("clock", "arrival"), default="clock",
                        help="traced cycles: a register's data-pin charge at its clock's edge, or over its data's "
                             "arrival window (the driving cell's output window)")
    parser.add_argument("--cycles-out", help="traced cycles: worst droop of each region in each cycle (TSV)")
    parser.add_argument("--average", metavar="REGIONS",
                        help="traced cycles: the average case's worst droop by region (--regions-out), shown beside")
    parser.add_argument("--no-decap", action="store_true", help="check: the decap cells removed")
    parser.add_argument("--no-decap-in", metavar="REGION", choices=REGION_ORDER,
                        help="probe: the decap cells of this region removed, the others kept")
    parser.add_argument("--no-decap-outside", metavar="REGION", choices=REGION_ORDER,
                        help="probe: the decap cells of every other region removed, this region's kept")
    parser.add_argument("--trace-cell", metavar="CELL", help="probe: the droop of this cell at every step (--trace-out)")
    parser.add_argument("--trace-out", metavar="TSV", help="probe: where --trace-cell's droop is written")
    parser.add_argument("--cut-scale", type=float, default=1.0, help="check: every cut's resistance scaled")
    parser.add_argument("--cut-strap-um", type=float, help="check: the TopMetal1 straps nearest this x removed")
    parser.add_argument("--static-report", nargs=2, metavar=("VDD_LOG", "VSS_LOG"),
                        help="sign-off's static drop logs, shown beside the mesh's DC solution")
    parser.add_argument("--budget-mv", type=float, required=True)
    parser.add_argument("--name", required=True, help="what the run is, for the report's title")
    parser.add_argument("--map", help="picture of the worst droop over the die")
    parser.add_argument("--current", help="the block's current at its pin groups over the cycle (CSV)")
    parser.add_argument("--regions-out", help="worst droop by region, one line each (for other scripts)")
    parser.add_argument("--capacitance-out", help="decap and idle cells' capacitance by region (TSV)")
    parser.add_argument("--cells-out", help="worst droop of every cell with a signal pin (TSV)")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if (args.trace_cell is None) != (args.trace_out is None):
        parser.error("--trace-cell and --trace-out go together")
    started = time.time()
    try:
        report = analyse(args)
    except InputError as error:
        print(f"dynamic drop: ERROR: {error}", file=sys.stderr)
        return 1
    report.append(f"run time {time.time() - started:.0f} s")
    Path(args.output).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def decap_note(args):
    """The report's words for the decap cells left out, if any."""
    if args.no_decap:
        return " (decap removed)"
    if args.no_decap_in:
        return f" (decap of {args.no_decap_in} removed)"
    if args.no_decap_outside:
        return f" (decap outside {args.no_decap_outside} removed)"
    return ""


def read_cycle_charge(path):
    """Each traced cycle's charge (C) by instance, at its clock's rising and falling edges."""
    cycles = defaultdict(dict)
    notes = {}
    header = None
    for number, line in lines_of(path):
        if line.startswith("# cycle "):
            words = line.split()
            try:
                notes[int(words[2])] = " ".join(words[3:])
            except (IndexError, ValueError):
                fail(f"{path}:{number}: line not understood: {line.rstrip()!r}")
            continue
        if not line.endswith("\n"):
            fail(f"{path}:{number}: the file ends inside a line")
        words = line.rstrip("\n").split("\t")
        if header is None:
            header = words
            if words != ["cycle", "instance", "main_fc", "falling_fc"]:
                fail(f"{path}: not a table of traced cycles")
            continue
        try:
            if len(words) != 4:
                raise ValueError
            cycles[int(words[0])][words[1]] = (float(words[2]) * 1e-15, float(words[3]) * 1e-15)
        except ValueError:
            fail(f"{path}:{number}: line not understood: {line.rstrip()!r}")
    if not cycles:
        fail(f"{path}: no cycle")
    if set(notes) != set(cycles):
        fail(f"{path}: cycles without their heading line, or headings without cells")
    return cycles, notes


def solve_cycles(args, case):
    """The drop over each traced cycle: a cell's charge of the cycle at its clock's rising and
    falling edges and over its outputs' window, as the timing table places them, with the same
    grid, capacitance and static solution as the average case; several cycles are stepped
    together on one factorization."""
    cycles, notes = read_cycle_charge(args.cycle_charge)
    window, h, count, size = case.window, case.h, case.count, case.size
    steps = int(math.ceil(window * 1e-9 / h))
    step_ns = h * 1e9
    index_of = {name: index for index, name in enumerate(case.cell_name)}
    memory_of = {event[0]: position for position, event in enumerate(case.memory_events)}
    memories = len(case.memory_events)

    # injection of a cell's current and a memory's, both drawn from VDD to VSS
    cells = np.arange(count)
    incidence = sparse.csc_matrix((np.concatenate([-np.ones(count), np.ones(count)]),
                                   (np.concatenate([case.pvdd, case.pvss]), np.concatenate([cells, cells]))),
                                  shape=(size, count))
    rows, columns, values = [], [], []
    memory_mean = np.zeros(memories)
    for position, (name, nodes_vdd, nodes_vss, *_rest) in enumerate(case.memory_events):
        pv = case.network.position[case.network.offset["VDD"] + np.array(nodes_vdd)]
        ps = case.network.position[case.network.offset["VSS"] + np.array(nodes_vss)]
        rows += list(pv) + list(ps)
        columns += [position] * (len(pv) + len(ps))
        values += [-1.0 / len(pv)] * len(pv) + [1.0 / len(ps)] * len(ps)
    memory_incidence = sparse.csc_matrix((values, (rows, columns)), shape=(size, memories))
    for (nodes_vdd, nodes_vss), current in case.mean_memory:
        for position, event in enumerate(case.memory_events):
            if event[1] == nodes_vdd and event[2] == nodes_vss:
                memory_mean[position] += current
                break
    static = -(incidence @ case.mean_cell) - (memory_incidence @ memory_mean)

    def shares(start, end, flat):
        """Charge of each event in each step: steps, events, fractions."""
        duration = end - start
        start = np.mod(start, window)
        end = start + duration
        first = np.floor(start / step_ns).astype(int)
        last = np.floor(end / step_ns).astype(int)
        spans = last - first + 1
        event = np.repeat(np.arange(len(start)), spans)
        step = np.repeat(first, spans) + np.arange(spans.sum()) - np.repeat(np.cumsum(spans) - spans, spans)
        low, high = step * step_ns, (step + 1) * step_ns
        begin, finish = start[event], end[event]
        duration = finish - begin
        flat_part = np.clip(np.minimum(high, finish) - np.maximum(low, begin), 0.0, None) / duration

        def cumulative(t):
            u = np.clip((t - begin) / duration, 0.0, 1.0)
            return np.where(u <= 0.5, 2 * u * u, 1 - 2 * (1 - u) * (1 - u))
        fraction = np.where(flat[event], flat_part, cumulative(high) - cumulative(low))
        keep = fraction > 0
        return step[keep] % steps, event[keep], fraction[keep]

    def cycle_currents(charges):
        """Charge drawn in each step by each cell (steps x cells) and memory (steps x memories)."""
        starts, ends, amounts, flats, owners = [], [], [], [], []
        memory_charge = np.zeros((steps, memories))
        drawn = [0.0, 0.0, 0.0]
        for name, (main, falling) in charges.items():
            if name in memory_of:
                _, _, _, start, end, _ = case.memory_events[memory_of[name]]
                start = start % window
                end = start + max(end - start, step_ns)
                step, event, fraction = shares(np.array([start]), np.array([end]), np.array([False]))
                np.add.at(memory_charge[:, memory_of[name]], step, fraction * (main + falling))
                drawn[2] += main + falling
                continue
            # a register's data pins (named register|driver) draw at its clock's edge, or over the
            # driver's output window when the data's arrival is asked for
            name, _, driver = name.partition("|")
            index = index_of.get(name)
            entry = case.timing.get(name)
            if index is None or entry is None:
                fail(f"{name} draws charge in a traced cycle and is no cell of the layout with timing")
            clocks, clock_rise, clock_fall, clock_slew, out_min, out_max, out_slew, _ = entry
            drawn[0] += main + falling
            arrival = case.timing.get(driver) if driver and args.data_pins == "arrival" else None
            if arrival is not None and arrival[4] is not None and arrival[5] is not None:
                slew = arrival[6] or 0.0
                shapes = [(arrival[4] - slew / 2, max(arrival[5] + slew / 2, arrival[4] + 0.02), main + falling)]
                flat = True
            elif clocks and clock_rise is not None:
                slew = clock_slew or 0.0
                start = clock_rise - slew / 2
                end = max((out_max or clock_rise) + (out_slew or 0.0) / 2, start + max(slew, 0.02))
                if clock_fall is None:
                    main, falling = main + falling, 0.0
                shapes = [(start, end, main)]
                if falling > 0:
                    fall_start = clock_fall - slew / 2
                    shapes.append((fall_start, fall_start + (end - start), falling))
                    drawn[1] += falling
                flat = False
            elif out_min is not None and out_max is not None:
                slew = out_slew or 0.0
                shapes = [(out_min - slew / 2, max(out_max + slew / 2, out_min + 0.02), main + falling)]
                flat = True
            else:
                shapes = [(0.0, window, main + falling)]
                flat = True
            for start, end, amount in shapes:
                if amount > 0:
                    starts.append(start)
                    ends.append(start + max(end - start, args.time_step_ps * 1e-3))
                    amounts.append(amount)
                    flats.append(flat)
                    owners.append(index)
        step, event, fraction = shares(np.array(starts), np.array(ends), np.array(flats, dtype=bool))
        charge = sparse.csr_matrix((fraction * np.array(amounts)[event], (step, np.array(owners)[event])),
                                   shape=(steps, count))
        return charge, memory_charge, drawn

    ranked = np.array([name in case.timing for name in case.cell_name])
    regions_array = np.array(case.cell_region)
    members = {}
    for region in REGION_ORDER:
        members[region] = np.flatnonzero((regions_array == region) & ranked)
        if len(members[region]) == 0:
            fail(f"region {region} has no cell")
    factor = linalg.splu(case.step_matrix, permc_spec="COLAMD")
    order = sorted(cycles)
    envelope = np.zeros(count)
    envelope_time = np.zeros(count)
    envelope_cycle = np.full(count, -1)
    results = {}
    for first in range(0, len(order), max(args.cycle_batch, 1)):
        batch = order[first:first + max(args.cycle_batch, 1)]
        width = len(batch)
        injections, memory_draw = [], []
        for number in batch:
            charge, memory_charge, drawn = cycle_currents(cycles[number])
            injections.append((incidence @ charge.T.tocsc()).tocsc() / h)
            memory_draw.append(memory_charge / h)
            results[number] = {"drawn": drawn}
        state = np.zeros((size, width))
        worst = np.zeros((count, width))
        worst_time = np.zeros((count, width))
        better = np.zeros((count, width), dtype=bool)
        for step in range(steps):
            rhs = np.empty((size, width))
            for column in range(width):
                rhs[:, column] = (injections[column][:, step].toarray().ravel()
                                  + memory_incidence @ memory_draw[column][step] + static)
            rhs += case.capacitor @ state / h
            state = factor.solve(rhs)
            droop = state[case.pvss] - state[case.pvdd]
            np.greater(droop, worst, out=better)
            np.copyto(worst, droop, where=better)
            np.copyto(worst_time, (step + 0.5) * step_ns, where=better)
        for column, number in enumerate(batch):
            millivolts = worst[:, column] * 1e3
            results[number]["regions"] = {}
            for region in REGION_ORDER:
                k = members[region][np.argmax(millivolts[members[region]])]
                results[number]["regions"][region] = (millivolts[k], worst_time[k, column], k)
            better = millivolts > envelope
            envelope[better] = millivolts[better]
            envelope_time[better] = worst_time[better, column]
            envelope_cycle[better] = number
        print(f"cycles {', '.join(map(str, batch))} solved", file=sys.stderr)

    # report
    report = [f"dynamic drop, {args.name}",
              "written by scripts/dynamic_drop.py",
              *case.header,
              f"mode func; window {window:.3f} ns from the clk_core edge; time step {args.time_step_ps:g} ps; rail node "
              f"step {args.step_um:g} um; supply {case.supply} V; budget {args.budget_mv:g} mV; pins held at the supply",
              f"traced cycles: {len(order)} from {args.cycle_charge}, each cell's charge of the cycle at its clock's "
              "rising and falling edges or over its outputs' window, every figure a deviation from the static solution "
              "at the workload's average current",
              "registers' data-pin charge: " + ("at the register's clock edge" if args.data_pins == "clock" else
                                                 "over the driving cell's output window"),
              "",
              "Worst droop of each region in each cycle (mV), and the charge of the cycle (pC: cells, of it at the "
              "falling edge, memories)",
              f"{'cycle':>7}{'cells':>8}{'falling':>8}{'memory':>8}" + "".join(f"{region:>8}" for region in REGION_ORDER)
              + "  worst of"]
    cycle_lines = ["cycle\t" + "\t".join(REGION_ORDER)]
    for number in order:
        drawn = results[number]["drawn"]
        figures = results[number]["regions"]
        report.append(f"{number:>7}{drawn[0] * 1e12:>8.1f}{drawn[1] * 1e12:>8.1f}{drawn[2] * 1e12:>8.1f}"
                      + "".join(f"{figures[region][0]:>8.2f}" for region in REGION_ORDER) + f"  {notes[number]}")
        cycle_lines.append(f"{number}\t" + "\t".join(f"{figures[region][0]:.3f}" for region in REGION_ORDER))
    average = {}
    if args.average:
        for number, line in lines_of(args.average):
            words = line.rstrip("\n").split("\t")
            try:
                average[words[0]] = float(words[1])
            except (IndexError, ValueError):
                fail(f"{args.average}:{number}: line not understood: {line.rstrip()!r}")
        if set(average) != set(REGION_ORDER):
            fail(f"{args.average}: not every region")
    report += ["",
               "Worst of the traced cycles, cell by cell" + (f", beside the average case ({args.average})" if average
                                                              else ""),
               f"{'region':<8}{'cells':>7}{'worst mV':>10}{'average':>9}{'cycle':>8}{'at ns':>8}  {'worst cell':<60}"
               f"{'x,y um':>16}  verdict"]
    misses = []
    region_lines = []
    for region in REGION_ORDER:
        k = members[region][np.argmax(envelope[members[region]])]
        verdict = "within budget" if envelope[k] <= args.budget_mv else "over budget"
        if envelope[k] > args.budget_mv:
            misses.append(region)
        x, y = case.cell_xy[k]
        beside = f"{average[region]:>9.2f}" if average else f"{'-':>9}"
        report.append(f"{region:<8}{len(members[region]):>7}{envelope[k]:>10.2f}{beside}{envelope_cycle[k]:>8}"
                      f"{envelope_time[k]:>8.3f}  {case.cell_name[k]:<60}{f'{x:.1f},{y:.1f}':>16}  {verdict}")
        region_lines.append(f"{region}\t{envelope[k]:.3f}\t{envelope_time[k]:.3f}\t{case.cell_name[k]}\t{x:.1f}\t{y:.1f}"
                            f"\t{envelope_cycle[k]}")
    k = int(np.flatnonzero(ranked)[np.argmax(envelope[ranked])])
    report.append(f"worst cell {case.cell_name[k]} ({case.cell_region[k]}, {case.cell_xy[k][0]:.1f},"
                  f"{case.cell_xy[k][1]:.1f} um): {envelope[k]:.2f} mV in cycle {envelope_cycle[k]} at "
                  f"{envelope_time[k]:.3f} ns")
    report.append(f"cells with signal pins over the budget: {int(((envelope > args.budget_mv) & ranked).sum())} of "
                  f"{int(ranked.sum())}")
    report.append(f"regions over the budget: {', '.join(misses) if misses else 'none'}")
    if args.regions_out:
        Path(args.regions_out).write_text("\n".join(region_lines) + "\n")
    if args.cycles_out:
        Path(args.cycles_out).write_text("\n".join(cycle_lines) + "\n")
    if args.cells_out:
        with open(args.cells_out, "w") as handle:
            handle.write("instance\tregion\tx_um\ty_um\tdroop_mv\tat_ns\tcycle\n")
            for k in np.flatnonzero(ranked):
                handle.write(f"{case.cell_name[k]}\t{case.cell_region[k]}\t{case.cell_xy[k][0]:.2f}\t"
                             f"{case.cell_xy[k][1]:.2f}\t{envelope[k]:.3f}\t{envelope_time[k]:.3f}\t{envelope_cycle[k]}\n")
    return report


def analyse(args):
    sheet, loss, cut = read_resistance(args.resistance)
    cut = {layer: value * args.cut_scale for layer, value in cut.items()}
    capacitance = read_capacitance(args.capacitance)
    sizes = read_sizes(args.lef)
    lanes, spine = read_plan(args.plan)
    power = read_power(args.power)
    timing, clock_periods = read_timing(args.timing)
    energy, access, clocked_cells = read_edge_energy(args.liberty)
    gate_rates = read_activity(args.gates_open) if args.gates_open else None
    layout = Layout(args.layout)
    scale = layout.scale
    grids = {net: Grid(layout, net, sheet, loss, cut, args.step_um,
                       args.cut_strap_um if args.cut_strap_um is not None else None) for net in NETS}
    network = Network(grids, args.boundary, args.group_r, args.group_l)
    supply = args.supply

    # domains and their periods (ns)
    if args.mode == "func":
        core = clock_periods.get("clk_core")
        if core is None:
            fail("the timing table has no clk_core")
        window = core
    else:
        core = clock_periods.get("scan_clk")
        if core is None:
            fail("the timing table has no scan_clk")
        window = core

    def period_of(names):
        known = [clock_periods[name] for name in names if name in clock_periods]
        return min(known) if known else None

    # regions
    boxes = dict(lanes, spine=spine)

    def region_of(x, y):
        for name, box in boxes.items():
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name
        return min(boxes, key=lambda name: max(boxes[name][0] - x, x - boxes[name][2], 0)
                   + max(boxes[name][1] - y, y - boxes[name][3], 0))

    # every clock gate open: a cell clocked less often than its clock in the workload draws
    # a whole cycle's clock charge; a register its type's internal power when clocked in every
    # cycle (the mean of the instances that are), a clock-tree cell its power scaled to the
    # clock's rate
    full_internal = {}
    opened = [0, 0.0, 0]   # cells raised, power added (W), tree cells never clocked (left as they are)
    if gate_rates is not None:
        if args.mode != "func":
            fail("--gates-open is a case of func")
        cell_of = {name: cell for name, cell, *_ in layout.components}
        samples = defaultdict(list)
        for name, entry in timing.items():
            row = power.get(name)
            if entry[0] and row is not None and name in cell_of and cell_of[name] in clocked_cells:
                if gate_rates.get(name, 0.0) >= 0.98 * 2e9 / (period_of(entry[0]) or window):
                    samples[cell_of[name]].append(max(row[0], 0.0))
        full_internal = {cell: sum(values) / len(values) for cell, values in samples.items()}

    def open_gate(name, cell, row):
        entry = timing.get(name)
        if entry is None or not entry[0]:
            return row
        full = 2e9 / (period_of(entry[0]) or window)
        rate = gate_rates.get(name, 0.0)
        if rate >= 0.98 * full:
            return row
        internal, switching, leakage, toggles = row if row is not None else (0.0, 0.0, 0.0, None)
        internal, switching = max(internal, 0.0), max(switching, 0.0)
        before = internal + switching
        if cell in clocked_cells:
            if rate > 0:
                internal *= full / rate
            elif cell in full_internal:
                internal = full_internal[cell]
            else:
                fail(f"{name}: no {cell} is clocked in every cycle, so its clock charge is unknown")
        elif rate > 0:
            internal *= full / rate
            switching *= full / rate
        else:
            opened[2] += 1
            return row
        opened[0] += 1
        opened[1] += internal + switching - before
        return (internal, switching, leakage, toggles)

    # cells: their supply nodes, capacitance and current events
    vdd, vss = grids["VDD"], grids["VSS"]
    row_height = 3780
    cell_vdd, cell_vss, cell_name, cell_region, cell_xy = [], [], [], [], []
    caps = defaultdict(float)
    events = []            # (cell index, start ns, end ns, charge C, shape)
    average = []           # (cell index, average current A)
    memories = []
    missing_timing = []
    no_rail = []
    unknown_size = set()
    dynamic_total = 0.0
    drawn_total = 0.0
    fall_total = 0.0
    decap_total = 0.0
    decap_count = 0
    region_decap = defaultdict(lambda: [0, 0.0, 0.0])   # decap cells, their capacitance, all idle capacitance
    spine_tiles = defaultdict(lambda: [0.0, 0.0])
    for name, cell, x, y, orient in layout.components:
        size = sizes.get(cell)
        if size is None:
            unknown_size.add(cell)
            continue
        width, height = size
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cx, cy = x / scale + width / 2, y / scale + height / 2
        if cell.startswith("RM_IHPSG13"):
            memories.append((name, cell, x / scale, y / scale, x / scale + width, y / scale + height))
            index = None
        else:
            bottom, top = y, y + row_height
            pair = None
            for low, high in ((bottom, top), (top, bottom)):
                a = vdd.rail_node(low, x + int(width * scale / 2))
                b = vss.rail_node(high, x + int(width * scale / 2))
                if a is not None and b is not None:
                    pair = (a, b)
                    break
            if pair is None:
                if name in power or "decap" in cell:
                    no_rail.append(name)
                continue
            index = len(cell_name)
            cell_vdd.append(pair[0])
            cell_vss.append(pair[1])
            cell_name.append(name)
            region = region_of(cx, cy)
            cell_region.append(region)
            cell_xy.append((cx, cy))
        row = power.get(name)
        if gate_rates is not None and index is not None:
            row = open_gate(name, cell, row)
        dynamic = 0.0 if row is None else max(row[0] + row[1], 0.0)
        leakage = 0.0 if row is None else max(row[2], 0.0)
        if index is None:
            continue
        decap = "decap" in cell
        if decap and (args.no_decap or args.no_decap_in == cell_region[index]
                      or args.no_decap_outside not in (None, cell_region[index])):
            continue
        if decap:
            decap_total += capacitance.get(cell, 0.0)
            decap_count += 1
            region_decap[cell_region[index]][0] += 1
            region_decap[cell_region[index]][1] += capacitance.get(cell, 0.0)
        if dynamic <= 0:
            if cell in capacitance:
                caps[index] += capacitance[cell]
                region_decap[cell_region[index]][2] += capacitance[cell]
            if leakage > 0:
                average.append((index, leakage / supply))
            continue
        entry = timing.get(name)
        if entry is None:
            missing_timing.append(name)
            continue
        clocks, clock_rise, clock_fall, clock_slew, out_min, out_max, out_slew, domains = entry
        period = period_of(clocks) or period_of(domains) or window
        if args.mode == "shift":
            period = window
            toggles = row[3]
            if not clocks and toggles is not None and toggles > args.shift_toggles:
                # no glitches: a logic output changes at most as often as the flip-flops do
                dynamic *= args.shift_toggles / toggles
        charge = dynamic * period * 1e-9 / supply
        average.append((index, (dynamic + leakage) / supply))
        dynamic_total += dynamic
        if clocks and clock_rise is not None:
            # the switching charge (the loads) comes with the outputs' rise after the rising
            # clock edge; the internal charge divides between the edges as the Liberty gives it
            slew = clock_slew or 0.0
            start = clock_rise - slew / 2
            end = max((out_max or clock_rise) + (out_slew or 0.0) / 2, start + max(slew, 0.02))
            rise_energy, fall_energy = energy.get(cell, (0.0, 0.0))
            share = fall_energy / (rise_energy + fall_energy) if rise_energy + fall_energy > 0 else 0.0
            internal_charge = max(row[0], 0.0) / max(row[0] + row[1], 1e-30) * charge
            events.append((index, start, end, charge - internal_charge * share, "triangle"))
            drawn_total += charge
            if clock_fall is not None and share > 0:
                fall_start = clock_fall - slew / 2
                events.append((index, fall_start, fall_start + (end - start), internal_charge * share, "triangle"))
                fall_total += internal_charge * share
        elif out_min is not None and out_max is not None:
            slew = out_slew or 0.0
            events.append((index, out_min - slew / 2, max(out_max + slew / 2, out_min + 0.02), charge, "flat"))
            drawn_total += charge
        else:
            events.append((index, 0.0, window, charge, "flat"))
            drawn_total += charge
        if region == "spine":
            tile = (int(cx // TILE_UM), int(cy // TILE_UM))
            spine_tiles[tile][0] += charge
            if name.startswith("u_scorer."):
                spine_tiles[tile][1] += charge
    if unknown_size:
        fail(f"cells without a size in the LEF files: {sorted(unknown_size)[:5]}")
    if no_rail:
        fail(f"{len(no_rail)} cells sit on no VDD and VSS rail pair, such as {no_rail[0]}")
    if len(missing_timing) > 0:
        fail(f"{len(missing_timing)} switching cells are not in the timing table, such as {missing_timing[0]}")
    if not memories:
        fail("no memory in the layout")
    # the scorer: tiles of the spine where the scorer draws most of the charge
    for index, region in enumerate(cell_region):
        if region == "spine":
            cx, cy = cell_xy[index]
            share = spine_tiles.get((int(cx // TILE_UM), int(cy // TILE_UM)))
            if share and share[0] > 0 and share[1] > share[0] / 2:
                cell_region[index] = "scorer"

    # memories: the current enters at their Metal4 supply columns
    memory_nodes = {}
    for net, grid in grids.items():
        for node, x, y in grid.memory_contacts:
            for name, cell, x1, y1, x2, y2 in memories:
                if x1 - 0.5 <= x <= x2 + 0.5 and y1 - 0.5 <= y <= y2 + 0.5:
                    memory_nodes.setdefault(name, {"VDD": [], "VSS": []})[net].append(node)
                    break
    memory_events = []     # (name, vdd nodes, vss nodes, start, end, charge)
    memory_average = []
    for name, cell, *_ in memories:
        nodes = memory_nodes.get(name)
        if not nodes or not nodes["VDD"] or not nodes["VSS"]:
            fail(f"memory {name} has no supply contact in the grid")
        row = power.get(name)
        if row is None:
            fail(f"memory {name} is not in the power table")
        entry = timing.get(name)
        if entry is None or entry[1] is None:
            fail(f"memory {name} has no clock arrival in the timing table")
        clocks, clock_rise, _, clock_slew, _, out_max, out_slew, _ = entry
        period = window if args.mode == "shift" else (period_of(clocks) or window)
        charge = max(row[0] + row[1], 0.0) * period * 1e-9 / supply
        if args.memory_access:
            ports = [energy_pj for (kind, pin), energy_pj in access.items() if kind == cell]
            if not ports:
                fail(f"no access energy for {cell} in the Liberty")
            charge = max(charge, sum(ports) * 1e-12 / supply)
        end = max(out_max or clock_rise, clock_rise + 0.1) + (out_slew or 0.0) / 2
        memory_events.append((name, nodes["VDD"], nodes["VSS"], clock_rise - (clock_slew or 0) / 2, end, charge))
        memory_average.append((nodes, (max(row[0] + row[1], 0.0) + max(row[2], 0.0)) / supply))
        drawn_total += charge

    # matrices
    count = len(cell_name)
    cell_vdd = np.array(cell_vdd)
    cell_vss = np.array(cell_vss)
    pvdd = network.position[network.offset["VDD"] + cell_vdd]
    pvss = network.position[network.offset["VSS"] + cell_vss]
    if (pvdd < 0).any() or (pvss < 0).any():
        fail(f"{int(((pvdd < 0) | (pvss < 0)).sum())} cells sit on a rail node that is a supply pin or reaches "
             "no supply pin")
    cap_index = np.array(list(caps.keys()), dtype=int)
    cap_value = np.array([caps[index] for index in cap_index])
    cap_total = cap_value.sum()
    a, b = pvdd[cap_index], pvss[cap_index]
    size = network.size
    capacitor = sparse.csc_matrix((np.concatenate([cap_value, cap_value, -cap_value, -cap_value]),
                                   (np.concatenate([a, b, a, b]), np.concatenate([a, b, b, a]))), shape=(size, size))
    h = args.time_step_ps * 1e-12
    conductance = network.conductance.tolil() if args.boundary == "chip" else network.conductance
    group_base = network.group_base
    if args.boundary == "chip":
        # each pin group: a resistor and an inductor in series to the supply; by backward Euler
        # the branch is a conductance 1/(R + L/h) with a history current
        branch = 1.0 / (args.group_r + args.group_l / h)
        for group in range(len(network.groups)):
            conductance[group_base + group, group_base + group] += branch
        conductance = conductance.tocsc()
        # the DC branch: the resistor alone
        dc_matrix = network.conductance.tolil()
        for group in range(len(network.groups)):
            dc_matrix[group_base + group, group_base + group] += 1.0 / args.group_r if args.group_r > 0 else 1e6
        dc_matrix = dc_matrix.tocsc()
    else:
        dc_matrix = network.conductance
    step_matrix = (conductance + capacitor / h).tocsc()

    def injection(currents_cell, memory_currents):
        """Right-hand side of a current drawn from VDD to VSS at each cell and memory."""
        rhs = np.zeros(size)
        np.add.at(rhs, pvdd, -currents_cell)
        np.add.at(rhs, pvss, currents_cell)
        for (nodes_vdd, nodes_vss), current in memory_currents:
            pv = network.position[network.offset["VDD"] + np.array(nodes_vdd)]
            ps = network.position[network.offset["VSS"] + np.array(nodes_vss)]
            np.add.at(rhs, pv, -current / len(pv))
            np.add.at(rhs, ps, current / len(ps))
        return rhs

    # static solution at the average current, as a check of the mesh
    mean_cell = np.zeros(count)
    for index, current in average:
        mean_cell[index] += current
    mean_memory = [((nodes["VDD"], nodes["VSS"]), current) for nodes, current in memory_average]
    dc = linalg.spsolve(dc_matrix.tocsc(), injection(mean_cell, mean_memory))
    total_average = mean_cell.sum() + sum(current for _, current in mean_memory)
    dc_vdd = -dc[pvdd]
    dc_vss = dc[pvss]
    dc_group = np.zeros(len(network.groups))
    if args.boundary == "chip":
        dc_group = -dc[group_base:group_base + len(network.groups)] / max(args.group_r, 1e-6)
    else:
        np.add.at(dc_group, np.array([e[1] for e in network.pin_edges], dtype=int),
                  -np.array([e[2] for e in network.pin_edges]) * dc[np.array([e[0] for e in network.pin_edges], dtype=int)])
    mean_memory_pins = sum(current for _, current in mean_memory)

    if args.cycle_charge:
        if args.mode != "func" or args.boundary != "ideal" or args.cycles != 1 or gate_rates is not None:
            fail("traced cycles are solved in func with the pins held and one window")
        if args.trace_cell:
            fail("--trace-cell is a probe of the average case, not of traced cycles")
        header = [f"layout {args.layout}; power {args.power}; timing {args.timing}",
                  f"grid: VDD {len(vdd.layer_of)} nodes and {len(vdd.edges)} resistors, VSS {len(vss.layer_of)} nodes and "
                  f"{len(vss.edges)} resistors; {len(network.groups)} pin groups",
                  f"cells {count}; capacitance {cap_total * 1e9:.3f} nF, of it decap {decap_count} cells "
                  f"{decap_total * 1e9:.3f} nF{decap_note(args)}",
                  f"static solution at the average current: VDD worst {dc_vdd.max() * 1e3:.3f} mV, VSS worst "
                  f"{dc_vss.max() * 1e3:.3f} mV; average current {total_average * 1e3:.2f} mA"]
        return solve_cycles(args, SimpleNamespace(
            header=header, window=window, h=h, timing=timing, cell_name=cell_name, cell_region=cell_region,
            cell_xy=cell_xy, count=count, pvdd=pvdd, pvss=pvss, size=size, capacitor=capacitor,
            step_matrix=step_matrix, mean_cell=mean_cell, mean_memory=mean_memory, memory_events=memory_events,
            network=network, supply=supply))

    # currents over the cycle
    steps = int(math.ceil(window * 1e-9 / h))
    # events outside the window (latency past the next edge) fold into it
    times = (np.arange(steps) + 0.5) * h * 1e9
    event_cell = np.array([event[0] for event in events], dtype=int)
    event_start = np.array([event[1] for event in events]) % window
    event_end = event_start + np.array([max(event[2] - event[1], args.time_step_ps * 1e-3) for event in events])
    event_charge = np.array([event[3] for event in events])
    event_flat = np.array([event[4] == "flat" for event in events])
    # the current of each event in each step, as the charge that falls in the step
    order = np.argsort(event_start)
    event_cell, event_start, event_end = event_cell[order], event_start[order], event_end[order]
    event_charge, event_flat = event_charge[order], event_flat[order]

    def charge_in(start, end, flat, lo, hi):
        """Share of an event's charge between lo and hi (ns): flat or triangular in time."""
        duration = end - start
        if flat:
            return max(0.0, min(hi, end) - max(lo, start)) / duration

        def cumulative(t):
            u = min(max((t - start) / duration, 0.0), 1.0)
            return 2 * u * u if u <= 0.5 else 1 - 2 * (1 - u) * (1 - u)
        return cumulative(hi) - cumulative(lo)

    step_ns = h * 1e9
    per_step = defaultdict(list)
    for k in range(len(event_cell)):
        start, end = event_start[k], event_end[k]
        first = int(start // step_ns)
        last = int(end // step_ns)
        for s in range(first, last + 1):
            lo, hi = s * step_ns, (s + 1) * step_ns
            share = charge_in(start, end, event_flat[k], lo, hi)
            if share > 0:
                per_step[s % steps].append((event_cell[k], share * event_charge[k]))
    memory_steps = defaultdict(list)
    for name, nodes_vdd, nodes_vss, start, end, charge in memory_events:
        start = start % window
        end = start + max(end - start, step_ns)
        for s in range(int(start // step_ns), int(end // step_ns) + 1):
            share = charge_in(start, end, False, s * step_ns, (s + 1) * step_ns)
            if share > 0:
                memory_steps[s % steps].append(((nodes_vdd, nodes_vss), share * charge))
    drawn_cells = event_charge.sum()

    # stepping, as a deviation from the static solution: the current less its average
    factor = linalg.splu(step_matrix, permc_spec="COLAMD")
    state = np.zeros(size)
    worst = np.zeros(count)
    worst_time = np.zeros(count)
    group_current = np.zeros((steps, len(network.groups)))
    inductor = np.zeros(len(network.groups))
    edge_node = np.array([edge[0] for edge in network.pin_edges], dtype=int)
    edge_group = np.array([edge[1] for edge in network.pin_edges], dtype=int)
    edge_conductance = np.array([edge[2] for edge in network.pin_edges])
    block_current = np.zeros(steps)
    total_steps = steps * args.cycles
    net_sign = np.array([1.0 if net == "VDD" else -1.0 for net, _ in network.groups])
    trace_index = None
    if args.trace_cell:
        if args.trace_cell not in cell_name:
            fail(f"--trace-cell {args.trace_cell}: no such cell on the rails")
        trace_index = cell_name.index(args.trace_cell)
    trace = []
    for step in range(total_steps):
        s = step % steps
        currents = np.zeros(count)
        for index, charge in per_step.get(s, ()):
            currents[index] += charge / h
        currents -= mean_cell
        memory_now = [(nodes, charge / h) for nodes, charge in memory_steps.get(s, ())]
        memory_now += [(nodes, -current) for nodes, current in mean_memory]
        rhs = injection(currents, memory_now) + capacitor.dot(state) / h
        if args.boundary == "chip":
            # the branch's history current leaves the group node
            rhs[group_base:group_base + len(network.groups)] -= (args.group_l / h) * inductor / (
                args.group_r + args.group_l / h)
        state = factor.solve(rhs)
        droop = -(state[pvdd] - state[pvss])
        if trace_index is not None:
            trace.append(f"{step // steps + 1}\t{(step + 0.5) * step_ns:.4f}\t{droop[trace_index] * 1e3:.5f}")
        better = droop > worst
        worst[better] = droop[better]
        worst_time[better] = (step + 0.5) * step_ns
        if args.boundary == "chip":
            # the branch current from each pin group into the supply
            voltages = state[group_base:group_base + len(network.groups)]
            inductor = (voltages + (args.group_l / h) * inductor) / (args.group_r + args.group_l / h)
            group_current[s] = -inductor
        else:
            flow = -edge_conductance * state[edge_node]
            np.add.at(group_current[s], edge_group, flow)
        block_current[s] = group_current[s][net_sign > 0].sum()

    if trace_index is not None:
        Path(args.trace_out).write_text(f"# droop of {args.trace_cell}, {args.name}; written by scripts/dynamic_drop.py\n"
                                        "window\ttime_ns\tdroop_mv\n" + "\n".join(trace) + "\n")
    # results
    worst_mv = worst * 1e3
    report = [f"dynamic drop, {args.name}",
              "written by scripts/dynamic_drop.py",
              f"layout {args.layout}; power {args.power}; timing {args.timing}",
              f"mode {args.mode}; window {window:.3f} ns from the edge at which every clock rises"
              f"{f', {args.cycles} windows in a row' if args.cycles > 1 else ''}; time step "
              f"{args.time_step_ps:g} ps; rail node step {args.step_um:g} um; supply {supply} V; "
              f"budget {args.budget_mv:g} mV",
              f"supply boundary: {'TopMetal1 pin shapes held at the supply' if args.boundary == 'ideal' else f'each TopMetal1 strap joined to the supply by {args.group_r:g} ohm and {args.group_l * 1e9:g} nH'}"
              + (f"; TopMetal1 strap at x {grids['VDD'].cut_strap:.1f} (VDD) and {grids['VSS'].cut_strap:.1f} (VSS) removed"
                 if args.cut_strap_um is not None else ""),
              f"grid: VDD {len(vdd.layer_of)} nodes and {len(vdd.edges)} resistors, VSS {len(vss.layer_of)} nodes and "
              f"{len(vss.edges)} resistors; nodes that reach no pin, left out: VDD {network.dead['VDD']}, VSS "
              f"{network.dead['VSS']}; {len(network.groups)} pin groups; memory contacts "
              f"{sum(len(n['VDD']) + len(n['VSS']) for n in memory_nodes.values())}",
              f"cells {count}; capacitance {cap_total * 1e9:.3f} nF, of it decap {decap_count} cells "
              f"{decap_total * 1e9:.3f} nF{decap_note(args)}; the memories' own "
              f"supply capacitance is not in their Liberty and is left out",
              f"charge in the window: cells {drawn_cells * 1e12:.1f} pC ({fall_total * 1e12:.1f} pC of it at the falling clock "
              f"edge), memories "
              f"{sum(event[5] for event in memory_events) * 1e12:.1f} pC"
              f"{' (every memory accessed)' if args.memory_access else ''}; average current "
              f"{total_average * 1e3:.2f} mA",
              ""]
    if gate_rates is not None:
        report.insert(-1, f"every clock gate open: {opened[0]} cells clocked less than every cycle in the workload "
                          f"raised to a whole cycle's clock charge, +{opened[1] * 1e3:.2f} mW; {opened[2]} tree cells "
                          f"never clocked in the workload left as they are")
    # mesh check: the static solution beside sign-off's
    report.append(f"static solution at the average current: VDD worst {dc_vdd.max() * 1e3:.3f} mV, mean "
                  f"{dc_vdd.mean() * 1e3:.4f} mV; VSS worst {dc_vss.max() * 1e3:.3f} mV, mean {dc_vss.mean() * 1e3:.4f} mV")
    if args.static_report:
        figures = []
        for path in args.static_report:
            text = Path(path).read_text() if Path(path).is_file() else fail(f"{path}: no such file")
            worst_line = re.search(r"Worstcase IR drop:\s*([\d.eE+-]+)", text)
            mean_line = re.search(r"Average IR drop\s*:\s*([\d.eE+-]+)", text)
            if not worst_line or not mean_line:
                fail(f"{path}: no worst or average IR drop")
            figures.append((float(worst_line.group(1)) * 1e3, float(mean_line.group(1)) * 1e3))
        report.append(f"sign-off's static drop: VDD worst {figures[0][0]:.3f} mV, mean {figures[0][1]:.4f} mV; "
                      f"VSS worst {figures[1][0]:.3f} mV, mean {figures[1][1]:.4f} mV")
    report.append("")
    report.append(f"{'region':<8}{'cells':>7}{'worst mV':>10}{'at ns':>8}  {'worst cell':<60}{'x,y um':>16}  verdict")
    misses = []
    region_lines = []
    # the figures of record are those of the cells with signal pins; fill, decap and antenna
    # cells sit on the same rails and show in the map
    ranked = np.array([name in timing for name in cell_name])
    regions_array = np.array(cell_region)
    for region in REGION_ORDER:
        members = np.flatnonzero((regions_array == region) & ranked)
        if len(members) == 0:
            fail(f"region {region} has no cell")
        k = members[np.argmax(worst_mv[members])]
        verdict = "within budget" if worst_mv[k] <= args.budget_mv else "over budget"
        if worst_mv[k] > args.budget_mv:
            misses.append(region)
        x, y = cell_xy[k]
        report.append(f"{region:<8}{len(members):>7}{worst_mv[k]:>10.2f}{worst_time[k]:>8.3f}  {cell_name[k]:<60}"
                      f"{f'{x:.1f},{y:.1f}':>16}  {verdict}")
        region_lines.append(f"{region}\t{worst_mv[k]:.3f}\t{worst_time[k]:.3f}\t{cell_name[k]}\t{x:.1f}\t{y:.1f}")
    k = int(np.flatnonzero(ranked)[np.argmax(worst_mv[ranked])])
    report.append(f"worst cell {cell_name[k]} ({cell_region[k]}, {cell_xy[k][0]:.1f},{cell_xy[k][1]:.1f} um): "
                  f"{worst_mv[k]:.2f} mV at {worst_time[k]:.3f} ns")
    over = int(((worst_mv > args.budget_mv) & ranked).sum())
    report.append(f"cells with signal pins over the budget: {over} of {int(ranked.sum())}")
    if args.cells_out:
        with open(args.cells_out, "w") as handle:
            handle.write("instance\tregion\tx_um\ty_um\tdroop_mv\tat_ns\n")
            for k in np.flatnonzero(ranked):
                handle.write(f"{cell_name[k]}\t{cell_region[k]}\t{cell_xy[k][0]:.2f}\t{cell_xy[k][1]:.2f}\t"
                             f"{worst_mv[k]:.3f}\t{worst_time[k]:.3f}\n")
    report.append(f"regions over the budget: {', '.join(misses) if misses else 'none'}")
    peak = int(np.argmax(block_current))
    report.append(f"block current at the VDD pins: peak {(block_current[peak] + total_average) * 1e3:.1f} mA at "
                  f"{(peak + 0.5) * step_ns:.3f} ns, average {total_average * 1e3:.2f} mA")
    if args.regions_out:
        Path(args.regions_out).write_text("\n".join(region_lines) + "\n")
    if args.capacitance_out:
        with open(args.capacitance_out, "w") as handle:
            handle.write("region\tdecap_cells\tdecap_nf\tidle_nf\n")
            for region in REGION_ORDER:
                cells, decap_farad, idle_farad = region_decap[region]
                handle.write(f"{region}\t{cells}\t{decap_farad * 1e9:.4f}\t{idle_farad * 1e9:.4f}\n")
    if args.current:
        with open(args.current, "w") as handle:
            handle.write(f"# block current at its supply pins, {args.name}; written by scripts/dynamic_drop.py\n")
            handle.write("# time in ns from the edge at which every clock rises; current in mA into each pin group "
                         "(VDD: drawn from the supply, VSS: returned to it), the average included\n")
            groups = [f"{net}@{x / scale:.2f}" for net, x in network.groups]
            handle.write("time_ns,VDD_total_mA,VSS_total_mA," + ",".join(groups) + "\n")
            shares = {}
            for net in NETS:
                members = [g for g, (n, _) in enumerate(network.groups) if n == net]
                shares[net] = members
            for s in range(steps):
                values = (group_current[s] + dc_group) * net_sign
                handle.write(f"{(s + 0.5) * step_ns:.3f},{values[shares['VDD']].sum() * 1e3:.3f},"
                             f"{values[shares['VSS']].sum() * 1e3:.3f},"
                             + ",".join(f"{value * 1e3:.4f}" for value in values) + "\n")
    if args.map:
        pixel = 5.0
        width = int(layout.die[2] / scale / pixel) + 1
        height = int(layout.die[3] / scale / pixel) + 1
        tile = np.zeros((height, width))
        for k in range(count):
            x, y = cell_xy[k]
            column, row = int(x / pixel), int(y / pixel)
            tile[row, column] = max(tile[row, column], worst_mv[k])
        top = max(args.budget_mv * 2, float(worst_mv.max()))
        image = np.zeros((height, width, 3))
        image[:] = 235
        for row in range(height):
            for column in range(width):
                if tile[row, column] > 0:
                    image[row, column] = colour(tile[row, column] / top)
        for name, cell, x1, y1, x2, y2 in memories:
            image[int(y1 / pixel):int(y2 / pixel), int(x1 / pixel):int(x2 / pixel)] = (120, 140, 170)
        png(args.map, image[::-1])
        report.append(f"map {args.map}: worst droop a {pixel:g} um pixel, white 0 to dark red {top:.0f} mV; "
                      "memories blue-grey")
    return report


if __name__ == "__main__":
    sys.exit(main())
