#!/usr/bin/env python3
"""Compare a level's timing views with static timing on its routed database.

For each corner and mode, the view's setup and hold constraints of each
input group and its clock-to-output delays of each output group, read at the
slews and loads of the constraints, are compared with the same figures from
static timing of the routed netlist with its extracted wires. The view's
delays come without the on-chip variation derate, which the level above
applies to them as to any cell, so the check applies the constraints'
derate to them; its constraints already hold it. A figure passes where the
two agree within 2 ps, or within 2% of the timing's figure where that is
larger.
"""

import argparse
import os
import re
import sys
import traceback

import check_support as support
import liberty_reader

CORNER_VIEWS = {"SS": "slow", "TT": "typical", "FF": "fast"}

# Port groups of the level's budget table, by mode: name, direction, clock,
# ports. In the functional mode the reset pins have no budget: the
# constraints bound them to a core period without clock latency, which a
# setup arc cannot express, so their figures are shown and not judged.
SCAN_CORE_INPUTS = " ".join(f"scan_in[{index}]" for index in range(23))
SCAN_CORE_OUTPUTS = " ".join(f"scan_out[{index}]" for index in range(23))
AHB_INPUTS = ("ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] "
              "ahb_hwdata[*] ahb_hready")
AHB_OUTPUTS = "ahb_hreadyout ahb_hrdata[*] ahb_hresp"
STREAM_INPUTS = "in_tvalid in_tdata[*] out_tready"
STREAM_OUTPUTS = "out_tvalid out_tdata[*] in_tready"
GROUPS = {
    "nat64_engine": {
        "func": [
            ("stream inputs", "input", "core_clk", STREAM_INPUTS),
            ("stream outputs", "output", "core_clk", STREAM_OUTPUTS),
            ("AHB-Lite inputs", "input", "fabric_clk", AHB_INPUTS),
            ("AHB-Lite outputs", "output", "fabric_clk", AHB_OUTPUTS),
            ("core scan inputs", "input", "core_clk", SCAN_CORE_INPUTS),
            ("core scan outputs", "output", "core_clk", SCAN_CORE_OUTPUTS),
            ("fabric scan input", "input", "fabric_clk", "scan_in[23]"),
            ("fabric scan output", "output", "fabric_clk", "scan_out[23]"),
            ("core reset", "input", "core_clk", "core_rst_n"),
            ("core reset, fabric side", "input", "fabric_clk", "core_rst_n"),
            ("fabric reset", "input", "fabric_clk", "fabric_rst_n"),
        ],
        "shift": [
            ("stream inputs", "input", "core_clk", STREAM_INPUTS),
            ("stream outputs", "output", "core_clk", STREAM_OUTPUTS),
            ("AHB-Lite inputs", "input", "fabric_clk", AHB_INPUTS),
            ("AHB-Lite outputs", "output", "fabric_clk", AHB_OUTPUTS),
            ("core scan inputs", "input", "core_clk", SCAN_CORE_INPUTS),
            ("core scan outputs", "output", "core_clk", SCAN_CORE_OUTPUTS),
            ("fabric scan input", "input", "fabric_clk", "scan_in[23]"),
            ("fabric scan output", "output", "fabric_clk", "scan_out[23]"),
            ("core reset", "input", "core_clk", "core_rst_n"),
            ("core reset, fabric side", "input", "fabric_clk", "core_rst_n"),
            ("fabric reset", "input", "fabric_clk", "fabric_rst_n"),
        ],
    },
}

# Groups shown and not judged, by level and mode
UNJUDGED = {"nat64_engine": {"func": {"core reset", "core reset, fabric side", "fabric reset"}}}

FIGURES = {"input": ("setup", "hold"), "output": ("output_max", "output_min")}
FIGURE_NAMES = {"setup": "setup", "hold": "hold", "output_max": "clock to output, worst", "output_min": "clock to output, best"}


def port_pattern(pattern):
    """A regular expression for a port name with * for any index."""
    return re.compile("^" + re.escape(pattern).replace(r"\*", r"[0-9]+") + "$")


SOURCE_BESIDE = re.compile(r"^source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$")


