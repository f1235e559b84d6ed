#!/usr/bin/env python3
import argparse
import bisect
import csv
import gzip
import os
import re
import sys


class Miss(Exception):
    pass


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")


def pairs(values, what):
    found = {}
    for value in values or []:
        key, separator, path = value.partition("=")
        if not separator or not key or not path:
            raise Miss(f"{what} '{value}' is not NAME=PATH")
        found[key] = path
    return found


# A model's key is MODE:CORNER, or CORNER alone for the default mode
def mode_pairs(values, what, default_mode):
    found = {}
    for key, path in pairs(values, what).items():
        mode, _, corner = key.rpartition(":")
        found[mode or default_mode, corner] = path
    return found


def sdc_pairs(values, default_mode):
    found = {}
    for value in values or []:
        mode, separator, path = value.partition("=")
        if not separator:
            mode, path = default_mode, value
        found[mode] = path
    return found


# LEF
def lef_words(text):
    words = []
    text = re.sub(r'"[^"]*"', '""', text)
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        words.extend(line.replace(";", " ; ").split())
    return words


def read_tech(path):
    layers = {}
    text = re.sub(r'"[^"]*"', '""', read_text(path))
    name = None
    for line in text.splitlines():
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if name is None:
            if words[0] == "LAYER" and len(words) == 2:
                name = words[1]
                layers[name] = {"type": None, "spacing": None}
            continue
        layer = layers[name]
        if words[:2] == ["END", name]:
            name = None
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "SPACING" and len(words) > 1 and words[1][0].isdigit():
            layer["spacing"] = max(layer["spacing"] or 0.0, float(words[1]))
        elif words[0] == "WIDTH" and len(words) > 2 and layer.get("table"):
            values = [float(word) for word in words[2:] if word[0].isdigit()]
            layer["spacing"] = max([layer["spacing"] or 0.0] + values)
        elif words[0] == "SPACINGTABLE":
            layer["table"] = True
    if not layers:
        raise Miss(f"{path}: no layers")
    return layers


