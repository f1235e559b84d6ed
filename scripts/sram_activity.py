#!/usr/bin/env python3
"""SRAM port edges per bank in the bench's workload window, and the SRAM view's power with gated port clocks."""

import argparse
import csv
import json
import re
import sys
import tomllib
from pathlib import Path

BANKS = 8
RUN = re.compile(r"^run (\S+) seed (-?\d+) core period (\d+\.\d+) ns$")
FIGURE = re.compile(r"^FIGURE (workload_start_ns|workload_end_ns) (-?\d+)$")
WINDOW = re.compile(r"^SRAM_ACTIVITY window edges (\d+) first_ns (\S+) last_ns (\S+) period_ns (\S+)$")
BANK = re.compile(r"^SRAM_ACTIVITY bank (\d+) write_enable (\d+) read_enable (\d+) wclk (\d+) rclk (\d+)$")


class ActivityError(Exception):
    pass


# INPUTS
def design_period(path, clock="core_clk"):
    try:
        design = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise ActivityError(f"cannot read {path}: {error}")
    for entry in design.get("clocks", []):
        if entry.get("port") == clock:
            return float(entry["period_ns"])
    raise ActivityError(f"{path} has no clock {clock}")


def group_text(text, kind, name):
    match = re.search(rf"\b{kind}\s*\(\s*{re.escape(name)}\s*\)\s*\{{", text)
    if not match:
        raise ActivityError(f"no {kind}({name}) in the macro's Liberty")
    depth, position = 1, match.end()
    while depth:
        if position >= len(text):
            raise ActivityError(f"{kind}({name}) never closes")
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    return text[match.end():position - 1]


