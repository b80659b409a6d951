#!/usr/bin/env python3
# =============================================================================
# cut_budget.py : wire demand against track supply at every cut
# =============================================================================

import argparse
import bisect
import heapq
import re
import sys
from collections import Counter, defaultdict

# Usable tracks per um: 35% of Metal2 and Metal3, which carry pin access,
# and 85% of Metal4 and Metal5. Via stacks of the TopMetal1 straps close
# about 1.2 um of vertical tracks in every 30 um of free rows.
VERTICAL_PITCH   = 0.48
HORIZONTAL_PITCH = 0.42
LOW_SHARE        = 0.35
HIGH_SHARE       = 0.85
STACK_SHARE      = 1.0 - 1.2 / 30.0
VERTICAL_FREE    = (LOW_SHARE + HIGH_SHARE) / VERTICAL_PITCH * STACK_SHARE
HORIZONTAL_FREE  = (LOW_SHARE + HIGH_SHARE) / HORIZONTAL_PITCH
HORIZONTAL_HIGH  = HIGH_SHARE / HORIZONTAL_PITCH

# Metal5 over a block keeps the gaps of its straps: the partition's 2 um at
# 37.8 um, and three pairs of 3 um straps over each 118.78 um bank. A
# turned bank has no Metal5 straps, but 136 of its Metal4 supply stripes of
# 2.81 um take a stacked via from TopMetal1, whose Metal5 pads close those
# tracks over the bank's 784.48 um. The other stripes are crossed by no
# strap of their supply.
PARTITION_M5_SHARE = 1.0 - 2.0 / 37.8
BANK_M5_SHARE      = 1.0 - 6 * 3.0 / 118.78
TURNED_M5_SHARE    = 1.0 - 136 * 2.81 / 784.48
M5_SHARE = {
    "free":        1.0,
    "partition":   PARTITION_M5_SHARE,
    "bank":        BANK_M5_SHARE,
    "turned bank": TURNED_M5_SHARE,
}

# The model's router spreads wires away from an edge above this use, which
# is the floorplan's limit, whatever limit the report is checked against.
ROUTE_TARGET = 0.70

MAX_STEP     = 40.0
BUNDLE_BITS  = 16
COLLAR_DEPTH = 13.0