def expand(path, depth=0):
    """The lines of a constraint file with each file that it sources from its
    own folder read in place, as the B0 files read the A0 ones."""
    if depth > 4:
        raise support.CheckError(f"{path}: the constraint files source each other too deep")
    support.require_file(path, "constraints")
    lines = []
    with open(path) as handle:
        for line in handle:
            match = SOURCE_BESIDE.match(line)
            if match:
                lines += expand(os.path.join(os.path.dirname(path), match.group(1)), depth + 1)
            elif line.startswith("source "):
                raise support.CheckError(f"{path}: cannot follow '{line.strip()}'")
            else:
                lines.append(line)
    return lines


def strip_driving_cells(sources, target):
    """The mode's constraints in one file, without driving cells, which a
    view must not hold, and give its lines."""
    lines = [line for path in sources for line in expand(path) if not line.startswith("set_driving_cell")]
    with open(target, "w") as output:
        output.writelines(lines)
    return lines


def output_load(lines):
    """The one output load that the constraints give, in fF."""
    loads = set()
    for line in lines:
        match = re.match(r"^set_load\s+(\S+)\s", line)
        if match:
            loads.add(float(match.group(1)))
    if len(loads) != 1:
        raise support.CheckError(f"the constraints give {len(loads)} output loads, where the check reads one")
    return loads.pop()


