import argparse
import re
import sys


def tcl_words(line):
    return [braced if braced else bare for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def scan_flops(netlist, pattern):
    flops = set()
    cell = re.compile(r"\s*(" + pattern + r")\s+(\\\S+|\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = cell.match(line)
            if match:
                flops.add(match.group(2).lstrip("\\"))
    return flops


def main():
    parser = argparse.ArgumentParser(description="chain lengths from the stitching record, held against the netlist")
    parser.add_argument("record", help="one line a chain, its registers from scan input to scan output")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-cells", default=r"sg13g2_sdf\w+")
    parser.add_argument("--plusargs", required=True, help="file for the simulator's length arguments")
    args = parser.parse_args()

    with open(args.record) as handle:
        chains = [tcl_words(line) for line in handle if line.strip()]
    flops = scan_flops(args.netlist, args.scan_cells)

    # record against netlist
    # every scan flop of the netlist stands in exactly one chain, and nothing else does
    problems = []
    if len(chains) != args.chains:
        problems.append(f"the record has {len(chains)} chains, not {args.chains}")
    members = [name for chain in chains for name in chain]
    if len(set(members)) != len(members):
        problems.append(f"{len(members) - len(set(members))} registers stand in two places")
    missing = set(members) - flops
    if missing:
        problems.append(f"{len(missing)} registers of the record are no scan flop of the netlist, "
                        f"such as {sorted(missing)[0]}")
    unchained = flops - set(members)
    if unchained:
        problems.append(f"{len(unchained)} scan flops of the netlist are in no chain, such as {sorted(unchained)[0]}")

    print("chain  length")
    for index, chain in enumerate(chains):
        print(f"{index:5d}  {len(chain):6d}")
    print(f"total  {len(members):6d}  ({len(flops)} scan flops in the netlist)")

    with open(args.plusargs, "w") as handle:
        handle.write(" ".join(f"+length{index}={len(chain)}" for index, chain in enumerate(chains)) + "\n")

    for problem in problems:
        print(f"error: {problem}", file=sys.stderr)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
