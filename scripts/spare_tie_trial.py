#!/usr/bin/env python3
"""Moves one input of a spare that no fix uses from its tie net onto a signal net, in a copy of a
routed DEF, and expects the floorplan check with the list of spares in use to fail on it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="routed DEF of tas")
    parser.add_argument("--tile", required=True, help="DEF of tas_tile")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--in-use", required=True, help="spares in use, one instance name a line")
    parser.add_argument("--pin", required=True, help="spare input to move, as INSTANCE/PIN")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    spare, pin = args.pin.rsplit("/", 1)
    in_use = {line.split("#")[0].strip() for line in open(args.in_use)} - {""}
    if spare in in_use:
        print("spare_tie_trial: FAIL, %s is on the list of spares in use" % spare)
        return 1
    match = re.fullmatch(r"spare_(\w+?_\d+)_\w+", spare)
    if not match:
        print("spare_tie_trial: FAIL, %s is not named spare_<region>_<n>_<role>" % spare)
        return 1
    tied = "spare_%s_tied" % match.group(1)

    text = Path(args.top).read_text()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]

    # off the tie net
    statement = re.search(r"\n    - %s\b.*?;" % re.escape(tied), nets, re.S)
    term = " ( %s %s )" % (spare, pin)
    if not statement or term not in statement.group(0).split(" + ")[0]:
        print("spare_tie_trial: FAIL, %s/%s is not on %s in %s" % (spare, pin, tied, args.top))
        return 1
    nets = nets[:statement.start()] + statement.group(0).replace(term, "", 1) + nets[statement.end():]

    # onto the first signal net that is not a spare's
    target = next((name for name in re.findall(r"\n    - (\S+)", nets) if not name.startswith("spare_")), None)
    if target is None:
        print("spare_tie_trial: FAIL, no signal net in %s" % args.top)
        return 1
    nets = re.sub(r"(\n    - %s )" % re.escape(target), lambda found: found.group(1) + "( %s %s ) " % (spare, pin),
                  nets, count=1)

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    broken = out / "broken.def"
    broken.write_text(text[:start] + nets + text[end:])
    command = ["python3", "scripts/check_floorplan.py", "--top", str(broken), "--tile", args.tile,
               "--flow", args.flow, "--in-use", args.in_use]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    (out / "check.txt").write_text(result.stdout + result.stderr)
    broken.unlink()

    misses = [line for line in result.stdout.splitlines() if line.startswith("MISS")]
    expected = "%s/%s on %s" % (spare, pin, target)
    named = [line for line in misses if line.split(None, 1)[1].startswith("top spare pins") and expected in line]
    for line in misses:
        print(line)
    print("floorplan check exit %d" % result.returncode)
    if result.returncode == 1 and named and len(misses) == 1:
        print("spare_tie_trial: PASS, the check fails because %s left %s for %s" % (args.pin, tied, target))
        return 0
    print("spare_tie_trial: FAIL, expected the one miss 'top spare pins' naming %s" % expected)
    return 1


if __name__ == "__main__":
    sys.exit(main())
