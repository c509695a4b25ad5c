#!/usr/bin/env python3
"""Netlist patch of a functional ECO, written as Tcl for the ECO stage.

Registers keep their names from synthesis to layout, while gates and nets do not.
Every net of the patched synthesis and of the frozen layout gets a structural
signature, built from registers, ports and constants through the gates, with buffers
left out, cell sizes ignored and like inputs sorted. A register pin whose signature
differs between the two is changed, and its new fan-in cone is copied into the layout
down to the nets that the layout already has. Gates of the layout that then drive
nothing are removed.
"""
import argparse
import fnmatch
import hashlib
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

TRANSPARENT = {"buf", "clkbuf", "bufbuf", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
               "clkdlybuf4s50", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
               "dlymetal6s4s", "dlymetal6s6s", "bufinv"}
INVERTERS = {"inv", "clkinv", "clkinvlp"}
ORDERED_FAMILIES = ("mux", "dlx", "dlr", "ebuf", "einv", "ha", "fa", "fah")
PHYSICAL = re.compile(r"^sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode|fill_)")
CLOCK_PINS = {"CLK", "CLK_N", "GATE_N"}


class NetlistError(Exception):
    pass


def family(master):
    name = master.split("__", 1)[-1]
    return re.sub(r"_[0-9]+$", "", name)


def read_liberty(path):
    """Pin directions of each cell, and whether it holds state."""
    cells = {}
    current = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                current = {"outputs": set(), "inputs": set(), "state": False, "functions": {}}
                cells[match.group(1)] = current
                pin = None
                continue
            if current is None:
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*\"?(input|output|inout)\"?", line)
            if match and pin is not None:
                (current["outputs"] if match.group(1) == "output" else current["inputs"]).add(pin)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and pin is not None:
                current["functions"][pin] = parse_function(match.group(1))
                continue
            if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                current["state"] = True
    if not cells:
        raise NetlistError("no cells in the library %s" % path)
    return cells


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bhdo][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
    for match in pattern.finditer(text):
        escaped, plain, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped, True)
        elif plain is not None:
            yield ("id", plain, False)
        elif constant is not None:
            yield ("const", constant, False)
        elif number is not None:
            yield ("num", number, False)
        else:
            yield ("sym", symbol, False)


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = {}
        self.escaped = set()
        self.ports = {}
        self.buses = {}
        self.parse(Path(path).read_text(), cells)
        self.connect(cells)

    def parse(self, text, cells):
        stream = list(tokens(text))
        position = 0
        modules = 0

        def expect(kind, value=None):
            nonlocal position
            token = stream[position]
            if token[0] != kind or (value is not None and token[1] != value):
                raise NetlistError("%s: expected %s, found %s" % (self.path, value or kind, token[1]))
            position += 1
            return token

        while position < len(stream):
            token = stream[position]
            if token[:2] == ("id", "module"):
                modules += 1
                while stream[position][:2] != ("sym", ";"):
                    position += 1
                position += 1
            elif token[:2] == ("id", "endmodule"):
                position += 1
            elif token[0] == "id" and token[1] in ("input", "output", "inout", "wire"):
                kind = token[1]
                position += 1
                width = None
                if stream[position][:2] == ("sym", "["):
                    high = int(stream[position + 1][1])
                    low = int(stream[position + 3][1])
                    width = (high, low)
                    position += 5
                while True:
                    name_token = expect("id")
                    name = name_token[1]
                    if width:
                        self.buses[name] = width
                    if kind != "wire":
                        bits = ["%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)] if width else [name]
                        for bit in bits:
                            self.ports[bit] = kind
                    if name_token[2]:
                        self.escaped.add(name)
                    if stream[position][:2] == ("sym", ","):
                        position += 1
                        continue
                    expect("sym", ";")
                    break
            elif token[:2] == ("id", "assign"):
                raise NetlistError("%s: assign statements are not expected" % self.path)
            elif token[0] == "id":
                master = token[1]
                if master not in cells and PHYSICAL.match(master):
                    cells[master] = {"outputs": set(), "inputs": set(), "state": False, "functions": {}}
                if master not in cells:
                    raise NetlistError("%s: unknown cell %s" % (self.path, master))
                position += 1
                name_token = expect("id")
                name = name_token[1]
                expect("sym", "(")
                pins = {}
                while stream[position][:2] != ("sym", ")"):
                    expect("sym", ".")
                    pin = expect("id")[1]
                    expect("sym", "(")
                    net = None
                    if stream[position][:2] != ("sym", ")"):
                        net = self.reference(stream, position)
                        position = net[1]
                        net = net[0]
                    expect("sym", ")")
                    if net is not None:
                        pins[pin] = net
                    if stream[position][:2] == ("sym", ","):
                        position += 1
                expect("sym", ")")
                expect("sym", ";")
                self.instances[name] = (master, pins)
                if name_token[2]:
                    self.escaped.add(name)
            else:
                raise NetlistError("%s: unexpected %s" % (self.path, token[1]))
        if modules != 1:
            raise NetlistError("%s: %d modules, one expected" % (self.path, modules))

    def reference(self, stream, position):
        token = stream[position]
        if token[0] == "const":
            value = token[1].split("'")[1][1:].replace("_", "")
            if value not in ("0", "1"):
                raise NetlistError("%s: constant %s" % (self.path, token[1]))
            return ("1'b" + value, position + 1)
        if token[0] != "id":
            raise NetlistError("%s: unexpected %s in a connection" % (self.path, token[1]))
        name = token[1]
        if token[2]:
            self.escaped.add(name)
        position += 1
        if stream[position][:2] == ("sym", "["):
            bit = int(stream[position + 1][1])
            if stream[position + 2][:2] != ("sym", "]"):
                raise NetlistError("%s: part select on %s" % (self.path, name))
            name = "%s[%d]" % (name, bit)
            position += 3
        return (name, position)

    def connect(self, cells):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = cells[master]
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    if net in self.driver:
                        raise NetlistError("%s: net %s has two drivers" % (self.path, net))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("<port>", port)


def parse_function(text):
    """A Liberty function as a callable over bit-parallel integers."""
    items = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&|+*^()']", text)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def expression():
        node = term()
        while peek() in ("|", "+", "^"):
            operator = take()
            right = term()
            node = ("or" if operator != "^" else "xor", node, right)
        return node

    def term():
        node = factor()
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, factor())
        return node

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise NetlistError("function %r: unbalanced" % text)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is None or not re.match(r"[A-Za-z_]", token):
            raise NetlistError("function %r: unexpected %r" % (text, token))
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = expression()
    if position != len(items):
        raise NetlistError("function %r: trailing %r" % (text, items[position:]))

    def evaluate(node, values, mask):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return ~evaluate(node[1], values, mask) & mask
        left = evaluate(node[1], values, mask)
        right = evaluate(node[2], values, mask)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values, mask: evaluate(tree, values, mask)


