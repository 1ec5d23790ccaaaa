#!/usr/bin/env python3
"""Timing, routing and run figures of each flow stage, from the stage reports and the flow's logs."""

import argparse
import re
import sys
from pathlib import Path

STAGE_LOGS = {
    "4_1_cts": ["4_1_cts"],
    "5_1_grt": ["5_1_grt"],
    "6_final": ["5_2_route", "5_3_fillcell", "5_4_eco", "5_5_eco_func", "6_1_fill", "6_report"],
}


class SummaryError(Exception):
    pass


def slack(text, check, corner, path):
    found = re.search(rf"^{check} {corner} all\s+wns (\S+) ns, tns (\S+) ns$", text, re.MULTILINE)
    if not found:
        raise SummaryError(f"{path}: no {check} line at {corner}")
    return float(found.group(1)), float(found.group(2))


def unrouted(text, path):
    found = re.search(r"^unrouted nets (\d+)$", text, re.MULTILINE)
    if not found:
        raise SummaryError(f"{path}: no count of unrouted nets")
    return int(found.group(1))


def run_figures(logs, names):
    seconds = 0.0
    memory = 0
    for name in names:
        path = logs / f"{name}.log"
        if not path.exists():
            raise SummaryError(f"{path} is missing")
        found = re.findall(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec.*Peak memory: (\d+)KB", path.read_text())
        if not found:
            raise SummaryError(f"{path}: no elapsed time")
        hours, minutes, secs, peak = found[-1]
        seconds += int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)
        memory = max(memory, int(peak))
    return seconds, memory / 1024


def overflow(logs):
    """Overflow handed to the detailed route: the last whole global route's, or what an
    incremental route after it left, if more."""
    path = logs / "5_1_grt.log"
    text = path.read_text()
    tables = list(re.finditer(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s+\d+ /\s+(\d+)$", text, re.MULTILINE))
    if not tables:
        raise SummaryError(f"{path}: no congestion table")
    last = tables[-1]
    left = re.findall(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks", text[last.end():])
    return max([int(last.group(1))] + [int(tracks) for tracks in left[-1:]])


def route_figures(logs):
    """Router violations and antenna nets, the worst of the detailed route and the two hold repairs' routes."""
    violations = []
    antennas = []
    for name in ("5_2_route", "5_4_eco", "5_5_eco_func"):
        path = logs / f"{name}.log"
        if not path.exists():
            raise SummaryError(f"{path} is missing")
        text = path.read_text()
        found_violations = re.findall(r"Number of violations = (\d+)", text)
        found_antennas = re.findall(r"Found (\d+) net violations", text)
        if not found_violations or not found_antennas:
            raise SummaryError(f"{path}: no violation or antenna count")
        violations.append(int(found_violations[-1]))
        antennas.append(int(found_antennas[-1]))
    return max(violations), max(antennas)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reports", required=True, type=Path, help="folder of the stage reports")
    parser.add_argument("--logs", required=True, type=Path, help="folder of the flow's logs")
    parser.add_argument("--stages", nargs="+", required=True)
    parser.add_argument("--shift", help="stage whose shift-mode reports are read as well")
    parser.add_argument("-o", "--output", type=Path)
    arguments = parser.parse_args()

    lines = [f"{'stage':<9} {'setup slow':>17} {'hold slow':>17} {'hold fast':>17} "
             f"{'overflow':>8} {'drc':>5} {'antennas':>8} {'unrouted':>8} {'time s':>7} {'peak MB':>8}"]
    failed = False
    for stage in arguments.stages:
        try:
            slow = (arguments.reports / f"{stage}_slow.log").read_text()
            fast = (arguments.reports / f"{stage}_fast.log").read_text()
            setup = slack(slow, "setup", "slow", f"{stage}_slow.log")
            hold_slow = slack(slow, "hold", "slow", f"{stage}_slow.log")
            hold_fast = slack(fast, "hold", "fast", f"{stage}_fast.log")
            seconds, memory = run_figures(arguments.logs, STAGE_LOGS.get(stage, [stage]))
            grt = str(overflow(arguments.logs)) if stage == "5_1_grt" else "-"
            drc, antennas = (str(value) for value in route_figures(arguments.logs)) if stage == "6_final" else ("-", "-")
            open_nets = str(unrouted(slow, f"{stage}_slow.log")) if stage == "6_final" else "-"
        except (OSError, SummaryError) as error:
            lines.append(f"{stage:<9} FAIL {error}")
            failed = True
            continue
        cells = [f"{wns:+.3f}/{tns:.2f}" for wns, tns in (setup, hold_slow, hold_fast)]
        lines.append(f"{stage:<9} {cells[0]:>17} {cells[1]:>17} {cells[2]:>17} "
                     f"{grt:>8} {drc:>5} {antennas:>8} {open_nets:>8} {seconds:>7.0f} {memory:>8.0f}")
    if arguments.shift:
        try:
            slow = (arguments.reports / f"{arguments.shift}_shift_slow.log").read_text()
            fast = (arguments.reports / f"{arguments.shift}_shift_fast.log").read_text()
            cells = [f"{wns:+.3f}/{tns:.2f}" for wns, tns in (
                slack(slow, "setup", "slow", "shift_slow.log"), slack(slow, "hold", "slow", "shift_slow.log"),
                slack(fast, "hold", "fast", "shift_fast.log"))]
            lines.append(f"{'shift':<9} {cells[0]:>17} {cells[1]:>17} {cells[2]:>17}")
        except (OSError, SummaryError) as error:
            lines.append(f"{'shift':<9} FAIL {error}")
            failed = True
    lines.append("")
    lines.append("Slacks are WNS/TNS in ns, func mode unless the row says shift, one corner a session.")
    lines.append("Overflow is what the global route hands to the detailed route: the last whole route's, or")
    lines.append("what a later incremental route of the repairs left, if more. Drc counts the router's violations,")
    lines.append("antennas the nets that check_antennas found after detailed routing and after each hold repair")
    lines.append("(shift, then func), the worst of the three, and unrouted the signal nets of two pins or more")
    lines.append("without a wire.")
    lines.append("Time and memory are those of the stage's steps in the logs.")
    text = "\n".join(lines) + "\n"
    if arguments.output:
        arguments.output.write_text(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
