import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with the reset of one register tied off")
    parser.add_argument("netlist")
    parser.add_argument("--instance", required=True, help="start of the register's instance name")
    parser.add_argument("--pin", default="RESET_B")
    parser.add_argument("--value", default="1'b1", help="the inactive level of the reset pin")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        lines = handle.readlines()

    # the first instance whose name starts with the given text
    start = re.compile(r"\s*\w+\s+\\?" + re.escape(args.instance) + r"\S*\s*\(")
    connection = re.compile(r"\." + re.escape(args.pin) + r"\(([^()]*)\)")
    changed = None
    for index, line in enumerate(lines):
        if changed is None and start.match(line):
            for position in range(index, len(lines)):
                if connection.search(lines[position]):
                    lines[position] = connection.sub(f".{args.pin}({args.value})", lines[position])
                    changed = line.split("(")[0].strip()
                    break
                if lines[position].rstrip().endswith(");"):
                    break
            if changed is None:
                break
    if changed is None:
        print(f"error: no instance {args.instance}* with a pin {args.pin}", file=sys.stderr)
        sys.exit(1)

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"{args.pin} of {changed} tied to {args.value} in {args.output}")


if __name__ == "__main__":
    main()
