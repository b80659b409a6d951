#!/usr/bin/env python3
# =============================================================================
# clock_width.py : clock nets above the leaves at double width
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

TREE_INPUTS = {"buf": "A", "inv": "A", "gcp": "CLK"}
TREE_OUTPUTS = {"buf": "X", "inv": "Y", "gcp": "GCLK"}


def tree_kind(master):
    if re.match(r"sg13g2_buf_\d+$", master):
        return "buf"
    if re.match(r"sg13g2_inv_\d+$", master):
        return "inv"
    if re.match(r"sg13g2_\w*gcp_\d+$", master):
        return "gcp"
    return None


# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

def minimum_widths(lef_path):
    widths = {}
    layer = None
    routing = False
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer, routing = words[1], False
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[0] == "TYPE" and words[1] == "ROUTING":
            routing = True
        elif layer and routing and words[0] == "WIDTH" and len(words) == 3 and layer not in widths:
            widths[layer] = float(words[1])
    return widths


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def statements(def_path, section):
    inside = False
    text = []
    for line in open(def_path):
        if not inside:
            if re.match(rf"\s*{section}\s+\d+", line):
                inside = True
            continue
        if re.match(rf"\s*END\s+{section}\b", line):
            break
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(def_path):
    units = 1000
    cell_step = None
    for line in open(def_path):
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = int(found.group(1))
        found = re.match(r"\s*GCELLGRID X \d+ DO \d+ STEP (\d+)", line)
        if found:
            cell_step = int(found.group(1))
        if re.match(r"\s*COMPONENTS\s", line):
            break

    rules = defaultdict(dict)
    for statement in statements(def_path, "NONDEFAULTRULES"):
        name = statement.split()[1]
        for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", statement):
            rules[name][layer] = int(width) / units

    masters = {}
    for statement in statements(def_path, "COMPONENTS"):
        words = statement.split()
        masters[words[1]] = words[2]

    nets = {}
    for statement in statements(def_path, "NETS"):
        words = statement.split()
        name = words[1]
        head = statement.split("+", 1)[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        nets[name] = {
            "connections": connections,
            "rule": rule.group(1) if rule else None,
            "segments": wire_segments(statement, units),
        }
    return rules, masters, nets, (cell_step or 0) / units


def wire_segments(statement, units):
    """Layer, taper flag and length in um of every wire of a routed net."""
    segments = []
    for part in re.split(r"\+ ROUTED |\bNEW ", statement)[1:]:
        words = part.split()
        layer = words[0]
        taper = len(words) > 1 and words[1] == "TAPER"
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part.split("RECT")[0])
        x = y = None
        length = 0.0
        for point_x, point_y in points:
            next_x = x if point_x == "*" else int(point_x)
            next_y = y if point_y == "*" else int(point_y)
            if x is not None:
                length += abs(next_x - x) + abs(next_y - y)
            x, y = next_x, next_y
        if length > 0:
            segments.append((layer, taper, length / units))
    return segments


# -----------------------------------------------------------------------------
# Clock network
# -----------------------------------------------------------------------------

def clock_nets(ports, masters, nets):
    """Every net of the clock network with its tree cell loads and other sinks."""
    by_pin = {}
    port_nets = []
    for name, net in nets.items():
        for instance, pin in net["connections"]:
            by_pin[(instance, pin)] = name
            if instance == "PIN" and pin in ports:
                port_nets.append(name)
    missing = set(ports) - {pin for name in port_nets for instance, pin in nets[name]["connections"] if instance == "PIN"}
    if missing:
        sys.exit(f"FAIL clock port not found in the DEF: {' '.join(sorted(missing))}")

    kinds = {}
    pending = list(port_nets)
    while pending:
        name = pending.pop()
        if name in kinds:
            continue
        tree_loads = 0
        sinks = 0
        for instance, pin in nets[name]["connections"]:
            if instance == "PIN":
                continue
            master = masters[instance]
            kind = tree_kind(master)
            if kind and pin == TREE_OUTPUTS[kind]:
                continue
            if master.startswith("sg13g2_antenna") or master.startswith("sg13g2_fill"):
                continue
            if kind and pin == TREE_INPUTS[kind]:
                tree_loads += 1
                output = by_pin.get((instance, TREE_OUTPUTS[kind]))
                if output:
                    pending.append(output)
            else:
                sinks += 1
        kinds[name] = (tree_loads, sinks)
    return kinds


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    args = parser.parse_args()

    widths = minimum_widths(args.tech_lef)
    rules, masters, nets, cell_step = read_def(args.def_path)

    # The router narrows a ruled net to the default width where it enters a
    # pin (TAPER). Such a stub is accepted up to one routing cell long, and
    # a longer stretch at the default width fails.
    taper_limit = cell_step
    kinds = clock_nets(args.clocks, masters, nets)

    above = sorted(name for name, (tree_loads, sinks) in kinds.items() if tree_loads)
    mixed = [name for name in above if kinds[name][1]]
    print(f"clock nets: {len(kinds)}, above the leaves: {len(above)} ({len(mixed)} also reach sinks)")

    failures = []
    total_length = 0.0
    taper_length = 0.0
    longest_taper = 0.0
    for name in above:
        rule = nets[name]["rule"]
        if rule is None:
            failures.append(f"{name}: no non-default rule")
            continue
        segments = nets[name]["segments"]
        layers = set(rules[rule]) | {layer for layer, _, _ in segments}
        narrow = [layer for layer in sorted(layers)
                  if rules[rule].get(layer, 0) < 2 * widths[layer] - 1e-6]
        if narrow:
            failures.append(f"{name}: rule {rule} under twice the minimum width on {' '.join(narrow)}")
        if not segments and len(nets[name]["connections"]) > 1:
            failures.append(f"{name}: not routed")
        for layer, taper, length in segments:
            total_length += length
            if taper:
                taper_length += length
                longest_taper = max(longest_taper, length)
                if length > taper_limit:
                    failures.append(f"{name}: {length:.2f} um of {layer} at the default width")

    print(f"wire above the leaves: {total_length:.1f} um, {taper_length:.1f} um of it "
          f"tapered to the default width at pins, {longest_taper:.2f} um at most "
          f"against {taper_limit:.2f} um")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures or not above:
        print(f"CLOCK WIDTH FAIL: {len(failures)} of {len(above)} nets")
        return 1
    print(f"CLOCK WIDTH PASS: {len(above)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
