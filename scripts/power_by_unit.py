#!/usr/bin/env python3
"""Splits a power run's instance table by unit and by kind, and checks its totals against the run."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

from gate_netlist import NetlistError, clock_network, input_nets, load, output_nets

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["clock", "register", "combinational", "macro"]
KIND_FIGURES = {"clock": "clock_power_mw", "register": "sequential_power_mw",
                "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
PARTS = {"internal": "internal_power_mw", "switching": "switching_power_mw", "leakage": "leakage_power_mw"}

UNITS = {"u_input": "input", "g_lane": "key lane", "g_bank": "bank", "u_drain": "drain", "u_ring": "ring"}
UNIT_NAME = re.compile(r"^(\w+?)(?:\[(\d+)\])?\.")
CLOCK_NETWORK = "clock network"
MACROS = "SRAM macros"
SPARES = "spares"
OTHERS = "others"


class PowerError(Exception):
    pass


# INPUTS
def read_table(path):
    rows = {}
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle, delimiter="\t")
            header = next(reader, None)
            if header != COLUMNS:
                raise PowerError(f"{path}: header {header}, expected {COLUMNS}")
            for number, fields in enumerate(reader, start=2):
                if len(fields) != len(COLUMNS):
                    raise PowerError(f"{path}:{number}: {len(fields)} fields")
                try:
                    internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
                except ValueError:
                    raise PowerError(f"{path}:{number}: cannot read '{' '.join(fields[2:])}'")
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    raise PowerError(f"{path}:{number}: parts do not add up to the total")
                if fields[0] in rows:
                    raise PowerError(f"{path}:{number}: instance {fields[0]} twice")
                rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    except OSError as error:
        raise PowerError(f"cannot read {path}: {error}")
    if not rows:
        raise PowerError(f"{path} lists no instance")
    return rows


def read_figures(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    wanted = ["power_mw", *KIND_FIGURES.values(), *PARTS.values()]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise PowerError(f"{path} has no {', '.join(missing)}")
    return figures


def drop_adders(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise PowerError(f"cannot read {path}: {error}")
    adders = limits.get("power", {}).get("macro_mw", {})
    if not adders:
        raise PowerError(f"{path} has no [power] macro_mw")
    return adders


# UNITS
def named_unit(name, cell):
    if cell.memory:
        return MACROS
    if name.startswith("spare_"):
        return SPARES
    match = UNIT_NAME.match(name)
    if match and match.group(1) in UNITS:
        label = UNITS[match.group(1)]
        return f"{label} {match.group(2)}" if match.group(2) is not None else label
    if match or "$_" in name:
        return OTHERS
    return None


def vote(names, unit):
    votes = Counter(unit[name] for name in names if unit.get(name) not in (None, MACROS, CLOCK_NETWORK))
    if not votes:
        return None
    best = max(votes.values())
    return min(label for label, count in votes.items() if count == best)


def assign_units(netlist, cells, clock_instances):
    """Unit of every instance: by its name, else by the cells it drives, else by its drivers."""
    unit = {}
    how = Counter()
    for name, instance in netlist.instances.items():
        unit[name] = named_unit(name, cells[instance.cell])
        how["by name"] += unit[name] is not None
    # The macros vote for their bank
    home = dict(unit)
    for name, label in unit.items():
        if label == MACROS:
            home[name] = f"bank {UNIT_NAME.match(name).group(2)}"

    def neighbours(instance, forward):
        nets = output_nets(instance, cells) if forward else input_nets(instance, cells)
        if forward:
            return [other.name for net in nets for other, _ in netlist.loads.get(net, []) if other is not None]
        return [netlist.drivers[net][0].name for net in nets
                if net in netlist.drivers and netlist.drivers[net][0] is not None]

    # Clock cells behind a gate
    for name in sorted(clock_instances):
        if unit[name] is not None:
            continue
        current = netlist.instances[name]
        label = CLOCK_NETWORK
        for _ in range(len(netlist.instances)):
            drivers = neighbours(current, forward=False)
            if len(drivers) != 1 or drivers[0] not in clock_instances:
                break
            current = netlist.instances[drivers[0]]
            if cells[current.cell].clock_gate and home.get(current.name) not in (None, OTHERS):
                label = home[current.name]
                break
        unit[name] = home[name] = label
        how["by clock gate" if label != CLOCK_NETWORK else "on the clock tree"] += 1

    for forward in (True, False):
        open_names = sorted(name for name, label in home.items() if label is None)
        links = {name: neighbours(netlist.instances[name], forward) for name in open_names}
        while open_names:
            found = {name: vote(links[name], home) for name in open_names}
            found = {name: label for name, label in found.items() if label is not None}
            if not found:
                break
            home.update(found)
            unit.update(found)
            how["by the cells they drive" if forward else "by their drivers"] += len(found)
            open_names = [name for name in open_names if name not in found]
    how["left to others"] = sum(label is None for label in unit.values())
    return {name: label or OTHERS for name, label in unit.items()}, how


def gate_feed(netlist, cells, name):
    sinks = [sink for net in output_nets(netlist.instances[name], cells) for sink in netlist.loads.get(net, [])]
    if len(sinks) != 1 or sinks[0][0] is None:
        return False
    instance, pin = sinks[0]
    return cells[instance.cell].clock_gate and pin == cells[instance.cell].gate_clock_pin


def kind_of(name, cell, clock_instances):
    if cell.memory:
        return "macro"
    if name in clock_instances:
        return "clock"
    if cell.sequential:
        return "register"
    return "combinational"


# REPORT
def unit_order(label):
    fixed = ["input", "key lane", "bank", "drain", "ring", CLOCK_NETWORK, MACROS, SPARES, OTHERS]
    base, _, index = label.rpartition(" ") if label[-1].isdigit() else (label, "", "")
    return (fixed.index(base) if base in fixed else len(fixed), int(index) if index else -1)


def table(title, rows, columns):
    width = max(len(label) for label in rows) + 2
    lines = [title, f"{'unit':<{width}}" + "".join(f"{column:>15}" for column in columns)]
    for label, values in rows.items():
        lines.append(f"{label:<{width}}" + "".join(f"{value:>15.3f}" for value in values))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", type=Path, help="power/instances.tsv of a power run")
    parser.add_argument("--report", type=Path, required=True, help="report.json of the same run")
    parser.add_argument("--limits", type=Path, required=True, help="the grade's limit file, for the drop adder")
    parser.add_argument("--netlist", type=Path, required=True, help="the layout's netlist")
    parser.add_argument("--lib", type=Path, nargs="+", required=True, help="Liberty of every cell and macro")
    parser.add_argument("--clock", action="append", required=True, help="clock input port")
    parser.add_argument("--tolerance", type=float, default=0.5, help="largest mismatch with the run, percent")
    parser.add_argument("--title", default="")
    parser.add_argument("--csv", type=Path, help="unit, kind and power in mW, one a line")
    arguments = parser.parse_args()

    try:
        rows = read_table(arguments.instances)
        figures = read_figures(arguments.report)
        adders = drop_adders(arguments.limits)
        netlist, cells = load(arguments.netlist, arguments.lib)
        clock_instances = clock_network(netlist, cells, arguments.clock)
    except (PowerError, NetlistError) as error:
        print(f"power_by_unit: {error}", file=sys.stderr)
        return 1

    missing = sorted(set(netlist.instances) - set(rows))
    if missing:
        print(f"power_by_unit: {len(missing)} netlist instances are not in {arguments.instances}, "
              f"such as {missing[0]}", file=sys.stderr)
        return 1
    units, how = assign_units(netlist, cells, clock_instances)

    # SPLIT
    by_unit = defaultdict(lambda: dict.fromkeys(KINDS, 0.0))
    by_kind = dict.fromkeys(KINDS, 0.0)
    parts = dict.fromkeys(PARTS, 0.0)
    macro_count = Counter()
    physical = Counter()
    for name, (cell_name, internal, switching, leakage, total) in rows.items():
        instance = netlist.instances.get(name)
        if instance is None:
            # fill, taps and end caps are in the layout only
            physical[cell_name] += 1
            kind, label = "combinational", OTHERS
        else:
            cell = cells[instance.cell]
            if instance.cell != cell_name:
                print(f"power_by_unit: {name} is {cell_name} in the table and {instance.cell} in the netlist",
                      file=sys.stderr)
                return 1
            kind, label = kind_of(name, cell, clock_instances), units[name]
            if kind == "macro":
                macro_count[cell_name] += 1
        by_unit[label][kind] += total
        by_kind[kind] += total
        for part, value in zip(PARTS, (internal, switching, leakage)):
            parts[part] += value

    adder = 0.0
    for cell_name, count in macro_count.items():
        if cell_name not in adders:
            print(f"power_by_unit: {arguments.limits} gives no drop adder for {cell_name}", file=sys.stderr)
            return 1
        adder += count * adders[cell_name]

    # TABLES
    if arguments.title:
        print(arguments.title)
    labels = sorted(by_unit, key=unit_order)
    print(table("Power by unit and kind, mW (the SRAM view's own power, without the drop adder)",
                {label: [*by_unit[label].values(), sum(by_unit[label].values())] for label in labels},
                [*KINDS, "total"]))
    total = sum(by_kind.values())
    print(f"{'total':<{max(len(label) for label in labels) + 2}}"
          + "".join(f"{value:>15.3f}" for value in [*by_kind.values(), total]))
    logic = total - by_kind["macro"]
    print(f"logic {logic:.3f} mW, SRAM view {by_kind['macro']:.3f} mW in {sum(macro_count.values())} "
          f"macro{'s' if sum(macro_count.values()) != 1 else ''}, "
          f"drop adder {adder:.3f} mW, block {total:.3f} mW")
    feeds = [name for name, label in units.items() if label == CLOCK_NETWORK and gate_feed(netlist, cells, name)]
    print(f"{CLOCK_NETWORK}: {sum(label == CLOCK_NETWORK for label in units.values())} cells, {len(feeds)} of them "
          f"feeding one clock gate each ({sum(rows[name][4] for name in feeds):.3f} mW)")
    print("netlist instances placed in a unit: " + ", ".join(f"{count} {way}" for way, count in how.items()))
    if physical:
        print(f"{sum(physical.values())} layout-only instances ({', '.join(sorted(physical)[:3])}, ...) "
              f"are counted under {OTHERS}")
    others = sorted({UNIT_NAME.match(name).group(1) for name, label in units.items()
                     if label == OTHERS and UNIT_NAME.match(name)})
    if others:
        print(f"{OTHERS} also hold the top level's own registers and {', '.join(others)}")

    # AGAINST THE RUN
    ours = {"power_mw": total + adder, **{KIND_FIGURES[kind]: value for kind, value in by_kind.items()},
            **{PARTS[part]: value for part, value in parts.items()}}
    ours["macro_power_mw"] += adder
    print(f"{'figure':<24}{'table':>12}{'run':>12}{'diff %':>9}")
    failed = False
    for name, value in ours.items():
        reference = figures[name]
        difference = 100.0 * (value - reference) / reference if reference else (0.0 if value == 0 else 100.0)
        verdict = "MATCH" if abs(difference) <= arguments.tolerance else "MISS"
        failed |= verdict == "MISS"
        print(f"{name:<24}{value:>12.3f}{reference:>12.3f}{difference:>9.3f}  {verdict}")

    if arguments.csv:
        arguments.csv.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["unit", *KINDS, "total"])
            for label in labels:
                writer.writerow([label, *(f"{value:.4f}" for value in by_unit[label].values()),
                                 f"{sum(by_unit[label].values()):.4f}"])
    if failed:
        print(f"power_by_unit: the table of {arguments.instances} misses {arguments.report} "
              f"by more than {arguments.tolerance}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
