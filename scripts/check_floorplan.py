#!/usr/bin/env python3
"""Holds the placed or routed top and tile, or the tile alone, to the floorplan and scan targets of
the specification."""

import argparse
import collections
import re
import sys

# spare groups planned in each region of each level
SPARE_GROUPS = {
    "tile": {"lane0": 3, "lane1": 3, "lane2": 3, "lane3": 3, "best": 2},
    "top": {"input": 3, "bridge": 2, "channel": 14, "sequencer": 5, "middle": 6, "east": 5},
}
SPARE_FLOPS = {"tile": 1, "top": 2}
SPARE_GATES = [
    ("nand2_0", "NAND2x1_ASAP7_75t_R"), ("nand2_1", "NAND2x1_ASAP7_75t_R"),
    ("nor2_0", "NOR2x1_ASAP7_75t_R"), ("nor2_1", "NOR2x1_ASAP7_75t_R"),
    ("inv", "INVx2_ASAP7_75t_R"), ("aoi21", "AOI21x1_ASAP7_75t_R"), ("oai21", "OAI21x1_ASAP7_75t_R"),
    ("ao22", "AO22x1_ASAP7_75t_R"), ("xor2", "XOR2x1_ASAP7_75t_L"), ("buf", "BUFx4_ASAP7_75t_R"),
]
SPARE_FLOP = "SDFHx1_ASAP7_75t_R"
SPARE_TIES = [("tiehi", "TIEHIx1_ASAP7_75t_L"), ("tielo", "TIELOx1_ASAP7_75t_L"), ("tie", "TIELOx1_ASAP7_75t_L")]

# functional cells that span each region of the tile
TILE_REGIONS = {"lane%d" % lane: r"^lane\[%d\]\.u_lane\." % lane for lane in range(4)}
TILE_REGIONS["best"] = r"^best_"


def read_lef(paths):
    """Sizes of the cells, macros and sites, and the signal pins of each cell by direction."""
    sizes = {}
    pins = collections.defaultdict(dict)
    for path in paths:
        name = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and (words[0] == "MACRO" or (words[0] == "SITE" and name is None)):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[name][pin] = words[1]
                elif name and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    pins[name].pop(pin, None)
                elif name and words[:1] == ["END"] and words[1:2] == [pin]:
                    pin = None
                elif name and words[:1] == ["END"] and words[1:2] == [name]:
                    name = None
    return sizes, pins


def statements(text, section):
    match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r"^\s*- ", match.group(1), flags=re.M) if part.strip()]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.components = {}
        self.masters = {}
        for body in statements(text, "COMPONENTS"):
            words = body.split()
            self.masters[words[0].replace("\\", "")] = words[1]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", body)
            if place:
                x, y = float(place.group(2)) / self.units, float(place.group(3)) / self.units
                self.components[words[0].replace("\\", "")] = (words[1], x, y, place.group(4))
        self.pins = {}
        self.supply_pin_layers = set()
        for body in statements(text, "PINS"):
            if "+ SPECIAL" in body:
                self.supply_pin_layers |= set(re.findall(r"\+ LAYER (M\d)", body))
            name = body.split()[0].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+)", body)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", body)
            if place:
                self.pins[name] = (layer.group(1) if layer else None,
                                   float(place.group(1)) / self.units, float(place.group(2)) / self.units)
        self.nets = {}
        for body in statements(text, "NETS"):
            name = body.split()[0].replace("\\", "")
            terms = re.split(r"\s\+\s", body, maxsplit=1)[0]
            self.nets[name] = [(c.replace("\\", ""), p) for c, p in re.findall(r"\( (\S+) (\S+) \)", terms)]
        self.net_of = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.net_of.setdefault(term, net)
        self.regions = {}
        for body in statements(text, "REGIONS"):
            rects = re.findall(r"\( (\S+) (\S+) \) \( (\S+) (\S+) \)", body)
            self.regions[body.split()[0]] = [[float(v) / self.units for v in rect] for rect in rects]
        self.rows = [(m[0], float(m[1]) / self.units, float(m[2]) / self.units, int(m[3]), float(m[4]) / self.units)
                     for m in re.findall(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\S+) \S+ ;", text, re.M)]
        self.blockages = []
        for body in statements(text, "BLOCKAGES"):
            if body.startswith("PLACEMENT"):
                for rect in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body):
                    self.blockages.append([float(v) / self.units for v in rect])
        special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
        self.supply_layers = set(re.findall(r"(?:NEW|ROUTED) (M\d)", special.group(1))) if special else set()

    def pin_side(self, name):
        _, x, y = self.pins[name]
        x0, y0, x1, y1 = self.die
        gaps = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        return min(gaps, key=gaps.get)


