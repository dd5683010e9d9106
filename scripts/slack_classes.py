#!/usr/bin/env python3
"""Setup slack of every endpoint by class of path, from the flat session's list of endpoints."""

import argparse
import csv
import math
import re
import statistics
import sys
from pathlib import Path

BINS = [(None, 20), (20, 40), (40, 60), (60, 100), (100, None)]
# A fix that adds a gate costs about 20 ps and 7 ps for every um from the path to its spare,
# and 5 ps stay for the difference between the flow's timing and sign-off's.
GATE_PS = 20.0
DETOUR_PS_PER_UM = 7.0
MARGIN_PS = 5.0
RESET_STARTS = re.compile(r"^(tile_rst_n|u_core_reset\.|u_fabric_reset\.)")
TOP_CLASSES = [
    ("read mux", r"^u_read_mux\."),
    ("ingest", r"^u_ingest\."),
    ("SRAM inputs", r"^u_sram\d\.u_macro/"),
    ("sequencer and definitions", r"^(u_sequencer|u_definitions)\."),
    ("tag queue", r"^u_tag_queue\."),
    ("bridge core half", r"^u_bridge\.u_core\."),
    ("bridge fabric half", r"^u_bridge\.u_fabric\."),
    ("reset synchronizers", r"^(tile_rst_n|u_core_reset\.|u_fabric_reset\.)"),
    ("row merge", r"^u_row_merge\."),
    ("SNR conversion", r"^u_snr_convert\."),
    ("SNR offset", r"^u_snr_offset\."),
    ("output ports", r"^[^/.]+$"),
]


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    """Centre of every component and position of every pin, in um."""
    centres = {}
    ports = {}
    units = 1000.0
    section = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                name = words[1].replace("\\", "")
                width, height = sizes.get(words[2], (0.0, 0.0))
                if match.group(4) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x = int(match.group(2)) / units + width / 2
                y = int(match.group(3)) / units + height / 2
                centres[name] = (x, y)
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1].replace("\\", "")
            match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                ports[pin] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return centres, ports


def position(endpoint, centres, ports):
    if "/" in endpoint:
        return centres.get(endpoint.rsplit("/", 1)[0])
    return ports.get(endpoint)


def tile_class(name, start, tile):
    lane = re.match(r"lane\[(\d+)\]\.", name)
    # The tile's other inputs are the clock, the reset and tied pins, so a path that starts
    # outside its own copy at anything but a reset register came in through a west port.
    entered = start != "-" and not start.startswith(tile + "/") and not RESET_STARTS.match(start)
    if name.startswith("east_") or re.match(r"(tone|upd)_", name) or entered:
        return "port paths", None
    if lane and re.match(r"lane\[\d+\]\.u_lane\.sum\[", name):
        return "accumulator loop", int(lane.group(1))
    if lane:
        return "lane pipeline", int(lane.group(1))
    if name.startswith("best_"):
        return "best compare", None
    if re.match(r"(first|last|pass)_stage\[", name):
        return "pass flags", None
    return "other", None


def top_class(name):
    for label, pattern in TOP_CLASSES:
        if re.match(pattern, name):
            return label
    return "other"


