#!/usr/bin/env python3
"""Each region's charge in every clk_core cycle of a gate-level trace of mulloway_acq, held
against sign-off's power table, and the worst cycles for the dynamic drop analysis."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import power_report  # noqa: E402
from cycle_trace import LANE, REGION_ORDER, read_tsv, relative  # noqa: E402
from power_report import InputError  # noqa: E402

TOLERANCE = 0.05


def read_cycles(path):
    header, rows = read_tsv(path, ["cycle", "start_ns"] + REGION_ORDER + ["block", "falling"])
    labels = header[len(REGION_ORDER) + 4:]
    cycles = []
    try:
        for row in rows:
            cycles.append((int(row[0]), float(row[1]), [float(value) for value in row[2:2 + len(REGION_ORDER) + 2]],
                           [int(value) for value in row[len(REGION_ORDER) + 4:]]))
    except ValueError:
        raise InputError(f"{path}: a cycle line not understood") from None
    if not cycles or [cycle[0] for cycle in cycles] != list(range(len(cycles))):
        raise InputError(f"{path}: the cycles are not numbered from 0 without a gap")
    return labels, cycles


def read_summary(path):
    if not Path(path).is_file():
        raise InputError(f"{path}: no such file")
    text = Path(path).read_text()
    if not re.search(r"^complete$", text, re.M):
        raise InputError(f"{path}: the trace did not run to the end of the testbench")
    figures = {}
    for key, pattern in (("first", r"^first edge ([\d.]+) ns$"), ("end", r"^end ([\d.]+) ns$"),
                         ("cycles", r"^cycles (\d+)$"), ("transitions", r"^transitions (\d+)$")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise InputError(f"{path}: no '{key}' line")
        figures[key] = float(match.group(1))
    return figures


def read_worst(path):
    _, rows = read_tsv(path, ["cycle", "instance", "main_fc", "falling_fc"])
    worst = defaultdict(dict)
    try:
        for row in rows:
            worst[int(row[0])][row[1]] = (float(row[2]), float(row[3]))
    except ValueError:
        raise InputError(f"{path}: a line not understood") from None
    return worst


def read_trace_log(path):
    if not Path(path).is_file():
        raise InputError(f"{path}: no such file")
    text = Path(path).read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        raise InputError(f"{path}: the testbench run did not pass")
    window = re.search(r"^trace window: batches (\d+) to (\d+) from ([\d.]+) ns to ([\d.]+) ns$", text, re.M)
    return window.groups() if window else None


def bank_of(name):
    name = name.split("|", 1)[0]
    match = power_report.FLOP_NAME.fullmatch(name)
    base = match.group(1) if match else name
    return LANE.sub("g_lane[*].", base, count=1)


def compare_power(args, trace, power, cell_rows, memories, span_ns, lines):
    """The trace's average against the power table, by region, cells and memories apart, and
    each traced output's transitions against the activity's rate."""
    table_watts = defaultdict(lambda: [0.0, 0.0])
    trace_watts = defaultdict(lambda: [0.0, 0.0])
    memory_watts = {}
    regions = {}
    for name, group, main, falling in cell_rows:
        regions[name] = group
        watts = (float(main) + float(falling)) * 1e-12 * args.supply / (span_ns * 1e-9)
        trace_watts[group][name in memories] += watts
        if name in memories:
            memory_watts[name] = [max(power[name][1], 0.0) + max(power[name][2], 0.0), watts]
    for name, row in power.items():
        if name in regions:
            table_watts[regions[name]][name in memories] += max(row[1], 0.0) + max(row[2], 0.0)
        elif row[1] + row[2] > 1e-9:
            raise InputError(f"{name} draws {(row[1] + row[2]) * 1e6:.2f} uW in the power table and is in no region "
                             "of the trace")
    lines += ["Average over the trace against the power table (internal and switching power, mW; leakage left out). The",
             "cells must agree within 5% in every region. A memory draws its Liberty's clock-pin energy for the state of",
             "its enables at each rising clock edge in the trace, where the power table weighs each state by the",
             "product of the enables' average probabilities.",
             f"{'region':<10}{'cells':>10}{'traced':>10}{'difference':>12}{'memories':>10}{'traced':>10}{'all':>10}"
             f"{'traced':>10}{'difference':>12}  verdict"]
    misses = []
    for region in REGION_ORDER + ["block"]:
        if region == "block":
            table = [sum(values[kind] for values in table_watts.values()) for kind in (0, 1)]
            traced = [sum(values[kind] for values in trace_watts.values()) for kind in (0, 1)]
        else:
            table, traced = table_watts[region], trace_watts[region]
        if table[0] <= 0:
            raise InputError(f"region {region} draws nothing in the power table")
        difference = (traced[0] - table[0]) / table[0]
        whole_difference = (sum(traced) - sum(table)) / sum(table)
        verdict = "within 5%" if abs(difference) <= TOLERANCE else "DIFFERS"
        if abs(difference) > TOLERANCE:
            misses.append(region)
        lines.append(f"{region:<10}{table[0] * 1e3:>10.3f}{traced[0] * 1e3:>10.3f}{difference * 100:>11.2f}%"
                     f"{table[1] * 1e3:>10.3f}{traced[1] * 1e3:>10.3f}{sum(table) * 1e3:>10.3f}{sum(traced) * 1e3:>10.3f}"
                     f"{whole_difference * 100:>11.2f}%  {verdict}")
    lines.append("memories (mW): " + ", ".join(
        f"{name.replace('.u_macro', '')} {figures[0] * 1e3:.3f} in the power table and {figures[1] * 1e3:.3f} traced"
        for name, figures in sorted(memory_watts.items())))

    # each traced output's transitions against the activity's rate over the same span
    _, rate_rows = read_tsv(args.rates, ["instance", "output", "pin", "rate"])
    _, pin_rows = read_tsv(trace / "pins.tsv", ["instance", "output", "transitions"])
    counted = {(row[0], row[1]): int(row[2]) for row in pin_rows}
    expected_total = traced_total = close = 0
    for instance, output, _, rate in rate_rows:
        if (instance, output) not in counted:
            raise InputError(f"{trace / 'pins.tsv'}: no count for output {output} of {instance}")
        expected = float(rate) * span_ns * 1e-9
        expected_total += expected
        traced_total += counted[(instance, output)]
        close += abs(counted[(instance, output)] - expected) <= max(2.0, 0.01 * expected)
    lines.append(f"transitions of the {len(rate_rows)} traced outputs: {traced_total} against {expected_total:.0f} at the "
                 f"activity's rates ({(traced_total - expected_total) / expected_total * 100:+.3f}%); "
                 f"{close} outputs within 1% or two transitions")

    return misses


def rank(args):
    trace = Path(args.trace)
    summary = read_summary(trace / "summary.txt")
    labels, cycles = read_cycles(trace / "cycles.tsv")
    window = read_trace_log(args.log)
    _, cell_rows = read_tsv(trace / "cells.tsv", ["instance", "group", "main_pc", "falling_pc"])
    memories = {label[len("access "):].rsplit(".", 1)[0] for label in labels if label.startswith("access ")}
    worst_cells = read_worst(trace / "worst.tsv")
    whole = int(summary["cycles"])
    if len(cycles) != whole + 1:
        raise InputError(f"{trace / 'cycles.tsv'}: {len(cycles)} cycle lines where the summary counts {whole} whole "
                         "cycles and the one that the end cut short")
    period = (cycles[-1][1] - cycles[0][1]) / (len(cycles) - 1)
    if abs(period - args.period_ns) > 0.002:
        raise InputError(f"the trace's clk_core period is {period:.4f} ns, where {args.period_ns} ns was given")
    span_ns = summary["end"] - summary["first"]

    lines = [f"Charge by clk_core cycle, {args.name}",
             f"written by scripts/cycle_rank.py rank from the trace {relative(trace)}"
             + (f" and the power table {relative(args.power)}" if args.power else ""),
             "",
             f"trace: zero-delay run of the routed netlist, {whole} whole clk_core cycles of {period:.3f} ns from "
             f"{summary['first']:.3f} ns to the end at {summary['end']:.3f} ns, {int(summary['transitions'])} "
             "transitions",
             "workload window: " + (f"batches {window[0]} to {window[1]}, {float(window[2]) / 1e3:.3f} to "
                                    f"{float(window[3]) / 1e3:.3f} us" if window else "none"),
             "cycles with each label: " + ", ".join(f"{label} {sum(1 for cycle in cycles if cycle[3][index])}"
                                                      for index, label in enumerate(labels)),
             ""]

    misses = []
    if args.power:
        if not args.rates:
            raise InputError("--power needs --rates")
        misses = compare_power(args, trace, power_report.read_power(args.power), cell_rows, memories, span_ns, lines)

    # the worst cycles of each region and of the block
    columns = REGION_ORDER + ["block"]
    averages = [sum(cycle[2][index] for cycle in cycles[:-1]) / whole for index in range(len(columns))]
    chosen = {}
    lines += ["",
              f"Worst {args.count} cycles of each region and of the block (charge in pC; time from the first clk_core "
              "edge of the run)",
              f"{'region':<8}{'rank':>5}{'cycle':>8}{'time us':>10}{'pC':>9}{'x mean':>8}  clocks, events and memory "
              "accesses"]
    flag_clocks = [label for label in labels if label in ("clk_div2", "clk_div4", "clk_hk")]
    port_labels = [label for label in labels if label.startswith("access ")]
    for index, region in enumerate(columns):
        ranked = sorted(cycles[:-1], key=lambda cycle: -cycle[2][index])[:args.count]
        for place, (number, start, charges, flags) in enumerate(ranked, 1):
            if number not in worst_cells:
                raise InputError(f"cycle {number} is among the worst of {region}, and the trace kept no cells of it")
            chosen.setdefault(number, []).append(region)
            named = dict(zip(labels, flags))
            clocks = "clk_core" + "".join(f", {label}" for label in flag_clocks if named[label])
            events = [label for label in labels if label not in flag_clocks and label not in port_labels
                      and named[label]]
            accessed = [label[len("access "):] for label in port_labels if named[label]]
            lanes = sum(1 for label in accessed if LANE.match(label))
            others = [label.replace(".u_macro", "") for label in accessed if not LANE.match(label)]
            memories_text = ", ".join(([f"{lanes} lane memor{'ies' if lanes != 1 else 'y'}"] if lanes else []) + others)
            lines.append(f"{region:<8}{place:>5}{number:>8}{start / 1e3:>10.3f}{charges[index]:>9.2f}"
                         f"{charges[index] / averages[index]:>8.2f}  {clocks}; {', '.join(events) or 'no event'}; "
                         f"accessed: {memories_text or 'no memory'}")
    lines.append("mean cycle: " + ", ".join(f"{region} {average:.2f}" for region, average in zip(columns, averages)))

    # what loads in the chosen cycles
    lines += ["", "Charge of each chosen cycle (pC): the memories, and the register banks and other cells that draw the "
              "most (the lanes' banks summed)"]
    for number in sorted(chosen):
        banks = defaultdict(float)
        memory_charge = 0.0
        for name, (main, falling) in worst_cells[number].items():
            if name in memories:
                memory_charge += (main + falling) * 1e-3
            else:
                banks[bank_of(name)] += (main + falling) * 1e-3
        top = sorted(banks.items(), key=lambda item: -item[1])[:args.banks]
        lines.append(f"cycle {number} ({', '.join(chosen[number])}): memories {memory_charge:.1f}, cells "
                     f"{sum(banks.values()):.1f}; " + ", ".join(f"{bank} {charge:.1f}" for bank, charge in top))

    # the chosen cycles' charge, cell by cell, for the drop analysis; a file that would not
    # change is left as it is, so that a new report does not make the solved cycles stale
    text = ["cycle\tinstance\tmain_fc\tfalling_fc"]
    for number in sorted(chosen):
        text.append(f"# cycle {number} at {cycles[number][1]:.3f} ns, the worst of {', '.join(chosen[number])}")
        text += [f"{number}\t{name}\t{main:.6g}\t{falling:.6g}" for name, (main, falling) in sorted(worst_cells[number].items())]
    text = "\n".join(text) + "\n"
    if not Path(args.cycles_out).is_file() or Path(args.cycles_out).read_text() != text:
        Path(args.cycles_out).write_text(text)
    lines += ["", f"{len(chosen)} cycles written to {relative(args.cycles_out)}"]
    if args.power:
        lines.append("regions whose cells differ from the power table by more than 5%: " + (", ".join(misses) or "none"))
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        raise InputError(f"the trace's cells differ from the power table by more than 5% in {', '.join(misses)}")


def compare(args):
    """The worst cycle of each region of each run against the workload's."""
    _, reference = read_cycles(Path(args.workload) / "cycles.tsv")
    read_summary(Path(args.workload) / "summary.txt")
    columns = REGION_ORDER + ["block"]
    peak = [max(cycle[2][index] for cycle in reference[:-1]) for index in range(len(columns))]
    lines = [f"Worst cycle of each testbench run against the workload's (pC), {args.name}",
             "written by scripts/cycle_rank.py compare",
             "",
             f"{'run':<16}{'cycles':>8}" + "".join(f"{column:>9}" for column in columns) + "  above the workload"]
    lines.append(f"{'workload':<16}{len(reference) - 1:>8}" + "".join(f"{value:>9.2f}" for value in peak))
    above_any = []
    for entry in args.runs:
        name, _, folder = entry.partition("=")
        read_summary(Path(folder) / "summary.txt")
        _, cycles = read_cycles(Path(folder) / "cycles.tsv")
        if len(cycles) < 2:
            raise InputError(f"{folder}: no whole cycle")
        worst = [max(cycle[2][index] for cycle in cycles[:-1]) for index in range(len(columns))]
        above = [column for column, value, limit in zip(columns, worst, peak) if value > limit]
        if above:
            above_any.append(name)
        lines.append(f"{name:<16}{len(cycles) - 1:>8}" + "".join(f"{value:>9.2f}" for value in worst)
                     + f"  {', '.join(above) or 'none'}")
    lines += ["", "runs whose worst cycle draws more than the workload's in a region: " + (", ".join(above_any) or "none")]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("rank", help="the trace against the power table, and its worst cycles")
    command.add_argument("--trace", required=True, help="the folder that the harness wrote")
    command.add_argument("--log", required=True, help="the testbench's log of the traced run")
    command.add_argument("--power", help="the power table that charged the trace, held against its average")
    command.add_argument("--rates", help="the activity's rate of each traced output (table --rates-out), with --power")
    command.add_argument("--period-ns", type=float, required=True)
    command.add_argument("--supply", type=float, default=1.2)
    command.add_argument("--count", type=int, default=5)
    command.add_argument("--banks", type=int, default=5)
    command.add_argument("--name", required=True)
    command.add_argument("--cycles-out", required=True, help="the chosen cycles' charge by cell")
    command.add_argument("-o", "--output", required=True)

    command = commands.add_parser("compare", help="other runs' worst cycles against the workload's")
    command.add_argument("--workload", required=True)
    command.add_argument("--runs", nargs="+", required=True, metavar="NAME=FOLDER")
    command.add_argument("--name", required=True)
    command.add_argument("-o", "--output", required=True)

    args = parser.parse_args()
    try:
        {"rank": rank, "compare": compare}[args.command](args)
    except InputError as error:
        print(f"cycle rank: ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