def read_abstract(path):
    words = lef_words(read_text(path))
    block = {"name": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": {}}
    state = None
    pin = layer = None
    index = 0
    while index < len(words):
        word = words[index]
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "MACRO" and block["name"] is None:
            block["name"] = following
        elif block["name"] is None:
            pass
        elif state is None and word == "SIZE" and block["size"] is None:
            block["size"] = (float(following), float(words[index + 3]))
        elif state is None and word == "ORIGIN":
            block["origin"] = (float(following), float(words[index + 2]))
        elif state is None and word == "PIN":
            pin, state = following, "pin"
            block["pins"][pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
            index += 1
        elif state is None and word == "OBS":
            state, layer = "obs", None
        elif state == "pin" and word in ("USE", "DIRECTION"):
            block["pins"][pin][word.lower()] = following
        elif state == "pin" and word == "PORT":
            state, layer = "port", None
        elif state in ("port", "obs") and word == "LAYER":
            layer = following
        elif state in ("port", "obs") and word == "RECT":
            if following == "MASK":
                index += 2
            box = tuple(float(value) for value in words[index + 1:index + 5])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if state == "port":
                block["pins"][pin]["shapes"].append((layer, box))
            else:
                block["obs"].setdefault(layer, []).append(box)
            index += 4
        elif state in ("port", "obs") and word in ("POLYGON", "VIA"):
            raise Miss(f"{path}: {word} in {'OBS' if state == 'obs' else 'pin ' + pin} is not read by this check")
        elif word == "END":
            if state == "port":
                state = "pin"
            elif state == "obs":
                state = None
            elif state == "pin" and following == pin:
                state = pin = None
                index += 1
            elif state is None and following == block["name"]:
                break
        index += 1
    if block["name"] is None or block["size"] is None:
        raise Miss(f"{path}: no MACRO with a SIZE")
    origin = block["origin"]
    for entry in block["pins"].values():
        entry["shapes"] = [(layer, shift(box, origin)) for layer, box in entry["shapes"]]
    block["obs"] = {layer: [shift(box, origin) for box in boxes] for layer, boxes in block["obs"].items()}
    return block


def shift(box, offset):
    return (box[0] + offset[0], box[1] + offset[1], box[2] + offset[0], box[3] + offset[1])


# DEF
def orient(box, orientation):
    x1, y1, x2, y2 = box
    corners = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
               "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
               "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orientation]
    points = [corners(x, y) for x, y in ((x1, y1), (x2, y2))]
    return (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))


def read_layout_pins(path):
    units = None
    die = None
    chunks = []
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if inside:
                    if line.startswith("END PINS"):
                        break
                    chunks.append(line)
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("PINS"):
                    inside = True
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")
    if units is None or die is None or not inside:
        raise Miss(f"{path}: no UNITS, DIEAREA or PINS")
    xs, ys = die[0::2], die[1::2]
    outline = (min(xs), min(ys), max(xs), max(ys))
    pins = {}
    for statement in re.split(r";\s*\n", "".join(chunks)):
        words = statement.replace("\\", "").split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        entry = {"use": "SIGNAL", "direction": None, "shapes": []}
        port = []
        for index, word in enumerate(words):
            if word == "USE":
                entry["use"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "PORT" and port:
                raise Miss(f"{path}: pin {name} has a port without a place")
            elif word == "LAYER":
                corners = []
                probe = index + 2
                while len(corners) < 4 and probe + 2 < len(words):
                    if words[probe] == "(":
                        corners += [int(words[probe + 1]), int(words[probe + 2])]
                        probe += 3
                    probe += 1
                port.append((words[index + 1], tuple(corners)))
            elif word == "POLYGON":
                raise Miss(f"{path}: pin {name} has a POLYGON, which this check does not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                at = (int(words[index + 2]), int(words[index + 3]))
                turn = words[index + 5]
                for layer, box in port:
                    placed = shift(orient(box, turn), at)
                    placed = shift(placed, (-outline[0], -outline[1]))
                    entry["shapes"].append((layer, tuple(value / units for value in placed)))
                port = []
        if port:
            raise Miss(f"{path}: pin {name} has shapes without a place")
        pins[name] = entry
    size = ((outline[2] - outline[0]) / units, (outline[3] - outline[1]) / units)
    return {"size": size, "pins": pins}


# PINS AGAINST THE LAYOUT
def near(a, b, tolerance):
    return all(abs(p - q) <= tolerance for p, q in zip(a, b))


def check_pins(abstract, layout, tolerance, misses):
    if not near(abstract["size"], layout["size"], tolerance):
        misses.append(f"outline {abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um, "
                      f"layout {layout['size'][0]:.3f} x {layout['size'][1]:.3f} um")
    for name in sorted(set(layout["pins"]) - set(abstract["pins"])):
        misses.append(f"pin {name} is in the layout and not in the abstract")
    for name in sorted(set(abstract["pins"]) - set(layout["pins"])):
        misses.append(f"pin {name} is in the abstract and not in the layout")
    compared = 0
    for name in sorted(set(abstract["pins"]) & set(layout["pins"])):
        drawn = layout["pins"][name]
        written = abstract["pins"][name]
        for key in ("use", "direction"):
            if drawn[key] != written[key]:
                misses.append(f"pin {name} is {written[key]} in the abstract and {drawn[key]} in the layout")
        left = list(written["shapes"])
        for layer, box in drawn["shapes"]:
            match = next((shape for shape in left if shape[0] == layer and near(shape[1], box, tolerance)), None)
            if match is None:
                misses.append(f"pin {name}: layout shape {layer} {fmt_box(box)} has no match in the abstract")
            else:
                left.remove(match)
        for layer, box in left:
            misses.append(f"pin {name}: abstract shape {layer} {fmt_box(box)} is not in the layout")
        compared += 1
    print(f"pins: {compared} compared, outline {abstract['size'][0]:.3f} x {abstract['size'][1]:.3f} um")
    return compared


def fmt_box(box):
    return "(" + " ".join(f"{value:.3f}" for value in box) + ")"


def overlap(a, b, margin=1e-6):
    return a[0] < b[2] - margin and b[0] < a[2] - margin and a[1] < b[3] - margin and b[1] < a[3] - margin


# A signal pin is reached along its own layer from the nearest edge of the
# outline, so the lane from that edge to the pin's far end, widened on both
# sides by the layer's wide-metal spacing (the blockage counts as wide metal),
# must be free of obstruction. A supply pin must run to the outline, where the
# top's strap of the same layer meets it, and the pin grown by the spacing must
# be free.
def access_lane(box, size, clearance):
    x1, y1, x2, y2 = box
    width, height = size
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(gaps, key=gaps.get)
    if edge == "west":
        return edge, (0.0, y1 - clearance, x2, y2 + clearance)
    if edge == "east":
        return edge, (x1, y1 - clearance, width, y2 + clearance)
    if edge == "south":
        return edge, (x1 - clearance, 0.0, x2 + clearance, y2)
    return edge, (x1 - clearance, y1, x2 + clearance, height)


def side(edge):
    return edge if edge == "above" else f"the {edge}"


def check_access(abstract, tech, misses):
    edges = {}
    for name, pin in sorted(abstract["pins"].items()):
        for layer, box in pin["shapes"]:
            if layer not in tech:
                misses.append(f"pin {name}: layer {layer} is not in the technology LEF")
                continue
            clearance = tech[layer]["spacing"] or 0.0
            if pin["use"] in ("POWER", "GROUND"):
                width, height = abstract["size"]
                gaps = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
                touching = [edge for edge, gap in gaps.items() if abs(gap) < 1e-6]
                if not touching:
                    misses.append(f"pin {name}: {layer} shape {fmt_box(box)} does not reach the outline")
                    continue
                edge = "/".join(touching)
                lane = (box[0] - clearance, box[1] - clearance, box[2] + clearance, box[3] + clearance)
            else:
                edge, lane = access_lane(box, abstract["size"], clearance)
            blocked = [obstruction for obstruction in abstract["obs"].get(layer, []) if overlap(lane, obstruction)]
            if blocked:
                misses.append(f"pin {name}: {layer} obstruction {fmt_box(blocked[0])} blocks the way from "
                              f"{side(edge)} to {fmt_box(box)}")
            edges[edge] = edges.get(edge, 0) + 1
    print("pin access: " + ", ".join(f"{count} from {side(edge)}" for edge, count in sorted(edges.items())))
    return edges


# LIBERTY
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}();:,]|\\|[^\s{}();:,"\\]+', re.S)


def parse_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(read_text(path))
              if not token.startswith("/*") and token != "\\"]
    position = 0

    def group_body():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                items.append((name, None, value, None))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children = group_body()
                    position += 1
                    items.append((name, arguments, None, children))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments, None, None))
            else:
                raise Miss(f"{path}: cannot read Liberty near token {position} ('{name}')")
        return items

    try:
        items = group_body()
    except IndexError:
        raise Miss(f"{path}: Liberty ends inside a group")
    libraries = [item for item in items if item[0] == "library" and item[3] is not None]
    if len(libraries) != 1:
        raise Miss(f"{path}: expected one library group")
    return libraries[0]


