#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HOOK = ROOT / "tools" / "scan.mk"
HARNESS = ROOT / "tests" / "scan_tb.sv"
KIT_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
CELL_MODELS = (KIT_MODELS / "primitives.v", KIT_MODELS / "sky130_fd_sc_hd.v")
SRAM_MODEL = ROOT / "tb" / "models" / "sky130_sram_2kbyte_1rw1r_32x512_8.v"
PATTERN_BITS = 96
STITCH_REPORT = re.compile(r"scan: chain (\d+) has (\d+) flops")
ECO_INSERTION = re.compile(r"eco: (\S+) goes into the scan chain between")

# Chains of each level: the partitions' chains come first, four to an instance in this
# order, and the level's own chains follow.
PARTITION = "pdu_quad"
LEVELS = {
    "pdu_quad": {"chains": 4, "partitions": ()},
    "pdu_top": {"chains": 21, "partitions": ("u_quad_nw", "u_quad_ne", "u_quad_sw", "u_quad_se")},
}
PARTITION_CHAINS = 4

BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATES = re.compile(r"sky130_fd_sc_hd__(sdlclkp|dlclkp)_\d+$")
STAGE_FLOPS = re.compile(r"sky130_fd_sc_hd__dfxtp_\d+$")


class CannotRun(Exception):
    pass


# structural netlist reading

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, port):
        if port not in self.ranges:
            return [port]
        high, low = self.ranges[port]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (port, index) for index in range(high, low + step, step)]


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections
        self.pins = {}


def tokens_of(text):
    text = COMMENT.sub(" ", text)
    found = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise CannotRun("netlist text not understood near '%s'" % gap.strip()[:40])
        position = match.end()
        kind = match.lastgroup
        found.append((kind, match.group(kind)))
    if text[position:].strip():
        raise CannotRun("netlist text not understood near '%s'" % text[position:].strip()[:40])
    return found


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if token[0] is None or (value is not None and token[1] != value):
            raise CannotRun("%s: expected '%s', found '%s'" % (self.path, value, token[1]))
        self.index += 1
        return token

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return "\\" + value
        if kind != "name":
            raise CannotRun("%s: expected a name, found '%s'" % (self.path, value))
        return value

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self):
        # returns the bits of an expression, most significant first, still unresolved
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return [bit for part in parts for bit in part]
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.identifier()
        if self.peek()[1] != "[":
            return [("whole", name)]
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


def constant_bits(text):
    width, _, value = text.rpartition("'")
    value = value.lstrip("sS").replace("_", "").lower()
    base, digits = (value[0], value[1:]) if "'" in text else ("d", value)
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = ["1'b%d" % ((int(digits) >> index) & 1) for index in reversed(range(32))]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["1'bx"] * per_digit
            else:
                bits += ["1'b%d" % ((int(digit, 16) >> index) & 1) for index in reversed(range(per_digit))]
    width = int(width or 32)
    return (["1'b0"] * width + bits)[-width:]


def read_netlist(path):
    reader = Reader(tokens_of(path.read_text()), path)
    modules = {}
    while reader.peek()[0] is not None:
        reader.take("module")
        module = Module(reader.identifier())
        modules[module.name] = module
        reader.take("(")
        while reader.peek()[1] != ")":
            if reader.peek()[1] in ("input", "output", "inout"):
                raise CannotRun("%s: ports declared in the header are not read" % path)
            reader.take()
        reader.take(")")
        reader.take(";")
        while reader.peek()[1] != "endmodule":
            read_statement(reader, module)
        reader.take("endmodule")
    for module in modules.values():
        resolve(module)
    return modules


