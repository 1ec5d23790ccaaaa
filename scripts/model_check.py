#!/usr/bin/env python3
"""Port slacks of a top that holds mulloway_acq as its timing model, against the block's own."""

import argparse
import math
import re
import sys
from pathlib import Path

# the model's arcs are tables in slew and load; without drivers every input and clock pin
# sits on a table's first slew point, but an output's load of 0.020 pF falls between load
# points and is interpolated, which left at most 5 ps on the routed database at either
# corner, so twice that parts table error from a wrong arc
TOLERANCE = 0.010

GROUPS = (
    ("timestamp inputs", r"ts_valid|ts_data\[\d+\]"),
    ("ho_ready", r"ho_ready"),
    ("handover outputs", r"ho_(valid|phase\[\d+\]|freq\[\d+\]|sig_rate\[\d+\]|bkg_rate\[\d+\]|index\[\d+\])"),
    ("phase outputs", r"ts_div2_phase|ho_div4_phase"),
    ("register inputs", r"hk_(req|we|addr\[\d+\]|wdata\[\d+\])"),
    ("register outputs", r"hk_(ack|rdata\[\d+\])"),
    ("scan ports", r"scan_(in|out)\[\d+\]"),
    ("reset inputs", r"core_rst_n|hk_rst_n"),
    ("other ports", r".*"),
)


class TableError(Exception):
    pass


def write_netlist(model, output):
    """A top with the model's cell as its only instance, each pin on a port of its name."""
    text = Path(model).read_text()
    cells = re.findall(r'^\s*cell \("([^"]+)"\)', text, re.MULTILINE)
    if len(cells) != 1:
        raise TableError(f"{model}: {len(cells)} cells, not one")
    ports = {}
    for match in re.finditer(r'^\s*(?:pin|bus)\("([^"\[]+)(?:\[(\d+)\])?"\)\s*\{\s*(?:bus_type : \w+;\s*)?direction : (\w+);',
                             text, re.MULTILINE):
        name, bit, direction = match.groups()
        if direction not in ("input", "output"):
            raise TableError(f"{model}: pin {name} has direction {direction}")
        port = ports.setdefault(name, {"direction": direction, "bits": set()})
        if port["direction"] != direction:
            raise TableError(f"{model}: bus {name} mixes directions")
        if bit is not None:
            port["bits"].add(int(bit))
    if not ports:
        raise TableError(f"{model}: no pins")
    lines = [f"module model_top ({', '.join(ports)});"]
    for name, port in ports.items():
        width = f"[{max(port['bits'])}:{min(port['bits'])}] " if port["bits"] else ""
        lines.append(f"  {port['direction']} {width}{name};")
    connections = ", ".join(f".{name}({name})" for name in ports)
    lines.append(f"  {cells[0]} u_block ({connections});")
    lines.append("endmodule")
    Path(output).write_text("\n".join(lines) + "\n")


def slack(text):
    value = float(text)
    return None if math.isinf(value) or abs(value) > 1e20 else value


def read_table(path, columns):
    """Corner and per-port slacks of a port timing table."""
    corner = None
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "corner" and len(fields) == 2:
                corner = fields[1]
            elif fields[0] == "port" and len(fields) == 3 + columns:
                ports[fields[1]] = (fields[2], [slack(field) for field in fields[3:]])
            elif fields[0] in ("reference", "bound") and len(fields) >= 4:
                continue
            else:
                raise ValueError(line)
        except (ValueError, IndexError) as error:
            raise TableError(f"{path}:{number}: line not understood: {line!r}") from error
    if corner is None or not ports:
        raise TableError(f"{path}: no corner line or no ports")
    return corner, ports


def group_of(port):
    return next(name for name, pattern in GROUPS if re.fullmatch(pattern, port))


def worst(row, key, value, port=None):
    if value is not None and (row[key] is None or abs(value) > abs(row[key][0])):
        row[key] = (value, port)