def macro_view(path, macro):
    """Energy of one edge of each port clock (pJ) and the leakage (mW) of the macro's view."""
    try:
        text = re.sub(r"/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    except OSError as error:
        raise ActivityError(f"cannot read {path}: {error}")
    if not re.search(r'voltage_unit\s*:\s*"1V"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text):
        raise ActivityError(f"{path}: units other than 1 V and 1 pF, which the energy reading does not scale")
    unit = re.search(r'leakage_power_unit\s*:\s*"1(uW|nW|mW)"', text)
    if not unit:
        raise ActivityError(f"{path}: no leakage_power_unit")
    cell = group_text(text, "cell", macro)
    leakage = re.search(r"cell_leakage_power\s*:\s*([\d.eE+-]+)\s*;", cell)
    if not leakage:
        raise ActivityError(f"{path}: {macro} has no cell_leakage_power")
    leakage_mw = float(leakage.group(1)) * {"uW": 1e-3, "nW": 1e-6, "mW": 1.0}[unit.group(1)]

    energies = {}
    for pin in ("rclk", "wclk"):
        body = group_text(cell, "pin", pin)
        if re.search(r"\bwhen\s*:", body):
            raise ActivityError(f"{path}: {pin} charges its energy under a condition, which the estimate leaves out")
        values = []
        for edge in ("rise_power", "fall_power"):
            tables = re.findall(rf"{edge}\s*\([^)]*\)\s*\{{[^}}]*values\s*\(([^)]*)\)", body)
            if not tables:
                raise ActivityError(f"{path}: {pin} has no {edge}")
            values.append({float(value) for table in tables for value in re.findall(r"[\d.eE+-]+", table)})
        if len(values[0] | values[1]) != 1:
            raise ActivityError(f"{path}: {pin} energy depends on slew or edge ({sorted(values[0] | values[1])})")
        energies[pin] = values[0].pop()
    if energies["rclk"] != energies["wclk"]:
        raise ActivityError(f"{path}: rclk and wclk charge {energies['rclk']} and {energies['wclk']} pJ")
    return energies["rclk"], leakage_mw


def read_run(log, period, test, seed):
    faults = []
    try:
        lines = [line.strip() for line in Path(log).read_text(errors="replace").splitlines()]
    except OSError as error:
        raise ActivityError(f"cannot read {log}: {error}")
    exit_file = Path(log).with_suffix(".exit")
    try:
        status = int(exit_file.read_text().strip())
    except (OSError, ValueError):
        raise ActivityError(f"no exit status in {exit_file}")
    if status != 0:
        faults.append(f"the simulator exited {status}")
    if "BENCH PASS" not in lines:
        faults.append("no BENCH PASS")

    header = [RUN.match(line) for line in lines if line.startswith("run ")]
    if len(header) != 1 or header[0] is None:
        raise ActivityError(f"{log}: no single parsed run line")
    seen_test, seen_seed, seen_period = header[0].groups()
    if seen_test != test or int(seen_seed) != seed:
        faults.append(f"the log is of {seen_test} seed {seen_seed}, not {test} seed {seed}")
    if abs(float(seen_period) - period) > 5e-4:
        faults.append(f"the bench ran at {seen_period} ns and the design file gives {period} ns")

    figures = {}
    for line in lines:
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
        elif line.startswith("FIGURE workload_"):
            raise ActivityError(f"{log}: cannot read '{line}'")
    for name in ("workload_start_ns", "workload_end_ns"):
        if name not in figures:
            raise ActivityError(f"{log}: no FIGURE {name}")

    windows = [WINDOW.match(line) for line in lines if line.startswith("SRAM_ACTIVITY window")]
    if len(windows) != 1 or windows[0] is None:
        raise ActivityError(f"{log}: no single parsed SRAM_ACTIVITY window line")
    edges = int(windows[0].group(1))
    first, last = float(windows[0].group(2)), float(windows[0].group(3))
    banks = {}
    for line in lines:
        if line.startswith("SRAM_ACTIVITY bank"):
            match = BANK.match(line)
            if not match:
                raise ActivityError(f"{log}: cannot read '{line}'")
            bank, *counts = (int(value) for value in match.groups())
            banks[bank] = counts
    if sorted(banks) != list(range(BANKS)):
        raise ActivityError(f"{log}: activity of banks {sorted(banks)}, expected 0 to {BANKS - 1}")

    # The window's figures are whole nanoseconds and its first edge is one period after it opens
    start, end = figures["workload_start_ns"], figures["workload_end_ns"]
    if edges == 0:
        faults.append("no core edge counted in the window")
    else:
        if abs(first - period - start) > 0.5 + 1e-3 or abs(last - end) > 0.5 + 1e-3:
            faults.append(f"edges counted from {first} to {last} ns, the window is {start} to {end} ns")
        if round((last - first) / period) + 1 != edges:
            faults.append(f"{edges} edges counted from {first} to {last} ns at {period} ns")
    for bank, (write, read, wclk, rclk) in sorted(banks.items()):
        if max(write, read, wclk, rclk) > edges:
            faults.append(f"bank {bank} counts more port edges than core edges")
        if (wclk, rclk) != (write, read):
            faults.append(f"bank {bank}: wclk rose {wclk} and rclk {rclk} times, "
                          f"at {write} and {read} edges with the enables high")
    return {"start": start, "end": end, "edges": edges, "banks": banks}, faults


def block_figures(report_path, limits_path, macro, count):
    try:
        report = json.loads(Path(report_path).read_text())
        limits = tomllib.loads(Path(limits_path).read_text())
    except (OSError, ValueError) as error:
        raise ActivityError(f"cannot read {error}")
    figures = report.get("figures", {})
    adder = limits.get("power", {}).get("macro_mw", {}).get(macro)
    if adder is None or "power_mw" not in figures or "workload_ns" not in figures:
        raise ActivityError(f"{report_path} or {limits_path} lacks power_mw, workload_ns or the drop adder")
    goal = next((entry.get("max") for entry in limits.get("goal", []) if entry.get("figure") == "block_power_mw"),
                None)
    return figures["power_mw"] - count * adder, figures["workload_ns"], goal


# REPORT
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    period_command = commands.add_parser("period", help="print the core period of a design file")
    period_command.add_argument("design", type=Path)
    report = commands.add_parser("report", help="judge the runs and estimate the SRAM power")
    report.add_argument("--lib", type=Path, required=True, help="the macro's Liberty")
    report.add_argument("--macro", default="fakeregfile_128x64")
    report.add_argument("--test", default="workload")
    report.add_argument("--seed", type=int, default=1)
    report.add_argument("--grade", nargs=3, action="append", required=True, metavar=("GRADE", "LOG", "DESIGN"))
    report.add_argument("--power", nargs=3, action="append", default=[], metavar=("GRADE", "REPORT", "LIMITS"),
                        help="the grade's power run on the ungated layout and its limit file")
    report.add_argument("--csv", type=Path)
    arguments = parser.parse_args()

    try:
        if arguments.command == "period":
            print(f"{design_period(arguments.design):g}")
            return 0
        energy, leakage = macro_view(arguments.lib, arguments.macro)
        runs = {}
        for grade, log, design in arguments.grade:
            period = design_period(design)
            runs[grade] = (period, *read_run(log, period, arguments.test, arguments.seed))
        power = {grade: block_figures(report_path, limits, arguments.macro, BANKS)
                 for grade, report_path, limits in arguments.power}
    except ActivityError as error:
        print(f"sram_activity: {error}", file=sys.stderr)
        return 1

    print(f"{arguments.macro}: {energy} pJ on every edge of rclk and of wclk, leakage {leakage * 1e3:.1f} uW")
    failed = False
    rows = []
    for grade, (period, run, faults) in runs.items():
        edges = run["edges"]
        print(f"\n{grade}: {arguments.test} seed {arguments.seed} at {period} ns, window {run['start']} to "
              f"{run['end']} ns, {edges} core edges")
        for fault in faults:
            print(f"sram_activity: {grade}: {fault}")
        failed |= bool(faults)
        if faults:
            continue
        ungated = 2 * 2 * energy / period + leakage
        print(f"{'bank':>4}{'write':>8}{'read':>8}{'write/kc':>10}{'read/kc':>9}{'gated mW':>10}{'ungated mW':>12}")
        total_gated = 0.0
        for bank, (write, read, _, _) in sorted(run["banks"].items()):
            gated = 2 * energy * (write + read) / (edges * period) + leakage
            total_gated += gated
            print(f"{bank:>4}{write:>8}{read:>8}{1000 * write / edges:>10.1f}{1000 * read / edges:>9.1f}"
                  f"{gated:>10.3f}{ungated:>12.3f}")
            rows.append([grade, period, bank, write, read, edges, f"{1000 * write / edges:.1f}",
                         f"{1000 * read / edges:.1f}", f"{gated:.4f}", f"{ungated:.4f}"])
        saving = BANKS * ungated - total_gated
        print(f"SRAM view, {BANKS} macros (estimate): {total_gated:.2f} mW gated, {BANKS * ungated:.2f} mW ungated, "
              f"{saving:.2f} mW less")
        if grade in power:
            block, workload_ns, goal = power[grade]
            if abs(workload_ns - (run["end"] - run["start"])) > 1e-6:
                print(f"sram_activity: {grade}: the power run's window is {workload_ns} ns, "
                      f"the bench's {run['end'] - run['start']} ns")
                failed = True
                continue
            print(f"block power (estimate): {block:.2f} mW in the power run, {block - saving:.2f} mW with gated ports"
                  + (f", goal at most {goal} mW" if goal is not None else ""))

    if arguments.csv:
        arguments.csv.parent.mkdir(parents=True, exist_ok=True)
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["grade", "period_ns", "bank", "write_edges", "read_edges", "core_edges",
                             "write_per_kcycle", "read_per_kcycle", "gated_mw", "ungated_mw"])
            writer.writerows(rows)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
