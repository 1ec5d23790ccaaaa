"""Failing endpoints of a timing run, grouped by the path classes of the speed grade."""

import argparse
import collections
import re
import sys

MEMORY = re.compile(r"u_(event|score|state)_memory|RM_IHPSG13|u_sram|\.u_memory")

# first match wins
CLASSES = [
    ("ports", lambda s, e, sc, ec: s.startswith("port:") or e.startswith("port:")),
    ("reset recovery", lambda s, e, sc, ec: e.endswith("/RESET_B") or e.endswith("/RESET_N")),
    ("memory access", lambda s, e, sc, ec: bool(MEMORY.search(s) or MEMORY.search(e))),
    ("crossings among the related clocks", lambda s, e, sc, ec: sc != ec),
    ("seed load", lambda s, e, sc, ec: ".u_seed." in s or ".u_seed." in e),
    ("variance", lambda s, e, sc, ec: "variance" in e or "scale_u4" in s or "square_u4" in s
     or "decayed_u4" in s),
    ("lane recurrence", lambda s, e, sc, ec: ".u_update." in e),
    ("metric buses into the scorer", lambda s, e, sc, ec: "u_lane" in s and "u_scorer" in e),
    ("event broadcast", lambda s, e, sc, ec: "u_sequencer" in s and "u_lane" in e),
]


def classify(start, end, start_clock, end_clock):
    for name, rule in CLASSES:
        if rule(start, end, start_clock, end_clock):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", nargs="+", help="endpoint lists of scripts/endpoint_slack.tcl")
    parser.add_argument("--bound", type=float, default=0.0, help="count endpoints below this slack")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = []
    for name in args.endpoints:
        with open(name) as handle:
            header = handle.readline().split()
            if header[:1] != ["stage"]:
                sys.exit(f"{name}: no header line")
            rows = collections.defaultdict(list)
            for number, line in enumerate(handle, 2):
                fields = line.split()
                if len(fields) != 6:
                    sys.exit(f"{name}:{number}: unparsed line: {line.rstrip()}")
                slack = float(fields[0])
                if slack >= args.bound:
                    continue
                rows[classify(fields[3], fields[4], fields[1], fields[2])].append(
                    (slack, fields[3], fields[4], int(fields[5])))
        lines.append(f"{' '.join(header)} ({name})")
        lines.append(f"{'class':38s} {'endpoints':>9s} {'worst ns':>9s}  worst path")
        total = 0
        for label, _ in CLASSES + [("other", None)]:
            paths = sorted(rows.get(label, []))
            total += len(paths)
            if paths:
                slack, start, end, _ = paths[0]
                lines.append(f"{label:38s} {len(paths):9d} {slack:9.3f}  {start} -> {end}")
            else:
                lines.append(f"{label:38s} {0:9d} {'':>9s}")
        lines.append(f"{'all':38s} {total:9d}")
        lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
