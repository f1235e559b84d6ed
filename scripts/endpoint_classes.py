#!/usr/bin/env python3
"""Sort the endpoints of scripts/endpoint_slack.tcl into the closure plan's
classes, and give each class its count, worst slack and logic depth.

A class is named by the first rule whose pattern matches the endpoint or its
start point; an endpoint that no rule names stands under 'other', so that
nothing is left out of the count."""
import argparse
import csv
import re
import sys
from pathlib import Path

# Rules: class, where the pattern is looked for, pattern. Ports have no '/'.
RULES = [
    ("rec_ready and the other port outputs", "end", r"^(rec_ready|pkt_\w+|scan_out)(\[\d+\])?$"),
    ("record and packet inputs", "start", r"^(rec_valid|rec_data|pkt_ready|scan_in)(\[\d+\])?$"),
    ("SRAM address, data and write enable", "end", r"u_sram[^/]*\.u_macro[^/]*/|fakeregfile"),
    ("SRAM read data", "start", r"u_sram[^/]*\.u_macro[^/]*/|fakeregfile"),
    ("offer search (bank counts, candidates, search pointer)", "end",
     r"u_bank\.(count|candidate_onehot|search_pointer|priority_lane|bin_type|idle|closed)\["),
    ("offer search (bank counts, candidates, search pointer)", "end", r"u_bank\.(idle|closed)"),
    ("bin stamp clock gates", "end", r"u_stamp_gate"),
    ("bank age", "end", r"u_bank\.age_difference"),
    ("ring snapshot counters", "end", r"u_ring\.u_core\.counter\["),
    ("drain", "end", r"^u_drain\."),
]


def classify(end, start):
    for name, where, pattern in RULES:
        if re.search(pattern, end if where == "end" else start):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv", help="rows of scripts/endpoint_slack.tcl")
    parser.add_argument("--below", type=float, default=0.0, help="count endpoints under this slack (ps)")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    rows = list(csv.DictReader(Path(arguments.csv).open()))
    if not rows and Path(arguments.csv).stat().st_size == 0:
        sys.exit(f"endpoint_classes: {arguments.csv} is empty")
    classes = {}
    for row in rows:
        slack = float(row["slack_ps"])
        if slack >= arguments.below:
            continue
        name = classify(row["endpoint"], row["startpoint"])
        entry = classes.setdefault(name, {"count": 0, "worst": None, "depth": 0, "example": ""})
        entry["count"] += 1
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
            entry["example"] = f"{row['startpoint']} -> {row['endpoint']}"
        entry["depth"] = max(entry["depth"], int(row["cells"]))

    width = max([len(name) for name in classes] + [5])
    if arguments.title:
        print(arguments.title)
    print(f"{'class':<{width}}  {'count':>5}  {'worst_ps':>8}  {'depth':>5}  worst path")
    total = 0
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        total += entry["count"]
        print(f"{name:<{width}}  {entry['count']:>5}  {entry['worst']:>8.1f}  {entry['depth']:>5}  {entry['example']}")
    print(f"{'total':<{width}}  {total:>5}  endpoints under {arguments.below:g} ps")


if __name__ == "__main__":
    main()
