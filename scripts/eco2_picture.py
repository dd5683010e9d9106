#!/usr/bin/env python3
"""Marks the spares in use and the rerouted nets of a fix on pictures of the whole die and of the fix's area."""

import argparse
import re
import sys

from PIL import Image, ImageDraw, ImageFont

NET_COLOURS = [(255, 64, 255), (0, 255, 255), (255, 160, 0), (128, 255, 0), (255, 255, 255),
               (255, 80, 80), (80, 160, 255), (255, 255, 0), (0, 255, 140), (200, 120, 255)]
SPARE_COLOUR = (255, 230, 0)
AREA_COLOUR = (255, 255, 255)


def names(path):
    return [line.split("#")[0].strip() for line in open(path) if line.split("#")[0].strip()]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return {}
    found = {}
    for body in re.split(r"^\s*- ", match.group(1), flags=re.M):
        if body.strip():
            found[body.split()[0].replace("\\", "")] = body
    return found


def wires(body, units):
    """Segments and vias of a routed net, in um, as (layer, start, end) and (name, point)."""
    segments = []
    vias = []
    for part in re.split(r"\s\+\s", body):
        tokens = part.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
        if not tokens or tokens[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        index = 1
        layer = None
        point = None
        while index < len(tokens):
            word = tokens[index]
            if word == "NEW":
                layer, point = tokens[index + 1], None
                index += 2
            elif index == 1:
                layer = word
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE"):
                index += 2
            elif word == "TAPER":
                index += 1
            elif word == "VIRTUAL":
                point = (int(tokens[index + 2]) / units, int(tokens[index + 3]) / units)
                index += 5
            elif word == "RECT":
                values = [int(value) / units for value in tokens[index + 2:index + 6]]
                segments.append((layer, (point[0] + values[0], point[1] + values[1]),
                                 (point[0] + values[2], point[1] + values[3])))
                index += 7
            elif word == "(":
                close = tokens.index(")", index)
                x, y = tokens[index + 1], tokens[index + 2]
                new = (point[0] if x == "*" else int(x) / units, point[1] if y == "*" else int(y) / units)
                if point is not None and new != point:
                    segments.append((layer, point, new))
                point = new
                index = close + 1
            else:
                if point is not None:
                    vias.append((word, point))
                index += 1
    return segments, vias


class Frame:
    def __init__(self, area, resolution):
        self.area = area
        self.resolution = resolution

    def at(self, point):
        return ((point[0] - self.area[0]) / self.resolution, (self.area[3] - point[1]) / self.resolution)


def draw_marks(image, frame, spares, routes, width, font, labels):
    draw = ImageDraw.Draw(image)
    for index, (net, (segments, vias)) in enumerate(routes):
        colour = NET_COLOURS[index % len(NET_COLOURS)]
        for layer, start, end in segments:
            draw.line([frame.at(start), frame.at(end)], fill=colour, width=width)
        for name, point in vias:
            x, y = frame.at(point)
            draw.rectangle([x - width, y - width, x + width, y + width], outline=colour, width=max(1, width // 2))
    # Neighbouring spares are narrower than their names, so the names stand on three levels.
    for index, (name, box) in enumerate(sorted(spares, key=lambda spare: spare[1][0])):
        x0, y1 = frame.at((box[0], box[1]))
        x1, y0 = frame.at((box[2], box[3]))
        draw.rectangle([x0, y0, x1, y1], outline=SPARE_COLOUR, width=max(2, width))
        if labels:
            top = y0 - (index % 3 + 1) * (font.size + 6) - 6
            draw.line([((x0 + x1) / 2, y0), ((x0 + x1) / 2, top + font.size + 2)], fill=SPARE_COLOUR, width=1)
            draw.text(((x0 + x1) / 2 + 3, top), re.sub(r"^spare_\w+?_\d+_", "", name), fill=SPARE_COLOUR, font=font)


def legend(image, lines, font):
    height = (font.size + 8) * len(lines) + 12
    framed = Image.new("RGB", (image.width, image.height + height), (0, 0, 0))
    framed.paste(image, (0, height))
    draw = ImageDraw.Draw(framed)
    for index, (text, colour) in enumerate(lines):
        draw.text((12, 8 + index * (font.size + 8)), text, fill=colour, font=font)
    return framed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the sizes of the cells")
    parser.add_argument("--cells", required=True, help="spares in use, one instance name a line")
    parser.add_argument("--nets", required=True, help="rerouted nets, one name a line")
    parser.add_argument("--die-picture", required=True)
    parser.add_argument("--die-resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--area-picture", required=True)
    parser.add_argument("--area-resolution", type=float, required=True, help="um per pixel")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True, help="picture of the die with the area as an inset")
    parser.add_argument("--out-area", required=True, help="picture of the area")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sizes = lef_sizes(args.lef)

    # spares in use, by their place and size
    components = statements(text, "COMPONENTS")
    spares = []
    missing = []
    for name in names(args.cells):
        body = components.get(name)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", body) if body else None
        if not place or body.split()[1] not in sizes:
            missing.append(name)
            continue
        width, height = sizes[body.split()[1]]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = float(place.group(1)) / units, float(place.group(2)) / units
        spares.append((name, (x, y, x + width, y + height)))

    # rerouted nets, by their wires
    nets = statements(text, "NETS")
    routes = []
    for name in names(args.nets):
        if name not in nets:
            missing.append(name)
            continue
        segments, vias = wires(nets[name], units)
        if not segments and not vias:
            missing.append(name + " (no wires)")
            continue
        routes.append((name, (segments, vias)))
    if missing:
        print("eco2_picture: FAIL, not in %s: %s" % (args.def_file, " ".join(missing[:6])))
        return 1

    font = ImageFont.load_default(size=22)
    small = ImageFont.load_default(size=18)

    # the area, darkened so that the marks stand out
    area = Image.open(args.area_picture).convert("RGB")
    area = Image.blend(area, Image.new("RGB", area.size, (0, 0, 0)), 0.55)
    draw_marks(area, Frame(args.area, args.area_resolution), spares, routes, 4, small, True)
    key = [("%s, x %g to %g um, y %g to %g um" % (args.title, *args.area[0::2], *args.area[1::2]), AREA_COLOUR),
           ("spares in use (%d): %s" % (len(spares), " ".join(re.sub(r"^spare_", "", name) for name, box in spares)),
            SPARE_COLOUR)]
    key += [("rerouted net %s" % name, NET_COLOURS[index % len(NET_COLOURS)]) for index, (name, wiring) in enumerate(routes)]
    legend(area, key, font).save(args.out_area)

    # the die, with the area boxed and shown again in a corner away from it
    whole = Image.open(args.die_picture).convert("RGB")
    frame = Frame(die, args.die_resolution)
    draw_marks(whole, frame, spares, routes, 2, small, False)
    x0, y1 = frame.at(args.area[0:2])
    x1, y0 = frame.at(args.area[2:4])
    draw = ImageDraw.Draw(whole)
    draw.rectangle([x0 - 2, y0 - 2, x1 + 2, y1 + 2], outline=AREA_COLOUR, width=3)
    inset = area.resize((int(whole.width * 0.42), int(whole.width * 0.42 * area.height / area.width)))
    left = 12 if (x0 + x1) / 2 > whole.width / 2 else whole.width - inset.width - 12
    top = whole.height - inset.height - 12
    whole.paste(inset, (left, top))
    draw.rectangle([left - 3, top - 3, left + inset.width + 2, top + inset.height + 2], outline=AREA_COLOUR, width=3)
    corner = left + inset.width + 2 if left < x0 else left - 3
    draw.line([(x0 if left < x0 else x1, y1 + 2), (corner, top - 3)], fill=AREA_COLOUR, width=2)
    key = [("%s: %d spares in use (yellow), %d rerouted nets, inset x %g to %g um, y %g to %g um"
            % (args.title, len(spares), len(routes), *args.area[0::2], *args.area[1::2]), AREA_COLOUR)]
    legend(whole, key, font).save(args.out)
    print("eco2_picture: %s and %s, %d spares in use and %d rerouted nets marked"
          % (args.out, args.out_area, len(spares), len(routes)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
