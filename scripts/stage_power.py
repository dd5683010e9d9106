#!/usr/bin/env python3
"""Workload power of a layout stage, from the tile's and the top's power reports."""

import argparse
import re
import sys

GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
MACRO_SECTIONS = ["SRAM macros", "tile instances"]

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
FIGURES = rf"\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}"
HEAD = [
    ("title", re.compile(r"stage power at the typical corner")),
    ("level", re.compile(r"level\s+(tile|top)")),
    ("file", re.compile(r"(database|activity|scope)\s+(\S+)")),
    ("run", re.compile(rf"run\s+{NUMBER} ns")),
    ("clock", re.compile(rf"clock (\S+)\s+{NUMBER} ps")),
    ("count", re.compile(r"(cells|pins|pins from the run|pins from the clocks|pins without activity)\s+(\d+)")),
    ("share", re.compile(rf"activity share\s+{NUMBER} %")),
]
GROUP_ROW = re.compile(rf"({'|'.join(GROUPS)}){FIGURES}\s+{NUMBER}%")
INSTANCE_ROW = re.compile(rf"\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)")
DECORATION = [
    re.compile(r"(Group\s+)?Internal\s+Switching\s+Leakage\s+Total"),
    re.compile(r"Power\s+Power\s+Power\s+Power \(Watts\)"),
    re.compile(r"-+"),
    re.compile(rf"{NUMBER}%\s+{NUMBER}%\s+{NUMBER}%"),
]


def close(first, second, relative=1e-4, absolute=1e-9):
    return abs(first - second) <= absolute + relative * max(abs(first), abs(second))


def parse_report(path, errors):
    """Head, groups and macro rows of one report, in watts; a line of no known form is an error."""
    report = {"file": {}, "clock": {}, "count": {}, "groups": {}, "sections": {}}
    section = None
    with open(path, encoding="utf-8") as text:
        lines = text.read().splitlines()
    for number, line in enumerate(lines, 1):
        line = line.rstrip()
        if not line.strip():
            continue
        if line in MACRO_SECTIONS:
            section = line
            report["sections"][section] = {}
            continue
        if any(pattern.fullmatch(line.strip()) for pattern in DECORATION):
            continue
        if section is None:
            match = GROUP_ROW.fullmatch(line)
            if match:
                name = match.group(1)
                if name in report["groups"]:
                    errors.append(f"{path}:{number}: group {name} given twice")
                report["groups"][name] = [float(value) for value in match.groups()[1:5]]
                continue
            for kind, pattern in HEAD:
                match = pattern.fullmatch(line)
                if match:
                    break
            else:
                errors.append(f"{path}:{number}: not understood: {line[:80]!r}")
                continue
            values = match.groups()
            if kind == "level":
                report["level"] = values[0]
            elif kind in ("file", "count"):
                report[kind][values[0]] = values[1]
            elif kind == "clock":
                report["clock"][values[0]] = float(values[1])
            elif kind in ("run", "share"):
                report[kind] = float(values[0])
            continue
        match = INSTANCE_ROW.fullmatch(line)
        if not match:
            errors.append(f"{path}:{number}: not understood in {section}: {line[:80]!r}")
            continue
        report["sections"][section][match.group(5)] = [float(value) for value in match.groups()[:4]]
    return report


def instance_sum(path, errors):
    """Column sums of a per-instance table, in watts."""
    sums = [0.0] * 4
    rows = 0
    with open(path, encoding="utf-8") as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip()
            if not line.strip() or any(pattern.fullmatch(line.strip()) for pattern in DECORATION):
                continue
            match = INSTANCE_ROW.fullmatch(line)
            if not match:
                errors.append(f"{path}:{number}: not understood: {line[:80]!r}")
                continue
            sums = [total + float(value) for total, value in zip(sums, match.groups()[:4])]
            rows += 1
    return sums, rows


def check_report(report, name, arguments, errors):
    """Completeness and arithmetic of one report."""
    for item in ("database", "activity", "scope"):
        if item not in report["file"]:
            errors.append(f"{name}: no {item}")
    for item in ("level", "run", "share"):
        if item not in report:
            errors.append(f"{name}: no {item} line")
    for item in ("cells", "pins", "pins from the run", "pins from the clocks", "pins without activity"):
        if item not in report["count"]:
            errors.append(f"{name}: no count of {item}")
    if report.get("level") not in (None, name):
        errors.append(f"{name}: the report is of level {report['level']}")
    clocks = {"core_clk": arguments.core_period_ps}
    if name == "top":
        clocks["hclk"] = arguments.bus_period_ps
    for clock, period in clocks.items():
        if clock not in report["clock"]:
            errors.append(f"{name}: no period of {clock}")
        elif abs(report["clock"][clock] - period) > 0.05:
            errors.append(f"{name}: {clock} at {report['clock'][clock]} ps, not {period} ps")

    missing = [group for group in GROUPS if group not in report["groups"]]
    if missing:
        errors.append(f"{name}: no power of {', '.join(missing)}")
        return
    groups = report["groups"]
    for group, values in groups.items():
        if min(values) < 0 or not close(sum(values[:3]), values[3]):
            errors.append(f"{name}: {group} negative or not the sum of its parts")
    for column in range(4):
        parts = sum(groups[group][column] for group in GROUPS[:-1])
        if not close(parts, groups["Total"][column]):
            errors.append(f"{name}: the groups do not add up to the total")
            break

    if "share" in report:
        if report["share"] < arguments.min_share:
            errors.append(f"{name}: activity for {report['share']:.2f}% of the pins, below {arguments.min_share:.2f}%")
        counts = report["count"]
        if all(item in counts for item in ("pins", "pins from the run", "pins from the clocks")):
            pins = int(counts["pins"])
            annotated = int(counts["pins from the run"]) + int(counts["pins from the clocks"])
            if not pins or abs(100.0 * annotated / pins - report["share"]) > 0.01:
                errors.append(f"{name}: the activity share does not follow from the pin counts")

    if name == "tile" and groups["Macro"][3] != 0:
        errors.append("tile: macro power in a level without macros")
    if name == "top":
        macros = [0.0] * 4
        for section, count in zip(MACRO_SECTIONS, (arguments.srams, arguments.tiles)):
            rows = report["sections"].get(section, {})
            if len(rows) != count:
                errors.append(f"top: {len(rows)} {section}, not {count}")
            for values in rows.values():
                macros = [total + value for total, value in zip(macros, values)]
        if not all(close(first, second) for first, second in zip(macros, groups["Macro"])):
            errors.append("top: the SRAMs and tiles do not add up to the macro group")


