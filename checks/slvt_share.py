#!/usr/bin/env python3
"""SLVT share of the cells."""

import argparse
import sys
from collections import Counter

import check_support as support


def count_flavors(design, masters, block_names):
    """Count logic cells by threshold flavor, the spare cells apart, and the copies of each hardened block."""
    flavors = Counter()
    spares = Counter()
    blocks = Counter()
    for name, component in design["components"].items():
        master = component["master"]
        if master in block_names:
            blocks[master] += 1
            continue
        if support.PHYSICAL_ONLY.match(master) or master in support.KIT_MACROS:
            continue
        flavor = support.flavor(master)
        if flavor is None:
            raise support.CheckError(f"{design['path']}: {name} is a {master}, which is no kit cell, macro or block")
        if support.SPARE.match(name):
            spares[flavor] += 1
        else:
            flavors[flavor] += 1
    return flavors, spares, blocks


def share_line(label, flavors):
    total = sum(flavors.values())
    share = 100.0 * flavors["SL"] / total if total else 0.0
    support.progress(f"{label:<24} {total:>8} {flavors['R']:>8} {flavors['L']:>8} {flavors['SL']:>8} {share:>7.2f}%")
    return total, share


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT cells of each level and of the whole engine to their share.")
    parser.add_argument("--level", required=True, help="level of the first DEF")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="a hardened block inside the level, counted once for each copy")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--report", help="copy of the output")
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    name = f"slvt share {arguments.level}"
    verdict = support.Verdict(name)

    try:
        blocks = dict(entry.split("=", 1) for entry in arguments.block)
        masters = support.read_lef_masters(support.kit_lef_paths())
        support.progress(f"reading {arguments.def_path}")
        design = support.read_def(arguments.def_path)
        flavors, spares, copies = count_flavors(design, masters, set(blocks))
        block_flavors = {}
        block_spares = {}
        for block, path in blocks.items():
            support.progress(f"reading {path} for {copies[block]} copies of {block}")
            if copies[block] == 0:
                raise support.CheckError(f"{arguments.def_path} holds no instance of {block}")
            block_flavors[block], block_spares[block], _ = count_flavors(support.read_def(path), masters, set())
    except (support.CheckError, OSError, ValueError) as error:
        return support.cannot_run(name, error)

    # Spare cells stay out of the share, which they would only thin out,
    # and must hold no SLVT cell
    for label, counts in [(arguments.level, spares)] + [(f"{block} (one copy)", counts) for block, counts in block_spares.items()]:
        support.progress(f"spares of {label}: {sum(counts.values())}, {counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT")
        verdict.report(f"{label} spares", counts["SL"] == 0, f"{counts['SL']} of {sum(counts.values())} spare cells SLVT")

    support.progress(f"{'cells of':<24} {'all':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'share':>8}")
    total, share = share_line(arguments.level, flavors)
    verdict.report(f"{arguments.level} own cells", total > 0 and share <= arguments.limit,
                   f"{flavors['SL']} of {total} cells SLVT, {share:.2f}% against at most {arguments.limit:g}%")
    whole = Counter(flavors)
    for block, block_counts in block_flavors.items():
        block_total, block_share = share_line(f"{block} (one copy)", block_counts)
        verdict.report(f"{block} cells", block_total > 0 and block_share <= arguments.limit,
                       f"{block_counts['SL']} of {block_total} cells SLVT, {block_share:.2f}% against at most {arguments.limit:g}%")
        for flavor, count in block_counts.items():
            whole[flavor] += count * copies[block]
    if block_flavors:
        whole_total, whole_share = share_line("whole hierarchy", whole)
        verdict.report("whole hierarchy", whole_share <= arguments.limit,
                       f"{whole['SL']} of {whole_total} cells SLVT, {whole_share:.2f}% against at most {arguments.limit:g}%")
        share = whole_share
    return verdict.finish(f"SLVT {share:.2f}% of cells (limit {arguments.limit:g}%)")


if __name__ == "__main__":
    sys.exit(main())