class Report:
    def __init__(self):
        self.misses = 0

    def item(self, name, ok, detail):
        print("%-5s %-34s %s" % ("ok" if ok else "MISS", name, detail))
        if not ok:
            self.misses += 1


def box(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def setting(path, name):
    for line in open(path):
        match = re.match(r"\s*(?:set\s+%s\s+|\S*:?\s*export\s+%s\s*=\s*|%s\s*[:?]?=\s*)(\S+)" % (name, name, name), line)
        if match:
            return match.group(1)
    return None


def layer_number(name):
    return int(name[1:]) if name and re.fullmatch(r"M\d+", name) else None


def trace_chains(design, count, blocks):
    """Follows each scan_in[k] through scan flops, buffers and blocks (scan_in[i] to scan_out[i])."""
    net_of = design.net_of

    def next_stage(net):
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current in visited:
                continue
            visited.add(current)
            for comp, pin in design.nets.get(current, []):
                master = design.components.get(comp, ("",))[0]
                if pin == "SI" and master.startswith("SDF"):
                    return (comp, "QN"), True
                if master in blocks and pin.startswith("scan_in["):
                    return (comp, "scan_out[" + pin[len("scan_in["):]), False
            for comp, pin in design.nets.get(current, []):
                master = design.components.get(comp, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "INV", "HB")) and len(visited) < 12:
                    queue.append(net_of.get((comp, "Y")))
        return None, False

    def reaches(net, port):
        queue = [net]
        visited = set()
        while queue:
            current = queue.pop(0)
            if current in visited or current is None:
                continue
            visited.add(current)
            terms = design.nets.get(current, [])
            if ("PIN", port) in terms:
                return True
            for comp, pin in terms:
                if pin == "A" and design.components.get(comp, ("",))[0].startswith(("BUF", "INV", "HB")):
                    queue.append(net_of.get((comp, "Y")))
        return False

    chains = []
    seen = set()
    for chain in range(count):
        port = "scan_out[%d]" % chain
        net = net_of.get(("PIN", "scan_in[%d]" % chain))
        flops = 0
        ended = False
        for _ in range(100000):
            if net is None:
                break
            if reaches(net, port):
                ended = True
                break
            step, is_flop = next_stage(net)
            if step is None or step[0] in seen:
                break
            if is_flop:
                flops += 1
                seen.add(step[0])
            net = net_of.get(step)
        chains.append((ended, flops))
    return chains, seen


def check_chains(report, level, design, count, blocks):
    chains, chained = trace_chains(design, count, blocks)
    complete = sum(1 for ended, flops in chains if ended and flops)
    scan_flops = {n for n, c in design.components.items() if c[0].startswith("SDF")}
    spares = {n for n in scan_flops if n.startswith("spare_")}
    loose = scan_flops - spares - chained
    stitched = spares & chained
    report.item("%s scan chains" % level, complete == count and not loose and not stitched,
                "%d of %d chains complete (%s%s flops), %d functional scan flops in no chain, "
                "%d spare flops off the chains, %d in one%s"
                % (complete, count, "/".join(str(f) for _, f in chains), " top" if blocks else "", len(loose),
                   len(spares - stitched), len(stitched), (": " + " ".join(sorted(stitched)[:4])) if stitched else ""))


