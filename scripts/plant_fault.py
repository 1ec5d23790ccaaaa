import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="edit copies of RTL files in place to plant a fault")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--pattern", required=True, help="regular expression, matched across lines")
    parser.add_argument("--replacement", required=True, help="replacement, with group references such as \\1")
    parser.add_argument("--count", type=int, help="matches expected in all the files together")
    args = parser.parse_args()

    # every file must match, so a changed RTL cannot drop the fault from one of them unseen
    pattern = re.compile(args.pattern)
    edited = {}
    for name in args.files:
        with open(name) as handle:
            text, matches = pattern.subn(args.replacement, handle.read())
        if matches == 0:
            print(f"error: no match for {args.pattern!r} in {name}", file=sys.stderr)
            sys.exit(1)
        edited[name] = (text, matches)

    total = sum(matches for _, matches in edited.values())
    if args.count is not None and total != args.count:
        print(f"error: {total} matches for {args.pattern!r}, expected {args.count}", file=sys.stderr)
        sys.exit(1)

    for name, (text, matches) in edited.items():
        with open(name, "w") as handle:
            handle.write(text)
        print(f"{matches} edits in {name}")


if __name__ == "__main__":
    main()
