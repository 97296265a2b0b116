#!/usr/bin/env python3
"""Turn output ports of a flat netlist into plain wires, and drop cells."""

import argparse
import fnmatch
import re
import sys


def drop_ports(text, names):
    header = re.search(r"\bmodule\s+\\?\S+\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit("drop_ports: no module header found")
    items = [item.strip() for item in header[1].split(",")]
    kept, declarations, found = [], [], set()
    for item in items:
        words = re.findall(r"\\\S+|\[[^\]]*\]|[A-Za-z_][\w$]*", item)
        name = words[-1] if words else ""
        if name in names:
            found.add(name)
            if words[0] == "output":
                declarations.append("  wire " + " ".join(words[1:]) + ";")
            continue
        kept.append(item)
    missing = set(names) - found
    if missing:
        raise SystemExit(f"drop_ports: no port named {' '.join(sorted(missing))}")
    body = text[header.end():]
    for name in names:
        body = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", rf"\1wire\2{name};", body, flags=re.M)
    return text[:header.start(1)] + ",\n    ".join(kept) + ");\n" + "\n".join(declarations) + body


def drop_cells(text, patterns):
    """Remove every instance of a cell that matches one of the patterns."""
    count = 0

    def keep(match):
        nonlocal count
        if any(fnmatch.fnmatch(match[1], pattern) for pattern in patterns):
            count += 1
            return ""
        return match[0]

    text = re.sub(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\([^;]*\);\n", keep, text, flags=re.M)
    return text, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ports", nargs="+", help="output ports that become wires")
    parser.add_argument("--cells", nargs="*", default=[], help="cells to drop, as patterns")
    options = parser.parse_args()
    text = drop_ports(sys.stdin.read(), options.ports)
    text, count = drop_cells(text, options.cells)
    sys.stdout.write(text)
    print(f"drop_ports: {' '.join(options.ports)} now wires, {count} cells dropped", file=sys.stderr)


if __name__ == "__main__":
    main()
