import argparse
import fnmatch
import re
import sys

import handoff_liberty as liberty

# The flat reading differs from the model because the model was written with the tiles'
# timing views. At each tile the top's clock tree drives the view's lumped pin load instead
# of the tile's wiring, and the view's clock tree and check tables are read between their
# points. On the signed-off layout that moved the clock arrival at the tile registers by up
# to 4 ps at SS and 2 ps at FF (about 2% of the tile's own tree), and the checks at the tile
# pins by 1 ps. The model's own clock-to-output, read at the board load between the points of
# its tables, adds up to 0.8 ps. Any figure of the top can come to end in a tile, and the sum
# stays under 5 ps, which each arc is held to.
FLAT_TOLERANCE = 5.0

# Against the session it was written from, the model's checks and insertion delays agree to
# 0.05 ps. Its late clock-to-output stands up to 1.3 ps above that session's at the load points
# of its tables, and it is read between them at the board load, so 2 ps are allowed.
MODEL_TOLERANCE = 2.0

# The board load of the SDC. The model's load axis counts the output pin's own capacitance too.
BOARD_LOAD = 5.0

CHECK_GROUPS = [("est_*", "core_clk"), ("req_*", "core_clk"), ("ahb_*", "hclk")]
OUTPUT_GROUPS = [("est_ready", "core_clk"), ("req_ready", "core_clk"), ("dec_*", "core_clk"), ("ahb_*", "hclk")]
CLOCKS = ["core_clk", "hclk"]

# held by case analysis in func, so they time nothing
IDLE_PORTS = ["scan_en", "test_mode"]

NUMBER = r"-?\d+(?:\.\d+)?"
LINES = {
    "port": re.compile(r"port (\S+) (input|output) (\d+)(?: ([01]))?"),
    "check": re.compile(rf"check (\S+) (setup|hold) (\S+) ([\^v]) (rise|fall) ({NUMBER}) (\S+)"),
    "output": re.compile(rf"output (\S+) (\S+) (rise|fall) (rise|fall) ({NUMBER}) ({NUMBER})"),
    "insertion": re.compile(rf"insertion (\S+) (rise|fall) ({NUMBER}) ({NUMBER}) (\S+) (\S+)"),
}


class CheckError(Exception):
    pass


def read_figures(path):
    ports = {}
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            kind = line.split(" ", 1)[0]
            match = LINES.get(kind) and LINES[kind].fullmatch(line)
            if not match:
                raise CheckError(f"{path} line {number}: cannot read {line!r}")
            fields = match.groups()
            if kind == "port":
                ports[fields[0]] = (fields[1], int(fields[2]), fields[3])
            elif kind == "check":
                port, role, clock, mark, edge, value, pin = fields
                edge_name = "rising" if mark == "^" else "falling"
                arcs[(port, f"{role}_{edge_name}", clock, edge)] = float(value)
            elif kind == "output":
                port, clock, clock_edge, edge, early, late = fields
                if clock_edge != "rise":
                    raise CheckError(f"{path} line {number}: {port} launched at a falling edge of {clock}")
                arcs[(port, "early", clock, edge)] = float(early)
                arcs[(port, "late", clock, edge)] = float(late)
            else:
                clock, edge, early, late = fields[:4]
                arcs[(clock, "min_clock_tree_path", None, edge)] = float(early)
                arcs[(clock, "max_clock_tree_path", None, edge)] = float(late)
    if not ports:
        raise CheckError(f"{path} holds no ports")
    return ports, arcs


