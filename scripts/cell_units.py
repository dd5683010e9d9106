#!/usr/bin/env python3
"""Counts the placed cells of a routed netlist by unit of the specification."""

import argparse
import collections
import gzip
import re
import sys

# cells that the layout adds, by the names that the layout gives them
ADDED = [
    ("clock tree", re.compile(r"^(clkbuf|clkload|clone|cts)|_registers(_delay_\d+)?$|^core_clk|^hclk")),
    ("hold repair", re.compile(r"^hold\d")),
    ("setup repair", re.compile(r"^(rebuffer|split|gate_clone|wire)\d")),
    ("slew and length repair", re.compile(r"^(load_slew|max_length|max_cap|fanout)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
]

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def output_pins(liberty_files):
    outputs = collections.defaultdict(set)
    for path in liberty_files:
        cell = pin = None
        opener = gzip.open if path.endswith(".gz") else open
        for line in opener(path, "rt"):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def read_netlist(path, module):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        sys.exit("cell units: no module %s in %s" % (module, path))
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    body = body[body.index(";") + 1:]
    cells = []
    for master, name, pins in STATEMENT.findall(body):
        if master in ("input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        cells.append((master, name.lstrip("\\").strip(), connections))
    return cells


def register_unit(name, units):
    for unit, pattern in units:
        if re.search(pattern, name):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master of a block or memory, not counted")
    parser.add_argument("--unit", action="append", required=True, metavar="NAME=REGEX",
                        help="unit of a register, by the first pattern that its name matches (an underscore in NAME stands for a space)")
    args = parser.parse_args()

    units = [(name.replace("_", " "), pattern) for name, pattern in (entry.split("=", 1) for entry in args.unit)]
    outputs = output_pins(args.liberty)
    cells = read_netlist(args.netlist, args.module)
    if not cells:
        sys.exit("cell units: no cells in %s" % args.module)

    driver = {}
    counts = collections.Counter()
    label = {}
    queue = collections.deque()
    for index, (master, name, connections) in enumerate(cells):
        if master in args.macro:
            label[index] = "macro"
            continue
        if master not in outputs:
            if connections:
                sys.exit("cell units: no Liberty for %s (%s)" % (master, name))
            label[index] = "physical"
            continue
        for pin, net in connections.items():
            if pin in outputs[master]:
                driver[net] = index

    # Registers name their own unit, and every other cell takes the unit of the nearest
    # register that it feeds, by a search backwards from the registers' inputs. Buffers that
    # the layout adds keep their own kind but pass the search on.
    for index, (master, name, connections) in enumerate(cells):
        if index in label:
            continue
        added = next((kind for kind, pattern in ADDED if pattern.search(name)), None)
        # Spare cells drive nothing, so no search reaches them, and each takes the unit that
        # its name matches, as a register does.
        if name.startswith("spare_"):
            unit = register_unit(name, units)
            if unit is None:
                sys.exit("cell units: spare cell %s matches no unit" % name)
            label[index] = unit
        elif master.startswith(("TIEHI", "TIELO")):
            label[index] = "tie cells"
        elif added:
            label[index] = added
        elif master.startswith(("DFF", "SDF", "DLL", "DHL", "ICG")):
            unit = register_unit(name, units)
            if unit is None:
                sys.exit("cell units: register %s matches no unit" % name)
            label[index] = unit
            queue.append((index, unit))
    # A cell that registers of two units reach at the same depth is shared logic.
    depth = {index: 0 for index, unit in queue}
    first = {}
    while queue:
        index, unit = queue.popleft()
        master, name, connections = cells[index]
        for pin, net in connections.items():
            if pin in outputs[master] or pin in ("CLK", "GCLK"):
                continue
            source = driver.get(net)
            if source is None:
                continue
            if source in depth:
                if depth[source] == depth[index] + 1 and first.get(source, unit) != unit and label[source] == first[source]:
                    label[source] = "shared logic"
                continue
            depth[source] = depth[index] + 1
            if source not in label:
                label[source] = first[source] = unit
            queue.append((source, unit))

    # logic that feeds only ports or macros takes the unit of the register that drives it
    readers = collections.defaultdict(list)
    for index, (master, name, connections) in enumerate(cells):
        for pin, net in connections.items():
            if master in outputs and pin not in outputs[master]:
                readers[net].append(index)
    queue = collections.deque((index, label[index]) for index in range(len(cells))
                              if cells[index][0].startswith(("DFF", "SDF", "DLL", "DHL", "ICG")))
    searched = {index for index, unit in queue}
    while queue:
        index, unit = queue.popleft()
        master, name, connections = cells[index]
        for pin, net in connections.items():
            if pin not in outputs[master]:
                continue
            for reader in readers[net]:
                if reader not in searched and label.get(reader) != "macro":
                    searched.add(reader)
                    label.setdefault(reader, unit)
                    queue.append((reader, unit))

    for index in range(len(cells)):
        counts[label.get(index, "unreached")] += 1

    total = sum(count for unit, count in counts.items() if unit not in ("physical", "macro"))
    print("%-28s %7s" % ("unit", "cells"))
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        if unit not in ("physical", "macro"):
            print("%-28s %7d" % (unit, count))
    print("%-28s %7d" % ("placed cells", total))
    if counts["macro"]:
        print("%-28s %7d" % ("macros (not counted)", counts["macro"]))
    if counts["physical"]:
        print("%-28s %7d" % ("taps and fill (not counted)", counts["physical"]))


if __name__ == "__main__":
    main()
