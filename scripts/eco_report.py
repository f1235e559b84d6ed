#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
PATH_OPTIONS = {"TAPER": 0, "TAPERRULE": 1, "STYLE": 1, "MASK": 1, "SHAPE": 1, "VIRTUAL": 0}


# TECHNOLOGY
def read_tech(path):
    kinds = {}
    vias = {}
    layer = via = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer:
                kinds[layer] = words[1].rstrip(";")
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif words[0] == "LAYER" and via:
                vias[via].append(words[1].rstrip(";"))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == layer:
                    layer = None
                elif words[1] == via:
                    via = None
    return kinds, vias


# DEF
def statements(stream, section):
    words = []
    for line in stream:
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "END" and len(parts) > 1 and parts[1] == section:
            return
        words.extend(parts)
        if words[-1] == ";":
            if words[0] == "-":
                yield words
            words = []
    raise SystemExit(f"eco_report: END {section} missing")


def via_layers(words):
    layers = []
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.extend(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON") and index > 0 and words[index - 1] == "+":
            layers.append(words[index + 1])
    return layers


class Wiring:
    def __init__(self, kinds, vias):
        self.kinds = kinds
        self.vias = dict(vias)

    def layers_of(self, via):
        return list(dict.fromkeys(self.vias.get(via, []))) or [via]

    def other_metal(self, via, layer):
        metals = [name for name in self.vias.get(via, []) if self.kinds.get(name) == "ROUTING"]
        others = [name for name in metals if name != layer]
        return others[0] if others else layer

    # Shapes of one net by layer, and its wire length in database units
    def shapes(self, words):
        shapes = Counter()
        length = 0
        index = 0
        while index < len(words):
            if words[index] not in ROUTING_KEYWORDS or index + 1 >= len(words):
                index += 1
                continue
            index += 1
            if words[index] in ROUTING_KEYWORDS or words[index] in ("+", ";"):
                continue
            layer = words[index]
            index += 1
            point = None
            while index < len(words) and words[index] not in ("NEW", "+", ";"):
                word = words[index]
                if word in PATH_OPTIONS:
                    index += 1 + PATH_OPTIONS[word]
                elif word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    if point is not None:
                        shapes[(layer, "wire", min(point, (x, y)), max(point, (x, y)))] += 1
                        length += abs(x - point[0]) + abs(y - point[1])
                    point = (x, y)
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    shapes[(layer, "rect", point, tuple(words[index + 2:close]))] += 1
                    index = close + 1
                else:
                    for via_layer in self.layers_of(word):
                        shapes[(via_layer, "via", point, word)] += 1
                    layer = self.other_metal(word, layer)
                    index += 1
        return shapes, length


def read_def(path, wiring):
    cells = {}
    nets = {}
    special = {}
    units = 1000
    with open(path) as stream:
        for line in stream:
            parts = line.split()
            if not parts:
                continue
            if parts[0] == "UNITS":
                units = int(parts[3])
            elif parts[0] == "VIAS":
                for words in statements(stream, "VIAS"):
                    wiring.vias.setdefault(words[1], via_layers(words))
            elif parts[0] == "COMPONENTS":
                for words in statements(stream, "COMPONENTS"):
                    cells[words[1]] = " ".join(words[2:])
            elif parts[0] == "SPECIALNETS":
                for words in statements(stream, "SPECIALNETS"):
                    special[words[1]] = hashlib.sha1(" ".join(words).encode()).hexdigest()
            elif parts[0] == "NETS":
                for words in statements(stream, "NETS"):
                    pins = []
                    index = 2
                    while index < len(words) and words[index] == "(":
                        pins.append(f"{words[index + 1]}/{words[index + 2]}")
                        index += 4
                    shapes, length = wiring.shapes(words[index:])
                    nets[words[1]] = {"pins": sorted(pins), "shapes": shapes, "length": length}
    if not cells or not nets:
        raise SystemExit(f"eco_report: {path} has no components or no nets")
    return cells, nets, special, units


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO's layout with its base.")
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--summary", required=True, help="summary of the patch check")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.base, arguments.eco, arguments.tech_lef, arguments.summary):
        if not Path(path).is_file():
            sys.exit(f"eco_report: no file {path}")
    kinds, vias = read_tech(arguments.tech_lef)
    base_cells, base_nets, base_special, units = read_def(arguments.base, Wiring(kinds, vias))
    eco_cells, eco_nets, eco_special, _ = read_def(arguments.eco, Wiring(kinds, vias))
    claimed = [line.split() for line in Path(arguments.summary).read_text().splitlines() if line.startswith("cell ")]
    listed = {line.split()[1] for line in Path(arguments.summary).read_text().splitlines() if line.startswith("net ")}

    # CELLS
    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    altered = sorted(name for name in set(base_cells) & set(eco_cells) if base_cells[name] != eco_cells[name])

    # NETS
    rewired = sorted(name for name in eco_nets if name not in base_nets or eco_nets[name]["pins"] != base_nets[name]["pins"])
    rerouted = []
    layers = Counter()
    for name in sorted(set(base_nets) | set(eco_nets)):
        before = base_nets.get(name, {"shapes": Counter()})["shapes"]
        after = eco_nets.get(name, {"shapes": Counter()})["shapes"]
        if before == after:
            continue
        rerouted.append(name)
        for layer in {shape[0] for shape in (before - after) + (after - before)}:
            layers[layer] += 1
    base_length = sum(net["length"] for net in base_nets.values()) / units
    eco_length = sum(net["length"] for net in eco_nets.values()) / units
    special = sorted(name for name in set(base_special) | set(eco_special)
                     if base_special.get(name) != eco_special.get(name))

    # REPORT
    order = {name: index for index, name in enumerate(kinds)}
    lines = [f"base {arguments.base}", f"eco  {arguments.eco}", "",
             f"cells claimed: {len(claimed)}"]
    lines += [f"  {words[1]} {words[2]} cluster {words[4]} at {words[6]} {words[7]}" for words in claimed]
    lines += [f"clusters used: {' '.join(sorted({words[4] for words in claimed}, key=int))}", "",
              f"cells added {len(added)}, removed {len(removed)}, moved or changed {len(altered)}"]
    lines += [f"  added {name}" for name in added[:20]]
    lines += [f"  removed {name}" for name in removed[:20]]
    lines += [f"  changed {name}: {base_cells[name]} -> {eco_cells[name]}" for name in altered[:20]]
    lines += ["", f"nets with new pins: {len(rewired)} (patch summary lists {len(listed)})"]
    lines += [f"  {name}" for name in rewired]
    lines += ["", f"nets whose wiring changed: {len(rerouted)}"]
    lines += [f"  {name}" for name in rerouted]
    lines += ["", f"wire length: base {base_length:.1f} um, eco {eco_length:.1f} um, "
                  f"added {eco_length - base_length:+.1f} um", "",
              "layers with changed shapes (nets):"]
    lines += [f"  {layer} {layers[layer]}" for layer in sorted(layers, key=lambda name: order.get(name, 999))]
    lines += ["", f"special nets changed: {' '.join(special) if special else 'none'}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    # The layout must carry the patch that was checked, and nothing else
    if set(rewired) != listed:
        print(f"eco_report: rewired nets differ from the patch summary: {' '.join(sorted(set(rewired) ^ listed))}")
        sys.exit(1)


if __name__ == "__main__":
    main()