def attribute(children, name):
    return next((value for key, arguments, value, body in children if key == name and value is not None), None)


def numbers(text):
    return [float(value) for value in text.replace("\\", "").split(",") if value.strip()]


def read_table(group, templates):
    name, arguments, _, children = group
    template = templates.get(arguments[0] if arguments else "scalar", {"variables": [], "indices": []})
    variables = list(template["variables"])
    indices = list(template["indices"])
    for key, values, _, _ in children:
        match = re.fullmatch(r"index_(\d)", key)
        if match and values:
            number = int(match.group(1)) - 1
            while len(indices) <= number:
                indices.append([])
            indices[number] = numbers(values[0])
    rows = next((values for key, values, _, _ in children if key == "values"), None)
    if rows is None:
        raise Miss(f"table {name} has no values")
    table = [numbers(row) for row in rows]
    return {"variables": variables, "indices": indices, "values": table}


def interpolate(axis, values, point):
    if len(axis) < 2:
        return values[0]
    right = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    left = right - 1
    share = (point - axis[left]) / (axis[right] - axis[left])
    return values[left] + share * (values[right] - values[left])


def table_value(table, point):
    variables, indices, values = table["variables"], table["indices"], table["values"]
    if not variables:
        return values[0][0]
    if len(variables) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return interpolate(indices[0], row, point[variables[0]])
    column = [interpolate(indices[1], row, point[variables[1]]) for row in values]
    return interpolate(indices[0], column, point[variables[0]])


