#!/usr/bin/env python3
"""Splice the wiring of some nets from one DEF into another."""

import argparse
import sys


def entries(lines, section):
    """Entries of a DEF section by name, each a list of lines, and the section's bounds."""
    start = next(index for index, line in enumerate(lines) if line.startswith(f"{section} "))
    end = next(index for index in range(start, len(lines)) if lines[index].startswith(f"END {section}"))
    found = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        if line.lstrip().startswith("- ") and current is None:
            name = line.split()[1].replace("\\", "")
            current = [line]
            found[name] = current
            order.append(name)
        elif current is not None:
            current.append(line)
        if current is not None and line.rstrip().endswith(";"):
            current = None
    return start, end, found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF whose wiring stays")
    parser.add_argument("--routed", required=True, help="DEF with the new wiring of the nets")
    parser.add_argument("--nets", required=True, help="file of the nets to take, one a line")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip().replace("\\", "") for line in handle if line.strip()]
    with open(args.base) as handle:
        base = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")
    print(f"splice: {len(names)} nets from {args.routed} into {args.base}", flush=True)

    # Take the nets' entries from the routed DEF
    base_start, base_end, base_nets, base_order = entries(base, "NETS")
    _, _, routed_nets, _ = entries(routed, "NETS")
    missing = [name for name in names if name not in base_nets or name not in routed_nets]
    if missing:
        sys.exit(f"splice: nets missing from a DEF: {missing[:10]}")
    unrouted = [name for name in names if not any("ROUTED" in line for line in routed_nets[name])]
    for name in names:
        base_nets[name] = routed_nets[name]

    # Add the vias that the router made
    via_start, via_end, base_vias, via_order = entries(base, "VIAS")
    _, _, routed_vias, routed_via_order = entries(routed, "VIAS")
    added_vias = [name for name in routed_via_order if name not in base_vias]
    for name in routed_via_order:
        if name in base_vias and base_vias[name] != routed_vias[name]:
            sys.exit(f"splice: via {name} differs between the two DEFs")

    # Write the base with the new entries
    output = base[:via_start]
    output.append(f"VIAS {len(via_order) + len(added_vias)} ;")
    for name in via_order + added_vias:
        output.extend(base_vias.get(name) or routed_vias[name])
    output.extend(base[via_end:base_start + 1])
    for name in base_order:
        output.extend(base_nets[name])
    output.extend(base[base_end:])
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice: {len(names)} nets taken, {len(added_vias)} vias added, {len(unrouted)} nets left without wiring"
          + (f" ({', '.join(unrouted[:10])})" if unrouted else ""))


if __name__ == "__main__":
    main()
