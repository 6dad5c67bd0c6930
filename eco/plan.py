#!/usr/bin/env python3
"""Derive the ECO's cells from the synthesis difference.

usage: plan.py OLD.v NEW.v PLAN.tcl REPORT.txt LIBERTY...

Both netlists come from the frozen synthesis script, OLD from the released RTL and NEW from the
patched copy. Every cone that ends at a register's D pin, an output port, a clock gate or a tile
input is simulated on random values of its leaves (register outputs, input ports, tile outputs),
keyed by name in both netlists. A cone whose values differ, or that only NEW has, is copied whole
from NEW into the plan. The signatures only choose what to copy; sign-off's equiv proves the result.
"""

import gzip
import random
import re
import sys

# four sets of random values: two even, one mostly low and one mostly high, so that wide decodes
# such as an address compare are reached
SET_BITS = 1 << 16
PATTERNS = 4 * SET_BITS
MASK = (1 << PATTERNS) - 1
SEED = 12

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")


# liberty functions of the cells the netlists use

def read_functions(paths, wanted):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", text)


def parse_function(text):
    """Liberty precedence, high to low: ' and !, ^, * & and juxtaposition, + |."""
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def or_expr():
        node = and_expr()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, and_expr())
        return node

    def and_expr():
        node = xor_expr()
        while peek() is not None and (peek() in ("*", "&") or peek() == "(" or peek() == "!"
                                      or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, xor_expr())
        return node

    def xor_expr():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        node = primary()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def primary():
        item = take()
        if item == "(":
            node = or_expr()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return node
        if item in ("0", "1"):
            return ("const", int(item))
        return ("pin", item)

    node = or_expr()
    if position != len(items):
        raise ValueError(f"unparsed function {text}")
    return node


def evaluate(node, values, mask=None):
    mask = MASK if mask is None else mask
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return mask ^ evaluate(node[1], values, mask)
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# structural netlists as yosys writes them

class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        self.cells = []
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits = [f"{name}[{index}]" for index in range(low, high + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, connection in re.findall(r"\.([A-Za-z0-9_]+)\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin] = self.expand(connection)
            self.cells.append((master, name.rstrip(), pins))

    # bits of a connection, least significant first
    @staticmethod
    def expand(connection):
        connection = connection.strip()
        if connection.startswith("{"):
            connection = connection[1:-1]
        parts = re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+(?::\d+)?\])?|\d+'[bh][0-9a-fA-Fx]+", connection)
        bits = []
        for part in parts:
            match = re.match(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+):(\d+)\]$", part)
            if match:
                name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{index}]" for index in range(high, low + step, step))
            else:
                bits.append(part)
        return list(reversed(bits))


def net_key(net):
    return net.rstrip()


