#!/usr/bin/env python3
"""Draw a placed or routed DEF as a PNG, each cell coloured by the unit it belongs to."""

import argparse
import re
import struct
import zlib

import numpy as np

UNIT_COLOURS = [
    (r"^spare_", (0, 0, 0)),
    (r"^decap_", (236, 226, 196)),
    (r"^g_lane\[(\d)\]", None),
    (r"^u_sequencer", (230, 160, 40)),
    (r"^u_ingest", (60, 170, 220)),
    (r"^u_scorer", (200, 60, 60)),
    (r"^u_handover", (150, 90, 200)),
    (r"^u_regs", (120, 200, 120)),
    (r"^u_clocks|^clkbuf|^cts", (250, 250, 250)),
]
LANE_COLOURS = [(70, 110, 200), (90, 150, 90), (170, 120, 60), (140, 80, 150),
                (60, 150, 160), (160, 160, 70), (180, 90, 100), (100, 100, 170)]
MACRO_COLOUR = (60, 60, 60)
OTHER_COLOUR = (170, 170, 170)
BACKGROUND = (255, 255, 255)
CORE_EDGE = (0, 0, 0)
MARK_COLOUR = (230, 0, 0)
MARK_SIZE = 9


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    cells = []
    in_components = False
    pending = ""
    for line in open(path, errors="replace"):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            pending += line
            if ";" not in line:
                continue
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending, re.S)
            pending = ""
            if match:
                name, master, x, y, orient = match.groups()
                cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return die, cells


def colour_of(name, master, sizes):
    if master.startswith("RM_IHPSG13"):
        return MACRO_COLOUR
    for pattern, colour in UNIT_COLOURS:
        match = re.match(pattern, name)
        if match:
            return colour if colour else LANE_COLOURS[int(match.group(1)) % len(LANE_COLOURS)]
    return OTHER_COLOUR


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--mark", help="file with one instance name a line, drawn as red squares on top")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, cells = read_def(args.def_file)
    if die is None or not cells:
        raise SystemExit(f"{args.def_file}: no die area or no placed components")
    scale = args.width / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    image = np.full((height, args.width, 3), BACKGROUND, dtype=np.uint8)

    # macros last, so that their outline stays visible over any halo cells
    ordered = sorted(cells, key=lambda cell: cell[1].startswith("RM_IHPSG13"))
    missing = set()
    for name, master, x, y, orient in ordered:
        if master.startswith("sg13g2_fill"):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, depth = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        left = int((x - die[0]) * scale)
        right = max(left + 1, int((x + width - die[0]) * scale))
        top = height - int((y + depth - die[1]) * scale)
        bottom = max(top + 1, height - int((y - die[1]) * scale))
        image[max(top, 0):bottom, max(left, 0):right] = colour_of(name, master, sizes)
    if missing:
        raise SystemExit(f"no LEF size for {sorted(missing)[:5]}")

    # marked cells, as squares large enough to see at this scale
    if args.mark:
        wanted = {line.strip().replace("\\", "") for line in open(args.mark) if line.strip()}
        places = {name: (x, y) for name, _, x, y, _ in cells}
        absent = sorted(wanted - set(places))
        if absent:
            raise SystemExit(f"{args.mark}: not in the layout: {absent[:5]}")
        half = MARK_SIZE // 2
        for name in wanted:
            x, y = places[name]
            column = int((x - die[0]) * scale)
            row = height - int((y - die[1]) * scale)
            image[max(row - half, 0):row + half + 1, max(column - half, 0):column + half + 1] = MARK_COLOUR

    image[0, :] = image[-1, :] = CORE_EDGE
    image[:, 0] = image[:, -1] = CORE_EDGE
    write_png(args.output, image)


if __name__ == "__main__":
    main()