def read_statement(reader, module):
    keyword = reader.peek()[1]
    if keyword in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
        reader.take()
        if reader.peek()[1] in ("wire", "reg", "logic"):
            reader.take()
        span = reader.range()
        while True:
            name = reader.identifier()
            if span is not None:
                module.ranges[name] = span
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if reader.peek()[1] != ",":
                break
            reader.take(",")
        reader.take(";")
        return
    if keyword == "assign":
        reader.take()
        target = reader.expression()
        reader.take("=")
        source = reader.expression()
        reader.take(";")
        module.assigns.append((target, source))
        return

    master = reader.identifier()
    if reader.peek()[1] == "#":
        reader.take("#")
        depth = 0
        while True:
            value = reader.take()[1]
            depth += {"(": 1, ")": -1}.get(value, 0)
            if depth == 0:
                break
    name = reader.identifier()
    reader.take("(")
    connections = {}
    while reader.peek()[1] != ")":
        reader.take(".")
        pin = reader.identifier()
        reader.take("(")
        connections[pin] = reader.expression() if reader.peek()[1] != ")" else []
        reader.take(")")
        if reader.peek()[1] == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(Instance(master, name, connections))


def resolve_bits(module, bits):
    resolved = []
    for bit in bits:
        if isinstance(bit, tuple):
            resolved += module.bits(bit[1])
        else:
            resolved.append(bit)
    return resolved


def resolve(module):
    for instance in module.instances:
        instance.connections = {pin: resolve_bits(module, bits) for pin, bits in instance.connections.items()}
    module.assigns = [(resolve_bits(module, target), resolve_bits(module, source))
                      for target, source in module.assigns]


# pin directions of the kit's cells, the SRAM and the partition

DIRECTION = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)")
MODULE_TEXT = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", re.S | re.M)


def read_models(paths):
    library = {}
    for path in paths:
        for match in MODULE_TEXT.finditer(path.read_text()):
            model = library.setdefault(match.group(1), Module(match.group(1)))
            for direction, high, low, pin in DIRECTION.findall(match.group(2)):
                model.directions[pin] = direction
                if high:
                    model.ranges[pin] = (int(high), int(low))
    return library


class Design:
    def __init__(self, module, library, partitions):
        self.module = module
        self.library = library
        self.partitions = partitions
        self.drivers = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.drivers[bit] = ("port", bit)
        for target, source in module.assigns:
            for bit, origin in zip(reversed(target), reversed(source)):
                self.drivers[bit] = ("assign", origin)
        for instance in module.instances:
            model = self.model_of(instance.master)
            if model is None:
                raise CannotRun("no model of %s (%s)" % (instance.master, instance.name))
            for pin, bits in instance.connections.items():
                names = model.bits(pin)
                if bits and len(names) != len(bits):
                    if not all(bit.startswith("1'b") for bit in bits):
                        raise CannotRun("%s.%s has %d bits for a pin of %d" % (instance.name, pin, len(bits), len(names)))
                    bits = (["1'b0"] * len(names) + bits)[-len(names):]
                for name, bit in zip(names, bits):
                    instance.pins[name] = bit
                    if model.directions.get(pin) == "output":
                        self.drivers[bit] = (instance, name)

    def model_of(self, master):
        if master in self.partitions:
            return self.partitions[master].module
        return self.library.get(master)

    def pins_of(self, master):
        return self.model_of(master).directions

    def is_scan_flop(self, instance):
        return "SCD" in self.pins_of(instance.master)

    def is_stage_flop(self, instance):
        # a plain rising-edge flop that a chain passes through its D pin, such as the top's
        # scan stage registers in front of and behind each partition chain
        return bool(STAGE_FLOPS.match(instance.master))

    def source(self, bit):
        # the first driver behind buffers and inverters, with the inversion on the way
        inverted = False
        for _ in range(10000):
            if bit.startswith("1'b"):
                return ("constant", bit), inverted
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", bit), inverted
            if driver[0] == "port":
                return driver, inverted
            if driver[0] == "assign":
                bit = driver[1]
                continue
            instance, pin = driver
            if BUFFERS.match(instance.master) or INVERTERS.match(instance.master):
                inverted ^= bool(INVERTERS.match(instance.master))
                bit = instance.pins.get("A")
                if bit is None:
                    return ("undriven", "%s.A" % instance.name), inverted
                continue
            return driver, inverted
        return ("loop", bit), inverted

    def clock_of(self, instance, pin, cache):
        # the clock port behind a clock pin, through buffers, inverters and clock gates
        start = instance.pins.get(pin)
        falling = pin == "CLK_N"
        if start is None:
            return None, falling, "%s.%s is unconnected" % (instance.name, pin)
        if start not in cache:
            bit = start
            inverted = False
            cache[start] = (None, False, "clock of %s not traced" % instance.name)
            for _ in range(64):
                driver, flipped = self.source(bit)
                inverted ^= flipped
                if driver[0] == "port":
                    cache[start] = (driver[1], inverted, None)
                    break
                if isinstance(driver[0], str):
                    cache[start] = (None, inverted, "clock of %s is %s %s" % (instance.name, driver[0], driver[1]))
                    break
                if not CLOCK_GATES.match(driver[0].master):
                    cache[start] = (None, inverted, "clock of %s comes from %s %s" % (
                        instance.name, driver[0].master, driver[0].name))
                    break
                bit = driver[0].pins.get("CLK", "1'bx")
        port, inverted, problem = cache[start]
        return port, falling ^ inverted, problem


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.stages = []
        self.segments = []
        self.length = 0
        self.inverted = False
        self.clocks = set()
        self.falling = 0
        self.order_fault = False
        self.problems = []
        self.reported = None
        self.expected = None
        self.simulated = None
        self.misses = []


