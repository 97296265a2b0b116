#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesized one."""

import argparse
import fnmatch
import gzip
import itertools
import random
import re
import subprocess
import sys

import numpy

WIDTH = 2048
MASK = (1 << WIDTH) - 1


# Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(M ^ {parse_not()})"
        operand = parse_atom()
        while peek() == "'":
            take()
            operand = f"(M ^ {operand})"
        return operand

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v[{token!r}]"

    body = parse_or()
    names = sorted(set(re.findall(r"v\['([^']+)'\]", body)))
    return eval(f"lambda v, M={MASK}: {body}"), names


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        sequential = None
        depth = 0
        with open_text(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and depth == 1:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "state": None})
                match = re.match(r"pin\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell is not None and depth == 2:
                    pin = cell["pins"].setdefault(match.group(1), {"direction": None, "function": None})
                match = re.match(r"(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", stripped)
                if match and cell is not None and depth == 2:
                    sequential = {"kind": match.group(1), "vars": (match.group(2), match.group(3)), "next": None}
                    cell["state"] = sequential
                if re.match(r"statetable\s*\(", stripped) and cell is not None and depth == 2:
                    cell["state"] = {"kind": "table", "vars": (), "next": None}
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and pin is not None and depth == 3:
                    pin["direction"] = match.group(1)
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and pin is not None and depth == 3:
                    pin["function"] = match.group(1)
                match = re.match(r"next_state\s*:\s*\"([^\"]*)\"", stripped)
                if match and sequential is not None and depth == 3:
                    sequential["next"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if depth <= 2:
                    pin = None
                if depth <= 2:
                    sequential = None if depth < 2 else sequential
                if depth <= 1:
                    cell = None
    return cells


# Netlists

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, re.S).group(1)
    inputs = []
    instances = {}
    assigns = []
    for statement in re.split(r";\s*\n", module):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            body = statement[len(head):].strip().rstrip(";")
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", body)
            names = [net_name(name) for name in re.split(r",\s*", match.group(3) if match else body) if name.strip()]
            if head == "input":
                for name in names:
                    if match:
                        high, low = int(match.group(1)), int(match.group(2))
                        inputs.extend(f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1))
                    else:
                        inputs.append(name)
            continue
        if head == "assign":
            left, right = statement[len(head):].rstrip(";").split("=", 1)
            assigns.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            connection = connection.strip()
            if not connection:
                continue
            if connection.startswith("{"):
                parts = [net_name(part) for part in connection.strip("{}").split(",")]
                for index, part in enumerate(reversed(parts)):
                    pins[f"{pin}[{index}]"] = part
            else:
                pins[pin] = net_name(connection)
        instances[name] = (master, pins)
    return {"inputs": inputs, "instances": instances, "assigns": assigns}


