#!/usr/bin/env python3
"""Traces every scan chain of a stitched netlist from scan_out back to scan_in."""

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", flags=re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class ChainError(Exception):
    pass


def read_drivers(text):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    if re.search(r"^\s*assign\b", text, flags=re.M):
        raise ChainError("the netlist has assign statements, which the tracer does not follow")
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins)
    if not drivers:
        raise ChainError("no cell instance found")
    return drivers


def trace(drivers, chain):
    """Flop count and output inversion of one chain, with the flops from scan_in to scan_out."""
    net = f"scan_out[{chain}]"
    target = f"scan_in[{chain}]"
    flops = []
    inverted = 0
    while net != target:
        if net not in drivers:
            raise ChainError(f"chain {chain}: net {net} has no driver after {len(flops)} flops")
        cell, name, pins = drivers[net]
        if SCAN_FLOP.match(cell):
            flops.append(name)
            inverted ^= 1
            net = pins.get("SI")
        elif BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            inverted ^= 1
            net = pins.get("A")
        else:
            raise ChainError(f"chain {chain}: {name} ({cell}) drives {net} and is no scan link")
        if net is None:
            raise ChainError(f"chain {chain}: {name} ({cell}) has its scan input open")
        if len(flops) > len(drivers):
            raise ChainError(f"chain {chain}: loop through {name}")
    return len(flops), inverted, list(reversed(flops))


def logged_lengths(path):
    lengths = {}
    for match in re.finditer(r"^chain (\d+) (\w+) (\d+) flops", path.read_text(), flags=re.M):
        lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--log", type=Path, help="stitching log with 'chain N CLOCK M flops' lines")
    parser.add_argument("--out", type=Path, required=True, help="chain, length and inversion, one chain a line")
    arguments = parser.parse_args()

    try:
        drivers = read_drivers(arguments.netlist.read_text())
        results = [trace(drivers, chain) for chain in range(arguments.chains)]
        expected = logged_lengths(arguments.log) if arguments.log else {}
    except (OSError, ChainError) as error:
        print(f"scan_chains: {arguments.netlist}: {error}", file=sys.stderr)
        return 1

    failed = False
    lines = []
    for chain, (length, inverted, flops) in enumerate(results):
        note = ""
        if chain in expected and expected[chain] != length:
            note = f", stitching gave {expected[chain]}"
            failed = True
        print(f"chain {chain}: {length} flops, {'inverted' if inverted else 'upright'}{note}")
        lines.append(f"{chain} {length} {inverted}\n")
    if arguments.log and len(expected) != arguments.chains:
        print(f"scan_chains: {arguments.log} lists {len(expected)} of {arguments.chains} chains")
        failed = True
    if sum(length for length, _, _ in results) == 0:
        failed = True
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
