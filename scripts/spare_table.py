#!/usr/bin/env python3
"""Spare cells of a routed level and the free routing tracks around each group, for a metal-only fix."""

import argparse
import bisect
import collections
import re
import sys
import time

from check_floorplan import SPARE_FLOP, SPARE_FLOPS, SPARE_GATES, SPARE_GROUPS, SPARE_TIES

# A new wire must cross the group's box grown by this much on every side.
MARGIN_UM = 5.0
BIN_UM = 20.0

SPARE_NAME = re.compile(r"spare_([a-z]+[0-9]*)_([0-9]+)_(\w+)$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
POINT = re.compile(r"(?<!RECT )\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
PATCH = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class Unreadable(Exception):
    pass


def roles(level):
    flops = [("flop_%d" % index, SPARE_FLOP) for index in range(SPARE_FLOPS[level])]
    return SPARE_GATES + flops + SPARE_TIES


def kind(role):
    return re.sub(r"_[0-9]+$", "", role)


# orientation about the origin, as DEF and LEF define it
def turn(x, y, orient):
    return {
        "N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
        "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x),
    }[orient]


def turn_rect(rect, orient):
    x0, y0 = turn(rect[0], rect[1], orient)
    x1, y1 = turn(rect[2], rect[3], orient)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def shift(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def bounding(values):
    xs = values[0::2]
    ys = values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def tokens_of(text):
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


class Library:
    def __init__(self, units):
        self.units = units
        self.layers = {}
        self.vias = {}
        self.macros = {}

    def dbu(self, value):
        return int(round(float(value) * self.units))

    def read(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable("LEF %s: %s" % (path, error))
        try:
            self.read_tokens(re.sub(r'"[^"]*"|#[^\n]*', " ", text).replace(";", " ; ").split(), path)
        except (IndexError, ValueError) as error:
            raise Unreadable("LEF %s: cannot read a statement (%s: %s)" % (path, type(error).__name__, error))

    def read_tokens(self, tokens, path):
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                name = tokens[index + 1]
                end = self.block_end(tokens, index + 2, name, path)
                body = tokens[index + 2:end]
                if word == "LAYER":
                    self.read_layer(name, body)
                elif word == "VIA":
                    self.vias[name] = self.read_shapes(body)
                elif word == "MACRO":
                    self.read_macro(name, body)
                index = end + 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "NOISETABLE", "CORRECTIONTABLE"):
                index = self.block_end(tokens, index + 1, word, path) + 2
            elif word == "END":
                index += 2
            else:
                while index < len(tokens) and tokens[index] != ";":
                    index += 1
                index += 1

    @staticmethod
    def block_end(tokens, start, name, path):
        for index in range(start, len(tokens) - 1):
            if tokens[index] == "END" and tokens[index + 1] == name:
                return index
        raise Unreadable("LEF %s: no END %s" % (path, name))

    def read_layer(self, name, body):
        layer = {"type": None, "direction": None, "width": None}
        statement = []
        for word in body:
            if word != ";":
                statement.append(word)
                continue
            if statement[:1] == ["TYPE"]:
                layer["type"] = statement[1]
            elif statement[:1] == ["DIRECTION"]:
                layer["direction"] = statement[1]
            elif statement[:1] == ["WIDTH"] and len(statement) == 2 and layer["width"] is None:
                layer["width"] = self.dbu(statement[1])
            statement = []
        self.layers[name] = layer

    # Polygons are taken as their bounding box.
    def read_shapes(self, body):
        shapes = []
        layer = None
        index = 0
        while index < len(body):
            word = body[index]
            if word == "LAYER":
                layer = body[index + 1]
                index += 2
            elif word in ("RECT", "POLYGON"):
                index += 1
                if body[index] == "MASK":
                    index += 2
                values = []
                while body[index] != ";":
                    values.append(self.dbu(body[index]))
                    index += 1
                if layer is not None and len(values) >= 4:
                    shapes.append((layer, bounding(values)))
            else:
                index += 1
        return shapes

    def read_macro(self, name, body):
        size = None
        origin = (0, 0)
        for index, word in enumerate(body):
            if word == "SIZE" and body[index + 2] == "BY":
                size = (self.dbu(body[index + 1]), self.dbu(body[index + 3]))
            elif word == "ORIGIN" and (index == 0 or body[index - 1] == ";"):
                origin = (self.dbu(body[index + 1]), self.dbu(body[index + 2]))
        shapes = [(layer, shift(rect, *origin)) for layer, rect in self.read_shapes(body) if self.is_routing(layer)]
        self.macros[name] = {"size": size, "shapes": shapes}

    def is_routing(self, layer):
        return self.layers.get(layer, {}).get("type") == "ROUTING"


def read_units(path):
    try:
        with open(path) as design:
            for line in design:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    return int(match.group(1))
                if re.match(r"\s*(COMPONENTS|NETS)\b", line):
                    break
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error))
    raise Unreadable("%s: no UNITS DISTANCE MICRONS" % path)


def statements(lines, path, section):
    text = []
    for line in lines:
        if line.strip() == "END " + section:
            if "".join(text).strip():
                raise Unreadable("%s: unfinished statement in %s" % (path, section))
            return
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    raise Unreadable("%s: %s does not end" % (path, section))


class Window:
    def __init__(self, group, box, die, margin):
        self.group = group
        self.cells = box
        self.box = (max(box[0] - margin, die[0]), max(box[1] - margin, die[1]),
                    min(box[2] + margin, die[2]), min(box[3] + margin, die[3]))
        self.spans = collections.defaultdict(list)


class Design:
    def __init__(self, path, library, layers):
        self.path = path
        self.library = library
        self.layers = layers
        self.units = library.units
        self.name = None
        self.die = None
        self.tracks = collections.defaultdict(set)
        self.vias = {}
        self.placed_vias = {}
        self.rules = {}
        self.spares = []
        self.windows = []
        self.bins = collections.defaultdict(list)
        self.bin = int(BIN_UM * self.units)
        self.half = {layer: library.layers[layer]["width"] / 2 for layer in layers}
        self.horizontal = {layer: library.layers[layer]["direction"] == "HORIZONTAL" for layer in layers}

    def read(self):
        try:
            with open(self.path) as design:
                self.read_sections(design)
        except OSError as error:
            raise Unreadable("%s: %s" % (self.path, error))
        except (IndexError, ValueError, KeyError, TypeError) as error:
            raise Unreadable("%s: cannot read a statement (%s: %s)" % (self.path, type(error).__name__, error))

    def read_sections(self, design):
        seen = set()
        for line in design:
            words = line.split()
            if not words:
                continue
            head = words[0]
            seen.add(" ".join(words[:2]) if head == "END" else head)
            if head == "DESIGN":
                self.name = words[1]
            elif head == "DIEAREA":
                self.die = bounding([int(word) for word in tokens_of(line) if re.fullmatch(r"-?\d+", word)])
            elif head == "TRACKS":
                self.read_tracks(words)
            elif head == "VIAS":
                for text in statements(design, self.path, "VIAS"):
                    self.read_via(tokens_of(text))
            elif head == "NONDEFAULTRULES":
                for text in statements(design, self.path, "NONDEFAULTRULES"):
                    self.read_rule(tokens_of(text))
            elif head == "COMPONENTS":
                if self.die is None:
                    raise Unreadable("%s: no DIEAREA before COMPONENTS" % self.path)
                self.read_components(design)
                if not self.spares:
                    raise Unreadable("%s has no spare cell (no component named spare_*)" % self.path)
            elif head == "PINS":
                for text in statements(design, self.path, "PINS"):
                    self.read_pin(tokens_of(text))
            elif head == "BLOCKAGES":
                for text in statements(design, self.path, "BLOCKAGES"):
                    self.read_blockage(tokens_of(text))
            elif head == "SPECIALNETS":
                for text in statements(design, self.path, head):
                    self.read_net(tokens_of(text), True)
            elif head == "NETS":
                reach, large = self.net_reach()
                for text in statements(design, self.path, head):
                    if self.near(text, reach, large):
                        self.read_net(tokens_of(text), False)
        for section in ("COMPONENTS", "SPECIALNETS", "NETS", "END DESIGN"):
            if section not in seen:
                raise Unreadable("%s: no %s" % (self.path, section))

    def read_tracks(self, words):
        axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
        for layer in words[words.index("LAYER") + 1:]:
            if layer == ";":
                break
            self.tracks[(layer, axis)].update(start + index * step for index in range(count))

    def read_via(self, tokens):
        name = tokens[1]
        shapes = []
        if "VIARULE" in tokens:
            def values(key, default):
                if key not in tokens:
                    return default
                at = tokens.index(key) + 1
                return [int(word) for word in tokens[at:at + len(default)]]
            cut_x, cut_y = values("CUTSIZE", [0, 0])
            space_x, space_y = values("CUTSPACING", [0, 0])
            enclosure = values("ENCLOSURE", [0, 0, 0, 0])
            rows, columns = values("ROWCOL", [1, 1])
            origin = values("ORIGIN", [0, 0])
            offset = values("OFFSET", [0, 0, 0, 0])
            bottom, top = tokens[tokens.index("LAYERS") + 1], tokens[tokens.index("LAYERS") + 3]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, extra_x, extra_y, shift_x, shift_y in (
                    (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                x = origin[0] + shift_x
                y = origin[1] + shift_y
                width = half_x + extra_x
                height = half_y + extra_y
                shapes.append((layer, (x - width, y - height, x + width, y + height)))
        else:
            index = 0
            while index < len(tokens):
                if tokens[index] == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
                    layer = tokens[index + 2]
                    index += 3
                    if tokens[index] == "+" and tokens[index + 1] == "MASK":
                        index += 3
                    values = []
                    while index < len(tokens) and tokens[index] not in ("+", ";"):
                        if tokens[index] not in ("(", ")"):
                            values.append(int(tokens[index]))
                        index += 1
                    shapes.append((layer, bounding(values)))
                else:
                    index += 1
        self.vias[name] = shapes

    def read_rule(self, tokens):
        widths = {}
        for index, word in enumerate(tokens):
            if word == "LAYER" and tokens[index + 2] == "WIDTH":
                widths[tokens[index + 1]] = int(tokens[index + 3])
        self.rules[tokens[1]] = widths

    # shapes of a via on the layers of the table, turned, and its two metals
    def placed_via(self, name, orient):
        key = (name, orient)
        if key not in self.placed_vias:
            shapes = self.vias.get(name, self.library.vias.get(name))
            if shapes is None:
                raise Unreadable("%s: via %s is defined neither in the DEF nor in a LEF" % (self.path, name))
            metals = [layer for layer, rect in shapes if self.library.is_routing(layer)]
            self.placed_vias[key] = ([(layer, turn_rect(rect, orient)) for layer, rect in shapes if layer in self.half],
                                     metals)
        return self.placed_vias[key]

    def read_components(self, design):
        macros = self.library.macros
        blocking = {name for name, macro in macros.items()
                    if any(layer in self.half for layer, rect in macro["shapes"])}
        candidates = []
        for text in statements(design, self.path, "COMPONENTS"):
            words = text.split(None, 3)
            name, master = words[1], words[2]
            if master not in macros or macros[master]["size"] is None:
                raise Unreadable("%s: cell %s of %s is in no LEF given" % (self.path, master, name))
            if not (name.startswith("spare_") or master in blocking):
                continue
            match = PLACEMENT.search(text)
            if not match:
                continue
            x, y, orient = int(match.group(1)), int(match.group(2)), match.group(3)
            macro = macros[master]

            # DEF gives the lower left corner of the turned cell
            outline = turn_rect((0, 0) + macro["size"], orient)
            dx, dy = x - outline[0], y - outline[1]
            box = shift(outline, dx, dy)
            if name.startswith("spare_"):
                self.spares.append({"name": name, "cell": master, "x": x, "y": y, "orient": orient,
                                    "box": box, "area": macro["size"][0] * macro["size"][1]})
            if master in blocking:
                candidates.append((macro, orient, dx, dy, box))

        boxes = collections.OrderedDict()
        for spare in sorted(self.spares, key=lambda spare: spare["name"]):
            match = SPARE_NAME.match(spare["name"])
            spare["region"], number, spare["role"] = match.groups() if match else (None, None, None)
            spare["group"] = "%s_%s" % (spare["region"], number) if match else None
            if match:
                boxes.setdefault(spare["group"], []).append(spare["box"])
        margin = int(round(MARGIN_UM * self.units))
        for group, cells in boxes.items():
            box = (min(cell[0] for cell in cells), min(cell[1] for cell in cells),
                   max(cell[2] for cell in cells), max(cell[3] for cell in cells))
            self.windows.append(Window(group, box, self.die, margin))

        # windows by column, each reached by a shape up to half a track width beside it
        reach = max(self.half.values())
        for window in self.windows:
            for column in range(int(window.box[0] - reach) // self.bin, int(window.box[2] + reach) // self.bin + 1):
                self.bins[column].append(window)

        for macro, orient, dx, dy, box in candidates:
            if self.touches(box):
                for layer, rect in macro["shapes"]:
                    if layer in self.half:
                        self.add(layer, shift(turn_rect(rect, orient), dx, dy))

    def touches(self, rect, reach=0):
        x0, y0, x1, y1 = rect[0] - reach, rect[1] - reach, rect[2] + reach, rect[3] + reach
        for column in range(int(x0) // self.bin, int(x1) // self.bin + 1):
            for window in self.bins.get(column, ()):
                box = window.box
                if x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]:
                    return True
        return False

    # A shape on a layer of the table is kept by every window that it reaches, as its span
    # across the layer's tracks. A window sits in every column that it touches, so it may
    # keep a span twice.
    def add(self, layer, rect):
        if layer not in self.half:
            return
        x0, y0, x1, y1 = rect
        reach = self.half[layer]
        horizontal = self.horizontal[layer]
        for column in range(int(x0 - reach) // self.bin, int(x1 + reach) // self.bin + 1):
            for window in self.bins.get(column, ()):
                box = window.box
                if horizontal:
                    if x0 < box[2] and x1 > box[0] and y0 < box[3] + reach and y1 > box[1] - reach:
                        window.spans[layer].append((y0, y1))
                elif y0 < box[3] and y1 > box[1] and x0 < box[2] + reach and x1 > box[0] - reach:
                    window.spans[layer].append((x0, x1))

    def add_via(self, name, x, y, orient="N"):
        for layer, rect in self.placed_via(name, orient)[0]:
            self.add(layer, shift(rect, x, y))

    # Reach of a regular net beyond its points, from wire widths and via sizes. A via larger
    # than a micron, such as a rail's via array, is looked for by name instead.
    def net_reach(self):
        widths = [width for rule in self.rules.values() for width in rule.values()] + list(self.half.values())
        reach = int(max(widths)) + 1
        large = []
        for name, shapes in list(self.vias.items()) + list(self.library.vias.items()):
            extent = max([abs(value) for layer, rect in shapes for value in rect] + [0])
            if extent > self.units:
                large.append(re.escape(name))
            else:
                reach = max(reach, int(extent) + 1)
        return reach, re.compile(r"\s(%s)\s" % "|".join(large)) if large else None

    # Most regular nets are far from every group, which their points and patches tell.
    def near(self, text, reach, large):
        if large and large.search(text):
            return True
        xs = []
        ys = []
        for x, y in POINT.findall(text):
            if x != "*":
                xs.append(int(x))
            if y != "*":
                ys.append(int(y))
        if not xs or not ys:
            return False
        patch = max((abs(int(value)) for rect in PATCH.findall(text) for value in rect), default=0)
        return self.touches((min(xs), min(ys), max(xs), max(ys)), reach + patch)

    def read_pin(self, tokens):
        ports = [[[], None]]
        index = 0
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            key = tokens[index + 1]
            if key == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
                index += 2
            elif key == "LAYER":
                layer = tokens[index + 2]
                index = tokens.index("(", index)
                values = [int(tokens[index + offset]) for offset in (1, 2, 5, 6)]
                ports[-1][0].append((layer, bounding(values)))
                index += 8
            elif key in ("PLACED", "FIXED", "COVER"):
                ports[-1][1] = (int(tokens[index + 3]), int(tokens[index + 4]), tokens[index + 6])
                index += 7
            else:
                index += 2
        for shapes, place in ports:
            if place is not None:
                x, y, orient = place
                for layer, rect in shapes:
                    self.add(layer, shift(turn_rect(rect, orient), x, y))

    def read_blockage(self, tokens):
        if tokens[1] != "LAYER":
            return
        for index, word in enumerate(tokens):
            if word == "RECT":
                values = [int(tokens[index + offset]) for offset in (2, 3, 6, 7)]
                self.add(tokens[2], bounding(values))

    def width(self, layer, rule):
        if rule and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        width = self.library.layers.get(layer, {}).get("width")
        if width is None:
            raise Unreadable("%s: layer %s has no width in the LEF" % (self.path, layer))
        return width

    def read_net(self, tokens, special):
        rule = None
        for index, word in enumerate(tokens[:-1]):
            if word == "NONDEFAULTRULE" and tokens[index - 1] == "+":
                rule = tokens[index + 1]
        index = 0
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"):
                index += 3 if tokens[index + 1] == "SHIELD" else 2
                index = self.read_path(tokens, index, special, rule)
            elif word == "NEW":
                index = self.read_path(tokens, index + 1, special, rule)
            elif special and word == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
                layer = tokens[index + 2]
                index += 3
                values = []
                while tokens[index] not in ("+", ";", "NEW"):
                    if tokens[index] not in ("(", ")", "MASK"):
                        values.append(int(tokens[index]))
                    index += 1
                self.add(layer, bounding(values))
            elif special and word == "+" and tokens[index + 1] == "VIA":
                name = tokens[index + 2]
                index += 3
                orient = "N"
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                while tokens[index] == "(":
                    self.add_via(name, int(tokens[index + 1]), int(tokens[index + 2]), orient)
                    index += 4
            else:
                index += 1

    # One path, from its layer to the next NEW, option or end. A regular wire reaches half its
    # width past each point unless the point gives its own extension, a special wire ends at
    # its points.
    def read_path(self, tokens, index, special, rule):
        layer = tokens[index]
        index += 1
        if special:
            width = int(tokens[index])
            index += 1
            while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
        else:
            width = self.width(layer, rule)
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if tokens[index] == "TAPER":
                    width = self.width(layer, None)
                    index += 1
                else:
                    if tokens[index] == "TAPERRULE":
                        width = self.width(layer, tokens[index + 1])
                    index += 2
        point = None
        while index < len(tokens) and tokens[index] not in ("NEW", "+", ";"):
            word = tokens[index]
            if word == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else (0 if special else width / 2)
                if point is not None:
                    self.add_segment(layer, width, point, (x, y, extension))
                point = (x, y, extension)
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index + 2:index + 6])
                self.add(layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                index += 7
            elif word == "VIRTUAL":
                point = (int(tokens[index + 2]), int(tokens[index + 3]), 0 if special else width / 2)
                index += 5
            else:
                index += 1
                orient = "N"
                if index < len(tokens) and tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index < len(tokens) and tokens[index] == "DO":
                    columns, rows = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        self.add_via(word, point[0] + column * step_x, point[1] + row * step_y, orient)

                # the path goes on from the via on its other metal
                metals = self.placed_via(word, orient)[1]
                if layer in metals and len(metals) == 2:
                    layer = metals[1] if metals[0] == layer else metals[0]
                    if not special:
                        width = self.width(layer, rule)
        return index

    def add_segment(self, layer, width, start, end):
        half = width / 2
        if start[1] == end[1]:
            left, right = (start, end) if start[0] <= end[0] else (end, start)
            rect = (left[0] - left[2], start[1] - half, right[0] + right[2], start[1] + half)
        elif start[0] == end[0]:
            low, high = (start, end) if start[1] <= end[1] else (end, start)
            rect = (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
        else:
            rect = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                    max(start[0], end[0]) + half, max(start[1], end[1]) + half)
        self.add(layer, rect)

    # tracks of a layer across a window, and those that no shape of the layer touches there
    def free_tracks(self, window, layer):
        horizontal = self.horizontal[layer]
        positions = sorted(self.tracks[(layer, "Y" if horizontal else "X")])
        low, high = (window.box[1], window.box[3]) if horizontal else (window.box[0], window.box[2])
        crossing = positions[bisect.bisect_left(positions, low):bisect.bisect_right(positions, high)]
        half = self.half[layer]
        taken = set()
        for start, end in window.spans[layer]:
            taken.update(range(bisect.bisect_right(crossing, start - half), bisect.bisect_left(crossing, end + half)))
        return len(crossing) - len(taken), len(crossing)


def layer_range(text, library):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise Unreadable("layers %s are not of the form M2-M6" % text)
    layers = ["M%d" % number for number in range(int(match.group(1)), int(match.group(2)) + 1)]
    for layer in layers:
        entry = library.layers.get(layer)
        if not entry or entry["direction"] not in ("HORIZONTAL", "VERTICAL") or entry["width"] is None:
            raise Unreadable("layer %s has no direction or width in the LEF" % layer)
    return layers


def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def report(design, level, in_use):
    units = design.units
    um = lambda value: "%.3f" % (value / units)
    area = lambda cells: "%.2f" % (sum(spare["area"] for spare in cells) / units / units)
    spares = sorted(design.spares, key=lambda spare: spare["name"])
    warnings = []

    lines = ["spare cells of %s in %s" % (design.name, design.path), ""]
    rows = [("instance", "cell", "group", "region", "x_um", "y_um", "orient", "use")]
    for spare in spares:
        rows.append((spare["name"], spare["cell"], spare["group"] or "-", spare["region"] or "-",
                     um(spare["x"]), um(spare["y"]), spare["orient"], "in use" if spare["name"] in in_use else "free"))
    lines += table(rows)
    used = [spare for spare in spares if spare["name"] in in_use]
    names = {spare["name"] for spare in spares}
    for name in sorted(in_use - names):
        warnings.append("%s is listed in use but is no spare of this level" % name)

    # roles and cells of each group
    members = collections.OrderedDict()
    for spare in spares:
        if spare["group"] is None:
            warnings.append("%s is not named spare_<region>_<n>_<role>" % spare["name"])
        else:
            members.setdefault(spare["group"], {})[spare["role"]] = spare
    planned = dict(roles(level))
    for group, found in members.items():
        for role, cell in roles(level):
            if role not in found:
                warnings.append("group %s has no %s (%s)" % (group, role, cell))
            elif found[role]["cell"] != cell:
                warnings.append("%s is a %s, planned %s" % (found[role]["name"], found[role]["cell"], cell))
        for role in sorted(set(found) - set(planned)):
            warnings.append("group %s has a role %s that is not planned" % (group, role))

    # free tracks around each group
    lines += ["", "A free track crosses the whole window and touches no wire, via, pin, cell or macro shape",
              "or routing blockage of its layer there. The window is the group's box grown by %.1f um on" % MARGIN_UM,
              "each side and cut at the die. Counts are free/crossing.", ""]
    rows = [("group", "region", "cells", "in_use", "box_um", "window_um") + tuple(design.layers)]
    for window in design.windows:
        counts = [design.free_tracks(window, layer) for layer in design.layers]
        rows.append((window.group, window.group.rsplit("_", 1)[0], len(members[window.group]),
                     sum(1 for spare in members[window.group].values() if spare["name"] in in_use),
                     " ".join(um(value) for value in window.cells), " ".join(um(value) for value in window.box))
                    + tuple("%d/%d" % count for count in counts))
        if not any(free for free, crossing in counts):
            warnings.append("group %s has no free track on %s to %s in its window"
                            % (window.group, design.layers[0], design.layers[-1]))
    lines += table(rows)

    # summary by region and by kind
    summary = ["%s (%s): %d spare groups, %d spare cells, %s um2%s"
               % (level, design.name, len(members), len(spares), area(spares),
                  ", %d in use" % len(used) if in_use else "")]
    regions = list(SPARE_GROUPS[level])
    regions += sorted({spare["region"] for spare in spares if spare["region"]} - set(regions))
    rows = [("region", "planned", "groups", "cells", "flops", "area_um2", "in_use")]
    for region in regions:
        cells = [spare for spare in spares if spare["region"] == region]
        groups = len({spare["group"] for spare in cells})
        plan = SPARE_GROUPS[level].get(region)
        rows.append((region, "-" if plan is None else plan, groups, len(cells),
                     sum(1 for spare in cells if kind(spare["role"]) == "flop"), area(cells),
                     sum(1 for spare in cells if spare["name"] in in_use)))
        if groups != (plan or 0):
            warnings.append("region %s has %d group%s, %s planned"
                            % (region, groups, "" if groups == 1 else "s", plan or "none"))
    summary += table(rows) + [""]
    kinds = collections.OrderedDict()
    for spare in spares:
        kinds.setdefault((kind(spare["role"]) if spare["role"] else "-", spare["cell"]), []).append(spare)
    rows = [("kind", "cell", "cells", "area_um2", "in_use", "free")]
    for (name, cell), cells in sorted(kinds.items()):
        taken = sum(1 for spare in cells if spare["name"] in in_use)
        rows.append((name, cell, len(cells), area(cells), taken, len(cells) - taken))
    summary += table(rows)
    if used:
        summary += ["", "in use: " + " ".join(spare["name"] for spare in used)]
    summary += ["warning: " + warning for warning in warnings]
    return lines + [""] + summary, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(SPARE_GROUPS), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--layers", required=True, help="routing layers of the level, such as M2-M6")
    parser.add_argument("--in-use", help="spares that a fix has taken into use, one instance name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    started = time.time()
    try:
        library = Library(read_units(args.def_file))
        for path in args.lef:
            library.read(path)
        design = Design(args.def_file, library, layer_range(args.layers, library))
        design.read()
        for layer in design.layers:
            axis = "Y" if design.horizontal[layer] else "X"
            if not design.tracks.get((layer, axis)):
                raise Unreadable("%s: no %s tracks on %s" % (args.def_file, axis, layer))
    except Unreadable as error:
        print("spare_table %s: FAIL, %s" % (args.level, error))
        return 1

    in_use = set()
    if args.in_use:
        try:
            in_use = {line.split("#")[0].strip() for line in open(args.in_use)} - {""}
        except OSError as error:
            print("spare_table %s: FAIL, %s" % (args.level, error))
            return 1

    lines, summary = report(design, args.level, in_use)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    print("spare_table %s: %s in %.0f s" % (args.level, args.out, time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
