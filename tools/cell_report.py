#!/usr/bin/env python3
"""Cell counts by unit of a flat netlist."""

import argparse
import collections
import fnmatch
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
COLUMNS = ["cells", "flop", "gate", "buffer", "logic", "tie", "macro"]


def cell_areas(paths):
    """Area of each cell in the Liberty files."""
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found[1]
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found[1])
    return areas


def kind_of(cell, macros):
    if cell in macros:
        return "macro"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "flop"
    if cell.startswith("ICG"):
        return "gate"
    if re.match(r"(BUF|INV|HB)", cell):
        return "buffer"
    if cell.startswith("TIE"):
        return "tie"
    if re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        return "physical"
    return "logic"


def flavor_of(cell):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[found[1]] if found else None


def unit_of(path, depth, split):
    """The first levels of an instance's hierarchy, one more inside a split unit."""
    levels = path[:-1]
    if not levels:
        return "(own logic)"
    unit = ".".join(levels[:depth])
    if any(fnmatch.fnmatch(unit, pattern) for pattern in split) and len(levels) > depth:
        unit = ".".join(levels[:depth + 1])
    return unit


def register_name(path):
    """A register's source name without bit index and cell tag."""
    return re.sub(r"(\[\d+\])+(\$\S*)?$|\$\S*$", "", path[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty files for the areas")
    parser.add_argument("--macros", nargs="*", default=[], help="cells that count as macros or blocks")
    parser.add_argument("--storage", nargs="*", default=[], help="units listed first, as patterns")
    parser.add_argument("--split", nargs="*", default=[], help="units shown one level deeper, as patterns")
    parser.add_argument("--depth", type=int, default=1, help="levels of the instance path that name a unit")
    parser.add_argument("--slvt-limit", type=float, help="largest share of SLVT cells, in percent")
    options = parser.parse_args()

    areas = cell_areas(options.liberty)
    units = collections.defaultdict(collections.Counter)
    area = collections.defaultdict(float)
    registers = collections.defaultdict(collections.Counter)
    flavors = collections.Counter()
    with open(options.netlist, errors="replace") as text:
        for line in text:
            found = INSTANCE.match(line)
            if not found or found[1] in KEYWORDS:
                continue
            cell, path = found[1], found[2].lstrip("\\").split(".")
            kind = kind_of(cell, options.macros)
            if kind == "physical":
                continue
            unit = unit_of(path, options.depth, options.split)
            units[unit][kind] += 1
            if kind == "macro":
                continue
            units[unit]["cells"] += 1
            area[unit] += areas.get(cell, 0.0)
            if kind == "flop":
                registers[unit][register_name(path)] += 1
            if flavor_of(cell):
                flavors[flavor_of(cell)] += 1

    # Storage units first, then the others by size
    def order(unit):
        for rank, pattern in enumerate(options.storage):
            if fnmatch.fnmatch(unit, pattern):
                return (0, rank, unit)
        return (1, -units[unit]["cells"], unit)

    ranked = sorted(units, key=order)
    print(f"Cells by unit of {options.top} ({options.netlist})")
    print()
    print(f"{'unit':44} " + " ".join(f"{name:>7}" for name in COLUMNS) + f" {'um2':>9}")
    total = collections.Counter()
    for place, unit in enumerate(ranked):
        if options.storage and order(unit)[0] == 1 and (place == 0 or order(ranked[place - 1])[0] == 0):
            print(f"{'-- other units':44}")
        total.update(units[unit])
        print(f"{unit:44} " + " ".join(f"{units[unit][name]:7d}" for name in COLUMNS) + f" {area[unit]:9.1f}")
    print(f"{'total':44} " + " ".join(f"{total[name]:7d}" for name in COLUMNS) + f" {sum(area.values()):9.1f}")
    print()
    cells = sum(flavors.values())
    if cells:
        print("Threshold flavors: " + ", ".join(f"{name} {flavors[name]} ({100.0 * flavors[name] / cells:.1f}%)"
                                                for name in ("RVT", "LVT", "SLVT")))
        print()

    # Registers of the storage units by name
    for unit in ranked:
        if options.storage and order(unit)[0] == 0 and registers[unit]:
            named = ", ".join(f"{name} {count}" for name, count in registers[unit].most_common())
            print(f"{unit} flops: {named}")

    # Hold the SLVT share to its limit
    if options.slvt_limit is not None:
        share = 100.0 * flavors["SLVT"] / cells if cells else 0.0
        if share > options.slvt_limit:
            print(f"cell_report: SLVT is {share:.1f}% of cells, over the limit of {options.slvt_limit:g}%", file=sys.stderr)
            return 1
        print(f"SLVT share {share:.1f}%, within {options.slvt_limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
