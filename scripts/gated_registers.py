#!/usr/bin/env python3
"""Share of the registers of a gate-level netlist whose clock comes through a clock gate, by unit."""

import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

from gate_netlist import NetlistError, load
from power_by_unit import OTHERS, named_unit, unit_order

GATED = "gate"
TREE = "tree"
LOGIC = "logic"


def clock_source(netlist, cells, instance, pin):
    """What feeds a clock pin when buffers and inverters are looked through: a gate, a port or other logic."""
    nets = instance.pins.get(pin) or [None]
    net = nets[0]
    for _ in range(len(netlist.instances) + 1):
        if net is None:
            raise NetlistError(f"{instance.name}: clock pin {pin} is open")
        if net not in netlist.drivers:
            raise NetlistError(f"{instance.name}: clock net {net} has no driver")
        driver, driver_pin = netlist.drivers[net]
        if driver is None:
            return TREE, driver_pin
        cell = cells[driver.cell]
        if cell.clock_gate:
            return GATED, driver.name
        inputs = [nets for name, nets in driver.pins.items() if cell.pins.get(name) == "input" and nets]
        if cell.sequential or cell.memory or len(inputs) != 1 or len(inputs[0]) != 1:
            return LOGIC, driver.name
        net = inputs[0][0]
    raise NetlistError(f"{instance.name}: clock path loops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lib", type=Path, nargs="+", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    try:
        netlist, cells = load(arguments.netlist, arguments.lib)
        counts = defaultdict(Counter)
        macro_pins = Counter()
        logic_examples = []
        for name in sorted(netlist.instances):
            instance = netlist.instances[name]
            cell = cells[instance.cell]
            if not (cell.sequential or cell.memory):
                continue
            if not cell.clock_pins:
                raise NetlistError(f"{name}: {instance.cell} has no clock pin in its Liberty")
            for pin in sorted(cell.clock_pins):
                source, through = clock_source(netlist, cells, instance, pin)
                if cell.memory:
                    macro_pins[source] += 1
                    continue
                counts[named_unit(name, cell) or OTHERS][source] += 1
                if source == LOGIC and len(logic_examples) < 3:
                    logic_examples.append(f"{name} through {through}")
    except NetlistError as error:
        print(f"gated_registers: {error}", file=sys.stderr)
        return 1
    if not counts:
        print(f"gated_registers: {arguments.netlist} has no register", file=sys.stderr)
        return 1

    if arguments.title:
        print(arguments.title)
    labels = sorted(counts, key=unit_order)
    width = max(len(label) for label in labels) + 2
    print(f"{'unit':<{width}}{'registers':>10}{'gated':>8}{'share %':>9}{'ungated':>9}{'logic':>7}")
    total = Counter()
    for label in [*labels, "total"]:
        row = counts[label] if label != "total" else total
        registers = sum(row.values())
        print(f"{label:<{width}}{registers:>10}{row[GATED]:>8}{100.0 * row[GATED] / registers:>9.1f}"
              f"{row[TREE]:>9}{row[LOGIC]:>7}")
        if label != "total":
            total.update(row)
    print(f"SRAM clock pins: {sum(macro_pins.values())}, {macro_pins[GATED]} behind a clock gate")
    if logic_examples:
        print("clocked through other logic: " + "; ".join(logic_examples))
    return 0


if __name__ == "__main__":
    sys.exit(main())