def variable(index, size):
    """Truth table of variable index over size variables."""
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    width = 1 << size
    value = 0
    for start in range(0, width, 2 * block):
        value |= pattern << start
    return value


class Classes:
    """Equivalence classes of nets, shared between netlists.

    A net's class is its exact function over its support, where the support is made of
    registers, ports and classes already found, as long as the support has at most
    LIMIT members; a net with a larger support gets a structural class from its cell and
    its inputs' classes. A buffer or an inverter adds nothing but polarity.
    """
    LIMIT = 12

    def __init__(self, cells):
        self.cells = cells

    def classify(self, netlist):
        classes = {}
        tables = {}
        order = self.topological(netlist)
        for net in order:
            classes[net], tables[net] = self.compute(netlist, net, classes, tables)
        return classes

    def topological(self, netlist):
        order = []
        state = {}
        for root in sorted(set(netlist.driver) | set(netlist.loads)):
            if root in state:
                continue
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise NetlistError("%s: combinational loop through %s" % (netlist.path, net))
                state[net] = 1
                stack.append((net, True))
                for child in self.inputs(netlist, net):
                    if state.get(child) != 2:
                        stack.append((child, False))
        return order

    def inputs(self, netlist, net):
        if net.startswith("1'b") or net not in netlist.driver:
            return []
        instance, pin = netlist.driver[net]
        if instance == "<port>":
            return []
        master, pins = netlist.instances[instance]
        cell = self.cells[master]
        if cell["state"] or family(master) == "conb":
            return []
        return [pins[p] for p in sorted(cell["inputs"]) if p in pins]

    def compute(self, netlist, net, classes, tables):
        if net.startswith("1'b"):
            return "const" + net[-1], None
        if net not in netlist.driver:
            return "undriven:%s:%s" % (netlist.path, net), None
        instance, pin = netlist.driver[net]
        if instance == "<port>":
            return "port:" + pin, None
        master, pins = netlist.instances[instance]
        cell = self.cells[master]
        if cell["state"]:
            return "state:%s:%s" % (instance, pin), None
        if family(master) == "conb":
            return ("const1" if pin == "HI" else "const0"), None
        names = sorted(p for p in cell["inputs"] if p in pins)
        missing = sorted(p for p in cell["inputs"] if p not in pins)
        if missing:
            raise NetlistError("%s: %s has open inputs %s" % (netlist.path, instance, missing))

        # the support through inputs of small support, else the inputs themselves
        support = set()
        for p in names:
            child = pins[p]
            if tables.get(child) is not None:
                support.update(tables[child])
            else:
                support.add(self.literal(classes[child]))
        expanded = len(support) <= self.LIMIT
        if not expanded:
            support = set(self.literal(classes[pins[p]]) for p in names)
        support = sorted(support)
        size = len(support)
        mask = (1 << (1 << size)) - 1
        index = {name: i for i, name in enumerate(support)}
        memo = {}

        def evaluate(item, top):
            if not top:
                if item in memo:
                    return memo[item]
                if not expanded or tables.get(item) is None:
                    name = classes[item]
                    base = self.literal(name)
                    table = variable(index[base], size)
                    memo[item] = table if base == name else ~table & mask
                    return memo[item]
            driver_instance, driver_pin = netlist.driver[item]
            driver_master, driver_pins = netlist.instances[driver_instance]
            driver_cell = self.cells[driver_master]
            function = driver_cell["functions"].get(driver_pin)
            if function is None:
                raise NetlistError("%s: no function for %s/%s" % (netlist.path, driver_master, driver_pin))
            values = {}
            for input_pin in driver_cell["inputs"]:
                values[input_pin] = evaluate(driver_pins[input_pin], False)
            table = function(values, mask)
            if not top:
                memo[item] = table
            return table

        table = evaluate(net, True)

        # constants, single literals and their complements keep the literal's class
        if table == 0:
            return "const0", None
        if table == mask:
            return "const1", None
        for name in support:
            single = variable(index[name], size)
            if table == single:
                return name, None
            if table == ~single & mask:
                return "~" + name, None
        key = "f:" + hashlib.sha1(("%s|%x" % (",".join(support), table)).encode()).hexdigest()
        return key, (support if expanded else None)

    @staticmethod
    def literal(name):
        return name[1:] if name.startswith("~") else name