def compare(block_path, top_path, bare_block_path, bare_top_path):
    """Rows of one corner's comparison, the ports left out and the failures.

    The model is judged where the block and the top both run without drivers, clock
    uncertainty and the block's common clock path credit; the difference as constrained is
    split into those three parts."""
    tables = [read_table(block_path, 6), read_table(top_path, 4), read_table(bare_block_path, 6),
              read_table(bare_top_path, 4)]
    corner = tables[0][0]
    if any(table[0] != corner for table in tables):
        raise TableError(f"the tables of {block_path} and the others are of different corners")
    block, top, bare_block, bare_top = (table[1] for table in tables)
    keys = ("setup", "hold", "run setup", "run hold", "credit", "uncertainty", "drive")
    rows = {name: dict({key: None for key in keys}, ports=0, missing=0) for name, _ in GROUPS}
    failures = []
    clocks = []
    untimed = []
    names = set(block) | set(top) | set(bare_block) | set(bare_top)
    for port in sorted(names):
        row = rows[group_of(port)]
        if any(port not in table for table in (block, top, bare_block, bare_top)):
            failures.append(f"{corner} {port}: not a port of every table")
            row["missing"] += 1
            continue
        if block[port][0] == "clock":
            clocks.append(port)
            continue
        run, no_credit, alone = (block[port][1][index:index + 2] for index in (0, 2, 4))
        top_run, top_alone = (top[port][1][index:index + 2] for index in (0, 2))
        bare = bare_block[port][1][4:6]
        bare_top_alone = bare_top[port][1][2:4]
        if all(value is None for value in run + top_run + bare + bare_top_alone):
            untimed.append(port)
            continue
        row["ports"] += 1
        for index, check in enumerate(("setup", "hold")):
            values = (run[index], no_credit[index], alone[index], top_run[index], top_alone[index], bare[index],
                      bare_top_alone[index])
            if all(value is None for value in values):
                continue
            if any(value is None for value in values):
                row["missing"] += 1
                failures.append(f"{corner} {port}: a {check} path on one side only")
                continue
            block_run, block_no_credit, block_alone, top_value, top_no_uncertainty, bare_value, bare_top_value = values
            model = bare_top_value - bare_value
            difference = top_value - block_run
            credit = block_run - block_no_credit
            uncertainty = (top_value - top_no_uncertainty) - (block_no_credit - block_alone)
            worst(row, check, model, port)
            worst(row, f"run {check}", difference)
            worst(row, "credit", credit)
            worst(row, "uncertainty", uncertainty)
            worst(row, "drive", difference - model - uncertainty + credit)
            if abs(model) > TOLERANCE:
                failures.append(f"{corner} {port}: {check} slack {bare_top_value:.4f} ns at the top against "
                                f"{bare_value:.4f} ns in the block")
    return corner, rows, clocks, untimed, failures


def picoseconds(cell):
    return "-" if cell is None else f"{cell[0] * 1000:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist", help="write the top netlist from the model")
    netlist.add_argument("model")
    netlist.add_argument("-o", "--output", required=True)
    report = commands.add_parser("compare", help="compare port slacks and write the report")
    report.add_argument("--corner", nargs=5, action="append", required=True,
                        metavar=("MODEL", "BLOCK", "TOP", "BARE_BLOCK", "BARE_TOP"),
                        help="the model, and the port tables of the block and the top, with and without drivers")
    report.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "netlist":
            write_netlist(arguments.model, arguments.output)
            return
        lines = ["Port slack of a top with the timing model against the block's own, in ps. The model columns",
                 "compare both without drivers, clock uncertainty and the block's credit for the common clock path",
                 f"of a port register and its reference register, to a tolerance of {TOLERANCE * 1000:.0f} ps. The "
                 "columns as run",
                 "compare both as constrained, and that difference is split into the credit, the uncertainty and",
                 "the drivers.", ""]
        header = f"{'group':18s}{'ports':>6s}{'model setup':>13s} {'worst at':14s}{'model hold':>11s} {'worst at':14s}" \
                 f"{'run setup':>10s}{'run hold':>9s}{'credit':>8s}{'uncert.':>8s}{'drive':>7s}{'missing':>8s}"
        failures = []
        for model, block, top, bare_block, bare_top in arguments.corner:
            corner, rows, clocks, untimed, corner_failures = compare(block, top, bare_block, bare_top)
            failures += corner_failures
            lines += [f"{corner} corner, {model}", header]
            for name, row in rows.items():
                if not row["ports"] and not row["missing"]:
                    continue
                setup_port = row["setup"][1] if row["setup"] else ""
                hold_port = row["hold"][1] if row["hold"] else ""
                lines.append(f"{name:18s}{row['ports']:6d}{picoseconds(row['setup']):>13s} {setup_port:14s}"
                             f"{picoseconds(row['hold']):>11s} {hold_port:14s}{picoseconds(row['run setup']):>10s}"
                             f"{picoseconds(row['run hold']):>9s}{picoseconds(row['credit']):>8s}"
                             f"{picoseconds(row['uncertainty']):>8s}{picoseconds(row['drive']):>7s}{row['missing']:8d}")
            lines.append(f"clock pins, not compared: {' '.join(clocks)}")
            lines.append(f"no path on either side: {' '.join(untimed) or 'none'}")
            lines.append("")
        lines += failures
        lines.append(f"model check {'FAIL' if failures else 'PASS'}: {len(failures)} port paths beyond the tolerance or "
                     f"on one side only")
    except (OSError, TableError) as error:
        sys.exit(f"model_check: {error}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
