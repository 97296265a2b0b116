#!/usr/bin/env python3
"""Flat setup and hold of a level with its hardened blocks."""

import argparse
import os
import sys

import check_support as support
import flat_sessions


def read_figures(path):
    """Figures of one session; every line must parse and the end line must be there."""
    figures = {}
    classes = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# check"):
                continue
            if fields == ["# end"]:
                ended = True
                continue
            try:
                if len(fields) == 3 and fields[1] in ("worst_ps", "total_ps", "failing"):
                    figures[(fields[0], fields[1])] = float(fields[2])
                elif len(fields) == 6 and fields[1] == "class":
                    classes[(fields[0], fields[2])] = (float(fields[3]), fields[4], fields[5])
                elif len(fields) == 4 and fields[1] == "unannotated":
                    figures[("all", "unannotated")] = int(fields[2])
                    figures[("all", "first_unannotated")] = fields[3]
                else:
                    raise ValueError
            except ValueError:
                raise support.CheckError(f"{path}, line {number}: cannot read '{line.strip()[:80]}'")
    needed = [(check, figure) for check in ("setup", "hold") for figure in ("worst_ps", "total_ps", "failing")]
    missing = [key for key in needed + [("all", "unannotated")] if key not in figures]
    if not ended or missing:
        raise support.CheckError(f"{path} is cut short" + (f", without {missing[0]}" if missing else ""))
    return figures, classes


def main():
    parser = argparse.ArgumentParser(description="Time a level flat with its blocks at the slow and fast corners.")
    flat_sessions.add_arguments(parser)
    parser.add_argument("--report", help="copy of the output")
    parser.set_defaults(corners=["SS", "FF"])
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    name = f"flat timing {arguments.level}"
    verdict = support.Verdict(name)

    results = []
    try:
        sessions = flat_sessions.Sessions(arguments)
        for mode, constraint_files in sessions.modes:
            for corner in arguments.corners:
                output = os.path.join(arguments.output, f"timing_{mode}_{corner}.tsv")
                sessions.run("checks/flat_timing.tcl", mode, constraint_files, corner, output)
                results.append((mode, corner) + read_figures(output))
    except (support.CheckError, OSError) as error:
        return support.cannot_run(name, error)

    support.progress(f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'tns ps':>10} {'ends':>6} {'hold ps':>9} {'ths ps':>10} {'ends':>6}")
    worst = {"setup": None, "hold": None}
    for mode, corner, figures, classes in results:
        support.progress(f"{mode:<6} {corner:<6} {figures[('setup', 'worst_ps')]:>9.1f} {figures[('setup', 'total_ps')]:>10.1f} "
                         f"{figures[('setup', 'failing')]:>6.0f} {figures[('hold', 'worst_ps')]:>9.1f} "
                         f"{figures[('hold', 'total_ps')]:>10.1f} {figures[('hold', 'failing')]:>6.0f}")
        for (check, part), (slack, start, end) in sorted(classes.items()):
            support.progress(f"       {check:<5} {part:<15} {slack:>9.1f}  {start} -> {end}")
    for mode, corner, figures, classes in results:
        label = f"{mode} {corner}"
        for check in ("setup", "hold"):
            slack = figures[(check, "worst_ps")]
            worst[check] = slack if worst[check] is None else min(worst[check], slack)
            verdict.report(f"{label} {check}", slack >= 0,
                           f"worst {slack:.1f} ps, {figures[(check, 'failing')]:.0f} failing endpoints, total {figures[(check, 'total_ps')]:.1f} ps")
        unannotated = figures[("all", "unannotated")]
        verdict.report(f"{label} parasitics", unannotated == 0,
                       f"{unannotated} loaded nets without parasitics, constants aside" +
                       (f", first driver {figures[('all', 'first_unannotated')]}" if unannotated else ""))
    if arguments.clocks == "ideal":
        support.progress("note: clocks are ideal, because this stage has no clock tree; hold is judged without skew")
    return verdict.finish(f"setup {worst['setup']:.1f} ps, hold {worst['hold']:.1f} ps")


if __name__ == "__main__":
    sys.exit(main())
