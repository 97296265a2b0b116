#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level."""

import argparse
import os
import re
import sys
from collections import defaultdict

KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
]
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
SITES = {}
ORIENTATIONS = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S", "R90": "W", "R270": "E"}


class Results:
    def __init__(self):
        self.misses = 0

    def report(self, target, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {target}: {detail}")
        if not passed:
            self.misses += 1


def tcl_words(text):
    """Split a Tcl list into words, keeping braced groups whole."""
    words, depth, word = [], 0, ""
    for character in text:
        if character == "{":
            if depth:
                word += character
            depth += 1
        elif character == "}":
            depth -= 1
            if depth:
                word += character
            else:
                words.append(word)
                word = ""
        elif character.isspace() and depth == 0:
            if word:
                words.append(word)
                word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def read_settings(folder):
    """Read the plain 'set NAME VALUE' lines of a level's flow settings."""
    settings = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".tcl"):
            continue
        text = open(os.path.join(folder, name)).read()
        for match in re.finditer(r"^set (\w+) (\{(?:[^{}]|\{[^{}]*\})*\}|[^\s\[\$]+)\s*$", text, re.M):
            value = match.group(2)
            settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def read_lef(path, macros):
    """Collect each macro's size, class and pin directions, and each site's size."""
    name = None
    pin = None
    site = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if name is None and words[0] == "SITE":
            site = words[1]
        elif site is not None and words[0] == "SIZE":
            SITES[site] = (float(words[1]), float(words[3]))
        elif site is not None and words[0] == "END":
            site = None
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
        elif name is None:
            continue
        elif words[0] == "SIZE":
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "CLASS" and pin is None:
            macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "DIRECTION" and pin is not None:
            macros[name]["pins"][pin] = words[1]
        elif words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None


def read_def(path):
    """Read the outline, rows, components, pins, blockages and nets of a DEF."""
    design = {"rows": [], "components": {}, "pins": {}, "blockages": [], "nets": {}, "wire_layers": set()}
    text = open(path).read()
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site = row.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
        height = round(SITES[site][1] * design["units"]) if site in SITES else 0
        design["rows"].append((x, y, x + max(count_x, 1) * step_x, y + (count_y - 1) * step_y + height))

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, status, x, y, orientation = match.groups()
            design["components"][name] = {"master": master, "x": int(x), "y": int(y), "orient": orientation, "status": status}
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = entry.split()[1]
            design["components"][name] = {"master": entry.split()[2], "x": None, "y": None, "orient": None, "status": "UNPLACED"}
    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        design["pins"][match.group(1)] = {
            "net": match.group(2),
            "layers": layers,
            "place": tuple(int(value) for value in place.groups()) if place else None,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
        }
    for entry in section("BLOCKAGES").split(";"):
        if "PLACEMENT" not in entry:
            continue
        partial = re.search(r"PARTIAL\s+([\d.]+)", entry)
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            design["blockages"].append({"box": tuple(int(value) for value in box),
                                        "density": float(partial.group(1)) if partial else None,
                                        "soft": "SOFT" in entry})
    for entry in section("NETS").split(";\n"):
        match = re.search(r"-\s+(\S+)", entry)
        if not match:
            continue
        head = entry.split("+")[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design["nets"][match.group(1)] = connections
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))
    return design


