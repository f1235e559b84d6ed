#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE = 54
ROW_HEIGHT = 270
CELL_GAP = 1


def read_mix(path):
    mix = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 3 or not words[2].isdigit():
            sys.exit(f"{path}: cannot read '{line.strip()}'")
        mix.append((words[0], words[1], int(words[2])))
    return mix


def read_widths(paths):
    widths = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "SIZE":
                widths[name] = round(float(words[1]) * 1000)
    return widths


def read_def(path):
    rows = []
    blocked = []
    occupied = []
    die = None
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            rows.append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                         "sites": int(words[7]), "step": int(words[11])})
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "BLOCKAGES" and "RECT" in words:
            at = words.index("RECT")
            blocked.append([int(words[at + i]) for i in (2, 3, 6, 7)])
        elif section == "COMPONENTS" and words[0] == "-" and ("FIXED" in words or "PLACED" in words):
            at = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
            occupied.append((words[2], int(words[at + 2]), int(words[at + 3])))
    if die is None or not rows:
        sys.exit(f"{path}: no die area or rows")
    return die, rows, blocked, occupied


def fits(cells, widths, per_row):
    remaining = [widths[master] + CELL_GAP * SITE for kind, master in cells]
    for level in range(4):
        room = per_row + CELL_GAP * SITE
        for width in list(remaining):
            if width <= room:
                room -= width
                remaining.remove(width)
    return not remaining


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--columns", type=int, required=True)
    parser.add_argument("--rows", type=int, required=True)
    parser.add_argument("--tie-low", required=True)
    parser.add_argument("--tie-high", required=True)
    parser.add_argument("--ring-area", nargs="+", required=True,
                        help="x0 y0 x1 y1 in um, or 'macros' for the core east of the last macro column's "
                             "keep-out and north of the channel: clusters centred there clock one flop on ring_clk")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    mix = read_mix(args.mix)
    widths = read_widths(args.lef)
    die, rows, blocked, occupied = read_def(args.def_path)
    for kind, master, count in mix:
        if master not in widths:
            sys.exit(f"no LEF size for {master}")

    # OCCUPIED SPANS BY ROW
    # Taps and macros are in place; every span is kept in site units.
    spans = {}
    for master, x, y in occupied:
        if master in widths:
            spans.setdefault(y, []).append((x, x + widths[master]))
    for row in rows:
        row["end"] = row["x"] + row["sites"] * row["step"]
    by_y = {}
    for row in rows:
        by_y.setdefault(row["y"], []).append(row)
    core = [min(r["x"] for r in rows), min(r["y"] for r in rows),
            max(r["end"] for r in rows), max(r["y"] for r in rows) + ROW_HEIGHT]

    # RING AREA
    # Taken from the keep-outs when the floorplan alone gives it, since the
    # ring unit's cells are not placed yet.
    if args.ring_area == ["macros"]:
        north = [box for box in blocked if box[1] + box[3] > core[1] + core[3]]
        if not north:
            sys.exit("no macro keep-out in the north half for the ring area")
        ring_area = [max(box[2] for box in blocked), min(box[1] for box in north), core[2], core[3]]
    elif len(args.ring_area) == 4:
        ring_area = [round(float(value) * 1000) for value in args.ring_area]
    else:
        sys.exit(f"--ring-area takes four numbers or 'macros', not {' '.join(args.ring_area)}")

    def free(row, x0, x1):
        if x0 < row["x"] or x1 > row["end"]:
            return False
        for box in blocked:
            if x0 < box[2] and x1 > box[0] and row["y"] < box[3] and row["y"] + ROW_HEIGHT > box[1]:
                return False
        return all(x1 <= a or x0 >= b for a, b in spans.get(row["y"], []))

    cells = [(kind, master) for kind, master, count in mix for index in range(count)]
    cells += [("tielo", args.tie_low), ("tiehi", args.tie_high)]
    cells.sort(key=lambda cell: -widths[cell[1]])
    cluster_width = sum(widths[master] + CELL_GAP * SITE for kind, master in cells)

    # GRID
    # A centre inside a macro keep-out moves to the nearest row span that
    # takes the whole cluster in four rows.
    per_row = math.ceil(cluster_width / 4 / SITE) * SITE
    while not fits(cells, widths, per_row):
        per_row += SITE
    pitch_x = (core[2] - core[0]) / args.columns
    pitch_y = (core[3] - core[1]) / args.rows
    lines = []
    centres = []
    placed_count = 0
    ring_flops = 0
    cluster = 0
    for j in range(args.rows):
        for i in range(args.columns):
            cx = core[0] + (i + 0.5) * pitch_x
            cy = core[1] + (j + 0.5) * pitch_y
            best = None
            for bottom in sorted(by_y, key=lambda y: abs(y + 2 * ROW_HEIGHT - cy)):
                offset = abs(bottom + 2 * ROW_HEIGHT - cy)
                if best is not None and offset >= best[0]:
                    break
                start = core[0] + round((cx - per_row / 2 - core[0]) / SITE) * SITE
                for shift in range(0, 2000):
                    if best is not None and offset + shift * SITE >= best[0]:
                        break
                    for x0 in (start + shift * SITE, start - shift * SITE):
                        stack = []
                        for level in range(4):
                            for row in by_y.get(bottom + level * ROW_HEIGHT, []):
                                if row["x"] <= x0 and row["end"] >= x0 + per_row and free(row, x0, x0 + per_row):
                                    stack.append(row)
                        if len(stack) == 4:
                            best = (offset + shift * SITE, x0, stack)
                            break
            if best is None:
                sys.exit(f"no room for cluster {cluster} near ({cx / 1000:.1f}, {cy / 1000:.1f}) um")
            distance, x0, stack = best
            remaining = list(cells)
            names = {}
            centre = (x0 + per_row / 2, stack[0]["y"] + 2 * ROW_HEIGHT)
            ring = ring_area[0] <= centre[0] <= ring_area[2] and ring_area[1] <= centre[1] <= ring_area[3]
            for row in stack:
                x = x0
                for cell in list(remaining):
                    kind, master = cell
                    if x + widths[master] > x0 + per_row:
                        continue
                    remaining.remove(cell)
                    index = names.get(kind, 0)
                    names[kind] = index + 1
                    name = f"spare_c{cluster}_{kind}" + ("" if kind.startswith("tie") else f"_{index}")
                    orient = "R0" if row["orient"] == "N" else "MX"
                    clock = "ring_clk" if ring and kind == "dff" and index == 1 else "core_clk"
                    if clock == "ring_clk":
                        ring_flops += 1
                    lines.append(f"{{{name} {master} {kind} {cluster} {x} {row['y']} {orient} {clock}}}")
                    x += widths[master] + CELL_GAP * SITE
                    placed_count += 1
            if remaining:
                sys.exit(f"cluster {cluster} does not fit in four rows of {per_row} dbu")
            centres.append(centre)
            cluster += 1

    # COVERAGE
    # Largest distance, along the routing grid, from a free point of the core
    # to the nearest cluster centre.
    worst = 0
    worst_point = None
    for y in range(core[1], core[3], 1000):
        for x in range(core[0], core[2], 1000):
            if any(inside(box, x, y) for box in blocked):
                continue
            near = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            if near > worst:
                worst, worst_point = near, (x, y)

    with open(args.tcl, "w") as tcl:
        tcl.write("# Written by flow/spares.py\n")
        tcl.write("set spare_cells {\n  " + "\n  ".join(lines) + "\n}\n")
    logic = sum(count for kind, master, count in mix)
    print(f"spare clusters: {cluster} on a {args.columns} x {args.rows} grid, pitch "
          f"{pitch_x / 1000:.2f} x {pitch_y / 1000:.2f} um")
    print(f"spare cells: {logic} per cluster, {logic * cluster} in all, plus {2 * cluster} tie cells")
    print(f"spare flops on ring_clk: {ring_flops}, in the clusters centred in the ring unit's area "
          f"({' '.join(f'{value / 1000:.3f}' for value in ring_area)} um)")
    print(f"cluster footprint: 4 rows of {per_row / 1000:.3f} um")
    print(f"farthest free point from a cluster: {worst / 1000:.1f} um along the routing grid, "
          f"at ({worst_point[0] / 1000:.1f}, {worst_point[1] / 1000:.1f}) um")


if __name__ == "__main__":
    main()
