#!/usr/bin/env python3
"""Judges the clock tree from the timer's sink lists at every corner and mode."""

import argparse
import statistics
import sys
from pathlib import Path


class ReportError(Exception):
    pass


def read_run(path):
    run = {"sinks": [], "slews": [], "slew_limits": {}}
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error}") from error
    for line in lines:
        key, _, rest = line.partition(" ")
        fields = rest.split()
        if key == "sink":
            run["sinks"].append((fields[0], fields[1], float(fields[2]), float(fields[3])))
        elif key == "slew":
            run["slews"].append((fields[0], fields[1], float(fields[2]), float(fields[3])))
        elif key == "slew_limit":
            if fields != ["none"]:
                run["slew_limits"][fields[0]] = float(fields[1])
        elif key in ("macro_pins", "inverted"):
            run[key] = int(fields[0])
        else:
            run[key] = rest
    for key in ("mode", "corner", "parasitics", "macro_pins"):
        if key not in run:
            raise ReportError(f"{path}: no '{key}' line")
    if not run["sinks"]:
        raise ReportError(f"{path}: no sink of the clock")
    return run


def summary(run):
    late = [sink[3] for sink in run["sinks"]]
    early = [sink[2] for sink in run["sinks"]]
    flops = [sink[3] for sink in run["sinks"] if sink[1] == "flop"]
    macros = [sink[3] for sink in run["sinks"] if sink[1] == "macro"]
    gates = [sink for sink in run["sinks"] if sink[1] == "gate"]
    registers = flops + macros
    return {
        "flops": len(flops),
        "gates": len(gates),
        "macros": len(macros),
        "insertion_min": min(late),
        "insertion_max": max(late),
        "skew": max(late) - min(late),
        "skew_early": max(early) - min(early),
        "skew_registers": max(registers) - min(registers) if registers else float("nan"),
        "flop_mean": statistics.fmean(flops) if flops else float("nan"),
        "macro_mean": statistics.fmean(macros) if macros else float("nan"),
        "advance": statistics.fmean(flops) - statistics.fmean(macros) if flops and macros else float("nan"),
        "latest": max(run["sinks"], key=lambda sink: sink[3])[0],
        "earliest": min(run["sinks"], key=lambda sink: sink[3])[0],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, nargs="+", help="sink lists written by clock_report.tcl")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--judge-corner", default="SS")
    parser.add_argument("--max-insertion", type=float, default=350.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=80.0, help="ps")
    arguments = parser.parse_args()

    failed = []
    runs = []
    for path in arguments.runs:
        try:
            runs.append(read_run(path))
        except (ReportError, ValueError, IndexError) as error:
            failed.append(str(error))

    print(f"{arguments.clock}: insertion and skew from the late rising arrival, in ps")
    print("(early: skew of the early arrivals, no gate: skew over flops and macros alone, "
          "advance: mean flop arrival minus mean macro arrival)")
    print(f"{'corner':6} {'mode':5} {'flops':>6} {'gates':>5} {'macro':>5} {'ins min':>8} {'ins max':>8} "
          f"{'skew':>7} {'early':>7} {'no gate':>7} {'flops':>8} {'macros':>8} {'advance':>8}")
    for run in runs:
        figures = summary(run)
        print(f"{run['corner']:6} {run['mode']:5} {figures['flops']:6d} {figures['gates']:5d} {figures['macros']:5d} "
              f"{figures['insertion_min']:8.1f} {figures['insertion_max']:8.1f} {figures['skew']:7.1f} "
              f"{figures['skew_early']:7.1f} {figures['skew_registers']:7.1f} {figures['flop_mean']:8.1f} {figures['macro_mean']:8.1f} "
              f"{figures['advance']:8.1f}")
        where = f"{run['corner']} {run['mode']}"
        if figures["macros"] != run["macro_pins"] or run["macro_pins"] == 0:
            failed.append(f"{where}: {figures['macros']} of {run['macro_pins']} macro clock pins reached")
        if run["corner"] == arguments.judge_corner:
            if figures["insertion_max"] > arguments.max_insertion:
                failed.append(f"{where}: insertion {figures['insertion_max']:.1f} ps over {arguments.max_insertion:g} "
                              f"at {figures['latest']}")
            if figures["skew"] > arguments.max_skew:
                failed.append(f"{where}: skew {figures['skew']:.1f} ps over {arguments.max_skew:g} "
                              f"({figures['earliest']} to {figures['latest']})")

    print()
    print(f"parasitics: {', '.join(sorted({run['parasitics'] for run in runs})) or 'none'}")
    print(f"judged at {arguments.judge_corner}, insertion at most {arguments.max_insertion:g} ps, "
          f"skew at most {arguments.max_skew:g} ps")
    if not any(run["corner"] == arguments.judge_corner for run in runs):
        failed.append(f"no run at {arguments.judge_corner}")

    limited = [run for run in runs if run["slew_limits"]]
    if not limited:
        print("clock-path slew: the constraints set no set_max_transition -clock_path, so no limit is checked")
    for run in limited:
        limits = ", ".join(f"{name} {value:g}" for name, value in run["slew_limits"].items())
        over = [slew for slew in run["slews"] if slew[2] > slew[3]]
        worst = max(run["slews"], key=lambda slew: slew[2] - slew[3], default=None)
        print(f"clock-path slew {run['corner']} {run['mode']}: limits {limits}, {len(run['slews'])} pins, "
              f"{len(over)} over" + (f", worst {worst[2]:.1f} ps at {worst[0]}" if worst else ""))
        if not run["slews"]:
            failed.append(f"{run['corner']} {run['mode']}: no clock-tree pin read for the slew limit")
        if over:
            failed.append(f"{run['corner']} {run['mode']}: {len(over)} clock-tree pins over their slew limit")

    for reason in failed:
        print(f"clock_report: FAIL {reason}")
    if not failed:
        print("clock_report: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