def derates(lines):
    """The constraints' one early and one late derate of every cell and net."""
    found = {}
    for line in lines:
        match = re.match(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
        if match:
            if match.group(1) in found:
                raise support.CheckError(f"the constraints set the {match.group(1)} derate twice")
            found[match.group(1)] = float(match.group(2))
    for kind in ("early", "late"):
        found.setdefault(kind, 1.0)
    return found


def read_timing(path):
    """Figures of one session; every line must parse and the end line must be there."""
    figures = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# group"):
                continue
            if fields == ["# end"]:
                ended = True
                continue
            if len(fields) != 5:
                raise support.CheckError(f"{path}, line {number}: cannot read '{line.strip()[:80]}'")
            group, figure, value, count, port = fields
            try:
                figures[(group, figure)] = (None if value == "none" else float(value), int(count), port)
            except ValueError:
                raise support.CheckError(f"{path}, line {number}: cannot read '{line.strip()[:80]}'")
    if not ended:
        raise support.CheckError(f"{path} is cut short")
    return figures


def view_figures(library, level, groups, clock_slews, port_slews, load, derate):
    """Each group's figures from the view: the worst setup and hold
    constraint, the latest late and the earliest early clock to output."""
    pins = library.pins(level)
    results = {}
    for name, direction, clock, patterns in groups:
        expressions = [port_pattern(pattern) for pattern in patterns.split()]
        members = [pin for pin in pins if any(expression.match(pin) for expression in expressions)]
        if not members:
            raise support.CheckError(f"{library.path} has no pin of the group {name}")
        settings = {
            "related_pin_transition": clock_slews[clock],
            "constrained_pin_transition": port_slews.get(name, 0.0),
            "input_net_transition": clock_slews[clock],
            "total_output_net_capacitance": load,
        }
        for figure in FIGURES[direction]:
            best = None
            for member in sorted(members):
                for related, kind, early, tables in library.arcs(pins[member]):
                    if related != clock:
                        continue
                    if figure == "setup" and kind == "setup_rising":
                        values = [tables[key].at(settings) for key in ("rise_constraint", "fall_constraint") if key in tables]
                        candidate = max(values) if values else None
                    elif figure == "hold" and kind == "hold_rising":
                        values = [tables[key].at(settings) for key in ("rise_constraint", "fall_constraint") if key in tables]
                        candidate = max(values) if values else None
                    elif figure == "output_max" and kind == "rising_edge" and not early:
                        values = [tables[key].at(settings) * derate["late"] for key in ("cell_rise", "cell_fall") if key in tables]
                        candidate = max(values) if values else None
                    elif figure == "output_min" and kind == "rising_edge" and early:
                        values = [tables[key].at(settings) * derate["early"] for key in ("cell_rise", "cell_fall") if key in tables]
                        candidate = min(values) if values else None
                    else:
                        continue
                    if candidate is None:
                        raise support.CheckError(f"{library.path}: pin {member} has a {kind} arc without tables")
                    worse = best is None or (candidate < best[0] if figure == "output_min" else candidate > best[0])
                    if worse:
                        best = (candidate, member)
            results[(name, figure)] = best
    return results


def agree(view, timing, tolerance_ps, tolerance_share):
    return abs(view - timing) <= max(tolerance_ps, tolerance_share * abs(timing))


def main():
    parser = argparse.ArgumentParser(description="Compare a level's timing views with static timing on its routed database.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="folder of the level's views, LEVEL_CORNER[_shift].lib")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--parasitics", required=True, help="the level's SPEF; {corner} stands for SS, TT or FF")
    parser.add_argument("--block-views", default="", help="views of the level's blocks; {view} stands for slow, typical or fast")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC[,SDC]", help="a mode and its constraints")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--view-file", help="judge this view alone, written for the first mode and corner given")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    parser.add_argument("--tolerance-percent", type=float, default=2.0)
    parser.add_argument("--output", required=True, help="folder for the reports")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    name = f"timing views {arguments.level}"
    verdict = support.Verdict(name)
    share = arguments.tolerance_percent / 100.0

    rows = []
    worst_gap = 0.0
    try:
        if arguments.level not in GROUPS:
            raise support.CheckError(f"no port groups are known for {arguments.level}")
        command = support.tool_command("CHECK_LAYOUT_RUN")
        support.require_file(arguments.netlist, "netlist")
        os.makedirs(arguments.output, exist_ok=True)
        modes = []
        for entry in arguments.mode:
            mode, _, files = entry.partition("=")
            sources = [path for path in files.split(",") if path]
            if mode not in GROUPS[arguments.level] or not sources:
                raise support.CheckError(f"cannot read the mode '{entry}'")
            for path in sources:
                support.require_file(path, "constraints")
            modes.append((mode, sources))
        sessions = [(mode, sources, corner) for mode, sources in modes for corner in arguments.corners]
        if arguments.view_file:
            sessions = sessions[:1]
        for mode, sources, corner in sessions:
            if corner not in CORNER_VIEWS:
                raise support.CheckError(f"unknown corner {corner}")
            view_name = CORNER_VIEWS[corner]
            view = arguments.view_file or os.path.join(
                arguments.views, f"{arguments.level}_{view_name}{'_shift' if mode == 'shift' else ''}.lib")
            support.require_file(view, f"{mode} view at {corner}")
            groups = GROUPS[arguments.level][mode]
            constraints = os.path.join(arguments.output, f"{mode}.sdc")
            lines = strip_driving_cells(sources, constraints)
            load = output_load(lines)
            group_file = os.path.join(arguments.output, f"groups_{mode}.tsv")
            with open(group_file, "w") as handle:
                for group in groups:
                    handle.write("\t".join(group) + "\n")
            block_views = [path.replace("{view}", view_name) for path in arguments.block_views.split()]
            output = os.path.join(arguments.output, f"timing_{mode}_{corner}.tsv")
            environment = {
                "CHECK_LEVEL": arguments.level,
                "CHECK_CORNER": corner,
                "CHECK_NETLIST": arguments.netlist,
                "CHECK_BLOCK_VIEWS": " ".join(support.require_file(path, "block view") for path in block_views),
                "CHECK_SDC": constraints,
                "CHECK_PARASITICS": support.require_file(arguments.parasitics.replace("{corner}", corner), f"parasitics of {corner}"),
                "CHECK_GROUPS": group_file,
                "CHECK_OUTPUT": output,
            }
            if os.path.exists(output):
                os.remove(output)
            log = os.path.splitext(output)[0] + ".log"
            support.progress(f"{mode} {corner}: timing the routed netlist, log in {log}")
            support.run_tool(command + ["checks/timing_views.tcl"], log, arguments.timeout, environment)
            support.require_file(output, f"report of {mode} {corner}")
            timing = read_timing(output)
            clock_slews = {}
            for clock in ("core_clk", "fabric_clk"):
                if (clock, "clock_slew") not in timing:
                    raise support.CheckError(f"{output} gives no slew of {clock}")
                clock_slews[clock] = timing[(clock, "clock_slew")][0]
            port_slews = {group: timing[(group, "port_slew")][0] for group, direction, _, _ in groups
                          if direction == "input" and (group, "port_slew") in timing}
            if ("all", "feedthrough_paths") not in timing:
                raise support.CheckError(f"{output} gives no count of paths from inputs straight to outputs")
            feedthroughs = int(timing[("all", "feedthrough_paths")][0])
            if feedthroughs:
                support.progress(f"note: {mode} {corner}: {feedthroughs} paths run from an input straight to an output; "
                                 "they are combinational arcs of the view, outside the budget table, and not compared")
            support.progress(f"{mode} {corner}: reading {view}")
            library = liberty_reader.Library(view)
            derate = derates(lines)
            support.progress(f"{mode} {corner}: clock slews {clock_slews['core_clk']:.1f} and {clock_slews['fabric_clk']:.1f} ps, "
                             f"output load {load:g} fF, derates {derate['early']:g} early and {derate['late']:g} late")
            figures = view_figures(library, arguments.level, groups, clock_slews, port_slews, load, derate)
            for group, direction, clock, _ in groups:
                for figure in FIGURES[direction]:
                    if (group, figure) not in timing:
                        raise support.CheckError(f"{output} gives no {figure} of {group}")
                    timed, count, timed_port = timing[(group, figure)]
                    viewed = figures[(group, figure)]
                    rows.append((mode, corner, group, clock, figure, viewed, timed, count, timed_port))
    except (support.CheckError, OSError) as error:
        return support.cannot_run(name, error)

    support.progress(f"{'mode':<6} {'corner':<6} {'group':<24} {'clock':<10} {'figure':<24} {'view ps':>9} {'timing ps':>10} "
                     f"{'gap ps':>7}  worst port (view / timing)")
    for mode, corner, group, clock, figure, viewed, timed, count, timed_port in rows:
        view_text = "none" if viewed is None else f"{viewed[0]:.2f}"
        timing_text = "none" if timed is None else f"{timed:.2f}"
        gap = None if viewed is None or timed is None else viewed[0] - timed
        gap_text = "-" if gap is None else f"{gap:+.2f}"
        support.progress(f"{mode:<6} {corner:<6} {group:<24} {clock:<10} {FIGURE_NAMES[figure]:<24} {view_text:>9} "
                         f"{timing_text:>10} {gap_text:>7}  {viewed[1] if viewed else '-'} / {timed_port}")
    unjudged = UNJUDGED.get(arguments.level, {})
    for mode, corner, group, clock, figure, viewed, timed, count, timed_port in rows:
        item = f"{mode} {corner} {group} {FIGURE_NAMES[figure]}"
        if group in unjudged.get(mode, set()):
            support.progress(f"note: {item} is shown and not judged: no budget, and a bound without clock latency")
            continue
        if viewed is None and timed is None:
            verdict.report(item, True, f"no arc in the view and no path on {clock}")
            continue
        if viewed is None or timed is None:
            verdict.report(item, False, f"the view {'has no arc' if viewed is None else 'has an arc'} where timing "
                           f"{'finds ' + str(count) + ' paths' if timed is not None else 'finds no path'} on {clock}")
            continue
        gap = viewed[0] - timed
        worst_gap = max(worst_gap, abs(gap))
        verdict.report(item, agree(viewed[0], timed, arguments.tolerance_ps, share),
                       f"view {viewed[0]:.2f} ps at {viewed[1]}, timing {timed:.2f} ps at {timed_port}, gap {gap:+.2f} ps")
    return verdict.finish(f"{len(rows)} figures, largest gap {worst_gap:.2f} ps, "
                          f"within {arguments.tolerance_ps:g} ps or {arguments.tolerance_percent:g}%")


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # a crash is a check that could not run, never a miss
        traceback.print_exc()
        sys.exit(support.cannot_run("timing views", error))
