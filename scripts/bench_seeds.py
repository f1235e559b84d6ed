#!/usr/bin/env python3
"""Judges the workload figure of the bench over seeds and core periods."""

import argparse
import csv
import math
import re
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

FIGURES = ("records_per_kcycle", "workload_start_ns", "workload_end_ns")
HEADER = re.compile(r"run (\S+) seed (-?\d+) core period (\d+\.\d+) ns")
VERDICT = re.compile(r"BENCH (PASS|FAIL)")

# The bench opens its window 1,000 cycles after the traffic starts on an empty block
WINDOW_FIRST = 1000
WINDOW_CYCLES = 20000


def first_cycle(start_ns, period):
    # The core clock first rises at the bench's high time, rounded down to a picosecond, and the
    # start time is printed rounded to whole nanoseconds. Where that leaves two cycles, both are given.
    high = math.floor(period * 500.0) / 1000.0
    earliest = math.ceil((start_ns - 0.5 - high) / period - 1e-9) + 1
    latest = math.floor((start_ns + 0.5 - high) / period + 1e-9) + 1
    return str(earliest) if earliest == latest else f"{earliest}-{latest}"


def read_run(runs, period, seed, goal):
    run = {"period_ns": period, "seed": seed, "exit_status": "", "verdict": "", "faults": []}
    faults = run["faults"]
    log = runs / f"{period}_{seed}.log"
    status = runs / f"{period}_{seed}.exit"

    try:
        lines = log.read_text(errors="replace").splitlines()
    except OSError:
        faults.append(f"no log {log.name}")
        return run
    try:
        run["exit_status"] = int(status.read_text().strip())
    except (OSError, ValueError):
        faults.append(f"no exit status in {status.name}")

    # run line
    header = [HEADER.fullmatch(line.strip()) for line in lines if line.startswith("run ")]
    if len(header) != 1 or header[0] is None:
        faults.append("no single parsed run line")
    else:
        test, seen_seed, seen_period = header[0].groups()
        if test != "workload" or int(seen_seed) != seed or abs(float(seen_period) - float(period)) > 5e-4:
            faults.append(f"log is of run {test} seed {seen_seed} at {seen_period} ns")

    # figures
    for name in FIGURES:
        found = [line.strip() for line in lines if line.startswith(f"FIGURE {name}")]
        if not found:
            faults.append(f"no FIGURE {name} line")
            continue
        if len(found) > 1:
            faults.append(f"{len(found)} FIGURE {name} lines")
            continue
        value = re.fullmatch(rf"FIGURE {name} (\d+)", found[0])
        if value is None:
            faults.append(f"unparsed line '{found[0]}'")
            continue
        run[name] = int(value.group(1))

    # outcome
    verdicts = [VERDICT.fullmatch(line.strip()) for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] is None:
        faults.append("no BENCH PASS or BENCH FAIL line")
    else:
        run["verdict"] = verdicts[-1].group(1)
        if run["verdict"] != "PASS":
            errors = [line for line in lines if line.startswith("ERROR")]
            faults.append("BENCH FAIL" + (f" ({errors[0]})" if errors else ""))
    if run["exit_status"] not in ("", 0):
        faults.append(f"simulator exit {run['exit_status']}")

    rate = run.get("records_per_kcycle")
    if rate is not None and rate < goal:
        faults.append(f"{rate} records per 1000 cycles, below the goal of {goal}")
    if "workload_start_ns" in run:
        run["start_cycle"] = first_cycle(run["workload_start_ns"], float(period))
    return run


def model_rates(seeds, depth, age_limit):
    sys.path.insert(0, str(ROOT))
    from model.throughput import steady_rate

    steady, _ = steady_rate(depth, age_limit, seed=1)
    window = []
    for seed in seeds:
        rate, _ = steady_rate(depth, age_limit, cycles=WINDOW_FIRST + WINDOW_CYCLES, first=WINDOW_FIRST, seed=seed)
        window.append(rate * 1000)
    return steady * 1000, window


def spread(values):
    return f"min {min(values)} mean {statistics.fmean(values):.1f} max {max(values)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", type=Path, help="folder of PERIOD_SEED.log and PERIOD_SEED.exit")
    parser.add_argument("--periods", nargs="+", required=True)
    parser.add_argument("--seeds", nargs="+", type=int, required=True)
    parser.add_argument("--goal", type=int, default=3500, help="records per 1000 cycles")
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--model-depth", type=int, default=4, help="FIFO depth of the RTL")
    parser.add_argument("--model-age", type=int, default=127, help="age limit after reset")
    parser.add_argument("--no-model", action="store_true")
    args = parser.parse_args()

    runs = [read_run(args.runs, period, seed, args.goal) for period in args.periods for seed in args.seeds]

    # table
    columns = ["period_ns", "seed", "exit_status", "verdict", "records_per_kcycle", "workload_start_ns",
               "start_cycle", "faults"]
    if args.csv:
        args.csv.parent.mkdir(parents=True, exist_ok=True)
        with args.csv.open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=columns, extrasaction="ignore")
            writer.writeheader()
            for run in runs:
                writer.writerow({**run, "faults": "; ".join(run["faults"])})

    print(f"{'period_ns':>9} {'seed':>4} {'records_per_kcycle':>18} {'start_ns':>8} {'start_cycle':>11}  verdict")
    for run in runs:
        print(f"{run['period_ns']:>9} {run['seed']:>4} {run.get('records_per_kcycle', '-'):>18} "
              f"{run.get('workload_start_ns', '-'):>8} {run.get('start_cycle', '-'):>11}  "
              f"{'; '.join(run['faults']) or 'ok'}")

    # spread by period
    print()
    for period in args.periods:
        rates = [run["records_per_kcycle"] for run in runs
                 if run["period_ns"] == period and "records_per_kcycle" in run]
        if rates:
            print(f"{period} ns: {len(rates)} figures, {spread(rates)}")
        else:
            print(f"{period} ns: no figure")

    # clock-free comparison
    model_failed = False
    if not args.no_model:
        try:
            steady, window = model_rates(args.seeds, args.model_depth, args.model_age)
        except Exception as error:
            print(f"cycle model did not run: {error}")
            model_failed = True
        else:
            print(f"cycle model, FIFO depth {args.model_depth}, age limit {args.model_age}, uniform bank and bin: "
                  f"{steady:.0f} in cycles 20000 to 120000 (seed 1), "
                  f"{spread([round(rate) for rate in window])} in cycles {WINDOW_FIRST} to "
                  f"{WINDOW_FIRST + WINDOW_CYCLES} over the seeds")

    refused = sum(1 for run in runs if run["faults"])
    if refused or model_failed:
        print(f"bench-seeds: FAIL, {refused} of {len(runs)} runs refused" +
              (", cycle model did not run" if model_failed else ""))
        return 1
    print(f"bench-seeds: PASS, {len(runs)} runs at or above {args.goal}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
