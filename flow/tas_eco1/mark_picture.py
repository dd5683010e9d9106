#!/usr/bin/env python3
"""Circle the cells that the ECO added on a picture of the whole die."""

import argparse
import re

from PIL import Image, ImageDraw


def die_box(image):
    """The die's edges in the picture: the rows and columns that are mostly not black."""
    pixels = image.load()
    width, height = image.size
    columns = [x for x in range(width) if sum(1 for y in range(0, height, 4) if sum(pixels[x, y]) > 60) > height / 8]
    rows = [y for y in range(height) if sum(1 for x in range(0, width, 4) if sum(pixels[x, y]) > 60) > width / 8]
    if not columns or not rows:
        raise SystemExit("no die found in the picture")
    return min(columns), max(columns), min(rows), max(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--picture", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cells", required=True, help="names of the added cells, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    added = {line.strip().replace("\\", "") for line in open(args.cells) if line.strip()}
    die = None
    places = []
    in_components = False
    for line in open(args.def_file):
        if line.startswith("DIEAREA"):
            numbers = list(map(int, re.findall(r"-?\d+", line)))
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.strip().startswith("-"):
            name = line.split()[1].replace("\\", "")
            match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
            if match and name in added:
                places.append((int(match.group(1)), int(match.group(2))))
    if die is None or len(places) != len(added):
        raise SystemExit(f"found {len(places)} of {len(added)} added cells in {args.def_file}")

    image = Image.open(args.picture).convert("RGB")
    left, right, top, bottom = die_box(image)
    draw = ImageDraw.Draw(image)
    for x, y in places:
        px = left + (x - die[0]) / (die[2] - die[0]) * (right - left)
        py = bottom - (y - die[1]) / (die[3] - die[1]) * (bottom - top)
        draw.ellipse([px - 4, py - 4, px + 4, py + 4], outline=(255, 0, 0), width=2)
    image.save(args.out)
    print(f"picture: {len(places)} added cells marked")


if __name__ == "__main__":
    main()