class Design:
    """Simulation of one flat netlist, registers cut at their outputs."""

    def __init__(self, netlist, cells, variables, constants):
        self.cells = cells
        self.instances = netlist["instances"]
        self.variables = variables
        self.constants = constants
        self.inputs = set(netlist["inputs"])
        self.driver = {}
        self.loads = {}
        self.registers = {}
        self.compiled = {}
        self.supports = {}
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                direction = cell["pins"].get(pin, {}).get("direction") if cell else None
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input" or cell is None:
                    self.loads.setdefault(net, []).append((name, pin))
            if cell and cell["state"] is not None and cell["state"]["kind"] == "ff":
                self.registers[name] = master
        for left, right in netlist["assigns"]:
            self.driver[left] = ("=", right)
        self.values = {}

    def key(self, net):
        """The free variable that a net carries, or None behind a gate."""
        if net in ("1'b0", "1'b1"):
            return ("constant", net)
        if net in self.inputs:
            return ("constant", net) if net in self.constants else ("port", net)
        source = self.driver.get(net)
        if source is None:
            # An undriven net, or a macro's output, which the cells read
            # do not name
            loads = sorted(self.loads.get(net, []))
            macro = [load for load in loads if self.instances[load[0]][0] not in self.cells]
            return ("macro",) + macro[0] if macro else ("constant", "1'b0")
        if source[0] == "=":
            return None
        master = self.instances[source[0]][0]
        cell = self.cells[master]
        if cell["state"] is not None or cell["pins"][source[1]]["function"] is None:
            return ("state",) + source
        return None

    def constant(self, key, mask):
        name = key[1]
        if name in self.constants:
            return mask if self.constants[name] else 0
        return mask if name == "1'b1" else 0

    def inputs_of(self, net):
        source = self.driver[net]
        if source[0] == "=":
            return [source[1]]
        master, pins = self.instances[source[0]]
        _, names = self.function(master, source[1])
        return [pins[name] for name in names if pins.get(name)]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.cells[master]["pins"][pin]["function"])
        return self.compiled[key]

    def evaluate(self, net, values=None, table=None, mask=MASK):
        """Value of a net, on random patterns or on a given table of variables."""
        if values is None:
            values = self.values
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            key = self.key(current)
            if key is not None:
                if key[0] == "constant":
                    values[current] = self.constant(key, mask)
                elif table is not None:
                    values[current] = table[key]
                else:
                    if key not in self.variables:
                        self.variables[key] = random.getrandbits(WIDTH)
                    values[current] = self.variables[key]
                stack.pop()
                continue
            source = self.driver[current]
            inputs = self.inputs_of(current)
            missing = [other for other in inputs if other not in values]
            if missing:
                stack.extend(missing)
                continue
            if source[0] == "=":
                values[current] = values[source[1]]
            else:
                master, pins = self.instances[source[0]]
                function, names = self.function(master, source[1])
                values[current] = function({name: values[pins[name]] if pins.get(name) else 0 for name in names}, mask)
            stack.pop()
        return values[net]

    def support(self, net, limit):
        """Free variables behind a net, or None beyond a limit."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.key(current)
            if key is not None:
                self.supports[current] = frozenset() if key[0] == "constant" else frozenset([key])
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            missing = [other for other in inputs if other not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            union = set()
            for other in inputs:
                if self.supports[other] is None:
                    union = None
                    break
                union |= self.supports[other]
                if len(union) > limit:
                    union = None
                    break
            self.supports[current] = None if union is None else frozenset(union)
            stack.pop()
        return self.supports[net]

    def next_state(self, name, values=None, table=None, mask=MASK):
        """Next value of each state output of a register, and its data pin."""
        master, pins = self.instances[name]
        state = self.cells[master]["state"]
        next_function, next_inputs = compile_function(state["next"])
        arguments = {i: self.evaluate(pins[i], values, table, mask) if pins.get(i) else 0 for i in next_inputs}
        following = next_function(arguments, mask)
        data_pin = None
        most = 0
        for pin in next_inputs:
            flipped = dict(arguments)
            flipped[pin] = mask ^ flipped[pin]
            changes = bin(next_function(flipped, mask) ^ following).count("1")
            if changes > most:
                data_pin = pin
                most = changes
        result = {}
        for pin, info in self.cells[master]["pins"].items():
            if info["direction"] == "output" and info["function"] and pin in pins:
                function, names = compile_function(info["function"])
                result[pin] = function({state["vars"][0]: following, state["vars"][1]: mask ^ following}, mask)
        return result, data_pin

    def next_support(self, name, limit):
        master, pins = self.instances[name]
        _, next_inputs = compile_function(self.cells[master]["state"]["next"])
        union = set()
        for pin in next_inputs:
            if pins.get(pin):
                support = self.support(pins[pin], limit)
                if support is None:
                    return None
                union |= support
        return union

    def fanin(self, net, depth):
        """Nets of the logic cone behind a net, to a depth in gates."""
        seen = {net: 0}
        frontier = [net]
        for level in range(depth):
            following = []
            for current in frontier:
                if self.key(current) is not None:
                    continue
                for other in self.inputs_of(current):
                    if other not in seen:
                        seen[other] = level + 1
                        following.append(other)
            frontier = following
        return seen


def bits_of(value, size):
    return numpy.unpackbits(numpy.frombuffer(value.to_bytes((size + 7) // 8, "little"), dtype=numpy.uint8),
                            bitorder="little")[:size]


class RandomTable(dict):
    """Random patterns of any number of variables, drawn as they are read."""

    def __init__(self, width):
        super().__init__()
        self.width = width

    def __missing__(self, key):
        self[key] = random.getrandbits(self.width)
        return self[key]


def patterns_for(support, limit, width):
    """Every pattern of a few inputs, else many random ones."""
    if support is not None and len(support) <= limit:
        return truth_tables(support)
    return RandomTable(width), (1 << width) - 1


def truth_tables(keys):
    """Exhaustive patterns of a few variables, one integer each."""
    size = 1 << len(keys)
    mask = (1 << size) - 1
    table = {}
    for index, key in enumerate(sorted(keys)):
        half = 1 << index
        pattern = ((1 << half) - 1) << half
        block = half * 2
        while block < size:
            pattern |= pattern << block
            block *= 2
        table[key] = pattern & mask
    return table, mask


# Exact search of a small circuit on the spares' functions

def search(target, candidates, functions, limit, mask, every=0):
    """Circuits of up to limit gates over candidate signals that give the
    target: the first found, or up to every of them."""
    inputs = list(candidates.items())
    first = {}
    for key, (arity, function, pin_names) in functions.items():
        for chosen in itertools.permutations(inputs, arity):
            value = function([signal for _, signal in chosen], mask)
            first.setdefault(value, []).append([(key, [name for name, _ in chosen])])
    if target in first:
        return first[target][:every] if every else first[target][0]
    if limit < 2:
        return [] if every else None
    found = []

    # Let the output gate take one new input, and find what that input must
    # be on each pattern; a first-level gate must then agree wherever it
    # is forced
    for key, (arity, function, pin_names) in functions.items():
        for slot in range(arity):
            for chosen in itertools.permutations(inputs, arity - 1):
                signals = [signal for _, signal in chosen]
                low = function(signals[:slot] + [0] + signals[slot:], mask)
                high = function(signals[:slot] + [mask] + signals[slot:], mask)
                need_low = ~(low ^ target) & mask
                need_high = ~(high ^ target) & mask
                if (need_low | need_high) != mask:
                    continue
                care = need_low ^ need_high
                value = need_high & care
                for inner, circuits in first.items():
                    if inner & care == value:
                        names = [name for name, _ in chosen]
                        for circuit in circuits[:1 if every else None]:
                            found.append(circuit + [(key, names[:slot] + ["@0"] + names[slot:])])
                            if not every or len(found) >= every:
                                return found if every else found[0]
    return found if every else None


def remap_cone(revised, output, cut, functions, base_value, revised_value):
    """Map the revised cone one gate at a time onto the spares' functions."""
    circuit = []
    labels = {}

    def build(net):
        if net in labels:
            return labels[net]
        if net in cut and base_value(cut[net]) == revised_value(net):
            labels[net] = cut[net]
            return labels[net]
        if net in cut:
            sources = [cut[net]]
        else:
            sources = [build(other) for other in revised.inputs_of(net)]
        slots = sorted(set(sources), key=sources.index)
        patterns, small = truth_tables(range(len(slots)))
        values = [patterns[slots.index(source)] for source in sources]
        driver = revised.driver.get(net)
        if net in cut:
            target = small ^ values[0]
        elif driver[0] == "=":
            target = values[0]
        else:
            master, pins = revised.instances[driver[0]]
            function, pin_names = revised.function(master, driver[1])
            lookup = dict(zip(revised.inputs_of(net), values))
            target = function({pin: lookup[pins[pin]] for pin in pin_names}, small)
        for index, slot in enumerate(slots):
            if target == patterns[index]:
                labels[net] = slot
                return slot
        local = search(target, {f"s{index}": patterns[index] for index in range(len(slots))}, functions, 2, small)
        if local is None:
            raise LookupError(net)
        start = len(circuit)
        for key, gate_inputs in local:
            circuit.append((key, [f"@{start + int(item[1:])}" if item.startswith("@") else slots[int(item[1:])]
                                  for item in gate_inputs]))
        labels[net] = f"@{len(circuit) - 1}"
        return labels[net]

    try:
        result = build(output)
    except LookupError:
        return None
    if not circuit or result != f"@{len(circuit) - 1}":
        return None
    return circuit


