#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

PIN_LENGTH = 0.4

# Every signal layer's track grid (0.036, 0.048, 0.064 and the 0.27 rows of
# M2) repeats every 8.64 um, so the block is placed at a multiple of that.
GRID_PERIOD = 8.64


# ABSTRACT
def read_abstract(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not macro:
        sys.exit(f"{path}: no MACRO")
    name, body = macro.group(1), macro.group(2)
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        pin_name, pin_body = pin.group(1), pin.group(2)
        use = re.search(r"USE\s+(\w+)", pin_body)
        if use and use.group(1) != "SIGNAL":
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body).group(1)
        shapes = []
        layer = None
        for words in (line.split() for line in pin_body.splitlines()):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        pins.append((pin_name, direction, shapes))
    return name, width, height, pins


def edge_shape(shapes, width, height):
    for layer, (x0, y0, x1, y1) in shapes:
        for edge, reached in (("west", x0 <= 0.0), ("east", x1 >= width),
                              ("south", y0 <= 0.0), ("north", y1 >= height)):
            if reached:
                return edge, layer, (x0, y0, x1, y1)
    return None, None, None


def split_bus(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# TOP NETLIST AND GEOMETRY
def write_top(args):
    macro, width, height, pins = read_abstract(args.lef)
    margin = args.margin
    if abs(margin / GRID_PERIOD - round(margin / GRID_PERIOD)) > 1e-6:
        sys.exit(f"margin {margin} um is not a multiple of {GRID_PERIOD} um, the block pins would be off the tracks")
    die_w, die_h = width + 2 * margin, height + 2 * margin

    ports = {}
    bits = defaultdict(list)
    for name, direction, _ in pins:
        base, bit = split_bus(name)
        ports.setdefault(base, direction.lower())
        if bit is not None:
            bits[base].append(bit)
    for base, found in bits.items():
        if len(found) != max(found) - min(found) + 1:
            sys.exit(f"bus {base} has {len(found)} bits over [{max(found)}:{min(found)}]")
    with open(args.verilog, "w") as out:
        out.write(f"module {args.top} (\n")
        out.write(",\n".join(f"  {base}" for base in ports))
        out.write("\n);\n")
        for base, direction in ports.items():
            span = f"[{max(bits[base])}:{min(bits[base])}] " if bits[base] else ""
            out.write(f"  {direction} {span}{base};\n")
        out.write(f"\n  {macro} {args.instance} (\n")
        out.write(",\n".join(f"    .{base}({base})" for base in ports))
        out.write("\n  );\nendmodule\n")

    sides = defaultdict(int)
    places = []
    for name, _, shapes in pins:
        edge, layer, rect = edge_shape(shapes, width, height)
        if not edge:
            sys.exit(f"pin {name} does not reach the block outline")
        sides[edge] += 1
        x0, y0, x1, y1 = rect
        if edge in ("west", "east"):
            y = margin + (y0 + y1) / 2
            x = PIN_LENGTH / 2 if edge == "west" else die_w - PIN_LENGTH / 2
            places.append((name, layer, x, y, PIN_LENGTH, y1 - y0))
        else:
            x = margin + (x0 + x1) / 2
            y = PIN_LENGTH / 2 if edge == "south" else die_h - PIN_LENGTH / 2
            places.append((name, layer, x, y, x1 - x0, PIN_LENGTH))

    with open(args.tcl, "w") as out:
        out.write(f"set top_die {{0 0 {die_w:.3f} {die_h:.3f}}}\n")
        out.write(f"set block_origin {{{margin:.3f} {margin:.3f}}}\n")
        out.write(f"set signal_pin_count {len(pins)}\n")
        out.write("set top_pins {\n")
        for name, layer, x, y, pin_w, pin_h in places:
            out.write(f"  {{{name} {layer} {x:.4f} {y:.4f} {pin_w:.3f} {pin_h:.3f}}}\n")
        out.write("}\n")
    print(f"block {macro} {width} x {height} um at {margin:.2f} {margin:.2f}, die {die_w:.2f} x {die_h:.2f} um")
    print(f"signal pins {len(pins)}: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))


# ROUTED DEF
def read_vias(path, dbu):
    vias = {}
    name = layer = None
    for words in (line.split() for line in open(path)):
        if words[:1] == ["VIA"] and len(words) > 1:
            name = words[1]
            vias[name] = []
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            vias[name].append((layer, tuple(round(float(value) * dbu) for value in words[1:5])))
        elif name and words[:1] == ["END"] and words[1:2] == [name]:
            name = None
    return vias


def read_layer_widths(path):
    widths = {}
    layer = None
    for words in (line.split() for line in open(path)):
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"]:
            widths.setdefault(layer, float(words[1]))
        elif words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    return widths


def def_sections(text):
    sections = {}
    for match in re.finditer(r"^(VIAS|PINS|COMPONENTS|NETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        sections[match.group(1)] = [item.split() for item in re.split(r";\s*\n", match.group(2)) if item.strip()]
    return sections


def route_shapes(words, dbu, widths, vias):
    wires = []
    cuts = []
    layer = last = None
    index = words.index("ROUTED") if "ROUTED" in words else len(words)
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = words[index + 1]
            last = None
            index += 2
        elif word == "(":
            x = last[0] if words[index + 1] == "*" else int(words[index + 1])
            y = last[1] if words[index + 2] == "*" else int(words[index + 2])
            if last is not None:
                half = round(widths[layer] * dbu / 2)
                wires.append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                      max(last[0], x) + half, max(last[1], y) + half)))
            last = (x, y)
            index = words.index(")", index) + 1
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
            wires.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            index += 7
        else:
            if word in vias and last is not None:
                cuts.append([(via_layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1))
                             for via_layer, (x0, y0, x1, y1) in vias[word]])
            index += 1
    return wires, cuts


