import bisect
import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def child(self, kind, name):
        found = [group for group in self.groups if group.kind == kind and group.name() == name]
        if len(found) != 1:
            raise LibertyError(f"{len(found)} {kind} groups named {name} in {self.kind} at line {self.line}")
        return found[0]


def tokens(text):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 30]!r}")
        word = match.group(0)
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            yield word, line
        line += word.count("\n")
        position = match.end()


def value(word):
    return word[1:-1] if word.startswith('"') else word


def parse(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    root = Group("file", [], 0)
    stack = [root]
    index = 0

    def expect(word):
        nonlocal index
        if index >= len(stream) or stream[index][0] != word:
            found, line = stream[index] if index < len(stream) else ("the end", stream[-1][1])
            raise LibertyError(f"line {line}: expected {word!r}, found {found!r}")
        index += 1

    while index < len(stream):
        word, line = stream[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"line {line}: '}}' closes no group")
            stack.pop()
            index += 1
            if index < len(stream) and stream[index][0] == ";":
                index += 1
            continue
        if word in "(){}:;,":
            raise LibertyError(f"line {line}: unexpected {word!r}")
        index += 1
        if index >= len(stream):
            raise LibertyError(f"line {line}: {word} ends the file")
        mark = stream[index][0]
        if mark == ":":
            index += 1
            parts = []
            while index < len(stream) and stream[index][0] != ";":
                if stream[index][0] in "(){}:,":
                    raise LibertyError(f"line {stream[index][1]}: unexpected {stream[index][0]!r} in {word}")
                parts.append(value(stream[index][0]))
                index += 1
            expect(";")
            if len(parts) != 1:
                raise LibertyError(f"line {line}: {word} takes one value, not {len(parts)}")
            stack[-1].attributes[word] = parts[0]
        elif mark == "(":
            index += 1
            args = []
            while index < len(stream) and stream[index][0] != ")":
                item = stream[index][0]
                if item == ",":
                    index += 1
                    continue
                if item in "(){}:;":
                    raise LibertyError(f"line {stream[index][1]}: unexpected {item!r} in {word}")
                args.append(value(item))
                index += 1
            expect(")")
            if index < len(stream) and stream[index][0] == "{":
                index += 1
                group = Group(word, args, line)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                expect(";")
                stack[-1].complex.setdefault(word, []).append(args)
        else:
            raise LibertyError(f"line {line}: {word} is followed by {mark!r}")
    if len(stack) != 1:
        raise LibertyError(f"{stack[-1].kind} of line {stack[-1].line} is not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups in {path}")
    return libraries[0]


def numbers(text, where):
    try:
        return [float(item) for item in text.split(",")]
    except ValueError:
        raise LibertyError(f"{where}: cannot read the numbers {text!r}")


class Table:
    def __init__(self, group, templates):
        where = f"{group.kind} of line {group.line}"
        template = Group("lu_table_template", ["scalar"], 0) if group.name() == "scalar" else templates.get(group.name())
        if template is None:
            raise LibertyError(f"{where}: no template {group.name()}")
        self.variables = []
        self.indices = []
        if "variable_3" in template.attributes:
            raise LibertyError(f"{where}: a table of three variables")
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}")
            if variable is None:
                break
            index = group.complex.get(f"index_{axis}", template.complex.get(f"index_{axis}"))
            if not index or len(index[0]) != 1:
                raise LibertyError(f"{where}: no index_{axis}")
            self.variables.append(variable)
            self.indices.append(numbers(index[0][0], where))
        rows = group.complex.get("values")
        if not rows or len(rows) != 1:
            raise LibertyError(f"{where}: no values")
        self.values = [numbers(row, where) for row in rows[0]]
        width = len(self.indices[1]) if len(self.indices) == 2 else (len(self.indices[0]) if self.indices else 1)
        height = len(self.indices[0]) if len(self.indices) == 2 else 1
        if len(self.values) != height or any(len(row) != width for row in self.values):
            raise LibertyError(f"{where}: the values do not fill the index")

    def at(self, **points):
        if set(points) != set(self.variables):
            raise LibertyError(f"table of {self.variables} asked at {sorted(points)}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            return interpolate(self.indices[0], self.values[0], points[self.variables[0]])
        column = [interpolate(self.indices[1], row, points[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, points[self.variables[0]])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(index, point), 1), len(index) - 1)
    lower = upper - 1
    share = (point - index[lower]) / (index[upper] - index[lower])
    return values[lower] + share * (values[upper] - values[lower])


def templates(library):
    return {group.name(): group for group in library.children("lu_table_template")}


def cell_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.name()] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.name()] = pin
    return pins


def direction(pin):
    return pin.attributes.get("direction")