def spare_roles(level):
    flops = [("flop_%d" % index, SPARE_FLOP) for index in range(SPARE_FLOPS[level])]
    return dict(SPARE_GATES + flops + SPARE_TIES)


def clock_nets(design, source):
    """The nets of a clock's tree, through buffers and inverters but not clock gates. A source
    written as 'PORT gated' is the tree behind the one clock gate that the port's tree drives."""
    port, _, gated = source.partition(" ")
    nets = tree_nets(design, design.net_of.get(("PIN", port)))
    if gated:
        gates = sorted({comp for net in nets for comp, pin in design.nets.get(net, [])
                        if pin == "CLK" and design.masters.get(comp, "").startswith("ICG")})
        nets = tree_nets(design, design.net_of.get((gates[0], "GCLK"))) if len(gates) == 1 else set()
    return nets


def tree_nets(design, root):
    nets = set()
    queue = [root]
    while queue:
        net = queue.pop()
        if net is None or net in nets:
            continue
        nets.add(net)
        for comp, pin in design.nets.get(net, []):
            if pin == "A" and design.masters.get(comp, "").startswith(("BUF", "INV", "HB")):
                queue.append(design.net_of.get((comp, "Y")))
    return nets


def inside(cell, rects):
    return any(r[0] - 0.001 <= cell[0] and cell[2] <= r[2] + 0.001 and r[1] - 0.001 <= cell[1] and cell[3] <= r[3] + 0.001
               for r in rects)


def widened(rect, width):
    if rect[2] - rect[0] >= width:
        return rect
    middle = (rect[0] + rect[2]) / 2
    return [middle - width / 2, rect[1], middle + width / 2, rect[3]]


def overlaps(cell, rects):
    return any(cell[0] < r[2] - 0.001 and r[0] < cell[2] - 0.001 and cell[1] < r[3] - 0.001 and r[1] < cell[3] - 0.001
               for r in rects)