def read_model(path):
    library = liberty.parse(path)
    templates = liberty.templates(library)
    cells = library.children("cell")
    if len(cells) != 1 or cells[0].name() != "tas":
        raise CheckError(f"{path} does not hold the one cell tas")
    pins = liberty.cell_pins(cells[0])
    arcs = {}

    def store(key, value):
        if key in arcs:
            raise CheckError(f"{path}: two arcs for {' '.join(str(part) for part in key)}")
        arcs[key] = value

    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            tables = {group.kind: liberty.Table(group, templates) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                for edge in ("rise", "fall"):
                    table = tables.get(f"{edge}_constraint")
                    if table is None:
                        raise CheckError(f"{path} line {timing.line}: {name} {kind} has no {edge}_constraint")
                    store((name, kind, clock, edge), table.at(related_pin_transition=0.0, constrained_pin_transition=0.0))
            elif kind == "rising_edge":
                # The writer gives the early times in the groups that carry an sdf_cond.
                side = "early" if "sdf_cond" in timing.attributes else "late"
                load = BOARD_LOAD + float(pin.attributes["capacitance"])
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None:
                        raise CheckError(f"{path} line {timing.line}: {name} {kind} has no cell_{edge}")
                    store((name, side, clock, edge), table.at(input_net_transition=0.0, total_output_net_capacitance=load))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                for edge in ("rise", "fall"):
                    table = tables.get(f"cell_{edge}")
                    if table is None:
                        raise CheckError(f"{path} line {timing.line}: {name} {kind} has no cell_{edge}")
                    store((name, kind, None, edge), table.at(input_net_transition=0.0))
            elif kind in ("min_pulse_width", "minimum_period"):
                continue
            else:
                raise CheckError(f"{path} line {timing.line}: {name} has a {kind} arc that the check does not know")
    return pins, arcs


def describe(key):
    return " ".join(part for part in (key[0], key[1], key[2], key[3]) if part)


def compare_arcs(model, other, tolerance, label):
    failures = [f"no {describe(key)} in the {label} view" for key in sorted(set(model) - set(other), key=str)]
    failures += [f"no {describe(key)} in the model" for key in sorted(set(other) - set(model), key=str)]
    shared = sorted(set(model) & set(other), key=str)
    if not shared:
        return failures + [f"no arc in both the model and the {label} view"], None
    for key in shared:
        if abs(other[key] - model[key]) > tolerance:
            failures.append(f"{describe(key)} is {other[key]:.2f} ps in the {label} view and {model[key]:.2f} ps in the model")
    worst = max(shared, key=lambda key: abs(other[key] - model[key]))
    return failures, worst


def group_rows(model, other, pins):
    rows = []
    failures = []

    def row(name, keys, pick):
        keys = [key for key in keys if key in model and key in other]
        if not keys:
            failures.append(f"{name}: no arc")
            return
        worst = max(keys, key=lambda key: abs(other[key] - model[key]))
        model_figure = pick(model[key] for key in keys)
        other_figure = pick(other[key] for key in keys)
        rows.append(f"{name:44} {len(keys):5d} {model_figure:9.2f} {other_figure:9.2f} {other_figure - model_figure:+7.2f} "
                    f"{other[worst] - model[worst]:+9.2f}  {worst[0]} {worst[3]}")

    def matching(pattern, direction):
        names = [name for name in pins if fnmatch.fnmatchcase(name, pattern) and liberty.direction(pins[name]) == direction]
        if not names:
            failures.append(f"no {direction} port matches {pattern}")
        return names

    for pattern, clock in CHECK_GROUPS:
        names = matching(pattern, "input")
        for role in ("setup", "hold"):
            keys = [key for key in model if key[0] in names and key[1] == f"{role}_rising"]
            if any(key[2] != clock for key in keys):
                failures.append(f"{role} of {pattern}: arcs to a clock other than {clock}")
            row(f"{role} {pattern} to {clock}", keys, max)

    for pattern, clock in OUTPUT_GROUPS:
        names = matching(pattern, "output")
        for side, pick in (("late", max), ("early", min)):
            keys = [key for key in model if key[0] in names and key[1] == side]
            if any(key[2] != clock for key in keys):
                failures.append(f"{side} clock-to-output of {pattern}: arcs from a clock other than {clock}")
            row(f"{side} clock-to-output {pattern} from {clock}", keys, pick)

    for clock in CLOCKS:
        for kind, side, pick in (("min_clock_tree_path", "earliest", min), ("max_clock_tree_path", "latest", max)):
            for edge in ("rise", "fall"):
                row(f"insertion {clock} {edge} {side}", [(clock, kind, None, edge)], pick)
    return rows, failures


def check_ports(pins, model, ports, label):
    failures = []
    clocks = [name for name in pins if any(key[0] == name and key[2] is None for key in model)]
    missing = sorted(set(pins) - set(ports) - set(clocks))
    extra = sorted(set(ports) - set(pins))
    failures += [f"{name} is in the model but not in the {label} netlist" for name in missing]
    failures += [f"{name} is in the {label} netlist but not in the model" for name in extra]
    unconnected = []
    tied = []
    for name in sorted(set(pins) & set(ports), key=str):
        if any(key[0] == name for key in model):
            continue
        direction, connections, constant = ports[name]
        if liberty.direction(pins[name]) != direction:
            failures.append(f"{name} is an {direction} in the {label} netlist")
        elif direction == "input" and connections == 0:
            unconnected.append(name)
        elif direction == "output" and constant is not None:
            tied.append(name)
        elif name not in IDLE_PORTS:
            failures.append(f"{name} has no arc in the model and is neither unconnected nor tied")
    return failures, unconnected, tied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--model-figures", required=True)
    parser.add_argument("--flat-figures", required=True)
    args = parser.parse_args()

    title = f"handoff timing {args.corner}"
    try:
        pins, model = read_model(args.liberty)
        own_ports, own = read_figures(args.model_figures)
        flat_ports, flat = read_figures(args.flat_figures)
    except (CheckError, liberty.LibertyError, OSError) as error:
        print(f"{title}: FAIL, {error}")
        return 1

    failures = []
    own_failures, worst = compare_arcs(model, own, MODEL_TOLERANCE, "session")
    failures += [f"against its own session, {failure}" for failure in own_failures]
    if worst:
        print(f"{title}: model against the session it was written from, {len(set(model) & set(own))} arcs, worst "
              f"{own[worst] - model[worst]:+.2f} ps at {describe(worst)} (limit {MODEL_TOLERANCE:.1f} ps)")

    flat_failures, worst = compare_arcs(model, flat, FLAT_TOLERANCE, "flat")
    failures += flat_failures
    rows, group_failures = group_rows(model, flat, pins)
    failures += group_failures
    port_failures, unconnected, tied = check_ports(pins, model, flat_ports, "flat")
    failures += port_failures

    print(f"{title}: model against flat timing of both netlists, in ps (limit {FLAT_TOLERANCE:.1f} ps an arc)")
    print(f"  {'port group':44} {'arcs':>5} {'model':>9} {'flat':>9} {'diff':>7} {'worst arc':>9}")
    for line in rows:
        print(f"  {line}")
    if worst:
        print(f"  every arc: {len(set(model) & set(flat))}, worst {flat[worst] - model[worst]:+.2f} at {describe(worst)}")
    if unconnected:
        print(f"  inputs without arcs, unconnected in the netlist: {' '.join(unconnected)}")
    if tied:
        print(f"  outputs without arcs, tied in the netlist: {' '.join(tied)}")
    for failure in failures:
        print(f"  miss: {failure}")
    if failures:
        print(f"{title}: FAIL, {len(failures)} misses")
        return 1
    print(f"{title}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