def inside_part(rect, outline):
    x0, y0 = max(rect[0], outline[0]), max(rect[1], outline[1])
    x1, y1 = min(rect[2], outline[2]), min(rect[3], outline[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def within(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def connected(shapes, groups):
    parent = list(range(len(shapes)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for group in groups:
        for item in group[1:]:
            parent[root(item)] = root(group[0])
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            if shapes[first][0] == shapes[second][0] and touches(shapes[first][1], shapes[second][1]):
                parent[root(first)] = root(second)
    return root(0) == root(1)


# CHECK
def check_routes(args):
    macro, width, height, pins = read_abstract(args.lef)
    text = open(args.def_file).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sections = def_sections(text)
    widths = read_layer_widths(args.tech_lef)
    vias = read_vias(args.tech_lef, dbu)
    for item in sections.get("VIAS", []):
        vias[item[1]] = [(item[index + 1], (int(item[index + 3]), int(item[index + 4]),
                                            int(item[index + 7]), int(item[index + 8])))
                         for index, word in enumerate(item) if word == "RECT"]
        if not vias[item[1]]:
            sys.exit(f"via {item[1]} is defined by a rule, which the check does not read")

    origin = None
    for item in sections.get("COMPONENTS", []):
        if item[2] == macro and "(" in item:
            place = item.index("(")
            if item[place + 4] != "N":
                sys.exit(f"block {item[1]} is placed {item[place + 4]}, only R0 is handled")
            origin = (int(item[place + 1]), int(item[place + 2]))
            instance = item[1]
    if origin is None:
        sys.exit(f"{args.def_file}: no placed instance of {macro}")
    outline = (origin[0], origin[1], origin[0] + round(width * dbu), origin[1] + round(height * dbu))

    top_pins = {}
    for item in sections.get("PINS", []):
        layer = item.index("LAYER")
        x0, y0, x1, y1 = (int(item[layer + offset]) for offset in (3, 4, 7, 8))
        place = item.index("PLACED") if "PLACED" in item else item.index("FIXED")
        if item[place + 5] != "N":
            sys.exit(f"top pin {item[1]} is placed {item[place + 5]}, only N is handled")
        px, py = int(item[place + 2]), int(item[place + 3])
        top_pins[item[item.index("NET") + 1]] = (item[layer + 1], (px + x0, py + y0, px + x1, py + y1))
    routes = {item[1]: item for item in sections.get("NETS", [])}

    misses = []
    for name, _, shapes in pins:
        _, layer, rect = edge_shape(shapes, width, height)
        if not layer:
            misses.append((name, "pin does not reach the block outline"))
            continue
        block_pin = (layer, tuple(round(value * dbu) + origin[index % 2] for index, value in enumerate(rect)))
        net = routes.get(name)
        if not net or f"( {instance} {name} )" not in " ".join(net) or name not in top_pins:
            misses.append((name, "no net from a top pin to the block pin"))
            continue
        wires, cuts = route_shapes(net, dbu, widths, vias)
        shapes = [top_pins[name], block_pin] + wires
        groups = []
        for cut in cuts:
            groups.append(list(range(len(shapes), len(shapes) + len(cut))))
            shapes.extend(cut)
        if not wires:
            misses.append((name, "not routed"))
            continue
        if not connected(shapes, groups):
            misses.append((name, "route does not join the top pin to the block pin"))
            continue

        # The route may cross the outline only on the pin's own layer and
        # within the pin, because the abstract obstructs every other place.
        entries = sorted({layer for layer, rect in shapes[2:]
                          if (part := inside_part(rect, outline))
                          and not (layer == block_pin[0] and within(part, block_pin[1]))})
        if entries:
            misses.append((name, "route enters the block on " + " ".join(entries)))

    violations = sum(1 for line in open(args.drc) if line.startswith("violation type"))
    print(f"block pins reached {len(pins) - len(misses)} of {len(pins)}, router violations {violations}")
    for name, reason in misses[:20]:
        print(f"MISS {name}: {reason}")
    if len(misses) > 20:
        print(f"MISS and {len(misses) - 20} more")
    return 1 if misses or violations or not pins else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("--lef", required=True)
    top.add_argument("--margin", type=float, required=True)
    top.add_argument("--top", default="rsu_top")
    top.add_argument("--instance", default="u_rsu")
    top.add_argument("--verilog", required=True)
    top.add_argument("--tcl", required=True)
    check = commands.add_parser("check")
    check.add_argument("--lef", required=True)
    check.add_argument("--tech-lef", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--drc", required=True)
    args = parser.parse_args()
    if args.command == "top":
        write_top(args)
        return 0
    return check_routes(args)


if __name__ == "__main__":
    sys.exit(main())