# Setup and hold are read at ideal slews. Clock-to-output is read at an ideal
# clock edge and at the port's load.
def liberty_arcs(path, loads):
    library = parse_liberty(path)
    templates = {}
    for key, arguments, _, children in library[3]:
        if key == "lu_table_template" and children is not None:
            variables, indices = [], []
            for number in (1, 2, 3):
                variable = attribute(children, f"variable_{number}")
                if variable:
                    variables.append(variable)
                    index = next((values for name, values, _, _ in children if name == f"index_{number}"), None)
                    indices.append(numbers(index[0]) if index else [])
            templates[arguments[0]] = {"variables": variables, "indices": indices}
    cells = [item for item in library[3] if item[0] == "cell" and item[3] is not None]
    if len(cells) != 1:
        raise Miss(f"{path}: expected one cell")
    pins = []
    for key, arguments, _, children in cells[0][3]:
        if key == "pin":
            pins.append((arguments[0], children))
        elif key == "bus":
            pins.extend((names[0], body) for name, names, _, body in children if name == "pin" and body)
    arcs = {}
    periods = {}
    for pin, children in pins:
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "input_transition_time": 0.0, "total_output_net_capacitance": loads.get(pin, 0.0)}
        for key, _, _, timing in children:
            if key != "timing" or timing is None:
                continue
            kind = attribute(timing, "timing_type") or "combinational"
            clock = attribute(timing, "related_pin")
            if kind == "minimum_period":
                group = next((item for item in timing if item[0] == "rise_constraint" and item[3] is not None), None)
                if group is not None:
                    periods[pin] = table_value(read_table(group, templates), point)
                continue
            if kind in ("setup_rising", "hold_rising"):
                kind = kind.split("_")[0]
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
            elif kind == "rising_edge":
                kind = "early" if attribute(timing, "sdf_cond") else "late"
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
            else:
                continue
            for edge, table_name in tables.items():
                group = next((item for item in timing if item[0] == table_name and item[3] is not None), None)
                if group is not None:
                    arcs[(pin, clock, kind, edge)] = table_value(read_table(group, templates), point)
    # A model without early groups gives one clock-to-output for both
    for (pin, clock, kind, edge), value in list(arcs.items()):
        if kind == "late" and (pin, clock, "early", edge) not in arcs:
            arcs[(pin, clock, "early", edge)] = value
    return arcs, periods


# CONSTRAINTS
def sdc_lines(path):
    return read_text(path).replace("\\\n", " ").splitlines()


def sdc_loads(path):
    loads = {}
    for line in sdc_lines(path):
        match = re.match(r"set_load\s+(?:-pin_load\s+)?([-\d.eE]+)\s+\[get_ports (?:\{([^}]+)\}|(\S+?))\]\s*$", line)
        if match:
            loads[(match.group(2) or match.group(3)).strip()] = float(match.group(1))
    return loads


def sdc_derates(path):
    derates = {"early": 1.0, "late": 1.0}
    for line in sdc_lines(path):
        words = line.split()
        if not words or words[0] != "set_timing_derate" or "[" in line or "-cell_check" in words:
            continue
        if "-net_delay" in words and "-cell_delay" not in words:
            continue
        for bound in ("early", "late"):
            if f"-{bound}" in words:
                derates[bound] = float(words[-1])
    return derates


PORT_DELAY = re.compile(r"set_(?:input|output)_delay\b.*-clock \[get_clocks \{?([^}\]\s]+)\}?\]"
                        r".*\[get_ports \{?([^}\]]+?)\}?\]\s*$")
PORTS = re.compile(r"\[get_ports \{?([^}\]]+?)\}?\]")


def sdc_port_clocks(path):
    timed = set()
    for line in sdc_lines(path):
        match = PORT_DELAY.match(line.strip())
        if match:
            timed.add((match.group(2).strip(), match.group(1)))
    return timed


# Ports named in the -from of an exception, such as the resets' bound, whose
# paths are all exceptions
def sdc_port_exceptions(path):
    ports = set()
    for line in sdc_lines(path):
        words = line.split()
        if not words or words[0] not in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            continue
        match = re.search(r"-(?:rise_|fall_)?from\s+(.*?)(?:\s-(?:rise_|fall_)?(?:through|to)\b|$)", line)
        if match:
            ports.update(name.strip() for name in PORTS.findall(match.group(1)))
    return ports


def port_group(port):
    return re.sub(r"\[\d+\]$", "", port)


def check_standalone(path, misses):
    for number, line in enumerate(sdc_lines(path), 1):
        if re.match(r"\s*source\b", line):
            misses.append(f"{path}:{number}: sources another file")
        for word in re.findall(r"(?:^|[\s{\"\[])(/[^\s}\]\"]+)", line):
            misses.append(f"{path}:{number}: names the path {word}")


def check_timer_log(mode, path, misses):
    text = read_text(path)
    if "sdc read\n" not in text or not re.search(r"^exit 0$", text, re.M):
        misses.append(f"{mode}: the timer did not read the constraints to the end ({path})")
    after = text.split("sdc read start", 1)[-1]
    faults = [line for line in after.splitlines() if re.match(r"\s*(\[?(Warning|WARNING|Error|ERROR))", line)]
    for line in faults[:10]:
        misses.append(f"{mode}: {line.strip()}")
    if len(faults) > 10:
        misses.append(f"{mode}: {len(faults) - 10} more warnings or errors in {path}")


