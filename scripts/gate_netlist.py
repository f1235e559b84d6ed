import gzip
import re
from dataclasses import dataclass, field
from pathlib import Path


class NetlistError(Exception):
    pass


# LIBERTY
@dataclass
class Cell:
    name: str
    pins: dict = field(default_factory=dict)        # pin or bus name to direction
    clock_pins: set = field(default_factory=set)
    sequential: bool = False
    memory: bool = False
    gate_clock_pin: str = ""                        # set on integrated clock gates only
    gate_out_pin: str = ""

    @property
    def clock_gate(self):
        return bool(self.gate_clock_pin)


def read_liberty(paths):
    cells = {}
    for path in paths:
        path = Path(path)
        opener = gzip.open if path.suffix == ".gz" else open
        try:
            with opener(path, "rt", errors="replace") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read Liberty {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        found = _parse_liberty(text, cells)
        if found == 0:
            raise NetlistError(f"Liberty {path} holds no cell")
    return cells


GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^)\"]*?)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"\b(direction|clock|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*\"?(\w+)\"?\s*;")


def _parse_liberty(text, cells):
    # Most lines are table values, so only lines with a brace or a wanted word are read closely
    stack = []
    cell = None
    pin = None
    found = 0
    for line in text.splitlines():
        if "{" in line:
            for match in GROUP.finditer(line):
                kind, name = match.group(1), match.group(2).strip()
                stack.append(kind)
                if kind == "cell":
                    cell = cells.setdefault(name, Cell(name))
                    found += 1
                elif kind in ("pin", "bus") and cell is not None and stack[-2:-1] == ["cell"]:
                    pin = name
                elif kind in ("ff", "latch") and cell is not None:
                    cell.sequential = True
                elif kind == "memory" and cell is not None:
                    cell.memory = True
            extra = line.count("{") - len(GROUP.findall(line))
            stack.extend(["other"] * extra)
        elif pin is not None and ("direction" in line or "clock" in line):
            match = ATTRIBUTE.search(line)
            if match and stack and stack[-1] in ("pin", "bus"):
                attribute, value = match.groups()
                if attribute == "direction":
                    cell.pins[pin] = value
                elif value == "true":
                    if attribute == "clock":
                        cell.clock_pins.add(pin)
                    elif attribute == "clock_gate_clock_pin":
                        cell.gate_clock_pin = pin
                    else:
                        cell.gate_out_pin = pin
        for _ in range(line.count("}")):
            if not stack:
                raise NetlistError("Liberty closes a group it never opened")
            kind = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and stack[-1:] == ["cell"]:
                pin = None
    if stack:
        raise NetlistError("Liberty ends inside a group")
    return found


# VERILOG
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict                                       # pin to the list of nets on it


@dataclass
class Netlist:
    top: str
    ports: dict                                      # port bit to direction
    instances: dict
    drivers: dict = field(default_factory=dict)     # net to (instance, pin), or (None, port)
    loads: dict = field(default_factory=dict)       # net to [(instance, pin)]


def _plain(token):
    return token[1:] if token.startswith("\\") else token


