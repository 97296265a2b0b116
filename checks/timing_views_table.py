#!/usr/bin/env python3
"""Write the timing view check's figures as CSV for a run record.

Reads the reports that checks/timing_views.py wrote (their table lines), one
for each revision, and prints for each revision, mode, corner, port group and
figure the view's value, the static timing's and their gap, in ps. Every
table line of a report must parse.
"""

import argparse
import re
import sys

ROW = re.compile(r"^(func|shift)\s+(SS|TT|FF)\s+(.+?)\s{2,}(core_clk|fabric_clk)\s+(setup|hold|clock to output, worst|clock to output, best)"
                 r"\s+(-?[\d.]+|none)\s+(-?[\d.]+|none)\s+([+-][\d.]+|-)\s")
SHORT = {"setup": "setup", "hold": "hold", "clock to output, worst": "out max", "clock to output, best": "out min"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", metavar="REVISION=REPORT", help="a revision and the check's report of it")
    parser.add_argument("--source", default="", help="the run that wrote the reports, named in the first line")
    arguments = parser.parse_args()
    print(f"# Written by checks/timing_views_table.py from the view check's reports{' of ' + arguments.source if arguments.source else ''}")
    print("revision,mode,corner,port group,clock,figure,view ps,timing ps,gap ps")
    for entry in arguments.reports:
        revision, _, path = entry.partition("=")
        if not revision or not path:
            sys.exit(f"cannot read '{entry}'")
        rows = 0
        with open(path) as handle:
            for line in handle:
                if re.match(r"^(func|shift)\s+(SS|TT|FF)\s", line):
                    match = ROW.match(line)
                    if not match:
                        sys.exit(f"{path}: cannot read '{line.strip()}'")
                    mode, corner, group, clock, figure, view, timing, gap = match.groups()
                    print(f'{revision},{mode},{corner},"{group}",{clock},{SHORT[figure]},{view},{timing},{gap.lstrip("+")}')
                    rows += 1
        if not rows:
            sys.exit(f"{path} holds no figures")


if __name__ == "__main__":
    main()
