"""Structural Verilog netlists as the layout writes them."""

import re
from collections import defaultdict

import check_support as support

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, bits, msb first)
        self.widths = {}       # bus name: (msb, lsb) of ports and wires
        self.instances = {}    # name: (master, {pin: [bits]})
        self.aliases = {}      # bit: bit, from assign statements

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Netlist:
    """Modules of one or more files, with the connectivity of each."""

    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            support.require_file(path, "netlist")
            self.read(path)

    def read(self, path):
        stream = tokens(open(path).read())

        def statement():
            words = []
            for token in stream:
                if token == ";":
                    return words
                words.append(token)
            raise support.CheckError(f"{path} ends inside a statement")

        # Read module after module; a file cut short inside one is an error
        for token in stream:
            if token != "module":
                raise support.CheckError(f"{path}: expected a module, read '{token}'")
            module = Module(next(stream, ""))
            statement()
            for token in stream:
                if token == "endmodule":
                    break
                words = statement()
                if token in ("input", "output", "inout", "wire"):
                    self.declare(module, token, words, path)
                elif token == "assign":
                    self.assign(module, words, path)
                else:
                    self.instance(module, token, words, path)
            else:
                raise support.CheckError(f"{path} ends inside module {module.name}")
            self.modules[module.name] = module

    def declare(self, module, kind, words, path):
        msb = lsb = None
        if words[:1] == ["["]:
            if len(words) < 5 or words[2] != ":" or words[4] != "]":
                raise support.CheckError(f"{path}: cannot read the range in {kind} {' '.join(words[:8])}")
            msb, lsb = int(words[1]), int(words[3])
            words = words[5:]
        for name in [word for word in words if word != ","]:
            if msb is not None:
                module.widths[name] = (msb, lsb)
            if kind != "wire":
                module.ports[name] = (kind, module.bits(name))

    def expression(self, module, words, path):
        """Bits of a connection, most significant first."""
        if not words:
            return []
        if words[0] == "{":
            if words[-1] != "}":
                raise support.CheckError(f"{path}: cannot read the concatenation {' '.join(words[:8])}")
            bits, part, depth = [], [], 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits += self.expression(module, part, path)
                    part = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                part.append(word)
            return bits + self.expression(module, part, path)
        if re.fullmatch(r"\d+'[bB][01xXzZ]+", words[0]) and len(words) == 1:
            return [f"1'b{value}" for value in words[0].split("'")[1][1:]]
        if len(words) == 4 and words[1] == "[" and words[3] == "]":
            return [f"{words[0]}[{int(words[2])}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":" and words[5] == "]":
            msb, lsb = int(words[2]), int(words[4])
            step = -1 if msb >= lsb else 1
            return [f"{words[0]}[{index}]" for index in range(msb, lsb + step, step)]
        if len(words) == 1:
            return module.bits(words[0])
        raise support.CheckError(f"{path}: cannot read the connection {' '.join(words[:8])}")

    def assign(self, module, words, path):
        if "=" not in words:
            raise support.CheckError(f"{path}: cannot read assign {' '.join(words[:8])}")
        split = words.index("=")
        left = self.expression(module, words[:split], path)
        right = self.expression(module, words[split + 1:], path)
        if len(left) != len(right):
            raise support.CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            module.aliases[target] = source

    def instance(self, module, master, words, path):
        if len(words) < 3 or words[1] != "(" or words[-1] != ")":
            raise support.CheckError(f"{path}: cannot read the instance {master} {' '.join(words[:6])}")
        name = words[0]
        pins = {}
        body = words[2:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or index + 2 >= len(body) or body[index + 2] != "(":
                raise support.CheckError(f"{path}: {name} has a connection that is not by name")
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.expression(module, body[index + 3:end], path)
            index = end + 1
        module.instances[name] = (master, pins)


class Connectivity:
    """Drivers and loads of each net bit of one module."""

    def __init__(self, netlist, module_name, pin_directions):
        if module_name not in netlist.modules:
            raise support.CheckError(f"no module {module_name} in the netlists")
        self.module = netlist.modules[module_name]
        self.netlist = netlist
        self.pin_directions = pin_directions
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)

        def root(bit):
            seen = 0
            while bit in self.module.aliases and seen < 64:
                bit = self.module.aliases[bit]
                seen += 1
            return bit

        self.root = root
        for port, (direction, bits) in self.module.ports.items():
            for bit in bits:
                if direction == "input":
                    self.drivers[root(bit)].append(("PORT", bit))
                else:
                    self.loads[root(bit)].append(("PORT", bit))
        for name, (master, pins) in self.module.instances.items():
            directions = pin_directions(master)
            for pin, bits in pins.items():
                if pin not in directions:
                    raise support.CheckError(f"{module_name}: {name} is a {master}, which has no pin {pin}")
                direction, width, msb, lsb = directions[pin]
                if width and len(bits) != width:
                    raise support.CheckError(f"{module_name}: {name} joins {len(bits)} bits to the {width} of {master} {pin}")
                for offset, bit in enumerate(bits):
                    pin_bit = pin if msb is None else f"{pin}[{msb - offset if msb >= lsb else msb + offset}]"
                    if direction == "output":
                        self.drivers[root(bit)].append((name, pin_bit))
                    else:
                        self.loads[root(bit)].append((name, pin_bit))

    def net_of(self, instance, pin_bit):
        """Net bit at a pin of an instance, such as QN or scan_out[2]."""
        master, pins = self.module.instances[instance]
        if pin_bit in pins and len(pins[pin_bit]) == 1:
            return self.root(pins[pin_bit][0])
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin_bit)
        if match and match.group(1) in pins:
            direction, width, msb, lsb = self.pin_directions(master)[match.group(1)]
            index = int(match.group(2))
            offset = msb - index if msb >= lsb else index - msb
            bits = pins[match.group(1)]
            if 0 <= offset < len(bits):
                return self.root(bits[offset])
        return None


def pin_table(netlist, lef_masters):
    """Direction, width and bit range of each pin of a master, from the netlist's modules or the LEFs."""
    cache = {}

    def directions(master):
        if master in cache:
            return cache[master]
        table = {}
        if master in netlist.modules:
            module = netlist.modules[master]
            for port, (direction, bits) in module.ports.items():
                msb, lsb = module.widths.get(port, (None, None))
                table[port] = (direction, len(bits), msb, lsb)
        elif master in lef_masters:
            buses = {}
            for pin, direction in lef_masters[master]["pins"].items():
                kind = "output" if direction == "OUTPUT" else "input"
                table[pin] = (kind, 1, None, None)
                bus = re.fullmatch(r"(.*)\[(\d+)\]", pin)
                if bus:
                    buses.setdefault(bus.group(1), (kind, []))[1].append(int(bus.group(2)))
            for bus, (kind, indices) in buses.items():
                table.setdefault(bus, (kind, len(indices), max(indices), min(indices)))
        else:
            raise support.CheckError(f"master {master} has neither a module nor an abstract")
        cache[master] = table
        return table

    return directions
