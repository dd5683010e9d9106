#!/usr/bin/env python3
"""Judges a scan shift simulation against the scan flops of the netlists that it ran."""

import argparse
import re
import sys


def module_counts(paths):
    """Scan flops of each module, functional and spare apart, and the instances of other masters."""
    scan_flops = {}
    spare_flops = {}
    instances = {}
    for path in paths:
        module = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["module"]:
                module = re.match(r"\\?([\w$]+)", words[1]).group(1)
                scan_flops[module] = 0
                spare_flops[module] = 0
                instances[module] = {}
            elif module and len(words) >= 2 and re.fullmatch(r"\w+", words[0]):
                if words[0].startswith("SDF") and words[1].lstrip("\\").startswith("spare_"):
                    spare_flops[module] += 1
                elif words[0].startswith("SDF"):
                    scan_flops[module] += 1
                else:
                    instances[module][words[0]] = instances[module].get(words[0], 0) + 1
    return scan_flops, spare_flops, instances


def flops_under(module, flops, instances):
    total = flops.get(module, 0)
    for child, count in instances.get(module, {}).items():
        if child in flops and child != module:
            total += count * flops_under(child, flops, instances)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--log", required=True, help="log of the simulation")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    scan_flops, spare_flops, instances = module_counts(args.netlists)
    if args.top not in scan_flops:
        print("scan_shift %s: FAIL, module %s is in no netlist" % (args.top, args.top))
        return 1
    expected = flops_under(args.top, scan_flops, instances)
    spares = flops_under(args.top, spare_flops, instances)

    chains = {}
    passed = False
    for line in open(args.log):
        match = re.match(r"chain (\d+): flush (-?\d+), length (\d+), (\d+) of (\d+) pattern bits right, (\w+)", line)
        if match:
            chains[int(match.group(1))] = match.groups()[1:]
        passed |= line.strip() == "SCAN PASS"

    misses = []
    print("%-5s %7s %7s %9s %9s" % ("chain", "flush", "length", "bits ok", "polarity"))
    for chain in range(args.chains):
        if chain not in chains:
            misses.append("chain %d not reported" % chain)
            continue
        flush, length, right, bits, polarity = chains[chain]
        print("%-5d %7s %7s %5s/%-3s %9s" % (chain, flush, length, right, bits, polarity))
        if flush != length or right != bits or int(length) == 0:
            misses.append("chain %d" % chain)
    total = sum(int(chains[c][1]) for c in chains)
    print("scan flops in the chains %d, functional scan flops in the netlist %d" % (total, expected))
    if total == expected:
        print("spare flops off the chains %d" % spares)
    else:
        print("spare flops in the netlist %d" % spares)
        misses.append("%d scan flops shifted, %d functional ones in the netlist" % (total, expected))
    if not passed:
        misses.append("no pass line from the simulation")

    if misses:
        print("scan_shift %s: FAIL, %s" % (args.top, "; ".join(misses)))
        return 1
    print("scan_shift %s: PASS, %d chains" % (args.top, args.chains))
    return 0


if __name__ == "__main__":
    sys.exit(main())