def trace_chain(design, index, partition_chains, clock_cache):
    chain = Chain(index)
    seen = set()
    bit = "scan_out[%d]" % index
    path = []
    while True:
        driver, inverted = design.source(bit)
        chain.inverted ^= inverted
        if driver[0] == "port":
            if driver[1] != "scan_in[%d]" % index:
                chain.problems.append("starts at %s" % driver[1])
            break
        if driver[0] in ("constant", "undriven", "loop"):
            chain.problems.append("%s %s after %d flops from the output" % (driver[0], driver[1], chain.length))
            break
        instance, pin = driver
        if id(instance) in seen:
            chain.problems.append("loops back to %s" % instance.name)
            break
        seen.add(id(instance))
        stage = design.is_stage_flop(instance)
        if (design.is_scan_flop(instance) or stage) and pin in ("Q", "Q_N"):
            chain.inverted ^= pin == "Q_N"
            clock_pin = "CLK_N" if "CLK_N" in design.pins_of(instance.master) else "CLK"
            port, falling, problem = design.clock_of(instance, clock_pin, clock_cache)
            if problem:
                chain.problems.append(problem)
            path.append((instance, port, falling))
            if stage:
                chain.stages.append(instance)
            else:
                chain.flops.append(instance)
            chain.length += 1
            data_pin = "D" if stage else "SCD"
            bit = instance.pins.get(data_pin)
            if bit is None:
                chain.problems.append("%s of %s is unconnected" % (data_pin, instance.name))
                break
            continue
        if instance.master in partition_chains and pin.startswith("scan_out["):
            inner_index = int(pin[len("scan_out["):-1])
            inner = partition_chains[instance.master][inner_index]
            chain.segments.append((instance.name, inner_index))
            chain.length += inner.length
            chain.inverted ^= inner.inverted
            chain.problems += ["%s chain %d: %s" % (instance.name, inner_index, text) for text in inner.problems]
            for inner_clock in inner.clocks:
                clock, _ = design.source(instance.pins.get(inner_clock, "1'bx"))
                if clock[0] == "port":
                    chain.clocks.add(clock[1])
                else:
                    chain.problems.append("%s.%s is not driven from a port" % (instance.name, inner_clock))
            chain.falling += inner.falling
            bit = instance.pins.get("scan_in[%d]" % inner_index)
            if bit is None:
                chain.problems.append("%s.scan_in[%d] is unconnected" % (instance.name, inner_index))
                break
            continue
        chain.problems.append("reaches %s %s.%s" % (instance.master, instance.name, pin))
        break

    # from scan_in to scan_out: every falling edge flop must come before the rising edge
    # ones of its chain, or a shift loses half a cycle
    path.reverse()
    chain.flops.reverse()
    chain.segments.reverse()
    rising_seen = False
    for instance, port, falling in path:
        if port is not None:
            chain.clocks.add(port)
        chain.falling += falling
        if falling and rising_seen:
            chain.order_fault = True
        rising_seen |= not falling
    if len(chain.clocks) > 1:
        chain.problems.append("crosses clocks %s" % ", ".join(sorted(chain.clocks)))
    if chain.order_fault:
        chain.problems.append("a falling edge flop follows a rising edge one")
    return chain


