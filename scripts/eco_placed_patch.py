#!/usr/bin/env python3
"""Put a gate-level ECO patch onto the base's placed netlist, for the equivalence proof."""

import argparse
import re
import sys

from check_macro_clocks import FLOP, INVERTER, NetlistError, find_drivers, read_netlist, trace

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
SYNTH_FLOP = re.compile(r"^\s+(?:DFF|SDF|ASYNC_DFF)\S*\s+(\\\S+|\S+)\s*\(", re.M)


class Refused(Exception):
    pass


def verilog_name(name):
    return name if PLAIN_NAME.match(name) else f"\\{name} "


def patch_name(word):
    return word.replace("\\", "")


def read_patch(path):
    commands = []
    with open(path) as patch:
        for number, line in enumerate(patch, 1):
            words = line.split("#", 1)[0].split()
            if words:
                commands.append((number, words))
    return commands


# SOURCES
# A net's source is the first cell behind it that is no buffer or inverter,
# with the parity of the inverters passed. Repair renames and rebuilds those
# chains after placement, so a name can carry another polarity in each
# netlist, and only the source counts.
class Side:
    def __init__(self, path):
        self.netlist = read_netlist(path)
        self.drivers = find_drivers(self.netlist)
        self.instances = {instance.name: instance for instance in self.netlist.instances}
        self.cache = {}

    def source(self, net):
        if net not in self.cache:
            found = trace(self.drivers, net, True)
            if found.kind == "cell":
                key = (found.name, found.pin)
                root = found.instance.pins[found.pin][0]
            elif found.kind == "port":
                key = ("port", found.name)
                root = found.name
            else:
                key, root = None, None
            self.cache[net] = (key, found.inverters % 2, root, found)
        return self.cache[net]

    def pin_net(self, instance, pin):
        nets = self.instances[instance].pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None


def describe(found):
    return f"{found.name} ({found.cell})" if found.cell else found.name


class Placer:
    def __init__(self, final, placed):
        self.final = final
        self.placed = placed
        self.nets = {}
        self.declared = []
        self.inverters = []
        self.edits = {}
        self.renamed = []
        self.by_source = None

    def placed_source_nets(self):
        if self.by_source is None:
            self.by_source = {}
            for net in self.placed.drivers:
                key, parity, _, _ = self.placed.source(net)
                if key:
                    self.by_source.setdefault((key, parity), []).append(net)
        return self.by_source

    def same_source(self, net, where):
        key, parity, root, found = self.final.source(net)
        if key is None:
            raise Refused(f"{where}: net {net} has no single source ({found.kind})")
        if key[0] == "port":
            placed_root = root
        elif key[0] in self.placed.instances:
            placed_root = self.placed.pin_net(*key)
        else:
            placed_root = None
        if placed_root is None or self.placed.source(placed_root)[0] != key:
            raise Refused(f"{where}: net {net} comes from {describe(found)}, which the placed netlist lacks")
        return key, parity, placed_root

    # The net of the placed netlist that carries what net carries in the final
    # one: the same name if it has the same source and parity, else another
    # such net, else an inverter added behind the source.
    def net_for(self, net, where):
        if net in self.nets:
            return self.nets[net]
        key, parity, root = self.same_source(net, where)
        if net in self.placed.drivers and self.placed.source(net)[:2] == (key, parity):
            chosen = net
        elif parity == 0:
            chosen = root
        elif self.placed_source_nets().get((key, parity)):
            chosen = min(self.placed_source_nets()[(key, parity)], key=lambda name: (len(name), name))
        else:
            chosen = f"eco_placed_inv{len(self.inverters)}"
            self.inverters.append((chosen, root))
            self.declared.append(chosen)
        self.nets[net] = chosen
        return chosen

    def check_pin(self, instance, pin, where):
        if instance not in self.placed.instances:
            raise Refused(f"{where}: no instance {instance} in the placed netlist")
        if instance.startswith("spare_"):
            return
        final_net = self.final.pin_net(instance, pin)
        placed_net = self.placed.pin_net(instance, pin)
        if final_net is None or placed_net is None:
            raise Refused(f"{where}: {instance}/{pin} is open in one netlist")
        if self.final.source(final_net)[:2] != self.placed.source(placed_net)[:2]:
            raise Refused(f"{where}: {instance}/{pin} carries another signal in the placed netlist")

    def run(self, commands):
        for number, words in commands:
            where = f"line {number}"
            command = words[0]
            if command == "use":
                if patch_name(words[1]) not in self.placed.instances:
                    raise Refused(f"{where}: no spare {patch_name(words[1])} in the placed netlist")
            elif command == "net":
                self.nets[patch_name(words[1])] = patch_name(words[1])
                self.declared.append(patch_name(words[1]))
            elif command in ("connect", "disconnect"):
                instance, pin = patch_name(words[1]).rsplit("/", 1)
                self.check_pin(instance, pin, where)
                if command == "disconnect":
                    self.edits.setdefault(instance, {})[pin] = None
                else:
                    self.edits.setdefault(instance, {})[pin] = self.net_for(patch_name(words[2]), where)
            else:
                raise Refused(f"{where}: unknown command {command}")

    # A claimed spare flop takes the name of the register that the ECO's
    # synthesis adds, where that pairing is the only one.
    def name_flops(self, commands, synthesis):
        claimed = [patch_name(words[1]) for _, words in commands
                   if words[0] == "use" and FLOP.match(self.placed.instances[patch_name(words[1])].cell)]
        if not claimed or not synthesis:
            return
        base = {instance.name for instance in self.placed.netlist.instances if FLOP.match(instance.cell)}
        with open(synthesis) as netlist:
            flops = SYNTH_FLOP.findall(netlist.read())
        added = sorted({name.lstrip("\\") for name in flops} - base)
        if len(claimed) == 1 and len(added) == 1:
            self.renamed.append((claimed[0], added[0]))
        else:
            print(f"eco_placed_patch: {len(claimed)} spare flops and {len(added)} new registers, names kept")


