#!/usr/bin/env python3
"""Bad copies of a routed layout for the spare check: a cluster moved out of its lane, and a loaded spare output."""

import argparse
import re
import shutil
import sys
from pathlib import Path

CLUSTER = "spare_lane0_1_1_"
SPARE_OUTPUT = ("spare_lane0_1_1_nand2_0", "Y")
SHIFT_UM = 700
PLACED = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")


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
            name = line.split()[1]
            line = line.replace(f"- {name} ", f"- {name} ( {SPARE_OUTPUT[0]} {SPARE_OUTPUT[1]} ) ", 1)
            done = True
        loaded.append(line)
    if not done:
        print(f"spare faults: ERROR: no signal net found in {args.layout}", file=sys.stderr)
        return 1
    (folder / "loaded.def").write_text("".join(loaded))

    for fault in ("moved", "loaded"):
        shutil.copyfile(args.list, folder / f"{fault}.txt")
    print(f"spare faults: {count} cells of {CLUSTER} moved {SHIFT_UM} um east; "
          f"{SPARE_OUTPUT[0]}/{SPARE_OUTPUT[1]} put on a signal net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
