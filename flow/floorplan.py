#!/usr/bin/env python3
import argparse
from fractions import Fraction
import math
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054

# TRACK GRID, OFFSET AND PITCH ACROSS THE LAYER
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_LENGTH = 0.4


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_instances(path, masters):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    found = []
    pattern = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    for match in pattern.finditer(text):
        if match.group(1) in masters:
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def expand(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    groups = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 4 or words[0] not in ("west", "east", "north", "south"):
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        span = [float(value) for value in words[2].split("-")]
        if len(span) == 1:
            span = span * 2
        pins = [pin for word in words[3:] for pin in expand(word)]
        groups.append((words[0], words[1].split(","), span, pins))
    return groups


def snap(value, offset, pitch, mode=round):
    return offset + mode((value - offset) / pitch) * pitch


# The macro's west pins are 0.024 um wide and are reached from M5 tracks. Only
# a column whose edge lies 0.018 um past an M5 track (offset 0.012, pitch
# 0.048) puts the track's via on the pin; elsewhere the via lands on the M4
# supply strips inside the edge and the router shorts there. Sites (0.054) and
# tracks meet every 0.432 um, so columns move in steps of that.
def pin_phase(value, core_lx, mode):
    site_nm = round(SITE_WIDTH * 1000)
    origin_nm = round(core_lx * 1000)
    step = round(mode((value * 1000 - origin_nm) / site_nm))
    direction = -1 if mode is math.floor else 1
    for _ in range(16):
        x_nm = origin_nm + step * site_nm
        if (x_nm - 12) % 48 == 18:
            return x_nm / 1000.0
        step += direction
    sys.exit(f"no column on the pin phase near x = {value:.3f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--util", type=float, default=52.0)
    parser.add_argument("--rows", type=int, help="core rows of a set outline, in place of the utilisation target")
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--margin", type=float, default=2.7)
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--channel", type=float, default=18.0)
    parser.add_argument("--west-band", type=float, default=0.2)
    parser.add_argument("--east-band", type=float, default=0.2)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, sizes)
    if not instances:
        sys.exit(f"no known cells in {args.netlist}")
    cell_area = sum(sizes[m][0] * sizes[m][1] for m, _ in instances if classes.get(m) == "CORE")
    macros = [name for master, name in instances if master == args.macro]
    macro_w, macro_h = sizes[args.macro]
    macro_area = len(macros) * macro_w * macro_h
    cells = sum(1 for m, _ in instances if classes.get(m) == "CORE")

    # DIE OUTLINE
    # The die is the outline that chip integration reserves, so the aspect ratio
    # holds for the die exactly. With the core inset by the margin on every side,
    # only some row counts give a die width on the site grid; of those, the one
    # nearest the utilisation target is taken.
    row_nm, site_nm, margin_nm = round(ROW_HEIGHT * 1000), round(SITE_WIDTH * 1000), round(args.margin * 1000)
    ratio = Fraction(str(args.aspect))
    used_area = cell_area + macro_area
    best = None
    for rows in [args.rows] if args.rows else range(2, 4000, 2):
        die_h_nm = 2 * margin_nm + rows * row_nm
        die_w_nm = ratio * die_h_nm
        if die_w_nm.denominator != 1 or (die_w_nm - 2 * margin_nm) % site_nm:
            continue
        core_w = float(die_w_nm - 2 * margin_nm) / 1000
        core_h = rows * ROW_HEIGHT
        utilisation = 100 * used_area / (core_w * core_h)
        if best is None or abs(utilisation - args.util) < abs(best[0] - args.util):
            best = (utilisation, rows, core_w, core_h)
    if best is None:
        sys.exit(f"no die at {args.aspect}:1 on the row and site grid" + (f" with {args.rows} rows" if args.rows else ""))
    _, rows, core_w, core_h = best
    core_lx = core_ly = args.margin
    core_ux, core_uy = core_lx + core_w, core_ly + core_h
    die_w, die_h = core_ux + args.margin, core_uy + args.margin

    # MACRO SLOTS
    # Banks 0 to 3 go west to east in the north row, 4 to 7 in the south row.
    # Each macro sits at the east end of its tile, so its bank logic and the
    # pins face west; neighbours keep the channel plus both halos apart.
    count = max(len(macros), 8)
    per_row = count // 2
    middle = (1.0 - args.west_band - args.east_band) * core_w
    gap = max(middle / per_row - macro_w, args.channel + 2 * args.halo)
    east_edge = core_lx + (1.0 - args.east_band) * core_w
    slots = {}
    x = pin_phase(east_edge - macro_w, core_lx, math.floor)
    for column in reversed(range(per_row)):
        if column < per_row - 1:
            x = pin_phase(x - gap - macro_w, core_lx, math.floor)
        # Pins sit 0.06 um from the bottom edge, so R0 and MX need different
        # offsets to land on the M4 tracks.
        y_north = snap(core_uy - macro_h, 0.0, 0.048, math.floor)
        y_south = snap(core_ly, 0.024, 0.048, math.ceil)
        slots[column] = (x, y_north, "R0")
        slots[column + per_row] = (x, y_south, "MX")

    # PINS
    pins = []
    seen = set()
    for side, layers, (start, end), names in read_pin_order(args.pins):
        for index, name in enumerate(names):
            if name in seen:
                sys.exit(f"pin {name} listed twice")
            seen.add(name)
            fraction = start if len(names) == 1 else start + (end - start) * index / (len(names) - 1)
            layer = layers[index % len(layers)]
            offset, pitch = TRACKS[layer]
            if side in ("west", "east"):
                y = snap(core_uy - fraction * core_h, offset, pitch)
                x = PIN_LENGTH / 2 if side == "west" else die_w - PIN_LENGTH / 2
                pins.append((name, layer, side, x, y, PIN_LENGTH, PIN_WIDTH[layer]))
            else:
                x = snap(core_lx + fraction * core_w, offset, pitch)
                y = die_h - PIN_LENGTH / 2 if side == "north" else PIN_LENGTH / 2
                pins.append((name, layer, side, x, y, PIN_WIDTH[layer], PIN_LENGTH))
    taken = {}
    for name, layer, side, x, y, _, _ in pins:
        key = (side, layer, round(x if side in ("north", "south") else y, 3))
        if key in taken:
            sys.exit(f"pins {taken[key]} and {name} share a track on {layer}")
        taken[key] = name

    with open(args.tcl, "w") as out:
        out.write(f"set die_area {{0 0 {die_w:.3f} {die_h:.3f}}}\n")
        out.write(f"set core_area {{{core_lx:.3f} {core_ly:.3f} {core_ux:.3f} {core_uy:.3f}}}\n")
        out.write(f"set macro_master {args.macro}\n")
        out.write(f"set macro_halo {args.halo}\n")
        out.write("array set macro_slot {\n")
        for bank, (x, y, orient) in sorted(slots.items()):
            out.write(f"  {bank} {{{x:.3f} {y:.3f} {orient}}}\n")
        out.write("}\n")
        out.write("set pin_places {\n")
        for name, layer, side, x, y, width, height in pins:
            out.write(f"  {{{name} {layer} {x:.3f} {y:.3f} {width:.3f} {height:.3f}}}\n")
        out.write("}\n")

    print(f"cells {cells}, cell area {cell_area:.1f} um2, macros {len(macros)}, macro area {macro_area:.1f} um2")
    print(f"core {core_w:.3f} x {core_h:.3f} um ({rows} rows), die {die_w:.3f} x {die_h:.3f} um, {die_w / die_h:.4f}:1")
    print(f"utilisation {100 * (cell_area + macro_area) / (core_w * core_h):.2f} %")
    print(f"macro gap {gap:.2f} um edge to edge, rows between halos {gap - 2 * args.halo:.2f} um")
    print(f"channel between macro rows {slots[0][1] - slots[per_row][1] - macro_h:.2f} um")
    for bank, (x, y, orient) in sorted(slots.items()):
        print(f"bank {bank}: {x:.3f} {y:.3f} {orient}")
    print(f"pins {len(pins)}")


if __name__ == "__main__":
    main()
