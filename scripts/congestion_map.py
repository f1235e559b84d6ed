#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

# TRACK PITCH AND DIRECTION BY LAYER
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048), "M5": ("V", 0.048),
          "M6": ("H", 0.064), "M7": ("V", 0.064)}


def read_guides(path):
    guides = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"congestion_map: cannot read {path}: {error}")
    net = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if words == ["("]:
            continue
        if words == [")"]:
            net = None
            continue
        if len(words) == 1:
            net = words[0]
            continue
        if len(words) != 5 or net is None:
            sys.exit(f"congestion_map: {path}:{number}: cannot read '{line}'")
        guides.append((net, [int(value) for value in words[:4]], words[4]))
    if not guides:
        sys.exit(f"congestion_map: no guides in {path}")
    return guides


def read_macros(path, macro):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
    boxes = [(int(x), int(y)) for x, y in
             re.findall(rf"-\s+\S+\s+{macro}\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]
    return units, die, boxes


def png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def colour(ratio):
    if ratio is None:
        return (40, 40, 40)
    ratio = max(0.0, ratio)
    if ratio >= 1.0:
        return (255, 0, 255)
    if ratio < 0.5:
        return (0, int(80 + 300 * ratio), int(255 - 300 * ratio))
    if ratio < 0.8:
        return (int(255 * (ratio - 0.5) / 0.3), 230, 0)
    return (255, int(230 * (1.0 - ratio) / 0.2), 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--def", dest="layout", required=True, help="the layout the guides were made for")
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--macro-size", nargs=2, type=float, default=[8.672, 33.6])
    parser.add_argument("--halo", type=float, default=2.0)
    parser.add_argument("--adjustment", type=float, default=0.3, help="share of each layer's tracks held back")
    parser.add_argument("--gcell", type=float, default=0.57)
    parser.add_argument("--scale", type=int, default=3, help="pixels a gcell")
    parser.add_argument("--png")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    units, die, macros = read_macros(args.layout, args.macro)
    if not macros:
        sys.exit(f"congestion_map: no {args.macro} in {args.layout}")
    guides = read_guides(args.guides)
    step = round(args.gcell * units)
    columns, rows = -(-die[2] // step), -(-die[3] // step)

    # USAGE BY GCELL EDGE
    # A guide uses the edges it crosses in its layer's direction, as a wire
    # does. Guides one gcell long are pin or via access and use no edge.
    usage = {layer: [[0] * columns for _ in range(rows)] for layer in LAYERS}
    for net, (x0, y0, x1, y1), layer in guides:
        if layer not in usage:
            continue
        i0, i1 = max(0, x0 // step), min(columns, -(-x1 // step)) - 1
        j0, j1 = max(0, y0 // step), min(rows, -(-y1 // step)) - 1
        if LAYERS[layer][0] == "H":
            for j in range(j0, j1 + 1):
                for i in range(i0, i1):
                    usage[layer][j][i] += 1
        else:
            for j in range(j0, j1):
                for i in range(i0, i1 + 1):
                    usage[layer][j][i] += 1
    capacity = {layer: args.gcell / pitch * (1.0 - args.adjustment) for layer, (_, pitch) in LAYERS.items()}

    # REGIONS
    width, height = args.macro_size[0] * units, args.macro_size[1] * units
    middle = die[3] / 2
    north = [(x, y) for x, y in macros if y + height / 2 > middle]
    south = [(x, y) for x, y in macros if y + height / 2 <= middle]
    halo = args.halo * units
    west_edge, east_edge = min(x for x, _ in macros) - halo, max(x for x, _ in macros) + width + halo
    channel = (west_edge, max(y for _, y in south) + height + halo, east_edge, min(y for _, y in north) - halo)
    over_macro = lambda cx, cy: any(x <= cx <= x + width and y <= cy <= y + height for x, y in macros)

    horizontal = [layer for layer, (direction, _) in LAYERS.items() if direction == "H"]
    peak = {"channel": (0.0, None), "core": (0.0, None), "macros": (0.0, None)}
    pixels = bytearray()
    ratios = [[None] * columns for _ in range(rows)]
    for j in range(rows):
        for i in range(columns):
            cx, cy = (i + 0.5) * step, (j + 0.5) * step
            above = over_macro(cx, cy)
            layers = [layer for layer in LAYERS if not above or layer in ("M5", "M6", "M7")]
            ratio = max(usage[layer][j][i] / capacity[layer] for layer in layers)
            ratios[j][i] = ratio
            region = "macros" if above else (
                "channel" if channel[0] <= cx <= channel[2] and channel[1] <= cy <= channel[3] else "core")
            if ratio > peak[region][0]:
                peak[region] = (ratio, (cx / units, cy / units))

    # CUT ACROSS THE CHANNEL
    # Horizontal wires through each column of gcell edges in the channel,
    # against the tracks that the channel's height gives the horizontal layers.
    first, last = int(channel[1] // step), int(channel[3] // step)
    tracks = sum((channel[3] - channel[1]) / units / LAYERS[layer][1] * (1.0 - args.adjustment) for layer in horizontal)
    cuts = []
    for i in range(int(channel[0] // step), int(channel[2] // step)):
        crossing = sum(max(usage[layer][j][i] for j in range(first, last + 1)) for layer in horizontal)
        wires = sum(sum(usage[layer][j][i] for j in range(first, last + 1)) for layer in horizontal)
        cuts.append((wires / (last - first + 1), crossing, i))
    mean = sum(cut[0] for cut in cuts) / len(cuts)
    worst_cut = max(cuts)

    print(f"congestion map: {args.title or args.guides}")
    print(f"gcells {columns} x {rows} of {args.gcell} um, {len(guides)} guides, adjustment {args.adjustment}; "
          f"usage is wires across a gcell's east edge (M2, M4, M6) or north edge (M3, M5, M7)")
    for layer in LAYERS:
        used = [usage[layer][j][i] / capacity[layer] for j in range(rows) for i in range(columns)]
        print(f"{layer}: mean {100 * sum(used) / len(used):5.1f}% of adjusted tracks, peak {100 * max(used):5.1f}%")
    for region, (ratio, where) in peak.items():
        place = f" at ({where[0]:.1f}, {where[1]:.1f}) um" if where else ""
        print(f"peak gcell, {region}: {100 * ratio:.0f}% of its adjusted tracks on the fullest layer{place}")
    print(f"channel {channel[0] / units:.1f} to {channel[2] / units:.1f} um by {channel[1] / units:.1f} to "
          f"{channel[3] / units:.1f} um: horizontal wires per gcell row {mean:.1f} on average, "
          f"{worst_cut[0]:.1f} at x = {(worst_cut[2] + 1) * step / units:.1f} um, against "
          f"{tracks / (last - first + 1):.1f} adjusted horizontal tracks a gcell row")

    if args.png:
        scale = args.scale
        for j in reversed(range(rows)):
            line = bytearray()
            for i in range(columns):
                line += bytes(colour(ratios[j][i])) * scale
            pixels += line * scale
        png(args.png, pixels, columns * scale, rows * scale)
        print(f"picture {args.png}: {columns * scale} x {rows * scale} pixels, blue below 50%, green to yellow "
              f"to 80%, red to 100%, magenta above")


if __name__ == "__main__":
    main()
