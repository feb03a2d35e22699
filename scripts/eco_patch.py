#!/usr/bin/env python3
# Run from the project's root: python3 scripts/eco_patch.py --lib CELLS.lib --macro-lib MACRO.lib
#   --old RELEASE_SYNTH.v --layout RELEASE_LAYOUT.v --new PATCHED_SYNTH.v --out DIR
# DIR gets patch.tcl, which flow/eco/patch.tcl applies, and patch.rpt.

import argparse
import random
import re
import sys
from collections import defaultdict

# Each leaf gets words of several biases, so that wide ANDs and ORs, which
# plain random words almost never sensitize, are exercised too.
BIASES = (1, 1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6)
SEGMENT = 2048
WIDTH = SEGMENT * len(BIASES)
MASK = (1 << WIDTH) - 1


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clocks = set()
        self.sequential = False
        self.leaf_only = False

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(pin.split("[")[0]))


def read_liberty(path, cells):
    group_start = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    stack = []
    cell = None
    pin = None
    with open(path) as source:
        for line in source:
            match = group_start.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, Cell(name))
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = name
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
            else:
                match = attribute.match(line)
                if match and cell is not None:
                    key, value = match.group(1), match.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell.sequential = True
                    elif pin is not None and len(stack) == 3:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                        elif key == "clock" and value == "true":
                            cell.clocks.add(pin)
            for _ in range(line.count("}")):
                if stack:
                    kind = stack.pop()
                    if kind in ("pin", "bus"):
                        pin = None
                    elif kind == "cell":
                        cell = None
    return cells


