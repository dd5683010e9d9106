#!/usr/bin/env python3
"""Power of the signed-off top and tile by unit, from the sign-off power check, as RST tables."""

import argparse
import collections
import gzip
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 1e-3


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read_text(path):
    path = Path(path)
    if not path.is_file():
        fail("missing file %s" % path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


# sign-off outputs

Row = collections.namedtuple("Row", "cell internal switching leakage total")
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def read_instances(path):
    lines = read_text(path).split("\n")
    if lines[-1] == "":
        lines.pop()
    if not lines or lines[0] != HEADER:
        fail("%s:1: unparsed header" % path)
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail("%s:%d: unparsed line: %.80s" % (path, number, line))
        if not all(math.isfinite(value) and value >= 0 for value in values):
            fail("%s:%d: power out of range: %.80s" % (path, number, line))
        if abs(sum(values[:3]) - values[3]) > 1e-12 + 1e-6 * values[3]:
            fail("%s:%d: the parts do not add up to the total" % (path, number))
        if fields[0] in rows:
            fail("%s:%d: instance %s listed twice" % (path, number, fields[0]))
        rows[fields[0]] = Row(fields[1], *values)
    return rows


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    activity = {}
    block = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = ACTIVITY.fullmatch(line)
        # the loop that applies the values is not read
        if block or line.startswith("foreach "):
            block = line != "}"
            continue
        try:
            if not match:
                raise ValueError
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        except ValueError:
            fail("%s:%d: unparsed line: %.80s" % (path, number, line))
    if not activity:
        fail("%s: no activity" % path)
    return activity


def read_clocks(path):
    text = read_text(path)
    if "SCRIPT FINISHED" not in text:
        fail("%s: the clock session did not finish" % path)
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    clocks = [(source, float(period) * 1e9) for source, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)]
    if not clocks:
        fail("%s: no clock" % path)
    return groups, clocks


FIGURES = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]


def read_report(path):
    try:
        report = json.loads(read_text(path))
        figures = {name: report["figures"]["%s_power_mw" % name] for name in FIGURES}
        figures["power"] = report["figures"]["power_mw"]
        figures["workload_ns"] = report["figures"]["workload_ns"]
        return report["top"], figures
    except (KeyError, TypeError, ValueError) as error:
        fail("%s: no power figures (%s)" % (path, error))


# Liberty

CELL = re.compile(r'\bcell\s*\(\s*"?([^"\s)]+)"?\s*\)')
LIBERTY = re.compile(r'\b(pin|bus)\s*\(\s*"?([^"\s)]+)"?\s*\)|\b(direction)\s*:\s*"?(\w+)|\b(clock)\s*:\s*"?true'
                     r'|\b(ff|latch|statetable)\s*\(|\b(clock_gating_integrated_cell)\s*:')
CLOCK_SLEW_PS = 20.0


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("unbalanced Liberty group")


def interpolate(index, values, point):
    if len(values) == 1:
        return values[0]
    for (x0, y0), (x1, y1) in zip(zip(index, values), list(zip(index, values))[1:]):
        if point <= x1 or x1 == index[-1]:
            return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


class Cell:
    """A Liberty cell, read when first used."""

    def __init__(self, text, start, end, time_unit, energy_unit):
        self.text, self.start, self.end = text, start, end
        self.time_unit, self.energy_unit = time_unit, energy_unit
        self.models = {}

    def read(self):
        self.directions = {}
        self.clocks = set()
        self.sequential = self.gate = False
        pin = None
        for match in LIBERTY.finditer(self.text, self.start, self.end):
            if match.group(1):
                pin = match.group(2)
            elif match.group(3) and pin and pin not in self.directions:
                self.directions[pin] = match.group(4)
            elif match.group(5) and pin:
                self.clocks.add(pin)
            elif match.group(6):
                self.sequential = True
            elif match.group(7):
                self.gate = True

    def __getattr__(self, name):
        if name not in ("directions", "clocks", "sequential", "gate"):
            raise AttributeError(name)
        self.read()
        return self.__dict__[name]

    def direction(self, pin):
        return self.directions.get(pin) or self.directions.get(pin.split("[")[0])

    def clock_model(self, pin):
        """(when, energy a rise, energy a fall) of each internal power group of a clock pin, in joules."""
        if pin in self.models:
            return self.models[pin]
        found = re.compile(r'\bpin\s*\(\s*"?%s"?\s*\)' % re.escape(pin)).search(self.text, self.start, self.end)
        if not found:
            fail("no Liberty group for pin %s" % pin)
        body = self.text[found.start():group_end(self.text, found.start())]
        model = []
        for power in re.finditer(r"\binternal_power\s*\(\s*\)", body):
            group = body[power.start():group_end(body, power.start())]
            when = re.search(r'\bwhen\s*:\s*"([^"]*)"', group)
            energies = []
            for edge in ("rise_power", "fall_power"):
                table = re.search(r"\b%s\s*\([^)]*\)\s*\{([^}]*)\}" % edge, group)
                if not table:
                    energies.append(0.0)
                    continue
                values = [float(value) for value in re.search(r'values\s*\(\s*\\?\s*"([^"]*)"', table.group(1)).group(1).split(",")]
                index = re.search(r'index_1\s*\(\s*"([^"]*)"', table.group(1))
                index = [float(value) for value in index.group(1).split(",")] if index else [0.0]
                energies.append(interpolate(index, values, CLOCK_SLEW_PS * 1e-12 / self.time_unit))
            model.append((when.group(1) if when else "", energies[0] * self.energy_unit, energies[1] * self.energy_unit))
        self.models[pin] = model
        return model


