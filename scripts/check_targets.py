#!/usr/bin/env python3
"""Holds the routed levels to the targets of the specification that sign-off does not judge."""

import argparse
import re
import subprocess
import sys
import tomllib

SLVT_LIMIT_PCT = 28.0
IR_DROP_PCT = 2.0


class Report:
    def __init__(self):
        self.misses = []

    def item(self, key, ok, text):
        print("%-5s %-28s %s" % ("ok" if ok else "MISS", key, text))
        if not ok:
            self.misses.append(key)

    def unread(self, key, why):
        self.item(key, False, "not read: %s" % why)


def flavour_counts(path, module):
    """Kit cells of the module by flavour, and the number of them that are spare cells."""
    counts = {"L": 0, "R": 0, "SL": 0}
    spares = 0
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["module"]:
            inside = words[1].split("(")[0] == module
        elif inside and words:
            match = re.fullmatch(r"(\w+)_ASAP7_75t_(L|R|SL)", words[0])
            if match and not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")):
                counts[match.group(2)] += 1
                if len(words) > 1 and words[1].lstrip("\\").startswith("spare_"):
                    spares += 1
    return counts, spares


def check_flavours(report, level, path, module):
    try:
        counts, spares = flavour_counts(path, module)
    except OSError as error:
        return report.unread("slvt %s" % level, error)
    total = sum(counts.values())
    if not total:
        return report.unread("slvt %s" % level, "no kit cells in module %s of %s" % (module, path))
    share = 100.0 * counts["SL"] / total
    limit = int(total * SLVT_LIMIT_PCT / 100.0)
    report.item("slvt %s" % level, counts["SL"] <= limit,
                "%.1f%% SLVT of %d cells, %d functional and %d spare (LVT %d, RVT %d, SLVT %d; at most %.0f%%, %d cells)"
                % (share, total, total - spares, spares, counts["L"], counts["R"], counts["SL"], SLVT_LIMIT_PCT, limit))


def check_floorplan(report, args):
    command = [sys.executable, "scripts/check_floorplan.py", "--top", args.top_def, "--tile", args.tile_def,
               "--flow", "flow"] + [word for lef in args.lef for word in ("--lef", lef)]
    if args.in_use:
        command += ["--in-use", args.in_use]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        print("      " + line)
    if result.returncode != 0 or "floorplan check: pass" not in result.stdout:
        missed = [line[6:40].strip() for line in result.stdout.splitlines() if line.startswith("MISS")]
        detail = result.stderr.strip().splitlines()[-1:]
        report.item("floorplan", False, "missed: %s" % ", ".join(missed + detail or ["no verdict"]))
    else:
        report.item("floorplan", True, "utilization, channels, pin sides and the rest of the floorplan check")


def check_clocks(report, paths):
    for path in paths:
        try:
            lines = [line.split() for line in open(path) if line.strip()]
        except OSError as error:
            report.unread("clock %s" % path, error)
            continue
        if not lines:
            report.unread("clock %s" % path, "empty")
        for words in lines:
            try:
                level, clock = words[0], words[1]
                figures = dict(zip(words[2::2], (float(value) for value in words[3::2])))
                text = "insertion %.1f to %.1f ps, skew %.1f ps (slow corner, no derate)" % (
                    figures["insertion_min_ps"], figures["insertion_max_ps"], figures["skew_ps"])
            except (IndexError, KeyError, ValueError):
                report.unread("clock %s" % path, "unparsed line: %s" % " ".join(words))
                continue
            report.item("clock %s %s" % (level, clock), figures["insertion_max_ps"] > 0, text)


def check_ir_shares(report, args):
    try:
        tile_limit = tomllib.load(open(args.tile_limits, "rb"))["limits"]["ir_drop_pct"]
        top_limit = tomllib.load(open(args.top_limits, "rb"))["limits"]["ir_drop_pct"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        return report.unread("ir shares", error)
    report.item("ir shares", tile_limit + top_limit <= IR_DROP_PCT,
                "sign-off limits %.1f%% in the tile and %.1f%% at the top (at most %.1f%% together)"
                % (tile_limit, top_limit, IR_DROP_PCT))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="figures from the clock report")
    parser.add_argument("--in-use", help="spares that a fix has taken into use, for the floorplan check")
    parser.add_argument("--tile-limits", default="signoff/tas_tile.limits.toml")
    parser.add_argument("--top-limits", default="signoff/tas.limits.toml")
    args = parser.parse_args()

    report = Report()
    check_flavours(report, "tile", args.tile_netlist, "tas_tile")
    check_flavours(report, "top", args.top_netlist, "tas")
    check_floorplan(report, args)
    check_clocks(report, args.clock)
    check_ir_shares(report, args)

    if report.misses:
        print("check_targets: FAIL, %d misses: %s" % (len(report.misses), ", ".join(report.misses)))
        return 1
    print("check_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
