#!/usr/bin/env python3
"""Scan shift through every chain of a level."""

import argparse
import glob
import os
import random
import re
import sys

import check_support as support
import netlist_reader

REPEATER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_PERIOD_NS = 10
SETTLE_NS = 2


def plain(name):
    return name.replace("\\", "")


def read_chain_report(path):
    """Rows of the stitch report: index, clock or block, length, first and last flop."""
    support.require_file(path, "chain report")
    chains = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise support.CheckError(f"{path}, line {number}: cannot read '{line.strip()[:80]}'")
        chains[int(fields[0])] = {"clock": fields[1], "length": int(fields[2]),
                                  "first": plain(fields[3]), "last": plain(fields[4])}
    if not chains:
        raise support.CheckError(f"{path} lists no chain")
    return chains


class Tracer:
    """Follow a chain from its scan input to its scan output, into hardened blocks and out."""

    def __init__(self, netlist, level, block, directions):
        self.connections = {level: netlist_reader.Connectivity(netlist, level, directions)}
        self.block = block
        if block:
            self.connections[block] = netlist_reader.Connectivity(netlist, block, directions)
        self.level = level

    def master(self, connectivity, instance):
        return connectivity.module.instances[instance][0]

    def reach(self, connectivity, net):
        """Loads of a net past repeaters, each with the inversions on its way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in connectivity.loads.get(current, []):
                if instance != "PORT" and pin == "A":
                    master = self.master(connectivity, instance)
                    if REPEATER.match(master) or INVERTER.match(master):
                        output = connectivity.net_of(instance, "Y")
                        if output is not None:
                            pending.append((output, parity ^ (1 if INVERTER.match(master) else 0)))
                            continue
                found.append((instance, pin, parity))
        return found

    def trace(self, index):
        connectivity = self.connections[self.level]
        net = connectivity.root(f"scan_in[{index}]")
        flops = []
        inversions = 0
        inside = None
        seen = set()
        while True:
            if len(flops) > 200000:
                raise support.CheckError(f"chain {index} does not end")
            loads = self.reach(connectivity, net)
            scan_inputs = [(instance, parity) for instance, pin, parity in loads
                           if instance != "PORT" and pin == "SI" and SCAN_FLOP.match(self.master(connectivity, instance))]
            entries = [(instance, pin, parity) for instance, pin, parity in loads
                       if instance != "PORT" and self.block and self.master(connectivity, instance) == self.block
                       and pin.startswith("scan_in[")]
            exits = [(pin, parity) for instance, pin, parity in loads if instance == "PORT" and pin.startswith("scan_out[")]
            if len(scan_inputs) + len(entries) + len(exits) > 1:
                raise support.CheckError(f"chain {index} forks after {len(flops)} flops: "
                                         f"{len(scan_inputs)} scan inputs, {len(entries)} block inputs, {len(exits)} scan outputs")
            prefix = f"{inside[1]}/" if inside else ""
            if scan_inputs:
                flop, parity = scan_inputs[0]
                if prefix + flop in seen:
                    raise support.CheckError(f"chain {index} loops at {prefix + flop}")
                seen.add(prefix + flop)
                flops.append(prefix + flop)
                inversions += parity + 1
                net = connectivity.net_of(flop, "QN")
                if net is None:
                    raise support.CheckError(f"chain {index}: {prefix + flop} has no QN net")
                continue
            if entries:
                instance, pin, parity = entries[0]
                inside = (connectivity, instance)
                inversions += parity
                connectivity = self.connections[self.block]
                net = connectivity.root(pin)
                continue
            if not exits:
                raise support.CheckError(f"chain {index} ends after {len(flops)} flops without reaching a scan output")
            pin, parity = exits[0]
            inversions += parity
            if inside:
                outer, instance = inside
                net = outer.net_of(instance, pin)
                if net is None:
                    raise support.CheckError(f"chain {index}: {instance} {pin} is not connected")
                connectivity = outer
                inside = None
                continue
            if pin != f"scan_out[{index}]":
                raise support.CheckError(f"chain {index} comes out at {pin}")
            return flops, inversions % 2


def cell_models(folder, output):
    """The kit's cell models, and empty ones for the cells without function."""
    paths = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not paths:
        raise support.CheckError(f"no cell models in {folder}")
    stub = os.path.join(output, "physical_cells.v")
    with open(stub, "w") as handle:
        handle.write("module TAPCELL_ASAP7_75t_R;\nendmodule\n")
    return paths + [stub]


