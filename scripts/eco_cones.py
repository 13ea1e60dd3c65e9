#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import random
import re
import sys
from collections import Counter

import defread

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
STATEMENT_SKIP = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)(?:\s*\[\d+\])?"

# Patterns per net. The leaves draw them at four densities, so that wide AND
# and OR terms are exercised too.
SEGMENT = 1024
WIDTH = 4 * SEGMENT
MASK = (1 << WIDTH) - 1
# A net is matched to a layout net by its patterns only where both values
# occur often enough, because a rare or constant pattern may stand for
# several functions.
RARE = 24


class EcoError(Exception):
    pass


# CELL FUNCTIONS

def read_functions(paths):
    """Output pin functions of every cell, as Python expressions over the pins."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1), cell)
    if not functions:
        raise EcoError("no cell function read from the libraries")
    return functions


def compile_function(text, cell):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]|\S", text)
    words = []
    for token in tokens:
        if token in ("!", "*", "+", "^", "(", ")"):
            words.append({"!": "~", "*": "&", "+": "|", "^": "^", "(": "(", ")": ")"}[token])
        elif token == "0":
            words.append("0")
        elif token == "1":
            words.append("MASK")
        elif re.match(r"[A-Za-z_]\w*$", token):
            words.append(f"p['{token}']")
        else:
            raise EcoError(f"{cell}: unread function '{text}'")
    pins = sorted(set(t for t in tokens if re.match(r"[A-Za-z_]\w*$", t)))
    return pins, compile(f"({' '.join(words)}) & MASK", cell, "eval")


def function_of(functions, master, pin):
    rvt = KIT_SUFFIX.sub("_ASAP7_75t_R", master)
    for name in (master, rvt):
        if name in functions and pin in functions[name]:
            return functions[name][pin]
    raise EcoError(f"no function of {master}/{pin} in the libraries")


# NETLISTS

def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


class Netlist:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.cells = {}           # instance -> master
        self.pins = {}            # instance -> {pin: net}
        self.driver = {}          # net -> (instance, pin); ("", port) for an input
        self.inputs = set()
        self.outputs = []
        self.aliases = {}         # output port -> net, where the layout writes an assign
        self.escaped = set()
        self.widths = {}
        self._read()

    def _bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for item in re.findall(IDENTIFIER, expression[1:-1]):
                bits.extend(self._bits(item))
            return bits
        if re.match(r"\d+'", expression):
            raise EcoError(f"{self.path}: constant {expression} on a pin")
        name = plain(expression)
        if expression.startswith("\\"):
            self.escaped.add(name)
            return [name]
        if "[" not in name and name in self.widths:
            high, low = self.widths[name]
            return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
        return [name]

    def _read(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\bendmodule\b", ";", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split()[0]
            if first in ("input", "output", "wire", "inout"):
                declaration = re.match(r"^\w+\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                for name in (plain(n) for n in declaration.group(4).split(",") if n.strip()):
                    bits = [name]
                    if declaration.group(1):
                        high, low = int(declaration.group(2)), int(declaration.group(3))
                        self.widths[name] = (high, low)
                        bits = [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
                    if first == "input":
                        for bit in bits:
                            self.inputs.add(bit)
                            self.driver[bit] = ("", bit)
                    elif first == "output":
                        self.outputs.extend(bits)
                continue
            if first in STATEMENT_SKIP:
                continue
            if first == "assign":
                alias = re.match(r"^assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")$", statement)
                if alias is None:
                    raise EcoError(f"{self.path}: unparsed statement: {statement[:80]}")
                self.aliases[plain(alias.group(1))] = plain(alias.group(2))
                continue
            match = re.match(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
            if match is None:
                raise EcoError(f"{self.path}: unparsed statement: {statement[:80]}")
            master, instance, body = match.groups()
            if master not in self.lef.macros:
                raise EcoError(f"{self.path}: no LEF for {master}")
            instance = plain(instance)
            if match.group(2).startswith("\\"):
                self.escaped.add(instance)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
                bits = self._bits(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            self.add_cell(instance, master, pins)

    def add_cell(self, instance, master, pins):
        self.cells[instance] = master
        self.pins[instance] = {}
        for pin, net in pins.items():
            self.connect(instance, pin, net)

    def connect(self, instance, pin, net):
        old = self.pins[instance].get(pin)
        if old is not None and self.driver.get(old) == (instance, pin):
            del self.driver[old]
        self.pins[instance][pin] = net
        if self.direction(self.cells[instance], pin) == "OUTPUT":
            if net in self.driver and self.driver[net] != (instance, pin):
                raise EcoError(f"{self.path}: net {net} has several drivers")
            self.driver[net] = (instance, pin)

    def remove(self, instance):
        for pin, net in self.pins[instance].items():
            if self.driver.get(net) == (instance, pin):
                del self.driver[net]
        del self.cells[instance]
        del self.pins[instance]

    def direction(self, master, pin):
        pins = self.lef.macros[master]["pins"]
        entry = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
        if entry is None:
            raise EcoError(f"{self.path}: {master} has no pin {pin}")
        return entry["direction"]

    def kind(self, instance):
        master = self.cells[instance]
        if REGISTER.match(master):
            return "register"
        if CLOCK_GATE.match(master):
            return "clock_gate"
        if self.lef.macros[master]["class"].startswith("BLOCK"):
            return "macro"
        return "gate"

    def input_pins(self, instance):
        master = self.cells[instance]
        return sorted(p for p in self.pins[instance] if self.direction(master, p) == "INPUT")

    def port_net(self, port):
        return self.aliases.get(port, port)

    def name(self, name):
        """Name as the layout database keeps it: escaped identifiers have
        their brackets escaped, bits of a bus keep them bare."""
        if name in self.escaped:
            return name.replace("[", "\\[").replace("]", "\\]")
        return name


# SIMULATION
# Every netlist sees the same patterns on its ports and on the outputs of
# its registers, macros and clock gates, which keep their names.

def leaf_pattern(seed, key, held):
    if key in held:
        return MASK if held[key] else 0
    draw = random.Random(f"{seed}/{key}")
    pattern = 0
    for density in (1, 1, 3, -3):
        bits = draw.getrandbits(SEGMENT)
        for _ in range(abs(density) - 1):
            more = draw.getrandbits(SEGMENT)
            bits = bits & more if density > 0 else bits | more
        pattern = (pattern << SEGMENT) | bits
    return pattern


def simulate(netlist, functions, seed, held):
    values = {}

    def leaf(net):
        instance, pin = netlist.driver[net]
        if instance == "":
            return leaf_pattern(seed, pin, held)
        if netlist.kind(instance) == "register":
            return leaf_pattern(seed, instance, held)
        return leaf_pattern(seed, f"{instance}/{pin}", held)

    for start in list(netlist.driver) + [n for pins in netlist.pins.values() for n in pins.values()]:
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net not in netlist.driver:
                raise EcoError(f"{netlist.path}: net {net} has no driver")
            instance, pin = netlist.driver[net]
            if instance == "" or netlist.kind(instance) != "gate":
                values[net] = leaf(net)
                stack.pop()
                continue
            pins, code = function_of(functions, netlist.cells[instance], pin)
            inputs = {p: netlist.pins[instance].get(p) for p in pins}
            missing = [p for p, n in inputs.items() if n is None]
            if missing:
                raise EcoError(f"{netlist.path}: {instance} has no net on {', '.join(missing)}")
            pending = [n for n in inputs.values() if n not in values]
            if pending:
                if len(stack) > 100000:
                    raise EcoError(f"{netlist.path}: combinational loop near {net}")
                stack.extend(pending)
                continue
            values[net] = eval(code, {"MASK": MASK}, {"p": {p: values[n] for p, n in inputs.items()}})
            stack.pop()
    return values


def endpoints(netlist, skipped_ports):
    """Net on every input of a register, clock gate and macro, and on every
    output port, by (instance, pin) and ("", port)."""
    points = {}
    for instance in netlist.cells:
        if netlist.kind(instance) == "gate":
            continue
        for pin in netlist.input_pins(instance):
            points[(instance, pin)] = netlist.pins[instance][pin]
    for port in netlist.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in skipped_ports):
            points[("", port)] = netlist.port_net(port)
    return points


# PATCH

class Patch:
    def __init__(self, eco, layout, eco_values, layout_values):
        self.eco = eco
        self.layout = layout
        self.eco_values = eco_values
        self.by_pattern = {}
        for net in sorted(layout_values):
            pattern = layout_values[net]
            if not RARE <= bin(pattern).count("1") <= WIDTH - RARE:
                continue
            if net not in layout.driver:
                continue
            instance, _ = layout.driver[net]
            # a net straight from its logic beats a buffered copy of it
            rank = 1 if instance and BUFFER.match(layout.cells[instance]) else 0
            best = self.by_pattern.get(pattern)
            if best is None or rank < best[0]:
                self.by_pattern[pattern] = (rank, net)
        self.built = {}
        self.lines = []
        self.added = Counter()
        self.reused = set()

    def new_name(self, name):
        return "eco_" + re.sub(r"\W", "_", name)

    def net(self, eco_net):
        """Layout net that carries an ECO net's function, with the cells that
        make it where the layout has none."""
        if eco_net in self.built:
            return self.built[eco_net]
        if eco_net not in self.eco.driver:
            raise EcoError(f"ECO net {eco_net} has no driver")
        instance, pin = self.eco.driver[eco_net]
        found = self.by_pattern.get(self.eco_values[eco_net])
        if found is not None:
            self.reused.add(found[1])
            self.built[eco_net] = self.layout.name(found[1])
            return self.built[eco_net]
        if instance == "":
            self.built[eco_net] = self.layout.name(self.layout.port_net(pin))
            return self.built[eco_net]
        kind = self.eco.kind(instance)
        if kind == "register" and instance in self.layout.cells:
            self.built[eco_net] = self.layout.name(self.layout.pins[instance][pin])
            return self.built[eco_net]
        if kind == "register":
            self.built[eco_net] = self.new_name(eco_net)
            return self.built[eco_net]
        if kind != "gate":
            raise EcoError(f"ECO net {eco_net} comes from {kind} {instance}, which the layout lacks")
        master = self.eco.cells[instance]
        if BUFFER.match(master):
            self.built[eco_net] = self.net(self.eco.pins[instance]["A"])
            return self.built[eco_net]
        cell = self.new_name(instance)
        name = self.new_name(eco_net)
        self.built[eco_net] = name
        self.lines.append(f"cell {cell} {master}")
        self.lines.append(f"net {name}")
        self.lines.append(f"connect {cell} {pin} {name}")
        self.added[master] += 1
        for input_pin in self.eco.input_pins(instance):
            self.lines.append(f"connect {cell} {input_pin} {self.net(self.eco.pins[instance][input_pin])}")
        return name


def clock_root(netlist, net):
    """The clock gate or port behind a clock net, through buffers."""
    for _ in range(64):
        if net not in netlist.driver:
            return None
        instance, pin = netlist.driver[net]
        if instance == "":
            return f"port {pin}"
        if netlist.kind(instance) == "clock_gate":
            return f"gate {netlist.name(instance)}"
        if not BUFFER.match(netlist.cells[instance]):
            return None
        net = netlist.pins[instance]["A"]
    return None


def apply_edits(layout, lines):
    """The edit list applied to the layout netlist, for the check below.
    Names come back to the netlist's form."""
    def unescape(name):
        return name.replace("\\[", "[").replace("\\]", "]")

    for line in lines:
        words = line.split()
        if words[0] == "cell":
            layout.add_cell(unescape(words[1]), words[2], {})
        elif words[0] == "flop":
            # the layout stage hangs the flop on a leaf of this root's tree
            root = unescape(words[4])
            clock = layout.pins[root]["GCLK"] if words[3] == "gate" else layout.port_net(root)
            layout.add_cell(unescape(words[1]), words[2], {"CLK": clock})
        elif words[0] == "connect":
            layout.connect(unescape(words[1]), words[2], unescape(words[3]))
        elif words[0] == "port":
            layout.aliases[words[1]] = unescape(words[2])
        elif words[0] == "remove":
            layout.remove(unescape(words[1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base revision")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--layout", required=True, help="netlist of the routed base layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="libraries that give the cell functions")
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in the comparison")
    parser.add_argument("--skip-ports", nargs="*", default=[], help="output ports left out of the comparison")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="edit list")
    args = parser.parse_args()

    try:
        held = {}
        for item in args.hold:
            port, value = item.split("=")
            held[port] = int(value)
        lef = defread.Lef(args.lef)
        functions = read_functions(args.lib)
        base = Netlist(args.base, lef)
        eco = Netlist(args.eco, lef)
        layout = Netlist(args.layout, lef)

        # CHANGED REGISTERS
        # An endpoint has changed where its patterns differ between the two
        # synthesized netlists. Synthesis restructures logic far from the
        # change, so structure alone is no guide.
        base_values = simulate(base, functions, args.seed, held)
        eco_values = simulate(eco, functions, args.seed, held)
        layout_values = simulate(layout, functions, args.seed, held)
        base_points = endpoints(base, args.skip_ports)
        eco_points = endpoints(eco, args.skip_ports)
        changed = [point for point, net in sorted(eco_points.items())
                   if point not in base_points or eco_values[net] != base_values[base_points[point]]]
        new_registers = sorted(i for i in eco.cells if eco.kind(i) == "register" and i not in base.cells)
        removed_registers = sorted(i for i in base.cells if base.kind(i) == "register" and i not in eco.cells)
        for netlist, other, verb in ((eco, base, "is new"), (base, eco, "is gone")):
            for instance in netlist.cells:
                if netlist.kind(instance) in ("clock_gate", "macro") and instance not in other.cells:
                    raise EcoError(f"{instance} {verb}: the clock tree and macros are frozen")

        # The layout must agree with the base wherever the ECO changes nothing.
        layout_points = endpoints(layout, args.skip_ports)
        for point, net in base_points.items():
            if point in changed or point not in layout_points:
                continue
            if layout_values[layout_points[point]] != base_values[net]:
                raise EcoError(f"the layout differs from the base netlist at {point[0] or 'port'} {point[1]}")

        # CONES
        patch = Patch(eco, layout, eco_values, layout_values)
        heads = []
        for instance in new_registers:
            root = clock_root(eco, eco.pins[instance]["CLK"])
            if root is None:
                raise EcoError(f"no clock gate or port behind the clock of {instance}")
            heads.append(f"flop {eco.name(instance)} {eco.cells[instance]} {root}")
            output = eco.pins[instance]["QN"]
            heads.append(f"net {patch.net(output)}")
            heads.append(f"connect {eco.name(instance)} QN {patch.net(output)}")
        registers = set()
        for instance, pin in changed:
            if instance == "":
                patch.lines.append(f"port {pin} {patch.net(eco_points[(instance, pin)])}")
                continue
            if pin == "CLK" and instance not in new_registers:
                raise EcoError(f"the clock of {instance} changed: the clock tree is frozen")
            if pin == "CLK":
                continue
            if eco.kind(instance) == "register":
                registers.add(instance)
            patch.lines.append(f"connect {eco.name(instance)} {pin} {patch.net(eco_points[(instance, pin)])}")
        for instance in removed_registers:
            patch.lines.append(f"remove {base.name(instance)}")
        edits = heads + patch.lines

        # CHECK
        # The patched layout netlist, simulated on fresh patterns, must match
        # the ECO netlist at every endpoint.
        apply_edits(layout, edits)
        seed = args.seed + 1
        eco_values = simulate(eco, functions, seed, held)
        layout_values = simulate(layout, functions, seed, held)
        layout_points = endpoints(layout, args.skip_ports)
        wrong = [point for point, net in sorted(eco_points.items())
                 if point not in layout_points or layout_values[layout_points[point]] != eco_values[net]]
        if wrong:
            raise EcoError(f"the patched layout differs from the ECO netlist at {len(wrong)} endpoints, "
                           f"such as {wrong[0][0] or 'port'} {wrong[0][1]}")
    except (OSError, EcoError, KeyError, ValueError) as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write("\n".join(edits) + "\n")

    print(f"endpoints whose logic changed: {len(changed)}")
    for instance, pin in changed:
        print(f"  {instance or 'port'} {pin}")
    print(f"registers with new next-state logic: {len(registers)}, new: {len(new_registers)}, "
          f"removed: {len(removed_registers)}")
    for instance in new_registers:
        print(f"  new {instance} ({eco.cells[instance]})")
    for instance in removed_registers:
        print(f"  removed {instance}")
    print(f"cells to add: {sum(patch.added.values())} gates and {len(new_registers)} registers, "
          f"{len(patch.reused)} layout nets reused")
    for master, count in sorted(patch.added.items()):
        print(f"  {master:28} {count}")
    print(f"patched layout matches the ECO netlist at all {len(eco_points)} endpoints "
          f"over {WIDTH} patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
