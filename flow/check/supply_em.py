#!/usr/bin/env python3
# =============================================================================
# supply_em.py : supply segment and via current against derated limit
# =============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

PEAK_MARGIN = 1.25
LIFETIME_DERATE = 0.5
LIMIT_SHARE = 0.8

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

TOLERANCE = 0.005
BIN = 20.0

# Cell supply pins overhang the cell outline by half a rail (0.22 um), and the
# solver puts nodes on that overhang.
PIN_REACH = 0.25
VIA_REACH = 0.25


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# -----------------------------------------------------------------------------
# Technology and cell LEF
# -----------------------------------------------------------------------------

def read_tech(path):
    layers = {}
    order = []
    layer = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None:
            layer = words[1]
            layers[layer] = {"type": None, "width": None, "limit": None}
        elif layer and words[0] == "END" and words[1:2] == [layer]:
            layer = None
        elif layer and words[0] == "TYPE":
            layers[layer]["type"] = words[1]
            if words[1] in ("ROUTING", "CUT"):
                order.append(layer)
        elif layer and words[0] == "WIDTH" and len(words) >= 2 and layers[layer]["width"] is None:
            layers[layer]["width"] = float(words[1])
        elif layer and words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE" or not re.match(r"^[\d.]+$", words[2]):
                fail(f"{layer} gives its DC current limit as a table, which this check does not read")
            layers[layer]["limit"] = float(words[2])
    return layers, order


def read_vias_lef(path, layers):
    """Cut count and footprint of the fixed vias of a LEF."""
    vias = {}
    name = None
    current = None
    for line in open(path):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) >= 2 and name is None:
            name = words[1]
            vias[name] = {"layers": [], "cuts": 0, "box": None, "metal": {}}
        elif name and words[0] == "END" and words[1:2] == [name]:
            name = None
        elif name and words[0] == "LAYER":
            current = words[1]
            if current not in vias[name]["layers"]:
                vias[name]["layers"].append(current)
        elif name and words[0] == "RECT" and current:
            box = tuple(float(value) for value in words[1:5])
            if layers.get(current, {}).get("type") == "CUT":
                vias[name]["cuts"] += 1
            else:
                vias[name]["metal"][current] = merge(vias[name]["metal"].get(current), box)
            vias[name]["box"] = merge(vias[name]["box"], box)
    return vias


def read_macros(paths):
    """Size and supply pin rectangles of every macro in the cell LEFs."""
    macros = {}
    for path in paths:
        name = pin = layer = None
        supply = False
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": None, "pins": defaultdict(list),
                                "supplies": defaultdict(list)}
            elif not name:
                continue
            elif words[0] == "SIZE" and pin is None:
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin, supply, layer = words[1], False, None
            elif pin and words[0] == "USE":
                supply = words[1] in ("POWER", "GROUND")
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and supply and layer and words[0] == "RECT":
                values = [float(value) for value in words[1:5] if value != "MASK"]
                macros[name]["pins"][layer].append(tuple(values[:4]))
                macros[name]["supplies"][layer].append((supply_net(pin), tuple(values[:4])))
            elif words[0] == "END" and words[1:2] == [pin]:
                pin = None
            elif words[0] == "END" and words[1:2] == [name]:
                name = None
    return macros


def supply_net(pin):
    """Top-level net of a supply pin: VDD!, VDDARRAY! and VDD join VDD."""
    return re.sub(r"ARRAY|!", "", pin)