# OUTPUT
def write(text, placer, path):
    for instance, pins in placer.edits.items():
        pattern = re.compile(r"^ (\S+) " + re.escape(verilog_name(instance)) + r"\s*\((.*?)\);", re.M | re.S)
        found = pattern.search(text)
        if not found:
            raise Refused(f"instance {instance} not found in the placed netlist's text")
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(2)))
        for pin, net in pins.items():
            if net is None:
                connections.pop(pin, None)
            else:
                connections[pin] = verilog_name(net).rstrip()
        body = ",\n    ".join(f".{pin}({net})" for pin, net in connections.items())
        name = dict(placer.renamed).get(instance, instance)
        head = f" {found.group(1)} {verilog_name(name).rstrip()} ("
        text = text[:found.start()] + head + body + ");" + text[found.end():]
    for old, new in placer.renamed:
        if old not in placer.edits:
            text = re.sub(r"^( \S+ )" + re.escape(verilog_name(old)), r"\g<1>" + verilog_name(new).replace("\\", r"\\"),
                          text, count=1, flags=re.M)

    first_wire = re.search(r"^ wire ", text, re.M)
    if not first_wire:
        raise Refused("the placed netlist declares no wire")
    wires = "".join(f" wire {verilog_name(name).rstrip()};\n" for name in placer.declared)
    text = text[:first_wire.start()] + wires + text[first_wire.start():]
    end = text.rindex("endmodule")
    if placer.inverters:
        masters = sorted({instance.cell for instance in placer.placed.netlist.instances if INVERTER.match(instance.cell)})
        if not masters:
            raise Refused("the placed netlist holds no inverter to copy")
    cells = "".join(f" {masters[0]} {name}_cell (.A({verilog_name(root).rstrip()}),\n    .Y({name}));\n"
                    for name, root in placer.inverters)
    text = text[:end] + cells + text[end:]
    with open(path, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", required=True, help="netlist of the base layout")
    parser.add_argument("--placed", required=True, help="netlist of the base's placement")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--synthesis", help="netlist of the ECO's synthesis, for register names")
    parser.add_argument("-o", "--out", required=True)
    arguments = parser.parse_args()

    try:
        commands = read_patch(arguments.patch)
        final = Side(arguments.final)
        placed = Side(arguments.placed)
        placer = Placer(final, placed)
        placer.run(commands)
        placer.name_flops(commands, arguments.synthesis)
        with open(arguments.placed) as netlist:
            write(netlist.read(), placer, arguments.out)
    except (Refused, NetlistError, OSError) as error:
        print(f"eco_placed_patch: REFUSED {error}")
        return 1

    other = sorted((net, chosen) for net, chosen in placer.nets.items() if chosen != net)
    print(f"eco_placed_patch: {len(placer.nets)} nets, {len(other)} under another name, "
          f"{len(placer.inverters)} inverters added")
    for net, chosen in other:
        print(f"  {net} is {chosen} on the placed netlist")
    for old, new in placer.renamed:
        print(f"  {old} is named {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
