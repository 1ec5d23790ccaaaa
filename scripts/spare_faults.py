#!/usr/bin/env python3
"""Bad copies of a routed layout and its spare list for the spare check: a cluster moved out of its lane, a loaded
spare output, and a spare listed with the wrong use."""

import argparse
import re
import shutil
import sys
from pathlib import Path

CLUSTER = "spare_lane0_1_1_"
SPARE_OUTPUT = ("spare_lane0_1_1_nand2_0", "Y")
SHIFT_UM = 700
PLACED = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")
LIST_ROW = "%-36s %-16s %10s %10s %-6s %-7s %-10s %s"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    folder = Path(args.output)
    folder.mkdir(parents=True, exist_ok=True)
    lines = Path(args.layout).read_text().splitlines(keepends=True)
    scale = next(int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS"))

    # a whole cluster moved east, into lane 1
    moved = []
    count = 0
    for line in lines:
        if line.lstrip().startswith(f"- {CLUSTER}"):
            line, done = PLACED.subn(lambda match: f"{match[1]}{int(match[2]) + SHIFT_UM * scale} {match[3]}{match[4]}",
                                     line)
            count += done
        moved.append(line)
    if count == 0:
        print(f"spare faults: ERROR: no component of {CLUSTER} in {args.layout}", file=sys.stderr)
        return 1
    (folder / "moved.def").write_text("".join(moved))

    # one spare output put on the first signal net that is no tie net
    loaded = []
    in_nets = False
    done = False
    for line in lines:
        if line.startswith("NETS "):
            in_nets = True
        elif in_nets and not done and line.lstrip().startswith("- ") and "spare_" not in line and "( " in line:
            signal = line.split()[1]
            line = line.replace(f"- {signal} ", f"- {signal} ( {SPARE_OUTPUT[0]} {SPARE_OUTPUT[1]} ) ", 1)
            done = True
        loaded.append(line)
    if not done:
        print(f"spare faults: ERROR: no signal net found in {args.layout}", file=sys.stderr)
        return 1
    (folder / "loaded.def").write_text("".join(loaded))

    for fault in ("moved", "loaded"):
        shutil.copyfile(args.list, folder / f"{fault}.txt")

    # the first used spare listed as free, as a list of release 1.2 would have it, or where
    # no spare is used, the spare above listed as driving that signal net; dont_touch follows
    # the false use, so only the layout's connections can show the fault
    rows = Path(args.list).read_text().splitlines(keepends=True)
    spares = [index for index, row in enumerate(rows)
              if row.split() and not row.startswith("#") and row.split()[0] != "instance"]
    if any(len(rows[index].split()) != 8 for index in spares):
        print(f"spare faults: ERROR: {args.list} has rows without a use column", file=sys.stderr)
        return 1
    used = [index for index in spares if rows[index].split()[7] not in ("free", "tie")]
    if used:
        index, use, dont_touch = used[0], "free", "yes"
    else:
        index = next((index for index in spares if rows[index].split()[0] == SPARE_OUTPUT[0]), None)
        use, dont_touch = signal.replace("\\", ""), "no"
    if index is None:
        print(f"spare faults: ERROR: neither a used spare nor {SPARE_OUTPUT[0]} in {args.list}", file=sys.stderr)
        return 1
    words = rows[index].split()
    listed_as = f"{words[0]}, which drives {words[7]}, listed as free" if used else f"{words[0]} listed as driving {use}"
    words[6:8] = [dont_touch, use]
    rows[index] = LIST_ROW % tuple(words) + "\n"
    (folder / "listed.txt").write_text("".join(rows))
    shutil.copyfile(args.layout, folder / "listed.def")

    print(f"spare faults: {count} cells of {CLUSTER} moved {SHIFT_UM} um east; "
          f"{SPARE_OUTPUT[0]}/{SPARE_OUTPUT[1]} put on a signal net; {listed_as}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