def check_spares(report, level, design, sizes, pins, regions, fences, domains, in_use):
    """Spare groups against the plan of the level: counts, places and connections.

    regions holds the rectangles of each region and domains the clock of its flops, as
    clock_nets takes it. The cells of a region that is not in fences keep out of every rectangle
    in fences. A spare in in_use has been taken into use by a fix, so its inputs and outputs are
    not held to the tie and open-output rules, while its clock pin is.
    """
    planned = SPARE_GROUPS[level]
    roles = spare_roles(level)
    name_pattern = re.compile(r"^spare_(%s)_(\d+)_(\w+)$" % "|".join(sorted(planned, key=len, reverse=True)))

    groups = collections.defaultdict(dict)
    strays = []
    for name, master in design.masters.items():
        if not name.startswith("spare_"):
            continue
        match = name_pattern.match(name)
        if not match or roles.get(match.group(3)) != master:
            strays.append(name)
            continue
        groups[(match.group(1), int(match.group(2)))][match.group(3)] = name
    cells = sum(len(members) for members in groups.values())
    used = sorted(name for name in design.masters if name in in_use)
    report.item("%s spare names" % level, cells > 0 and not strays,
                "%d spare cells in %d groups%s, %d off the plan of regions, roles and cells%s"
                % (cells, len(groups), " (%d in use)" % len(used) if used else "", len(strays),
                   (": " + " ".join(sorted(strays)[:4])) if strays else ""))

    # counts by kind in each region
    for region, count in planned.items():
        kinds = collections.Counter()
        taken = collections.Counter()
        expected = collections.Counter()
        numbers = sorted(number for (where, number) in groups if where == region)
        incomplete = []
        for number in numbers:
            members = groups[(region, number)]
            for role, name in members.items():
                kinds[re.sub(r"_\d+$", "", role)] += 1
                taken[re.sub(r"_\d+$", "", role)] += name in in_use
            if set(members) != set(roles):
                incomplete.append("%s_%d" % (region, number))
        for role in roles:
            expected[re.sub(r"_\d+$", "", role)] += count
        ok = kinds == expected and numbers == list(range(count)) and not incomplete
        report.item("%s spares %s" % (level, region), ok,
                    "%d of %d groups%s: %s"
                    % (len(numbers), count, (", incomplete " + " ".join(incomplete[:4])) if incomplete else "",
                       ", ".join("%s %d/%d%s" % (kind, kinds[kind], expected[kind],
                                                 " (%d in use)" % taken[kind] if taken[kind] else "")
                                 for kind in expected)))

    # places. A region narrower than a group's run is widened about its middle to the run and
    # half a micron either side, which legalization may move its cells.
    outside = []
    for (region, number), members in groups.items():
        runs = [box(design, sizes, name) for name in members.values()
                if name in design.components and design.components[name][0] in sizes]
        span = max(cell[2] for cell in runs) - min(cell[0] for cell in runs) + 1.0 if runs else 0
        rects = [widened(rect, span) for rect in regions.get(region, [])]
        for name in members.values():
            if name not in design.components:
                outside.append(name + " (not placed)")
                continue
            cell = box(design, sizes, name) if design.components[name][0] in sizes else None
            if cell is None or not rects or not inside(cell, rects) \
                    or (region not in fences and overlaps(cell, sum(fences.values(), []))):
                outside.append(name)
    report.item("%s spare places" % level, cells > 0 and not outside,
                "%d of %d spare cells inside their regions%s"
                % (cells - len(outside), cells, (", off: " + " ".join(sorted(outside)[:4])) if outside else "")
                if cells else "no spare cells")

    # connections
    trees = {port: clock_nets(design, port) for port in set(domains.values())}
    faults = []
    clocked = 0
    driving = []
    for (region, number), members in sorted(groups.items()):
        group = "%s_%d" % (region, number)
        tied = design.net_of.get(("spare_%s_tie" % group, "L")) if "tie" in members else None
        if tied != "spare_%s_tied" % group:
            faults.append("tie of %s drives %s" % (group, tied or "no net"))
            tied = None
        for role, name in members.items():
            if not pins.get(design.masters[name]):
                faults.append("no LEF pins for %s" % design.masters[name])
            for pin, direction in sorted(pins.get(design.masters[name], {}).items()):
                net = design.net_of.get((name, pin))
                if role == "tie" and pin == "L":
                    continue
                if name in in_use and pin != "CLK":
                    if direction == "OUTPUT" and net is not None:
                        driving.append(name)
                    continue
                if direction == "OUTPUT" and net is not None:
                    faults.append("%s/%s drives %s" % (name, pin, net))
                elif direction == "INPUT" and pin == "CLK":
                    if net in trees[domains[region]]:
                        clocked += 1
                    else:
                        faults.append("%s/CLK on %s, off the %s tree" % (name, net or "no net", domains[region]))
                elif direction == "INPUT" and (net is None or net != tied):
                    faults.append("%s/%s %s" % (name, pin, "on " + net if net else "floating"))
        names = set(members.values())
        for comp, pin in design.nets.get(tied, []):
            if comp not in names:
                faults.append("%s reaches %s/%s" % (tied, comp, pin))
    report.item("%s spare pins" % level, cells > 0 and not faults,
                "inputs on their groups' tie nets, %d clock pins on %s, outputs open%s%s"
                % (clocked, " and ".join(sorted(trees)), ", except the %d in use" % len(used) if used else "",
                   (", faults: " + "; ".join(faults[:3])) if faults else "")
                if cells else "no spare cells")
    if used:
        report.item("%s spares in use" % level, True,
                    "%d, %d of them driving a net: %s" % (len(used), len(set(driving)), " ".join(used)))


