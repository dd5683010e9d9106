#!/usr/bin/env python3
"""Prints the pins of a routed DEF by port, with side, layer, count and span."""

import argparse
import collections
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin table: no PINS section in %s" % path)
    pins = []
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if not name:
            continue
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        if not (layer and place and direction):
            sys.exit("pin table: cannot read pin %s" % name.group(1))
        x, y = (int(value) for value in place.groups())
        pins.append((name.group(1), direction.group(1).lower(), layer.group(1), x, y))
    return units, die, pins


def side(x, y, die):
    low_x, low_y, high_x, high_y = die
    distances = {"west": x - low_x, "east": high_x - x, "south": y - low_y, "north": high_y - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()

    units, die, pins = read_pins(args.def_file)
    if not pins:
        sys.exit("pin table: no signal pins in %s" % args.def_file)
    ports = collections.OrderedDict()
    for name, direction, layer, x, y in pins:
        port = re.sub(r"\[\d+\]$", "", name)
        where = side(x, y, die)
        along = y if where in ("west", "east") else x
        entry = ports.setdefault((port, where), {"direction": direction, "layers": set(), "along": []})
        entry["layers"].add(layer)
        entry["along"].append(along / units)

    print("%-18s %-6s %-6s %-8s %5s  %s" % ("port", "dir", "side", "layer", "pins", "span (um)"))
    for (port, where), entry in ports.items():
        span = "%.3f" % entry["along"][0] if len(entry["along"]) == 1 else \
            "%.3f to %.3f" % (min(entry["along"]), max(entry["along"]))
        print("%-18s %-6s %-6s %-8s %5d  %s" % (port, entry["direction"][:3], where, ",".join(sorted(entry["layers"])),
                                              len(entry["along"]), span))
    print("signal pins %d, die %.3f by %.3f um" % (len(pins), (die[2] - die[0]) / units, (die[3] - die[1]) / units))


if __name__ == "__main__":
    main()