def compile_function(text):
    """Liberty boolean expression to a Python lambda over a dict of ints."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            right = parse_xor()
            left = "(%s | %s)" % (left, right)
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            right = parse_and()
            left = "(%s ^ %s)" % (left, right)
        return left

    def parse_and():
        left = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            right = parse_unary()
            left = "(%s & %s)" % (left, right)
        return left

    def parse_unary():
        token = take()
        if token == "!":
            value = "(~%s & M)" % parse_unary()
        elif token == "(":
            value = parse_or()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = "v[%r]" % token
        while peek() == "'":
            take()
            value = "(~%s & M)" % value
        return value

    expression = parse_or()
    return eval("lambda v: %s" % expression, {"M": MASK})


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\[\d+(?::\d+)?\])|([(){},;.=:])")


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.order = []
        self.aliases = []
        self.read(path)

    def read(self, path):
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, number, index, mark = match.groups()
            if escaped is not None:
                tokens.append(("name", escaped))
            elif word is not None:
                tokens.append(("word", word))
            elif number is not None:
                tokens.append(("number", number))
            elif index is not None:
                tokens.append(("index", index))
            else:
                tokens.append(("mark", mark))
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            kind, value = tokens[self.position]
            if kind == "word" and value == "module":
                self.skip_to(";")
            elif kind == "word" and value in ("input", "output", "wire", "inout"):
                self.declaration(value)
            elif kind == "word" and value == "assign":
                self.position += 1
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                self.aliases.extend(zip(left, right))
            elif kind == "word" and value == "endmodule":
                self.position += 1
            else:
                self.instance()

    def skip_to(self, mark):
        while self.tokens[self.position] != ("mark", mark):
            self.position += 1
        self.position += 1

    def expect(self, mark):
        if self.tokens[self.position] != ("mark", mark):
            raise ValueError("expected %s at token %d: %r" % (mark, self.position, self.tokens[self.position:self.position + 5]))
        self.position += 1

    def declaration(self, kind):
        self.position += 1
        low = high = None
        if self.tokens[self.position][0] == "index":
            bounds = self.tokens[self.position][1][1:-1].split(":")
            high, low = int(bounds[0]), int(bounds[-1])
            self.position += 1
        while True:
            name = self.tokens[self.position][1]
            self.position += 1
            if kind in ("input", "output"):
                if high is None:
                    bits = [name]
                else:
                    step = -1 if high >= low else 1
                    bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
            if self.tokens[self.position] == ("mark", ","):
                self.position += 1
                continue
            self.expect(";")
            return

    def expression(self):
        """A net, bit, constant or concatenation, as a list of bits, most significant first."""
        kind, value = self.tokens[self.position]
        if (kind, value) == ("mark", "{"):
            self.position += 1
            bits = []
            while True:
                bits.extend(self.expression())
                if self.tokens[self.position] == ("mark", ","):
                    self.position += 1
                    continue
                self.expect("}")
                return bits
        self.position += 1
        if kind == "number":
            match = re.match(r"(\d+)'[bB]([01xXzZ_]+)", value)
            if not match:
                raise ValueError("constant %s" % value)
            digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")
            return ["1'b" + digit.lower() for digit in digits]
        if self.tokens[self.position][0] == "index" and kind == "word":
            index = self.tokens[self.position][1]
            self.position += 1
            return [value + index]
        return [value]

    def instance(self):
        master = self.tokens[self.position][1]
        name = self.tokens[self.position + 1][1]
        self.position += 2
        self.expect("(")
        pins = {}
        while self.tokens[self.position] != ("mark", ")"):
            self.expect(".")
            pin = self.tokens[self.position][1]
            self.position += 1
            self.expect("(")
            if self.tokens[self.position] == ("mark", ")"):
                bits = []
            else:
                bits = self.expression()
            self.expect(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            if self.tokens[self.position] == ("mark", ","):
                self.position += 1
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)
        self.order.append(name)


def register_name(instance):
    """Registers keep their RTL name. Synthesis appends the kind of flop after a $."""
    return instance.split("$")[0]


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for left, right in netlist.aliases:
            self.alias[left] = right
        self.driver = {}
        self.registers = {}
        self.boxes = set()
        for port in netlist.inputs:
            self.driver[port] = ("port", port, None)
        for name in netlist.order:
            master, pins = netlist.instances[name]
            cell = cells.get(master)
            if cell is None:
                raise ValueError("cell %s of %s is in no library" % (master, name))
            if cell.leaf_only:
                self.boxes.add(name)
                for pin, net in pins.items():
                    if cell.direction(pin) == "output":
                        self.set_driver(net, ("box", name, pin))
                continue
            if cell.sequential:
                register = register_name(name)
                if register in self.registers:
                    raise ValueError("two registers named %s" % register)
                self.registers[register] = name
            for pin, net in pins.items():
                if cell.direction(pin) == "output":
                    self.set_driver(net, ("cell", name, pin))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def set_driver(self, net, driver):
        net = self.resolve(net)
        if net in self.driver:
            raise ValueError("net %s has two drivers" % net)
        self.driver[net] = driver

    def leaf(self, net):
        """The leaf that a net comes from, or None for a combinational gate."""
        net = self.resolve(net)
        if net.startswith("1'b"):
            return ("const", net[3:])
        driver = self.driver.get(net)
        if driver is None:
            return ("undriven", net)
        kind, name, pin = driver
        if kind == "port":
            return ("port", name)
        if kind == "box":
            return ("box", name, pin)
        cell = self.cells[self.netlist.instances[name][0]]
        if cell.sequential:
            return ("reg", register_name(name), pin)
        return None

    def endpoints(self):
        """Register inputs other than clocks, black-box inputs and output ports."""
        found = {}
        for name in self.netlist.order:
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            for pin, net in pins.items():
                if cell.leaf_only:
                    if cell.direction(pin) == "input":
                        found[("box", name, pin)] = net
                elif cell.sequential and cell.direction(pin) == "input" and pin not in cell.clocks:
                    found[("reg", register_name(name), pin)] = net
        for port in self.netlist.outputs:
            found[("port", port)] = port
        return found

    def clock_root(self, register):
        """The clock of a register, traced back through buffers and inverters."""
        master, pins = self.netlist.instances[self.registers[register]]
        cell = self.cells[master]
        clock_pins = sorted(cell.clocks)
        net = pins[clock_pins[0]]
        while True:
            leaf = self.leaf(net)
            if leaf is not None:
                return leaf
            kind, name, pin = self.driver[self.resolve(net)]
            gate_master, gate_pins = self.netlist.instances[name]
            inputs = [p for p in gate_pins if self.cells[gate_master].direction(p) == "input"]
            if len(inputs) != 1:
                return ("gate", name, pin)
            net = gate_pins[inputs[0]]

    # SIMULATION
    def simulate(self, stimulus):
        values = {}

        def value(net):
            net = self.resolve(net)
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                leaf = self.leaf(current)
                if leaf is not None:
                    values[current] = stimulus(leaf)
                    stack.pop()
                    continue
                kind, name, pin = self.driver[current]
                master, pins = self.netlist.instances[name]
                cell = self.cells[master]
                missing = []
                arguments = {}
                for input_pin, input_net in pins.items():
                    if cell.direction(input_pin) != "input":
                        continue
                    input_net = self.resolve(input_net)
                    if input_net in values:
                        arguments[input_pin] = values[input_net]
                    else:
                        missing.append(input_net)
                if missing:
                    stack.extend(missing)
                    if len(stack) > 100000:
                        raise ValueError("combinational loop at %s" % name)
                    continue
                values[current] = cell.compiled[pin](arguments)
                stack.pop()
            return values[net]

        return value

    def cone(self, net, cells, stop=lambda net: False):
        """Gates of the fan-in cone of a net, up to its leaves or a stop net, in order from the leaves."""
        net = self.resolve(net)
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if self.leaf(current) is not None or stop(current):
                continue
            name = self.driver[current][1]
            if expanded:
                if name not in cells:
                    cells[name] = True
                continue
            if name in cells:
                continue
            stack.append((current, True))
            master, pins = self.netlist.instances[name]
            for pin, input_net in pins.items():
                if self.cells[master].direction(pin) == "input":
                    stack.append((self.resolve(input_net), False))
        return cells

    def support(self, net):
        """The leaves that a net depends on structurally."""
        if not hasattr(self, "supports"):
            self.supports = {}
        net = self.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.supports[current] = frozenset() if leaf[0] == "const" else frozenset([leaf[:2]])
                stack.pop()
                continue
            master, pins = self.netlist.instances[self.driver[current][1]]
            inputs = [self.resolve(input_net) for pin, input_net in pins.items()
                      if self.cells[master].direction(pin) == "input"]
            missing = [input_net for input_net in inputs if input_net not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[input_net] for input_net in inputs))
            stack.pop()
        return self.supports[net]

    def nets(self):
        return list(self.driver)


def stimulus(leaf):
    """The same random word for a leaf in both netlists. Q_N is the complement of Q."""
    if leaf[0] == "const":
        return MASK if leaf[1] == "1" else 0
    if leaf[0] == "reg" and leaf[2] == "Q_N":
        return ~stimulus(("reg", leaf[1], "Q")) & MASK
    generator = random.Random(repr(leaf))
    word = 0
    segment_mask = (1 << SEGMENT) - 1
    for index, bias in enumerate(BIASES):
        part = generator.getrandbits(SEGMENT)
        for _ in range(abs(bias) - 1):
            other = generator.getrandbits(SEGMENT)
            part = part & other if bias > 0 else part | other
        word |= (part & segment_mask) << (index * SEGMENT)
    return word


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--old", required=True, help="release synthesis netlist")
    parser.add_argument("--layout", required=True, help="netlist of the release layout")
    parser.add_argument("--new", required=True, help="synthesis netlist of the patched RTL")
    parser.add_argument("--ignore-port", action="append", default=[], help="output ports that layout rewires")
    parser.add_argument("--out", required=True)
    parser.add_argument("--prefix", default="eco")
    arguments = parser.parse_args()

    cells = {}
    for path in arguments.lib:
        read_liberty(path, cells)
    macros = {}
    for path in arguments.macro_lib:
        read_liberty(path, macros)
    for cell in macros.values():
        cell.leaf_only = True
        cells[cell.name] = cell
    for cell in cells.values():
        if cell.leaf_only:
            continue
        cell.compiled = {pin: compile_function(text) for pin, text in cell.functions.items()
                         if cell.directions.get(pin) == "output" and not cell.sequential}

    old = Design(Netlist(arguments.old), cells)
    layout = Design(Netlist(arguments.layout), cells)
    new = Design(Netlist(arguments.new), cells)

    # CHECKS OF THE INPUTS
    boxes_changed = sorted(old.boxes ^ new.boxes)
    if boxes_changed:
        sys.exit("eco_patch: macros or partitions differ: %s" % " ".join(boxes_changed))
    if sorted(old.netlist.inputs) != sorted(new.netlist.inputs) or sorted(old.netlist.outputs) != sorted(new.netlist.outputs):
        sys.exit("eco_patch: the ports differ")
    if set(old.registers) != set(layout.registers):
        missing = sorted(set(old.registers) ^ set(layout.registers))
        sys.exit("eco_patch: the layout and its synthesis netlist hold different registers: %s" % " ".join(missing[:10]))
    clocks_changed = [register for register in sorted(set(old.registers) & set(new.registers))
                      if old.clock_root(register) != new.clock_root(register)]
    if clocks_changed:
        sys.exit("eco_patch: registers change clock: %s" % " ".join(clocks_changed))

    # ENDPOINTS
    # An endpoint has changed where the patched netlist computes another
    # function of the leaves, or reads other leaves, than the release
    # synthesis netlist. Both netlists come from the same script, so gates
    # that only synthesis moved show up as equal functions.
    def ignored(key):
        return key[0] == "port" and any(re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), key[1])
                                        for pattern in arguments.ignore_port)

    old_endpoints = {key: net for key, net in old.endpoints().items() if not ignored(key)}
    new_endpoints = {key: net for key, net in new.endpoints().items() if not ignored(key)}
    layout_endpoints = layout.endpoints()
    old_value = old.simulate(stimulus)
    new_value = new.simulate(stimulus)
    layout_value = layout.simulate(stimulus)
    changed = []
    for key in sorted(new_endpoints, key=repr):
        if key not in old_endpoints:
            continue
        if (old_value(old_endpoints[key]) != new_value(new_endpoints[key])
                or old.support(old_endpoints[key]) != new.support(new_endpoints[key])):
            changed.append(key)
    unequal = [key for key in old_endpoints if key in layout_endpoints
               and old_value(old_endpoints[key]) != layout_value(layout_endpoints[key])]
    if unequal:
        sys.exit("eco_patch: the layout differs from its synthesis netlist at %s" % " ".join(" ".join(key[1:]) for key in unequal[:10]))
    added = sorted(set(new.registers) - set(old.registers))
    removed = sorted(set(old.registers) - set(new.registers))

    # EXISTING NETS
    # A net of the patched netlist whose function a net of the layout already
    # computes is taken from the layout. The cone copy stops there. Nets of
    # delay cells and buffers are used only where no gate computes the same.
    existing = {}
    for net in layout.nets():
        leaf = layout.leaf(net)
        if leaf is not None and leaf[0] in ("const", "undriven"):
            continue
        driver = layout.driver[net]
        rank = 0
        if driver[0] == "cell":
            master = layout.netlist.instances[driver[1]][0]
            if re.match(r"sg13g2_(buf|dlygate)", master):
                rank = 2 if "dlygate" in master else 1
        signature = (layout_value(net), layout.support(net))
        if signature not in existing or rank < existing[signature][0]:
            existing[signature] = (rank, net)

    def signature(net):
        return (new_value(net), new.support(net))

    def reusable(net):
        return signature(net) in existing

    # NEW CONES
    targets = [(key, new_endpoints[key]) for key in changed]
    for register in added:
        master, pins = new.netlist.instances[new.registers[register]]
        for pin in sorted(pins):
            if cells[master].direction(pin) == "input" and pin not in cells[master].clocks:
                targets.append((("reg", register, pin), pins[pin]))
    cone_cells = {}
    cone_size = {}
    for key, net in targets:
        before = len(cone_cells)
        whole = new.cone(net, {})
        new.cone(net, cone_cells, reusable)
        cone_size[key] = (len(whole), len(cone_cells) - before)
    patch_size = len({name for key, net in targets for name in new.cone(net, {})})

    # Registers go by their instance name in the layout, which is the
    # release netlist's for the registers that both netlists hold.
    def register_instance(register):
        if register in layout.registers:
            return layout.registers[register]
        return new.registers[register]

    net_names = {}

    def net_reference(net):
        net = new.resolve(net)
        leaf = new.leaf(net)
        if leaf is not None and leaf[0] == "reg":
            return "{reg %s %s}" % (tcl_word(register_instance(leaf[1])), leaf[2])
        if leaf is not None and leaf[0] == "const":
            return "{const %s}" % leaf[1]
        if leaf is not None and leaf[0] == "undriven":
            sys.exit("eco_patch: %s is not driven in the new netlist" % leaf[1])
        if reusable(net):
            return "{net %s}" % tcl_word(existing[signature(net)][1])
        if leaf is not None:
            sys.exit("eco_patch: the layout has no net of %s" % " ".join(leaf[1:]))
        if net not in net_names:
            net_names[net] = "%s_net_%d" % (arguments.prefix, len(net_names) + 1)
        return tcl_word(net_names[net])

    lines = []
    lines.append("set eco_cells {")
    for index, name in enumerate(cone_cells, start=1):
        master, pins = new.netlist.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            direction = cells[master].direction(pin)
            if direction in ("input", "output"):
                connections.append("%s %s" % (pin, net_reference(net)))
        lines.append("  {%s_cell_%d %s {%s}}" % (arguments.prefix, index, master, " ".join(connections)))
    lines.append("}")

    lines.append("set eco_registers {")
    for register in added:
        instance = new.registers[register]
        master, pins = new.netlist.instances[instance]
        connections = []
        for pin, net in sorted(pins.items()):
            direction = cells[master].direction(pin)
            if pin in cells[master].clocks or direction not in ("input", "output"):
                continue
            connections.append("%s %s" % (pin, net_reference(net)))
        root = new.clock_root(register)
        if root[0] == "port":
            clock = "{port %s}" % tcl_word(root[1])
        elif root[0] == "reg":
            clock = "{reg %s %s}" % (tcl_word(register_instance(root[1])), root[2])
        else:
            sys.exit("eco_patch: unsupported clock source %r of %s" % (root, register))
        lines.append("  {%s %s %s {%s}}" % (tcl_word(instance), master, clock, " ".join(connections)))
    lines.append("}")

    lines.append("set eco_endpoints {")
    for key in changed:
        reference = net_reference(new_endpoints[key])
        if key[0] == "reg":
            lines.append("  {inst %s %s %s}" % (tcl_word(layout.registers[key[1]]), key[2], reference))
        elif key[0] == "box":
            lines.append("  {inst %s %s %s}" % (tcl_word(key[1]), tcl_word(key[2]), reference))
        else:
            lines.append("  {port %s %s}" % (tcl_word(key[1]), reference))
    lines.append("}")

    lines.append("set eco_removed_registers {")
    for register in removed:
        lines.append("  %s" % tcl_word(layout.registers[register]))
    lines.append("}")

    with open(arguments.out + "/patch.tcl", "w") as patch:
        patch.write("\n".join(lines) + "\n")

    # REPORT
    cone_masters = defaultdict(int)
    for name in cone_cells:
        cone_masters[new.netlist.instances[name][0]] += 1
    with open(arguments.out + "/patch.rpt", "w") as report:
        report.write("endpoints compared %d, changed %d\n" % (len(set(old_endpoints) & set(new_endpoints)), len(changed)))
        report.write("registers added %d, removed %d\n" % (len(added), len(removed)))
        report.write("synthesized cells of the changed cones %d, registers added %d\n" % (patch_size, len(added)))
        report.write("gates copied %d, the rest is taken from the layout\n" % len(cone_cells))
        report.write("\n%-48s %8s %8s\n" % ("endpoint", "cone", "copied"))
        for key, net in targets:
            report.write("%-48s %8d %8d\n" % (" ".join(key[1:]), cone_size[key][0], cone_size[key][1]))
        report.write("\nregisters added\n")
        for register in added:
            report.write("  %s %s clock %s\n" % (register, new.netlist.instances[new.registers[register]][0],
                                                   " ".join(new.clock_root(register)[1:])))
        report.write("\nregisters removed\n")
        for register in removed:
            report.write("  %s\n" % register)
        report.write("\ngates copied\n")
        for master in sorted(cone_masters):
            report.write("  %-24s %d\n" % (master, cone_masters[master]))
    print("eco_patch: %d endpoints changed, %d registers added, %d removed, %d of %d cone gates copied"
          % (len(changed), len(added), len(removed), len(cone_cells), patch_size))


if __name__ == "__main__":
    main()
