#!/usr/bin/env python3
"""Cells that an ECO added, removed, resized and moved."""

import argparse
import sys

import check_support as support


def placed_cells(design):
    """Components that count: every placed one but taps, fill and decap."""
    return {name: component for name, component in design["components"].items()
            if not support.PHYSICAL_ONLY.match(component["master"])}


def main():
    parser = argparse.ArgumentParser(description="Compare the database before and after an ECO.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF of the frozen database")
    parser.add_argument("--end", required=True, help="DEF after the ECO")
    parser.add_argument("--added-limit", type=float, required=True, help="most new cells, in percent of the placed cells")
    parser.add_argument("--moved-limit", type=float, required=True, help="most moved cells, in percent of the placed cells")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block inside the level")
    parser.add_argument("--report", help="copy of the output")
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    name = f"eco changes {arguments.level}"
    verdict = support.Verdict(name)

    try:
        masters = support.read_lef_masters(support.kit_lef_paths() + arguments.block_lef)
        support.progress(f"reading the start, {arguments.start}")
        start = placed_cells(support.read_def(arguments.start))
        support.progress(f"reading the end, {arguments.end}")
        end = placed_cells(support.read_def(arguments.end))
        for cells, path in ((start, arguments.start), (end, arguments.end)):
            unplaced = [cell for cell, component in cells.items() if component["x"] is None]
            if unplaced:
                raise support.CheckError(f"{path} leaves {len(unplaced)} cells unplaced, first {unplaced[0]}")
            unknown = {component["master"] for component in cells.values()} - set(masters)
            if unknown:
                raise support.CheckError(f"{path} uses masters without an abstract: {sorted(unknown)[:3]}")
    except (support.CheckError, OSError, ValueError) as error:
        return support.cannot_run(name, error)

    def fixed(component):
        return component["master"] in support.KIT_MACROS or support.is_block(masters, component["master"])

    added = sorted(set(end) - set(start))
    removed = sorted(set(start) - set(end))
    kept = [cell for cell in start if cell in end]
    resized = [cell for cell in kept if start[cell]["master"] != end[cell]["master"]]
    moved = [cell for cell in kept
             if (start[cell]["x"], start[cell]["y"], start[cell]["orient"]) != (end[cell]["x"], end[cell]["y"], end[cell]["orient"])]
    moved_fixed = [cell for cell in moved if fixed(start[cell])]
    placed = len([cell for cell in start if not fixed(start[cell])])
    if placed == 0:
        return support.cannot_run(name, f"{arguments.start} holds no placed cell")

    def percent(count):
        return 100.0 * count / placed

    support.progress(f"{'change':<10} {'cells':>8} {'of placed':>10}")
    for label, cells in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        support.progress(f"{label:<10} {len(cells):>8} {percent(len(cells)):>9.2f}%" + (f"   first {cells[0]}" if cells else ""))
    support.progress(f"against {placed} placed cells of the start")

    # The spares wait for a metal-only fix, so the ECO must leave every one
    # where and as it stands; they count among the placed cells
    spares = [cell for cell in start if support.SPARE.match(cell)]
    touched = sorted({cell for cell in added + removed + resized + moved if support.SPARE.match(cell)})
    support.progress(f"spares: {len(spares)} in the start, {len(touched)} added, removed, resized or moved")

    verdict.report("added cells", percent(len(added)) <= arguments.added_limit,
                   f"{len(added)} new, {percent(len(added)):.2f}% against at most {arguments.added_limit:g}%")
    verdict.report("moved cells", percent(len(moved)) <= arguments.moved_limit,
                   f"{len(moved)} moved, {percent(len(moved)):.2f}% against at most {arguments.moved_limit:g}%")
    verdict.report("spares untouched", not touched,
                   f"{len(touched)} of {len(spares)} changed" + (f", first {touched[0]}" if touched else ""))
    verdict.report("macros and blocks in place", not moved_fixed,
                   f"{len(moved_fixed)} moved" + (f", first {moved_fixed[0]}" if moved_fixed else ""))
    return verdict.finish(f"added {percent(len(added)):.2f}% (limit {arguments.added_limit:g}%), "
                          f"moved {percent(len(moved)):.2f}% (limit {arguments.moved_limit:g}%)")


if __name__ == "__main__":
    sys.exit(main())