def trace_level(design, count, partition_chains):
    clock_cache = {}
    chains = [trace_chain(design, index, partition_chains, clock_cache) for index in range(count)]
    stitched = {id(flop) for chain in chains for flop in chain.flops}
    flops = [instance for instance in design.module.instances if design.is_scan_flop(instance)]
    off_chain = [instance.name for instance in flops if id(instance) not in stitched]
    return chains, len(flops), off_chain


def stitch_report(netlist, frozen_build=None):
    # An ECO's netlist has no placement of its own: its lengths are the frozen stitch
    # report's, with one more for each flop that the ECO's log says it inserted.
    log = netlist.parent / "logs" / "place.log"
    if not log.exists() and frozen_build is not None:
        log = frozen_build.resolve() / netlist.parent.name / "logs" / "place.log"
    if not log.exists():
        return None
    return {int(index): int(length) for index, length in STITCH_REPORT.findall(log.read_text())}


def eco_insertions(netlist):
    log = netlist.parent / "logs" / "eco.log"
    if not log.exists():
        return []
    return [name.replace("\\", "") for name in ECO_INSERTION.findall(log.read_text())]


def add_insertions(report, chains, inserted):
    holders = {flop.name.lstrip("\\").replace("\\", ""): chain.index for chain in chains for flop in chain.flops}
    for name in inserted:
        if name not in holders:
            raise CannotRun("the ECO's inserted flop %s is on no chain" % name)
        report[holders[name]] = report.get(holders[name], 0) + 1


# broken copies, to see the check fail

def instance_span(text, name):
    # an escaped name ends at the first white space
    written = name + " " if name.startswith("\\") else name
    match = re.compile(r"\s%s\s*\(" % re.escape(written)).search(text)
    if match is None:
        raise CannotRun("instance %s not found in the netlist text" % name)
    return match.end(), text.index(";", match.end())


def scan_pin(text, name):
    start, end = instance_span(text, name)
    match = re.compile(r"\.SCD\s*\(([^()]*)\)").search(text, start, end)
    if match is None:
        raise CannotRun("no SCD connection on %s" % name)
    return match


