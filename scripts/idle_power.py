#!/usr/bin/env python3
"""Checks the idle power report against its bound and its own consistency."""

import argparse
import re
import sys

TILES = [f"u_tile{index}" for index in range(8)]
PARTS = TILES + ["tiles", "top own cells", "idle logic", "SRAM macros"]
KINDS = ["clock tree", "clock gates", "registers", "other logic"]

NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
FIGURES = rf"\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}"
LINES = [
    ("title", re.compile(r"idle power at the typical corner")),
    ("file", re.compile(r"(top netlist|tile netlist|top parasitics|tile parasitics|activity)\s+(\S+)")),
    ("window", re.compile(rf"window\s+{NUMBER} ns")),
    ("clock", re.compile(rf"clock (core_clk|hclk)\s+{NUMBER} ps")),
    ("pins", re.compile(r"(pins|pins from the window|pins from the clocks|pins without activity)\s+(\d+)")),
    ("share", re.compile(rf"activity share\s+{NUMBER} %")),
    ("sram", re.compile(r"SRAMs enabled\s+(\d+) of (\d+)")),
    ("header", re.compile(r"(part|kind)\s+internal mW\s+switching mW\s+leakage mW\s+total mW")),
    ("part", re.compile(rf"({'|'.join(PARTS)}){FIGURES}")),
    ("kind", re.compile(rf"((?:tiles|top) (?:{'|'.join(KINDS)})){FIGURES}")),
]


def parse(path):
    """Every line of the report, by kind; a line of no known kind is an error."""
    figures = {"file": {}, "clock": {}, "pins": {}, "part": {}, "kind": {}}
    errors = []
    with open(path, encoding="utf-8") as report:
        lines = report.read().splitlines()
    for number, line in enumerate(lines, 1):
        line = line.rstrip()
        if not line:
            continue
        for kind, pattern in LINES:
            match = pattern.fullmatch(line)
            if match:
                break
        else:
            errors.append(f"line {number} not understood: {line[:80]!r}")
            continue
        values = match.groups()
        if kind in ("file", "pins"):
            figures[kind][values[0]] = values[1]
        elif kind == "clock":
            figures["clock"][values[0]] = float(values[1])
        elif kind in ("part", "kind"):
            if values[0] in figures[kind]:
                errors.append(f"line {number}: {values[0]} given twice")
            figures[kind][values[0]] = [float(value) for value in values[1:]]
        elif kind == "window":
            figures["window"] = float(values[0])
        elif kind == "share":
            figures["share"] = float(values[0])
        elif kind == "sram":
            figures["sram"] = (int(values[0]), int(values[1]))
    return figures, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bound-mw", type=float, default=6.0)
    parser.add_argument("--min-share", type=float, default=95.0, help="per cent of the pins")
    parser.add_argument("--min-window-ns", type=float, default=2000.0)
    parser.add_argument("--core-period-ps", type=float, default=833.3)
    parser.add_argument("--bus-period-ps", type=float, default=2500.0)
    arguments = parser.parse_args()

    try:
        figures, errors = parse(arguments.report)
    except OSError as error:
        print(f"idle_power: FAIL, no report ({error.strerror}: {arguments.report})")
        return 1

    for name in ("top netlist", "tile netlist", "top parasitics", "tile parasitics", "activity"):
        if name not in figures["file"]:
            errors.append(f"no {name}")
    for name in ("window", "share", "sram"):
        if name not in figures:
            errors.append(f"no {name} figure")
    for clock, period in (("core_clk", arguments.core_period_ps), ("hclk", arguments.bus_period_ps)):
        if clock not in figures["clock"]:
            errors.append(f"no period of {clock}")
        elif abs(figures["clock"][clock] - period) > 0.05:
            errors.append(f"{clock} at {figures['clock'][clock]} ps, not {period} ps")
    missing = [part for part in PARTS if part not in figures["part"]]
    if missing:
        errors.append(f"no figure for {', '.join(missing)}")

    # the figures against each other, to the report's rounding
    parts = figures["part"]
    if not missing:
        for column in range(4):
            tiles = sum(parts[tile][column] for tile in TILES)
            logic = parts["tiles"][column] + parts["top own cells"][column]
            if abs(tiles - parts["tiles"][column]) > 0.001 or abs(logic - parts["idle logic"][column]) > 0.001:
                errors.append("the tiles or the idle logic do not add up")
                break
        for part, values in parts.items():
            if min(values) < 0 or abs(sum(values[:3]) - values[3]) > 0.001:
                errors.append(f"{part}: figures negative or not adding up")

    # the measure itself
    if "window" in figures and figures["window"] < arguments.min_window_ns:
        errors.append(f"window {figures['window']:.1f} ns, below {arguments.min_window_ns:.1f} ns")
    if "share" in figures and figures["share"] < arguments.min_share:
        errors.append(f"activity for {figures['share']:.2f}% of the pins, below {arguments.min_share:.2f}%")
    if "sram" in figures and figures["sram"][0] != 0:
        errors.append(f"{figures['sram'][0]} SRAMs enabled in the window")

    summary = ""
    if not missing:
        logic = parts["idle logic"][3]
        summary = (f"idle logic {logic:.3f} mW (tiles {parts['tiles'][3]:.3f}, top {parts['top own cells'][3]:.3f}), "
                   f"bound {arguments.bound_mw:.3f} mW, SRAM macros {parts['SRAM macros'][3]:.3f} mW apart")
        if logic > arguments.bound_mw:
            errors.append(f"idle logic {logic:.3f} mW over the bound of {arguments.bound_mw:.3f} mW")

    if errors:
        for error in errors:
            print(f"idle_power: {error}")
        print(f"idle_power: FAIL, {len(errors)} fault{'s' if len(errors) > 1 else ''}{', ' + summary if summary else ''}")
        return 1
    print(f"idle_power: PASS, {summary}, activity share {figures['share']:.2f}%, window {figures['window']:.1f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
