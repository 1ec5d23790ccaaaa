#!/usr/bin/env python3
"""Puts the project's note at the head of a written timing model, in place of the writer's own."""

import argparse
import re
import sys
from pathlib import Path

# a path of the build machine in the model would keep two builds from comparing equal
MACHINE_PATH = re.compile(r"(?<![\w.])/(opt|var|work|tmp|home|root|usr)/")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("model", help="Liberty file as the timer wrote it")
    parser.add_argument("--note", required=True, action="append", help="a line of the note, in order")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    lines = Path(arguments.model).read_text().splitlines()
    while lines and lines[0].startswith("/*") and lines[0].endswith("*/"):
        lines.pop(0)
    if not lines or not lines[0].startswith("library ("):
        sys.exit(f"liberty_note: {arguments.model} does not start with a library group")
    for number, line in enumerate(lines, 1):
        if MACHINE_PATH.search(line):
            sys.exit(f"liberty_note: {arguments.model}: a path of this machine in line {number}: {line.strip()}")
        if line.strip().startswith("comment :"):
            lines[number - 1] = re.sub(r'comment : ".*";', f'comment : "{arguments.note[0]}";', line)

    note = ["/*"] + [f" * {text}" if text else " *" for text in arguments.note] + [" */"]
    Path(arguments.output).write_text("\n".join(note + lines) + "\n")


if __name__ == "__main__":
    main()
