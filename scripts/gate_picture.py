#!/usr/bin/env python3

import argparse
import re
import sys
import time
from pathlib import Path

from PIL import Image, ImageDraw, ImageFont

from spare_picture import SKIP, read_lef_sizes

GATE = re.compile(r"^ICGx\w+_ASAP7_75t_R$")
TREE_CELL = re.compile(r"^(BUF|INV|HB|CKINV)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")

BACKGROUND = (0, 0, 0)
CELL = (70, 70, 70)
MACRO = (90, 140, 255)
RING = (255, 230, 0)
BEHIND = (0, 220, 220)
TEXT = (255, 255, 255)


def fail(message):
    raise SystemExit(f"gate_picture: FAIL, {message}")


def read_lef_outputs(paths):
    outputs, macro, pin = {}, None, None
    for path in paths:
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs.setdefault(macro, set()).add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                if words[1] == pin:
                    pin = None
                else:
                    macro = None
    return outputs


# The NETS section is read only up to each net's first option, because the routed
# wires that follow hold coordinate pairs that look like connections.
def read_def(path):
    units, die, section = None, None, None
    components, nets = {}, []
    statement = []
    with open(path, errors="replace") as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) > 3:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] in ("COMPONENTS", "NETS"):
                    section, statement = words[0], []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "NETS" and statement is None:
                if ";" in line:
                    statement = []
                continue
            statement.append(line)
            if section == "NETS" and ("+" in line or ";" in line):
                head = "".join(statement).split("+")[0].split(";")[0]
                nets.append(CONNECTION.findall(head))
                statement = [] if ";" in line else None
            elif section == "COMPONENTS" and ";" in line:
                text = "".join(statement)
                statement = []
                fields = text.split()
                if len(fields) < 3 or fields[0] != "-":
                    continue
                place = PLACEMENT.search(text)
                if not place:
                    fail(f"unplaced component {fields[1]}")
                components[fields[1]] = (fields[2], int(place.group(1)), int(place.group(2)), place.group(3))
    if units is None or die is None:
        fail(f"no UNITS or DIEAREA in {path}")
    if not components:
        fail(f"no COMPONENTS in {path}")
    return units, die, components, nets


# Each gate's clock is followed through buffers and inverters only, and stops at the
# next gate, so that every flop is counted once, under the nearest gate above it.
def trace_gates(gates, components, nets, outputs, blocks):
    driven = {}
    for connections in nets:
        for instance, pin in connections:
            master = components.get(instance, (None,))[0]
            if pin in outputs.get(master, ()):
                driven[(instance, pin)] = connections
    behind = {}
    for gate in gates:
        flops, macros, below, others = [], [], [], []
        pending, seen = [(gate, "GCLK")], set()
        while pending:
            source = pending.pop()
            if source in seen or source not in driven:
                continue
            seen.add(source)
            for instance, pin in driven[source]:
                if (instance, pin) == source or instance == "PIN":
                    continue
                master = components[instance][0]
                if GATE.match(master):
                    below.append(instance)
                elif master in blocks:
                    macros.append(instance)
                elif TREE_CELL.match(master) and pin not in outputs.get(master, ()):
                    pending.extend((instance, output) for output in outputs.get(master, ()))
                elif pin == "CLK":
                    flops.append(instance)
                else:
                    others.append(instance)
        behind[gate] = (flops, macros, below, others)
    return behind


def short_name(gate):
    parts = []
    for part in gate.removesuffix(".u_cell").replace("\\", "").split("."):
        part = re.sub(r"\[(\d+)\]", r"\1", part.removeprefix("u_"))
        part = re.sub(r"(^gate_|_?gate$)", "", part)
        if part and not (parts and parts[-1].startswith(part)):
            parts.append(part)
    return " ".join(parts) or "gate"


# Labels are placed greedily around each ring, moving outwards until one clears every
# label and ring already drawn, because the top's gates sit a few microns apart.
def place_label(draw, font, text, centre, taken, bounds):
    width = draw.textlength(text, font=font)
    height = font.size + 2
    cx, cy = centre
    for distance in range(14, 400, 12):
        for dx, dy in ((1, -0.4), (-1, -0.4), (0, -1), (0, 1), (1, 1), (-1, 1), (1, -1), (-1, -1)):
            left = cx + dx * distance - (width if dx < 0 else width / 2 if dx == 0 else 0)
            top = cy + dy * distance - height / 2
            box = (left - 2, top - 1, left + width + 2, top + height + 1)
            if box[0] < bounds[0] or box[1] < bounds[1] or box[2] > bounds[2] or box[3] > bounds[3]:
                continue
            if any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                   for other in taken):
                continue
            taken.append(box)
            return box, distance > 14
    return (cx + 14, cy - height / 2, cx + 14 + width, cy + height / 2), False