def merge(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def def_sections(path):
    sections = defaultdict(list)
    section = None
    text = []
    units = 1000
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS") and len(words) >= 2:
                section = words[0]
            continue
        if words[0] == "END" and words[1:2] == [section]:
            section = None
            continue
        text.append(line)
        if line.rstrip().endswith(";"):
            sections[section].append(" ".join(text))
            text = []
    return sections, units


def def_vias(statements, units, layers):
    vias = {}
    for statement in statements:
        words = statement.replace(";", " ").split()
        name = words[1]
        if "VIARULE" in words:
            field = {}
            index = 2
            while index < len(words):
                if words[index] == "+":
                    key = words[index + 1]
                    values = []
                    index += 2
                    while index < len(words) and words[index] != "+":
                        values.append(words[index])
                        index += 1
                    field[key] = values
                else:
                    index += 1
            bottom, cut, top = field["LAYERS"]
            rows, columns = (int(value) for value in field.get("ROWCOL", ["1", "1"]))
            cut_x, cut_y = (int(value) for value in field["CUTSIZE"])
            space_x, space_y = (int(value) for value in field["CUTSPACING"])
            enclosure = [int(value) for value in field["ENCLOSURE"]]
            origin = [int(value) for value in field.get("ORIGIN", ["0", "0"])]
            offset = [int(value) for value in field.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            box = None
            metal = {}
            for index, (enclose_x, enclose_y) in enumerate((enclosure[0:2], enclosure[2:4])):
                shift_x, shift_y = offset[2 * index], offset[2 * index + 1]
                layer_box = (origin[0] + shift_x - half_x - enclose_x, origin[1] + shift_y - half_y - enclose_y,
                             origin[0] + shift_x + half_x + enclose_x, origin[1] + shift_y + half_y + enclose_y)
                metal[(bottom, top)[index]] = tuple(value / units for value in layer_box)
                box = merge(box, layer_box)
            vias[name] = {"layers": [bottom, cut, top], "cuts": rows * columns,
                          "box": tuple(value / units for value in box), "metal": metal}
        else:
            found = {"layers": [], "cuts": 0, "box": None, "metal": {}}
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                if layer not in found["layers"]:
                    found["layers"].append(layer)
                rect = tuple(int(value) / units for value in (x1, y1, x2, y2))
                if layers.get(layer, {}).get("type") == "CUT":
                    found["cuts"] += 1
                else:
                    found["metal"][layer] = merge(found["metal"].get(layer), rect)
                found["box"] = merge(found["box"], tuple(int(value) / units for value in (x1, y1, x2, y2)))
            if found["box"] is None:
                fail(f"via {name} of the DEF has a form that this check does not read")
            vias[name] = found
    return vias


def def_components(statements, units):
    components = []
    for statement in statements:
        found = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if found:
            name, master, x, y, orient = found.groups()
            components.append((name, master, int(x) / units, int(y) / units, orient))
    return components


def def_supply_nets(statements, units):
    """Wire rectangles and placed vias of every power and ground net."""
    nets = {}
    for statement in statements:
        use = re.search(r"\+\s+USE\s+(POWER|GROUND)\b", statement)
        if not use:
            continue
        name = statement.split()[1]
        wires = []
        vias = []
        tokens = re.findall(r"\(|\)|[^\s()]+", statement.replace(";", " "))
        index = 0
        layer = None
        width = 0
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD"):
                index += 1
                if token == "SHIELD":
                    index += 1
                layer, width, last = tokens[index], int(tokens[index + 1]), None
                index += 2
                continue
            if token == "+" and tokens[index + 1] == "RECT":
                rect_layer = tokens[index + 2]
                x1, y1, x2, y2 = (int(tokens[position]) for position in (index + 4, index + 5, index + 8, index + 9))
                wires.append((rect_layer, tuple(value / units for value in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))))
                index += 11
                continue
            if token == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN"):
                index += 3
                continue
            if token == "(" and layer:
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                index += 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    half = width / 2
                    wires.append((layer, (
                        (min(x, last[0]) - (half if y != last[1] else 0)) / units,
                        (min(y, last[1]) - (half if x != last[0] else 0)) / units,
                        (max(x, last[0]) + (half if y != last[1] else 0)) / units,
                        (max(y, last[1]) + (half if x != last[0] else 0)) / units)))
                last = (x, y)
                continue
            if layer and last is not None and token not in ("+", "NEW") and re.match(r"^[A-Za-z_]", token):
                columns = rows = 1
                step_x = step_y = 0
                if index + 1 < len(tokens) and tokens[index + 1] == "DO":
                    columns, rows = int(tokens[index + 2]), int(tokens[index + 4])
                    step_x, step_y = int(tokens[index + 6]), int(tokens[index + 7])
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        vias.append((token, (last[0] + column * step_x) / units, (last[1] + row * step_y) / units))
            index += 1
        nets[name] = {"use": use.group(1), "wires": wires, "vias": vias}
    return nets


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

class Grid:
    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, item):
        for column in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for row in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins[(column, row)].append((box, item))

    def holding(self, points, reach=TOLERANCE):
        x, y = points[0]
        for box, item in self.bins.get((int(x // BIN), int(y // BIN)), ()):
            if all(box[0] - reach <= px <= box[2] + reach and box[1] - reach <= py <= box[3] + reach for px, py in points):
                yield box, item


def placed_box(box, size, x, y, orient):
    width, height = size
    corners = [(box[0], box[1]), (box[2], box[3])]
    moved = []
    for px, py in corners:
        if orient == "N":
            point = (px, py)
        elif orient == "S":
            point = (width - px, height - py)
        elif orient == "FN":
            point = (width - px, py)
        elif orient == "FS":
            point = (px, height - py)
        elif orient == "W":
            point = (height - py, px)
        elif orient == "E":
            point = (py, width - px)
        elif orient == "FW":
            point = (py, px)
        else:
            point = (height - py, width - px)
        moved.append((x + point[0], y + point[1]))
    return (min(moved[0][0], moved[1][0]), min(moved[0][1], moved[1][1]),
            max(moved[0][0], moved[1][0]), max(moved[0][1], moved[1][1]))


def width_across(box, start, end):
    """Extent of a rectangle across the direction of a segment in it."""
    dx, dy = abs(end[0] - start[0]), abs(end[1] - start[1])
    if dy < TOLERANCE and dx >= TOLERANCE:
        return box[3] - box[1]
    if dx < TOLERANCE and dy >= TOLERANCE:
        return box[2] - box[0]
    return min(box[2] - box[0], box[3] - box[1])


def covered_width(start, end, boxes):
    """Narrowest cross-section of a segment that a set of rectangles covers
    from end to end, each point taken at the widest rectangle holding it, or
    None where a gap is left."""
    spans = []
    for box in boxes:
        low, high = 0.0, 1.0
        for axis in (0, 1):
            origin, step = start[axis], end[axis] - start[axis]
            first, last = box[axis] - TOLERANCE, box[axis + 2] + TOLERANCE
            if abs(step) < 1e-9:
                if not first <= origin <= last:
                    low, high = 1.0, 0.0
                continue
            enter, leave = sorted(((first - origin) / step, (last - origin) / step))
            low, high = max(low, enter), min(high, leave)
        if high > low:
            spans.append((low, high, width_across(box, start, end)))
    marks = sorted({0.0, 1.0} | {value for low, high, _ in spans for value in (low, high) if 0.0 < value < 1.0})
    narrowest = None
    for low, high in zip(marks, marks[1:]):
        middle = (low + high) / 2
        widths = [width for first, last, width in spans if first <= middle <= last]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


# -----------------------------------------------------------------------------
# Current files
# -----------------------------------------------------------------------------

def read_currents(path):
    with open(path) as handle:
        reader = csv.reader(handle)
        header = [column.strip() for column in next(reader, [])]
        if header[:7] != CURRENT_COLUMNS:
            fail(f"{path} has the columns {header}, not the node pairs and current that this check reads")
        rows = []
        for row in reader:
            try:
                rows.append((row[0], (float(row[1]), float(row[2])), row[3], (float(row[4]), float(row[5])), abs(float(row[6]))))
            except (IndexError, ValueError):
                fail(f"{path} line {reader.line_num} cannot be read: {','.join(row)}")
    return header, rows


def read_powers(path):
    """Power of every instance at the workload, in watts, from sign-off's power table."""
    powers = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if "instance" not in header or "total_w" not in header:
            fail(f"{path} has the columns {header}, not instance and total_w")
        name_column, power_column = header.index("instance"), header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                powers[fields[name_column].replace("\\", "")] = float(fields[power_column])
            except (IndexError, ValueError):
                fail(f"{path} line {number} cannot be read: {line.strip()}")
    if not powers:
        fail(f"{path} holds no instance")
    return powers


def analyse(run, def_path, tech_lef, lefs, volts):
    """Worst segment and via of each supply net and layer of one sign-off run."""
    power_table = run / "power" / "instances.tsv"
    for path in [run, def_path, Path(tech_lef), *map(Path, lefs), power_table]:
        if not path.exists():
            fail(f"missing {path}")
    powers = read_powers(power_table)

    layers, order = read_tech(tech_lef)
    lef_vias = read_vias_lef(tech_lef, layers)
    macros = read_macros(lefs)
    sections, units = def_sections(def_path)
    vias = {**lef_vias, **def_vias(sections["VIAS"], units, layers)}
    nets = def_supply_nets(sections["SPECIALNETS"], units)
    if not nets:
        fail(f"{def_path} has no power or ground net")

    instances = Grid()
    blocks = []
    for name, master, x, y, orient in def_components(sections["COMPONENTS"], units):
        if master not in macros:
            fail(f"no LEF given for {master} ({name})")
        macro = macros[master]
        outline = placed_box((0.0, 0.0, *macro["size"]), macro["size"], x, y, orient)
        pins = {layer: [placed_box(box, macro["size"], x, y, orient) for box in boxes]
                for layer, boxes in macro["pins"].items()}
        supplies = {layer: [(pin_net, placed_box(box, macro["size"], x, y, orient)) for pin_net, box in boxes]
                    for layer, boxes in macro["supplies"].items()}
        instances.add(outline, (name, master, pins, supplies))
        if macro["class"] == "BLOCK":
            blocks.append((name, master, outline))

    # Derated limits of the layers that carry supply current
    limits = {layer: layers[layer]["limit"] * LIFETIME_DERATE * LIMIT_SHARE
              for layer in order if layers[layer]["limit"] is not None}

    worst = {}
    counts = defaultdict(int)
    bounded = defaultdict(int)
    capped = defaultdict(int)
    unmatched = []

    def own_milliamps(names):
        total = 0.0
        for name in names:
            plain = name.replace("\\", "")
            if plain not in powers:
                fail(f"{plain} has no power in {power_table}")
            total += powers[plain]
        return total / volts * 1000 * PEAK_MARGIN

    for net, shapes in sorted(nets.items()):
        current_file = run / "ir" / f"{net}.current.csv"
        if not current_file.exists():
            fail(f"supply net {net} has no current file {current_file}")
        _, rows = read_currents(current_file)
        if not rows:
            fail(f"{current_file} holds no segment")

        wires = defaultdict(Grid)
        for layer, box in shapes["wires"]:
            wires[layer].add(box, None)
        placed = defaultdict(Grid)
        pads = defaultdict(Grid)
        for index, (via, x, y) in enumerate(shapes["vias"]):
            if via not in vias:
                fail(f"via {via} of {net} is defined neither in the DEF nor in the technology LEF")
            definition = vias[via]
            box = definition["box"]
            routing = [layer for layer in definition["layers"] if layers.get(layer, {}).get("type") == "ROUTING"]
            key = tuple(sorted(routing, key=order.index))
            placed[key].add((x + box[0], y + box[1], x + box[2], y + box[3]), (index, definition["cuts"]))
            for layer, pad in definition["metal"].items():
                pads[layer].add((x + pad[0], y + pad[1], x + pad[2], y + pad[3]), None)

        # Every via is matched before any is judged, so that a via split into
        # several resistors shares its cuts among them.
        matched = []
        sharing = defaultdict(int)
        for layer_a, start, layer_b, end, amperes in rows:
            if layer_a == layer_b:
                matched.append(("wire", layer_a, start, end, amperes, None))
                continue
            if layer_a not in order or layer_b not in order:
                fail(f"{current_file} names a layer that the technology LEF lacks ({layer_a}, {layer_b})")
            low, high = sorted((layer_a, layer_b), key=order.index)
            if order.index(high) - order.index(low) != 2:
                fail(f"{current_file} joins {low} and {high}, which are not adjacent metals")
            cut = order[order.index(low) + 1]
            # The solver may put one end of a via on the nearest node of its
            # layer, off the via, so one end inside the via is enough. Where
            # a via fills the width of a narrow wire, it may put both ends on
            # that wire's edge, 0.12 um off the top's TopVia2 arrays on the
            # VDD strip under the partitions, so a via holds the points
            # within VIA_REACH of it.
            hit = (next(placed[(low, high)].holding([start], VIA_REACH), None)
                   or next(placed[(low, high)].holding([end], VIA_REACH), None))
            if hit:
                via_index, cuts = hit[1]
                sharing[via_index] += 1
                matched.append(("via", cut, start, end, amperes, (via_index, cuts)))
            elif next(instances.holding([start, end], PIN_REACH), None):
                matched.append(("via", cut, start, end, amperes, None))
            else:
                unmatched.append(f"{net} {cut} at ({start[0]:.3f}, {start[1]:.3f})")

        for kind, layer, start, end, amperes, via in matched:
            if layer not in limits:
                fail(f"{layer} carries supply current but has no DCCURRENTDENSITY in {tech_lef}")
            milliamps = amperes * 1000 * PEAK_MARGIN
            note = ""
            if kind == "via":
                if via:
                    via_index, cuts = via
                    per_cut = milliamps * sharing[via_index] / cuts
                    size = f"{cuts} cuts"
                else:
                    per_cut = milliamps
                    size = "1 cut"
                    note = "inside a cell, at one cut"
                    bounded[(net, layer, kind)] += 1
                use = 100 * per_cut / limits[layer]
            else:
                # Where shapes overlap, the narrowest cross-section counts
                held = [box for box, _ in wires[layer].holding([start, end])]
                # The solver meshes the metal of a via stack too, so a segment
                # that no wire holds may lie inside a via's own pad of the net.
                on_pads = [box for box, _ in pads[layer].holding([start, end])]
                if held:
                    width = min(width_across(box, start, end) for box in held)
                elif on_pads:
                    width = min(width_across(box, start, end) for box in on_pads)
                    kind = "pad"
                else:
                    found = next(instances.holding([start, end], PIN_REACH), None)
                    if not found:
                        ends_held = all(next(instances.holding([point], PIN_REACH), None) or next(wires[layer].holding([point]), None)
                                        for point in (start, end))
                        if not ends_held:
                            unmatched.append(f"{net} {layer} from ({start[0]:.3f}, {start[1]:.3f}) to ({end[0]:.3f}, {end[1]:.3f})")
                            continue
                        found = (None, (None, "abutting cells", {}, {}))
                    name, master, pins, _ = found[1]
                    inside = [box for box in pins.get(layer, [])
                              if all(box[0] - TOLERANCE <= px <= box[2] + TOLERANCE and box[1] - TOLERANCE <= py <= box[3] + TOLERANCE
                                     for px, py in (start, end))]
                    kind = "cell"
                    # A segment from one pin shape into another, of the same
                    # cell or of an abutting one, is held by the shapes of its
                    # net that cover it end to end.
                    joined = None
                    owners = {name} if inside and macros[master]["class"] == "CORE" else set()
                    if not inside:
                        shapes = [box for point in (start, end) for box, _ in wires[layer].holding([point])]
                        owners = set()
                        off_cells = False
                        for point in (start, end):
                            on_cell = False
                            for _, (other, other_master, _, supplies) in instances.holding([point], PIN_REACH):
                                own = [box for pin_net, box in supplies.get(layer, []) if pin_net == net]
                                shapes += own
                                if macros[other_master]["class"] == "CORE" and any(
                                        box[0] - TOLERANCE <= point[0] <= box[2] + TOLERANCE and
                                        box[1] - TOLERANCE <= point[1] <= box[3] + TOLERANCE for box in own):
                                    owners.add(other)
                                    on_cell = True
                            off_cells |= not on_cell or next(wires[layer].holding([point]), None) is not None
                        if off_cells:
                            owners = set()
                        joined = covered_width(start, end, shapes)
                    # A cell's own pin shapes lead only to its own devices, so
                    # they carry no more than the cells' own supply current.
                    # The solver puts the current of several cells on one node
                    # of a pin shape, and more than that is held back.
                    if owners and (inside or joined is not None):
                        limit_current = own_milliamps(owners)
                        if milliamps > limit_current:
                            milliamps = limit_current
                            capped[(net, layer, kind)] += 1
                    if inside:
                        width = min(width_across(box, start, end) for box in inside)
                        note = f"pin of {master}"
                    elif joined is not None:
                        width = joined
                        note = f"pins of {master}" if name else "pins of abutting cells"
                    else:
                        width = layers[layer]["width"]
                        note = f"{master}, at minimum width"
                        bounded[(net, layer, kind)] += 1
                size = f"{width:.3f} um"
                use = 100 * milliamps / width / limits[layer]
            key = (net, layer, kind)
            counts[key] += 1
            if key not in worst or use > worst[key][0]:
                worst[key] = (use, net, milliamps, size, start, note)

    if unmatched:
        examples = "".join(f"\n  {line}" for line in unmatched[:10])
        fail(f"{len(unmatched)} segments of the current files lie on no supply shape of the layout, for example:{examples}\n"
             "width or cut count cannot be found for every segment; the current files do not match the layout")

    return {"def": def_path, "order": order, "limits": limits, "nets": sorted(nets), "worst": worst,
            "counts": counts, "bounded": bounded, "capped": capped, "blocks": blocks, "pins": sections["PINS"], "units": units}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of one level")
    parser.add_argument("--def", dest="def_path", help="layout of that run; default: its layout/final.def")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="cell and macro LEFs")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage, V")
    args = parser.parse_args()

    run = Path(args.run)
    def_path = Path(args.def_path) if args.def_path else run / "layout" / "final.def"
    print(f"layout {def_path}")
    print(f"limit: LEF DC limit x {LIFETIME_DERATE} (lifetime) x {LIMIT_SHARE}, current x {PEAK_MARGIN}")
    print()
    try:
        result = analyse(run, def_path, args.tech_lef, args.lef, args.supply)
    except CheckError as error:
        print(f"EM CHECK FAIL: {error}")
        sys.exit(1)
    order, limits = result["order"], result["limits"]

    # Both nets in one table
    worst = {}
    counts = defaultdict(int)
    bounded = defaultdict(int)
    for (net, layer, kind), figure in sorted(result["worst"].items()):
        if (layer, kind) not in worst or figure[0] > worst[(layer, kind)][0]:
            worst[(layer, kind)] = figure
    for (net, layer, kind), number in result["counts"].items():
        counts[(layer, kind)] += number
    for (net, layer, kind), number in result["bounded"].items():
        bounded[(layer, kind)] += number
    capped = defaultdict(int)
    for (net, layer, kind), number in result["capped"].items():
        capped[(layer, kind)] += number

    # Report
    print(f"{'layer':<10} {'kind':<5} {'count':>7} {'net':<5} {'mA x1.25':>9} {'size':>12} {'limit':>9} {'use %':>7}  where")
    failed = False
    for layer in order:
        for kind in ("wire", "pad", "cell", "via"):
            if (layer, kind) not in worst:
                continue
            use, net, milliamps, size, start, note = worst[(layer, kind)]
            unit = "mA/cut" if kind == "via" else "mA/um"
            failed |= use > 100
            where = f"({start[0]:.2f}, {start[1]:.2f})" + (f" {note}" if note else "")
            print(f"{layer:<10} {kind:<5} {counts[(layer, kind)]:>7} {net:<5} {milliamps:>9.4f} {size:>12} "
                  f"{limits[layer]:>5.2f} {unit:<6} {use:>6.1f}  {where}")
    for (layer, kind), (use, net, milliamps, *_) in worst.items():
        if milliamps < 1e-6:
            print(f"note: no {kind} on {layer} carries current in this run, so its limit is not exercised")
    for (layer, kind), number in sorted(bounded.items()):
        what = "vias" if kind == "via" else "segments"
        print(f"note: {number} {what} on {layer} join cell pins off any pin rectangle and are held at the layer's minimum width or one cut")
    for (layer, kind), number in sorted(capped.items()):
        print(f"note: {number} segments on {layer} inside cell pin shapes carried more than their cells' own current, "
              f"and are taken at that current")

    print()
    if failed:
        print("EM CHECK FAIL: a supply segment or via is over its derated limit")
        sys.exit(1)
    print("EM CHECK PASS")


if __name__ == "__main__":
    main()
