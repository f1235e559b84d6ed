#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(HI|LO)")

# Port clock and the bank register that must enable it
ENABLES = {"rclk": "read_enable", "wclk": "write_enable"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "tri"}
BASES = {"b": 2, "o": 8, "d": 10, "h": 16}


class NetlistError(Exception):
    pass


# NETLIST
@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Netlist:
    module: str = ""
    inputs: set = field(default_factory=set)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise NetlistError(f"line {self.line(match.start())}: unexpected '{match.group()}'")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message):
        if self.position < len(self.tokens):
            where = f"line {self.line(self.tokens[self.position][2])}"
        else:
            where = "end of file"
        raise NetlistError(f"{where}: {message}")

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail(f"file ends where '{expected or 'more'}' was expected")
        kind, value, _ = self.tokens[self.position]
        if expected is not None and value != expected:
            self.fail(f"'{expected}' expected, found '{value}'")
        self.position += 1
        return value

    def identifier(self):
        if self.position >= len(self.tokens):
            self.fail("file ends where a name was expected")
        kind, value, _ = self.tokens[self.position]
        if kind not in ("name", "escaped"):
            self.fail(f"name expected, found '{value}'")
        self.position += 1
        return value.lstrip("\\")

    def number(self):
        if self.position >= len(self.tokens) or self.tokens[self.position][0] != "number":
            self.fail(f"number expected, found '{self.peek()}'")
        return int(self.take())

    def parse(self):
        modules = []
        while self.peek() is not None:
            self.take("module")
            modules.append(self.module())
        if len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules, a flat netlist has one")
        return modules[0]

    def module(self):
        netlist = Netlist(module=self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() is None:
                    self.fail("file ends inside the port list")
                self.identifier()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return netlist
            if word in DECLARATIONS:
                self.declaration(netlist)
            elif word == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    netlist.assigns.append((target, self.expression()))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif word is None:
                self.fail("no endmodule")
            else:
                self.instance(netlist)

    def declaration(self, netlist):
        kind = self.take()
        span = None
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            self.take(":")
            last = self.number()
            self.take("]")
            span = (first, last)
        while True:
            name = self.identifier()
            if span:
                netlist.ranges[name] = span
            if kind == "input":
                netlist.inputs.add(name)
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, netlist):
        cell = self.identifier()
        name = self.identifier()
        pins = {}
        self.take("(")
        while self.peek() != ")":
            if self.peek() is None:
                self.fail(f"file ends inside {name}")
            if self.peek() != ".":
                self.fail(f"{name}: positional connections are not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                self.fail(f"{name}: ',' or ')' expected after pin {pin}")
        self.take(")")
        self.take(";")
        netlist.instances.append(Instance(cell, name, pins))

    # An expression is kept as a list of parts, widened to bits once every
    # declaration is known.
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return parts
        if self.position < len(self.tokens) and self.tokens[self.position][0] == "constant":
            return [("constant", self.take())]
        name = self.identifier()
        if self.peek() != "[":
            return [("net", name, None)]
        self.take("[")
        first = self.number()
        last = first
        if self.peek() == ":":
            self.take(":")
            last = self.number()
        self.take("]")
        return [("net", name, (first, last))]


def span_bits(name, span):
    first, last = span
    step = -1 if first > last else 1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "").lower()
    size, _, rest = text.partition("'")
    rest = rest.lstrip("s")
    base, digits = BASES[rest[0]], rest[1:]
    width = int(size) if size else 32
    if re.search(r"[xz?]", digits):
        return ["1'bx"] * width
    value = int(digits, base)
    return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]


def bits(netlist, parts):
    result = []
    for part in parts:
        if part[0] == "constant":
            result.extend(constant_bits(part[1]))
        elif part[2] is not None:
            result.extend(span_bits(part[1], part[2]))
        elif part[1] in netlist.ranges:
            result.extend(span_bits(part[1], netlist.ranges[part[1]]))
        else:
            result.append(part[1])
    return result


