#!/usr/bin/env python3
"""Splice the wiring of the ECO's nets from the scratch route into the edited DEF."""
import argparse
import re
import sys

NET_START = re.compile(r"^\s+- (\S+)")


def sections(path):
    """Split a DEF into the lines outside NETS and the NETS entries by name, in order."""
    before, entries, after = [], {}, []
    order = []
    part = before
    name = None
    with open(path) as handle:
        for line in handle:
            if part is before and re.match(r"^NETS \d+ ;", line):
                part = entries
                header = line
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = after
                    after.append(line)
                    continue
                match = NET_START.match(line)
                if name is None and match:
                    name = match.group(1)
                    order.append(name)
                    entries[name] = []
                entries[name].append(line)
                if line.rstrip().endswith(";"):
                    name = None
                continue
            part.append(line)
    if part is not after:
        sys.exit(f"splice: {path} has no complete NETS section")
    return before, header, order, entries, after


def wire_length(lines):
    """Length in DEF units of the wire segments of a NETS entry, vias and patches left out."""
    total = 0
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    for line in lines:
        for x1, y1, x2, y2 in re.findall(point + " " + point, line):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            total += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
    return total


def connections(lines):
    text = " ".join(line.strip() for line in lines)
    return re.split(r"\+ (ROUTED|USE)", text)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="routed DEF of release 2.1")
    parser.add_argument("--edited", required=True, help="DEF after the edit, the ECO's nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="the ECO's nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        nets = [line.strip() for line in handle if line.strip()]
    start = sections(args.start)
    edited = sections(args.edited)
    routed = sections(args.routed)
    faults = []

    # everything but the ECO's nets as in release 2.1
    if edited[0] != start[0] or edited[4] != start[4]:
        faults.append("the edited DEF differs from release 2.1 outside its NETS section")
    for name in start[2]:
        if name not in nets and edited[3].get(name) != start[3][name]:
            faults.append(f"net {name} differs from release 2.1")
    for name in edited[2]:
        if name not in nets and name not in start[3]:
            faults.append(f"net {name} is new but not an ECO net")

    # the ECO's nets, with the connections of the edit and the wiring of the scratch route
    entries = dict(edited[3])
    for name in nets:
        if name not in edited[3]:
            faults.append(f"ECO net {name} is not in the edited DEF")
            continue
        if name not in routed[3]:
            faults.append(f"ECO net {name} was not routed")
            continue
        if connections(routed[3][name]) != connections(edited[3][name]):
            faults.append(f"ECO net {name} has other pins in the scratch route")
            continue
        if not any("ROUTED" in line for line in routed[3][name]):
            faults.append(f"ECO net {name} has no wiring in the scratch route")
            continue
        entries[name] = routed[3][name]

    if faults:
        for fault in faults:
            print(f"splice: {fault}")
        sys.exit(1)

    with open(args.out, "w") as handle:
        handle.writelines(edited[0])
        handle.write(edited[1])
        for name in edited[2]:
            handle.writelines(entries[name])
        handle.writelines(edited[4])
    print(f"splice: {len(nets)} nets routed, {len(start[2])} nets of release 2.1 checked")
    before = sum(wire_length(start[3].get(name, [])) for name in nets)
    after = sum(wire_length(entries[name]) for name in nets)
    print(f"splice: wire of the ECO's nets {before / 1000:.1f} um in release 2.1, {after / 1000:.1f} um after")


if __name__ == "__main__":
    main()
