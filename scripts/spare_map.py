#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_c(\d+)_")
SCALE = 4.0


def read_def(path):
    die = None
    macros = []
    clusters = defaultdict(list)
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            die = [int(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "COMPONENTS":
            section = "COMPONENTS"
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and len(words) > 2:
            status = next((word for word in ("FIXED", "PLACED") if word in words), None)
            if status is None:
                continue
            at = words.index(status)
            x, y = int(words[at + 2]), int(words[at + 3])
            if words[2].startswith("fakeregfile"):
                macros.append((x, y))
            found = SPARE.match(words[1])
            if found:
                clusters[int(found.group(1))].append((words[1], x, y))
    if die is None or not clusters:
        sys.exit(f"spare_map: {path} has no die area or no spare cell")
    return die, macros, clusters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--macro-size", nargs=2, type=float, default=[8.36, 33.6])
    parser.add_argument("--claimed", help="summary of an ECO's patch check, whose cells are marked")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros, clusters = read_def(args.def_path)
    claimed = set()
    if args.claimed:
        claimed = {line.split()[1] for line in open(args.claimed) if line.startswith("cell ")}

    def x(value):
        return value / 1000 * SCALE

    def y(value):
        return (die[3] - value) / 1000 * SCALE

    width, height = x(die[2]), die[3] / 1000 * SCALE
    shapes = [f'<rect x="0" y="0" width="{width:.1f}" height="{height:.1f}" fill="#f4f4f0" stroke="#333"/>']
    mw, mh = args.macro_size[0] * SCALE, args.macro_size[1] * SCALE
    for mx, my in macros:
        shapes.append(f'<rect x="{x(mx):.1f}" y="{y(my) - mh:.1f}" width="{mw:.1f}" height="{mh:.1f}" '
                      'fill="#b8c4d0" stroke="#556"/>')
    for cluster, cells in sorted(clusters.items()):
        xs = [cell[1] for cell in cells]
        ys = [cell[2] for cell in cells]
        left, top = x(min(xs)) - 2, y(max(ys)) - 3
        box_width, box_height = x(max(xs)) - x(min(xs)) + 8, y(min(ys)) - y(max(ys)) + 5
        used = any(cell[0] in claimed for cell in cells)
        colour = "#e8a010" if used else "#c03030"
        shapes.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{box_width:.1f}" height="{box_height:.1f}" '
                      f'fill="{colour}"/>')
        shapes.append(f'<text x="{left + box_width + 2:.1f}" y="{top + 8:.1f}" font-size="9" '
                      f'font-family="sans-serif" fill="#333">{cluster}</text>')
    with open(args.out, "w") as svg:
        svg.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        source = args.def_path + (f", cells claimed in {args.claimed}" if args.claimed else "")
        svg.write(f"<!-- Written by scripts/spare_map.py from {source} -->\n")
        svg.write("\n".join(shapes) + "\n</svg>\n")
    print(f"spare_map: {len(clusters)} clusters, {sum(len(cells) for cells in clusters.values())} cells, "
          f"{len(claimed)} claimed, {len(macros)} macros")


if __name__ == "__main__":
    main()