def fit(target, care, operands, functions, limit, mask, patterns, evaluate, cost=None, every=4000):
    """Circuit of at most limit gates over named operands that gives the
    target wherever care is set, found on samples of the care patterns and
    checked on all of them. With a cost, the cheapest of many that hold."""
    size = mask.bit_length()
    cared = numpy.flatnonzero(bits_of(care, size)).tolist()
    if not cared:
        return None
    changes = numpy.flatnonzero(bits_of(target & care, size)).tolist()
    positions = sorted(set(random.sample(changes, min(patterns, len(changes))))
                       | set(random.sample(cared, min(patterns, len(cared)))))
    for attempt in range(6):
        def project(value):
            chosen = bits_of(value, size)[positions]
            return int.from_bytes(numpy.packbits(chosen, bitorder="little").tobytes(), "little")
        small = {name: project(value) for name, value in operands.items()}
        if cost is None:
            circuits = [search(project(target), small, functions, limit, (1 << len(positions)) - 1)]
        else:
            circuits = sorted(search(project(target), small, functions, limit, (1 << len(positions)) - 1, every), key=cost)
        if not circuits or circuits[0] is None:
            return None
        for circuit in circuits:
            failing = (evaluate(circuit) ^ target) & care
            if failing == 0:
                return circuit
        failing = (evaluate(circuits[0]) ^ target) & care
        failures = numpy.flatnonzero(bits_of(failing, size)).tolist()
        positions = sorted(set(positions) | set(random.sample(failures, min(patterns, len(failures)))))
    return None


def symbolic(function, operands, functions):
    """Circuit of at most two spare gates for a function of a few named
    operands, or None."""
    patterns, small = truth_tables(range(len(operands)))
    slots = {f"s{index}": patterns[index] for index in range(len(operands))}
    return search(function([patterns[index] for index in range(len(operands))], small), slots, functions, 2, small)