def milliwatts(values):
    return [value * 1e3 for value in values]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="tile report")
    parser.add_argument("--top", required=True, help="top report")
    parser.add_argument("--tile-instances", help="per-instance table of the tile")
    parser.add_argument("--top-instances", help="per-instance table of the top")
    parser.add_argument("--tiles", type=int, default=8)
    parser.add_argument("--srams", type=int, default=8)
    parser.add_argument("--sram-allowance-mw", type=float, default=6.0)
    parser.add_argument("--min-share", type=float, default=95.0, help="per cent of the pins")
    parser.add_argument("--core-period-ps", type=float, default=833.3)
    parser.add_argument("--bus-period-ps", type=float, default=2500.0)
    parser.add_argument("--summary", help="the figures are also written here")
    arguments = parser.parse_args()

    errors = []
    reports = {}
    for name, path, table in (("tile", arguments.tile, arguments.tile_instances),
                              ("top", arguments.top, arguments.top_instances)):
        try:
            reports[name] = parse_report(path, errors)
        except OSError as error:
            errors.append(f"{name}: no report ({error.strerror}: {path})")
            continue
        check_report(reports[name], name, arguments, errors)
        if table and "Total" in reports[name]["groups"]:
            try:
                sums, rows = instance_sum(table, errors)
            except OSError as error:
                errors.append(f"{name}: no instance table ({error.strerror}: {table})")
                continue
            cells = int(reports[name]["count"].get("cells", -1))
            if rows != cells:
                errors.append(f"{name}: {rows} rows in the instance table, not {cells}")
            if not close(sums[3], reports[name]["groups"]["Total"][3], relative=1e-3):
                errors.append(f"{name}: the instance table does not add up to the total")

    # both runs are the same workload
    if "run" in reports.get("tile", {}) and "run" in reports.get("top", {}):
        if not close(reports["tile"]["run"], reports["top"]["run"], relative=0.005):
            errors.append(f"the runs differ in length: tile {reports['tile']['run']:.1f} ns, top {reports['top']['run']:.1f} ns")

    if errors:
        for error in errors:
            print(f"stage_power: {error}")
        print(f"stage_power: FAIL, {len(errors)} fault{'s' if len(errors) > 1 else ''}")
        return 1

    tile_groups = reports["tile"]["groups"]
    top_groups = reports["top"]["groups"]
    tile = milliwatts(tile_groups["Total"])
    own = [total - macro for total, macro in zip(milliwatts(top_groups["Total"]), milliwatts(top_groups["Macro"]))]
    sram = [sum(values[column] for values in reports["top"]["sections"]["SRAM macros"].values()) * 1e3
            for column in range(4)]
    replaced = sum(values[3] for values in reports["top"]["sections"]["tile instances"].values()) * 1e3
    logic = arguments.tiles * tile[3] + own[3]
    allowance = arguments.srams * arguments.sram_allowance_mw
    total = logic + sram[3] + allowance

    def parts(label, values):
        return f"{label:<34} {values[0]:10.3f} {values[1]:10.3f} {values[2]:10.3f} {values[3]:10.3f}"

    def kinds(label, groups):
        figures = [groups[group][3] * 1e3 for group in ("Clock", "Sequential", "Combinational")]
        return f"{label:<34} {figures[0]:10.3f} {figures[1]:10.3f} {figures[2]:13.3f}"

    lines = [
        f"{'part':<34} {'internal':>10} {'switching':>10} {'leakage':>10} {'total mW':>10}",
        parts("tile", tile),
        parts("top own cells", own),
        parts("SRAM macros, Liberty", sram),
        "",
        f"{'kind, total mW':<34} {'clock':>10} {'sequential':>10} {'combinational':>13}",
        kinds("tile", tile_groups),
        kinds("top own cells", top_groups),
        "",
        f"{'tile instances in the top session':<34} {replaced:10.3f} mW, replaced by the tile's own figure",
        f"{'logic, %d x tile + top own cells' % arguments.tiles:<34} {logic:10.3f} mW",
        f"{'SRAM allowance, %d x %.1f mW' % (arguments.srams, arguments.sram_allowance_mw):<34} {allowance:10.3f} mW",
        f"{'total with SRAMs':<34} {total:10.3f} mW",
        "",
        f"activity share: tile {reports['tile']['share']:.2f}%, top {reports['top']['share']:.2f}%; "
        f"run {reports['tile']['run']:.1f} ns",
    ]
    if arguments.summary:
        with open(arguments.summary, "w", encoding="utf-8") as summary:
            summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"stage_power: PASS, logic {logic:.3f} mW (tile {tile[3]:.3f}, top own cells {own[3]:.3f}), total {total:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
