#!/usr/bin/env python3
"""Plan a functional ECO of a routed netlist from two synthesized netlists.

The released and the patched RTL are synthesized alike. Every register input, output port
and macro input of the patched netlist whose logic cone differs in structure from the
released one is an endpoint of the patch. Its cone is copied from the patched netlist, down
to registers, ports and macro outputs, and down to any net whose cone also exists in the
released netlist, which the routed netlist still holds under its driver's name. The plan
lists the new cells, their connections and the endpoints to move, for the ECO stage.
"""

import argparse
import collections
import gzip
import hashlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK"}


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.read(path, directions)

    def read(self, path, directions):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if match:
                self.declare(match)
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise SystemExit(f"{path}: statement not understood: {statement[:80]}")
            master, name, pins = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if master not in directions:
                raise SystemExit(f"{path}: no LEF for {master}")
            connections = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", pins):
                if expression == "":
                    continue
                if expression.startswith("{"):
                    bits = [bit.strip() for bit in expression[1:-1].split(",")]
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{width - 1 - index}]"] = bit
                else:
                    connections[pin] = expression
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                direction = directions[master].get(pin, directions[master].get(pin.split("[")[0]))
                if direction is None:
                    raise SystemExit(f"{path}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def declare(self, match):
        kind = match.group(1)
        names = [name.strip() for name in match.group(5).split(",")]
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            step = 1 if high >= low else -1
            names = [f"{name}[{bit}]" for name in names for bit in range(low, high + step, step)]
        if kind == "input":
            self.inputs += names
        elif kind == "output":
            self.outputs += names


def register_base(name):
    """A register's RTL name, without the suffix that synthesis appends for its kind."""
    return name.split("$")[0]


def function_of(master):
    """The cell's logic function, without its drive strength and threshold flavour."""
    match = re.match(r"^(.*?)(x\d+|xp\d+)(_f)?_ASAP7_75t_[A-Z]+$", master)
    return match.group(1) if match else master


class Cones:
    """Signatures of every net: its values over random patterns of the leaves, which are the
    ports, register outputs and macro outputs. Equal signatures are taken as equal logic; the
    ECO netlist is proved against the patched RTL afterwards."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf(self, net):
        netlist = self.netlist
        if net in netlist.inputs:
            return ("port", net)
        if net not in netlist.driver:
            return ("undriven", net)
        name, pin = netlist.driver[net]
        master = netlist.cells[name][0]
        if SEQUENTIAL.match(master):
            return ("register", register_base(name), pin)
        if master not in MASTERS_LOGIC:
            return ("macro", name, pin)
        return None

    def pattern(self, leaf):
        """Random bits of a leaf: a quarter at even odds, a quarter mostly ones, a quarter
        mostly zeros, so that wide AND and OR terms are reached too."""
        seed = hashlib.sha256(repr(leaf).encode()).digest()
        words = []
        for draw in range(3):
            value = b""
            counter = 0
            while len(value) * 8 < self.width:
                value += hashlib.sha256(seed + bytes([draw]) + counter.to_bytes(4, "little")).digest()
                counter += 1
            words.append(int.from_bytes(value, "little") & self.mask)
        quarter = self.width // 4
        ones = words[0] | words[1] | words[2]
        zeros = words[0] & words[1] & words[2]
        band = (1 << quarter) - 1
        return (words[0] & ~(band << quarter) & ~(band << 2 * quarter)) | (ones & (band << quarter)) | (zeros & (band << 2 * quarter))

    def hash(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = self.pattern(leaf)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[name]
            inputs = {p: n for p, n in connections.items() if (name, p) in self.netlist.loads.get(n, [])}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = evaluate(self.functions[master][pin], values, self.mask)
            stack.pop()
        return self.memo[net]


def read_functions(paths, masters):
    """Output functions of the given cells, from Liberty files."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in masters else None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


COMPILED = {}


def evaluate(function, values, mask):
    """A Liberty function over signatures: ! not, * or space and, + or |, ^ xor."""
    if function not in COMPILED:
        text = function.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
        tokens = re.findall(r"\w+|[~&|^()]", text)
        expression = []
        previous = None
        for token in tokens:
            operand_start = token in ("(", "~") or re.match(r"\w", token)
            if previous is not None and (previous == ")" or re.match(r"\w", previous)) and operand_start:
                expression.append("&")
            if token == "1":
                expression.append("mask")
            elif re.match(r"[A-Za-z_]", token):
                expression.append(f"values[{token!r}]")
            else:
                expression.append(token)
            previous = token
        COMPILED[function] = compile(" ".join(expression), function, "eval")
    return eval(COMPILED[function], {"values": values, "mask": mask}) & mask


class Prover:
    """Both netlists' logic as one CNF over shared leaves, to prove that two nets are equal."""

    def __init__(self, functions):
        from pysat.solvers import Cadical153
        self.solver = Cadical153()
        self.functions = functions
        self.count = 0
        self.leaves = {}
        self.nets = {}
        self.true = self.variable()
        self.solver.add_clause([self.true])

    def variable(self):
        self.count += 1
        return self.count

    def literal(self, cones, net):
        key = (id(cones), net)
        if key in self.nets:
            return self.nets[key]
        stack = [net]
        while stack:
            current = stack[-1]
            if (id(cones), current) in self.nets:
                stack.pop()
                continue
            leaf = cones.leaf(current)
            if leaf is not None:
                if leaf not in self.leaves:
                    self.leaves[leaf] = self.variable()
                self.nets[(id(cones), current)] = self.leaves[leaf]
                stack.pop()
                continue
            name, pin = cones.netlist.driver[current]
            master, connections = cones.netlist.cells[name]
            inputs = {p: n for p, n in connections.items() if (name, p) in cones.netlist.loads.get(n, [])}
            missing = [n for n in inputs.values() if (id(cones), n) not in self.nets]
            if missing:
                stack.extend(missing)
                continue
            values = {p: self.nets[(id(cones), n)] for p, n in inputs.items()}
            tree = parse_function(self.functions[master][pin])
            self.nets[(id(cones), current)] = self.encode(tree, values)
            stack.pop()
        return self.nets[key]

    def encode(self, tree, values):
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "one":
            return self.true
        if kind == "zero":
            return -self.true
        if kind == "not":
            return -self.encode(tree[1], values)
        left = self.encode(tree[1], values)
        right = self.encode(tree[2], values)
        out = self.variable()
        add = self.solver.add_clause
        if kind == "and":
            add([-out, left])
            add([-out, right])
            add([out, -left, -right])
        elif kind == "or":
            add([out, -left])
            add([out, -right])
            add([-out, left, right])
        else:
            add([-out, left, right])
            add([-out, -left, -right])
            add([out, -left, right])
            add([out, left, -right])
        return out

    def equal(self, old_cones, old_net, new_cones, new_net):
        a = self.literal(old_cones, old_net)
        b = self.literal(new_cones, new_net)
        if a == b:
            return True
        differ = self.variable()
        self.solver.add_clause([-differ, a, b])
        self.solver.add_clause([-differ, -a, -b])
        return not self.solver.solve(assumptions=[differ])


PARSED = {}


def parse_function(function):
    """A Liberty function as a tree of and, or, xor, not, pins and constants."""
    if function in PARSED:
        return PARSED[function]
    tokens = re.findall(r"\w+|[!*+^|&()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expression():
        tree = term()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, term())
        return tree

    def term():
        tree = factor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
                tree = ("and", tree, factor())
            elif peek() == "^":
                take()
                tree = ("xor", tree, factor())
            else:
                tree = ("and", tree, factor())
        return tree

    def factor():
        token = take()
        if token == "!":
            return ("not", factor())
        if token == "(":
            tree = expression()
            take()
            return tree
        if token == "1":
            return ("one",)
        if token == "0":
            return ("zero",)
        return ("pin", token)

    PARSED[function] = expression()
    return PARSED[function]


MASTERS_LOGIC = set()


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()


def endpoints(netlist):
    """Register inputs, output ports and macro inputs, each with the net that reaches it."""
    points = {}
    for name, (master, connections) in netlist.cells.items():
        if SEQUENTIAL.match(master):
            for pin, net in connections.items():
                if pin in CLOCK_PINS or pin in ("SE", "SI"):
                    continue
                if (name, pin) in netlist.loads.get(net, []):
                    points[("register", register_base(name), pin)] = net
        elif master not in MASTERS_LOGIC:
            for pin, net in connections.items():
                if (name, pin) in netlist.loads.get(net, []):
                    points[("macro", name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--plan", required=True, help="plan for the ECO stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    for master, pins in directions.items():
        if re.search(r"_ASAP7_75t_", master) and not SEQUENTIAL.match(master):
            MASTERS_LOGIC.add(master)

    released = Netlist(args.released, directions)
    patched = Netlist(args.patched, directions)
    routed = Netlist(args.routed, directions)
    masters = {master for netlist in (released, patched) for master, _ in netlist.cells.values()}
    functions = read_functions(args.liberty, masters & MASTERS_LOGIC)
    missing = sorted(masters & MASTERS_LOGIC - set(functions))
    if missing:
        raise SystemExit(f"no Liberty function for {missing}")
    old = Cones(released, functions, args.patterns)
    new = Cones(patched, functions, args.patterns)

    old_points = endpoints(released)
    new_points = endpoints(patched)
    prover = Prover(functions)
    changed = []
    for key, net in sorted(new_points.items()):
        if key not in old_points or old.hash(old_points[key]) != new.hash(net):
            changed.append(key)
        elif not prover.equal(old, old_points[key], new, net):
            changed.append(key)
    dropped = sorted(set(old_points) - set(new_points))
    if dropped:
        raise SystemExit(f"endpoints of the released netlist that the patch drops: {dropped[:10]}")

    # nets of the released netlist by cone, with their driver, for reuse
    reusable = collections.defaultdict(list)
    for net, (name, pin) in released.driver.items():
        master = released.cells[name][0]
        if master in MASTERS_LOGIC and not TIE.match(master):
            reusable[old.hash(net)].append((net, name, pin))

    routed_registers = {register_base(name): name for name, (master, _) in routed.cells.items() if SEQUENTIAL.match(master)}
    patched_registers = {register_base(name): name for name, (master, _) in patched.cells.items() if SEQUENTIAL.match(master)}

    cells = {}
    connections = []
    new_nets = {}
    reused = set()
    new_registers = []

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"{args.prefix}net_{len(new_nets)}"
        return "new", new_nets[net]

    def routed_net(inst, pin):
        if inst not in routed.cells:
            return None
        return routed.cells[inst][1].get(pin)

    def port_net(port):
        """An input port's net, or the net behind its input buffer when it has one."""
        loads = routed.loads.get(port, [])
        if len(loads) == 1:
            name, pin = loads[0]
            master, pins = routed.cells[name]
            if function_of(master) == "BUF":
                return pins["Y"]
        return port

    def register_instance(base):
        if base in routed_registers:
            return routed_registers[base]
        name = patched_registers[base]
        if name not in cells:
            master = patched.cells[name][0]
            cells[name] = re.sub(r"^DFF([HL])QNx(\d)", r"SDF\1x\2", master)
            new_registers.append(name)
            for pin, net in patched.cells[name][1].items():
                if pin in CLOCK_PINS or (name, pin) not in patched.loads.get(net, []):
                    continue
                connections.append((name, pin, build(net)))
        return name

    def build(net):
        """The routed or new net that carries the patched netlist's net."""
        leaf = new.leaf(net)
        if leaf is not None:
            kind = leaf[0]
            if kind == "port":
                return "old", port_net(net)
            if kind == "register":
                name = register_instance(leaf[1])
                if name in cells:
                    return new_net(net)
                found = routed_net(name, leaf[2])
                if found is None:
                    raise SystemExit(f"no routed net on {name}/{leaf[2]}")
                return "old", found
            if kind == "macro":
                found = routed_net(leaf[1], leaf[2])
                if found is None:
                    raise SystemExit(f"no routed net on {leaf[1]}/{leaf[2]}")
                return "old", found
            raise SystemExit(f"net {net} of the patched netlist has no driver")
        for old_net, name, pin in reusable.get(new.hash(net), []):
            found = routed_net(name, pin)
            if found is not None and prover.equal(old, old_net, new, net):
                reused.add((name, pin))
                return "old", found
        name, pin = patched.driver[net]
        cell = args.prefix + name
        if cell not in cells:
            master, pins = patched.cells[name]
            cells[cell] = master
            for input_pin, input_net in sorted(pins.items()):
                if (name, input_pin) in patched.loads.get(input_net, []):
                    connections.append((cell, input_pin, build(input_net)))
            for output_pin, output_net in sorted(pins.items()):
                if patched.driver.get(output_net) == (name, output_pin):
                    connections.append((cell, output_pin, new_net(output_net)))
        return new_net(net)

    moves = []
    ports = []
    for key in changed:
        net = new_points[key]
        if key[0] == "register":
            name = register_instance(key[1])
            if name in cells:
                continue
            moves.append((name, key[2], build(net)))
        elif key[0] == "macro":
            moves.append((key[1], key[2], build(net)))
        else:
            ports.append((key[1], build(net)))

    # new registers: the patched netlist's register output nets are new nets
    for name in new_registers:
        for pin, net in patched.cells[name][1].items():
            if patched.driver.get(net) == (name, pin):
                connections.append((name, pin, new_net(net)))

    # each new register is clocked and scan-enabled like a register of its own clock in its cone
    references = {}
    for name in new_registers:
        clock = patched.cells[name][1]["CLK"]
        reference = None
        for leaf_name in cone_registers(patched, name):
            if leaf_name == name or register_base(leaf_name) not in routed_registers:
                continue
            if patched.cells[leaf_name][1].get("CLK") == clock:
                reference = routed_registers[register_base(leaf_name)]
                break
        if reference is None:
            raise SystemExit(f"no register of the same clock near {name}")
        references[name] = reference

    with open(args.plan, "w") as handle:
        handle.write("# generated by flow/tas_eco1/plan.py from the released, patched and routed netlists\n")
        for cell, master in sorted(cells.items()):
            handle.write(f"cell {cell} {master}\n")
        for cell, pin, (kind, net) in connections:
            handle.write(f"connect {cell} {pin} {kind} {net}\n")
        for inst, pin, (kind, net) in moves:
            handle.write(f"move {inst} {pin} {kind} {net}\n")
        for port, (kind, net) in ports:
            handle.write(f"port {port} {kind} {net}\n")
        for name in new_registers:
            handle.write(f"register {name} {references[name]}\n")

    with open(args.report, "w") as handle:
        handle.write(f"changed endpoints: {len(changed)}\n")
        for key in changed:
            handle.write(f"  {' '.join(key[1:])}\n")
        handle.write(f"new cells: {len(cells)} ({len(new_registers)} registers)\n")
        by_function = collections.Counter(function_of(master) for master in cells.values())
        for function, count in sorted(by_function.items()):
            handle.write(f"  {function} {count}\n")
        handle.write(f"released nets reused: {len(reused)}\n")
        handle.write(f"registers moved to a new cone: {len(moves)}\n")
        handle.write(f"output ports with a new driver: {len(ports)}\n")
    print(open(args.report).read(), end="")


def cone_registers(netlist, name):
    """Registers of the cone of a register's inputs, nearest first."""
    found = []
    seen = set()
    queue = collections.deque()
    for pin, net in netlist.cells[name][1].items():
        if pin not in CLOCK_PINS and (name, pin) in netlist.loads.get(net, []):
            queue.append(net)
    while queue:
        net = queue.popleft()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        driver, _ = netlist.driver[net]
        master, pins = netlist.cells[driver]
        if SEQUENTIAL.match(master):
            found.append(driver)
            continue
        if master not in MASTERS_LOGIC:
            continue
        for pin, input_net in pins.items():
            if (driver, pin) in netlist.loads.get(input_net, []):
                queue.append(input_net)
    return found


if __name__ == "__main__":
    sys.exit(main())
