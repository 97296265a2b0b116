#!/usr/bin/env python3
"""Placed cell growth by stage and cause, with every cell attributed to the step that added it."""

import argparse
import csv
import os
import re
import sys
from collections import Counter, defaultdict

import check_support as support
import netlist_reader

A0_STAGES = ["floorplan", "place", "clock_tree", "global_route", "detail_route", "route_repair", "final"]
B0_STAGES = ["eco"]

# Causes in table order, with the step behind each
CAUSES = [
    ("synthesized", "cells of the synthesized netlist"),
    ("tie", "tie cells, one a load once the repairs have split them"),
    ("rebuffer", "setup repair's rebuffering, mostly within timing-driven placement"),
    ("remap", "logic that setup repair rebuilt"),
    ("slew_repair", "slew, load and fanout repair"),
    ("length_repair", "wire length repair"),
    ("hold_repair", "hold repair"),
    ("eco_hold", "the B0 ECO's delay cells"),
    ("clock_tree", "the clock tree builder"),
    ("clock_trunk", "the top's own clock trunk, taps and delay pads"),
    ("macro_clock", "the macros' own clock buffers"),
    ("port_buffer", "port buffers"),
    ("interface_repeater", "the top's own channel repeaters"),
    ("scan_inverter", "output inverters of the scan flop swap"),
    ("spare", "spare cells and their tie cells, for metal-only fixes"),
    ("unattributed", "names that no rule knows"),
]

# Instance names that each step gives
NAMED_CAUSES = [
    ("rebuffer", re.compile(r"^rebuffer\d+$")),
    ("remap", re.compile(r"^remap\d+$")),
    ("slew_repair", re.compile(r"^load_slew\d+$")),
    ("length_repair", re.compile(r"^max_length\d+$")),
    ("hold_repair", re.compile(r"^hold\d+$")),
    ("eco_hold", re.compile(r"^eco_hold\d*$")),
    ("clock_tree", re.compile(r"^clkbuf_(leaf_)?\d+_\S+$")),
    ("clock_trunk", re.compile(r"^clock_(trunk|tap|pad)_\w+_buffer$")),
    ("macro_clock", re.compile(r"^\S+_clock_buffer$")),
    ("port_buffer", re.compile(r"^(input|output)\d+$")),
    ("interface_repeater", re.compile(r"^split_\w+$")),
    ("scan_inverter", re.compile(r"^\S+_scan_q$")),
]
TIE_CELL = re.compile(r"^TIE(HI|LO)")
FLOP = re.compile(r"^DFF")
SCAN_FLOP = re.compile(r"^SDF")

# Synthesized names, for a run without the synthesized netlist only
SYNTHESIZED_NAMES = re.compile(r"^(u_\S+|_\d+_|binding_expired\S*|rx_event\$\S+|slice_reset_n\$\S+)$")


def standard_cells(components, masters):
    """Name and master of each standard cell, without taps, fill, macros and blocks."""
    cells = {}
    for name, master in components:
        if support.PHYSICAL_ONLY.match(master) or master in support.KIT_MACROS or support.is_block(masters, master):
            continue
        # Fail on a master without a size
        support.master_area(masters, master)
        cells[re.sub(r"\\(.)", r"\1", name)] = master
    return cells


def read_synthesized(path, level, masters):
    netlist = netlist_reader.Netlist([path])
    if level in netlist.modules:
        module = netlist.modules[level]
    elif len(netlist.modules) == 1:
        module = next(iter(netlist.modules.values()))
    else:
        raise support.CheckError(f"{path} has no module {level} among {len(netlist.modules)} modules")
    cells = standard_cells(((name, entry[0]) for name, entry in module.instances.items()), masters)
    if not cells:
        raise support.CheckError(f"{path} holds no standard cells")
    return cells


def read_stage(path, masters):
    """Standard cells of a stage's DEF; a DEF cut short is an error."""
    support.require_file(path, "DEF")

    # Look for the closing line
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 4096))
        tail = handle.read()
    if not re.search(rb"^\s*END DESIGN\s*$", tail, re.M):
        raise support.CheckError(f"{path} is cut short: it does not end with END DESIGN")

    design = support.read_def(path)
    cells = standard_cells(((name, component["master"]) for name, component in design["components"].items()), masters)
    if not cells:
        raise support.CheckError(f"{path} holds no standard cells")
    return cells


def cause_of(name, master, synthesized):
    if support.SPARE.match(name):
        return "spare"
    if TIE_CELL.match(master):
        return "tie"
    if synthesized is not None and name in synthesized:
        return "synthesized"
    for cause, pattern in NAMED_CAUSES:
        if pattern.match(name):
            return cause
    if synthesized is None and SYNTHESIZED_NAMES.match(name):
        return "synthesized"
    return "unattributed"


