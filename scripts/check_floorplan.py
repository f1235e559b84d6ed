#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


class Miss(Exception):
    pass


# LEF
def read_lef(paths):
    cells = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and macro is None:
                    site = words[1]
                elif key == "MACRO":
                    macro = words[1]
                    cells[macro] = {"class": None, "size": None, "pins": {}}
                elif key == "PIN" and macro:
                    pin = words[1]
                    cells[macro]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif key == "DIRECTION" and pin:
                    cells[macro]["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin:
                    cells[macro]["pins"][pin]["use"] = words[1]
                elif key == "CLASS" and macro and not pin:
                    cells[macro]["class"] = words[1]
                elif key == "SIZE" and (macro or site):
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        cells[macro]["size"] = size
                    else:
                        sites[site] = size
                elif key == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
                    elif words[1] == site:
                        site = None
    if not cells:
        raise Miss("no cells in the LEF files")
    return cells, sites


# DEF
def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    body = match.group(1)
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip().startswith("-")]


def read_def(path):
    try:
        text = open(path).read().replace("\\", "")
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Miss(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "rows": [],
              "components": {}, "pins": {}, "special": {}, "nets": {}, "routed": set()}
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    for words in statements(text, "COMPONENTS"):
        entry = {"master": words[2], "status": None, "at": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["status"] = word
                entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
                entry["orient"] = words[index + 5]
        design["components"][words[1]] = entry
    for words in statements(text, "PINS"):
        entry = {"layers": [], "at": None, "box": None, "direction": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layers"].append(words[index + 1])
                coords = [int(words[index + n]) / scale for n in (3, 4, 7, 8)]
                entry["box"] = coords
            elif word in ("PLACED", "FIXED", "COVER"):
                entry["at"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale)
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
        design["pins"][words[1]] = entry
    for words in statements(text, "SPECIALNETS"):
        layers = {words[index + 1] for index, word in enumerate(words) if word in ("ROUTED", "NEW", "FIXED")}
        design["special"][words[1]] = layers
    for words in statements(text, "NETS"):
        terms = []
        index = 2
        while index < len(words) and words[index] == "(":
            terms.append((words[index + 1], words[index + 2]))
            index += 4
        design["nets"][words[1]] = terms
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                design["routed"].add(words[position + 1])
    if not design["components"] or not design["pins"]:
        raise Miss(f"{path}: no COMPONENTS or PINS")
    return design


# PIN ORDER
def expand(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    groups = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if len(words) < 4 or words[0] not in ("west", "east", "north", "south"):
            raise Miss(f"{path}:{number}: cannot read '{line}'")
        groups.append((words[0], words[1].split(","), [pin for word in words[3:] for pin in expand(word)]))
    return groups


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cell_box(component, cells):
    width, height = cells[component["master"]]["size"]
    x, y = component["at"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


# CHECKS
def check_utilisation(design, cells, sites, args, misses):
    if not design["rows"]:
        misses.append("floorplan DEF has no rows")
        return
    heights = {site: size[1] for site, size in sites.items()}
    core = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[1] + row[3] for row in design["rows"]),
            max(row[2] + heights.get(row[0], 0.27) for row in design["rows"])]
    area = 0.0
    for component in design["components"].values():
        master = cells.get(component["master"])
        if master is None:
            misses.append(f"cell {component['master']} is in no LEF")
            return
        if master["class"] == "CORE" and component["master"].startswith("TAPCELL"):
            continue
        area += master["size"][0] * master["size"][1]
    die = design["die"]
    die_w, die_h = die[2] - die[0], die[3] - die[1]
    print(f"die {die_w:.3f} x {die_h:.3f} um, {die_w / die_h:.4f}:1")
    if abs(die_w - args.aspect * die_h) > 0.0005:
        misses.append(f"die {die_w:.3f} x {die_h:.3f} um is {die_w / die_h:.4f}:1, not {args.aspect}:1")
    insets = [core[0] - die[0], core[1] - die[1], die[2] - core[2], die[3] - core[3]]
    if any(abs(inset - args.margin) > 0.0005 for inset in insets):
        misses.append(f"core inset {' '.join(f'{inset:.3f}' for inset in insets)} um is not {args.margin} um on every side")
    row_count = len({row[2] for row in design["rows"]})
    if args.rows and row_count != args.rows:
        misses.append(f"core has {row_count} rows, not the outline's {args.rows}")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilisation = 100 * area / core_area
    print(f"floorplan utilisation {utilisation:.2f} % of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core")
    if abs(utilisation - args.util) > args.tolerance:
        misses.append(f"utilisation {utilisation:.2f} % is off {args.util} % by more than {args.tolerance}")
    return core


def check_macros(design, cells, args, core, misses):
    macros = {name: c for name, c in design["components"].items() if c["master"] == args.macro}
    if not macros:
        misses.append(f"no {args.macro} instances")
        return []
    boxes = []
    middle = (core[1] + core[3]) / 2
    for name, component in sorted(macros.items()):
        if component["status"] not in ("FIXED", "PLACED") or component["at"] is None:
            misses.append(f"macro {name} is not placed")
            continue
        box = cell_box(component, cells)
        north = (box[1] + box[3]) / 2 > middle
        wanted = "N" if north else "FS"
        if component["orient"] != wanted:
            misses.append(f"macro {name} is {component['orient']}, the {'north' if north else 'south'} row needs {wanted}")
        edge = core[3] - box[3] if north else box[1] - core[1]
        if abs(edge) > args.flush:
            misses.append(f"macro {name} is {edge:.3f} um off the {'north' if north else 'south'} core edge")
        boxes.append((name, box, north))
    for row in (True, False):
        ordered = sorted((box for _, box, north in boxes if north == row), key=lambda box: box[0])
        for west, east in zip(ordered, ordered[1:]):
            rows_between = east[0] - west[2] - 2 * args.halo
            if rows_between < args.channel - 0.001:
                misses.append(f"only {rows_between:.2f} um of rows between macros at x {west[2]:.2f} and {east[0]:.2f}")
    return [box for _, box, _ in boxes]


def check_keepouts(design, cells, macro_boxes, args, misses):
    halos = [(box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo) for box in macro_boxes]
    inside = []
    for name, component in design["components"].items():
        master = cells.get(component["master"])
        if master is None or master["class"] != "CORE" or component["at"] is None:
            continue
        box = cell_box(component, cells)
        if any(overlaps(box, halo) for halo in halos):
            inside.append(name)
    if inside:
        misses.append(f"{len(inside)} cells inside a macro halo, first {inside[0]}")


def check_pins(design, groups, args, misses):
    die = design["die"]
    listed = set()
    for side, layers, names in groups:
        positions = []
        for name in names:
            listed.add(name)
            pin = design["pins"].get(name)
            if pin is None or pin["at"] is None:
                misses.append(f"pin {name} is not placed")
                continue
            x, y = pin["at"]
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            found = min(distances, key=distances.get)
            if found != side:
                misses.append(f"pin {name} is on the {found} edge, not {side}")
            for layer in pin["layers"]:
                if layer not in layers:
                    misses.append(f"pin {name} is on {layer}, not {'/'.join(layers)}")
            positions.append(-y if side in ("west", "east") else x)
        if any(later < earlier for earlier, later in zip(positions, positions[1:])):
            misses.append(f"pins {names[0]} to {names[-1]} are out of order on the {side} edge")
    for name in design["pins"]:
        if name not in listed and name not in ("VDD", "VSS"):
            misses.append(f"pin {name} is not in the pin order")


def check_layers(design, args, misses):
    order = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 99
    top = order(args.top_signal_layer)
    for name, pin in design["pins"].items():
        if name in design["special"]:
            continue
        for layer in pin["layers"]:
            if order(layer) > top:
                misses.append(f"signal pin {name} is on {layer}, above {args.top_signal_layer}")
    for layer in design["routed"]:
        if order(layer) > top:
            misses.append(f"signal wiring on {layer}, above {args.top_signal_layer}")
    for net in ("VDD", "VSS"):
        layers = design["special"].get(net, set())
        for layer in args.supply_layers:
            if layer not in layers:
                misses.append(f"{net} has no straps on {layer}")


def check_chains(design, cells, args, misses):
    components = design["components"]
    driver = {}
    sink = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner == "PIN":
                direction = design["pins"].get(pin, {}).get("direction")
                if direction == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = cells.get(components.get(owner, {}).get("master"), {"pins": {}})
            if master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                driver[net] = (owner, pin)
            sink[(owner, pin)] = net
    port_net = {}
    for net, terms in design["nets"].items():
        for owner, pin in terms:
            if owner == "PIN":
                port_net[pin] = net

    def inputs_of(owner):
        master = cells[components[owner]["master"]]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == "INPUT" and info["use"] == "SIGNAL" or pin in ("CLK",)]

    def back_through_buffers(net):
        # Repair buffers and inverters may sit on a chain link.
        for _ in range(64):
            source = driver.get(net)
            if source is None or source[0] == "PIN":
                return source
            owner, pin = source
            master = components[owner]["master"]
            inputs = inputs_of(owner)
            if re.match(r"(BUF|INV|HB|CKINV)", master) and len(inputs) == 1:
                net = sink.get((owner, inputs[0]))
                continue
            return source
        return None

    def clock_root(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            owner = source[0]
            master = components[owner]["master"]
            pin = "CLK" if master.startswith("ICG") else "A"
            net = sink.get((owner, pin))
        return None

    def is_flop(master):
        return re.match(r"(DFF|SDF)", master) is not None

    keep = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in args.keep)
    flops = {name for name, c in components.items() if is_flop(c["master"])}
    if not flops:
        misses.append("no flops in the DEF")
        return
    seen = {}
    chains = list(range(args.core_chains)) + [args.ring_chain]
    for chain in chains:
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in port_net or end not in port_net:
            misses.append(f"chain {chain} has no {start} or {end} port")
            continue
        members = []
        source = back_through_buffers(port_net[end])
        while source is not None and source[0] != "PIN":
            owner, pin = source
            if owner in seen or owner in members:
                misses.append(f"flop {owner} is reached twice")
                break
            if not components[owner]["master"].startswith("SDFH") or pin != "QN":
                misses.append(f"chain {chain} runs through {owner} {pin} ({components[owner]['master']})")
                break
            members.append(owner)
            source = back_through_buffers(sink.get((owner, "SI")))
        if source != ("PIN", start):
            misses.append(f"chain {chain} does not reach {start} (stops at {source})")
        roots = {clock_root(sink.get((owner, "CLK"))) for owner in members}
        wanted = "ring_clk" if chain == args.ring_chain else "core_clk"
        if roots != {wanted}:
            misses.append(f"chain {chain} is clocked by {sorted(map(str, roots))}, not {wanted} alone")
        kept = [owner for owner in members if keep(owner)]
        if kept:
            misses.append(f"chain {chain} holds synchroniser flop {kept[0]}")
        for owner in members:
            seen[owner] = chain
        print(f"chain {chain}: {len(members)} flops on {'/'.join(map(str, sorted(map(str, roots))))}, "
              f"first {members[-1] if members else '-'}, last {members[0] if members else '-'}")
    for name in sorted(flops - set(seen)):
        if not keep(name):
            misses.append(f"flop {name} is in no chain")
    for name in sorted(flops & set(seen)):
        if keep(name):
            misses.append(f"synchroniser flop {name} is in chain {seen[name]}")
    stray = sorted(name for name in flops - set(seen) if keep(name))
    print(f"flops {len(flops)}, in chains {len(seen)}, synchroniser flops outside them {len(stray)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--macro", default="fakeregfile_128x64")
    parser.add_argument("--util", type=float, required=True)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--rows", type=int, help="core rows of a set outline")
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--margin", type=float, default=2.7)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--channel", type=float, default=18.0)
    parser.add_argument("--flush", type=float, default=0.3)
    parser.add_argument("--top-signal-layer", required=True)
    parser.add_argument("--supply-layers", nargs="+", required=True)
    parser.add_argument("--core-chains", type=int, required=True)
    parser.add_argument("--ring-chain", type=int, required=True)
    parser.add_argument("--keep", nargs="*", default=[])
    args = parser.parse_args()

    misses = []
    try:
        cells, sites = read_lef(args.lef)
        floorplan = read_def(args.floorplan_def)
        placed = read_def(args.placed)
        groups = read_pin_order(args.pins)
        core = check_utilisation(floorplan, cells, sites, args, misses)
        if core:
            boxes = check_macros(placed, cells, args, core, misses)
            check_keepouts(placed, cells, boxes, args, misses)
        check_pins(placed, groups, args, misses)
        check_layers(placed, args, misses)
        check_chains(placed, cells, args, misses)
    except Miss as error:
        misses.append(str(error))
    except (KeyError, ValueError, IndexError, TypeError) as error:
        misses.append(f"cannot parse the inputs: {error!r}")

    for miss in misses:
        print(f"MISS {miss}")
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
