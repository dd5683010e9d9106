#!/usr/bin/env python3
"""Bad-input trials of the floorplan check's spare rules.

Each trial copies the placed DEF of one level, breaks one spare rule in the copy, runs the
floorplan check on it and expects the check to fail on the item named. A trial whose check
passes, or fails on another item only, fails this script. Not part of CI: it shows once that
each spare rule can fail, on the layout of the build.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def section(text, name):
    start = text.index("\n%s " % name)
    end = text.index("\nEND %s" % name, start)
    return start, end


def drop_pin(text, comp, pin):
    """Takes one pin off its net, so that the pin floats."""
    start, end = section(text, "NETS")
    nets, count = re.subn(r" \( %s %s \)" % (re.escape(comp), re.escape(pin)), "", text[start:end])
    if count != 1:
        raise SystemExit("spare_trials: FAIL, pin %s %s found %d times" % (comp, pin, count))
    return text[:start] + nets + text[end:]


def connect_pin(text, comp, pin, net):
    """Puts an output pin that should be open on a net of the design."""
    start, end = section(text, "NETS")
    nets, count = re.subn(r"(\n    - %s )" % re.escape(net), r"\1( %s %s ) " % (comp, pin), text[start:end], count=1)
    if count != 1:
        raise SystemExit("spare_trials: FAIL, net %s not found" % net)
    return text[:start] + nets + text[end:]


def delete_group(text, group):
    """Deletes every cell of one group, and its pins from the nets."""
    start, end = section(text, "COMPONENTS")
    comps, count = re.subn(r"\n    - spare_%s_\S+ [^;]*;" % re.escape(group), "", text[start:end])
    if count == 0:
        raise SystemExit("spare_trials: FAIL, no cell of group %s" % group)
    text = text[:start] + comps + text[end:]
    start, end = section(text, "NETS")
    nets = re.sub(r" \( spare_%s_\S+ \S+ \)" % re.escape(group), "", text[start:end])
    nets = re.sub(r"\n    - spare_%s_tied\s*\+ USE SIGNAL ;" % re.escape(group), "", nets)
    return text[:start] + nets + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="placed DEF of tas")
    parser.add_argument("--tile", required=True, help="placed DEF of tas_tile")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tile = Path(args.tile).read_text()
    top = Path(args.top).read_text()
    first_net = re.search(r"\nNETS \d+ ;\n    - (\S+)", top).group(1)
    trials = [
        ("floating input", "tile", drop_pin(tile, "spare_lane0_0_nand2_0", "A"), "tile spare pins"),
        ("floating spare flop data", "top", drop_pin(top, "spare_east_2_flop_1", "D"), "top spare pins"),
        ("spare flop without clock", "tile", drop_pin(tile, "spare_best_1_flop_0", "CLK"), "tile spare pins"),
        ("spare output on a net", "top", connect_pin(top, "spare_channel_3_inv", "Y", first_net), "top spare pins"),
        ("free tie-high on a net", "tile", connect_pin(tile, "spare_lane2_1_tiehi", "H",
                                                       re.search(r"\nNETS \d+ ;\n    - (\S+)", tile).group(1)),
         "tile spare pins"),
        ("region without a group", "top", delete_group(top, "middle_3"), "top spares middle"),
        ("lane without its groups", "tile", delete_group(delete_group(delete_group(tile, "lane1_0"), "lane1_1"),
                                                         "lane1_2"), "tile spares lane1"),
    ]
    failed = 0
    for index, (name, level, text, item) in enumerate(trials):
        bad = out / ("trial_%d.def" % index)
        bad.write_text(text)
        command = ["python3", "scripts/check_floorplan.py", "--flow", args.flow]
        command += ["--top", str(bad) if level == "top" else args.top]
        command += ["--tile", str(bad) if level == "tile" else args.tile]
        for lef in args.lef:
            command += ["--lef", lef]
        result = subprocess.run(command, capture_output=True, text=True)
        (out / ("trial_%d.txt" % index)).write_text(result.stdout + result.stderr)
        misses = [line for line in result.stdout.splitlines() if not line.startswith(("ok", "floorplan check"))]
        named = [line for line in misses if line.split(None, 1)[-1].startswith(item)]
        ok = result.returncode == 1 and named
        failed += not ok
        print("%-5s %-26s %s: %s" % ("ok" if ok else "MISS", name, level,
                                     named[0].strip() if named else "check exit %d, %d other misses"
                                     % (result.returncode, len(misses))))
        bad.unlink()
    print("spare_trials: %s" % ("PASS, every trial failed the check as expected" if not failed
                                else "FAIL, %d trials not caught" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
