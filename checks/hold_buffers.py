#!/usr/bin/env python3
"""Hold buffer share of the cell area."""

import argparse
import re
import sys
from collections import Counter

import check_support as support

DELAY_CELL = re.compile(r"^(BUF|HB|DLY)")


def logic_cells(design, masters):
    """Name, master and area of each logic cell, without macros, blocks and physical cells,
    and the spare cells apart."""
    cells = {}
    spares = {}
    for name, component in design["components"].items():
        master = component["master"]
        if support.PHYSICAL_ONLY.match(master) or master in support.KIT_MACROS or support.is_block(masters, master):
            continue
        entry = (master, support.master_area(masters, master))
        if support.SPARE.match(name):
            spares[name] = entry
        else:
            cells[name] = entry
    return cells, spares


def main():
    parser = argparse.ArgumentParser(description="Hold the cells that hold repair inserted to their share of the cell area.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the database's DEF after hold repair")
    parser.add_argument("--before", help="DEF before hold repair; new buffers are then counted, whatever their names")
    parser.add_argument("--pattern", default=r"^(eco_)?hold\d+$", help="instance names that the hold repair and the ECO give")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block inside the level")
    parser.add_argument("--limit", type=float, required=True, help="largest share of the cell area in percent")
    parser.add_argument("--report", help="copy of the output")
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    name = f"hold buffers {arguments.level}"
    verdict = support.Verdict(name)

    try:
        masters = support.read_lef_masters(support.kit_lef_paths() + arguments.block_lef)
        support.progress(f"reading {arguments.def_path}")
        cells, spares = logic_cells(support.read_def(arguments.def_path), masters)
        if arguments.before:
            support.progress(f"reading {arguments.before} from before hold repair")
            earlier, _ = logic_cells(support.read_def(arguments.before), masters)
            method = f"buffers new since {arguments.before}"
            hold = {cell: entry for cell, entry in cells.items() if cell not in earlier and DELAY_CELL.match(entry[0])}
        else:
            method = f"instances named {arguments.pattern}"
            pattern = re.compile(arguments.pattern)
            hold = {cell: entry for cell, entry in cells.items() if pattern.search(cell)}
            other = sorted(cell for cell, entry in hold.items() if not DELAY_CELL.match(entry[0]))
            if other:
                raise support.CheckError(f"{len(other)} cells named like hold buffers are no buffers, first {other[0]} ({cells[other[0]][0]})")
    except (support.CheckError, OSError, ValueError, re.error) as error:
        return support.cannot_run(name, error)

    # Spare delay cells wait for a later fix and hold no path, so they count
    # neither as hold buffers nor in the cell area against which those count
    spare_delay = [master for master, _ in spares.values() if DELAY_CELL.match(master)]
    support.progress(f"left out: {len(spares)} spare cells, {len(spare_delay)} of them buffers and delay cells, "
                     f"{sum(area for _, area in spares.values()):.2f} um2")
    total = sum(area for _, area in cells.values())
    hold_area = sum(area for _, area in hold.values())
    share = 100.0 * hold_area / total if total else 0.0
    support.progress(f"counted {method}")
    for master, count in Counter(master for master, _ in hold.values()).most_common():
        support.progress(f"  {master:<24} {count:>7}")
    verdict.report("hold buffer area", total > 0 and share < arguments.limit,
                   f"{len(hold)} cells, {hold_area:.2f} of {total:.2f} um2 of cells, {share:.2f}% against under {arguments.limit:g}%")
    if not hold:
        support.progress("note: no hold buffer was found in this database")
    return verdict.finish(f"hold buffers {share:.2f}% of cell area (limit under {arguments.limit:g}%)")


if __name__ == "__main__":
    sys.exit(main())
