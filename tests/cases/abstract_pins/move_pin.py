#!/usr/bin/env python3
"""Write a copy of an abstract (LEF) with one pin's first shape moved, the
bad input of the abstract check. Reads the LEF on standard input."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=float, required=True, help="move in x, um")
    arguments = parser.parse_args()
    inside = False
    moved = False
    for line in sys.stdin:
        stripped = line.strip()
        if stripped == f"PIN {arguments.pin}":
            inside = True
        elif inside and stripped == f"END {arguments.pin}":
            inside = False
        elif inside and not moved and stripped.startswith("RECT"):
            values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
            if len(values) != 4:
                sys.exit(f"move_pin: cannot read '{stripped}'")
            x1, y1, x2, y2 = values
            line = f"        RECT  {x1 + arguments.dx:.3f} {y1:.3f} {x2 + arguments.dx:.3f} {y2:.3f} ;\n"
            moved = True
        sys.stdout.write(line)
    if not moved:
        sys.exit(f"move_pin: the abstract has no pin {arguments.pin} with a shape")


if __name__ == "__main__":
    main()
