#!/usr/bin/env python3
import argparse
import re
import sys

BANDS = ("west", "east", "channel", "north gaps", "south gaps")
UNITS = {"g_lane": "key lanes", "u_input": "input", "g_bank": "banks", "u_drain": "drain", "u_ring": "ring"}
UNIT_NAME = re.compile(r"^(\w+?)(?:\[\d+\])?\.")


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif name and words[0] == "CLASS":
                classes.setdefault(name, words[1])
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return sizes, classes


def read_def(path, sizes, placed_only=True):
    try:
        text = open(path).read().replace("\\", "")
    except OSError as error:
        sys.exit(f"band_density: cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    if not units or not section or not rows:
        sys.exit(f"band_density: {path} has no UNITS, COMPONENTS or ROW")
    scale = float(units.group(1))
    components = []
    for statement in re.split(r";\s*\n", section.group(2)):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if master not in sizes:
            sys.exit(f"band_density: {master} of {name} is in no LEF")
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if not place:
            if placed_only:
                sys.exit(f"band_density: {name} is not placed in {path}")
            continue
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        components.append((name, master, (x, y, x + width, y + height)))
    if placed_only and len(components) != int(section.group(1)):
        sys.exit(f"band_density: read {len(components)} of {section.group(1)} components in {path}")
    core = [min(int(x) for x, _, _, _ in rows) / scale, min(int(y) for _, y, _, _ in rows) / scale,
            max(int(x) + int(count) * int(step) for x, _, count, step in rows) / scale,
            max(int(y) for _, y, _, _ in rows) / scale + 0.27]
    return components, core


# BANDS
# Macro columns split the core into the west and east bands, the channel
# between the two macro rows, and the gaps between macros in each row. Halos
# belong to no band.
def bands(core, macros, halo):
    lx = min(box[0] for box in macros) - halo
    ux = max(box[2] for box in macros) + halo
    middle = (core[1] + core[3]) / 2
    north = sorted(box for box in macros if (box[1] + box[3]) / 2 > middle)
    south = sorted(box for box in macros if (box[1] + box[3]) / 2 <= middle)
    channel = (lx, max(box[3] for box in south) + halo, ux, min(box[1] for box in north) - halo)
    shapes = {"west": [(core[0], core[1], lx, core[3])], "east": [(ux, core[1], core[2], core[3])],
              "channel": [channel], "north gaps": [], "south gaps": []}
    for label, row, y0, y1 in (("north gaps", north, channel[3], core[3]), ("south gaps", south, core[1], channel[1])):
        for west, east in zip(row, row[1:]):
            shapes[label].append((west[2] + halo, y0, east[0] - halo, y1))
    return shapes


def band_of(shapes, x, y):
    for label in BANDS:
        if any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in shapes[label]):
            return label
    return None


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def contents(components, classes, shapes, skip):
    cells = {label: {} for label in BANDS + ("halo",)}
    for name, master, box in components:
        if classes.get(master) != "CORE" or any(master.startswith(prefix) for prefix in skip):
            continue
        label = band_of(shapes, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2) or "halo"
        match = UNIT_NAME.match(name)
        unit = UNITS.get(match.group(1), "other") if match else ("spares" if name.startswith("spare_c") else "other")
        cells[label][unit] = cells[label].get(unit, 0.0) + area(box)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--cells-from", help="take the cells of each band from this layout instead")
    parser.add_argument("--skip", nargs="*", default=["FILLER", "TAPCELL"])
    parser.add_argument("--title", default="")
    parser.add_argument("--csv")
    args = parser.parse_args()

    sizes, classes = read_lef(args.lef)
    components, core = read_def(args.layout, sizes, placed_only=not args.cells_from)
    macros = [box for _, master, box in components if master == args.macro]
    if len(macros) < 2:
        sys.exit(f"band_density: {len(macros)} {args.macro} in {args.layout}")
    shapes = bands(core, macros, args.halo)
    source = components
    if args.cells_from:
        source, source_core = read_def(args.cells_from, sizes)
        source_macros = [box for _, master, box in source if master == args.macro]
        cells = contents(source, classes, bands(source_core, source_macros, args.halo), args.skip)
    else:
        cells = contents(source, classes, shapes, args.skip)

    free = {label: sum(area(box) for box in shapes[label]) for label in BANDS}
    units = sorted({unit for label in cells for unit in cells[label]})
    print(f"band density: {args.title or args.layout}")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, west band {shapes['west'][0][2] - core[0]:.2f} um, "
          f"east band {core[2] - shapes['east'][0][0]:.2f} um, channel {shapes['channel'][0][3] - shapes['channel'][0][1]:.2f} um")
    if args.cells_from:
        print(f"cells of each band from {args.cells_from}")
    print(f"{'band':<12} {'free um2':>9} {'cells um2':>10} {'density':>8}  " + " ".join(f"{unit:>9}" for unit in units))
    rows = []
    for label in BANDS + ("halo",):
        used = sum(cells[label].values())
        room = free.get(label, 0.0)
        density = f"{100 * used / room:7.1f}%" if room else "       -"
        print(f"{label:<12} {room:9.1f} {used:10.1f} {density}  "
              + " ".join(f"{cells[label].get(unit, 0.0):9.1f}" for unit in units))
        rows.append((label, room, used))
    total_free = sum(free.values())
    total_used = sum(sum(cells[label].values()) for label in BANDS + ("halo",))
    print(f"{'all rows':<12} {total_free:9.1f} {total_used:10.1f} {100 * total_used / total_free:7.1f}%")
    if args.csv:
        with open(args.csv, "w") as out:
            out.write("band,free_um2,cells_um2\n")
            for label, room, used in rows:
                out.write(f"{label},{room:.1f},{used:.1f}\n")


if __name__ == "__main__":
    main()
