"""Flat timing sessions of a level and its hardened blocks."""

import os
import re

import check_support as support


def block_instances(netlist, module):
    """Names of the instances of a module in a netlist."""
    support.require_file(netlist, "netlist")
    found = []
    pattern = re.compile(rf"^\s*{re.escape(module)}\s+(\\\S+\s|\S+)\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found.append(match.group(1).strip().lstrip("\\"))
    return found


def corner_file(pattern, corner):
    path = pattern.replace("{corner}", corner)
    return support.require_file(path, f"parasitics of {corner}")


def add_arguments(parser):
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--parasitics", required=True, help="the level's SPEF; {corner} stands for SS, TT or FF")
    parser.add_argument("--block", help="module name of the hardened block, linked from its netlist")
    parser.add_argument("--block-netlist", help="the block's netlist")
    parser.add_argument("--block-parasitics", help="the block's SPEF; {corner} stands for SS, TT or FF")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC[,SDC]", help="a mode and its constraints")
    parser.add_argument("--extra-sdc", help="constraints read after each mode's")
    parser.add_argument("--clocks", choices=["propagated", "ideal"], default="propagated")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--output", required=True, help="folder for the reports")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")


class Sessions:
    """Build the environment of each corner and mode and run a script in it."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.command = support.tool_command("CHECK_LAYOUT_RUN")
        self.modes = []
        for entry in arguments.mode:
            name, _, files = entry.partition("=")
            constraint_files = [path for path in files.split(",") if path]
            if not name or not constraint_files:
                raise support.CheckError(f"cannot read the mode '{entry}'")
            if arguments.extra_sdc:
                constraint_files.append(arguments.extra_sdc)
            for path in constraint_files:
                support.require_file(path, "constraints")
            self.modes.append((name, constraint_files))
        netlists = [arguments.netlist]
        self.instances = []
        if arguments.block:
            if not arguments.block_netlist or not arguments.block_parasitics:
                raise support.CheckError("a block needs --block-netlist and --block-parasitics")
            self.instances = block_instances(arguments.netlist, arguments.block)
            if not self.instances:
                raise support.CheckError(f"{arguments.netlist} holds no instance of {arguments.block}")
            netlists.insert(0, support.require_file(arguments.block_netlist, "block netlist"))
        support.require_file(arguments.netlist, "netlist")
        self.netlists = netlists
        os.makedirs(arguments.output, exist_ok=True)
        support.progress(f"{arguments.level}: {len(self.modes)} modes, corners {' '.join(arguments.corners)}, "
                         f"clocks {arguments.clocks}" +
                         (f", {len(self.instances)} copies of {arguments.block}: {' '.join(self.instances)}" if self.instances else ""))

    def run(self, script, mode, constraint_files, corner, output):
        arguments = self.arguments
        block_parasitics = []
        for instance in self.instances:
            block_parasitics += [instance, corner_file(arguments.block_parasitics, corner)]
        environment = {
            "CHECK_LEVEL": arguments.level,
            "CHECK_CORNER": corner,
            "CHECK_NETLISTS": " ".join(self.netlists),
            "CHECK_SDC": " ".join(constraint_files),
            "CHECK_CLOCKS": arguments.clocks,
            "CHECK_PARASITICS": corner_file(arguments.parasitics, corner),
            "CHECK_BLOCK_PARASITICS": " ".join(block_parasitics),
            "CHECK_OUTPUT": output,
        }
        log = os.path.splitext(output)[0] + ".log"
        support.progress(f"  {mode} {corner}: running {script}, log in {log}")
        seconds = support.run_tool(self.command + [script], log, arguments.timeout, environment)
        support.require_file(output, f"report of {mode} {corner}")
        return seconds