class Model:
    """Drivers, leaves and endpoints of one netlist, each keyed by a name that both netlists share."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.driver = {}
        self.leaf = {}
        self.endpoints = {}
        self.registers = {}
        for master, name, pins in netlist.cells:
            if master == "mrs_tile":
                for pin, nets in pins.items():
                    for index, net in enumerate(nets):
                        key = f"tile {name}/{pin}[{index}]"
                        if self.is_tile_output(pin):
                            self.leaf[net_key(net)] = key
                        elif pin != "clk_core":
                            self.endpoints[key] = net_key(net)
            elif SEQUENTIAL.match(master):
                if master.startswith("ICG"):
                    self.leaf[net_key(pins["GCLK"][0])] = f"gate {name}"
                    self.endpoints[f"gate {name}/ENA"] = net_key(pins["ENA"][0])
                    self.endpoints[f"gate {name}/SE"] = net_key(pins["SE"][0])
                else:
                    self.leaf[net_key(pins["QN"][0])] = f"register {name}"
                    self.endpoints[f"register {name}"] = net_key(pins["D"][0])
                    self.registers[name] = (master, net_key(pins["CLK"][0]))
            else:
                outputs = functions.get(master)
                if outputs is None:
                    raise ValueError(f"no liberty function for {master}")
                for pin, function in outputs.items():
                    if pin in pins:
                        self.driver[net_key(pins[pin][0])] = (master, name, pins, pin, function)
        for port in netlist.inputs:
            self.leaf[port] = f"port {port}"
        for port in netlist.outputs:
            self.endpoints[f"output {port}"] = port

    # a tile drives its south return and every north pin but the return
    @staticmethod
    def is_tile_output(pin):
        return pin.startswith("s_ret") or pin.startswith("n_") and not pin.startswith("n_ret")

    def values(self, leaf_values):
        cache = {}
        parsed = {}

        def value(net):
            if net in cache:
                return cache[net]
            if re.match(r"\d+'[bh]", net):
                result = MASK if int(net.split("'")[1][1:], 16 if "'h" in net else 2) else 0
            elif net in self.leaf:
                result = leaf_values[self.leaf[net]]
            elif net in self.driver:
                master, name, pins, pin, function = self.driver[net]
                tree = parsed.setdefault(function, parse_function(function))
                inputs = {}
                for input_pin, nets in pins.items():
                    if input_pin != pin:
                        inputs[input_pin] = value(net_key(nets[0]))
                result = evaluate(tree, inputs)
            else:
                raise ValueError(f"net {net} has no driver")
            cache[net] = result
            return result

        sys.setrecursionlimit(100000)
        endpoints = {key: value(net) for key, net in self.endpoints.items()}
        for net in self.driver:
            value(net)
        return endpoints, cache


# largest number of leaves over which two cones are compared in full before a released net is reused
EXACT_LEAVES = 22


def support(model, net, found=None, seen=None):
    found = set() if found is None else found
    seen = set() if seen is None else seen
    stack = [net]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in model.leaf:
            found.add(model.leaf[net])
        elif net in model.driver:
            master, name, pins, pin, function = model.driver[net]
            stack.extend(net_key(nets[0]) for input_pin, nets in pins.items() if input_pin != pin)
    return found


def cone_value(model, net, leaf_values, mask):
    cache = {}
    parsed = {}

    def value(net):
        if net not in cache:
            if net in model.leaf:
                cache[net] = leaf_values[model.leaf[net]]
            else:
                master, name, pins, pin, function = model.driver[net]
                tree = parsed.setdefault(function, parse_function(function))
                inputs = {input_pin: value(net_key(nets[0])) for input_pin, nets in pins.items() if input_pin != pin}
                cache[net] = evaluate(tree, inputs, mask)
        return cache[net]

    return value(net)


def equal_in_full(old_model, old_net, new_model, new_net):
    """Both cones over every value of their leaves, where they have few enough."""
    leaves = sorted(support(old_model, old_net) | support(new_model, new_net))
    if len(leaves) > EXACT_LEAVES:
        return False
    width = 1 << len(leaves)
    mask = (1 << width) - 1
    leaf_values = {}
    for index, leaf in enumerate(leaves):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, width, 2 << index):
            pattern |= block << start
        leaf_values[leaf] = pattern
    return cone_value(old_model, old_net, leaf_values, mask) == cone_value(new_model, new_net, leaf_values, mask)


def random_value(generator):
    value = 0
    for index in range(4):
        parts = [generator.getrandbits(SET_BITS) for _ in range(3)]
        if index == 2:
            part = parts[0] & parts[1] & parts[2]
        elif index == 3:
            part = parts[0] | parts[1] | parts[2]
        else:
            part = parts[0]
        value |= part << (index * SET_BITS)
    return value


def main():
    old_path, new_path, plan_path, report_path = sys.argv[1:5]
    liberty = sys.argv[5:]
    old = Netlist(old_path)
    new = Netlist(new_path)
    wanted = {master for master, _, _ in old.cells + new.cells}
    functions = read_functions(liberty, wanted)
    old_model = Model(old, functions)
    new_model = Model(new, functions)

    # one random value a leaf, shared by name
    generator = random.Random(SEED)
    leaves = sorted(set(old_model.leaf.values()) | set(new_model.leaf.values()))
    leaf_values = {leaf: random_value(generator) for leaf in leaves}
    old_values, old_nets = old_model.values(leaf_values)
    new_values, new_nets = new_model.values(leaf_values)

    # a logic net of the released design that computes the same values is reused, not copied
    released = {}
    ports = set(old.inputs) | set(old.outputs)
    for net, value in sorted(old_nets.items()):
        if net in ports or net not in old_model.driver or value in (0, MASK):
            continue
        if not old_model.driver[net][0].startswith("BUF"):
            released.setdefault(value, net)

    gone = sorted(set(old_values) - set(new_values))
    if gone:
        raise SystemExit(f"plan: endpoints of the released netlist missing from the patched one: {gone[:10]}")
    added = sorted(set(new_values) - set(old_values))
    changed = sorted(key for key in old_values if old_values[key] != new_values[key])
    targets = added + changed

    # the cones of the targets, copied whole from the patched netlist
    cone_cells = {}
    leaf_nets = {}
    buffered = {}
    rejected = []
    stack = [new_model.endpoints[key] for key in targets]
    new_registers = [key.split(" ", 1)[1] for key in added if key.startswith("register ")]
    for name in new_registers:
        master, clock = new_model.registers[name]
        cone_cells[name] = ("register", master, {"CLK": clock})
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        leaf = new_model.leaf.get(net)
        if leaf is not None:
            kind, name = leaf.split(" ", 1)
            if kind == "register" and name in new_registers:
                continue
            leaf_nets[net] = leaf
            continue
        if re.match(r"\d+'[bh]", net):
            raise SystemExit(f"plan: constant {net} in a copied cone")
        # equal values on the random patterns only propose a released net; it is taken when the two cones are
        # equal over every value of their leaves
        if new_nets[net] in released and equal_in_full(old_model, released[new_nets[net]], new_model, net):
            leaf_nets[net] = f"net {released[new_nets[net]]}"
            continue
        if new_nets[net] in released:
            rejected.append((net, released[new_nets[net]]))
        master, name, pins, pin, function = new_model.driver[net]
        if master.startswith("BUF"):
            stack.append(net_key(pins["A"][0]))
            buffered[net] = net_key(pins["A"][0])
            continue
        cone_cells[name] = ("logic", master, {pin: net_key(nets[0]) for pin, nets in pins.items()})
        for input_pin, nets in pins.items():
            if input_pin != pin:
                stack.append(net_key(nets[0]))

    # register cells carry their D and QN nets too
    for name in new_registers:
        for master, cell_name, pins in new.cells:
            if cell_name == name:
                cone_cells[name] = ("register", master, {pin: net_key(nets[0]) for pin, nets in pins.items()})

    # buffers are left out of the copy, so their loads take the buffer's input
    def resolve(net):
        while net in buffered:
            net = buffered[net]
        return net

    for name, (kind, master, pins) in cone_cells.items():
        cone_cells[name] = (kind, master, {pin: net if pin == "CLK" else resolve(net) for pin, net in pins.items()})

    clocks = {}
    for name in new_registers:
        clock = cone_cells[name][2]["CLK"]
        if clock not in ("clk_core", "pclk"):
            raise SystemExit(f"plan: new register {name} is clocked by {clock}, not a clock port")
        clocks[name] = clock

    with open(plan_path, "w") as plan:
        plan.write("# generated by eco/plan.py from the two synthesized netlists\n")
        plan.write(f"set plan_old {{{old_path}}}\nset plan_new {{{new_path}}}\n")
        plan.write("set plan_leaves {\n")
        for net, leaf in sorted(leaf_nets.items()):
            kind, name = leaf.split(" ", 1)
            plan.write(f"  {{{net}}} {{{kind} {{{name}}}}}\n")
        plan.write("}\nset plan_cells {\n")
        for name, (kind, master, pins) in sorted(cone_cells.items()):
            pin_list = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            plan.write(f"  {{{name}}} {kind} {master} {{{pin_list}}}\n")
        plan.write("}\nset plan_targets {\n")
        for key in targets:
            kind, name = key.split(" ", 1)
            plan.write(f"  {{{kind} {{{name}}}}} {{{resolve(new_model.endpoints[key])}}}\n")
        plan.write("}\n")

    logic = sum(1 for kind, _, _ in cone_cells.values() if kind == "logic")
    reused = sum(1 for leaf in leaf_nets.values() if leaf.startswith("net "))
    with open(report_path, "w") as report:
        report.write(f"released netlist {old_path}: {len(old.cells)} cells\n")
        report.write(f"patched netlist {new_path}: {len(new.cells)} cells\n")
        report.write(f"cones compared: {len(old_values)} released, {len(new_values)} patched, {PATTERNS} random patterns\n")
        report.write(f"new endpoints: {len(added)}\nchanged endpoints: {len(changed)}\n")
        for key in changed:
            report.write(f"  changed {key}\n")
        report.write(f"new registers: {len(new_registers)} "
                     f"({sum(1 for c in clocks.values() if c == 'clk_core')} clk_core, "
                     f"{sum(1 for c in clocks.values() if c == 'pclk')} pclk)\n")
        report.write(f"copied logic cells: {logic}, buffers of the patched netlist left out: {len(buffered)}\n")
        report.write(f"logic nets of the released design reused: {reused}, each equal over every value of its leaves\n")
        report.write(f"released nets proposed by the random values and not equal in full: {len(rejected)}\n")
        for net, old_net in rejected:
            report.write(f"  not reused {old_net} for {net}\n")
        report.write(f"cells to add: {len(cone_cells)}\n")
        report.write(f"cells added at most, with buffers the layout needs: {len(cone_cells) * 3 // 2}\n")
        report.write(f"nets routed at most, about one new net a new cell and at most one released net a new cell, "
                     f"whose pins change or whose wires cross it: {2 * len(cone_cells)}\n")
        report.write(f"leaf nets of the released design: {len(leaf_nets)}\n")
    print(open(report_path).read(), end="")


if __name__ == "__main__":
    main()