class Netlist:
    """Connectivity of a DEF with the pin directions of its masters."""

    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    is_driver = design["pins"].get(pin, {}).get("direction") == "INPUT"
                else:
                    master = design["components"].get(component, {}).get("master", "")
                    is_driver = self.macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT"
                if is_driver:
                    self.drivers[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.design["components"][component]["master"]

    def driver_through_repeaters(self, net, through_gates=False):
        """Walk back from a net through repeaters (and clock gates) to its source."""
        for _ in range(256):
            source = self.drivers.get(net)
            if source is None or source[0] == "PIN":
                return source
            master = self.master(source[0])
            if REPEATER.match(master):
                net = self.net_of.get((source[0], "A"))
            elif through_gates and master.startswith("ICG") and source[1] == "GCLK":
                net = self.net_of.get((source[0], "CLK"))
            else:
                return source
            if net is None:
                return None
        return None

    def loads_through_repeaters(self, net):
        """List the loads of a net past any repeaters, with the widest fanout seen."""
        found, widest, pending = [], 0, [net]
        while pending:
            current = pending.pop()
            loads = self.loads.get(current, [])
            widest = max(widest, len(loads))
            for component, pin in loads:
                if component != "PIN" and REPEATER.match(self.master(component)) and pin == "A":
                    output = self.net_of.get((component, "Y"))
                    if output:
                        pending.append(output)
                        continue
                found.append((component, pin))
        return found, widest


def microns(value, design):
    return value / design["units"]


def component_box(component, macros, design):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    units = design["units"]
    return (component["x"], component["y"], component["x"] + round(width * units), component["y"] + round(height * units))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))


def check_outline(level, settings, design, results):
    print(f"checking the outline of {level}")
    x1, y1, x2, y2 = design["die"]
    ratio = (x2 - x1) / (y2 - y1)
    target = float(settings["aspect_ratio"])
    results.report("aspect ratio", abs(ratio / target - 1) <= 0.02,
                   f"{microns(x2 - x1, design):.3f} x {microns(y2 - y1, design):.3f} um, {ratio:.3f}:1 against {target}:1")


def utilization(design, macros):
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0
    block_area = 0
    for component in design["components"].values():
        master = macros[component["master"]]
        width, height = master["size"]
        area = width * height * design["units"] ** 2
        if master["class"].startswith("BLOCK"):
            block_area += area
        elif master["class"].startswith("CORE") and "WELLTAP" not in master["class"] and "SPACER" not in master["class"]:
            cell_area += area
    return cell_area / (core_area - block_area)


def check_utilization(level, settings, floorplan, placed, macros, results):
    print(f"checking the utilization of {level}")
    start = utilization(floorplan, macros)
    target = float(settings["target_utilization"])
    results.report("starting utilization", abs(start - target) <= 0.01,
                   f"{100 * start:.1f}% of the core outside macros at the floorplan, against {100 * target:.0f}%")
    final = utilization(placed, macros)
    ceiling = float(settings["utilization_ceiling"])
    results.report("placed utilization", final <= ceiling,
                   f"{100 * final:.1f}% after placement and repair, ceiling {100 * ceiling:.0f}%")


def macro_components(design, macros):
    return {name: component for name, component in design["components"].items()
            if macros[component["master"]]["class"].startswith("BLOCK")}


def find_macro(blocks, name):
    found = [key for key in blocks if re.search(rf"(^|[./\\]){re.escape(name)}([./\\]|$)", key)]
    return found[0] if len(found) == 1 else None


def check_macros(level, settings, design, macros, expected, results, track_grid=()):
    print(f"checking the macros of {level}")
    blocks = macro_components(design, macros)
    core = core_box(design)
    for name, orientation in expected.items():
        key = find_macro(blocks, name)
        if key is None:
            results.report(f"macro {name}", False, "not found once")
            continue
        component = blocks[key]
        if component["x"] is None:
            results.report(f"macro {name}", False, "not placed")
            continue
        wanted = ORIENTATIONS[orientation]
        if name in track_grid:
            # A macro off the rows stands where its M4 pins, 0.060 um up its
            # side, fall on the M4 tracks (0.048 um steps from 0.012 um), and
            # where an M5 track runs 0.012 um outside its pins' centres, away
            # from its M4 obstruction
            width = round(macros[component["master"]]["size"][0] * design["units"])
            pin_x = component["x"] + width - 12 if component["orient"] == "FN" else component["x"] + 12
            track_x = pin_x + 12 if component["orient"] == "FN" else pin_x - 12
            on_grid = component["y"] % 48 == 0 and (track_x - 12) % 48 == 0
            grid = "track"
        else:
            on_grid = (component["y"] - core[1]) % 270 == 0 and component["x"] % 54 == 0
            grid = "row"
        results.report(f"macro {name}", component["orient"] == wanted and on_grid and component["status"] in ("FIXED", "FIRM"),
                       f"{component['orient']} (want {wanted}), at {microns(component['x'], design):.3f} "
                       f"{microns(component['y'], design):.3f} um, {'on' if on_grid else 'off'} the {grid} grid, {component['status']}")