def spare_groups(centres):
    """Centre of each spare group, the mean of its cells' centres."""
    cells = {}
    for name, point in centres.items():
        match = re.match(r"(spare_\w+?_\d+)_", name)
        if match:
            cells.setdefault(match.group(1), []).append(point)
    return [(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for points in cells.values()]


def in_reach(row, groups):
    reach = (row["slack"] - GATE_PS - MARGIN_PS) / DETOUR_PS_PER_UM
    distance = min(abs(row["x"] - x) + abs(row["y"] - y) for x, y in groups)
    return reach >= distance


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def bin_counts(values):
    return [sum(1 for v in values if (low is None or v >= low) and (high is None or v < high)) for low, high in BINS]


def table(title, groups, spares):
    header = (f"{'class':<30} {'ends':>5} {'worst':>7} {'p10':>7} {'median':>7} {'<20':>5} {'20-40':>5} "
              f"{'40-60':>5} {'60-100':>6} {'>=100':>5} {'reset':>5} {'reach':>6}  bounding box (um)")
    lines = [title, header]
    for label, rows in groups:
        slacks = [row["slack"] for row in rows]
        xs = [row["x"] for row in rows]
        ys = [row["y"] for row in rows]
        box = f"({min(xs):.1f}, {min(ys):.1f}) to ({max(xs):.1f}, {max(ys):.1f})"
        counts = bin_counts(slacks)
        resets = sum(1 for row in rows if RESET_STARTS.match(row["start"]))
        reach = f"{100.0 * sum(in_reach(row, spares) for row in rows) / len(rows):5.1f}%" if spares else "-"
        lines.append(f"{label:<30} {len(rows):>5} {min(slacks):>7.2f} {percentile(slacks, 0.1):>7.2f} "
                     f"{statistics.median(slacks):>7.2f} {counts[0]:>5} {counts[1]:>5} {counts[2]:>5} "
                     f"{counts[3]:>6} {counts[4]:>5} {resets:>5} {reach:>6}  {box}")
    return lines


def write_csv(path, rows, extra):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["endpoint", "class", "x_um", "y_um", "slack_ps"] + extra)
        for row in sorted(rows, key=lambda row: row["slack"]):
            writer.writerow([row["endpoint"], row["class"], f"{row['x']:.3f}", f"{row['y']:.3f}", f"{row['slack']:.2f}"]
                            + [row[key] for key in extra])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # worst path into each endpoint
    worst = {}
    untimed = {"tile": set(), "top": set()}
    scan_slacks = []
    lines = open(args.raw).read().splitlines()
    if lines[-1:] != ["# end"]:
        sys.exit("slack classes: the list of endpoints is cut short")
    for line in lines:
        if line.startswith("#"):
            continue
        endpoint, slack, start, clock = line.split("\t")
        level = "tile" if re.match(r"u_tile\d/", endpoint) else "top"
        # Scan data pins are timed through the scan mux, which functional mode holds off.
        if re.match(r"(u_tile\d/)?spare_", endpoint):
            continue
        if endpoint.endswith("/SI") or endpoint.endswith("/SE"):
            if slack != "-":
                scan_slacks.append(float(slack))
            continue
        if slack == "-":
            untimed[level].add(re.sub(r"^u_tile\d/", "", endpoint))
            continue
        if endpoint not in worst or float(slack) < worst[endpoint][0]:
            worst[endpoint] = (float(slack), start, clock)
    if not worst:
        sys.exit("slack classes: no timed endpoint in the list")

    sizes = read_sizes(args.lef)
    tile_centres, tile_ports = read_def(args.tile_def, sizes)
    top_centres, top_ports = read_def(args.top_def, sizes)

    # A fix in the tile changes all eight copies, so each tile endpoint takes its worst copy.
    tile_rows = {}
    top_rows = []
    for endpoint, (slack, start, clock) in worst.items():
        match = re.match(r"(u_tile\d)/(.*)", endpoint)
        if match:
            tile, name = match.groups()
            row = tile_rows.setdefault(name, {"endpoint": name, "slack": math.inf, "copies": 0})
            row["copies"] += 1
            if slack < row["slack"]:
                row.update(slack=slack, start=start, clock=clock, copy=tile)
        else:
            x, y = position(endpoint, top_centres, top_ports) or (None, None)
            top_rows.append({"endpoint": endpoint, "slack": slack, "start": start, "clock": clock,
                             "class": top_class(endpoint), "x": x, "y": y})
    for row in tile_rows.values():
        row["class"], lane = tile_class(row["endpoint"], row["start"], row["copy"])
        row["lane"] = "" if lane is None else lane
        row["x"], row["y"] = position(row["endpoint"], tile_centres, tile_ports) or (None, None)
    tile_rows = list(tile_rows.values())
    unplaced = [row["endpoint"] for row in tile_rows + top_rows if row["x"] is None]
    if unplaced:
        sys.exit(f"slack classes: {len(unplaced)} endpoints not in the DEF, such as {', '.join(unplaced[:3])}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / "tile_endpoints.csv", tile_rows, ["lane", "copy", "start", "clock"])
    write_csv(out / "top_endpoints.csv", top_rows, ["start", "clock"])

    # classes, and the lanes of the classes that have them
    tile_groups = []
    for label in ("accumulator loop", "lane pipeline", "best compare", "port paths", "pass flags", "other"):
        rows = [row for row in tile_rows if row["class"] == label]
        if not rows:
            continue
        tile_groups.append((label, rows))
        for lane in sorted({row["lane"] for row in rows if row["lane"] != ""}):
            tile_groups.append((f"  lane {lane}", [row for row in rows if row["lane"] == lane]))
    tile_groups.append(("all tile endpoints", tile_rows))
    top_groups = [(label, [row for row in top_rows if row["class"] == label])
                  for label in [label for label, _ in TOP_CLASSES] + ["other"]]
    top_groups = [(label, rows) for label, rows in top_groups if rows]
    top_groups.append(("all top endpoints", top_rows))

    # share of each class that can take a gate from the nearest spare group
    tile_spares = spare_groups(tile_centres)
    top_spares = spare_groups(top_centres)

    partial = [row["endpoint"] for row in tile_rows if row["copies"] != 8]
    lines = table("tile, worst of the eight copies, slack in ps", tile_groups, tile_spares)
    lines.append(f"{len(tile_rows)} tile endpoints, {len(untimed['tile'])} data pins without a timed path, "
                 f"{len(partial)} timed in fewer than eight copies")
    lines.append("")
    lines += table("top, slack in ps", top_groups, top_spares)
    lines.append(f"{len(top_rows)} top endpoints, {len(untimed['top'])} data pins and ports without a timed path")
    if scan_slacks:
        lines.append(f"{len(scan_slacks)} scan data pins left out, worst {min(scan_slacks):.2f} ps")
    lines.append(f"reach: share of the endpoints that can take a gate from the nearest of {len(tile_spares)} tile "
                 f"and {len(top_spares)} top spare groups, at {GATE_PS:.0f} ps and {DETOUR_PS_PER_UM:.0f} ps/um "
                 f"with {MARGIN_PS:.0f} ps kept")
    print("\n".join(lines))
    (out / "table.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
