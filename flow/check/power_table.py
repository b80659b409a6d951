#!/usr/bin/env python3
# =============================================================================
# power_table.py : IR drop, EM and tap currents per rail
# =============================================================================

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

# No byte-code cache beside the checks
sys.dont_write_bytecode = True

import ir_levels
import supply_em

PEAK_MARGIN = supply_em.PEAK_MARGIN
LEVEL_PCT = 0.8
COMBINED_PCT = 2.0
# The current files give four digits, so the tap sums agree to about 0.05%.
TAP_TOLERANCE_PCT = 0.5
PARTITION_POWER_PCT = 0.1
TAPS_PER_EDGE = 3
NODE_REACH = 0.0005

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (-y, -x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x),
}


class TableError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def level_argument(text):
    name, _, folder = text.partition("=")
    if not name or not folder:
        raise argparse.ArgumentTypeError(f"expected NAME=RUN, got {text}")
    return name, Path(folder)


def instance_power(run, blocks, srams):
    """Power in mW of the level's own cells and of each kind of macro, from the power report."""
    path = run / "power" / "instances.tsv"
    if not path.exists():
        raise TableError(f"missing {path}")
    power = defaultdict(float)
    count = defaultdict(int)
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if not {"instance", "cell", "total_w"} <= set(reader.fieldnames or []):
            raise TableError(f"{path} has the columns {reader.fieldnames}, not instance, cell and total_w")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise TableError(f"{path} line {reader.line_num} cannot be read") from None
            kind = "block" if row["cell"] in blocks else "sram" if row["cell"] in srams else "cells"
            power[kind] += 1000 * watts
            count[kind] += 1
    return power, count


def power_views(run, masters):
    """Liberty library that the power analysis read for each macro."""
    views = {}
    for path in sorted((run / "power").glob("*.lib")):
        library = None
        for line in open(path, errors="replace"):
            found = re.match(r'\s*library\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found and library is None:
                library = found.group(1)
            found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
            if found and found.group(1) in masters:
                views[found.group(1)] = library
    missing = sorted(set(masters) - set(views))
    if missing:
        raise TableError(f"the power analysis of {run} read no view of {', '.join(missing)}")
    return views


def supply_pins(statements, units, rails):
    """Placed rectangles of the pins of each supply net in the DEF."""
    pins = defaultdict(list)
    for statement in statements:
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        if not net or net.group(1) not in rails:
            continue
        ports = re.split(r"\+\s+PORT\b", statement)
        ports = ports[1:] if len(ports) > 1 else ports
        for port in ports:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            shapes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+\S+\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if not shapes:
                continue
            if not place or place.group(3) not in ORIENTATIONS:
                raise TableError(f"pin of {net.group(1)} has a placement that this check does not read: {statement.strip()[:120]}")
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            turn = ORIENTATIONS[place.group(3)]
            for layer, *corners in shapes:
                x1, y1, x2, y2 = (int(value) for value in corners)
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                box = tuple(value / units for value in (origin_x + min(ax, bx), origin_y + min(ay, by),
                                                       origin_x + max(ax, bx), origin_y + max(ay, by)))
                pins[net.group(1)].append((layer, box))
    return pins


# -----------------------------------------------------------------------------
# Tap currents
# -----------------------------------------------------------------------------

def tap_currents(rows, taps):
    """Current in mA that leaves the nodes of each tap into the rest of the grid.

    The current files give magnitudes only. Every tap node is held at the
    supply, so current in a segment from it to a node outside can only leave
    the tap, and the sum over those segments is the tap's current.
    """
    def holding(layer, point):
        for index, (tap_layer, box) in enumerate(taps):
            if layer == tap_layer and box[0] - NODE_REACH <= point[0] <= box[2] + NODE_REACH \
                    and box[1] - NODE_REACH <= point[1] <= box[3] + NODE_REACH:
                return index
        return None

    amperes = [0.0] * len(taps)
    nodes = [set() for _ in taps]
    for layer_a, start, layer_b, end, current in rows:
        tap_a, tap_b = holding(layer_a, start), holding(layer_b, end)
        if tap_a is not None:
            nodes[tap_a].add(start)
        if tap_b is not None:
            nodes[tap_b].add(end)
        if tap_a == tap_b:
            continue
        for tap in (tap_a, tap_b):
            if tap is not None:
                amperes[tap] += current
    return [1000 * value for value in amperes], [len(found) for found in nodes]


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(headers, rows, align):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        text = []
        for value, width, side in zip(values, widths, align):
            text.append(value.rjust(width) if side == "r" else value.ljust(width))
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in cells), rule])


