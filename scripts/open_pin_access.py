#!/usr/bin/env python3
import argparse
import re
import sys


# The blockage over the block is one wide shape, so the router keeps the wide
# metal's spacing from it: the largest spacing the layer's rules give.
def layer_spacing(path):
    spacing = {}
    name = None
    table = False
    with open(path) as tech:
        for line in tech:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if name is None:
                if words[0] == "LAYER" and len(words) == 2:
                    name, table = words[1], False
                continue
            if words[:2] == ["END", name]:
                name = None
            elif words[0] == "SPACING" and len(words) > 1 and words[1][0].isdigit():
                spacing[name] = max(spacing.get(name, 0.0), float(words[1]))
            elif words[0] == "SPACINGTABLE":
                table = True
            elif words[0] == "WIDTH" and table and len(words) > 2:
                values = [float(word) for word in words[2:] if word[0].isdigit()]
                spacing[name] = max([spacing.get(name, 0.0)] + values)
    return spacing


def read_block(lines):
    size = origin = None
    pins = []
    obs = (None, None)
    pin = use = layer = None
    in_port = False
    for number, line in enumerate(lines):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "SIZE" and size is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif words[0] == "PIN" and pin is None:
            pin, use = words[1], "SIGNAL"
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "PORT" and pin:
            in_port = True
        elif words[0] == "LAYER" and in_port:
            layer = words[1]
        elif words[0] == "RECT" and in_port:
            values = [float(value) for value in words[1:5]]
            pins.append((pin, use, layer, (min(values[0], values[2]), min(values[1], values[3]),
                                           max(values[0], values[2]), max(values[1], values[3]))))
        elif words[0] == "END" and in_port and len(words) == 1:
            in_port = False
        elif words[0] == "END" and pin and words[1:2] == [pin]:
            pin = None
        elif words[0] == "OBS" and pin is None:
            obs = (number, None)
        elif words[0] == "END" and obs[0] is not None and obs[1] is None and len(words) == 1:
            obs = (obs[0], number)
    if size is None or obs[1] is None:
        sys.exit("open_pin_access: no SIZE or no OBS section in the abstract")
    return size, origin or (0.0, 0.0), pins, obs


# The lane runs from the nearest edge of the outline to the far end of the
# pin, a spacing wider than the pin on each side. Supply pins, reached from
# above, only keep a spacing around them.
def hole(use, box, outline, clearance):
    x1, y1, x2, y2 = box
    grown = (x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance)
    if use in ("POWER", "GROUND"):
        return grown
    gaps = {"west": x1 - outline[0], "east": outline[2] - x2, "south": y1 - outline[1], "north": outline[3] - y2}
    edge = min(gaps, key=gaps.get)
    if edge == "west":
        return (outline[0], grown[1], grown[2], grown[3])
    if edge == "east":
        return (grown[0], grown[1], outline[2], grown[3])
    if edge == "south":
        return (grown[0], outline[1], grown[2], grown[3])
    return (grown[0], grown[1], grown[2], outline[3])


def subtract(box, holes):
    holes = [(max(h[0], box[0]), max(h[1], box[1]), min(h[2], box[2]), min(h[3], box[3])) for h in holes]
    holes = [h for h in holes if h[0] < h[2] and h[1] < h[3]]
    if not holes:
        return [box]
    levels = sorted({box[1], box[3], *(h[1] for h in holes), *(h[3] for h in holes)})
    slabs = []
    for bottom, top in zip(levels, levels[1:]):
        cuts = sorted((h[0], h[2]) for h in holes if h[1] < top and bottom < h[3])
        spans = []
        x = box[0]
        for left, right in cuts:
            if left > x:
                spans.append((x, left))
            x = max(x, right)
        if x < box[2]:
            spans.append((x, box[2]))
        slabs.append((bottom, top, spans))
    pieces = []
    open_spans = {}
    for bottom, top, spans in slabs:
        following = {}
        for span in spans:
            start = open_spans.pop(span, bottom)
            following[span] = start
        for span, start in open_spans.items():
            pieces.append((span[0], start, span[1], bottom))
        open_spans = following
        last_top = top
    for span, start in open_spans.items():
        pieces.append((span[0], start, span[1], last_top))
    return pieces


def database_units(lines):
    for line in lines:
        match = re.match(r"\s*DATABASE MICRONS (\d+)", line)
        if match:
            return int(match.group(1))
    return 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.abstract).read().splitlines()
    size, origin, pins, (first, last) = read_block(lines)
    spacing = layer_spacing(args.tech_lef)
    units = database_units(lines)
    outline = (-origin[0], -origin[1], size[0] - origin[0], size[1] - origin[1])

    holes = {}
    for name, use, layer, box in pins:
        if layer not in spacing:
            sys.exit(f"open_pin_access: no spacing for layer {layer} of pin {name}")
        holes.setdefault(layer, []).append(hole(use, box, outline, spacing[layer]))

    body = []
    layer = None
    count = 0
    for line in lines[first + 1:last]:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            body.append(line)
        elif words[:1] == ["RECT"]:
            values = [float(value) for value in words[1:5]]
            box = (min(values[0], values[2]), min(values[1], values[3]),
                   max(values[0], values[2]), max(values[1], values[3]))
            for piece in subtract(box, holes.get(layer, [])):
                body.append("     RECT  " + " ".join(f"{round(value * units) / units:g}" for value in piece) + " ;")
                count += 1
        else:
            body.append(line)

    with open(args.out, "w") as out:
        out.write("\n".join(lines[:first + 1] + body + lines[last:]) + "\n")
    print(f"open_pin_access: {sum(len(h) for h in holes.values())} pin lanes cut, {count} obstruction rectangles")


if __name__ == "__main__":
    main()
