#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_c(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_\w+_(lo|hi)$")
BASE_LAYER_COMMANDS = {"add", "remove", "delete", "place", "move", "resize", "swap", "size", "insert", "buffer",
                       "unplace", "flip", "rotate"}


class Refused(Exception):
    def __init__(self, line, reason):
        super().__init__(reason)
        self.line = line
        self.reason = reason


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    macro = words[1]
                    masters[macro] = {}
                elif key == "PIN" and macro:
                    pin = words[1]
                    masters[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif key == "DIRECTION" and pin:
                    masters[macro][pin]["direction"] = words[1].rstrip(";")
                elif key == "USE" and pin:
                    masters[macro][pin]["use"] = words[1].rstrip(";")
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = pin = None
    return masters


# DEF
# Each statement of a section, from '-' to ';', as one list of words
def statements(stream, section):
    words = []
    for line in stream:
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "END" and len(parts) > 1 and parts[1] == section:
            return
        words.extend(parts)
        if words and words[-1] == ";":
            if words[0] == "-":
                yield words
            words = []
        elif words and words[-1].endswith(";") and words[0] == "-":
            words[-1] = words[-1][:-1]
            yield words
            words = []
    raise SystemExit(f"eco_patch: END {section} missing")


class Layout:
    def __init__(self):
        self.cells = {}          # name -> master, status, x, y, orient
        self.ports = {}          # port -> direction
        self.supplies = set()
        self.net_pins = {}       # net -> set of (instance, pin), ports as ("PIN", port)
        self.pin_net = {}        # (instance, pin) -> net


def read_def(path):
    layout = Layout()
    units = 1000
    with open(path) as stream:
        for line in stream:
            parts = line.split()
            if not parts:
                continue
            head = parts[0]
            if head == "UNITS":
                units = int(parts[3])
            elif head == "COMPONENTS":
                for words in statements(stream, "COMPONENTS"):
                    cell = {"master": words[2], "status": None, "x": 0, "y": 0, "orient": ""}
                    for index, word in enumerate(words):
                        if word in ("PLACED", "FIXED", "COVER"):
                            cell["status"] = word
                            cell["x"] = int(words[index + 2]) / units
                            cell["y"] = int(words[index + 3]) / units
                            cell["orient"] = words[index + 5]
                        elif word == "UNPLACED":
                            cell["status"] = word
                    layout.cells[words[1]] = cell
            elif head == "PINS":
                for words in statements(stream, "PINS"):
                    port = words[1]
                    direction = use = None
                    for index, word in enumerate(words[:-1]):
                        if word == "DIRECTION":
                            direction = words[index + 1]
                        elif word == "USE":
                            use = words[index + 1]
                    layout.ports[port] = direction
                    if use in ("POWER", "GROUND"):
                        layout.supplies.add(port)
            elif head == "SPECIALNETS":
                for words in statements(stream, "SPECIALNETS"):
                    layout.supplies.add(words[1])
            elif head == "NETS":
                for words in statements(stream, "NETS"):
                    name = words[1]
                    pins = set()
                    index = 2
                    while index < len(words) and words[index] == "(":
                        pin = (words[index + 1], words[index + 2])
                        pins.add(pin)
                        layout.pin_net[pin] = name
                        index += 4
                    for position in range(index, len(words) - 1):
                        if words[position] == "USE" and words[position + 1] in ("POWER", "GROUND"):
                            layout.supplies.add(name)
                    layout.net_pins[name] = pins
    if not layout.cells or not layout.net_pins:
        raise SystemExit(f"eco_patch: {path} has no components or no nets")
    return layout


# PATCH
class Patch:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.claimed = {}        # instance -> line of its 'use'
        self.declared = {}       # net -> line of its 'net'
        self.changed = {}        # net -> last line that changed its pins
        self.opened = {}         # (instance, pin) -> line that took it off its net
        self.edits = []          # (kind, arguments) for the odb script

    def pin_info(self, line, instance, pin):
        cell = self.layout.cells.get(instance)
        if cell is None:
            raise Refused(line, f"no instance {instance}")
        pins = self.masters.get(cell["master"])
        if pins is None:
            raise Refused(line, f"no LEF macro {cell['master']} for {instance}")
        if pin not in pins:
            raise Refused(line, f"{cell['master']} has no pin {pin}")
        return cell, pins[pin]

    def is_flop(self, master):
        return any(info["use"] == "CLOCK" for info in self.masters.get(master, {}).values())

    def signal_pins(self, master):
        return {pin: info for pin, info in self.masters[master].items() if info["use"] not in ("POWER", "GROUND")}

    def check_pin(self, line, target):
        if "/" not in target:
            raise Refused(line, f"port {target} cannot be rewired, ports are fixed")
        instance, pin = target.rsplit("/", 1)
        cell, info = self.pin_info(line, instance, pin)
        if info["use"] in ("POWER", "GROUND"):
            raise Refused(line, f"{target} is a supply pin")
        if SPARE.match(instance) and instance not in self.claimed:
            raise Refused(line, f"{target} is a pin of an unclaimed spare")
        if info["direction"].startswith("OUTPUT") and instance not in self.claimed:
            raise Refused(line, f"{target} is an output pin of a cell that is not a claimed spare")
        if instance in self.claimed and self.is_flop(cell["master"]) and pin != "D":
            raise Refused(line, f"{target}: only D of a spare flop may change, its clock and scan pins stay")
        return instance, pin, info

    def net_name(self, line, net):
        if net in self.layout.supplies:
            raise Refused(line, f"{net} is a supply net")
        if net not in self.layout.net_pins and net not in self.declared:
            raise Refused(line, f"no net {net}")
        return net

    def move(self, line, pin, net):
        old = self.layout.pin_net.pop(pin, None)
        if old is not None:
            self.layout.net_pins[old].discard(pin)
            self.changed[old] = line
        if net is not None:
            self.layout.net_pins.setdefault(net, set()).add(pin)
            self.layout.pin_net[pin] = net
            self.changed[net] = line

    # COMMANDS
    def use(self, line, instance):
        cell = self.layout.cells.get(instance)
        if cell is None:
            raise Refused(line, f"no instance {instance}")
        if not SPARE.match(instance):
            raise Refused(line, f"not a free spare: {instance} is not a spare cell")
        if instance in self.claimed:
            raise Refused(line, f"{instance} is already claimed at line {self.claimed[instance]}")
        if cell["master"] not in self.masters:
            raise Refused(line, f"no LEF macro {cell['master']} for {instance}")
        for pin, info in self.signal_pins(cell["master"]).items():
            net = self.layout.pin_net.get((instance, pin))
            output = info["direction"].startswith("OUTPUT")
            if self.is_flop(cell["master"]):
                if pin == "D" and (net is None or not TIE_NET.match(net)):
                    raise Refused(line, f"not a free spare: {instance}/D is on {net or 'no net'}, not a spare tie net")
            elif output and net is not None:
                raise Refused(line, f"not a free spare: output {instance}/{pin} is on net {net}")
            elif not output and (net is None or not TIE_NET.match(net)):
                raise Refused(line, f"not a free spare: input {instance}/{pin} is on {net or 'no net'}, "
                                    "not a spare tie net")
        self.claimed[instance] = line
        self.edits.append(("use", instance))

    def net(self, line, net):
        if net in self.layout.supplies:
            raise Refused(line, f"{net} is a supply net")
        if net in self.layout.net_pins or net in self.declared:
            raise Refused(line, f"net {net} already exists")
        self.declared[net] = line
        self.layout.net_pins[net] = set()
        self.changed[net] = line
        self.edits.append(("net", net))

    def connect(self, line, target, net):
        instance, pin, info = self.check_pin(line, target)
        net = self.net_name(line, net)
        old = self.layout.pin_net.get((instance, pin))
        if old is not None:
            tied_input = instance in self.claimed and not info["direction"].startswith("OUTPUT") \
                and TIE_NET.match(old)
            if not tied_input:
                raise Refused(line, f"{target} is already on net {old}, disconnect it first")
        self.move(line, (instance, pin), net)
        self.opened.pop((instance, pin), None)
        self.edits.append(("connect", instance, pin, net, old is not None))

    def disconnect(self, line, target):
        instance, pin, info = self.check_pin(line, target)
        if (instance, pin) not in self.layout.pin_net:
            raise Refused(line, f"{target} is on no net")
        self.move(line, (instance, pin), None)
        if not info["direction"].startswith("OUTPUT"):
            self.opened[(instance, pin)] = line
        self.edits.append(("disconnect", instance, pin))

    # END OF PATCH
    def drivers_and_loads(self, net):
        drivers, loads = [], []
        for instance, pin in self.layout.net_pins.get(net, ()):
            if instance == "PIN":
                direction = self.layout.ports.get(pin) or "INPUT"
                (drivers if direction == "INPUT" else loads).append(pin)
                continue
            master = self.layout.cells[instance]["master"]
            direction = self.masters.get(master, {}).get(pin, {"direction": "INPUT"})["direction"]
            (drivers if direction.startswith("OUTPUT") else loads).append(f"{instance}/{pin}")
        return sorted(drivers), sorted(loads)

    def finish(self, last_line):
        faults = []
        for (instance, pin), line in sorted(self.opened.items(), key=lambda item: item[1]):
            faults.append(Refused(line, f"input {instance}/{pin} is left open"))
        for net in sorted(self.changed, key=lambda name: self.changed[name]):
            drivers, loads = self.drivers_and_loads(net)
            line = self.changed[net]
            if len(drivers) > 1:
                faults.append(Refused(line, f"net {net} has two drivers: {' '.join(drivers)}"))
            elif not drivers and loads:
                faults.append(Refused(line, f"net {net} has a load without a driver: {' '.join(loads)}"))
            elif not drivers and net in self.declared:
                faults.append(Refused(self.declared[net], f"net {net} is declared and never connected"))
        for instance, line in sorted(self.claimed.items(), key=lambda item: item[1]):
            master = self.layout.cells[instance]["master"]
            for pin, info in self.signal_pins(master).items():
                if not info["direction"].startswith("OUTPUT"):
                    continue
                net = self.layout.pin_net.get((instance, pin))
                if net is None:
                    faults.append(Refused(line, f"claimed spare {instance} is unused: its output {pin} is on no net"))
                    continue
                drivers, loads = self.drivers_and_loads(net)
                if not loads:
                    faults.append(Refused(line, f"claimed spare {instance} is unused: its output net {net} has no load"))
                elif self.is_flop(master) and net not in self.changed:
                    faults.append(Refused(line, f"claimed spare {instance} is unused: its output net {net} gets no new load"))
            if self.is_flop(master):
                net = self.layout.pin_net.get((instance, "D"))
                if net is not None and TIE_NET.match(net):
                    faults.append(Refused(line, f"claimed spare {instance} is unused: D stays on the tie net {net}"))
        if not self.claimed and not self.changed:
            faults.append(Refused(last_line, "the patch changes nothing"))
        return faults


def run_patch(path, patch):
    numbered = []
    with open(path) as stream:
        for number, text in enumerate(stream, 1):
            words = text.split("#", 1)[0].split()
            if words:
                numbered.append((number, words))
    arity = {"use": 1, "net": 1, "connect": 2, "disconnect": 1}
    last = 0
    for number, words in numbered:
        last = number
        command, arguments = words[0], words[1:]
        if command in BASE_LAYER_COMMANDS:
            raise Refused(number, f"base-layer change: '{command}' is not a metal-only edit")
        if command not in arity:
            raise Refused(number, f"unknown command '{command}'")
        if len(arguments) != arity[command]:
            raise Refused(number, f"{command} takes {arity[command]} argument(s), not {len(arguments)}")
        for argument in arguments:
            if re.search(r"[{}\s]", argument):
                raise Refused(number, f"name {argument} cannot be written to the odb script")
        if command == "connect" and "/" not in arguments[0]:
            raise Refused(number, f"port {arguments[0]} cannot be rewired, ports are fixed")
        getattr(patch, command)(number, *arguments)
    return patch.finish(last)


# OUTPUTS
def write_tcl(path, patch, source):
    lines = [f"# Written by scripts/eco_patch.py from {source}", "",
             "set block [ord::get_db_block]", "",
             "proc eco_pin {block instance pin} {",
             "  set inst [$block findInst $instance]",
             "  if {$inst eq \"NULL\"} {",
             "    error \"eco: no instance $instance\"",
             "  }",
             "  set iterm [$inst findITerm $pin]",
             "  if {$iterm eq \"NULL\"} {",
             "    error \"eco: no pin $instance/$pin\"",
             "  }",
             "  return $iterm",
             "}", "",
             "proc eco_net {block name} {",
             "  set net [$block findNet $name]",
             "  if {$net eq \"NULL\"} {",
             "    error \"eco: no net $name\"",
             "  }",
             "  return $net",
             "}", ""]
    instances = list(dict.fromkeys([edit[1] for edit in patch.edits if edit[0] in ("use", "connect", "disconnect")]))
    nets = [net for net in sorted(patch.changed) if net not in patch.declared]
    lines += ["# Spares are dont_touch in the base. The flag is lifted for the edits and",
              "# set again after them.",
              "set held {}",
              "foreach name [list " + " ".join(f"{{{name}}}" for name in instances) + "] {",
              "  set inst [$block findInst $name]",
              "  if {$inst eq \"NULL\"} {",
              "    error \"eco: no instance $name\"",
              "  }",
              "  if {[$inst isDoNotTouch]} {",
              "    $inst setDoNotTouch 0",
              "    lappend held $inst",
              "  }",
              "}",
              "foreach name [list " + " ".join(f"{{{name}}}" for name in nets) + "] {",
              "  set net [eco_net $block $name]",
              "  if {[$net isDoNotTouch]} {",
              "    $net setDoNotTouch 0",
              "    lappend held $net",
              "  }",
              "}", ""]
    for edit in patch.edits:
        kind = edit[0]
        if kind == "use":
            lines.append(f"# spare {edit[1]}")
        elif kind == "net":
            lines.append(f"if {{[odb::dbNet_create $block {{{edit[1]}}}] eq \"NULL\"}} {{")
            lines.append(f"  error \"eco: net {edit[1]} not created\"")
            lines.append("}")
        elif kind == "connect":
            _, instance, pin, net, tied = edit
            if tied:
                lines.append(f"[eco_pin $block {{{instance}}} {pin}] disconnect")
            lines.append(f"[eco_pin $block {{{instance}}} {pin}] connect [eco_net $block {{{net}}}]")
        elif kind == "disconnect":
            lines.append(f"[eco_pin $block {{{edit[1]}}} {edit[2]}] disconnect")
    lines += ["", "foreach object $held {", "  $object setDoNotTouch 1", "}"]
    Path(path).write_text("\n".join(lines) + "\n")


def write_summary(path, patch):
    lines = []
    clusters = set()
    for instance in sorted(patch.claimed, key=lambda name: patch.claimed[name]):
        cell = patch.layout.cells[instance]
        cluster = SPARE.match(instance).group(1)
        clusters.add(int(cluster))
        lines.append(f"cell {instance} {cell['master']} cluster {cluster} at {cell['x']:.3f} {cell['y']:.3f} "
                     f"{cell['orient']} {cell['status']}")
    lines.extend(f"cluster {cluster}" for cluster in sorted(clusters))
    lines.extend(f"net {net}" for net in sorted(patch.changed))
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check a metal-only ECO patch and write its odb edits.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--summary")
    arguments = parser.parse_args()

    for path in [arguments.def_file, arguments.patch, *arguments.lef]:
        if not Path(path).is_file():
            sys.exit(f"eco_patch: no file {path}")
    patch = Patch(read_def(arguments.def_file), read_lef(arguments.lef))
    try:
        faults = run_patch(arguments.patch, patch)
    except Refused as fault:
        faults = [fault]
    for fault in faults:
        print(f"REFUSED line {fault.line}: {fault.reason}")
    if faults:
        sys.exit(1)

    if arguments.tcl:
        write_tcl(arguments.tcl, patch, arguments.patch)
    if arguments.summary:
        write_summary(arguments.summary, patch)
    clusters = sorted({SPARE.match(name).group(1) for name in patch.claimed}, key=int)
    print(f"eco_patch: {len(patch.claimed)} spares claimed in clusters {' '.join(clusters)}, "
          f"{len(patch.changed)} nets change")
    for net in sorted(patch.changed):
        drivers, loads = patch.drivers_and_loads(net)
        if drivers and not loads and not TIE_NET.match(net):
            print(f"note: net {net} keeps its driver {drivers[0]} and has no load left")


if __name__ == "__main__":
    main()