def base_master(master):
    return re.sub(r"_(R|L|SL)$", "", master)


class Stage:
    """Cells of one stage by cause, with their sizing and the change since the stage before."""

    def __init__(self, label, cells, synthesized, origins, previous, masters):
        self.label = label
        self.cells = cells
        self.causes = {name: cause_of(name, master, synthesized) for name, master in cells.items()}
        self.figures = defaultdict(Counter)
        self.unattributed = sorted((name, master) for name, master in cells.items() if self.causes[name] == "unattributed")
        self.scan_swaps = 0
        self.scan_swap_area = 0.0
        self.flavor_only = Counter()
        self.removed_masters = defaultdict(Counter)

        for name, master in cells.items():
            cause = self.causes[name]
            area = support.master_area(masters, master)
            figures = self.figures[cause]
            figures["cells"] += 1
            figures["area"] += area

            # Size against the synthesized master, or against the one a repair gave first
            if synthesized is not None and name in synthesized:
                origin = synthesized[name]
            elif previous is None or name not in previous.cells:
                origin = master
            else:
                origin = origins.get(name, master)
            origins[name] = origin
            if origin != master:
                change = area - support.master_area(masters, origin)
                figures["resized"] += 1
                figures["sizing"] += change
                if FLOP.match(origin) and SCAN_FLOP.match(master):
                    self.scan_swaps += 1
                    self.scan_swap_area += change
                elif support.flavor(origin) and base_master(origin) == base_master(master):
                    self.flavor_only[cause] += 1

            # Count the change since the stage before
            if previous is not None and name not in previous.cells:
                figures["added"] += 1
            elif previous is not None and previous.cells[name] != master:
                figures["changed"] += 1

        # Count the cells that the stage removed
        if previous is not None:
            for name, master in previous.cells.items():
                if name not in cells:
                    self.figures[previous.causes[name]]["removed"] += 1
                    self.removed_masters[previous.causes[name]][master] += 1

    def total(self, key):
        return sum(figures[key] for figures in self.figures.values())

    def rows(self):
        for cause, _ in CAUSES:
            figures = self.figures.get(cause)
            if figures and any(figures.values()):
                yield cause, figures


def print_legend():
    support.progress("\ncauses:")
    for cause, step in CAUSES:
        support.progress(f"  {cause:<20} {step}")
    support.progress("resized and sizing um2: cells whose master differs from the synthesized one, or from the one that a")
    support.progress("  repair first gave, and the area that the change adds; changed: cells whose master the stage changed;")
    support.progress("  added and removed: cells new and gone since the stage before")


def print_stage(level, stage, synthesized_count):
    cells = stage.total("cells")
    area = stage.total("area")
    growth = f", {cells / synthesized_count:.2f} x the synthesized {synthesized_count}" if synthesized_count else ""
    support.progress(f"\n{level} {stage.label}: {cells} cells without taps and fill, {area:.2f} um2 of standard cells{growth}")
    support.progress(f"  {'cause':<20} {'cells':>7} {'area um2':>10} {'resized':>8} {'sizing um2':>11} {'changed':>8} "
                     f"{'added':>7} {'removed':>8}")
    for cause, figures in stage.rows():
        support.progress(f"  {cause:<20} {figures['cells']:>7} {figures['area']:>10.2f} {figures['resized']:>8} "
                         f"{figures['sizing']:>+11.2f} {figures['changed']:>8} {figures['added']:>7} {figures['removed']:>8}")
    support.progress(f"  {'total':<20} {cells:>7} {area:>10.2f} {stage.total('resized'):>8} {stage.total('sizing'):>+11.2f} "
                     f"{stage.total('changed'):>8} {stage.total('added'):>7} {stage.total('removed'):>8}")

    # Notes below the table
    if stage.scan_swaps:
        support.progress(f"  of the sizing, the scan swap: {stage.scan_swaps} flops, {stage.scan_swap_area:+.2f} um2")
    if stage.flavor_only:
        listed = ", ".join(f"{cause} {count}" for cause, count in stage.flavor_only.items())
        support.progress(f"  of the resized, threshold flavor alone: {listed}")
    for cause, removed in stage.removed_masters.items():
        listed = ", ".join(f"{master} {count}" for master, count in removed.most_common(5))
        support.progress(f"  removed {cause}: {listed}{', ...' if len(removed) > 5 else ''}")
    if stage.unattributed:
        support.progress(f"  unattributed: {len(stage.unattributed)} cells, first "
                         + ", ".join(f"{name} ({master})" for name, master in stage.unattributed[:8]))