def main():
    parser = argparse.ArgumentParser(description="layout picture of a DEF with its clock gates marked")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    start = time.time()

    sizes, blocks = read_lef_sizes(args.lef)
    outputs = read_lef_outputs(args.lef)
    units, (x0, y0, x1, y1), components, nets = read_def(args.def_file)
    gates = sorted(name for name, (master, *_) in components.items() if GATE.match(master))
    if not gates:
        fail(f"no clock gate in {args.def_file}")
    missing = sorted({master for master, *_ in components.values() if not SKIP.match(master)} - set(sizes))
    if missing:
        fail(f"no LEF size for {', '.join(missing)}")
    behind = trace_gates(gates, components, nets, outputs, blocks) if nets else {}

    # canvas
    margin = 40
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale)
    image = Image.new("RGB", (args.width + 2 * margin, height + 2 * margin), BACKGROUND)
    draw = ImageDraw.Draw(image)

    def box(name):
        master, x, y, orient = components[name]
        w, h = (units * size for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return (margin + (x - x0) * scale, margin + (y1 - y - h) * scale,
                margin + (x - x0 + w) * scale, margin + (y1 - y) * scale)

    def centre(name):
        left, top, right, bottom = box(name)
        return (left + right) / 2, (top + bottom) / 2

    font = ImageFont.load_default(size=13)
    draw.rectangle((margin, margin, margin + args.width, margin + height), outline=(160, 160, 160))

    # cells and macros
    gated = {flop for flops, *_ in behind.values() for flop in flops}
    gated_macros = {macro for _, macros, *_ in behind.values() for macro in macros}
    taken = []
    for name, (master, *_) in components.items():
        if SKIP.match(master) or GATE.match(master):
            continue
        if master in blocks:
            colour = BEHIND if name in gated_macros else MACRO
            left, top, _, _ = box(name)
            text = name.split(".")[0].removeprefix("u_")
            draw.rectangle(box(name), outline=colour, width=2)
            draw.text((left + 4, top + 4), text, fill=colour, font=font)
            taken.append((left + 2, top + 2, left + 6 + draw.textlength(text, font=font), top + 8 + font.size))
        elif name not in gated:
            draw.rectangle(box(name), fill=CELL)
    for flop in gated:
        draw.rectangle(box(flop), fill=BEHIND)

    # gates, rings and labels
    for gate in gates:
        x, y = centre(gate)
        draw.ellipse((x - 11, y - 11, x + 11, y + 11), outline=BACKGROUND, width=4)
        draw.ellipse((x - 10, y - 10, x + 10, y + 10), outline=RING, width=2)
        draw.rectangle(box(gate), fill=RING)
        taken.append((x - 11, y - 11, x + 11, y + 11))
    bounds = (2, 30, image.width - 2, image.height - 2)
    for gate in gates:
        x, y = centre(gate)
        flops, macros, *_ = behind.get(gate, ((), ()))
        text = short_name(gate) + (f" {len(flops)}" if flops else "")
        if macros:
            text = short_name(gate) + " gate"
            left, top, _, _ = box(macros[0])
            width = draw.textlength(text, font=font)
            label, far = (left + 2, top + 8 + font.size, left + 6 + width, top + 11 + 2 * font.size), True
            taken.append(label)
        else:
            label, far = place_label(draw, font, text, (x, y), taken, bounds)
        if far:
            end = label[0] if label[0] > x else label[2] if label[2] < x else (label[0] + label[2]) / 2
            draw.line((x, y, end, (label[1] + label[3]) / 2), fill=RING, width=1)
        draw.rectangle(label, fill=BACKGROUND, outline=RING)
        draw.text((label[0] + 2, label[1] + 1), text, fill=RING, font=font)

    flop_count = len(gated) + len(gated_macros)
    title = f"{args.title}  {len(gates)} clock gates (yellow, ringed)"
    if behind:
        title += f", {flop_count} flops and macros behind them (cyan), each label counts the flops up to the next gate"
    else:
        title += ", no NETS section to trace"
    draw.text((margin, 10), title, fill=TEXT, font=font)
    image.quantize(colors=16).save(args.out, optimize=True)

    traced = f"{flop_count} flops and macros behind them" if behind else "not traced"
    print(f"gate_picture: {args.out}, {len(gates)} gates, {traced}, {time.time() - start:.1f} s")
    for gate in gates:
        line = f"  {short_name(gate):20} {gate}"
        if behind:
            flops, macros, below, others = behind[gate]
            line = f"{line:63} flops {len(flops):5}  macros {len(macros)}  gates {len(below)}  other {len(others)}"
        print(line)


if __name__ == "__main__":
    sys.exit(main())