def append_circuit(circuit, local, operands=None):
    """Append a circuit whose own gates are numbered from zero, with its
    operands s0, s1 and so on where given, and give the label of its
    output."""
    start = len(circuit)
    for key, inputs in local:
        circuit.append((key, [f"@{start + int(item[1:])}" if item.startswith("@")
                              else operands[int(item[1:])] if operands is not None else item for item in inputs]))
    return f"@{len(circuit) - 1}"


def factor_set_term(old_net, old, target, operands, depth, fanout, functions, mask, patterns, evaluate):
    """Circuit of old OR set, where set is a product of operands that
    cover every new one of the next state, and of a residual of few gates
    for the rest. The product is built from the earliest operand to the
    latest, which enters the last gate beside the old next state."""
    if old & ~target & mask:
        return None
    onset = target & ~old & mask
    offset = mask & ~target
    if onset == 0:
        return None

    # Take the operands that cover the new ones, most exclusive first and
    # of fewer loads where they tie
    literals = []
    remaining = offset
    while remaining:
        best = None
        for net, value in operands.items():
            if net == old_net:
                continue
            for positive, literal in ((True, value), (False, mask ^ value)):
                if onset & ~literal:
                    continue
                gain = (remaining & ~literal).bit_count()
                rank = (gain, positive, -fanout(net))
                if gain and (best is None or rank > best[0]):
                    best = (rank, net, positive, literal)
        if best is None:
            break
        literals.append((depth(best[1]), best[1], best[2]))
        remaining &= best[3]

    # Drop the operands that the others make needless, those of most loads
    # first, so that the patch hangs few loads on shared nets
    for literal in sorted(literals, key=lambda literal: -fanout(literal[1])):
        others = [other for other in literals if other is not literal]
        product = offset
        for _, net, positive in others:
            product &= operands[net] if positive else mask ^ operands[net]
        if product == remaining:
            literals = others

    # Fit the residual on the patterns that the product leaves
    circuit = []
    if remaining:
        residual = fit(onset, onset | remaining, {net: value for net, value in operands.items() if net != old_net},
                       functions, 2, mask, patterns, evaluate)
        if residual is None:
            return None
        residual_depth = max(depth(item) for _, inputs in residual for item in inputs if not item.startswith("@")) + len(residual)
        literals.append((residual_depth, append_circuit(circuit, residual), True))
    if not literals:
        return None

    # Join the product from the earliest operand on
    literals.sort(key=lambda literal: literal[0])
    late_depth, late, late_positive = literals.pop()
    product = None
    for _, net, positive in literals:
        if product is None:
            product = (net, positive)
            continue
        local = symbolic(lambda v, m, p=product[1], q=positive: (v[0] if p else m ^ v[0]) & (v[1] if q else m ^ v[1]),
                         [product[0], net], functions)
        if local is None:
            return None
        product = (append_circuit(circuit, local, [product[0], net]), True)
    if product is None:
        joined = [old_net, late]
        local = symbolic(lambda v, m, q=late_positive: v[0] | (v[1] if q else m ^ v[1]), joined, functions)
    else:
        joined = [old_net, late, product[0]]
        local = symbolic(lambda v, m, p=product[1], q=late_positive: v[0] | ((v[1] if q else m ^ v[1]) & (v[2] if p else m ^ v[2])),
                         joined, functions)
    if local is None:
        return None
    append_circuit(circuit, local, joined)
    print(f"patch: set term of {old_net}: " + ", ".join(("" if positive else "!") + net for _, net, positive in literals)
          + f", then {'' if late_positive else '!'}{late} at {late_depth} cells", flush=True)
    return circuit


# Proof of a patch

class Formula:
    """Boolean expression in SMT-LIB text, built by the cell functions."""

    def __init__(self, text):
        self.text = text

    @staticmethod
    def of(value):
        if isinstance(value, Formula):
            return value
        return Formula("true" if value else "false")

    def __and__(self, other):
        return Formula(f"(and {self.text} {Formula.of(other).text})")

    def __or__(self, other):
        return Formula(f"(or {self.text} {Formula.of(other).text})")

    def __xor__(self, other):
        return Formula(f"(xor {self.text} {Formula.of(other).text})")

    def __rand__(self, other):
        return Formula.of(other) & self

    def __ror__(self, other):
        return Formula.of(other) | self

    def __rxor__(self, other):
        return Formula.of(other) ^ self


TRUE = Formula("true")


