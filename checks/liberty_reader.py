"""Read the cells, pins and timing tables of a Liberty file."""

import bisect
import gzip
import re

import check_support as support

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text, path):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            line = text.count("\n", 0, position) + 1
            raise support.CheckError(f"{path}, line {line}: cannot read '{text[position:position + 40].strip()}'")
        position = match.end()
        if match.group(1) or match.group(4):
            continue
        if match.group(2) is not None:
            yield ("string", match.group(2)[1:-1])
        elif match.group(3) is not None:
            yield ("mark", match.group(3))
        elif match.group(5) is not None:
            yield ("word", match.group(5))


class Group:
    """A Liberty group: its kind, its arguments, attributes and subgroups."""

    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def parse(text, path):
    stream = list(tokens(text, path))
    index = 0

    def expect(mark):
        nonlocal index
        if index >= len(stream) or stream[index] != ("mark", mark):
            found = stream[index][1] if index < len(stream) else "the end"
            raise support.CheckError(f"{path}: expected '{mark}', found '{found}'")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while index < len(stream) and stream[index] != ("mark", ")"):
            kind, value = stream[index]
            if kind != "mark":
                values.append(value)
            elif value != ",":
                raise support.CheckError(f"{path}: unexpected '{value}' in an argument list")
            index += 1
        expect(")")
        return values

    def group_body(group):
        nonlocal index
        expect("{")
        while True:
            if index >= len(stream):
                raise support.CheckError(f"{path}: group {group.kind} is not closed")
            if stream[index] == ("mark", "}"):
                index += 1
                return group
            kind, word = stream[index]
            if kind == "mark":
                raise support.CheckError(f"{path}: unexpected '{word}' in group {group.kind}")
            index += 1
            if index < len(stream) and stream[index] == ("mark", ":"):
                index += 1
                value = []
                while index < len(stream) and stream[index] != ("mark", ";"):
                    value.append(stream[index][1])
                    index += 1
                expect(";")
                group.attributes[word] = " ".join(value)
            elif index < len(stream) and stream[index] == ("mark", "("):
                values = arguments()
                if index < len(stream) and stream[index] == ("mark", "{"):
                    group.groups.append(group_body(Group(word, values)))
                else:
                    if index < len(stream) and stream[index] == ("mark", ";"):
                        index += 1
                    group.complex.setdefault(word, []).append(values)
            else:
                raise support.CheckError(f"{path}: cannot read the statement '{word}'")

    kind, word = stream[0]
    index = 1
    values = arguments()
    return group_body(Group(word, values))


def read(path):
    support.require_file(path, "timing view")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return parse(handle.read(), path)


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


class Table:
    """A lookup table and its index variables."""

    def __init__(self, group, templates, path):
        template = group.name()
        variables = []
        indices = []
        if template == "scalar":
            self.variables = []
            self.indices = []
        else:
            if template not in templates:
                raise support.CheckError(f"{path}: table template {template} is not defined")
            variables, indices = templates[template]
            variables = list(variables)
            indices = list(indices)
            for number in (1, 2):
                if f"index_{number}" in group.complex:
                    indices[number - 1] = numbers(group.complex[f"index_{number}"][0][0])
            self.variables = variables
            self.indices = indices
        if "values" not in group.complex:
            raise support.CheckError(f"{path}: a {group.kind} table has no values")
        rows = [numbers(row) for row in group.complex["values"][0]]
        if len(self.indices) == 2:
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise support.CheckError(f"{path}: a {group.kind} table does not fit its template {template}")
        elif len(self.indices) == 1:
            rows = [value for row in rows for value in row]
            if len(rows) != len(self.indices[0]):
                raise support.CheckError(f"{path}: a {group.kind} table does not fit its template {template}")
        self.values = rows

    def at(self, settings):
        """The table's value at the given variables, interpolated and, past
        the ends, extrapolated along the outer segment."""
        for variable in self.variables:
            if variable not in settings:
                raise support.CheckError(f"no value for the table variable {variable}")
        if not self.variables:
            return self.values[0][0] if isinstance(self.values[0], list) else self.values[0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values, settings[self.variables[0]])
        column = [interpolate(self.indices[1], row, settings[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, settings[self.variables[0]])


def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    position = bisect.bisect_right(index, x) - 1
    position = min(max(position, 0), len(index) - 2)
    x0, x1 = index[position], index[position + 1]
    y0, y1 = values[position], values[position + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Library:
    """The cells of a library with the timing arcs of each pin."""

    def __init__(self, path):
        self.path = path
        self.root = read(path)
        self.templates = {}
        for group in self.root.groups:
            if group.kind.endswith("_template"):
                variables = [group.attributes.get(f"variable_{number}") for number in (1, 2, 3)]
                variables = [variable for variable in variables if variable]
                indices = [numbers(group.complex[f"index_{number}"][0][0]) for number in range(1, len(variables) + 1)
                           if f"index_{number}" in group.complex]
                if len(indices) != len(variables):
                    raise support.CheckError(f"{path}: template {group.name()} lacks an index")
                self.templates[group.name()] = (variables, indices)
        self.cells = {cell.name(): cell for cell in self.root.find("cell")}

    def cell(self, name):
        if name not in self.cells:
            raise support.CheckError(f"{self.path} has no cell {name}")
        return self.cells[name]

    def pins(self, name):
        """Every pin of a cell, bus members included, by name."""
        found = {}
        cell = self.cell(name)
        for pin in cell.find("pin"):
            found[pin.name()] = pin
        for bus in cell.find("bus"):
            for pin in bus.find("pin"):
                merged = Group("pin", pin.arguments)
                merged.attributes = dict(bus.attributes, **pin.attributes)
                merged.groups = pin.groups
                found[pin.name()] = merged
        return found

    def arcs(self, pin):
        """The pin's timing groups as (related pin, timing type, early, tables)."""
        found = []
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", "").strip('"')
            kind = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            tables = {table.kind: Table(table, self.templates, self.path) for table in timing.groups}
            found.append((related, kind, early, tables))
        return found
