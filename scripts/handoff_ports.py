import argparse
import re
import sys

import handoff_liberty as liberty

# nominal operating point of each corner, as the kit's libraries give it
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}

DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);")


def netlist_ports(path, top):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"module {top}\b", line):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            elif inside:
                match = DECLARATION.fullmatch(line.rstrip("\n"))
                if not match:
                    continue
                direction, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                    continue
                step = 1 if int(low) >= int(high) else -1
                for bit in range(int(high), int(low) + step, step):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise liberty.LibertyError(f"no ports of {top} in {path}")
    return ports


def read_pins(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\S+) (input|output|inout)", line.rstrip("\n"))
            if not match:
                raise liberty.LibertyError(f"{path} line {number}: cannot read {line.rstrip()!r}")
            pins[match.group(1)] = match.group(2)
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True, choices=sorted(CORNERS))
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    title = f"handoff liberty {args.corner}"
    misses = []
    try:
        library = liberty.parse(args.liberty)
        timer_pins = read_pins(args.pins)
        ports = netlist_ports(args.netlist, "tas")
    except (liberty.LibertyError, OSError) as error:
        print(f"{title}: FAIL, {error}")
        return 1

    voltage, temperature = CORNERS[args.corner]
    header = library.attributes
    if library.name() != f"tas_{args.corner}":
        misses.append(f"library {library.name()}, not tas_{args.corner}")
    for name, expected in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        if name not in header or abs(float(header[name]) - expected) > 1e-6:
            misses.append(f"{name} {header.get(name)}, not {expected}")
    if header.get("time_unit") != "1ps":
        misses.append(f"time unit {header.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        misses.append(f"capacitance unit {library.complex.get('capacitive_load_unit')}, not 1 fF")

    for name in sorted(set(ports) - set(timer_pins)):
        misses.append(f"port {name} of the netlist is no pin of the model")
    for name in sorted(set(timer_pins) - set(ports)):
        misses.append(f"pin {name} of the model is no port of the netlist")
    for name in sorted(set(ports) & set(timer_pins)):
        if ports[name] != timer_pins[name]:
            misses.append(f"{name} is an {ports[name]} in the netlist and an {timer_pins[name]} in the model")

    print(f"{title}: {library.name()}, {header.get('nom_voltage')} V, {header.get('nom_temperature')} C, "
          f"{len(timer_pins)} pins against {len(ports)} ports of the netlist")
    for miss in misses:
        print(f"  miss: {miss}")
    if misses:
        print(f"{title}: FAIL, {len(misses)} misses")
        return 1
    print(f"{title}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