def cone_terms(design, roots, prefix, names, lines):
    """Define each net of the cones behind some nets, down to the
    registers, ports and macros, whose variables both designs share."""
    terms = {}
    stack = list(roots)
    while stack:
        current = stack[-1]
        if current in terms:
            stack.pop()
            continue
        key = design.key(current)
        if key is not None:
            if key[0] == "constant":
                terms[current] = Formula.of(design.constant(key, 1)).text
            else:
                if key not in names:
                    names[key] = f"v{len(names)}"
                    lines.append(f"(declare-const {names[key]} Bool)")
                terms[current] = names[key]
            stack.pop()
            continue
        inputs = design.inputs_of(current)
        missing = [other for other in inputs if other not in terms]
        if missing:
            stack.extend(missing)
            continue
        source = design.driver[current]
        if source[0] == "=":
            text = terms[source[1]]
        else:
            master, pins = design.instances[source[0]]
            function, pin_names = design.function(master, source[1])
            value = function({pin: Formula(terms[pins[pin]]) if pins.get(pin) else 0 for pin in pin_names}, TRUE)
            text = Formula.of(value).text
        terms[current] = f"{prefix}{len(terms)}"
        lines.append(f"(define-fun {terms[current]} () Bool {text})")
        stack.pop()
    return terms


