#!/usr/bin/env python3
"""Four-state reset simulation of the top level's RTL."""

import argparse
import glob
import json
import os
import re
import sys

import check_support as support


def main():
    parser = argparse.ArgumentParser(description="Simulate the RTL from unknown state through its resets and judge its control outputs.")
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models, for the clock gate cell")
    parser.add_argument("--bench", default="checks/reset_x_tb.sv")
    parser.add_argument("--settings", help="file of plusargs that replace the reset lengths")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--report", help="copy of the output")
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    name = "reset x"
    verdict = support.Verdict(name)

    try:
        command = support.tool_command("CHECK_SIMULATE")
        design = json.load(open(support.require_file(arguments.design, "design description")))
        files = [support.require_file(path, "RTL") for path in design["files"]]
        for path in arguments.macro_models:
            support.require_file(path, "macro model")
        support.require_file(arguments.bench, "bench")
        cells = sorted(glob.glob(os.path.join(arguments.cell_models, "asap7sc7p5t_*_RVT_TT_*.v")))
        if not cells:
            raise support.CheckError(f"no cell models in {arguments.cell_models}")
        plusargs = []
        if arguments.settings:
            lines = open(support.require_file(arguments.settings, "settings")).read().splitlines()
            plusargs = [word for line in lines if not line.startswith("#") for word in line.split()]
            if not all(word.startswith("+") for word in plusargs):
                raise support.CheckError(f"{arguments.settings} holds more than plusargs")
        os.makedirs(arguments.output, exist_ok=True)
        file_list = os.path.join(arguments.output, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(cells + list(arguments.macro_models) + files + [arguments.bench]) + "\n")
        support.progress(f"simulating {design['top']} from {len(files)} RTL files in four states, plusargs {' '.join(plusargs) or 'none'}")
        words = [word.replace("{files}", file_list).replace("{top}", "reset_x_tb").replace("{seed}", str(arguments.seed))
                 for word in command] + plusargs
        log = os.path.join(arguments.output, "simulation.log")
        try:
            seconds = support.run_tool(words, log, arguments.timeout, show_tail=False)
        except support.CheckError as error:
            # The bench ends with $error on a miss, which the simulator counts
            # as a failed run; its lines below tell the miss
            if not os.path.exists(log):
                raise
            seconds = None
            failure = str(error)
        else:
            failure = None
        lines = open(log, errors="replace").read().splitlines()
    except (support.CheckError, OSError, KeyError, ValueError) as error:
        return support.cannot_run(name, error)

    for line in lines:
        if line.startswith("RESET X"):
            support.progress(line)
    status = [line for line in lines if line.startswith("RESET X: STATUS read")]
    summary = [re.search(r"(\d+) samples, (\d+) unknown", line) for line in lines]
    summary = [match for match in summary if match]
    passed = any(line.strip() == "RESET X PASS" for line in lines)
    failed = any("RESET X FAIL" in line for line in lines) or failure is not None
    if not summary or not status or passed == failed:
        return support.cannot_run(name, failure or f"the bench did not finish; log in {log}")
    samples, unknown = (int(value) for value in summary[-1].groups())
    verdict.report("control outputs after reset", unknown == 0 and samples > 0 and not failed,
                   f"{unknown} unknown of {samples} clock-edge samples of in_tready, out_tvalid, ahb_hreadyout, "
                   f"ahb_hresp and the slices' handshakes")
    verdict.report("STATUS read", "response 0" in status[-1] and not re.search(r"read \S*[xz]", status[-1]),
                   status[-1].split(": ", 1)[1])
    if seconds is not None:
        support.progress(f"simulation took {seconds:.0f} s, log in {log}")
    return verdict.finish(f"{unknown} unknown control samples of {samples}")


if __name__ == "__main__":
    sys.exit(main())