def _tokens(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    return VERILOG_TOKEN.findall(text)


def _net(tokens, index):
    """One net expression from tokens[index]: a name, a bit, a constant or a concatenation."""
    token = tokens[index]
    if token == "{":
        nets = []
        index += 1
        while tokens[index] != "}":
            if tokens[index] == ",":
                index += 1
                continue
            more, index = _net(tokens, index)
            nets.extend(more)
        return nets, index + 1
    if "'" in token:
        return [None], index + 1
    name = _plain(token)
    if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
        return [f"{name}[{tokens[index + 2]}]"], index + 4
    if index + 1 < len(tokens) and tokens[index + 1] == "[":
        raise NetlistError(f"part select on {name}, which the reader does not expand")
    return [name], index + 1


def read_verilog(path, top=None):
    try:
        tokens = _tokens(Path(path).read_text(errors="replace"))
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error}")
    modules = [i for i, token in enumerate(tokens) if token == "module"]
    if not modules:
        raise NetlistError(f"{path} holds no module")
    chosen = None
    for start in modules:
        if top is None or _plain(tokens[start + 1]) == top:
            chosen = start
    if chosen is None:
        raise NetlistError(f"{path} has no module {top}")
    name = _plain(tokens[chosen + 1])
    index = chosen + 2
    while tokens[index] != ";":
        index += 1
    index += 1

    ports = {}
    instances = {}
    while index < len(tokens) and tokens[index] != "endmodule":
        token = tokens[index]
        if token in KEYWORDS:
            direction = token
            index += 1
            width = None
            if tokens[index] == "[":
                msb, lsb = int(tokens[index + 1]), int(tokens[index + 3])
                width = range(min(msb, lsb), max(msb, lsb) + 1)
                index += 5
            while tokens[index] != ";":
                if tokens[index] != "," and direction in ("input", "output", "inout"):
                    port = _plain(tokens[index])
                    for bit in (width if width is not None else [None]):
                        ports[port if bit is None else f"{port}[{bit}]"] = direction
                index += 1
            index += 1
            continue
        if token == "assign":
            raise NetlistError("the netlist has assign statements, which the reader does not follow")
        cell = _plain(token)
        index += 1
        if tokens[index] == "#":
            raise NetlistError(f"parameters on an instance of {cell}")
        instance = _plain(tokens[index])
        index += 1
        if tokens[index] != "(":
            raise NetlistError(f"cannot read the statement at {cell} {instance}")
        index += 1
        pins = {}
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise NetlistError(f"{instance}: connection by order, which the reader does not take")
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                raise NetlistError(f"{instance}: cannot read pin {pin}")
            index += 3
            if tokens[index] == ")":
                pins[pin] = []
                index += 1
                continue
            nets, index = _net(tokens, index)
            if tokens[index] != ")":
                raise NetlistError(f"{instance}: cannot read the net on pin {pin}")
            pins[pin] = nets
            index += 1
        if tokens[index + 1] != ";":
            raise NetlistError(f"{instance}: no semicolon after the connections")
        index += 2
        if instance in instances:
            raise NetlistError(f"instance {instance} twice")
        instances[instance] = Instance(instance, cell, pins)
    if not instances:
        raise NetlistError(f"{path}: module {name} has no instance")
    return Netlist(name, ports, instances)


def connect(netlist, cells):
    """Fill in drivers and loads, with each pin's direction from Liberty."""
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[port] = (None, port)
        else:
            netlist.loads.setdefault(port, []).append((None, port))
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        if cell is None:
            raise NetlistError(f"{instance.name}: cell {instance.cell} is in no Liberty given")
        for pin, nets in instance.pins.items():
            direction = cell.pins.get(pin)
            if direction is None:
                raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
            for net in nets:
                if net is None:
                    continue
                if direction == "output":
                    if net in netlist.drivers:
                        other = netlist.drivers[net]
                        raise NetlistError(f"net {net} driven by {instance.name} and {other[0] or other[1]}")
                    netlist.drivers[net] = (instance, pin)
                else:
                    netlist.loads.setdefault(net, []).append((instance, pin))
    return netlist


def load(netlist_path, liberty_paths, top=None):
    cells = read_liberty(liberty_paths)
    return connect(read_verilog(netlist_path, top), cells), cells


def output_nets(instance, cells):
    cell = cells[instance.cell]
    return [net for pin, nets in instance.pins.items() if cell.pins.get(pin) == "output"
            for net in nets if net is not None]


def input_nets(instance, cells):
    cell = cells[instance.cell]
    return [net for pin, nets in instance.pins.items() if cell.pins.get(pin) != "output"
            for net in nets if net is not None]


# CLOCK NETWORK
def clock_network(netlist, cells, clock_ports):
    """Instances that drive a clock net, traced from the clock ports.

    A clock passes through a clock gate from its clock pin and through any cell
    without state, and stops at a register, a macro and a gate's enable."""
    for port in clock_ports:
        if netlist.ports.get(port) != "input":
            raise NetlistError(f"clock {port} is no input port of {netlist.top}")
    clock_instances = set()
    seen = set(clock_ports)
    queue = list(clock_ports)
    while queue:
        net = queue.pop()
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                continue
            cell = cells[instance.cell]
            if cell.clock_gate:
                if pin != cell.gate_clock_pin:
                    continue
            elif cell.sequential or cell.memory:
                continue
            clock_instances.add(instance.name)
            for out in output_nets(instance, cells):
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return clock_instances