def heading(text, underline):
    return f"{text}\n{underline * len(text)}"


def where(start, blocks):
    for name, master, box in blocks:
        if box[0] <= start[0] <= box[2] and box[1] <= start[1] <= box[3]:
            return name.replace("\\", ""), master
    return None, None


def listing(words):
    words = list(words)
    return " and ".join([", ".join(words[:-1]), words[-1]]) if len(words) > 1 else "".join(words)


def mark_text(marks):
    return " ".join(sorted(marks)) if marks else "-"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def build(args):
    levels = [args.top, args.block]
    top_name, top_run = args.top
    block_name = args.block[0]

    # Sign-off reports and drops
    reports = {}
    drops = {}
    for name, run in levels:
        try:
            reports[name], drops[name] = ir_levels.level_report(name, run, args.supply)
        except ValueError as error:
            raise TableError(str(error)) from None
        if "power_mw" not in reports[name].get("figures", {}):
            raise TableError(f"{name}: the run at {run} has no power_mw figure")
    rails = sorted(drops[top_name])
    if sorted(drops[block_name]) != rails:
        raise TableError(f"the levels have different rails: {top_name} {rails}, {block_name} {sorted(drops[block_name])}")

    # Segment and via currents
    currents = {}
    level_lefs = {top_name: [args.cell_lef, *args.sram_lef, *args.block_lef], block_name: [args.cell_lef]}
    level_defs = {top_name: args.top_def, block_name: args.block_def}
    for name, run in levels:
        def_path = Path(level_defs[name]) if level_defs[name] else run / "layout" / "final.def"
        try:
            currents[name] = supply_em.analyse(run, def_path, args.tech_lef, level_lefs[name], args.supply)
        except supply_em.CheckError as error:
            raise TableError(f"{name}: {error}") from None
        if currents[name]["nets"] != rails:
            raise TableError(f"{name}: the layout's supply nets {currents[name]['nets']} are not the rails {rails}")

    # Macros of the top and their power views
    sram_macros = supply_em.read_macros(args.sram_lef)
    sram_masters = set(sram_macros)
    block_macros = supply_em.read_macros(args.block_lef)
    if block_name not in block_macros:
        raise TableError(f"no LEF abstract of {block_name} among {args.block_lef}")
    blocks = currents[top_name]["blocks"]
    placed_partitions = [name for name, master, _ in blocks if master == block_name]
    placed_srams = sorted({master for _, master, _ in blocks if master in sram_masters})
    if not placed_partitions:
        raise TableError(f"{top_name} places no {block_name}")
    views = power_views(top_run, placed_srams)

    # The top's power holds each partition at the power of the partition's own run
    top_power = reports[top_name]["figures"]["power_mw"]
    block_power = reports[block_name]["figures"]["power_mw"]
    split, split_count = instance_power(top_run, {block_name}, sram_masters)
    partition_power = top_power - split["cells"] - split["sram"] - split["block"]
    expected = len(placed_partitions) * block_power
    if abs(partition_power - expected) > expected * PARTITION_POWER_PCT / 100:
        raise TableError(f"{top_name} holds {partition_power:.3f} mW for its partitions, but {len(placed_partitions)} x "
                         f"{block_power:.3f} mW of the {block_name} run gives {expected:.3f} mW; the runs do not belong together")

    # Layers that carry the partitions' current as the abstract places it
    order = currents[top_name]["order"]
    pin_layers = [layer for layer in block_macros[block_name]["pins"] if layer in order]
    if not pin_layers:
        raise TableError(f"the abstract of {block_name} has no supply pin on a layer of the technology LEF")
    abstract_start = min(order.index(layer) for layer in pin_layers)
    abstract_layers = order[abstract_start:]

    # Layers of a bank's own supply path, from its pins up to the abstract's layers
    bank_pins = [layer for master in placed_srams for layer in sram_macros[master]["pins"] if layer in order]
    bank_layers = order[min(map(order.index, bank_pins)):abstract_start] if bank_pins else []
    level_marks = {top_name: {"A"} | ({"S"} if placed_srams else set()), block_name: set()}

    # Tap currents of the top
    supply_ma = top_power / args.supply
    pins = supply_pins(currents[top_name]["pins"], currents[top_name]["units"], rails)
    taps = {}
    for rail in rails:
        shapes = pins.get(rail, [])
        if not shapes:
            raise TableError(f"{top_name}: the DEF has no pin of {rail}")
        middle = (min(box[1] for _, box in shapes) + max(box[3] for _, box in shapes)) / 2
        edges = {"north": [], "south": []}
        for layer, box in shapes:
            edges["north" if (box[1] + box[3]) / 2 > middle else "south"].append((layer, box))
        if any(len(found) != TAPS_PER_EDGE for found in edges.values()):
            raise TableError(f"{top_name}: {rail} has {len(edges['north'])} taps on the north edge and "
                             f"{len(edges['south'])} on the south, not {TAPS_PER_EDGE} on each")
        ordered = [(edge, layer, box) for edge in ("north", "south") for layer, box in sorted(edges[edge], key=lambda item: item[1][0])]
        try:
            _, rows = supply_em.read_currents(top_run / "ir" / f"{rail}.current.csv")
        except supply_em.CheckError as error:
            raise TableError(f"{top_name}: {error}") from None
        milliamps, nodes = tap_currents(rows, [(layer, box) for _, layer, box in ordered])
        for (edge, layer, box), number in zip(ordered, nodes):
            if number == 0:
                raise TableError(f"{top_name}: the {rail} tap on {layer} at ({box[0]:.2f}, {box[1]:.2f}) holds no node of the current file")
        taps[rail] = [(edge, layer, box, value, number) for (edge, layer, box), value, number in zip(ordered, milliamps, nodes)]

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------

    misses = []
    text = [heading(f"Power integrity of {top_name} at {PEAK_MARGIN} x peak", "="), ""]
    text.append(f"The supply is {args.supply} V on the rails {' and '.join(rails)}. Every current below is the "
                f"sign-off current at the workload's peak power, and the EM and combined IR figures are scaled by {PEAK_MARGIN}.")
    text.append("")

    text.append(heading("1 Runs", "="))
    text.append("")
    text.append("The figures are taken from the following sign-off runs.")
    text.append("")
    rows = []
    for name, run in levels:
        figures = reports[name]["figures"]
        rows.append([name, str(run), reports[name].get("verdict", "-"), f"{figures['power_mw']:.3f}",
                     f"{figures['power_mw'] / args.supply:.3f}"])
    text.append(table(["Level", "Run", "Verdict", "Power (mW)", "Current (mA)"], rows, "llrrr"))
    text.append("")
    text.append(f"The power of {top_name} is made up as follows.")
    text.append("")
    srams = ", ".join(f"{views[master]}" for master in placed_srams) or "-"
    rows = [
        ["own cells", str(split_count["cells"]), f"{split['cells']:.3f}", f"{100 * split['cells'] / top_power:.1f}", "-",
         "power report of the level"],
        ["banks", str(split_count["sram"]), f"{split['sram']:.3f}", f"{100 * split['sram'] / top_power:.1f}",
         "S" if placed_srams else "-", f"library {srams}"],
        ["partitions", str(len(placed_partitions)), f"{partition_power:.3f}", f"{100 * partition_power / top_power:.1f}", "A",
         f"{block_name} run, drawn at the abstract's pins on {', '.join(pin_layers)}"],
    ]
    text.append(table(["Part", "Count", "Power (mW)", "Share %", "Mark", "Source"], rows, "lrrrll"))
    text.append("")
    text.append(f"Figures marked A rest on the partition's abstract. {top_name} draws each partition's power at the supply "
                f"pins of its LEF abstract, so its drop, its tap currents, its figures over a partition and its figures "
                f"on {listing(abstract_layers)} are estimates. Figures marked S rest on the banks' power from their "
                f"typical view alone, which is the only view that the power analysis reads for them. They are the "
                f"level's drop and tap currents, and figures on {listing(bank_layers)} over a bank.")
    text.append("")

    # Static drop
    level_limit = 1000 * args.supply * LEVEL_PCT / 100
    combined_limit = 1000 * args.supply * COMBINED_PCT / 100
    text.append(heading("2 Static IR drop", "="))
    text.append("")
    text.append(f"Each level may drop {LEVEL_PCT}% of the supply ({level_limit:.1f} mV) at peak. The drop of each level "
                f"at peak is given in the following table, with the terminal that has it.")
    text.append("")
    rows = []
    for name, _ in levels:
        for rail in rails:
            drop, instance, x, y = drops[name][rail]
            use = 100 * drop / level_limit
            if use > 100:
                misses.append(f"{name} {rail} drops {drop:.3f} mV at peak, over {level_limit:.1f} mV")
            rows.append([name, rail, f"{drop:.3f}", f"{level_limit:.1f}", f"{use:.1f}", f"{instance} ({x:.2f}, {y:.2f})",
                         mark_text(level_marks[name])])
    text.append(table(["Level", "Rail", "Drop (mV)", "Limit (mV)", "Use %", "Worst terminal", "Mark"], rows, "llrrrll"))
    text.append("")
    text.append(f"The drops of the two levels add. Together they may drop {COMBINED_PCT}% of the supply "
                f"({combined_limit:.1f} mV) at {PEAK_MARGIN} times peak, as the following table gives.")
    text.append("")
    rows = []
    for rail in rails:
        scaled = [PEAK_MARGIN * drops[name][rail][0] for name, _ in levels]
        total = sum(scaled)
        use = 100 * total / combined_limit
        if use > 100:
            misses.append(f"{rail} drops {total:.3f} mV for both levels at {PEAK_MARGIN} x peak, over {combined_limit:.1f} mV")
        rows.append([rail, *(f"{value:.3f}" for value in scaled), f"{total:.3f}", f"{combined_limit:.1f}", f"{use:.1f}",
                     mark_text(level_marks[top_name] | level_marks[block_name])])
    text.append(table(["Rail", *(f"{name} (mV)" for name, _ in levels), "Sum (mV)", "Limit (mV)", "Use %", "Mark"],
                      rows, "lrrrrrl"))
    text.append("")

    # Taps
    text.append(heading("3 Supply taps", "="))
    text.append("")
    text.append(f"The taps are the supply pins of {top_name}'s DEF. The current of a tap is the sum of the segment and via "
                f"currents that leave the nodes inside its pin, as given in the following table.")
    text.append("")
    rows = []
    for rail in rails:
        for edge, layer, box, value, number in taps[rail]:
            rows.append([rail, edge, layer, f"({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f})", str(number),
                         f"{value:.3f}", f"{PEAK_MARGIN * value:.3f}", f"{100 * value / supply_ma:.1f}",
                         mark_text(level_marks[top_name])])
    text.append(table(["Rail", "Edge", "Layer", "Centre (um)", "Nodes", "Peak (mA)", f"x{PEAK_MARGIN} (mA)", "Share %", "Mark"],
                      rows, "llllrrrrl"))
    text.append("")
    text.append(f"The taps of each rail must together carry the rail's current from the power report at {args.supply} V "
                f"within {TAP_TOLERANCE_PCT}%. The sums are compared in the following table.")
    text.append("")
    rows = []
    for rail in rails:
        total = sum(value for *_, value, _ in taps[rail])
        difference = round(100 * (total - supply_ma) / supply_ma, 3) + 0.0
        if abs(difference) > TAP_TOLERANCE_PCT:
            misses.append(f"the {rail} taps carry {total:.3f} mA, the power report gives {supply_ma:.3f} mA "
                          f"({difference:+.2f}%, tolerance {TAP_TOLERANCE_PCT}%)")
        rows.append([rail, f"{total:.3f}", f"{supply_ma:.3f}", f"{difference:+.3f}", f"{TAP_TOLERANCE_PCT}"])
    text.append(table(["Rail", "Taps (mA)", "Report (mA)", "Difference %", "Tolerance %"], rows, "lrrrr"))
    text.append("")

    # Electromigration
    text.append(heading("4 Electromigration", "="))
    text.append("")
    text.append(f"Every supply segment and via is held at {PEAK_MARGIN} times its peak current to 80% of half the "
                f"technology LEF's DC current density. The tables give the worst wire, cell pin segment and via of each "
                f"layer. A segment from one cell pin shape into another is taken at the narrowest cross-section that the "
                f"net's shapes cover, and one that they do not cover at the layer's minimum width. A segment on cell pin "
                f"shapes carries at most the cells' own current at {PEAK_MARGIN} times their power, and a via inside a "
                f"cell is taken at one cut.")
    text.append("")
    section = 1
    for name, _ in levels:
        result = currents[name]
        for rail in rails:
            text.append(heading(f"4.{section} {name} {rail}", "-"))
            section += 1
            text.append("")
            text.append(f"The following table gives the worst currents of {rail} in {name}.")
            text.append("")
            rows = []
            for layer in result["order"]:
                for kind in ("wire", "pad", "cell", "via"):
                    key = (rail, layer, kind)
                    if key not in result["worst"]:
                        continue
                    use, _, milliamps, size, start, note = result["worst"][key]
                    instance, master = where(start, result["blocks"]) if name == top_name else (None, None)
                    marks = set()
                    if name == top_name and (master == block_name or layer in abstract_layers):
                        marks.add("A")
                    if master in sram_masters and layer in bank_layers:
                        marks.add("S")
                    unit = "mA/cut" if kind == "via" else "mA/um"
                    location = f"({start[0]:.2f}, {start[1]:.2f})"
                    if instance and note == f"pin of {master}":
                        note = f"pin of {instance}"
                    elif instance and note.startswith("inside a cell"):
                        note = note.replace("a cell", instance)
                    elif instance:
                        note = ", ".join(part for part in (note, f"over {instance}") if part)
                    details = [note] if note else []
                    if use > 100:
                        what = {"wire": "wire", "pad": "via pad", "cell": "cell pin segment", "via": "via"}[kind]
                        misses.append(f"{name} {rail} {layer} {what} at {location} uses {use:.1f}% of its limit")
                    if milliamps < 1e-6:
                        details.append("no current")
                    rows.append([layer, {"cell": "cell pin", "pad": "via pad"}.get(kind, kind), str(result["counts"][key]), f"{milliamps:.4f}",
                                 size, f"{result['limits'][layer]:.2f} {unit}", f"{use:.1f}",
                                 " ".join([location, ", ".join(details)]).strip(), mark_text(marks)])
            text.append(table(["Layer", "Kind", "Count", f"mA x{PEAK_MARGIN}", "Size", "Limit", "Use %", "Location", "Mark"],
                              rows, "llrrrrrll"))
            text.append("")
            bounded = sorted((result["order"].index(layer), layer, kind, number)
                             for (net, layer, kind), number in result["bounded"].items() if net == rail)
            if bounded:
                counted = listing(f"{number} {'vias' if kind == 'via' else 'segments'} on {layer}" for _, layer, kind, number in bounded)
                text.append(f"Of these, {counted} are taken at minimum width or at one cut.")
                text.append("")
            idle = [layer for (net, layer, kind), figure in sorted(result["worst"].items(), key=lambda item: result["order"].index(item[0][1]))
                    if net == rail and figure[2] < 1e-6]
            if idle:
                limits = "its limit is" if len(idle) == 1 else "their limits are"
                text.append(f"No current flows on {listing(idle)} in this run, so {limits} not exercised here.")
                text.append("")

    # Result
    text.append(heading("5 Result", "="))
    text.append("")
    if misses:
        text.append("The following figures miss their limits.")
        text.append("")
        text.extend(f"* {line}" for line in misses)
    else:
        text.append("Every figure is within its limit.")
    text.append("")
    return "\n".join(text), misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=level_argument, required=True, metavar="NAME=RUN", help="level that holds the supply taps")
    parser.add_argument("--block", type=level_argument, required=True, metavar="NAME=RUN", help="partition placed in it")
    parser.add_argument("--top-def", help="layout of the top's run; default: its layout/final.def")
    parser.add_argument("--block-def", help="layout of the partition's run; default: its layout/final.def")
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in volts")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--sram-lef", nargs="*", default=[])
    parser.add_argument("--block-lef", nargs="+", required=True, help="LEF abstract of the partition")
    parser.add_argument("--out", required=True, help="reStructuredText table")
    args = parser.parse_args()

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.unlink(missing_ok=True)
    try:
        text, misses = build(args)
    except TableError as error:
        print(f"POWER TABLE FAIL: {error}")
        sys.exit(1)
    out.write_text(text)
    print(text)
    if misses:
        print(f"POWER TABLE FAIL: {len(misses)} figures miss their limits")
        sys.exit(1)
    print("POWER TABLE PASS")


if __name__ == "__main__":
    main()