# ARCS AGAINST THE LAYOUT
# The model's clock-to-output carries no derate, because the top derates the
# block's arcs as it does its cells. Setup and hold carry the block's own derates.
# Every port group that the constraints time against a clock must have an arc
# compared there, and only a port exception of the constraints may leave a port
# timed on an exception path alone.
def check_arcs(mode, corner, label, liberty, timing_path, constraints, tolerance_ps, tolerance_share, rows_out,
               misses):
    try:
        with open(timing_path) as handle:
            timing = list(csv.DictReader(handle))
    except OSError as error:
        raise Miss(f"cannot read {timing_path}: {error}")
    summary = {"compared": 0, "worst": None, "exceptions": set(), "estimates": set(), "groups": set()}
    if not timing:
        misses.append(f"{label}: the timer gave no port timing")
        return summary
    derates, exempt = constraints["derates"], constraints["exempt"]
    worst = None
    for row in timing:
        key = (row["port"], row["clock"], row["kind"], row["edge"])
        measured = float(row["value_ps"])
        if row["estimate"] == "1":
            summary["estimates"].add("/".join(key))
        if row["exception"] == "1":
            summary["exceptions"].add(row["port"])
            rows_out.append([mode, corner, *key, "", f"{measured:.2f}", "", "path exception, not compared",
                             row["estimate"]])
            if row["port"] not in exempt:
                misses.append(f"{label}: {'/'.join(key)} is timed on a path exception alone, and the port has "
                              "no exception of its own")
            continue
        if key not in liberty:
            misses.append(f"{label}: {'/'.join(key)} is timed on the layout and missing in the model")
            continue
        model = liberty[key]
        if row["kind"] in ("late", "early"):
            model *= derates[row["kind"]]
        difference = model - measured
        allowed = max(tolerance_ps, tolerance_share * abs(measured))
        verdict = "ok" if abs(difference) <= allowed else "off"
        if verdict == "off":
            misses.append(f"{label}: {'/'.join(key)} model {model:.2f} ps, layout {measured:.2f} ps, "
                          f"off by {difference:+.2f} ps (allowed {allowed:.2f})")
        rows_out.append([mode, corner, *key, f"{model:.2f}", f"{measured:.2f}", f"{difference:+.2f}", verdict,
                         row["estimate"]])
        summary["compared"] += 1
        summary["groups"].add((port_group(row["port"]), row["clock"]))
        if worst is None or abs(difference) > abs(worst[1]):
            worst = (key, difference, model, measured)
    timed = {(row["port"], row["clock"], row["kind"], row["edge"]) for row in timing}
    for key in sorted(set(liberty) - timed):
        if key[2] in ("setup", "hold", "late"):
            misses.append(f"{label}: model arc {'/'.join(key)} has no timed path on the layout")
    expected = {(port_group(port), clock) for port, clock in constraints["timed"] if port not in exempt}
    for group, clock in sorted(expected - summary["groups"]):
        misses.append(f"{label}: port group {group} against {clock} has no compared arc")
    summary["worst"] = worst
    if worst:
        print(f"arcs {label}: {summary['compared']} compared in {len(summary['groups'])} port groups, worst "
              f"{'/'.join(worst[0])} model {worst[2]:.2f} ps, layout {worst[3]:.2f} ps ({worst[1]:+.2f})")
    return summary


# NETLIST
def check_netlist(path, physical, misses):
    masters = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", read_text(path), re.M):
        masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    masters.pop("module", None)
    if not masters:
        raise Miss(f"{path}: no instances")
    found = {name: count for name, count in masters.items() if name in physical}
    for name, count in sorted(found.items()):
        misses.append(f"{path}: {count} instances of {name}")
    print(f"netlist: {sum(masters.values())} instances, {sum(found.values())} fill or tap")
    return sum(masters.values()), sum(found.values())


# LATENCY AND CLOCKS
def read_rows(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle))
    except OSError as error:
        raise Miss(f"cannot read {path}: {error}")


