#!/usr/bin/env python3
"""Write a speed grade's design file from the release's design.json.

The grade's locked limits give the core clock's functional period, and the
design file carries it to the bench, the constraints and sign-off. Nothing else
changes, so the two grades share every source, bench run and seed. The file is
rewritten only when its content changes, so that make reruns no stage for a
date alone. With --check the script writes nothing and fails where the design
file's period is not the limits' one."""
import argparse
import json
import sys
import tomllib
from pathlib import Path


def limit_period(limits_path, clock):
    limits = tomllib.loads(Path(limits_path).read_text())
    for entry in limits.get("timing", {}).get("clock", []):
        modes = entry.get("modes", ["func"])
        if entry.get("name") == clock and "func" in modes and "period_ns" in entry:
            return float(entry["period_ns"])
    sys.exit(f"grade_design: {limits_path} has no functional period_ns for {clock}")


def design_clock(design, clock, source):
    for entry in design["clocks"]:
        if entry["port"] == clock:
            return entry
    sys.exit(f"grade_design: {source} has no clock {clock}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="the release's design file")
    parser.add_argument("--limits", required=True, help="the grade's locked limits")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--out", help="the grade's design file")
    parser.add_argument("--check", action="store_true", help="only compare --design with --limits")
    arguments = parser.parse_args()

    period = limit_period(arguments.limits, arguments.clock)
    design = json.loads(Path(arguments.design).read_text())
    entry = design_clock(design, arguments.clock, arguments.design)

    if arguments.check:
        if entry["period_ns"] != period or entry["target_ns"] != period:
            sys.exit(f"grade_design: MISS {arguments.design} times {arguments.clock} at "
                     f"{entry['period_ns']} ns (target {entry['target_ns']} ns), {arguments.limits} at {period} ns")
        print(f"grade_design: {arguments.design} times {arguments.clock} at {period} ns, as {arguments.limits}")
        return

    if not arguments.out:
        sys.exit("grade_design: --out or --check is needed")
    entry["period_ns"] = period
    entry["target_ns"] = period
    text = json.dumps(design, indent=2) + "\n"
    out = Path(arguments.out)
    if out.is_file() and out.read_text() == text:
        print(f"grade_design: {out} unchanged, {arguments.clock} at {period} ns")
        return
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"grade_design: {out} written, {arguments.clock} at {period} ns from {arguments.limits}")


if __name__ == "__main__":
    main()
