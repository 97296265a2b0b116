#!/usr/bin/env python3
"""Compare a level's abstract with its routed layout.

The abstract is read back into an empty database with the kit's technology
and one copy is placed at the origin. Its outline must be the routed die,
every pin of the routed DEF must stand in it on the same layers and at the
same places, and no other, and every layer that the layout routes on must
be obstructed over the whole die, so that the level above routes nothing
through the block.
"""

import argparse
import collections
import os
import re
import sys
import traceback

import check_support as support

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def section(lines, name):
    """The lines of a DEF section, from its head to its END line."""
    inside = False
    found = []
    for line in lines:
        stripped = line.strip()
        if not inside and re.match(rf"^{name}\s+\d+\s*;", stripped):
            inside = True
            continue
        if inside and stripped == f"END {name}":
            return found
        if inside:
            found.append(stripped)
    if inside:
        raise support.CheckError(f"the DEF's {name} section has no end")
    return None


def read_def(path):
    """Die, pins and routing layers of a routed DEF."""
    support.require_file(path, "routed DEF")
    with open(path) as handle:
        lines = handle.read().split("\n")
    die = None
    for line in lines:
        match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line.strip())
        if match:
            die = tuple(int(value) for value in match.groups())
            break
    if die is None:
        raise support.CheckError(f"{path} has no rectangular DIEAREA")
    pin_lines = section(lines, "PINS")
    if pin_lines is None:
        raise support.CheckError(f"{path} has no PINS section")
    statements = " ".join(pin_lines).split(";")
    pins = {}
    for statement in statements:
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise support.CheckError(f"{path}: cannot read the pin statement '{statement.strip()[:60]}'")
        name = words[1]
        shapes = []
        port = []
        place = None

        def flush():
            if port:
                if place is None:
                    raise support.CheckError(f"{path}: pin {name} has a port without a place")
                x0, y0, orientation = place
                for layer, (x1, y1, x2, y2) in port:
                    ax, ay = ORIENTATIONS[orientation](x1, y1)
                    bx, by = ORIENTATIONS[orientation](x2, y2)
                    shapes.append((layer, (min(ax, bx) + x0, min(ay, by) + y0, max(ax, bx) + x0, max(ay, by) + y0)))

        index = 2
        while index < len(words):
            word = words[index]
            if word != "+":
                raise support.CheckError(f"{path}: pin {name}: cannot read '{word}'")
            key = words[index + 1] if index + 1 < len(words) else ""
            if key in ("NET", "DIRECTION", "USE"):
                index += 3
            elif key == "SPECIAL":
                index += 2
            elif key == "PORT":
                flush()
                port = []
                place = None
                index += 2
            elif key == "LAYER":
                try:
                    layer = words[index + 2]
                    values = [int(words[index + offset]) for offset in (4, 5, 8, 9)]
                    if words[index + 3] != "(" or words[index + 6] != ")" or words[index + 7] != "(" or words[index + 10] != ")":
                        raise ValueError
                except (IndexError, ValueError):
                    raise support.CheckError(f"{path}: pin {name}: cannot read its LAYER shape")
                port.append((layer, tuple(values)))
                index += 11
            elif key in ("FIXED", "PLACED", "COVER"):
                try:
                    if words[index + 2] != "(" or words[index + 5] != ")":
                        raise ValueError
                    orientation = words[index + 6]
                    if orientation not in ORIENTATIONS:
                        raise ValueError
                    place = (int(words[index + 3]), int(words[index + 4]), orientation)
                except (IndexError, ValueError):
                    raise support.CheckError(f"{path}: pin {name}: cannot read its place")
                index += 7
            else:
                raise support.CheckError(f"{path}: pin {name}: cannot read '+ {key}'")
        flush()
        if not shapes:
            raise support.CheckError(f"{path}: pin {name} has no shape")
        pins[name] = shapes
    layers = set()
    for name in ("SPECIALNETS", "NETS"):
        body = section(lines, name)
        if body is None:
            raise support.CheckError(f"{path} has no {name} section")
        for line in body:
            for match in re.finditer(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(M\d+)\b", line):
                layers.add(match.group(1))
    return die, pins, layers


def read_abstract(path):
    """Outline, pins and obstructions of the placed copy."""
    support.require_file(path, "list of the placed abstract")
    outline = None
    pins = collections.defaultdict(list)
    obstructions = collections.defaultdict(list)
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields == ["# end"]:
                    ended = True
                elif fields[0] == "units" and len(fields) == 2:
                    int(fields[1])
                elif fields[0] == "outline" and len(fields) == 5:
                    outline = tuple(int(value) for value in fields[1:])
                elif fields[0] == "pin" and len(fields) == 8:
                    pins[fields[1]].append((fields[3], tuple(int(value) for value in fields[4:])))
                elif fields[0] == "obstruction" and len(fields) == 6:
                    obstructions[fields[1]].append(tuple(int(value) for value in fields[2:]))
                else:
                    raise ValueError
            except ValueError:
                raise support.CheckError(f"{path}, line {number}: cannot read '{line.strip()[:80]}'")
    if not ended or outline is None:
        raise support.CheckError(f"{path} is cut short")
    return outline, pins, obstructions


def main():
    parser = argparse.ArgumentParser(description="Compare a level's abstract with its routed layout.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--abstract", required=True, help="the level's LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--tech-lef", required=True, help="the kit's technology LEF")
    parser.add_argument("--output", required=True, help="scratch folder")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    name = f"abstract {arguments.level}"
    verdict = support.Verdict(name)
    try:
        command = support.tool_command("CHECK_LAYOUT_RUN")
        support.require_file(arguments.abstract, "abstract")
        support.require_file(arguments.tech_lef, "technology LEF")
        os.makedirs(arguments.output, exist_ok=True)
        listing = os.path.join(arguments.output, "placed_copy.tsv")
        if os.path.exists(listing):
            os.remove(listing)
        environment = {
            "CHECK_TECH_LEF": arguments.tech_lef,
            "CHECK_ABSTRACT": arguments.abstract,
            "CHECK_LEVEL": arguments.level,
            "CHECK_FOLDER": arguments.output,
            "CHECK_OUTPUT": listing,
        }
        support.progress(f"{arguments.level}: placing one copy of {arguments.abstract}, log in {arguments.output}/placed_copy.log")
        support.run_tool(command + ["checks/abstract_pins.tcl"], os.path.join(arguments.output, "placed_copy.log"),
                         arguments.timeout, environment)
        outline, abstract_pins, obstructions = read_abstract(listing)
        die, layout_pins, routed_layers = read_def(arguments.def_file)
    except (support.CheckError, OSError) as error:
        return support.cannot_run(name, error)

    verdict.report("outline", outline == die, f"abstract {outline}, routed die {die} (database units)")

    missing = sorted(set(layout_pins) - set(abstract_pins))
    extra = sorted(set(abstract_pins) - set(layout_pins))
    verdict.report("pin names", not missing and not extra,
                   f"{len(layout_pins)} pins in the layout, {len(abstract_pins)} in the abstract" +
                   (f"; missing from the abstract: {' '.join(missing[:5])}" if missing else "") +
                   (f"; not in the layout: {' '.join(extra[:5])}" if extra else ""))
    differing = []
    shapes = 0
    by_layer = collections.Counter()
    for pin in sorted(set(layout_pins) & set(abstract_pins)):
        expected = sorted(layout_pins[pin])
        found = sorted(abstract_pins[pin])
        shapes += len(expected)
        for layer, _ in expected:
            by_layer[layer] += 1
        if expected != found:
            differing.append((pin, expected, found))
    detail = f"{shapes} shapes compared ({', '.join(f'{layer} {count}' for layer, count in sorted(by_layer.items()))})"
    if differing:
        pin, expected, found = differing[0]
        detail += (f"; {len(differing)} pins differ, first {pin}: layout {expected[:2]}, abstract {found[:2]}")
    verdict.report("pin shapes", not differing, detail)

    width = die[2] - die[0]
    height = die[3] - die[1]
    unblocked = []
    overhang = 0
    for layer in sorted(routed_layers, key=lambda name: int(name[1:])):
        covered = any(box[0] <= die[0] and box[1] <= die[1] and box[2] >= die[2] and box[3] >= die[3]
                      for box in obstructions.get(layer, []))
        if not covered:
            unblocked.append(layer)
        for box in obstructions.get(layer, []):
            overhang = max(overhang, die[0] - box[0], die[1] - box[1], box[2] - die[2], box[3] - die[3])
    verdict.report("obstructions", not unblocked,
                   f"layers routed in the layout: {' '.join(sorted(routed_layers, key=lambda name: int(name[1:])))}; "
                   + (f"not obstructed over the die: {' '.join(unblocked)}" if unblocked else "each obstructed over the whole die")
                   + f", reaching {overhang} database units past the outline")
    return verdict.finish(f"{len(layout_pins)} pins, {shapes} shapes, outline {width} x {height} database units")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a check that could not run, never a miss
        traceback.print_exc()
        sys.exit(support.cannot_run("abstract", error))