def check_tile(report, tile, sizes, pins, settings, in_use):
    area = collections.Counter()
    placed = collections.Counter()
    for name, (master, x, y, orient) in tile.components.items():
        if master not in sizes or master.startswith(("FILLER", "DECAP")):
            continue
        kind = "tap" if master.startswith("TAPCELL") else "spare" if name.startswith("spare_") else "functional"
        area[kind] += sizes[master][0] * sizes[master][1]
        placed[kind] += 1
    core_area = sum(count * step * sizes[site][1] for site, x, y, count, step in tile.rows)
    utilization = 100.0 * (area["functional"] + area["spare"]) / core_area
    with_taps = 100.0 * sum(area.values()) / core_area
    report.item("tile utilization", max(abs(utilization - 58.0), abs(with_taps - 58.0)) <= 3.0,
                "%.1f%% of %.0f um2, %.1f%% with the taps as sign-off counts them (target 58 +- 3), "
                "%d functional cells of %.0f um2, %d spare cells of %.1f um2"
                % (utilization, core_area, with_taps, placed["functional"], area["functional"], placed["spare"],
                   area["spare"]))

    pairs_ok = True
    for name in tile.pins:
        if name.startswith("west_"):
            twin = "east_" + name[5:]
            ok = (tile.pin_side(name) == "west" and twin in tile.pins and tile.pin_side(twin) == "east"
                  and abs(tile.pins[name][2] - tile.pins[twin][2]) < 0.001)
            pairs_ok &= ok
    report.item("tile west and east pins", pairs_ok, "west_* on the west edge, east_* opposite at equal height")
    south = [n for n in tile.pins if re.match(r"(core_clk|rst_n|tile_id|scan_en|scan_in|scan_out)", n)]
    wrong = [n for n in south if tile.pin_side(n) != "south"]
    report.item("tile channel-side pins", not wrong and bool(south),
                "%d clock, reset, index and scan pins on the south edge%s" % (len(south), (", off: " + " ".join(wrong[:4])) if wrong else ""))

    top = layer_number(settings["tile_layers"].split("-")[-1]) if settings["tile_layers"] else None
    pin_layers = {layer_number(p[0]) for p in tile.pins.values() if p[0]}
    report.item("tile routing layers", top == 6 and max(pin_layers) <= 6,
                "flow signal layers %s, pins up to M%d" % (settings["tile_layers"], max(pin_layers)))

    check_chains(report, "tile", tile, 4, set())

    regions = {}
    for region, pattern in TILE_REGIONS.items():
        cells = [box(tile, sizes, name) for name, component in tile.components.items()
                 if re.search(pattern, name) and component[0] in sizes]
        if cells:
            regions[region] = [[min(c[0] for c in cells), min(c[1] for c in cells),
                                max(c[2] for c in cells), max(c[3] for c in cells)]]
    check_spares(report, "tile", tile, sizes, pins, regions, {}, dict.fromkeys(TILE_REGIONS, "core_clk gated"), in_use)