def simulate(netlist, cells, order, width, seed):
    """Bit-parallel values of every net, from random values of registers and ports.

    Each leaf's value comes from its name alone, so both netlists see the same inputs.
    Half the patterns are dense and half sparse (one in sixteen), since the cancel
    logic acts on rare events.
    """
    mask = (1 << width) - 1
    values = {}

    def leaf(name):
        digest = hashlib.sha256(("%d:%s" % (seed, name)).encode()).digest()
        generator = random.Random(digest)
        dense = generator.getrandbits(width // 2)
        sparse = (1 << width // 2) - 1
        for step in range(4):
            sparse &= generator.getrandbits(width // 2)
        return dense | sparse << (width // 2)

    for net in order:
        if net.startswith("1'b"):
            values[net] = mask if net.endswith("1") else 0
            continue
        driver = netlist.driver.get(net)
        if driver is None:
            values[net] = 0
            continue
        instance, pin = driver
        if instance == "<port>":
            values[net] = leaf("port:" + pin)
            continue
        master, pins = netlist.instances[instance]
        cell = cells[master]
        if cell["state"]:
            values[net] = leaf("state:%s:%s" % (instance, pin))
            continue
        if family(master) == "conb":
            values[net] = mask if pin == "HI" else 0
            continue
        inputs = {p: values[pins[p]] for p in cell["inputs"]}
        values[net] = cell["functions"][pin](inputs, mask)
    return values


def odb_name(netlist, name):
    """The database's name of an instance or net, from the netlist's name."""
    if name in netlist.escaped:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise NetlistError("name %r can't be written" % text)
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--layout", required=True, help="netlist of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--synthesis", required=True, help="synthesis of the frozen RTL")
    parser.add_argument("--output", required=True, help="Tcl patch for the ECO stage")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--show", type=int, default=20, help="changed register pins to print")
    parser.add_argument("--joins", action="append", default=[],
                        help="pattern of kept nets of the patched design that equal a register input of the layout")
    parser.add_argument("--inserted", action="append", default=[],
                        help="pattern of ports that the layout adds or rewires (scan), left out of the comparison")
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        layout = Netlist(arguments.layout, cells)
        patched = Netlist(arguments.patched, cells)
        synthesis = Netlist(arguments.synthesis, cells)
    except (OSError, NetlistError, IndexError, ValueError) as error:
        sys.exit("eco patch: %s" % error)

    try:
        classes = Classes(cells)
        layout_class = classes.classify(layout)
        patched_class = classes.classify(patched)
        synthesis_class = classes.classify(synthesis)
    except NetlistError as error:
        sys.exit("eco patch: %s" % error)

    def is_state(netlist, instance):
        return cells[netlist.instances[instance][0]]["state"]

    # nets of the layout by signature: the net at the driver itself, not behind a buffer
    known = {}
    for net in sorted(layout.driver):
        instance, pin = layout.driver[net]
        if instance != "<port>":
            master = layout.instances[instance][0]
            if family(master) in TRANSPARENT:
                continue
        known.setdefault(layout_class.get(net), net)
    for net in sorted(layout.loads):
        if net.startswith("1'b"):
            known.setdefault("const" + net[-1], net)

    # Nets of the frozen synthesis whose gate the layout still has, by the same name and
    # kind of cell. Repair sizes, buffers and swaps like pins, and gives rebuilt logic
    # new names, so such a gate's output keeps its function there. The equivalence
    # check of the ECO's netlist with the patched RTL proves the result.
    for net in sorted(synthesis.driver):
        instance, pin = synthesis.driver[net]
        if instance == "<port>" or instance not in layout.instances:
            continue
        master = synthesis.instances[instance][0]
        layout_master, layout_pins = layout.instances[instance]
        if family(layout_master) != family(master) or pin not in layout_pins:
            continue
        if cells[master]["state"] and pin != "Q":
            continue
        known.setdefault(synthesis_class[net], layout_pins[pin])

    # A kept net of the patched design that holds the frozen logic's result for a
    # register joins that register's input net in the layout: among the registers that
    # it feeds through gates alone, the one input of the layout whose simulated values
    # it shares. The equivalence check of the ECO's netlist proves the join.
    joined = {}
    confined = set()
    if arguments.joins:
        width = 65536
        layout_values = simulate(layout, cells, classes.topological(layout), width, 1)
        patched_values = simulate(patched, cells, classes.topological(patched), width, 1)
        unmatched = 0
        for net in sorted(patched_values):
            if not any(fnmatch.fnmatchcase(net, pattern) for pattern in arguments.joins):
                continue
            fed = set()
            seen = {net}
            frontier = [net]
            while frontier:
                current = frontier.pop()
                for instance, pin in patched.loads.get(current, ()):
                    master, pins = patched.instances[instance]
                    if cells[master]["state"]:
                        if pin == "D":
                            fed.add(instance)
                        continue
                    for output in cells[master]["outputs"]:
                        if output in pins and pins[output] not in seen:
                            seen.add(pins[output])
                            frontier.append(pins[output])
            confined.update(fed)
            candidates = set()
            for instance in fed:
                if instance in layout.instances and "D" in layout.instances[instance][1]:
                    candidate = layout.instances[instance][1]["D"]
                    if layout_values[candidate] == patched_values[net]:
                        candidates.add(candidate)
            if len(set(layout_class[candidate] for candidate in candidates)) == 1:
                joined[net] = min(candidates, key=lambda candidate: (
                    family(layout.instances[layout.driver[candidate][0]][0]) in TRANSPARENT
                    if layout.driver.get(candidate, ("<port>",))[0] != "<port>" else False, candidate))
            else:
                unmatched += 1
        print("eco patch: %d kept nets join register inputs of the layout, %d do not" % (len(joined), unmatched))

    # changed register pins, new and removed registers
    changed = []
    added = []
    for instance in sorted(patched.instances):
        if not is_state(patched, instance):
            continue
        master, pins = patched.instances[instance]
        if instance not in layout.instances:
            added.append(instance)
            continue
        if not is_state(layout, instance):
            sys.exit("eco patch: %s is a register only in the patched design" % instance)
        # With joins, the change lies between the joined nets and the registers that they
        # feed, and every other register keeps its logic.
        if arguments.joins and instance not in confined:
            continue
        layout_pins = layout.instances[instance][1]
        synthesis_pins = synthesis.instances[instance][1] if instance in synthesis.instances else None
        for pin in sorted(pins):
            if pin in CLOCK_PINS or pin in cells[master]["outputs"]:
                continue
            new = patched_class.get(pins[pin])
            if new == (layout_class.get(layout_pins[pin]) if pin in layout_pins else "open"):
                continue
            if synthesis_pins is not None and new == synthesis_class.get(synthesis_pins.get(pin, ""), "open"):
                continue
            changed.append((instance, pin))
    removed = [name for name in sorted(layout.instances)
               if is_state(layout, name) and name not in patched.instances]
    if removed:
        sys.exit("eco patch: registers removed by the change are not supported: %s" % ", ".join(removed[:10]))
    for port, kind in sorted(patched.ports.items()):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        if kind == "output" and port in layout.ports and patched_class.get(port) != layout_class.get(port):
            sys.exit("eco patch: the cone of output %s changed, which the patch does not support" % port)

    # new cones, built down to nets the layout has
    lines = []
    created = {}
    new_cells = defaultdict(int)
    counter = [0]

    def build(net):
        if net.startswith("1'b"):
            return ("const", net[-1])
        if net in joined:
            return ("net", odb_name(layout, joined[net]))
        signature = patched_class.get(net)
        if signature in known:
            return ("net", odb_name(layout, known[signature]))
        if signature in created:
            return created[signature]
        instance, pin = patched.driver.get(net, (None, None))
        if instance is None:
            sys.exit("eco patch: net %s of the patched design has no driver" % net)
        if instance == "<port>":
            result = ("port", pin)
            created[signature] = result
            return result
        if is_state(patched, instance) and instance in args_register_net:
            result = ("net", args_register_net[instance])
            created[signature] = result
            return result
        if is_state(patched, instance):
            # a register of the layout whose output had no load before the change
            counter[0] += 1
            output = "%snet_%d" % (arguments.prefix, counter[0])
            lines.append("eco_net %s" % output)
            lines.append("eco_connect %s %s {net %s}" % (tcl_word(odb_name(layout, instance)), pin, output))
            result = ("net", output)
            created[signature] = result
            return result
        master, pins = patched.instances[instance]
        connections = []
        for input_pin in sorted(pins):
            if input_pin in cells[master]["inputs"]:
                connections.append((input_pin, build(pins[input_pin])))
        counter[0] += 1
        name = "%s%d" % (arguments.prefix, counter[0])
        output = "%snet_%d" % (arguments.prefix, counter[0])
        lines.append("eco_net %s" % output)
        terms = " ".join("%s %s" % (p, reference(r)) for p, r in connections)
        lines.append("eco_cell %s %s {%s %s %s}" % (name, master, terms, pin, reference(("net", output))))
        new_cells[family(master)] += 1
        result = ("net", output)
        created[signature] = result
        return result

    def reference(item):
        kind, value = item
        return "{%s %s}" % (kind, value)

    # new registers: their Q nets first, so that cones may reach them
    args_register_net = {}
    for instance in added:
        master, pins = patched.instances[instance]
        for pin in sorted(pins):
            if pin in cells[master]["outputs"]:
                args_register_net[instance] = "%sq_%d" % (arguments.prefix, len(args_register_net) + 1)
                lines.append("eco_net %s" % args_register_net[instance])

    for instance in added:
        master, pins = patched.instances[instance]
        terms = []
        clock_signature = None
        for pin in sorted(pins):
            if pin in cells[master]["outputs"]:
                terms.append("%s {net %s}" % (pin, args_register_net[instance]))
            elif pin in CLOCK_PINS:
                clock_signature = patched_class.get(pins[pin])
            else:
                terms.append("%s %s" % (pin, reference(build(pins[pin]))))
        # the register nearest by name with the same clock lends its clock net and
        # takes the new register behind it in its scan chain
        following = {}
        for name, (layout_master, layout_pins) in layout.instances.items():
            if "SCD" in layout_pins:
                source = layout_class.get(layout_pins["SCD"], "")
                if source.startswith("state:") and source.endswith(":Q"):
                    following[source[len("state:"):-len(":Q")]] = name
        candidates = []
        for name in layout.instances:
            if not is_state(layout, name) or name in patched.instances and not is_state(patched, name):
                continue
            clock = layout.instances[name][1].get("CLK")
            if clock is None or "SCD" not in layout.instances[name][1] or name not in following:
                continue
            if layout_class.get(clock) != clock_signature:
                continue
            common = 0
            while common < min(len(name), len(instance)) and name[common] == instance[common]:
                common += 1
            candidates.append((-common, name))
        if not candidates:
            sys.exit("eco patch: no register with the clock of %s" % instance)
        sibling = min(candidates)[1]
        lines.append("eco_register %s %s {%s} %s %s" % (
            tcl_word(odb_name(patched, instance)), master, " ".join(terms), tcl_word(odb_name(layout, sibling)),
            tcl_word(odb_name(layout, following[sibling]))))
        new_cells[family(master)] += 1

    unchanged = []
    for instance, pin in changed:
        master, pins = patched.instances[instance]
        source = build(pins[pin])
        if source == ("net", odb_name(layout, layout.instances[instance][1].get(pin, ""))):
            unchanged.append((instance, pin))
            continue
        lines.append("eco_connect %s %s %s" % (tcl_word(odb_name(layout, instance)), pin, reference(source)))
    changed = [item for item in changed if item not in unchanged]

    # gates of the layout that drive nothing once the changed pins are moved
    used_by_new = set()
    for line in lines:
        for name in re.findall(r"\{net ([^{}\s]+)\}", line):
            used_by_new.add(name)
    loads = {net: list(terms) for net, terms in layout.loads.items()}
    queue = []
    for instance, pin in changed:
        net = layout.instances[instance][1].get(pin)
        if net is not None:
            loads[net] = [term for term in loads[net] if term != (instance, pin)]
            driver = layout.driver.get(net)
            if driver is not None and driver[0] != "<port>":
                queue.append(driver[0])
    dead = set()
    queue = sorted(set(queue))
    while queue:
        following = []
        for instance in queue:
            if instance in dead:
                continue
            master, pins = layout.instances[instance]
            cell = cells[master]
            if cell["state"] or PHYSICAL.match(master) or not cell["outputs"]:
                continue
            outputs = [pins[p] for p in cell["outputs"] if p in pins]
            alive = False
            for net in outputs:
                if net in layout.ports or odb_name(layout, net) in used_by_new:
                    alive = True
                if any(term[0] not in dead and not PHYSICAL.match(layout.instances[term[0]][0])
                       for term in loads.get(net, [])):
                    alive = True
            if alive:
                continue
            dead.add(instance)
            for p in cell["inputs"]:
                driver = layout.driver.get(pins.get(p))
                if driver is not None and driver[0] != "<port>":
                    following.append(driver[0])
        queue = sorted(set(following))
    # diodes and other physical loads on the dead nets go with them
    dead_nets = set()
    for instance in dead:
        master, pins = layout.instances[instance]
        for p in cells[master]["outputs"]:
            if p in pins:
                dead_nets.add(pins[p])
    for net in dead_nets:
        for term in loads.get(net, []):
            if PHYSICAL.match(layout.instances[term[0]][0]):
                dead.add(term[0])
    removed_cells = defaultdict(int)
    for instance in sorted(dead):
        lines.append("eco_remove %s" % tcl_word(odb_name(layout, instance)))
        removed_cells[family(layout.instances[instance][0])] += 1

    with open(arguments.output, "w") as handle:
        handle.write("# generated by scripts/eco_patch.py from %s and %s\n" % (arguments.layout, arguments.patched))
        handle.write("\n".join(lines) + "\n")

    print("eco patch: %d register pins changed, %d registers added, %d cells added, %d cells removed" % (
        len(changed), len(added), sum(new_cells.values()), len(dead)))
    print("  added:   " + ", ".join("%s %d" % item for item in sorted(new_cells.items(), key=lambda i: -i[1])))
    print("  removed: " + ", ".join("%s %d" % item for item in sorted(removed_cells.items(), key=lambda i: -i[1])))
    for instance, pin in changed[:arguments.show]:
        print("  changed: %s/%s" % (instance, pin))
    if len(changed) > arguments.show:
        print("  changed: ... %d more" % (len(changed) - arguments.show))


if __name__ == "__main__":
    main()