def prove(base, revised, target_net, circuit, functions, solver, seconds):
    """Prove the patch circuit on the base equal to the revised next state
    for every value of the registers, ports and macros behind them. Give
    None when it holds, else the variables of a counterexample. An undecided
    proof ends the run."""
    names = {}
    lines = ["(set-option :produce-models true)"]
    operands = sorted({item for _, inputs in circuit for item in inputs if not item.startswith("@")})
    base_terms = cone_terms(base, operands, "b", names, lines)
    revised_terms = cone_terms(revised, [target_net], "r", names, lines)
    signals = []
    for index, (key, inputs) in enumerate(circuit):
        _, function, _ = functions[key]
        arguments = [Formula(signals[int(item[1:])]) if item.startswith("@") else Formula(base_terms[item]) for item in inputs]
        lines.append(f"(define-fun p{index} () Bool {Formula.of(function(arguments, TRUE)).text})")
        signals.append(f"p{index}")
    lines.append(f"(assert (not (= {signals[-1]} {revised_terms[target_net]})))")
    lines.append("(check-sat)")
    variables = sorted(names.items(), key=lambda item: item[1])
    if variables:
        lines.append(f"(get-value ({' '.join(name for _, name in variables)}))")
    result = subprocess.run([solver, "-smt2", f"-T:{seconds}", "-in"], input="\n".join(lines) + "\n",
                            capture_output=True, text=True)
    answer = result.stdout.split("\n", 1)[0].strip()
    if answer == "unsat":
        return None
    if answer != "sat":
        sys.exit(f"patch: the proof of a patch ended undecided ({answer or result.stderr.strip()[:200]})")
    values = dict(re.findall(r"\((v\d+) (true|false)\)", result.stdout))
    by_name = {name: key for key, name in names.items()}
    return {by_name[name]: value == "true" for name, value in values.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--revised", required=True, help="netlist synthesized from the revised RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--spares", required=True, help="spare cells: name, master, x, y")
    parser.add_argument("--places", required=True, help="places of the base's cells: name, x, y")
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="inputs held at a constant")
    parser.add_argument("--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--registers", default="*", help="compare only the registers of this pattern")
    parser.add_argument("--inputs", type=int, default=24, help="most inputs of a cone taken on every pattern")
    parser.add_argument("--random-width", type=int, default=1 << 20, help="random patterns of a wider cone")
    parser.add_argument("--candidates", type=int, default=16, help="most base nets offered to the search")
    parser.add_argument("--depth", type=int, default=2, help="gates behind the old next state offered to the patch")
    parser.add_argument("--patterns", type=int, default=1024, help="patterns of each search round")
    parser.add_argument("--critical", help="nets on paths of little setup slack, one a line")
    parser.add_argument("--reach", type=int, default=30000, help="distance to a spare, in database units, that counts as a gate")
    parser.add_argument("--solver", default="z3", help="SMT solver that proves each patch")
    parser.add_argument("--proof-seconds", type=int, default=300, help="time limit of each proof")
    parser.add_argument("--proof-rounds", type=int, default=8, help="most counterexamples taken into a patch's fit")
    args = parser.parse_args()
    random.seed(args.seed)

    print("patch: reading the cell functions", flush=True)
    cells = read_liberty(args.liberty)
    constants = {}
    for item in args.hold:
        name, value = item.split("=")
        constants[name] = MASK if value == "1" else 0

    print(f"patch: reading {args.base} and {args.revised}", flush=True)
    base_netlist = read_netlist(args.base)
    revised_netlist = read_netlist(args.revised)
    variables = {}
    base = Design(base_netlist, cells, variables, constants)
    revised = Design(revised_netlist, cells, variables, constants)
    print(f"patch: base {len(base.instances)} cells and {len(base.registers)} registers, "
          f"revised {len(revised.instances)} cells and {len(revised.registers)} registers", flush=True)

    # Compare every register's next state, on random patterns, and on every
    # pattern where few inputs feed it
    only_base = sorted(set(base.registers) - set(revised.registers))
    only_revised = sorted(set(revised.registers) - set(base.registers))
    if only_revised:
        sys.exit(f"patch: registers of the revised netlist missing in the base: {only_revised[:10]}")
    changed = []
    tables = {}
    exhaustive = 0

    def register_support(name):
        base_support = base.next_support(name, args.inputs)
        revised_support = revised.next_support(name, args.inputs)
        if base_support is None or revised_support is None:
            return None
        return base_support | revised_support

    for name in sorted(fnmatch.filter(revised.registers, args.registers)):
        before, base_pin = base.next_state(name)
        after, revised_pin = revised.next_state(name)
        differs = any(pin in before and before[pin] != after[pin] for pin in after)
        table, mask = None, None
        if not differs:
            table, mask = patterns_for(register_support(name), args.inputs, args.random_width)
            before, _ = base.next_state(name, {}, table, mask)
            after, _ = revised.next_state(name, {}, table, mask)
            differs = any(pin in before and before[pin] != after[pin] for pin in after)
            exhaustive += not isinstance(table, RandomTable)
        if differs:
            changed.append((name, base_pin, revised_pin))
            tables[name] = (table, mask)
    print(f"patch: {len(revised.registers)} registers compared, {exhaustive} of them on every pattern of their inputs "
          f"and the rest on {args.random_width} random patterns; "
          f"{len(changed)} with a new next state, {len(only_base)} base registers unmatched", flush=True)
    for name, base_pin, revised_pin in changed:
        print(f"patch: changed {name}")

    # Read the places and the spares
    places = {}
    with open(args.places) as handle:
        for line in handle:
            name, x, y = line.rstrip("\n").split("\t")
            places[name] = (int(x), int(y))
    spare_masters = {}
    spare_names = set()
    spare_places = []
    with open(args.spares) as handle:
        for line in handle:
            name, master, x, y = line.rstrip("\n").split("\t")[:4]
            spare_masters[master] = spare_masters.get(master, 0) + 1
            spare_names.add(name)
            spare_places.append((name, master, int(x), int(y)))
    reserved = set()
    critical = set()
    if args.critical:
        with open(args.critical) as handle:
            critical = {line.strip().replace("\\", "") for line in handle if line.strip()}
    print(f"patch: {len(critical)} nets on paths of little slack", flush=True)

    # Find the nearest free spare of each gate's master, the output gate's
    # first, and give the distances in database units and the spares
    def nearest_spares(circuit, point):
        distances = []
        names = set()
        for key, _ in reversed(circuit):
            masters = classes[functions[key][2][3]]
            choices = [(abs(x - point[0]) + abs(y - point[1]), name) for name, master, x, y in spare_places
                       if master in masters and name not in reserved and name not in names]
            if choices:
                nearest = min(choices)
                distances.append(nearest[0])
                names.add(nearest[1])
        return distances, names

    def distance(net, point):
        members = ([base.driver[net]] if net in base.driver else []) + base.loads.get(net, [])
        best = 1 << 40
        for member in members:
            if member[0] in places:
                x, y = places[member[0]]
                best = min(best, abs(x - point[0]) + abs(y - point[1]))
        return best

    # Rate a net's driver by the drive of its master's name (x1, xp67), so
    # that the patch taps a strong copy of a signal before a weak one such
    # as a register's output or a hold buffer's
    def strength(net):
        source = base.driver.get(net)
        if source is None or source[0] == "=":
            return 1.0
        match = re.search(r"x(p?)(\d+)", base.instances[source[0]][0])
        if match is None:
            return 1.0
        return float(f"0.{match.group(2)}") if match.group(1) else float(match.group(2))

    # Group the spares' masters by function, buffers aside. Offer each
    # function also with inputs tied together, which the search would not
    # otherwise try.
    functions = {}
    classes = {}
    delay_masters = []
    for master in sorted(spare_masters):
        cell = cells.get(master)
        if cell is None or cell["state"] is not None:
            continue
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output" and info["function"]]
        if len(outputs) != 1:
            continue
        function, pin_names = compile_function(cell["pins"][outputs[0]]["function"])
        probe = [random.getrandbits(64) for _ in pin_names]
        table = function(dict(zip(pin_names, probe)), 2 ** 64 - 1)
        if len(pin_names) == 1 and table == probe[0]:
            delay_masters.append(master)
            continue
        master_key = (len(pin_names), table)
        classes.setdefault(master_key, []).append(master)
        if len(classes[master_key]) > 1:
            continue
        ties = [list(range(len(pin_names)))]
        for first, second in itertools.combinations(range(len(pin_names)), 2):
            ties.append([first if index == second else index for index in range(len(pin_names))])
        if len(pin_names) == 4:
            for (a, b), (c, d) in (((0, 1), (2, 3)), ((0, 2), (1, 3)), ((0, 3), (1, 2))):
                ties.append([{b: a, d: c}.get(index, index) for index in range(len(pin_names))])
        for tie in ties:
            sources = sorted(set(tie))
            pin_map = [sources.index(index) for index in tie]
            reduced = function(dict(zip(pin_names, [probe[sources[slot]] for slot in pin_map])), 2 ** 64 - 1)
            if len(sources) == 1 and reduced == probe[sources[0]]:
                continue
            key = (len(sources), reduced)
            if key not in functions:
                functions[key] = (len(sources),
                                  (lambda f, names, order: lambda signals, mask: f(dict(zip(names, [signals[slot] for slot in order])), mask))(
                                      function, pin_names, pin_map),
                                  (pin_names, outputs[0], pin_map, master_key))
    print(f"patch: spare functions: {', '.join(min(masters) for masters in classes.values())}, "
          f"{len(functions)} with tied inputs", flush=True)

    # Index the base's nets by their random value, to find the revised
    # cone's values there
    by_value = {}
    for net in list(base.driver) + sorted(base.inputs):
        if net in base.driver and base.driver[net][0] in spare_names:
            continue
        value = base.evaluate(net)
        if value not in (0, MASK):
            by_value.setdefault(value, []).append(net)

    # Count the gates of two or more inputs behind each net, which stands in
    # for its arrival; buffers and inverters, such as a reset's repeater
    # chain, count for nothing
    depths = {}

    def depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depths:
                stack.pop()
                continue
            if base.key(current) is not None:
                depths[current] = 0
                stack.pop()
                continue
            inputs = base.inputs_of(current)
            missing = [other for other in inputs if other not in depths]
            if missing:
                stack.extend(missing)
                continue
            depths[current] = (len(set(inputs)) > 1) + max((depths[other] for other in inputs), default=0)
            stack.pop()
        return depths[net]

    # Take each changed register on every pattern of its inputs
    taken = {}
    lines = []
    gate_count = 0
    shared = {}
    for name, base_pin, revised_pin in changed:
        base_pins = base.instances[name][1]
        revised_pins = revised.instances[name][1]
        point = places.get(name, (0, 0))
        support = register_support(name)
        # Fit the patch on every pattern of a few inputs, else on many random
        # ones. A register whose change the first random comparison already
        # showed has no table of its own, and 2,048 random patterns miss the
        # rare ones that tell one counter's clear from another's.
        table, mask = tables[name]
        if table is None:
            table, mask = patterns_for(support, args.inputs, args.random_width)

        # Prove each patch over every value of the registers, ports and
        # macros behind it, and fit it again with each counterexample among
        # the patterns. Random patterns can pass a patch that tells a rare
        # clear from the right one wrongly, and such a patch is never written.
        for attempt in range(args.proof_rounds + 1):
            base_values = {}
            revised_values = {}
            old = base.evaluate(base_pins[base_pin], base_values, table, mask)
            target = revised.evaluate(revised_pins[revised_pin], revised_values, table, mask)

            def local_value(net):
                try:
                    return base.evaluate(net, base_values, table, mask)
                except KeyError:
                    return None

            # Walk the revised cone back to nets whose values the base has,
            # taking for each the base's nearest net of that value
            cone = []
            cut = {}
            stack = [revised_pins[revised_pin]]
            while stack:
                net = stack.pop()
                value = revised.evaluate(net)
                local = revised.evaluate(net, revised_values, table, mask)
                matches = [other for polarity in (value, MASK ^ value) for other in by_value.get(polarity, [])]
                matches = [other for other in matches if local_value(other) in (local, mask ^ local)]
                if matches and net != revised_pins[revised_pin]:
                    cut[net] = min(matches, key=lambda other: (other in critical, distance(other, point) / strength(other)))
                    continue
                if revised.key(net) is not None:
                    sys.exit(f"patch: {net} in the cone of {name} has no match in the base")
                if revised.driver[net][0] not in cone:
                    cone.append(revised.driver[net][0])
                    stack.extend(revised.inputs_of(net))

            # Offer the cut's nets first, then the old next state and the nets
            # just behind it, one net for each value
            offered = sorted(cut.values(), key=lambda other: distance(other, point))
            offered += sorted(base.fanin(base_pins[base_pin], args.depth), key=lambda other: base.fanin(base_pins[base_pin], args.depth)[other])

            def offer(allow_critical):
                candidates = {}
                for net in offered:
                    value = local_value(net)
                    if (value is not None and value not in (0, mask) and value not in candidates
                            and len(candidates) < args.candidates and (allow_critical or net not in critical)):
                        candidates[value] = net
                operands = {net: value for value, net in candidates.items()}
                operands[base_pins[base_pin]] = old
                return operands

            def evaluate(circuit):
                signals = []
                for key, inputs in circuit:
                    arity, function, _ = functions[key]
                    arguments = [signals[int(item[1:])] if item.startswith("@") else base.evaluate(item, base_values, table, mask)
                                 for item in inputs]
                    signals.append(function(arguments, mask))
                return signals[-1]

            # Take one spare gate where one serves. Otherwise, where the change
            # only sets the next state, join the old next state with the product
            # that sets it, so that the latest term passes a single spare gate.
            # Otherwise search two gates on the candidates, and last map the
            # revised cone gate by gate.
            if old == target:
                sys.exit(f"patch: no pattern shows the change of {name}")

            def fanout(net):
                return len(base.loads.get(net, []))

            def cost(circuit):
                arrivals = []
                for key, inputs in circuit:
                    arrivals.append(1 + max(arrivals[int(item[1:])] if item.startswith("@") else depth(item) for item in inputs))
                crowding = [taken.get(functions[key][2][3], 0) for key, _ in circuit]
                loads = sum(fanout(item) for _, inputs in circuit for item in set(inputs) if not item.startswith("@"))
                farthest = max(nearest_spares(circuit, point)[0], default=0)
                return (arrivals[-1] + farthest // args.reach, sum(crowding), len(circuit), loads)

            # Weigh the circuits by the arrival of their output, counted in
            # gates, with a gate more for each reach from the register to the
            # farthest of the nearest free spares that they take. Each group
            # holds one spare of a kind, so a master that earlier registers
            # took stands farther. Then weigh by the spares of their masters
            # already taken, by size and by the loads of the nets they tap.
            # Leave out the nets on paths of little slack, unless no patch
            # serves without them
            forms = []
            for allow_critical in (False, True):
                operands = offer(allow_critical)
                for form, circuit in (
                        ("one spare gate", fit(target, mask, operands, functions, 1, mask, args.patterns, evaluate, cost)),
                        ("the old next state joined with its set term",
                         factor_set_term(base_pins[base_pin], old, target, operands, depth, fanout, functions, mask, args.patterns, evaluate)),
                        ("two spare gates", fit(target, mask, operands, functions, 2, mask, args.patterns, evaluate, cost))):
                    if circuit is not None:
                        forms.append((cost(circuit), form, circuit))
                if forms:
                    break
            form, circuit = (min(forms)[1:] if forms else (None, None))
            if circuit is None:
                circuit = remap_cone(revised, revised_pins[revised_pin], cut, functions, local_value,
                                     lambda net: revised.evaluate(net, revised_values, table, mask))
                form = "the revised cone mapped gate by gate"
            if circuit is None:
                sys.exit(f"patch: neither the next state of {name} nor its revised cone maps onto the spares")
            counterexample = prove(base, revised, revised_pins[revised_pin], circuit, functions, args.solver, args.proof_seconds)
            if counterexample is None:
                break
            print(f"patch: {name}: the proof refutes {form} on {len(circuit)} gates, fitting again with its counterexample",
                  flush=True)
            if not isinstance(table, RandomTable):
                table, mask = RandomTable(args.random_width), (1 << args.random_width) - 1
            for key, value in counterexample.items():
                table[key] = table[key] & ~(1 << attempt) | (int(value) << attempt)
        else:
            sys.exit(f"patch: no patch of {name} holds after {args.proof_rounds} counterexamples")
        for key, _ in circuit or []:
            taken[functions[key][2][3]] = taken.get(functions[key][2][3], 0) + 1
        reserved.update(nearest_spares(circuit, point)[1])
        print(f"patch: {name}: {len(support) if support is not None else 'many'} inputs, revised cone of {len(cone)} cells on {len(cut)} existing nets, "
              f"remapped to {len(circuit)} spare gates as {form}, proved", flush=True)

        # Write the gates, sharing those that another register already uses
        labels = []
        for key, inputs in circuit:
            arity, function, (pin_names, output_pin, pin_map, master_key) = functions[key]
            connections = [labels[int(item[1:])] if item.startswith("@") else item for item in inputs]
            connections = [connections[slot] for slot in pin_map]
            signature = (master_key, tuple(connections))
            if signature not in shared:
                gate_count += 1
                shared[signature] = f"@{gate_count}"
                lines.append("\t".join(["gate", shared[signature][1:], name, ",".join(sorted(classes[master_key])), output_pin]
                                       + [f"{p}={c}" for p, c in zip(pin_names, connections)]))
            labels.append(shared[signature])
        lines.append("\t".join(["drive", name, base_pin, base_pins[base_pin], labels[-1]]))

    lines.append("\t".join(["delay", ",".join(delay_masters)]))
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"patch: {len(changed)} registers, {gate_count} spare gates, written to {args.output}")


if __name__ == "__main__":
    main()
