#!/usr/bin/env python3
"""Utilization of a level against its starting figure."""

import argparse
import sys

import check_support as support


def utilization(design, masters):
    """Standard-cell area over the core area outside macro and block footprints."""
    x1, y1, x2, y2 = support.core_box(design)
    units = design["units"]
    core = (x2 - x1) * (y2 - y1) / units ** 2
    cells = 0.0
    footprints = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if support.PHYSICAL_ONLY.match(master):
            continue
        area = support.master_area(masters, master)
        if master in support.KIT_MACROS or support.is_block(masters, master):
            if component["x"] is None:
                raise support.CheckError(f"{design['path']}: macro {name} is not placed")
            footprints += area
        else:
            cells += area
    if core <= footprints:
        raise support.CheckError(f"{design['path']}: macros cover the whole core")
    return cells, core, footprints, 100.0 * cells / (core - footprints)


def main():
    parser = argparse.ArgumentParser(description="Hold a level's starting utilization to its figure and report its growth.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="DEF of the floorplan, with the scan flops swapped in")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF", help="a later stage to report")
    parser.add_argument("--target", type=float, required=True, help="starting utilization in percent")
    parser.add_argument("--tolerance", type=float, default=1.0, help="allowed distance from the target, in points")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block inside the level")
    parser.add_argument("--report", help="copy of the output")
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    name = f"utilization {arguments.level}"
    verdict = support.Verdict(name)

    try:
        masters = support.read_lef_masters(support.kit_lef_paths() + arguments.block_lef)
        figures = []
        for label, path in [("start", arguments.start)] + [tuple(entry.split("=", 1)) for entry in arguments.stage]:
            support.progress(f"reading {label}: {path}")
            figures.append((label,) + utilization(support.read_def(path), masters))
    except (support.CheckError, OSError, ValueError) as error:
        return support.cannot_run(name, error)

    support.progress(f"{'stage':<12} {'cells um2':>12} {'core um2':>12} {'macros um2':>12} {'utilization':>12}")
    for label, cells, core, footprints, percent in figures:
        support.progress(f"{label:<12} {cells:>12.1f} {core:>12.1f} {footprints:>12.1f} {percent:>11.2f}%")
    start = figures[0][4]
    verdict.report("starting utilization", abs(start - arguments.target) <= arguments.tolerance,
                   f"{start:.2f}% at the floorplan against {arguments.target:g}% (within {arguments.tolerance:g} points)")
    return verdict.finish(f"starting utilization {start:.2f}% (target {arguments.target:g}%)")


if __name__ == "__main__":
    sys.exit(main())