def read_liberty(paths, cells):
    for path in paths:
        text = read_text(path)
        unit = re.search(r'\btime_unit\s*:\s*"1(\w+)"', text)
        time_unit = {"ns": 1e-9, "ps": 1e-12}.get(unit.group(1) if unit else "", None)
        load = re.search(r"\bcapacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        energy_unit = float(load.group(1)) * {"ff": 1e-15, "pf": 1e-12}.get(load.group(2).lower(), 0) if load else 0
        if time_unit is None or not energy_unit:
            fail("%s: no time or capacitance unit" % path)
        starts = [(match.start(), match.group(1)) for match in CELL.finditer(text)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            cells[name] = Cell(text, start, end, time_unit, energy_unit)


# netlist

Instance = collections.namedtuple("Instance", "master pins")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")


def read_netlist(path, module, cells):
    text = read_text(path)
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        fail("%s: no module %s" % (path, module))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    instances = {}
    for statement in body.split(";")[1:]:
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            bus = re.match(r"\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s*(\S+)", statement)
            if bus:
                high, low = int(bus.group(2)), int(bus.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (bus.group(4), bit)] = words[0]
            else:
                ports[words[1]] = words[0]
            continue
        if words[0] in ("wire", "assign"):
            if words[0] == "assign":
                fail("%s: assign statements are not read: %.60s" % (path, statement.strip()))
            continue
        name = re.match(r"\s*\w+\s+(\\\S+|\w+)\s*\(", statement)
        if not name:
            fail("%s: unparsed statement: %.80s" % (path, statement.strip()))
        master = words[0]
        if master not in cells:
            fail("%s: no Liberty for %s (%s)" % (path, master, name.group(1)))
        pins = {}
        for pin, net in CONNECTION.findall(statement[name.end():]):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(bits):
                    if bit:
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            elif net:
                pins[pin] = net
        instances[name.group(1).lstrip("\\")] = Instance(master, pins)
    return ports, instances


def direction(cells, master, pin):
    return cells[master].direction(pin)


class Level:
    def __init__(self, name, folder, cells):
        self.name = name
        self.folder = Path(folder)
        power = self.folder / "power"
        self.module, self.figures = read_report(self.folder / "report.json")
        self.rows = read_instances(power / "instances.tsv")
        self.groups, self.clocks = read_clocks(power / "clocks.log")
        self.activity = read_activity(self.folder / "activity" / "activity.tcl")
        self.macro_libs = sorted(power.glob("macro*.lib"))
        read_liberty(self.macro_libs, cells)
        self.macros = {name for path in self.macro_libs for name in re.findall(r"\bcell\s*\(\s*\"?(\w+)", read_text(path))}
        self.cells = cells
        self.ports, self.instances = read_netlist(self.folder / "layout" / "final.v", self.module, cells)
        self.period = min(period for _, period in self.clocks)
        self.cycles = self.figures["workload_ns"] / self.period
        self.clock_pins = {}
        self.connect()

    def connect(self):
        self.driver = {}
        self.readers = collections.defaultdict(list)
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = (None, port)
            else:
                self.readers[port].append((None, port))
        for name, instance in self.instances.items():
            for pin, net in instance.pins.items():
                kind = direction(self.cells, instance.master, pin)
                if kind is None:
                    fail("%s: pin %s of %s is not in its Liberty" % (self.name, pin, instance.master))
                if kind == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        unlisted = sorted(set(self.instances) - set(self.rows))
        if unlisted:
            fail("%s: %d instances of the netlist have no power row, such as %s" % (self.name, len(unlisted), unlisted[0]))
        for name, row in self.rows.items():
            if name not in self.instances and row.cell in self.cells and self.cells[row.cell].directions:
                fail("%s: instance %s has a power row but is not in the netlist" % (self.name, name))

    def pin_kinds(self, name):
        instance = self.instances[name]
        return [(pin, direction(self.cells, instance.master, pin)) for pin in instance.pins]

    def rate(self, key):
        if key not in self.activity:
            fail("%s: no activity for %s" % (self.name, key))
        return self.activity[key][0]

    def duty(self, key):
        if key not in self.activity:
            fail("%s: no activity for %s" % (self.name, key))
        return self.activity[key][1]

    def is_flop(self, name):
        cell = self.cells[self.instances[name].master]
        return cell.sequential and not cell.gate and self.instances[name].master not in self.macros

    def is_gate(self, name):
        return self.cells[self.instances[name].master].gate

    # clock network

    def trace_clocks(self):
        self.tree = {}
        self.children = collections.defaultdict(list)
        self.behind = {}
        stack = [(source, source, None, None) for source, _ in self.clocks]
        while stack:
            net, source, gate, parent = stack.pop()
            for reader, pin in self.readers.get(net, []):
                if reader is None:
                    continue
                instance = self.instances[reader]
                cell = self.cells[instance.master]
                outputs = [other for other, kind in self.pin_kinds(reader) if kind == "output"]
                inputs = [other for other, kind in self.pin_kinds(reader) if kind == "input"]
                if cell.gate and pin in cell.clocks:
                    self.tree[reader] = (source, gate)
                    self.children[parent].append(reader)
                    stack += [(instance.pins[output], source, reader, reader) for output in outputs]
                elif not cell.sequential and instance.master not in self.macros and len(outputs) == 1 and len(inputs) == 1:
                    if reader in self.tree:
                        fail("%s: clock buffer %s is reached twice" % (self.name, reader))
                    self.tree[reader] = (source, gate)
                    self.children[parent].append(reader)
                    stack.append((instance.pins[outputs[0]], source, gate, reader))
                elif pin in cell.clocks:
                    self.behind[reader] = (source, gate)
                    self.children[parent].append(reader)
                else:
                    fail("%s: clock %s reaches %s pin %s, which is neither a clock pin nor a buffer" % (self.name, source, reader, pin))
        self.sinks = {}

        def collect(node):
            found = []
            for child in self.children.get(node, []):
                if child in self.behind:
                    found.append(child)
                else:
                    found += collect(child)
            self.sinks[node] = found
            return found

        sys.setrecursionlimit(10000)
        collect(None)
        unclocked = [name for name in self.instances if self.is_flop(name) and name not in self.behind]
        if unclocked:
            fail("%s: %d flops are reached by no clock, such as %s" % (self.name, len(unclocked), unclocked[0]))

    def check_clock_group(self):
        listed = {name for name, group in self.groups.items() if group == "clock" and name in self.instances}
        traced = set(self.tree)
        if listed != traced:
            extra = sorted(listed - traced)[:1] + sorted(traced - listed)[:1]
            fail("%s: the traced clock network differs from the power check's clock group at %s" % (self.name, extra))


# units

def register_name(name):
    return name.split("$")[0]


def attribute(level, patterns, macro_labels=None):
    """Unit of every instance, by name, by the clock trace, and else by the registers it feeds or is fed by."""
    unit = {}
    for name, row in level.rows.items():
        if name not in level.instances:
            unit[name] = "fill, tap and tie"
        elif name.startswith("spare_"):
            unit[name] = "spares"
        elif name in level.tree and not level.is_gate(name):
            unit[name] = "clock tree"
        elif row.cell.startswith(("TIEHI", "TIELO")):
            unit[name] = "fill, tap and tie"
        else:
            for label, pattern in patterns:
                if re.search(pattern, register_name(name)):
                    unit[name] = label
                    break
            else:
                if "." in name.split("[")[0] or level.cells[row.cell].sequential or row.cell in level.macros:
                    fail("%s: no unit claims instance %s" % (level.name, name))
    if macro_labels:
        seed_macro_inputs(level, unit, macro_labels)

    # registers and named cells pass their unit to the logic that feeds them, nearest first
    named = set(unit) & set(level.instances)
    seeds = [name for name in named if unit[name] not in ("spares", "clock tree", "fill, tap and tie")]

    tied = set()

    def spread(frontier, step):
        while frontier:
            reached = collections.defaultdict(set)
            for name in frontier:
                for other in step(name):
                    if other not in unit and other not in tied:
                        reached[other].add(unit[name])
            frontier = []
            for other, labels in reached.items():
                if len(labels) == 1:
                    unit[other] = labels.pop()
                    frontier.append(other)
                else:
                    tied.add(other)

    def fan_in(name):
        instance = level.instances[name]
        cell = level.cells[instance.master]
        for pin, net in instance.pins.items():
            if direction(level.cells, instance.master, pin) == "output" or pin in cell.clocks:
                continue
            source = level.driver.get(net, (None, None))[0]
            if source is not None:
                yield source

    def fan_out(name):
        instance = level.instances.get(name)
        if instance is None:
            return
        for pin, net in instance.pins.items():
            if direction(level.cells, instance.master, pin) == "output":
                for reader, _ in level.readers.get(net, []):
                    if reader is not None:
                        yield reader

    # fan-out trees and logic that feeds only ports or macros take the unit of the register that drives them,
    # and what is left, such as a reset tree, is shared logic
    spread(seeds, fan_in)
    while True:
        labeled = len(unit)
        left = set()
        for step in (fan_out, fan_in):
            tied.clear()
            spread([name for name in unit if name in level.instances and unit[name] != "clock tree"], step)
            left |= tied
        if len(unit) == labeled:
            left -= set(unit)
            if not left:
                break
            unit.update((name, "shared logic") for name in left)
    return unit


def tile_patterns(lanes):
    patterns = []
    for lane in range(lanes):
        prefix = r"^lane\[%d\]\." % lane
        patterns += [
            ("lane %d valid bits" % lane, prefix + r"u_lane\.live_stage\["),
            ("lane %d definition copies" % lane, prefix + r"u_lane\.(staging|active)_pass"),
            ("lane %d accumulator" % lane, prefix + r"u_lane\.sum\["),
            ("lane %d clock gate" % lane, prefix + r"u_lane\.u_gate\."),
            ("lane %d hypothesis index" % lane, prefix + r"sum_hyp\["),
            ("lane %d datapath" % lane, prefix + r"u_lane\."),
        ]
    return patterns + [
        ("west input register", r"^(tone_|upd_)"),
        ("pass flags", r"^(first|last|pass)_stage\["),
        ("tile index", r"^tile_index\["),
        ("compare and best", r"^best_"),
        ("best chain", r"^east_best_"),
    ]


def top_patterns(srams):
    return [("SRAM %d" % index, r"^u_sram%d\." % index) for index in range(srams)] + [
        ("tiles", r"^u_tile\d$"),
        ("ingest", r"^u_ingest\."),
        ("read mux", r"^u_read_mux\."),
        ("sequencer", r"^u_sequencer\."),
        ("definitions", r"^u_definitions\."),
        ("tag queue", r"^u_tag_queue\."),
        ("row merge", r"^u_row_merge\."),
        ("conversion", r"^u_snr_convert\."),
        ("offset", r"^u_snr_offset\."),
        ("bridge, core half", r"^u_bridge\.u_core\."),
        ("bridge, fabric half", r"^u_bridge\.u_fabric\."),
        ("reset synchronizers", r"^(u_core_reset\.|u_fabric_reset\.|tile_rst_n$)"),
    ]


def seed_macro_inputs(level, unit, label_of):
    """Logic that feeds a macro's inputs takes a unit of its own, by the macro's master."""
    for name, instance in level.instances.items():
        label = label_of.get(instance.master)
        if label is None:
            continue
        cell = level.cells[instance.master]
        for pin, net in instance.pins.items():
            if direction(level.cells, instance.master, pin) == "input" and pin not in cell.clocks:
                source = level.driver.get(net, (None, None))[0]
                if source is not None and source not in unit and source not in level.tree:
                    unit[source] = label


# clock pins

def probability(expression, duty):
    """Probability of a Liberty condition, its pins taken as independent, as the timer takes them."""
    tokens = re.findall(r"\w+|[()!*&|+]", expression)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            other = both()
            value = value + other - value * other
        return value

    def both():
        value = single()
        while peek() in ("*", "&"):
            take()
            value *= single()
        return value

    def single():
        token = take()
        if token == "!":
            return 1.0 - single()
        if token == "(":
            value = either()
            if take() != ")":
                fail("unbalanced condition %s" % expression)
            return value
        return duty(token)

    if not tokens:
        return 1.0
    value = either()
    if peek() is not None:
        fail("unparsed condition %s" % expression)
    return value


def clock_pin_power(level, name):
    """Internal power of the clock pin of a flop or macro: the energy of each condition, weighted by its probability."""
    if name not in level.clock_pins:
        instance = level.instances[name]
        cell = level.cells[instance.master]
        pin = next(pin for pin in instance.pins if pin in cell.clocks)
        energy = sum(probability(when, lambda other: level.duty(name + "." + other)) * (rise + fall) / 2
                     for when, rise, fall in cell.clock_model(pin))
        level.clock_pins[name] = energy * level.rate(name + "." + pin)
    return level.clock_pins[name]


def quiet_check(levels):
    """The clock-pin model against flops whose data, scan input and output stand still, whose internal power is
    their clock pin's alone."""
    rows = []
    for level in levels:
        found = collections.defaultdict(list)
        for name, instance in level.instances.items():
            if not level.is_flop(name):
                continue
            pins = [pin for pin in instance.pins if pin not in level.cells[instance.master].clocks]
            modelled = clock_pin_power(level, name)
            entry = found[instance.master]
            entry.append(None)
            if all(level.rate(name + "." + pin) == 0 for pin in pins) and level.rows[name].internal > 0:
                entry[-1] = modelled / level.rows[name].internal - 1
        for master, errors in sorted(found.items()):
            quiet = [error for error in errors if error is not None]
            rows.append([level.name, master, len(errors), len(quiet),
                         "%+.2f to %+.2f" % (100 * min(quiet), 100 * max(quiet)) if quiet else "-"])
    return rows


# tables

def table(title, header, rows, note=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [".. table:: %s" % title, ""]
    body = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        body.append("  ".join((str(cell).rjust(width) if index else str(cell).ljust(width))
                              for index, (cell, width) in enumerate(zip(row, widths))).rstrip())
    body.append(rule)
    out += ["   " + line for line in body]
    if note:
        out += ["", note]
    return "\n".join(out) + "\n"


def mw(watts):
    return "%.3f" % (watts * 1e3)


def pct(part, whole):
    return "%.1f" % (100.0 * part / whole) if whole else "-"


def check_sum(label, found, reported):
    if abs(found - reported) > TOLERANCE * abs(reported) + 1e-9:
        fail("%s: %.6g mW summed against %.6g mW reported" % (label, found, reported))
    return "%+.3f" % (100.0 * (found - reported) / reported if reported else 0.0)


# per level

def figure_rows(level, extra_macro_w):
    sums = {part: sum(getattr(row, part) for row in level.rows.values()) for part in ("internal", "switching", "leakage")}
    for name, row in level.rows.items():
        if name in level.instances and level.instances[name].master in level.macros:
            group = "macro"
        else:
            group = level.groups.get(name, "combinational")
        sums[group] = sums.get(group, 0.0) + row.total
    sums["macro"] = sums.get("macro", 0.0) + extra_macro_w
    sums["power"] = sum(row.total for row in level.rows.values()) + extra_macro_w
    rows = []
    for part in FIGURES + ["power"]:
        found, reported = sums.get(part, 0.0) * 1e3, level.figures[part]
        rows.append([part + "_power_mw" if part != "power" else "power_mw", "%.3f" % reported, "%.3f" % found,
                     check_sum("%s %s" % (level.name, part), found, reported)])
    return rows


def unit_sums(level, unit):
    """Per unit: cells, flops, internal, switching, leakage, total, the flops' total and their clock pins' part."""
    sums = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, row in level.rows.items():
        if name not in unit:
            fail("%s: no unit claims instance %s" % (level.name, name))
        entry = sums[unit[name]]
        entry[0] += 1
        entry[2] += row.internal
        entry[3] += row.switching
        entry[4] += row.leakage
        entry[5] += row.total
        if name in level.instances and level.is_flop(name):
            entry[1] += 1
            entry[6] += row.total
            entry[7] += clock_pin_power(level, name)
    return sums


def unit_row(label, entry, whole_w, flops=True):
    count, flop_count, internal, switching, leakage, total, flop_w, pin_w = entry
    row = [label, count, flop_count, mw(internal), mw(switching), mw(leakage), mw(total), pct(total, whole_w)]
    if flops:
        return row + [mw(flop_w), mw(pin_w), mw(flop_w - pin_w), mw(total - flop_w)]
    return row + ["", "", "", mw(total)]


UNIT_HEADER = ["unit", "cells", "flops", "internal", "switching", "leakage", "total", "share %",
               "flops", "clock pins", "flops, rest", "other cells"]


def gate_rows(level):
    rows = []
    for name in sorted(level.tree):
        if not level.is_gate(name):
            continue
        instance = level.instances[name]
        cell = level.cells[instance.master]
        clock_pin = next(pin for pin in instance.pins if pin in cell.clocks)
        output = next(pin for pin in instance.pins if direction(level.cells, instance.master, pin) == "output")
        enable = next((pin for pin in instance.pins if pin.upper().startswith("EN")), None)
        flops = sum(1 for sink in level.sinks[name] if level.is_flop(sink))
        rate_in, rate_out = level.rate(name + "." + clock_pin), level.rate(name + "." + output)
        rows.append([level.name, name, "%s, %s" % (instance.pins[clock_pin], instance.pins[output]), "%.4g" % rate_in,
                     "%.4g" % rate_out, pct(rate_out, rate_in), "%.1f" % (100 * level.duty(name + "." + enable)) if enable else "-",
                     flops, mw(level.rows[name].total)])
    return rows


def clock_share(level, members):
    """Clock power of a set of clock sinks: their clock pins, the tree buffers that feed only them, and a share of
    the leaf buffers that feed them among others, by count of sinks."""
    pins = sum(clock_pin_power(level, name) for name in members)
    only = shared = 0.0
    for buffer in level.tree:
        sinks = level.sinks.get(buffer)
        if level.is_gate(buffer) or not sinks:
            continue
        inside = sum(1 for sink in sinks if sink in members)
        if inside == len(sinks):
            only += level.rows[buffer].total
        elif inside and any(child in level.behind for child in level.children[buffer]):
            shared += level.rows[buffer].total * inside / len(sinks)
    return pins, only, shared


def open_share(level, signals):
    """Share of cycles in which a group loads, from the signals that load it: at least the largest share of cycles
    that one of them is high, and at most the sum of them all, each held for some cycles after every pulse."""
    low = high = 0.0
    parts = []
    for text, key, polarity, hold in signals:
        if key.startswith("@"):
            key, polarity = register_output(level, key[1:])
        rate, duty = level.rate(key), level.duty(key)
        share = duty if polarity > 0 else 1.0 - duty
        pulses = rate * level.figures["workload_ns"] * 1e-9 / 2
        low = max(low, share)
        high += share + pulses * hold / level.cycles
        parts.append("%s %.2f" % (text, 100 * share))
    return low, min(high, 1.0), parts


def register_output(level, register):
    """Activity key of the output of a register bit, and its polarity."""
    if not hasattr(level, "registers"):
        level.registers = {register_name(name): name for name in level.instances if level.is_flop(name)}
    name = level.registers.get(register)
    if name is None:
        fail("%s: no register %s" % (level.name, register))
    return (name + ".Q", 1) if "Q" in level.instances[name].pins else (name + ".QN", -1)


CANDIDATE_HEADER = ["group", "flops", "clock pins", "own tree", "shared leaves", "clock power", "output toggles a cycle",
                    "loaded by (% of cycles)", "open % from", "to", "saving"]


def candidate_row(level, label, members, signals, extra_w=0.0):
    pins, only, shared = clock_share(level, members)
    power = pins + only + shared + extra_w
    low, high, parts = open_share(level, signals)
    flops = [name for name in members if level.is_flop(name)]
    toggles = [level.rate(register_output(level, register_name(name))[0]) * level.period * 1e-9 for name in flops]
    return [label, len(flops), mw(pins), mw(only + extra_w), mw(shared), mw(power),
            "%.4f" % (sum(toggles) / len(toggles)) if toggles else "-", ", ".join(parts), "%.1f" % (100 * low),
            "%.1f" % (100 * high), mw(power * (1 - high))], power, high


def candidate_rows(level, groups):
    rows = []
    for label, pattern, signals in groups:
        members = {name for name in level.behind if re.search(pattern, register_name(name))}
        if not members:
            fail("%s: candidate %s names no register" % (level.name, label))
        rows.append(candidate_row(level, label, members, signals)[0])
    return rows


# groups that a planned gate would take, and the signals that load them: (text, activity key or @register,
# polarity, cycles held after each pulse)

def tile_candidates(lanes):
    tone = ("tones", "west_tone_valid", 1)
    groups = [
        ("west input register", r"^(tone_|upd_)", [tone + (1,), ("updates", "west_upd_valid", 1, 1)]),
        ("pass flags, tile index", r"^((first|last|pass)_stage|tile_index)\[", [tone + (9,)]),
    ]
    for lane in range(lanes):
        prefix = r"^lane\[%d\]\." % lane
        groups += [
            ("lane %d accumulator" % lane, prefix + r"u_lane\.sum\[", [("live_stage[7]", "@lane[%d].u_lane.live_stage[7]" % lane, 0, 0)]),
            ("lane %d valid bits" % lane, prefix + r"u_lane\.live_stage\[", [("gate enable", "lane[%d].u_lane.u_gate.u_cell.ENA" % lane, 1, 2)]),
            ("lane %d definition copies" % lane, prefix + r"u_lane\.(staging|active)_pass",
             [("upd_valid", "@upd_valid", 0, 0), ("tone_start", "@tone_start", 0, 0)]),
        ]
    return groups + [
        ("compare and best", r"^best_", [("pass end", "@last_stage[8]", 0, 1)]),
        ("best chain", r"^east_best_", [("best_ready", "@best_ready", 0, 1), ("west best", "west_best_valid", 1, 1)]),
    ]


TILE_ROOT = [("tones", "west_tone_valid", 1, 11), ("updates", "west_upd_valid", 1, 2), ("west best", "west_best_valid", 1, 2),
             ("reset", "rst_n", -1, 1)]


def top_candidates(srams):
    groups = [("SRAM %d clock pin" % index, r"^u_sram%d\.u_macro$" % index, [("ce_in", "u_sram%d.u_macro.ce_in" % index, 1, 0)])
              for index in range(srams)]
    return groups + [
        ("definitions", r"^u_definitions\.entry\[", [("written_valid", "@u_definitions.written_valid", 0, 0)]),
        ("offset register", r"^(u_snr_offset\.offset|u_definitions\.snr_offset)\[", [("cfg_valid", "@u_bridge.u_core.cfg_valid", 0, 0)]),
        ("tag queue after its first stage", r"^u_tag_queue\.(tag_stage[12]|entry[01])\[",
         [("push_stage[%d]" % stage, "@u_tag_queue.push_stage[%d]" % stage, 0, 0) for stage in range(3)]
         + [("pop", "@u_row_merge.merged_valid", 0, 0)]),
        ("sequencer", r"^u_sequencer\.", [("pair_valid", "@u_sequencer.pair_valid", 0, 3), ("waiting", "@u_sequencer.waiting", 0, 1)]),
        ("row merge", r"^u_row_merge\.", [("north valid", "u_tile3.east_best_valid", 1, 1), ("south valid", "u_tile7.east_best_valid", 1, 1)]),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off folder of the top")
    parser.add_argument("--tile", required=True, help="sign-off folder of the tile")
    parser.add_argument("--limits", required=True, help="the top's locked limits, for the SRAM allowance")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    Path(args.out).unlink(missing_ok=True)

    cells = {}
    read_liberty(args.liberty, cells)
    try:
        allowance = tomllib.loads(read_text(args.limits)).get("power", {}).get("macro_mw", {})
    except tomllib.TOMLDecodeError as error:
        fail("%s: %s" % (args.limits, error))
    tile = Level("tile", args.tile, cells)
    top = Level("top", args.top, cells)
    for level in (tile, top):
        level.trace_clocks()
        level.check_clock_group()

    tiles = sorted(name for name, instance in top.instances.items() if instance.master == tile.module)
    srams = sorted(name for name, instance in top.instances.items() if instance.master in top.macros and name not in tiles)
    if not tiles or not srams:
        fail("the top has no %s" % ("tiles" if not tiles else "SRAMs"))
    sram_master = top.instances[srams[0]].master
    if sram_master not in allowance:
        fail("%s: no power.macro_mw for %s" % (args.limits, sram_master))
    tile_w = tile.figures["power"] * 1e-3
    top_w = top.figures["power"] * 1e-3
    allowance_w = allowance[sram_master] * 1e-3
    tiles_w, allowances_w = len(tiles) * tile_w, len(srams) * allowance_w
    out = [".. generated by scripts/power_breakdown.py from %s and %s" % (top.folder, tile.folder), ""]

    # figures of the power check
    header = ["figure", "report", "summed", "difference %"]
    out.append(table("Power check of the tile (mW)", header, figure_rows(tile, 0.0)))
    out.append(table("Power check of the top (mW)", header, figure_rows(top, tiles_w + allowances_w)))

    sram_w = sum(top.rows[name].total for name in srams)
    found = (tiles_w + allowances_w + sram_w) * 1e3
    rows = [["tiles, %d x %.3f" % (len(tiles), tile_w * 1e3), mw(tiles_w)],
            ["SRAM allowance, %d x %.3f" % (len(srams), allowance_w * 1e3), mw(allowances_w)],
            ["SRAM Liberty power", mw(sram_w)], ["sum", "%.3f" % found],
            ["macro_power_mw", "%.3f" % top.figures["macro"]],
            ["difference %", check_sum("top macro split", found, top.figures["macro"])]]
    out.append(table("Macro power of the top (mW)", ["part", "power"], rows))

    rows = []
    for name in srams:
        row = top.rows[name]
        rows.append([name, mw(row.internal), mw(row.switching), mw(row.leakage), mw(row.total), mw(clock_pin_power(top, name)),
                     "%.1f" % (100 * top.duty(name + ".ce_in"))])
    model = top.cells[sram_master].clock_model(next(iter(top.cells[sram_master].clocks)))
    edge = sum((rise + fall) / 2 for _, rise, fall in model) * 1e12
    out.append(table("Liberty power of each SRAM (mW)", ["SRAM", "internal", "switching", "leakage", "total", "clock pin",
                                                         "enabled %"], rows,
                     "Liberty gives the clock pin %.3f pJ an edge, whether or not the SRAM is enabled." % edge))

    # units
    lanes = len({match.group(1) for name in tile.instances for match in [re.match(r"lane\[(\d+)\]", name)] if match})
    patterns = tile_patterns(lanes)
    tile_sums = unit_sums(tile, attribute(tile, patterns))
    sums = dict(tile_sums)
    check_sum("tile units", sum(entry[5] for entry in sums.values()) * 1e3, tile.figures["power"])
    merged = collections.OrderedDict()
    for label in [label for label, _ in patterns] + ["shared logic", "clock tree", "spares", "fill, tap and tie"]:
        key = re.sub(r"^lane \d+ ", "lanes, ", label)
        entry = merged.setdefault(key, [0] * 8)
        for index, value in enumerate(sums.pop(label, [0] * 8)):
            entry[index] += value
    if sums:
        fail("tile: unit %s is not in the table" % sorted(sums)[0])
    rows = [unit_row(label, entry, tile_w) for label, entry in merged.items()]
    rows.append(unit_row("tile", [sum(entry[index] for entry in merged.values()) for index in range(8)], tile_w))
    out.append(table("Tile power by unit (mW)", UNIT_HEADER, rows))

    lane_parts = ["datapath", "valid bits", "definition copies", "accumulator", "hypothesis index", "clock gate"]
    rows = []
    for lane in range(lanes):
        parts = [tile_sums["lane %d %s" % (lane, part)][5] for part in lane_parts]
        rows.append([str(lane)] + [mw(part) for part in parts] + [mw(sum(parts))])
    out.append(table("Tile power of each lane (mW)", ["lane"] + lane_parts + ["total"], rows))

    patterns = top_patterns(len(srams))
    labels = {sram_master: "SRAM ports", tile.module: "channel buffers"}
    sums = unit_sums(top, attribute(top, patterns, labels))
    rows = []
    for label in [label for label, _ in patterns if label != "tiles"] + ["SRAM ports", "channel buffers", "shared logic", "clock tree", "spares",
                                                     "fill, tap and tie"]:
        entry = sums.pop(label, [0] * 8)
        rows.append(unit_row(label, entry, top_w, not re.match(r"SRAM \d", label)))
    tiles_entry = sums.pop("tiles", None)
    if sums:
        fail("top: unit %s is not in the table" % sorted(sums)[0])
    cells_w = sum(row.total for row in top.rows.values())
    rows.append(["tiles, own runs", tiles_entry[0], "", "", "", "", mw(tiles_w), pct(tiles_w, top_w), "", "", "", ""])
    rows.append(["SRAM allowance", len(srams), "", "", "", "", mw(allowances_w), pct(allowances_w, top_w), "", "", "", ""])
    check_sum("top units", (cells_w + tiles_w + allowances_w) * 1e3, top.figures["power"])
    rows.append(["top", len(top.rows), "", "", "", "", mw(cells_w + tiles_w + allowances_w), "100.0", "", "", "", ""])
    out.append(table("Top power by unit (mW)", UNIT_HEADER, rows,
                     "The SRAM rows hold each SRAM's Liberty power. The cells that select the SRAMs' address and "
                     "write data are the SRAM ports, and the buffers on the tone, update and best channels into "
                     "and between the tiles are the channel buffers."))

    rows = quiet_check([tile, top])
    out.append(table("Clock pins of flops whose inputs and outputs stand still", ["level", "master", "flops", "still",
                                                                                   "clock pins against internal %"], rows,
                     "The clock pins' part of a flop is the internal power of its clock pin, from the Liberty "
                     "energies of each state at %.0f ps slew, weighted by the state's probability from the pins' "
                     "duties, times the clock's toggle rate. On a flop whose other pins stand still, that is its whole "
                     "internal power." % CLOCK_SLEW_PS))

    # logic figure
    logic_w = top_w - allowances_w - sram_w
    own_w = cells_w - sram_w
    check_sum("logic figure", (tiles_w + own_w) * 1e3, logic_w * 1e3)
    rows = [["power_mw", mw(top_w)], ["SRAM allowance", mw(-allowances_w)], ["SRAM Liberty power", mw(-sram_w)],
            ["logic", mw(logic_w)], ["tiles, %d x %.3f" % (len(tiles), tile_w * 1e3), mw(tiles_w)], ["top's own cells", mw(own_w)]]
    out.append(table("Logic power (mW)", ["figure", "power"], rows))

    # clock gates
    rows = gate_rows(tile) + gate_rows(top)
    out.append(table("Clock gates", ["level", "instance", "clock in, out", "toggles/s in", "toggles/s out", "open %",
                                     "enable high %", "flops behind", "own power"], rows,
                     "The open share is the toggle rate of the gated clock over that of the clock in. %s"
                     % ("The top has no clock gate." if not gate_rows(top) else "")))
    rows = []
    counts = {}
    for level in (tile, top):
        flops = [name for name in level.instances if level.is_flop(name)]
        gated = sum(1 for name in flops if level.behind[name][1] is not None)
        spares = sum(1 for name in flops if name.startswith("spare_"))
        by_source = collections.Counter(level.behind[name][0] for name in flops)
        counts[level.name] = (len(flops), gated, spares)
        rows.append([level.name, len(flops), gated, pct(gated, len(flops)), len(flops) - gated, spares,
                     ", ".join("%s %d" % item for item in sorted(by_source.items()))])
    flops, gated, spares = [counts["top"][index] + len(tiles) * counts["tile"][index] for index in range(3)]
    rows.append(["top with %d tiles" % len(tiles), flops, gated, pct(gated, flops), flops - gated, spares, ""])
    out.append(table("Flops behind a clock gate", ["level", "flops", "gated", "gated %", "free clock", "spares among them",
                                                   "by clock"], rows,
                     "Each flop's clock pin is traced through the tree buffers to a clock gate's output or to a clock port."))

    # candidates
    members = {name for name in tile.behind if tile.is_flop(name)}
    gates_w = sum(tile.rows[name].total for name in tile.tree if tile.is_gate(name))
    root, root_w, root_share = candidate_row(tile, "tile root gate, all registers", members, TILE_ROOT, gates_w)
    rows = [root + [mw(root_w * (1 - root_share))]]
    for label, pattern, signals in tile_candidates(lanes):
        group = {name for name in tile.behind if re.search(pattern, register_name(name))}
        row, power, _ = candidate_row(tile, label, group, signals)
        rows.append(row + [mw(power * (1 - root_share))])
    out.append(table("Tile clock gate candidates, tile 0's workload (mW)", CANDIDATE_HEADER + ["saving under root gate"], rows,
                     "Clock power is the clock pins of the group's flops, the tree buffers that feed only them, and "
                     "a share of the leaf buffers that feed them among others, by count of sinks. The root gate also "
                     "takes the lane gates. Output toggles are the mean of the group's flops. The open share lies "
                     "between the largest share of one loading signal and the sum of them all, each held for the "
                     "cycles that its data needs to pass the group. The saving is the clock power times the share "
                     "of cycles shut at the upper open share, and leaves out the new gate's own power."))
    rows = candidate_rows(top, top_candidates(len(srams)))
    out.append(table("Top clock gate candidates (mW)", CANDIDATE_HEADER, rows))

    text = "\n".join(out)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(text)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print("power breakdown: FAIL, %s" % error, file=sys.stderr)
        sys.exit(1)
