#!/usr/bin/env python3
"""Picture of a placed or routed DEF with the spare groups marked.

Standard cells are drawn in grey, macros as outlines with their names, spare cells in red, and
each spare group gets a yellow ring and its name. Fill, tap and decap cells are left out. The
picture is made from the DEF alone, so that it shows the places that a metal-only fix can use.
"""

import argparse
import re
import sys
from pathlib import Path

from PIL import Image, ImageDraw

SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")
GROUP = re.compile(r"^spare_(\w+?_\d+)_")


def read_lef_sizes(paths):
    sizes, blocks = {}, set()
    for path in paths:
        macro = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, blocks


def read_def(path):
    units, die, components = None, None, []
    text = Path(path).read_text(errors="replace")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise SystemExit(f"spare_picture: FAIL, no UNITS in {path}")
    units = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise SystemExit(f"spare_picture: FAIL, no DIEAREA in {path}")
    die = [int(value) / units for value in match.groups()]
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"spare_picture: FAIL, no COMPONENTS section in {path}")
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            raise SystemExit(f"spare_picture: FAIL, unplaced component {words[1]}")
        components.append((words[1], words[2], int(place.group(2)) / units, int(place.group(3)) / units,
                           place.group(4)))
    return die, components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes, blocks = read_lef_sizes(args.lef)
    (x0, y0, x1, y1), components = read_def(args.def_file)
    scale = args.width / (x1 - x0)
    margin = 40
    height = int((y1 - y0) * scale)
    image = Image.new("RGB", (args.width + 2 * margin, height + 2 * margin), (0, 0, 0))
    draw = ImageDraw.Draw(image)

    def box(x, y, w, h):
        return (margin + (x - x0) * scale, margin + (y1 - y - h) * scale,
                margin + (x - x0 + w) * scale, margin + (y1 - y) * scale)

    draw.rectangle(box(x0, y0, x1 - x0, y1 - y0), outline=(160, 160, 160))
    groups = {}
    spares = []
    missing = set()
    for name, master, x, y, orient in components:
        if SKIP.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master in blocks:
            draw.rectangle(box(x, y, w, h), outline=(90, 140, 255), width=2)
            draw.text((box(x, y, w, h)[0] + 4, box(x, y, w, h)[1] + 4), name, fill=(90, 140, 255))
            continue
        match = GROUP.match(name)
        if match:
            spares.append((x, y, w, h))
            groups.setdefault(match.group(1), []).append((x + w / 2, y + h / 2))
        else:
            draw.rectangle(box(x, y, w, h), fill=(70, 70, 70))
    if missing:
        raise SystemExit(f"spare_picture: FAIL, no LEF size for {', '.join(sorted(missing))}")
    if not groups:
        raise SystemExit(f"spare_picture: FAIL, no spare cell in {args.def_file}")
    for x, y, w, h in spares:
        draw.rectangle(box(x, y, w, h), fill=(255, 40, 40))
    for group, points in sorted(groups.items()):
        cx = sum(px for px, _ in points) / len(points)
        cy = sum(py for _, py in points) / len(points)
        left, top, _, _ = box(cx, cy, 0, 0)
        draw.ellipse((left - 12, top - 12, left + 12, top + 12), outline=(255, 230, 0), width=2)
        draw.text((left + 14, top - 6), group, fill=(255, 230, 0))
    title = f"{args.title}  {len(groups)} spare groups, {len(spares)} spare cells (red, ringed)"
    draw.text((margin, 12), title, fill=(255, 255, 255))
    image.save(args.out)
    print(f"spare_picture: {args.out}, {len(groups)} groups, {len(spares)} spare cells")


if __name__ == "__main__":
    sys.exit(main())