def break_netlist(source, target, mode, chain):
    if len(chain.flops) < 3:
        raise CannotRun("chain %d has %d flops of this level, too few to break" % (chain.index, len(chain.flops)))
    text = source.read_text()
    first = chain.flops[len(chain.flops) // 3]
    second = chain.flops[2 * len(chain.flops) // 3]
    if mode == "cut":
        match = scan_pin(text, first.name)
        text = text[:match.start()] + ".SCD()" + text[match.end():]
        note = "SCD of %s left open" % first.name
    else:
        one = scan_pin(text, first.name)
        other = scan_pin(text, second.name)
        edits = sorted([(one, other.group(1)), (other, one.group(1))], key=lambda edit: edit[0].start(), reverse=True)
        for match, net in edits:
            text = text[:match.start(1)] + net + text[match.end(1):]
        note = "SCD of %s and %s swapped" % (first.name, second.name)
    target.write_text(text)
    return note


# harness and simulation

def wrapper_text(module, count, clocks):
    lines = ["module scan_dut (", "    input  logic clock,", "    input  logic [%d:0] scan_in," % (count - 1),
             "    output wire  [%d:0] scan_out" % (count - 1), ");", "", "    %s dut (" % module.name]
    connections = []
    for port, direction in sorted(module.directions.items()):
        width = len(module.bits(port))
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "clock"
        elif port in ("scan_en", "scan_mode") or port.endswith("_rst_n") or port.endswith("_reset_n"):
            value = "%d'b%s" % (width, "1" * width)
        else:
            value = "%d'b0" % width
        connections.append("        .%s(%s)" % (port, value))
    lines.append(",\n".join(connections))
    lines += ["    );", "", "endmodule", ""]
    return "\n".join(lines)


def simulate(folder, sources, chains, arguments):
    if shutil.which("make") is None:
        raise CannotRun("make not found")
    if not HOOK.exists():
        raise CannotRun("%s not found" % HOOK)
    if not HARNESS.exists():
        raise CannotRun("%s not found" % HARNESS)
    table = folder / "chains.txt"
    table.write_text("".join("%d %d\n" % (-1 if c.expected is None else c.expected, c.inverted) for c in chains))
    files = folder / "files.f"
    files.write_text("".join("%s\n" % path for path in sources + [HARNESS]))
    command = ["make", "-s", "-f", str(HOOK), "scan-run", "SCAN_BUILD=" + str(folder), "SCAN_FILES=" + str(files),
               "SCAN_LIBRARIES=" + " ".join(str(path) for path in CELL_MODELS),
               "SCAN_CHAINS=%d" % len(chains), "SCAN_THREADS=%d" % arguments.threads,
               "SCAN_PLUSARGS=+chains=%s +pattern_bits=%d" % (table, PATTERN_BITS)]
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                timeout=arguments.timeout, text=True)
    except subprocess.TimeoutExpired:
        raise CannotRun("simulation ran past %d s" % arguments.timeout)
    log = folder / "sim.log"
    log.write_text(result.stdout)
    lines = result.stdout.splitlines()
    results = {}
    misses = {}
    for line in lines:
        words = line.split()
        if words[:2] == ["SCAN", "chain"]:
            values = dict(zip(words[3::2], (int(word) for word in words[4::2])))
            results[int(words[2])] = values
        elif words[:2] == ["SCAN", "miss"]:
            misses.setdefault(int(words[3].rstrip(":")), []).append(" ".join(words[4:]))
    if result.returncode != 0 or "SCAN done" not in lines:
        tail = "\n".join("  " + line for line in lines[-15:])
        raise CannotRun("the simulation did not finish (exit %d, %s)\n%s" % (result.returncode, log, tail))
    for chain in chains:
        chain.simulated = results.get(chain.index)
        chain.misses = misses.get(chain.index, [])


def judge(chain):
    problems = list(chain.problems)
    if chain.reported is not None and chain.reported != chain.length:
        problems.append("traced %d flops where the stitch report has %d" % (chain.length, chain.reported))
    result = chain.simulated
    if chain.expected is None:
        problems.append("no length to check the shift against")
    elif result is None:
        problems.append("no simulation result")
    else:
        if result["checked"] != PATTERN_BITS:
            problems.append("%d of %d bits checked" % (result["checked"], PATTERN_BITS))
        if result["misses"]:
            problems.append("%d of %d bits wrong after %d shifts, %d of them unknown" % (
                result["misses"], result["checked"], chain.expected, result["unknown"]))
            problems += ["  " + miss for miss in chain.misses]
    return problems


def load(level, name, netlist, partition_netlist, library):
    partitions = {}
    partition_chains = {}
    checks = []
    if level["partitions"]:
        inner = Design(read_netlist(partition_netlist).get(PARTITION) or Module(PARTITION), library, {})
        if "scan_in" not in inner.module.directions:
            raise CannotRun("%s has no module %s with scan ports" % (partition_netlist, PARTITION))
        inner_chains, inner_flops, inner_off = trace_level(inner, PARTITION_CHAINS, {})
        partitions[PARTITION] = inner
        partition_chains[PARTITION] = inner_chains
        checks.append(("%s: every one of %d scan flops on a chain" % (PARTITION, inner_flops), inner_off))

    modules = read_netlist(netlist)
    if name not in modules:
        raise CannotRun("%s has no module %s" % (netlist, name))
    design = Design(modules[name], library, partitions)
    for port in ("scan_in", "scan_out", "scan_en", "scan_mode"):
        if port not in design.module.directions:
            raise CannotRun("%s has no port %s" % (name, port))
    count = len(design.module.bits("scan_in"))
    if count != level["chains"]:
        raise CannotRun("%s has %d scan inputs, where %d chains are planned" % (name, count, level["chains"]))
    chains, flops, off_chain = trace_level(design, count, partition_chains)
    checks.append(("%s: every one of %d scan flops on a chain" % (name, flops), off_chain))
    return design, chains, checks, partition_chains


def set_lengths(level, chains, report, inner_report):
    # the partitions' chains take their length from the partition's own stitch report,
    # the level's chains from its report, and from the trace where no report was found
    planned = len(level["partitions"]) * PARTITION_CHAINS
    for chain in chains:
        if chain.index < planned:
            instance = level["partitions"][chain.index // PARTITION_CHAINS]
            inner_index = chain.index % PARTITION_CHAINS
            if chain.segments != [(instance, inner_index)] or chain.flops:
                chain.problems.append("runs through %s and %d flops of the level, not %s chain %d alone" % (
                    ", ".join("%s chain %d" % segment for segment in chain.segments) or "no partition",
                    len(chain.flops), instance, inner_index))
            if inner_report is not None:
                chain.reported = inner_report.get(inner_index, 0)
        else:
            if chain.segments:
                chain.problems.append("runs through %s" % ", ".join("%s chain %d" % s for s in chain.segments))
            if report is not None:
                chain.reported = report.get(chain.index, 0)
        if chain.reported is not None:
            # a stitch report counts scan flops only, so the stage registers come on top
            chain.reported += len(chain.stages)
            chain.expected = chain.reported
        elif not chain.problems:
            chain.expected = chain.length


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a level's final netlist through every chain")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "scan", help="this check's own folder")
    parser.add_argument("--flow-build", type=Path, default=ROOT / "build",
                        help="the flow's build folder, which holds LEVEL/6_final.v")
    parser.add_argument("--netlist", type=Path, help="the level's netlist, in place of the flow's final one")
    parser.add_argument("--partition-netlist", type=Path,
                        help="the partition's netlist for the top, in place of the flow's final one")
    parser.add_argument("--frozen-build", type=Path,
                        help="for an ECO's build, the frozen build whose stitch reports give the lengths")
    parser.add_argument("--break", dest="breakage", choices=("swap", "cut"),
                        help="check a copy with two flops' SCD connections swapped, or one left open, "
                             "to see the check fail")
    parser.add_argument("--break-chain", type=int, default=0,
                        help="the chain to break; through a partition, the partition's copy is broken")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=170, help="seconds allowed for the simulation")
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]
    folder = arguments.build.resolve() / arguments.level
    netlist = (arguments.netlist or arguments.flow_build / arguments.level / "6_final.v").resolve()
    partition_netlist = None
    if level["partitions"]:
        partition_netlist = (arguments.partition_netlist or arguments.flow_build / PARTITION / "6_final.v").resolve()

    start = time.monotonic()
    note = None
    try:
        needed = [netlist] + list(CELL_MODELS)
        if level["partitions"]:
            needed += [partition_netlist, SRAM_MODEL]
        for path in needed:
            if not path.exists():
                raise CannotRun("%s not found" % path)
        report = stitch_report(netlist, arguments.frozen_build)
        inner_report = stitch_report(partition_netlist, arguments.frozen_build) if partition_netlist else None
        inserted = eco_insertions(netlist)
        inner_inserted = eco_insertions(partition_netlist) if partition_netlist else []
        folder.mkdir(parents=True, exist_ok=True)
        library = read_models(list(CELL_MODELS) + [SRAM_MODEL])
        design, chains, checks, partition_chains = load(level, arguments.level, netlist, partition_netlist, library)

        # a broken copy of the netlist that holds the chain's flops
        if arguments.breakage:
            if not 0 <= arguments.break_chain < len(chains):
                raise CannotRun("no chain %d" % arguments.break_chain)
            victim = chains[arguments.break_chain]
            if not victim.flops and len(victim.segments) == 1:
                inner_index = victim.segments[0][1]
                broken = folder / ("%s_%s.v" % (PARTITION, arguments.breakage))
                note = break_netlist(partition_netlist, broken, arguments.breakage,
                                     partition_chains[PARTITION][inner_index])
                note += ", in %s chain %d, so in every instance" % (PARTITION, inner_index)
                partition_netlist = broken
            else:
                broken = folder / ("%s_%s.v" % (arguments.level, arguments.breakage))
                note = break_netlist(netlist, broken, arguments.breakage, victim)
                netlist = broken
            design, chains, checks, partition_chains = load(level, arguments.level, netlist, partition_netlist, library)
        inserted = inserted if report is not None else []
        inner_inserted = inner_inserted if inner_report is not None else []
        if inserted:
            add_insertions(report, chains, inserted)
        if inner_inserted:
            add_insertions(inner_report, partition_chains[PARTITION], inner_inserted)
        set_lengths(level, chains, report, inner_report)

        # the shift itself
        clocks = {port for chain in chains for port in chain.clocks}
        clocks |= {port for port, direction in design.module.directions.items()
                   if direction == "input" and re.search(r"(^|_)clk$", port)}
        wrapper = folder / "scan_dut.sv"
        wrapper.write_text(wrapper_text(design.module, len(chains), clocks))
        sources = [netlist, wrapper]
        if level["partitions"]:
            sources += [partition_netlist, SRAM_MODEL]
        simulate(folder, sources, chains, arguments)
    except CannotRun as error:
        print("cannot run: %s" % error)
        print("time %.0f s" % (time.monotonic() - start))
        print("0 passed, 1 failed")
        return 1

    # results
    print("%s netlist %s" % (arguments.level, netlist))
    if partition_netlist:
        print("%s netlist %s" % (PARTITION, partition_netlist))
    if note:
        print("broken copy: %s" % note)
    if report is None or (level["partitions"] and inner_report is None):
        print("a stitch report is missing beside a netlist, so those lengths are the traced ones")
    for name in inserted + inner_inserted:
        print("inserted by the ECO, one more than the frozen stitch report: %s" % name)
    print("clocks driven with a 40 ns period: %s" % ", ".join(sorted(clocks)))
    print()
    print("%-5s  %-6s  %-8s  %-8s  %-7s  %-6s  %s" % ("chain", "length", "reported", "clock", "falling", "result", "path"))
    passed = failed = 0
    for chain in chains:
        problems = judge(chain)
        path = ", ".join("%s chain %d" % segment for segment in chain.segments) or "own flops"
        if chain.stages:
            path += ", %d stage registers" % len(chain.stages)
        print("%-5d  %-6d  %-8s  %-8s  %-7d  %-6s  %s" % (
            chain.index, chain.length, "-" if chain.reported is None else chain.reported,
            ",".join(sorted(chain.clocks)) or "-", chain.falling, "fail" if problems else "pass", path))
        for problem in problems:
            print("       " + problem)
        if problems:
            failed += 1
        else:
            passed += 1
    print()
    for name, off in checks:
        if off:
            print("%s: no, %d are not (%s)" % (name, len(off), ", ".join(off[:3])))
            failed += 1
        else:
            print("%s: yes" % name)
            passed += 1
    print("time %.0f s" % (time.monotonic() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