def check_keepouts(level, settings, design, macros, results):
    print(f"checking the keep-outs of {level}")
    halo = round(float(settings["macro_halo"]) * design["units"])
    boxes = [component_box(component, macros, design) for component in macro_components(design, macros).values()
             if component["x"] is not None]
    grown = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for box in boxes]
    intruders = []
    for name, component in design["components"].items():
        master = macros[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = component_box(component, macros, design)
        if any(overlaps(box, area) for area in grown):
            intruders.append(name)
    results.report("macro keep-outs", not intruders,
                   f"{len(intruders)} cells within {microns(halo, design)} um of a macro" +
                   (f", first {intruders[0]}" if intruders else ""))


def check_channel_blockages(level, count, design, results):
    print(f"checking the channel blockages of {level}")
    partial = [blockage for blockage in design["blockages"] if blockage["density"] is not None]
    results.report("channel blockages", len(partial) == count,
                   f"{len(partial)} part-density placement blockages at the floorplan, want {count}")


def pin_edge(pin, design):
    x1, y1, x2, y2 = design["die"]
    x, y = pin["place"]
    distances = {"west": x - x1, "east": x2 - x, "south": y - y1, "north": y2 - y}
    return min(distances, key=distances.get), x, y


def check_pins(level, design, rules, supply_layer, signal_layer, results):
    print(f"checking the pins of {level}")
    for label, pattern, test in rules:
        misses = []
        count = 0
        for name, pin in design["pins"].items():
            if pin["use"] in ("POWER", "GROUND") or not re.match(pattern, name):
                continue
            count += 1
            if pin["place"] is None or not test(*pin_edge(pin, design)):
                misses.append(name)
        results.report(f"pins {label}", count > 0 and not misses,
                       f"{count} pins, {len(misses)} astray" + (f", first {misses[0]}" if misses else ""))
    supplies = [pin for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    layers = sorted({layer for pin in supplies for layer in pin["layers"]})
    results.report("supply pins", bool(supplies) and layers == [supply_layer], f"on {', '.join(layers) or 'no layer'}, want {supply_layer}")
    top = int(signal_layer[1:])
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and any(int(layer[1:]) > top for layer in pin["layers"])]
    results.report("signal pin layers", not high, f"{len(high)} pins above {signal_layer}")


def check_layers(level, settings, design, top_layer, results):
    print(f"checking the routing layers of {level}")
    low, high = settings["signal_layers"].split("-")
    results.report("routing layers", high == top_layer and low in ("M1", "M2"),
                   f"signal routing {low} to {high}, top layer wanted {top_layer} (M1 holds the cell pins and rails)")
    above = sorted(layer for layer in design["wire_layers"] if int(layer[1:]) > int(top_layer[1:]))
    results.report("signal wiring", not above, f"wires above {top_layer}: {', '.join(above) or 'none'}")


def check_chains(level, settings, design, netlist, results):
    print(f"checking the scan chains of {level}")
    domains = tcl_words(settings["scan_domains"])
    chain_clock = {}
    for clock, indices in zip(domains[0::2], domains[1::2]):
        for index in tcl_words(indices):
            chain_clock[int(index)] = clock
    limit = int(settings["chain_limit"])
    first_stage = settings["synchronizer_first_stage"].replace("*", ".*")
    passes = {}
    if level == "nat64_engine":
        for slice_index in range(4):
            for port in range(4):
                passes[4 * slice_index + port] = (f"u_slice{slice_index}", port)

    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    seen = set()
    for index in sorted(set(chain_clock) | set(passes)):
        in_pin = f"scan_in[{index}]"
        out_pin = f"scan_out[{index}]"
        out_net = design["pins"].get(out_pin, {}).get("net")
        if index in passes:
            block, port = passes[index]
            block_in = netlist.net_of.get((block, f"scan_in[{port}]"))
            block_out = netlist.net_of.get((block, f"scan_out[{port}]"))
            entry = netlist.driver_through_repeaters(block_in) if block_in else None
            exit_source = netlist.driver_through_repeaters(out_net) if out_net else None
            passed = entry == ("PIN", in_pin) and exit_source == (block, f"scan_out[{port}]") and block_out is not None
            results.report(f"chain {index}", passed, f"through {block} port {port}")
            continue
        clock = chain_clock[index]
        in_net = design["pins"].get(in_pin, {}).get("net")
        if in_net is None or out_net is None:
            results.report(f"chain {index}", False, "scan ports missing or unconnected")
            continue
        flops = []
        net = in_net
        broken = ""
        for _ in range(len(scan_flops) + 1):
            loads, _ = netlist.loads_through_repeaters(net)
            next_flops = [component for component, pin in loads if pin == "SI" and component in scan_flops]
            if not next_flops:
                break
            if len(next_flops) > 1:
                broken = f"fans out to {len(next_flops)} scan inputs after {len(flops)} flops"
                break
            flop = next_flops[0]
            if flop in seen or flop in flops:
                broken = f"loops at {flop}"
                break
            flops.append(flop)
            net = netlist.net_of.get((flop, "QN"))
        end = netlist.driver_through_repeaters(out_net)
        if not broken and (not flops or end != (flops[-1], "QN")):
            broken = f"does not reach {out_pin} (last flop {flops[-1] if flops else 'none'})"
        seen.update(flops)
        clocks = defaultdict(int)
        for flop in flops:
            source = netlist.driver_through_repeaters(netlist.net_of.get((flop, "CLK")), through_gates=True)
            clocks[source[1] if source and source[0] == "PIN" else "unknown"] += 1
        wrong_clock = sum(count for name, count in clocks.items() if name != clock)
        ends_on_first_stage = bool(flops) and re.fullmatch(first_stage, flops[-1]) is not None
        passed = not broken and 0 < len(flops) <= limit and wrong_clock == 0 and not ends_on_first_stage
        detail = f"{clock}, {len(flops)} flops (limit {limit})"
        if broken:
            detail += f", {broken}"
        if wrong_clock:
            detail += f", {wrong_clock} flops on other clocks {dict(clocks)}"
        if ends_on_first_stage:
            detail += f", ends on synchronizer first stage {flops[-1]}"
        results.report(f"chain {index}", passed, detail)
    left_out = scan_flops - seen
    results.report("scan flops in chains", not left_out,
                   f"{len(seen)} of {len(scan_flops)} scan flops stitched" + (f", first left out {sorted(left_out)[0]}" if left_out else ""))
    plain = [name for name, component in design["components"].items() if re.match(r"^DFF", component["master"])]
    results.report("scan swap", not plain, f"{len(plain)} flops without scan" + (f", first {plain[0]}" if plain else ""))

    enable_net = design["pins"].get("scan_en", {}).get("net")
    if enable_net is None:
        results.report("scan enable tree", False, "scan_en is not connected")
        return
    loads, widest = netlist.loads_through_repeaters(enable_net)
    enables = {component for component, pin in loads if pin == "SE" and component in scan_flops}
    fanout_limit = int(settings["scan_enable_fanout"])
    results.report("scan enable tree", enables == scan_flops and widest <= fanout_limit,
                   f"{len(enables)} of {len(scan_flops)} scan enables reached, widest net {widest} loads (limit {fanout_limit})")


def slice_targets(settings, design, floorplan, macros, netlist, results):
    expected = {}
    for pair in tcl_words(settings["bucket_pairs"]):
        west, east = tcl_words(pair)
        expected[west] = "MY"
        expected[east] = "R0"
    expected[settings["age_name"]] = "MY"
    check_macros("nat64_slice", settings, design, macros, expected, results, track_grid=(settings["age_name"],))

    # Pairs face each other across one channel
    blocks = macro_components(design, macros)
    channel = float(settings["pin_channel"])
    for pair in tcl_words(settings["bucket_pairs"]):
        west, east = tcl_words(pair)
        west_key, east_key = find_macro(blocks, west), find_macro(blocks, east)
        if west_key is None or east_key is None:
            results.report(f"channel {west} {east}", False, "macros not found")
            continue
        gap = microns(component_box(blocks[east_key], macros, design)[0] - component_box(blocks[west_key], macros, design)[2], design)
        results.report(f"channel {west} {east}", abs(gap - channel) <= 0.2, f"{gap:.3f} um between the facing pins, want {channel}")
    check_keepouts("nat64_slice", settings, design, macros, results)
    check_channel_blockages("nat64_slice", 3, floorplan, results)

    height = microns(design["die"][3] - design["die"][1], design)
    age_key = find_macro(blocks, settings["age_name"])
    age_top = component_box(blocks[age_key], macros, design)[3] if age_key and blocks[age_key]["x"] is not None else 0
    rules = [
        ("on the west edge", r".*", lambda edge, x, y: edge == "west"),
        ("core_clk at the south end", r"^core_clk$", lambda edge, x, y: edge == "west" and microns(y, design) < 0.1 * height),
        ("above the age macro", r"^(?!core_clk$)", lambda edge, x, y: y > age_top),
    ]
    check_pins("nat64_slice", design, rules, "M6", "M6", results)
    check_layers("nat64_slice", settings, design, "M6", results)
    check_chains("nat64_slice", settings, design, netlist, results)


def check_channel_split(settings, design, netlist, slices, results):
    """The north-east slice's nets turn at a repeater where the vertical and north channels meet."""
    print("checking the channel split of nat64_engine")
    split_slice = settings["split_slice"]
    skipped = [pattern.replace("*", ".*") for pattern in tcl_words(settings["split_skip"])]
    north_floor = (slices[split_slice][1] + slices[split_slice][3]) // 2
    west_wall = slices["u_slice0"][2]
    astray, count = [], 0
    for (component, pin), net in netlist.net_of.items():
        if component != split_slice or any(re.fullmatch(pattern, pin) for pattern in skipped):
            continue
        ends = [end for end in design["nets"].get(net, []) if end[0] != split_slice]
        if not ends or any(end[0] != "PIN" and netlist.master(end[0]).startswith("TIE") for end in ends):
            continue
        count += 1
        seen, pending, turned = {net}, [net], False
        while pending and not turned and len(seen) < 64:
            current = pending.pop()
            for component, _ in design["nets"].get(current, []):
                if component == "PIN" or component == split_slice or not REPEATER.match(netlist.master(component)):
                    continue
                place = design["components"][component]
                turned = turned or (place["y"] >= north_floor and place["x"] >= west_wall)
                for side in ("A", "Y"):
                    following = netlist.net_of.get((component, side))
                    if following and following not in seen:
                        seen.add(following)
                        pending.append(following)
        if not turned:
            astray.append(pin)
    results.report("north-east nets turn north", count > 0 and not astray,
                   f"{count} nets of {split_slice}, {len(astray)} without their repeater at the channels' corner" +
                   (f", first {astray[0]}" if astray else ""))


def engine_targets(settings, design, floorplan, macros, netlist, results):
    blocks = macro_components(design, macros)
    expected = {"u_slice0": "R0", "u_slice1": "R0", "u_slice2": "MX", "u_slice3": "MX"}
    for name, component in blocks.items():
        lane = re.search(settings["park_pattern"], name)
        if lane:
            expected[name] = "MY" if int(lane.group(1)) % 2 == 0 else "R0"
        elif component["master"] in ("fakeram7_256x256", "fakeregfile_64x64"):
            expected[name] = "MY"
    check_macros("nat64_engine", settings, design, macros, expected, results)

    # Slices form a 2 x 2 cluster at the east with channels of at most 12 um
    slices = {name: component_box(blocks[name], macros, design) for name in ("u_slice0", "u_slice1", "u_slice2", "u_slice3") if name in blocks}
    limit = float(settings["slice_channel"])
    if len(slices) == 4:
        die = design["die"]
        channels = {
            "vertical": microns(slices["u_slice1"][0] - slices["u_slice0"][2], design),
            "horizontal": microns(slices["u_slice0"][1] - slices["u_slice2"][3], design),
            "north": microns(die[3] - slices["u_slice0"][3], design),
        }
        for name, width in channels.items():
            results.report(f"{name} channel", 0 < width <= limit, f"{width:.3f} um, at most {limit}")
        results.report("slice cluster at the east", slices["u_slice1"][2] == die[2] and slices["u_slice3"][2] == die[2],
                       f"east slices end at {microns(slices['u_slice1'][2], design):.3f} um, die at {microns(die[2], design):.3f}")
        band = microns(slices["u_slice0"][0], design)
    else:
        results.report("slice cluster", False, f"{len(slices)} slices found")
        band = 0.0
    check_keepouts("nat64_engine", settings, design, macros, results)
    if len(slices) == 4:
        check_channel_split(settings, design, netlist, slices, results)
    check_channel_blockages("nat64_engine", 3, floorplan, results)

    width = microns(design["die"][2] - design["die"][0], design)
    height = microns(design["die"][3] - design["die"][1], design)
    rules = [
        ("streams on the south edge at the band", r"^(in|out)_", lambda edge, x, y: edge == "south" and microns(x, design) <= band),
        ("AHB-Lite on the west edge", r"^ahb_", lambda edge, x, y: edge == "west"),
        ("core_clk at the northeast corner", r"^core_clk$",
         lambda edge, x, y: edge in ("north", "east") and microns(x, design) >= width - 15 and microns(y, design) >= height - 15),
    ]
    check_pins("nat64_engine", design, rules, "M9", "M7", results)
    check_layers("nat64_engine", settings, design, "M7", results)
    check_chains("nat64_engine", settings, design, netlist, results)


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["nat64_slice", "nat64_engine"])
    parser.add_argument("--placed", help="placed DEF (default build/LEVEL/place/LEVEL.def)")
    parser.add_argument("--floorplan", help="floorplan DEF (default build/LEVEL/floorplan/LEVEL.def)")
    parser.add_argument("--build", default="build")
    parser.add_argument("--settings", help="settings folder (default flow/LEVEL)")
    arguments = parser.parse_args()
    level = arguments.level
    placed_path = arguments.placed or os.path.join(arguments.build, level, "place", f"{level}.def")
    floorplan_path = arguments.floorplan or os.path.join(arguments.build, level, "floorplan", f"{level}.def")
    settings_folder = arguments.settings or os.path.join("flow", level)
    results = Results()

    # Read the abstracts, the settings and both layouts
    try:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
        macros = {}
        settings = read_settings(settings_folder)
        print(f"reading {len(settings)} settings from {settings_folder}")
        for name in KIT_LEFS + [f"{macro}.lef" for macro in tcl_words(settings["kit_macros"])]:
            read_lef(os.path.join(platform, name), macros)
        if level == "nat64_engine":
            read_lef(os.path.join(arguments.build, "nat64_slice", "views", "nat64_slice.lef"), macros)
        print(f"reading {placed_path} and {floorplan_path}")
        design = read_def(placed_path)
        floorplan = read_def(floorplan_path)
        unknown = {component["master"] for component in design["components"].values()} - set(macros)
        if unknown:
            raise ValueError(f"masters without an abstract: {sorted(unknown)[:5]}")
    except (OSError, KeyError, ValueError, AttributeError) as error:
        print(f"FAIL inputs: {error}")
        print("floorplan targets: FAIL, the check could not run")
        return 1

    unplaced = [name for name, component in design["components"].items() if component["x"] is None]
    results.report("placement", not unplaced, f"{len(design['components'])} components, {len(unplaced)} unplaced")
    netlist = Netlist(design, macros)
    check_outline(level, settings, design, results)
    check_utilization(level, settings, floorplan, design, macros, results)
    if level == "nat64_slice":
        slice_targets(settings, design, floorplan, macros, netlist, results)
    else:
        engine_targets(settings, design, floorplan, macros, netlist, results)

    print(f"floorplan targets: {'PASS' if results.misses == 0 else 'FAIL'}, {results.misses} missed")
    return 1 if results.misses else 0


if __name__ == "__main__":
    sys.exit(main())