def check_top(report, top, sizes, pins, settings, in_use):
    x0, y0, x1, y1 = top.die
    width, height = x1 - x0, y1 - y0
    report.item("outline", 1.8 <= width / height <= 2.3, "%.2f x %.2f um, aspect %.2f" % (width, height, width / height))

    sides = [("est_", "west"), ("req_", "west"), ("dec_", "east"), ("ahb_", "north"), ("hclk", "north"),
             ("hresetn", "north"), ("scan_", "south"), ("test_mode", "south"), ("core_clk", "west"),
             ("core_rst_n", "west")]
    for prefix, side in sides:
        names = [n for n in top.pins if n.startswith(prefix) and n not in ("VDD", "VSS")]
        wrong = [n for n in names if top.pin_side(n) != side]
        report.item("pins %s*" % prefix.rstrip("_"), bool(names) and not wrong,
                    "%d on the %s edge%s" % (len(names) - len(wrong), side, (", off: " + " ".join(wrong[:4])) if wrong else ""))

    tiles = {n: box(top, sizes, n) for n in top.components if re.fullmatch(r"u_tile\d", n)}
    srams = {n: box(top, sizes, n) for n, c in top.components.items() if c[0].startswith("fakeram")}
    report.item("macro count", len(tiles) == 8 and len(srams) == 8, "%d tiles, %d SRAMs" % (len(tiles), len(srams)))

    north = ["u_tile%d" % i for i in range(4)]
    south = ["u_tile%d" % i for i in range(4, 8)]
    orients = {n: top.components[n][3] for n in tiles}
    ok = all(orients.get(n) in ("N", "R0") for n in north) and all(orients.get(n) in ("FS", "MX") for n in south)
    ok &= min(tiles[n][1] for n in north) >= max(tiles[n][3] for n in south)
    report.item("tile orientations", ok, "north row %s, south row %s"
                % (" ".join(orients.get(n, "-") for n in north), " ".join(orients.get(n, "-") for n in south)))

    gaps = []
    for row in (north, south):
        ordered = sorted(row, key=lambda n: tiles[n][0])
        gaps += [tiles[b][0] - tiles[a][2] for a, b in zip(ordered, ordered[1:])]
    middle = min(tiles[n][1] for n in north) - max(tiles[n][3] for n in south)
    report.item("tile channels", all(0 < g <= 12.0 for g in gaps) and 0 < middle <= 12.0,
                "between tiles %s um, middle %.2f um (at most 12)" % (" ".join("%.2f" % g for g in gaps), middle))
    systolic = all(tiles["u_tile%d" % (i + 1)][0] > tiles["u_tile%d" % i][0] for i in (0, 1, 2, 4, 5, 6))
    report.item("systolic order", systolic, "u_tile0..3 and u_tile4..7 west to east")

    # An SRAM's pins are on its west edge in R0 and on its east edge in MY.
    facing = 0
    for name, (bx0, by0, bx1, by1) in srams.items():
        orient = top.components[name][3]
        for other, (ox0, oy0, ox1, oy1) in srams.items():
            if other != name and orient in ("FN", "MY") and top.components[other][3] in ("N", "R0") \
                    and abs(by0 - oy0) < 0.01 and ox0 > bx1 and ox0 - bx1 < 30:
                facing += 1
    report.item("SRAM pairs facing", facing == 4, "%d pairs with pin edges across one channel (MY then R0)" % facing)

    halo = float(settings["macro_halo"])
    intrude = []
    channel_cells = []
    channels = []
    for row in (north, south):
        ordered = sorted(row, key=lambda n: tiles[n][0])
        channels += [(tiles[a][2], tiles[a][1], tiles[b][0], tiles[a][3]) for a, b in zip(ordered, ordered[1:])]
    for name, (master, x, y, orient) in top.components.items():
        if master not in sizes or master.startswith(("fakeram", "tas_tile", "TAPCELL")):
            continue
        cx = x + sizes[master][0] / 2
        cy = y + sizes[master][1] / 2
        for sram, (bx0, by0, bx1, by1) in srams.items():
            if bx0 - halo < cx < bx1 + halo and by0 - halo < cy < by1 + halo:
                intrude.append(name)
        for cx0, cy0, cx1, cy1 in channels:
            if cx0 < cx < cx1 and cy0 < cy < cy1:
                channel_cells.append(name)
    report.item("SRAM keep-out", not intrude, "%d cells inside the %.2f um halo" % (len(intrude), halo))
    covered = sum(1 for cx0, cy0, cx1, cy1 in channels
                  if any(b[0] <= cx0 + 0.01 and b[2] >= cx1 - 0.01 and b[1] <= cy0 + 0.01 and b[3] >= cy1 - 0.01
                         for b in top.blockages))
    report.item("tile channel blockages", covered == len(channels) and not channel_cells,
                "%d of %d channels blocked, %d cells in them" % (covered, len(channels), len(channel_cells)))

    clock_y = top.pins["core_clk"][2]
    report.item("core_clk height", middle > 0 and max(tiles[n][3] for n in south) <= clock_y <= min(tiles[n][1] for n in north),
                "at y %.2f, middle channel %.2f to %.2f" % (clock_y, max(tiles[n][3] for n in south), min(tiles[n][1] for n in north)))
    for pin, clock in (("core_rst_n", "core_clk"), ("hresetn", "hclk")):
        distance = abs(top.pins[pin][1] - top.pins[clock][1]) + abs(top.pins[pin][2] - top.pins[clock][2])
        report.item("%s beside %s" % (pin, clock), distance <= 5.0, "%.2f um apart" % distance)

    signal_top = settings["top_layers"].split("-")[-1] if settings["top_layers"] else None
    pin_layers = {layer_number(p[0]) for n, p in top.pins.items() if p[0] and n not in ("VDD", "VSS")}
    report.item("top routing layers", signal_top == "M7" and max(pin_layers) <= 7,
                "flow signal layers %s, signal pins up to M%d" % (settings["top_layers"], max(pin_layers)))
    report.item("top supply layers", {"M8", "M9"} <= top.supply_layers and "M9" in top.supply_pin_layers,
                "grid on %s, supply pins on %s" % (" ".join(sorted(top.supply_layers)), " ".join(sorted(top.supply_pin_layers))))

    check_chains(report, "top", top, 9, {"tas_tile"})

    # Regions of the spare groups. The strips and channels follow from the macros, and the
    # fenced regions are the fences themselves.
    fences = {"bridge": top.regions.get("bridge", []), "sequencer": top.regions.get("sequencer", []),
              "east": top.regions.get("decision", [])}
    others = {name: rects for name, rects in top.regions.items() if name not in ("bridge", "sequencer", "decision")}
    regions = dict(fences)
    if srams and tiles:
        regions["input"] = [[x0, y0, min(b[0] for b in srams.values()), y1]]
        regions["channel"] = [[min(b[0] for b in srams.values()), y0, max(b[2] for b in srams.values()), y1]]
        regions["middle"] = [[min(tiles[n][0] for n in tiles), max(tiles[n][3] for n in south),
                              max(tiles[n][2] for n in tiles), min(tiles[n][1] for n in north)]]
    domains = dict.fromkeys(SPARE_GROUPS["top"], "core_clk")
    domains["bridge"] = "hclk"
    check_spares(report, "top", top, sizes, pins, regions, dict(fences, **others), domains, in_use)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="placed or routed DEF of tas; without it the tile is checked alone")
    parser.add_argument("--tile", required=True, help="placed or routed DEF of tas_tile")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the sizes of cells and macros")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--in-use", help="spares that a fix has taken into use, one instance name a line")
    args = parser.parse_args()

    settings = {
        "tile_layers": setting("%s/tas_tile/tile.mk" % args.flow, "FLOW_SIGNAL_LAYERS"),
        "top_layers": setting("%s/tas/tas.mk" % args.flow, "FLOW_SIGNAL_LAYERS"),
        "macro_halo": setting("%s/tas/geometry.tcl" % args.flow, "macro_halo"),
    }
    for key, value in settings.items():
        if value is None:
            print("MISS  setting %s not found in the flow" % key)
            return 1

    in_use = set()
    if args.in_use:
        in_use = {line.split("#")[0].strip() for line in open(args.in_use)} - {""}

    sizes, pins = read_lef(args.lef)
    report = Report()
    tile = Design(args.tile)
    check_tile(report, tile, sizes, pins, settings, in_use)
    top = None
    if args.top:
        top = Design(args.top)
        check_top(report, top, sizes, pins, settings, in_use)

    # every listed name is a spare of either level
    if args.in_use:
        unknown = sorted(name for name in in_use
                         if not (name.startswith("spare_") and (name in tile.masters or (top and name in top.masters))))
        report.item("spares in use", bool(in_use) and not unknown,
                    "%d listed in %s%s" % (len(in_use), args.in_use,
                                           (", no such spare: " + " ".join(unknown[:4])) if unknown else ""))
    print("floorplan check: %s" % ("pass" if not report.misses else "%d misses" % report.misses))
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