def merge_latency(sources, out, misses):
    rows = []
    for key, path in sources.items():
        mode, separator, corner = key.partition(":")
        if not separator:
            raise Miss(f"--latency '{key}' is not MODE:CORNER")
        found = read_rows(path)
        if not found:
            misses.append(f"{mode} {corner}: no port delay names a reference pin")
        rows.extend([mode, row["clock"], row["reference_pin"], corner, row["early_ps"], row["late_ps"]]
                    for row in found)
    rows.sort(key=lambda row: (row[0], row[1]))
    if out:
        with open(out, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["mode", "clock", "reference_pin", "corner", "early_ps", "late_ps"])
            writer.writerows(rows)
    return rows


# NOTES
def table(head, rows):
    lines = ["| " + " | ".join(head) + " |", "|" + "|".join("---" for _ in head) + "|"]
    lines += ["| " + " | ".join(str(cell) for cell in row) + " |" for row in rows]
    return "\n".join(lines)


def write_notes(path, facts, misses):
    abstract = facts.get("abstract")
    text = ["# rsu hand-off views", ""]
    if abstract:
        supply = sorted(name for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND"))
        supply_layers = sorted({layer for name in supply for layer, _ in abstract["pins"][name]["shapes"]})
        text += [f"The ray sorting unit is handed over as a hard block of {abstract['size'][0]:.3f} x "
                 f"{abstract['size'][1]:.3f} um with {len(abstract['pins']) - len(supply)} signal pins and the "
                 f"supply pins {' and '.join(supply)} on {', '.join(supply_layers)}. Every file here is built by "
                 "`make handoff` from the routed layout and read back by the checks at the end of these notes.", ""]
    models = facts.get("models", {})
    corners = list(dict.fromkeys(corner for _, corner in models))
    text += ["## Files", "", table(["File", "Contents"], [
        ["rsu.gds", "routed block, with the register-file macros as empty cells of their own name"],
        ["rsu.v", "final netlist, without fill and tap cells"],
        ["rsu.lef", "abstract: outline, pins, and obstructions on every layer in use with a lane open to each pin"],
        *[[f"{key}.sdc", "standalone constraints of the grade {}, {} mode".format(*key.rsplit("_", 1))]
          for key in sorted(facts.get("sdcs", {}))],
        ["rsu_clock_latency.csv", "latency of each reference pin, by mode and corner"],
        *[[os.path.basename(lib), f"timing model at {corner}, {mode} mode, clock tree propagated"]
          for (mode, corner), lib in models.items()],
        *[[f"rsu_{corner}.spef", f"parasitics read for the {corner} models"] for corner in corners],
    ]), ""]

    latency = facts.get("latency", [])
    text += ["## Constraints", "",
             "Each mode has its own file, with no command that reads another file. Port delays count from the "
             "clock arrival at one register clock pin (`-reference_pin`), the register nearest the mean arrival "
             "of its clock at every corner. At the top, the budget of a port against its clock port is the "
             "delay in the file plus the latency of the reference pin below, which is taken from an ideal edge "
             "at the block's clock port. Times are in ps and loads in fF, as in the libraries.", ""]
    if latency:
        text += [table(["Mode", "Clock", "Reference pin", "Corner", "Early (ps)", "Late (ps)"],
                       [[row[0], row[1], f"`{row[2]}`", row[3], row[4], row[5]] for row in latency]), ""]
    text += ["Every input, clock ports included, is driven by the driving cell of the block's own constraints, "
             "which adds that cell's delay to the clock latency in a block-level run. The reset inputs keep their "
             "bound as `set_max_delay -ignore_clock_latency` with no hold check.", ""]

    arcs = facts.get("arcs", {})
    if arcs:
        exceptions = sorted(set().union(*(summary["exceptions"] for summary in arcs.values())))
        text += ["## Timing models", "",
                 "Each mode's models are written from that mode's constraints at the layout's grade. Setup and "
                 "hold carry the block's derates, which include the larger margin on the register file. "
                 "Clock-to-output carries none, because the top derates the block's arcs as it does its own "
                 "cells, and its early values stand in the timing groups that have an `sdf_cond`.", ""]
        groups = {}
        for (mode, corner), summary in arcs.items():
            groups.setdefault(mode, set()).update(f"{group} ({clock})" for group, clock in summary["groups"])
        text += [table(["Mode", "Port groups compared (clock)"],
                       [[mode, ", ".join(sorted(names))] for mode, names in groups.items()]), ""]
        if exceptions:
            text += [f"The inputs {', '.join(exceptions)} have a path exception in place of a setup check. Their "
                     "setup arcs in the models count the clock latency as any other input does, so the top must "
                     "keep the bound of the constraints for them.", ""]

    estimates = sorted(set().union(*(summary["estimates"] for summary in arcs.values()))) if arcs else []
    clocks = facts.get("clocks", [])
    text += ["## Estimates", "",
             "The register file has one typical view, read at every corner. A figure whose path passes through it "
             "is an estimate, and is marked so in `check/arcs.csv` and below."]
    if estimates:
        text += ["", "Port arcs through the register file (estimates): " + ", ".join(estimates) + "."]
    elif arcs:
        text += ["", "No port arc passes through the register file, so no arc of the models is an estimate."]
    if clocks:
        text += ["", "The period needed is that of the layout's worst path to the clock, from a register or from "
                     "a port at zero delay. The models' minimum period counts the paths between registers and adds "
                     "the clock's setup uncertainty.", "",
                 table(["Mode", "Corner", "Clock", "Worst endpoint", "Period needed (ps)",
                        "Model minimum period (ps)", "Estimate"], clocks)]
    text += [""]

    checks = facts.get("checks", [])
    text += ["## Read-back checks", "", table(["Check", "Rule", "Result"], checks), ""]
    if misses:
        text += ["The checks failed:", ""] + [f"- {miss}" for miss in misses[:40]] + [""]
    unmodelled = sorted({key.rsplit("_", 1)[-1] for key in facts.get("sdcs", {})} - {mode for mode, _ in models})
    text += ["## Left out", ""]
    if unmodelled:
        text += [f"- No timing model is written for the {', '.join(unmodelled)} mode. It is given by its "
                 "constraints alone."]
    text += ["- Path exceptions are not in the models: the clock-crossing bounds inside the block, and those "
             "on ports (the resets' bounds, and scan_en's bound between the clocks in shift mode).",
             "- The models' pulse-width, minimum-period and clock-tree arcs are not compared with the layout.",
             "- The abstract carries no antenna values.",
             "- The parasitic files of the corners are one extraction where the kit has one set of RC rules.",
             "- No top-level route to the abstract has been tried.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef")
    parser.add_argument("--def", dest="layout_def")
    parser.add_argument("--tech-lef")
    parser.add_argument("--pin-tolerance", type=float, default=0.001, help="um")
    parser.add_argument("--lib", action="append", help="[MODE:]CORNER=PATH")
    parser.add_argument("--timing", action="append", help="[MODE:]CORNER=PATH of the layout's port timing")
    parser.add_argument("--clocks", action="append", help="[MODE:]CORNER=PATH of the layout's worst path by clock")
    parser.add_argument("--model-sdc", action="append",
                        help="[MODE=]PATH, constraints of a mode's models, for port loads, derates and exceptions")
    parser.add_argument("--model-mode", default="func", help="mode of a model or constraint given without one")
    parser.add_argument("--arc-tolerance", type=float, default=3.0, help="ps")
    parser.add_argument("--arc-share", type=float, default=0.02, help="share of the layout's value")
    parser.add_argument("--sdc", action="append", help="MODE=PATH of a standalone SDC")
    parser.add_argument("--timer-log", action="append", help="MODE=PATH of the plain timer's log")
    parser.add_argument("--latency", action="append", help="MODE:CORNER=PATH")
    parser.add_argument("--netlist")
    parser.add_argument("--physical", nargs="*", default=[], help="fill and tap cells, none allowed in the netlist")
    parser.add_argument("--arcs-out")
    parser.add_argument("--latency-out")
    parser.add_argument("--notes")
    args = parser.parse_args()

    misses = []
    facts = {"checks": []}

    if args.lef or args.layout_def:
        before = len(misses)
        try:
            if not (args.lef and args.layout_def and args.tech_lef):
                raise Miss("the pin checks need --lef, --def and --tech-lef")
            abstract = read_abstract(args.lef)
            facts["abstract"] = abstract
            compared = check_pins(abstract, read_layout_pins(args.layout_def), args.pin_tolerance, misses)
            pins_missed = len(misses) - before
            edges = check_access(abstract, read_tech(args.tech_lef), misses)
            facts["checks"] += [
                ["Pins", f"every pin of the layout in the abstract and back, same layer, corners within "
                         f"{args.pin_tolerance * 1000:g} nm", f"{compared} pins, {pins_missed} misses"],
                ["Pin access", "no obstruction on a signal pin's lane from the nearest edge, widened by the "
                               "layer's spacing, nor on a supply pin grown by it",
                 ", ".join(f"{count} shapes from {side(edge)}" for edge, count in sorted(edges.items())) +
                 f", {len(misses) - before - pins_missed} blocked"]]
        except Miss as error:
            misses.append(str(error))

    if args.netlist:
        before = len(misses)
        try:
            instances, physical = check_netlist(args.netlist, set(args.physical), misses)
            facts["checks"].append(["Netlist", "no instance of a fill or tap cell (approved cells: cell audit)",
                                    f"{instances} instances, {physical} fill or tap"])
        except Miss as error:
            misses.append(str(error))

    libs = mode_pairs(args.lib, "--lib", args.model_mode)
    timings = mode_pairs(args.timing, "--timing", args.model_mode)
    clock_paths = mode_pairs(args.clocks, "--clocks", args.model_mode)
    if libs or timings:
        try:
            model_sdcs = sdc_pairs(args.model_sdc, args.model_mode)
            if set(libs) != set(timings) or not {mode for mode, _ in libs} <= set(model_sdcs):
                raise Miss("the arc check needs --lib and --timing for the same modes and corners, and --model-sdc "
                           "for each mode")
            rows = []
            facts["models"] = {key: libs[key] for key in sorted(libs, key=lambda key: key[0] != args.model_mode)}
            facts["arcs"] = {}
            facts["clocks"] = []
            for mode, corner in facts["models"]:
                sdc = model_sdcs[mode]
                constraints = {"derates": sdc_derates(sdc), "exempt": sdc_port_exceptions(sdc),
                               "timed": sdc_port_clocks(sdc)}
                if not constraints["timed"]:
                    raise Miss(f"{sdc}: no port delay against a clock was read")
                label = corner if mode == args.model_mode else f"{mode} {corner}"
                before = len(misses)
                liberty, periods = liberty_arcs(libs[mode, corner], sdc_loads(sdc))
                summary = check_arcs(mode, corner, label, liberty, timings[mode, corner], constraints,
                                     args.arc_tolerance, args.arc_share, rows, misses)
                facts["arcs"][mode, corner] = summary
                worst = summary["worst"]
                facts["checks"].append([f"Arcs at {corner}, {mode} mode",
                                        f"setup, hold and clock-to-output within {args.arc_tolerance:g} ps or "
                                        f"{args.arc_share * 100:g}% of the layout's value, an arc compared in every "
                                        "port group the constraints time against each clock",
                                        f"{summary['compared']} arcs in {len(summary['groups'])} groups, worst "
                                        f"{'/'.join(worst[0])} {worst[1]:+.2f} ps, {len(misses) - before} misses"
                                        if worst else "nothing compared"])
                if (mode, corner) in clock_paths:
                    for row in read_rows(clock_paths[mode, corner]):
                        facts["clocks"].append([mode, corner, row["clock"], f"`{row['endpoint']}`", row["period_ps"],
                                                f"{periods[row['clock']]:.2f}" if row["clock"] in periods else "",
                                                "yes" if row["estimate"] == "1" else "no"])
            if args.arcs_out:
                with open(args.arcs_out, "w", newline="") as handle:
                    writer = csv.writer(handle)
                    writer.writerow(["mode", "corner", "port", "clock", "kind", "edge", "model_ps", "layout_ps",
                                     "difference_ps", "verdict", "estimate"])
                    writer.writerows(rows)
        except Miss as error:
            misses.append(str(error))

    sdcs, logs = pairs(args.sdc, "--sdc"), pairs(args.timer_log, "--timer-log")
    if sdcs or logs:
        try:
            if set(sdcs) != set(logs):
                raise Miss("each --sdc needs its --timer-log")
            facts["sdcs"] = sdcs
            for mode in sorted(sdcs):
                before = len(misses)
                check_standalone(sdcs[mode], misses)
                check_timer_log(mode, logs[mode], misses)
                facts["checks"].append([f"Constraints, {mode}", "no source and no absolute path, read by a plain "
                                        "timer on the final netlist without a warning or an error",
                                        "pass" if len(misses) == before else f"{len(misses) - before} misses"])
                print(f"constraints {mode}: {'read' if len(misses) == before else 'refused'}")
        except Miss as error:
            misses.append(str(error))

    if args.latency:
        try:
            facts["latency"] = merge_latency(pairs(args.latency, "--latency"), args.latency_out, misses)
        except Miss as error:
            misses.append(str(error))

    for miss in misses:
        print(f"MISS {miss}")
    if args.notes:
        write_notes(args.notes, facts, misses)
    print("FAIL" if misses else "PASS")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