def fail(message):
    print(f"cut budget: {message}", file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Layout files
# -----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        in_port = False
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": {}}
                elif name and words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "PORT":
                    in_port = True
                elif name and pin and in_port and words[0] == "RECT":
                    if pin not in macros[name]["pins"]:
                        x1, y1, x2, y2 = map(float, words[1:5])
                        macros[name]["pins"][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
                elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                    in_port = False
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, macro in macros.items():
        if macro["size"] is None:
            fail(f"macro {name} has no SIZE")
    return macros


def def_statements(lines):
    statement = []
    for line in lines:
        statement.extend(line.split())
        if statement and statement[-1] == ";":
            yield statement
            statement = []
        elif statement and statement[0] == "END":
            yield statement
            statement = []


def read_def(path):
    with open(path) as handle:
        text = handle.read().splitlines()
    layout = {"components": {}, "pins": {}, "regions": {}, "groups": {}, "nets": []}
    section = None
    units = None
    for words in def_statements(text):
        head = words[0]
        if section is None:
            if head == "UNITS":
                units = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                layout["die"] = numbers
            elif head in ("COMPONENTS", "PINS", "REGIONS", "GROUPS", "NETS", "SPECIALNETS"):
                section = head
            continue
        if head == "END":
            section = None
            continue
        if head != "-":
            fail(f"unparsed line in {section}: {' '.join(words[:6])}")
        if section == "COMPONENTS":
            name, master = words[1], words[2]
            place = None
            orient = "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                    place = (float(words[index + 2]), float(words[index + 3]))
                    orient = words[index + 5]
            layout["components"][name] = (master, place, orient)
        elif section == "PINS":
            name = words[1]
            place = None
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "FIRM"):
                    place = (float(words[index + 2]), float(words[index + 3]))
            if place is None:
                fail(f"pin {name} is not placed")
            layout["pins"][name] = place
        elif section == "REGIONS":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            layout["regions"][words[1]] = numbers[:4]
        elif section == "GROUPS":
            region = None
            members = []
            for index, word in enumerate(words[2:], start=2):
                if word == "+":
                    break
                members.append(word)
            if "REGION" in words:
                region = words[words.index("REGION") + 1]
            for member in members:
                layout["groups"][member] = region
        elif section == "NETS":
            terminals = []
            index = 2
            while index < len(words):
                if words[index] == "(":
                    terminals.append((words[index + 1], words[index + 2]))
                    index += 4
                elif words[index] == "+":
                    break
                else:
                    index += 1
            layout["nets"].append((words[1], terminals))
    if units is None or "die" not in layout:
        fail("no UNITS or DIEAREA")
    scale = 1.0 / units
    layout["die"] = [value * scale for value in layout["die"]]
    layout["components"] = {
        name: (master, None if place is None else (place[0] * scale, place[1] * scale), orient)
        for name, (master, place, orient) in layout["components"].items()}
    layout["pins"] = {name: (x * scale, y * scale) for name, (x, y) in layout["pins"].items()}
    layout["regions"] = {name: [value * scale for value in box] for name, box in layout["regions"].items()}
    if not layout["nets"]:
        fail("no nets")
    return layout


TURNED = ("W", "E", "FW", "FE")


def pin_point(macro, place, orient, pin):
    # DEF W is R90 and E is R270, and FW and FE are those two mirrored
    # about the vertical axis
    width, height = macro["size"]
    x, y = macro["pins"][pin]
    placed = {
        "N":  (x, y),
        "S":  (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W":  (height - y, x),
        "E":  (y, width - x),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }
    if orient not in placed:
        fail(f"orientation {orient} is not handled")
    return (place[0] + placed[orient][0], place[1] + placed[orient][1])


def macro_box(macro, place, orient):
    width, height = macro["size"]
    if orient in TURNED:
        width, height = height, width
    return (place[0], place[1], place[0] + width, place[1] + height)


def pin_side(macro, place, orient):
    # the edge nearest the mean of the signal pins
    points = [pin_point(macro, place, orient, pin) for pin in macro["pins"]
              if not pin.endswith("!") and not re.match(r"^(VDD|VSS)", pin)]
    if not points:
        fail("macro without signal pins")
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    box = macro_box(macro, place, orient)
    distances = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(distances, key=distances.get)


# -----------------------------------------------------------------------------
# Floorplan regions
# -----------------------------------------------------------------------------

def floorplan(layout, macros):
    blocks = []
    partitions = {}
    banks = {}
    for name, (master, place, orient) in layout["components"].items():
        if master not in macros:
            continue
        if place is None:
            fail(f"macro {name} is not placed")
        box = macro_box(macros[master], place, orient)
        match_partition = re.fullmatch(r"u_chan(\d)", name)
        match_bank = re.search(r"gen_bank\\?\[(\d+)\\?\]", name)
        if match_partition:
            partitions[int(match_partition.group(1))] = (name, box)
            blocks.append(("partition", box))
        elif match_bank:
            banks[int(match_bank.group(1))] = (name, box, pin_side(macros[master], place, orient))
            blocks.append(("turned bank" if orient in TURNED else "bank", box))
        else:
            fail(f"macro {name} is neither a partition nor a bank")
    if len(partitions) != 4 or len(banks) != 16:
        fail(f"found {len(partitions)} partitions and {len(banks)} banks")
    die = layout["die"]
    middle = lambda low, high: (low + high) / 2
    plan = {"die": die, "partitions": partitions, "banks": banks, "blocks": blocks}

    # pairs and the gap
    order = sorted(box for _, box in partitions.values())
    plan["gap"] = (max(order[0][2], order[1][2]), min(order[2][0], order[3][0]))
    plan["pair_boundaries"] = (middle(order[0][2], order[1][0]), middle(order[2][2], order[3][0]))
    plan["partition_top"] = max(box[3] for box in order)
    gap_west, gap_east = plan["gap"]
    if gap_east - gap_west < 1.0:
        fail("the partitions leave no gap between the pairs")

    # turned pairs
    turned = {index: (box, side) for index, (_, box, side) in banks.items() if side in ("west", "east")}
    if len(turned) != 6 or any(box[0] < gap_west or box[2] > gap_east for box, _ in turned.values()):
        fail(f"unknown arrangement: found {len(turned)} banks with pins west or east, and the budget "
             "models six of them turned in the gap between the partition pairs")
    channels = []
    for index, (box, side) in sorted(turned.items(), key=lambda item: item[1][0][0]):
        if side != "east":
            continue
        facing = [(other_box[0], other) for other, (other_box, other_side) in turned.items()
                  if other_side == "west" and other_box[0] >= box[2]]
        if not facing:
            fail(f"unknown arrangement: turned bank {index} faces no bank across a channel")
        partner_box = turned[min(facing)[1]][0]
        channels.append(((index, min(facing)[1]),
                         (box[2], max(box[1], partner_box[1]), partner_box[0], min(box[3], partner_box[3]))))
    if len(channels) != 3 or len({pair[1] for pair, _ in channels}) != 3:
        fail("unknown arrangement: the turned banks do not stand in three facing pairs")
    plan["channels"] = channels
    plan["turned"] = {index: box for index, (box, _) in turned.items()}
    turned_bottom = min(box[1] for box, _ in turned.values())
    turned_top = max(box[3] for box, _ in turned.values())

    # foot of the gap
    foot = {index: (box, side) for index, (_, box, side) in banks.items()
            if index not in turned and box[3] <= turned_bottom}
    facing_down = [index for index, (_, side) in foot.items() if side == "south"]
    facing_up = [index for index, (_, side) in foot.items() if side == "north"]
    if len(foot) != 2 or len(facing_down) != 1 or len(facing_up) != 1:
        fail("unknown arrangement: the foot of the gap needs one bank facing down and one facing up")
    lower_box = foot[facing_down[0]][0]
    upper_box = foot[facing_up[0]][0]
    if lower_box[1] > upper_box[1] or min(lower_box[0], upper_box[0]) < gap_west \
            or max(lower_box[2], upper_box[2]) > gap_east:
        fail("unknown arrangement: the foot banks do not stand back to back in the gap")
    plan["foot"] = {facing_down[0]: lower_box, facing_up[0]: upper_box}
    plan["edge_band"] = (lower_box[0], die[1], lower_box[2], lower_box[1])
    plan["foot_band"] = (upper_box[0], upper_box[3], upper_box[2], turned_bottom)
    plan["foot_streets"] = ((gap_west, min(lower_box[0], upper_box[0])),
                            (max(lower_box[2], upper_box[2]), gap_east))

    # bank rows over the pairs
    north = {index: box for index, (_, box, _) in banks.items() if index not in turned and index not in foot}
    columns = sorted({(round(box[0], 3), round(box[2], 3)) for box in north.values()})
    rows = sorted({(round(box[1], 3), round(box[3], 3)) for box in north.values()})
    if len(columns) != 3 or len(rows) != 3 or min(box[1] for box in north.values()) < turned_top:
        fail(f"unknown arrangement: the banks over the pairs stand in {len(columns)} columns and "
             f"{len(rows)} rows, and the budget models three of each above the turned banks")
    west_column, center_column, east_column = columns
    if not west_column[1] <= gap_west <= center_column[0] or not center_column[1] <= gap_east <= east_column[0]:
        fail("unknown arrangement: the centre bank column does not stand over the gap")
    slots = {}
    for index, box in north.items():
        column = ("west", "centre", "east")[columns.index((round(box[0], 3), round(box[2], 3)))]
        row = rows.index((round(box[1], 3), round(box[3], 3))) + 1
        slots[column, row] = (index, box)
    if ("centre", 1) in slots or len(slots) != 8:
        fail("unknown arrangement: the head of the gap needs row 1's centre slot empty and the other eight filled")
    plan["columns"] = {"west": west_column, "centre": center_column, "east": east_column}
    plan["rows"] = rows
    plan["slots"] = slots
    plan["head"] = (center_column[0], turned_top, center_column[1], rows[1][0])
    plan["band_a"] = (plan["partition_top"], rows[0][0])
    gaps = [(above[0] - below[1], below[1], above[0]) for below, above in zip(rows, rows[1:])]
    widest = max(gaps)
    plan["band_c"] = (widest[1], widest[2])
    return plan


# -----------------------------------------------------------------------------
# Grid and capacities
# -----------------------------------------------------------------------------

def grid_lines(low, high, fixed):
    marks = sorted({round(value, 3) for value in fixed if low <= value <= high} | {low, high})
    merged = [marks[0]]
    for value in marks[1:]:
        if value - merged[-1] >= 0.5:
            merged.append(value)
    merged[-1] = high
    lines = [merged[0]]
    for first, last in zip(merged, merged[1:]):
        steps = int((last - first) / MAX_STEP - 1e-9) + 1
        lines += [first + (last - first) * step / steps for step in range(1, steps + 1)]
    return lines


def build_grid(plan, extra_x, extra_y):
    die = plan["die"]
    xs = [die[0], die[2]] + extra_x
    ys = [die[1], die[3]] + extra_y
    for _, box in plan["blocks"]:
        xs += [box[0], box[2]]
        ys += [box[1], box[3]]
    xs = grid_lines(die[0], die[2], xs)
    ys = grid_lines(die[1], die[3], ys)

    kind = {}
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            x = (xs[i] + xs[i + 1]) / 2
            y = (ys[j] + ys[j + 1]) / 2
            kind[i, j] = "free"
            for block_kind, box in plan["blocks"]:
                if box[0] < x < box[2] and box[1] < y < box[3]:
                    kind[i, j] = block_kind

    capacity = {}
    for (i, j), here in kind.items():
        if (i + 1, j) in kind:
            length = ys[j + 1] - ys[j]
            there = kind[i + 1, j]
            if here == "free" and there == "free":
                tracks = HORIZONTAL_FREE * length
            else:
                tracks = HORIZONTAL_HIGH * min(M5_SHARE[here], M5_SHARE[there]) * length
            capacity[(i, j), (i + 1, j)] = tracks
        if (i, j + 1) in kind and here == "free" and kind[i, j + 1] == "free":
            capacity[(i, j), (i, j + 1)] = VERTICAL_FREE * (xs[i + 1] - xs[i])
    return xs, ys, kind, capacity


def locate(xs, ys, point):
    i = min(max(bisect.bisect_right(xs, point[0]) - 1, 0), len(xs) - 2)
    j = min(max(bisect.bisect_right(ys, point[1]) - 1, 0), len(ys) - 2)
    return (i, j)


def cell_center(xs, ys, cell):
    return ((xs[cell[0]] + xs[cell[0] + 1]) / 2, (ys[cell[1]] + ys[cell[1] + 1]) / 2)


def connect(neighbours, cost, tree, targets):
    # grows the tree to the nearest target and returns that path's edges
    distance = {cell: 0.0 for cell in tree}
    previous = {}
    queue = [(0.0, cell) for cell in tree]
    heapq.heapify(queue)
    while queue:
        here_cost, cell = heapq.heappop(queue)
        if here_cost > distance[cell]:
            continue
        if cell in targets:
            path = []
            while cell not in tree:
                edge = (min(cell, previous[cell]), max(cell, previous[cell]))
                path.append(edge)
                cell = previous[cell]
            return path
        for other, edge in neighbours[cell]:
            step = here_cost + cost[edge]
            if step < distance.get(other, float("inf")) - 1e-9:
                distance[other] = step
                previous[other] = cell
                heapq.heappush(queue, (step, other))
    return None


def route_bundles(xs, ys, capacity, bundles, limit, rounds):
    # Negotiated routing of the group-level nets: an edge's cost rises with
    # its use beyond the limit, and with its history, so that nets leave a
    # full band for Metal5 over the blocks where a way round exists.
    neighbours = defaultdict(list)
    length = {}
    for first, second in capacity:
        edge = (first, second)
        neighbours[first].append((second, edge))
        neighbours[second].append((first, edge))
        a = cell_center(xs, ys, first)
        b = cell_center(xs, ys, second)
        length[edge] = abs(a[0] - b[0]) + abs(a[1] - b[1])
    history = Counter()
    routes = {}
    for round_index in range(rounds):
        usage = Counter()
        penalty = 4.0 * (round_index + 1)
        for key, (cells, weight) in sorted(bundles.items(), key=lambda item: -item[1][1]):
            cost = {}
            for edge, base in length.items():
                over = max(0.0, (usage[edge] + weight) / capacity[edge] - limit)
                cost[edge] = base * (1.0 + history[edge]) * (1.0 + penalty * over)
            tree = {cells[0]}
            edges = set()
            remaining = set(cells[1:]) - tree
            while remaining:
                path = connect(neighbours, cost, tree, remaining)
                if path is None:
                    fail(f"no path between {cells}")
                for edge in path:
                    edges.add(edge)
                    tree.update(edge)
                remaining -= tree
            routes[key] = edges
            for edge in edges:
                usage[edge] += weight
        for edge, used in usage.items():
            history[edge] += max(0.0, used / capacity[edge] - limit)
    return usage, routes


# -----------------------------------------------------------------------------
# Placement groups
# -----------------------------------------------------------------------------

def group_anchors(layout, macros, plan):
    die = plan["die"]
    head = plan["head"]
    band_a = plan["band_a"]
    band_c = plan["band_c"]
    columns = plan["columns"]
    middle = lambda low, high: (low + high) / 2

    anchors = {
        "head of the gap": (middle(head[0], head[2]), middle(head[1], head[3])),
        "east corridor band C": (middle(columns["centre"][1], columns["east"][0]), middle(*band_c)),
        "clock pins": None,
        "east edge band C": (die[2] - 10.0, middle(*band_c)),
    }
    clock_pin = layout["pins"].get("clk")
    if clock_pin is None:
        fail("no clk pin")
    anchors["clock pins"] = (clock_pin[0], clock_pin[1] + 10.0)

    for index, (name, box) in plan["partitions"].items():
        master, place, orient = layout["components"][name]
        points = [pin_point(macros[master], place, orient, pin)
                  for pin in macros[master]["pins"] if pin.startswith("res_")]
        if not points:
            fail(f"{name} has no res_ pins")
        anchors[f"queue {index}"] = (sum(x for x, _ in points) / len(points), middle(*band_a))

    for index, (name, box, side) in plan["banks"].items():
        anchors[f"collar {index}"] = {
            "south": (middle(box[0], box[2]), box[1] - COLLAR_DEPTH),
            "north": (middle(box[0], box[2]), box[3] + COLLAR_DEPTH),
            "west":  (box[0] - COLLAR_DEPTH, middle(box[1], box[3])),
            "east":  (box[2] + COLLAR_DEPTH, middle(box[1], box[3])),
        }[side]
    return anchors


def component_group(name, layout):
    plain = name.replace("\\", "")
    region = layout["groups"].get(name)
    if region is not None:
        return f"region {region}"
    rules = [
        (r"^gen_queue\[(\d+)\]", lambda m: f"queue {m.group(1)}"),
        (r"^gen_bank\[(\d+)\]", lambda m: f"collar {m.group(1)}"),
        (r"^u_txp_pipe[./]\w+\[(\d+)\]", lambda m: f"port txp_in[{m.group(1)}]"),
        (r"^sync_error\[", lambda m: "head of the gap"),
        (r"^u_(crossbar|drain|frame_control)[./]", lambda m: "head of the gap"),
        (r"^u_control[./]u_(config|status)[./]", lambda m: "head of the gap"),
        (r"^u_control[./]", lambda m: "east corridor band C"),
        (r"^u_reset_(core|bus)[./]", lambda m: "clock pins"),
        (r"^u_reset_(dl|tck)[./]", lambda m: "east edge band C"),
    ]
    for pattern, label in rules:
        match = re.match(pattern, plain)
        if match:
            return label(match)
    if re.match(r"^_\d+_$", plain) or re.match(r"^(input|output|place|wire|split|rebuffer|fanout)\d+", plain):
        return None
    return "unknown"


def label_cells(layout, macros):
    labels = {}
    unknown = Counter()
    for name, (master, _, _) in layout["components"].items():
        if master in macros:
            continue
        label = component_group(name, layout)
        if label == "unknown":
            unknown[re.split(r"[./]", name.replace("\\", ""))[0]] += 1
            label = None
        labels[name] = label
    if unknown:
        fail("cells of no placement group: " + ", ".join(f"{key} ({count})" for key, count in unknown.most_common(8)))

    # Unnamed logic joins the group that most of its neighbours belong to,
    # which puts a cone beside the registers that it feeds or reads.
    touching = defaultdict(list)
    for _, terminals in layout["nets"]:
        cells = [component for component, _ in terminals if component in labels]
        for cell in cells:
            touching[cell].append(cells)
    for _ in range(20):
        changed = 0
        for name, label in list(labels.items()):
            if label is not None and not label.startswith("~"):
                continue
            votes = Counter()
            for cells in touching[name]:
                for other in cells:
                    if other != name and labels.get(other):
                        votes[labels[other].lstrip("~")] += 1
            if votes:
                best = "~" + votes.most_common(1)[0][0]
                if labels[name] != best:
                    labels[name] = best
                    changed += 1
        if not changed:
            break
    orphans = [name for name, label in labels.items() if label is None]
    return {name: (label.lstrip("~") if label else None) for name, label in labels.items()}, len(orphans)


# -----------------------------------------------------------------------------
# Cuts
# -----------------------------------------------------------------------------

def named_cuts(plan):
    cuts = []
    die = plan["die"]
    gap_west, gap_east = plan["gap"]
    pair_west, pair_east = plan["pair_boundaries"]
    columns = plan["columns"]
    west_column, center_column, east_column = columns["west"], columns["centre"], columns["east"]
    head = plan["head"]
    band_a = plan["band_a"]
    band_c = plan["band_c"]
    middle = lambda low, high: (low + high) / 2

    # foot of the gap
    west_street, east_street = plan["foot_streets"]
    for box in plan["foot"].values():
        y = middle(box[1], box[3])
        cuts.append(("west foot street", "across", ("h", y, *west_street)))
        cuts.append(("east foot street", "across", ("h", y, *east_street)))
        cuts.append(("Metal5 over the foot banks", "along", ("v", middle(box[0], box[2]), box[1], box[3])))
    for name, box in (("edge band", plan["edge_band"]), ("foot band", plan["foot_band"])):
        cuts.append((name, "along", ("v", middle(box[0], box[2]), box[1], box[3])))

    # channels and turned banks
    turned = plan["turned"].values()
    turned_middle = middle(min(box[1] for box in turned), max(box[3] for box in turned))
    for (west_index, east_index), box in plan["channels"]:
        cuts.append((f"channel of banks {west_index} and {east_index}", "across",
                     ("h", turned_middle, box[0], box[2])))
    for index, box in sorted(plan["turned"].items()):
        cuts.append((f"Metal5 over bank {index}", "along", ("v", middle(box[0], box[2]), box[1], box[3])))

    # head of the gap
    cuts.append(("head of the gap west mouth", "along", ("v", head[0], head[1], head[3])))
    cuts.append(("head of the gap east mouth", "along", ("v", head[2], head[1], head[3])))

    # corridors and edge gaps
    for low, high in plan["rows"]:
        y = middle(low, high)
        cuts.append(("west edge gap", "across", ("h", y, die[0], west_column[0])))
        cuts.append(("west corridor", "across", ("h", y, west_column[1], center_column[0])))
        cuts.append(("east corridor", "across", ("h", y, center_column[1], east_column[0])))
        cuts.append(("east edge gap", "across", ("h", y, east_column[1], die[2])))

    # bands A and C
    for x, where in ((west_column[0], "west column"), (pair_west, "pair boundary west"),
                     (west_column[1], "west corridor"), (gap_west, "west edge of the gap"),
                     (gap_east, "east edge of the gap"), (east_column[0], "east corridor"),
                     (pair_east, "pair boundary east"), (east_column[1], "east column")):
        cuts.append((f"band A at the {where}", "along", ("v", x, band_a[0], band_a[1])))
    for x, where in ((west_column[1], "west column"), (center_column[0], "centre column west"),
                     (center_column[1], "centre column east"), (east_column[0], "east column")):
        cuts.append((f"band C at the {where}", "along", ("v", x, band_c[0], band_c[1])))

    # Metal5 over the bank rows and partitions
    for (column, row), (_, box) in sorted(plan["slots"].items(), key=lambda item: (item[0][1], item[1][1][0])):
        cuts.append((f"Metal5 over the {column} column in row {row}", "along",
                     ("v", middle(box[0], box[2]), box[1], box[3])))
    for index, (_, box) in sorted(plan["partitions"].items()):
        cuts.append((f"Metal5 over u_chan{index}", "along", ("v", middle(box[0], box[2]), box[1], box[3])))
    return cuts


def cut_edges(xs, ys, capacity, line):
    # edges that cross the line, within its span by more than half a cell
    kind, position, low, high = line
    inside = lambda first, last: min(high, last) - max(low, first) > 0.5 * (last - first)
    edges = []
    for (first, second) in capacity:
        if kind == "h" and first[0] == second[0] and abs(ys[second[1]] - position) < 0.6:
            if inside(xs[first[0]], xs[first[0] + 1]):
                edges.append((first, second))
        if kind == "v" and first[1] == second[1] and abs(xs[second[0]] - position) < 0.6:
            if inside(ys[first[1]], ys[first[1] + 1]):
                edges.append((first, second))
    return edges


# -----------------------------------------------------------------------------
# Budget
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=0.70)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--open", default="",
                        help="cuts known to be over, as 'name=percent' separated by ';'")
    parser.add_argument("--report", required=True)
    parser.add_argument("--explain", help="list the group pairs of the nets across this cut")
    args = parser.parse_args()

    macros = read_lef(args.lef)
    layout = read_def(args.def_file)
    plan = floorplan(layout, macros)
    cuts = named_cuts(plan)

    extra_x = [line[1] for _, _, line in cuts if line[0] == "v"]
    extra_y = [line[1] for _, _, line in cuts if line[0] == "h"]
    extra_x += [value for _, _, line in cuts if line[0] == "h" for value in line[2:]]
    extra_y += [value for _, _, line in cuts if line[0] == "v" for value in line[2:]]
    xs, ys, kind, capacity = build_grid(plan, extra_x, extra_y)
    anchors = group_anchors(layout, macros, plan)
    for region, box in layout["regions"].items():
        anchors[f"region {region}"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    labels, orphans = label_cells(layout, macros)

    def terminal_point(component, pin):
        if component == "PIN":
            if pin not in layout["pins"]:
                fail(f"port {pin} is not placed")
            x, y = layout["pins"][pin]
            die = plan["die"]
            return (min(max(x, die[0] + 1), die[2] - 1), min(max(y, die[1] + 1), die[3] - 1))
        master, place, orient = layout["components"][component]
        if master in macros:
            x, y = pin_point(macros[master], place, orient, pin)
            box = macro_box(macros[master], place, orient)
            gaps = [(x - box[0], (box[0] - 1, y)), (box[2] - x, (box[2] + 1, y)),
                    (y - box[1], (x, box[1] - 1)), (box[3] - y, (x, box[3] + 1))]
            return min(gaps)[1]
        label = labels.get(component)
        if label is None:
            return None
        if label.startswith("port "):
            return terminal_point("PIN", label[5:])
        if label not in anchors:
            fail(f"placement group {label} has no anchor")
        return anchors[label]

    explain_edges = set()
    if args.explain:
        for name, _, line in cuts:
            if name == args.explain:
                explain_edges |= {tuple(sorted(edge)) for edge in cut_edges(xs, ys, capacity, line)}
        if not explain_edges:
            fail(f"no cut named '{args.explain}'")
    explained = Counter()

    def terminal_group(component, pin):
        if component == "PIN":
            return "port " + re.sub(r"\[\d+\]", "", pin)
        master = layout["components"][component][0]
        if master in macros:
            return component + " " + re.sub(r"\[\d+\]", "", pin)
        return labels.get(component)

    nets_by_cells = defaultdict(list)
    for net, terminals in layout["nets"]:
        cells = set()
        for component, pin in terminals:
            point = terminal_point(component, pin)
            if point is not None:
                cells.add(locate(xs, ys, point))
        if len(cells) >= 2:
            nets_by_cells[tuple(sorted(cells))].append((net, terminals))
    counted = sum(len(nets) for nets in nets_by_cells.values())

    # wide buses are split into bundles of a few bits each
    bundles = {}
    members = {}
    for cells, nets in nets_by_cells.items():
        for start in range(0, len(nets), BUNDLE_BITS):
            part = nets[start:start + BUNDLE_BITS]
            bundles[cells, start] = (cells, len(part))
            members[cells, start] = part
    demand, routes = route_bundles(xs, ys, capacity, bundles, ROUTE_TARGET, args.rounds)

    for key, edges in routes.items():
        if edges & explain_edges:
            for _, terminals in members[key]:
                groups = sorted({str(terminal_group(component, pin)) for component, pin in terminals})
                explained[" | ".join(groups)[:200]] += 1

    known = {}
    for entry in filter(None, (part.strip() for part in args.open.split(";"))):
        name, _, percent = entry.rpartition("=")
        if not name or not re.fullmatch(r"\d+(\.\d+)?", percent.strip()):
            fail(f"open cut '{entry}' is not 'name=percent'")
        known[name.strip()] = float(percent) / 100
    unknown_open = set(known) - {name for name, _, _ in cuts}
    if unknown_open:
        fail("open cuts that do not exist: " + ", ".join(sorted(unknown_open)))

    # a cut measured at several places is reported where it is fullest
    measured = {}
    for name, direction, line in cuts:
        edges = cut_edges(xs, ys, capacity, line)
        span = line[3] - line[2]
        supply = sum(capacity[edge] for edge in edges)
        if not edges or supply <= 0:
            fail(f"cut '{name}' has no tracks")
        nets = int(round(sum(demand[edge] for edge in edges)))
        if name not in measured or nets / supply > measured[name][2] / measured[name][1]:
            measured[name] = (span, supply, nets)

    rows = []
    over = 0
    stopped = []
    for name, (span, supply, nets) in measured.items():
        use = nets / supply
        if use > args.limit:
            over += 1
            # open figures are given as printed, to 0.1%
            if name not in known or use > known[name] + 0.0005:
                stopped.append(name)
        rows.append((name, span, supply, nets, use))

    for groups, count in explained.most_common(40):
        print(f"{count:5d}  {groups}")

    width = max(len(row[0]) for row in rows)
    rule = f"{'=' * width}  ========  ======  =====  ======"
    lines = [rule, f"{'Cut':{width}s}  Span um  Tracks  Nets   Use", rule]
    for name, span, supply, nets, use in rows:
        mark = ("  open" if name in known and name not in stopped else "  over") if use > args.limit else ""
        lines.append(f"{name:{width}s}  {span:8.2f}  {supply:6.0f}  {nets:5d}  {100 * use:5.1f}%{mark}")
    lines.append(rule)
    report = "\n".join(lines)
    with open(args.report, "w") as handle:
        handle.write(report + "\n")
    print(report)
    print(f"cut budget: {counted} nets between placement groups, {orphans} cells of no group, "
          f"{len(rows)} cuts, limit {100 * args.limit:.0f}%")
    if stopped:
        fail(f"{len(stopped)} cuts over {100 * args.limit:.0f}% of their tracks and not open at that figure: "
             + "; ".join(stopped))
    if over:
        print(f"cut budget: {over} cuts over {100 * args.limit:.0f}% of their tracks, each open at its figure")
    else:
        print("cut budget: every cut within its tracks")


if __name__ == "__main__":
    main()