def read_netlist(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise NetlistError(f"cannot read: {error}")
    netlist = Parser(text).parse()
    if not netlist.instances:
        raise NetlistError("no cell instance")
    for instance in netlist.instances:
        instance.pins = {pin: bits(netlist, parts) for pin, parts in instance.pins.items()}
    return netlist


# DRIVERS
# A driver is ("port", name), ("constant", value), ("cell", instance, pin) or
# ("assign", source bit).
def find_drivers(netlist):
    drivers = {}
    for name in netlist.inputs:
        for bit in span_bits(name, netlist.ranges[name]) if name in netlist.ranges else [name]:
            drivers.setdefault(bit, []).append(("port", bit))
    for instance in netlist.instances:
        for pin, nets in instance.pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers.setdefault(net, []).append(("cell", instance, pin))
    for target, source in netlist.assigns:
        target_bits, source_bits = bits(netlist, target), bits(netlist, source)
        if len(target_bits) != len(source_bits):
            raise NetlistError(f"assign of {len(source_bits)} bits to {len(target_bits)}")
        for net, origin in zip(target_bits, source_bits):
            drivers.setdefault(net, []).append(("assign", origin))
    return drivers


@dataclass
class Source:
    kind: str
    name: str
    cell: str = ""
    pin: str = ""
    instance: Instance = None
    inverters: int = 0
    buffers: int = 0
    first: str = ""


def single_bit(instance, pin):
    nets = instance.pins.get(pin, [])
    return nets[0] if len(nets) == 1 else None


def trace(drivers, net, inverters_allowed):
    """First cell back from net that is no buffer (nor inverter, where allowed)."""
    source = Source("net", net)
    seen = set()
    while True:
        if net.startswith("1'b"):
            return Source("constant", net, inverters=source.inverters, buffers=source.buffers, first=source.first)
        found = drivers.get(net, [])
        if len(found) != 1:
            kind = "undriven" if not found else "multiple"
            return Source(kind, net, inverters=source.inverters, buffers=source.buffers, first=source.first)
        driver = found[0]
        if driver[0] == "port":
            return Source("port", net, inverters=source.inverters, buffers=source.buffers, first=source.first)
        if driver[0] == "assign":
            net = driver[1]
            continue
        _, instance, pin = driver
        if instance.name in seen:
            return Source("loop", instance.name, instance.cell, pin, instance, source.inverters, source.buffers,
                          source.first)
        seen.add(instance.name)
        source.first = source.first or f"{instance.name} ({instance.cell})"
        if BUFFER.match(instance.cell):
            source.buffers += 1
        elif INVERTER.match(instance.cell) and inverters_allowed:
            source.inverters += 1
        else:
            return Source("cell", instance.name, instance.cell, pin, instance, source.inverters, source.buffers,
                          source.first)
        net = single_bit(instance, "A")
        if net is None:
            return Source("open", instance.name, instance.cell, "A", instance, source.inverters, source.buffers,
                          source.first)


def describe(source):
    if source.kind == "port":
        return f"port {source.name}"
    if source.kind == "constant":
        return f"constant {source.name}"
    if source.kind == "undriven":
        return f"undriven net {source.name}"
    if source.kind == "multiple":
        return f"net {source.name} with several drivers"
    if source.kind == "open":
        return f"{source.name} ({source.cell}) with its input open"
    if source.kind == "loop":
        return f"a loop through {source.name}"
    return f"{source.name} ({source.cell})"


def register_name(name):
    return name.split("$", 1)[0]


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


# CHECKS
def check_gate_clock(drivers, macro, pin):
    net = single_bit(macro, pin)
    if net is None:
        return None, f"{pin} not connected"
    source = trace(drivers, net, inverters_allowed=False)
    if source.kind == "cell" and CLOCK_GATE.match(source.cell) and source.pin == "GCLK":
        return source.instance, None
    if source.buffers:
        return None, f"no clock gate: on {source.first}, {plural(source.buffers, 'buffer')} back to {describe(source)}"
    return None, f"no clock gate: driven by {describe(source)}"


def check_enable(drivers, gate, expected):
    net = single_bit(gate, "ENA")
    if net is None:
        return "", "ENA not connected"
    source = trace(drivers, net, inverters_allowed=True)
    if source.kind == "constant" or (source.kind == "cell" and TIE.match(source.cell)):
        return "", f"ENA tied by {describe(source)}"
    if source.kind != "cell" or not FLOP.match(source.cell) or source.pin not in ("Q", "QN"):
        return "", f"ENA from {describe(source)}, not a register"
    register = source.name
    path = f"{source.pin}, {plural(source.inverters, 'inverter')}"
    if register_name(register) != expected:
        return f"{register} ({path})", f"ENA from {register_name(register)}, not {expected}"
    if (source.inverters + (source.pin == "QN")) % 2:
        return f"{register} ({path})", f"ENA is the complement of {expected}"
    return f"{register} ({path})", None


# The router builds the scan-enable tree from inverter pairs as well as
# buffers, so SE may pass inverters as long as their count is even.
def check_test_enable(drivers, gate, scan_enable):
    net = single_bit(gate, "SE")
    if net is None:
        return "SE not connected"
    source = trace(drivers, net, inverters_allowed=True)
    if source.kind == "constant" or (source.kind == "cell" and TIE.match(source.cell)):
        return f"SE tied by {describe(source)}"
    if source.kind != "port" or source.name != scan_enable:
        return f"SE from {describe(source)}, not from {scan_enable}"
    if source.inverters % 2:
        return f"SE is the complement of {scan_enable} ({plural(source.inverters, 'inverter')})"
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Each SRAM clock pin must sit on a clock gate of its own, enabled by its bank's register.")
    parser.add_argument("netlist")
    parser.add_argument("--macro", default="fakeregfile_128x64", help="SRAM master")
    parser.add_argument("--macros", type=int, default=8, help="SRAM instances the netlist must have")
    parser.add_argument("--macro-path", default="u_sram.u_macro",
                        help="end of an SRAM's instance name, after its bank's prefix")
    parser.add_argument("--scan-enable", default="scan_en", help="port of the gates' SE")
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist)
        drivers = find_drivers(netlist)
    except NetlistError as error:
        print(f"check_macro_clocks: {arguments.netlist}: {error}")
        print("MACRO CLOCKS FAIL: the netlist was not read")
        return 2

    # PIN BY PIN
    macros = sorted((instance for instance in netlist.instances if instance.cell == arguments.macro),
                    key=lambda instance: instance.name)
    rows = []
    gates = {}
    for macro in macros:
        prefix = macro.name[:-len(arguments.macro_path)] if macro.name.endswith(arguments.macro_path) else None
        for pin, register in ENABLES.items():
            label = f"{macro.name}/{pin}"
            if prefix is None:
                rows.append([label, "-", "-", [f"no bank in the name, which does not end in {arguments.macro_path}"]])
                continue
            gate, miss = check_gate_clock(drivers, macro, pin)
            if gate is None:
                rows.append([label, "-", "-", [miss]])
                continue
            gates.setdefault(gate.name, []).append(label)
            enable, miss = check_enable(drivers, gate, prefix + register)
            misses = [miss] if miss else []
            miss = check_test_enable(drivers, gate, arguments.scan_enable)
            if miss:
                misses.append(miss)
            rows.append([label, gate.name, enable or "-", misses])

    for row in rows:
        shared = [label for label in gates.get(row[1], []) if label != row[0]]
        if shared:
            row[3].append(f"gate shared with {', '.join(shared)}")

    # REPORT
    header = ["pin", "gate", "enable register", "verdict"]
    table = [header] + [[label, gate, enable, "MISS " + "; ".join(misses) if misses else "pass"]
                        for label, gate, enable, misses in rows]
    widths = [max(len(row[column]) for row in table) for column in range(3)]
    for row in table:
        print("  ".join(row[column].ljust(widths[column]) for column in range(3)) + "  " + row[3])

    passed = sum(1 for row in rows if not row[3])
    failed = len(rows) - passed
    print(f"macro clocks: {arguments.netlist}, {plural(len(macros), 'macro')} of {arguments.macro}, "
          f"{passed} of {len(rows)} clock pins gated by their own bank's enable, {failed} missed")
    if len(macros) != arguments.macros:
        print(f"MISS {plural(len(macros), 'macro')} of {arguments.macro}, expected {arguments.macros}")
    ok = failed == 0 and len(macros) == arguments.macros
    print("MACRO CLOCKS PASS" if ok else "MACRO CLOCKS FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