def print_growth(level, stages, synthesized_count):
    support.progress(f"\n{level} growth by stage")
    support.progress(f"  {'stage':<14} {'cells':>7} {'area um2':>10} {'ratio':>6} {'added':>7} {'removed':>8} {'unattributed':>13}")
    for stage in stages:
        ratio = f"{stage.total('cells') / synthesized_count:.2f}" if synthesized_count else "-"
        support.progress(f"  {stage.label:<14} {stage.total('cells'):>7} {stage.total('area'):>10.2f} {ratio:>6} "
                         f"{stage.total('added'):>7} {stage.total('removed'):>8} {len(stage.unattributed):>13}")


def write_csv(path, level, stages):
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w", newline="") as handle:
        handle.write("# generated by checks/placed_cells.py; do not edit\n")
        writer = csv.writer(handle)
        writer.writerow(["level", "stage", "cause", "cells", "area_um2", "resized", "sizing_um2", "changed", "added", "removed"])
        for stage in stages:
            for cause, figures in stage.rows():
                writer.writerow([level, stage.label, cause, figures["cells"], f"{figures['area']:.4f}", figures["resized"],
                                 f"{figures['sizing']:.4f}", figures["changed"], figures["added"], figures["removed"]])


def stage_paths(build, level):
    """DEF of each A0 stage, and of the ECO where there is one."""
    paths = [(stage, os.path.join(build, level, stage, f"{level}.def")) for stage in A0_STAGES + B0_STAGES]
    return [(stage, path) for stage, path in paths if stage in A0_STAGES or os.path.exists(path)]


def stage_label(path):
    """Stage of a DEF from its folder, else the file's name."""
    folder = os.path.basename(os.path.dirname(os.path.abspath(path)))
    return folder if folder in A0_STAGES + B0_STAGES else os.path.splitext(os.path.basename(path))[0]


def main():
    parser = argparse.ArgumentParser(description="Count a level's standard cells and their area at each layout stage by the "
                                     "step that added them; a cell that no step accounts for is a miss.")
    parser.add_argument("--level", required=True)
    inputs = parser.add_mutually_exclusive_group(required=True)
    inputs.add_argument("--build", help="build folder: every stage of the level, and the ECO where there is one")
    inputs.add_argument("--def", dest="def_path", help="DEF of the one stage under judgement")
    parser.add_argument("--synth", help="synthesized netlist; the build's by default")
    parser.add_argument("--block-lef", action="append", default=[], help="abstract of a hardened block inside the level")
    parser.add_argument("--csv", help="table by stage and cause, as CSV")
    parser.add_argument("--report", help="copy of the output")
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    level = arguments.level
    name = f"placed cells {level}"
    verdict = support.Verdict(name)

    try:
        # Find the netlist and the stages
        netlist_path = arguments.synth
        if arguments.build:
            netlist_path = netlist_path or os.path.join(arguments.build, level, "synth", f"{level}.v")
            paths = stage_paths(arguments.build, level)
        else:
            paths = [(stage_label(arguments.def_path), arguments.def_path)]

        # Read the netlist, then each stage against the one before
        masters = support.read_lef_masters(support.kit_lef_paths() + arguments.block_lef)
        synthesized = None
        stages = []
        origins = {}
        if netlist_path:
            support.progress(f"reading the synthesized netlist {netlist_path}")
            synthesized = read_synthesized(netlist_path, level, masters)
            stages.append(Stage("synth", synthesized, synthesized, origins, None, masters))
            support.progress(f"  {len(synthesized)} standard cells")
        for label, path in paths:
            support.progress(f"reading {label}: {path}")
            cells = read_stage(path, masters)
            stages.append(Stage(label, cells, synthesized, origins, stages[-1] if stages else None, masters))
            support.progress(f"  {len(cells)} standard cells, {len(stages[-1].unattributed)} unattributed")
    except (support.CheckError, OSError, ValueError) as error:
        return support.cannot_run(name, error)

    # Print the tables
    synthesized_count = len(synthesized) if synthesized else 0
    print_legend()
    for stage in stages:
        print_stage(level, stage, synthesized_count)
    print_growth(level, stages, synthesized_count)
    if arguments.csv:
        write_csv(arguments.csv, level, stages)
        support.progress(f"wrote {arguments.csv}")

    # Judge the attribution of every stage read; the counts are a report only
    judged = stages[-1]
    for stage in stages:
        verdict.report(f"{stage.label} cells attributed", not stage.unattributed,
                       f"{len(stage.unattributed)} of {stage.total('cells')} cells match no cause"
                       + (", first " + ", ".join(f"{name} ({master})" for name, master in stage.unattributed[:8])
                          if stage.unattributed else ""))
    placed = judged.total("cells")
    figure = f"{judged.label}: {placed} placed cells, {judged.total('area'):.2f} um2" + (
        f", {placed / synthesized_count:.2f} x the synthesized {synthesized_count}" if synthesized_count else "")
    return verdict.finish(figure)

if __name__ == "__main__":
    sys.exit(main())
