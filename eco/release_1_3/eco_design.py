"""Writes the design description of a patched copy of the sources."""

import argparse
import json
from pathlib import Path


def moved(path, copy, root):
    if (root / copy / path).exists():
        return str(copy / path)
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path)
    parser.add_argument("--copy", type=Path, required=True)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    root = Path.cwd()
    copy = args.copy
    design = json.loads(args.design.read_text())

    design["files"] = [moved(path, copy, root) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, copy, root) for path in bench["files"]]
    bench["data"] = [moved(path, copy, root) for path in bench["data"]]
    if args.plusarg:
        extra = " ".join(args.plusarg)
        bench["plusargs"] = [f"{entry} {extra}" for entry in bench["plusargs"]]
    design["model"] = moved(design["model"], copy, root)

    missing = [path for path in design["files"] + bench["files"] + bench["data"] if not (root / path).exists()]
    if missing:
        raise SystemExit(f"eco_design: missing in the copy: {' '.join(missing)}")
    args.output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