def simulation_netlist(path, output, index):
    """Copy a netlist with every flavor's cells named as the RVT models."""
    text = open(path).read()
    text = re.sub(r"\b([A-Za-z0-9]+_ASAP7_75t)_(L|SL)\b", r"\1_R", text)

    # Number the copies, since both levels' netlists may have one file name
    copy = os.path.join(output, f"netlist_{index}_{os.path.basename(path)}")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def bench(module, width, cycles, clocks, pattern_path):
    """Testbench text: shift the pattern in with scan_en and test_mode high and print scan_out after every edge."""
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;"]
    connections = []
    for port, (direction, bits) in module.ports.items():
        declared = f"[{len(bits) - 1}:0] " if port in module.widths else ""
        if direction == "input":
            if port in clocks:
                value = "1'b0"
            elif port in ("scan_en", "test_mode") or port.endswith("_rst_n"):
                value = f"{len(bits)}'b" + "1" * len(bits)
            else:
                value = f"{len(bits)}'b0"
            lines.append(f"  reg {declared}{port} = {value};")
        else:
            lines.append(f"  wire {declared}{port};")
        connections.append(f".{port}({port})")
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles}];",
        "  integer cycle;",
        f"  {module.name} dut ({', '.join(connections)});",
    ]
    for clock in clocks:
        lines.append(f"  always #{CLOCK_PERIOD_NS // 2} {clock} = ~{clock};")
    first_clock = clocks[0]
    lines += [
        "  initial begin",
        f"    $readmemb(\"{pattern_path}\", pattern);",
        "    scan_in = pattern[0];",
        f"    for (cycle = 1; cycle <= {cycles}; cycle = cycle + 1) begin",
        f"      @(posedge {first_clock});",
        f"      #{SETTLE_NS};",
        "      $display(\"S %0d %b\", cycle, scan_out);",
        "      scan_in = pattern[cycle];",
        "    end",
        "    $display(\"SCAN DONE\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def read_outputs(path, width, cycles):
    """The scan outputs after each edge, chain 0 first; every line must parse."""
    outputs = {}
    done = False
    for line in open(path, errors="replace"):
        match = re.match(r"^S (\d+) ([01xzXZ]+)\s*$", line)
        if match:
            bits = match.group(2).lower()
            if len(bits) != width:
                raise support.CheckError(f"{path}: {len(bits)} scan outputs in '{line.strip()}', want {width}")
            outputs[int(match.group(1))] = bits[::-1]
        elif line.startswith("SCAN DONE"):
            done = True
    if not done or len(outputs) != cycles:
        raise support.CheckError(f"{path}: the shift ended after {len(outputs)} of {cycles} edges")
    return outputs


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a level's netlist.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch report of the level")
    parser.add_argument("--block", help="module name of a hardened block whose chains the level passes")
    parser.add_argument("--block-netlist")
    parser.add_argument("--block-chains", help="the stitch report of the block")
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--length-limit", type=int, required=True, help="most flops in one chain")
    parser.add_argument("--extra-cycles", type=int, default=64, help="edges beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--report", help="copy of the output")
    arguments = parser.parse_args()
    support.log_to(arguments.report)
    name = f"scan shift {arguments.level}"
    verdict = support.Verdict(name)

    try:
        command = support.tool_command("CHECK_SIMULATE")
        os.makedirs(arguments.output, exist_ok=True)

        # Read the chain order from the stitch reports and trace it in the netlist
        chains = read_chain_report(arguments.chains)
        block_chains = read_chain_report(arguments.block_chains) if arguments.block else {}
        paths = ([arguments.block_netlist] if arguments.block else []) + [arguments.netlist]
        support.progress(f"reading {' '.join(paths)}")
        netlist = netlist_reader.Netlist(paths)
        masters = support.read_lef_masters(support.kit_lef_paths())
        tracer = Tracer(netlist, arguments.level, arguments.block, netlist_reader.pin_table(netlist, masters))
        module = netlist.modules[arguments.level]
        width = len(module.ports.get("scan_in", ("", []))[1])
        if width == 0 or len(module.ports.get("scan_out", ("", []))[1]) != width:
            raise support.CheckError(f"{arguments.level} has no matching scan_in and scan_out buses")
        if sorted(chains) != list(range(width)):
            raise support.CheckError(f"the report lists chains {sorted(chains)}, the level has {width}")

        expected = {}
        for index in range(width):
            row = chains[index]
            try:
                flops, parity = tracer.trace(index)
            except support.CheckError as error:
                verdict.report(f"chain {index} netlist", False, str(error))
                expected[index] = (row["length"], None)
                continue
            if row["length"] == 0 and arguments.block:
                port = int(re.search(r"\[(\d+)\]", row["last"]).group(1))
                inner = block_chains[port]
                want = (inner["length"], f"{row['clock']}/{inner['first']}", f"{row['clock']}/{inner['last']}")
                where = f"through {row['clock']} chain {port}"
            else:
                want = (row["length"], row["first"], row["last"])
                where = row["clock"]
            got = (len(flops), plain(flops[0]) if flops else "", plain(flops[-1]) if flops else "")
            verdict.report(f"chain {index} netlist", got == want,
                           f"{where}, {len(flops)} flops from {got[1]} to {got[2]}" +
                           ("" if got == want else f"; the report gives {want[0]} from {want[1]} to {want[2]}") +
                           f", {'inverting' if parity else 'true'} from scan_in to scan_out")
            expected[index] = (len(flops), parity)
        longest = max(length for length, _ in expected.values())
        cycles = longest + arguments.extra_cycles

        # Write the shift pattern, the bench and the run-time copies of the models
        generator = random.Random(arguments.seed)
        pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles + 1)]
        pattern_path = os.path.join(arguments.output, "pattern.mem")
        with open(pattern_path, "w") as handle:
            for bits in pattern:
                handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
        clocks = sorted({row["clock"] for row in chains.values()} & set(module.ports))
        if not clocks:
            raise support.CheckError("the report names no clock port of the level")
        bench_path = os.path.join(arguments.output, "scan_shift_tb.sv")
        with open(bench_path, "w") as handle:
            handle.write(bench(module, width, cycles, clocks, pattern_path))
        models = cell_models(arguments.cell_models, arguments.output)
        netlists = [simulation_netlist(path, arguments.output, index) for index, path in enumerate(paths)]
        for path in arguments.macro_models:
            support.require_file(path, "macro model")
        file_list = os.path.join(arguments.output, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(models + list(arguments.macro_models) + netlists + [bench_path]) + "\n")

        # Run the simulation
        support.progress(f"shifting {cycles} edges through {width} chains, clocks {' '.join(clocks)}, longest chain {longest}")
        log = os.path.join(arguments.output, "simulation.log")
        words = [word.replace("{files}", file_list).replace("{top}", "scan_shift_tb").replace("{seed}", str(arguments.seed))
                 for word in command]
        seconds = support.run_tool(words, log, arguments.timeout)
        support.progress(f"simulation took {seconds:.0f} s, log in {log}")
        outputs = read_outputs(log, width, cycles)
    except (support.CheckError, OSError) as error:
        return support.cannot_run(name, error)

    # Judge each chain: its length is the edge at which scan_out first leaves
    # X, and every later bit is the pattern that long ago, true or inverted
    for index in range(width):
        length, parity = expected[index]
        stream = [outputs[cycle][index] for cycle in range(1, cycles + 1)]
        known = [position for position, bit in enumerate(stream, 1) if bit in "01"]
        if not known:
            verdict.report(f"chain {index} shift", False, f"scan_out[{index}] stays unknown for {cycles} edges")
            continue
        measured = known[0]
        seen_parity = int(stream[measured - 1]) ^ pattern[0][index]
        wrong = [cycle for cycle in range(measured, cycles + 1)
                 if stream[cycle - 1] != str(pattern[cycle - measured][index] ^ seen_parity)]
        passed = not wrong and measured == length and seen_parity == parity and measured <= arguments.length_limit
        detail = (f"{measured} flops shifted (at most {arguments.length_limit}), {cycles - measured + 1} bits checked, "
                  f"{'inverted' if seen_parity else 'true'} at scan_out")
        if wrong:
            detail += f", {len(wrong)} bits wrong, first after edge {wrong[0]} ({stream[wrong[0] - 1]})"
        if measured > arguments.length_limit:
            detail += f", over the limit of {arguments.length_limit}"
        if measured != length or seen_parity != parity:
            detail += f"; the netlist gives {length} flops, {'inverted' if parity else 'true' if parity is not None else 'unknown'}"
        verdict.report(f"chain {index} shift", passed, detail)
    return verdict.finish(f"{width} chains, longest {longest} flops, {cycles} edges shifted")


if __name__ == "__main__":
    sys.exit(main())
