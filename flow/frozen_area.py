#!/usr/bin/env python3
"""Placed area of the frozen design, read from the placement report of make place."""

import argparse
import re
import sys
from pathlib import Path

STAGE = "3_5_place_dp"


def placed_area(report_text, stage=STAGE):
    """Design area in um2 (cells and memories) of one stage of the placement report."""
    blocks = re.split(r"^report (\S+)$", report_text, flags=re.M)
    found = dict(zip(blocks[1::2], blocks[2::2]))
    if stage not in found:
        raise ValueError(f"the placement report has no section for {stage}")
    match = re.search(r"^Design area (\d+(?:\.\d+)?) um\^2", found[stage], flags=re.M)
    if not match:
        raise ValueError(f"the {stage} section of the placement report has no design area line")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="placement report (build/flow/place_timing.txt)")
    parser.add_argument("--source", required=True, help="what made the placement, for the file's header")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    try:
        area = placed_area(Path(arguments.report).read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"frozen_area: {error}")
    Path(arguments.output).write_text(
        f"# written by flow/frozen_area.py (make frozen-area) from the detailed placement of {arguments.source}\n"
        f"# design area of {STAGE}: standard cells and memories, before the clock tree\n"
        f"placed_area_um2 = {area:.0f}\n"
    )
    print(f"placed area {area:.0f} um2")


if __name__ == "__main__":
    main()
