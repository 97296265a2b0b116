#!/usr/bin/env python3
"""Clock insertion delay, skew and clock-net slew of a flat level."""

import argparse
import os
import sys

import check_support as support
import flat_sessions


def read_pins(path):
    """Rows of a clock pin report; every line must parse and the end line must match."""
    pins = []
    unannotated = []
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# pin"):
                continue
            if fields[0] == "# unannotated" and len(fields) == 2:
                unannotated.append(fields[1])
                continue
            if fields[0] == "# end" and len(fields) == 3:
                end = int(fields[1].split()[0])
                continue
            if len(fields) != 6:
                raise support.CheckError(f"{path}, line {number}: cannot read '{line.strip()[:80]}'")
            name, kind, clocks, slew, early, late = fields
            try:
                pins.append({"name": name, "kind": kind, "clocks": clocks.split(","), "slew": float(slew),
                             "early": None if early == "-" else float(early),
                             "late": None if late == "-" else float(late)})
            except ValueError:
                raise support.CheckError(f"{path}, line {number}: cannot read '{line.strip()[:80]}'")
    if end is None or end != len(pins):
        raise support.CheckError(f"{path} is cut short: {len(pins)} pins, end line {end}")
    return pins, unannotated


def main():
    parser = argparse.ArgumentParser(description="Measure the clock trees of a flat level at every corner and mode.")
    flat_sessions.add_arguments(parser)
    parser.add_argument("--clock", default="core_clk", help="clock whose insertion delay and skew are judged")
    parser.add_argument("--slew-limit", type=float, required=True, help="ps, at every clock tree pin")
    parser.add_argument("--latency-limit", type=float, required=True, help="ps, at every register of the clock")
    parser.add_argument("--skew-limit", type=float, required=True, help="ps, between the registers of the clock")
    parser.add_argument("--report", help="copy of the output")
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    name = f"clock tree {arguments.level}"
    verdict = support.Verdict(name)
    if arguments.clocks != "propagated":
        return support.cannot_run(name, "the clocks are ideal, so this stage has no clock tree to measure")

    results = []
    try:
        sessions = flat_sessions.Sessions(arguments)
        for mode, constraint_files in sessions.modes:
            for corner in arguments.corners:
                output = os.path.join(arguments.output, f"clock_{mode}_{corner}.tsv")
                seconds = sessions.run("checks/clock_tree.tcl", mode, constraint_files, corner, output)
                pins, unannotated = read_pins(output)
                results.append((mode, corner, pins, unannotated, seconds))
    except (support.CheckError, OSError) as error:
        return support.cannot_run(name, error)

    support.progress(f"{'mode':<6} {'corner':<6} {'pins':>7} {'buffers':>7} {'worst slew':>10} {'over':>5} "
                     f"{'latency':>8} {'early':>7} {'skew':>6} {'macros':>15}  worst slew pin")
    worst_latency = 0.0
    worst_skew = 0.0
    worst_slew = 0.0
    for mode, corner, pins, unannotated, seconds in results:
        label = f"{mode} {corner}"
        buffers = [pin for pin in pins if pin["kind"] == "buffer"]
        over = [pin for pin in pins if pin["slew"] > arguments.slew_limit]
        slowest = max(pins, key=lambda pin: pin["slew"]) if pins else None

        # Take each register's latency midway between early and late, which
        # leaves the 5% derates out
        sinks = [pin for pin in pins if pin["kind"] == "register" and arguments.clock in pin["clocks"] and pin["late"] is not None]
        macros = [pin for pin in pins if pin["kind"] == "macro" and arguments.clock in pin["clocks"] and pin["late"] is not None]
        latencies = [(pin["early"] + pin["late"]) / 2 for pin in sinks]
        macro_latencies = [(pin["early"] + pin["late"]) / 2 for pin in macros]
        latency = max(latencies + macro_latencies) if latencies else 0.0
        early = min(latencies) if latencies else 0.0
        skew = max(latencies) - early if latencies else 0.0
        macro_range = f"{min(macro_latencies):.0f}-{max(macro_latencies):.0f}" if macro_latencies else "none"
        support.progress(f"{mode:<6} {corner:<6} {len(pins):>7} {len(buffers):>7} {slowest['slew'] if slowest else 0:>10.1f} "
                         f"{len(over):>5} {latency:>8.1f} {early:>7.1f} {skew:>6.1f} {macro_range:>15}  "
                         f"{slowest['name'] + ' (' + slowest['kind'] + ')' if slowest else ''}")

        # Show where the early and late registers sit in the hierarchy
        parts = {}
        for pin, value in zip(sinks, latencies):
            part = pin["name"].split("/")[0] if pin["name"].count("/") > 1 else "top"
            parts.setdefault(part, []).append(value)
        if len(parts) > 1:
            support.progress("       registers by part: " + ", ".join(
                f"{part} {min(values):.0f}-{max(values):.0f}" for part, values in sorted(parts.items())))
        verdict.report(f"{label} tree", len(buffers) > 0 and len(sinks) > 0,
                       f"{len(sinks)} registers on {arguments.clock}, {len(buffers)} clock buffer pins")
        verdict.report(f"{label} parasitics", not unannotated,
                       f"{len(unannotated)} clock drivers without parasitics" + (f", first {unannotated[0]}" if unannotated else ""))
        verdict.report(f"{label} clock slew", bool(pins) and not over,
                       f"{len(over)} of {len(pins)} clock pins over {arguments.slew_limit:g} ps, worst {slowest['slew']:.1f} ps at {slowest['name']}"
                       if pins else "no clock pin found")
        verdict.report(f"{label} insertion delay", bool(sinks) and latency <= arguments.latency_limit,
                       f"{latency:.1f} ps at the latest register or macro of {arguments.clock}, at most {arguments.latency_limit:g} ps")
        verdict.report(f"{label} skew", bool(sinks) and skew <= arguments.skew_limit,
                       f"{skew:.1f} ps between the registers at {early:.1f} and {early + skew:.1f} ps, at most {arguments.skew_limit:g} ps")
        worst_latency = max(worst_latency, latency)
        worst_skew = max(worst_skew, skew)
        worst_slew = max(worst_slew, slowest["slew"] if slowest else 0.0)
    support.progress("note: latency is taken midway between the early and late arrival, so the 5% derates are left out; "
                     "macro clock pins count for the insertion delay and are listed but not judged for skew")
    return verdict.finish(f"insertion delay {worst_latency:.1f} ps (limit {arguments.latency_limit:g}), "
                          f"skew {worst_skew:.1f} ps (limit {arguments.skew_limit:g}), "
                          f"clock slew {worst_slew:.1f} ps (limit {arguments.slew_limit:g})")


if __name__ == "__main__":
    sys.exit(main())
