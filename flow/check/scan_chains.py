#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains of a netlist, for the shift bench
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

CLOCK_PORTS = {"clk", "dl_clk", "tck"}
RESET_PORTS = {"rst_n", "dl_rst_n", "trst_n"}
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOPS = re.compile(r"sg13g2_sdf\w+$")


# -----------------------------------------------------------------------------
# Netlist reading
# -----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def net_bits(expression, module):
    """The bit names of a connection, most significant first."""
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression[1:-1]):
            bits += net_bits(part, module)
        return bits
    if re.match(r"^\d+'[bh]", expression):
        return [f"const:{expression}"]
    whole = re.match(r"^(\\\S+|[A-Za-z_][\w$]*)$", expression)
    if whole and whole.group(1) in module.widths:
        high, low = module.widths[whole.group(1)]
        step = -1 if high >= low else 1
        return [f"{expression}[{bit}]" for bit in range(high, low + step, step)]
    return [expression.replace(" ", "")]


def split_top(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character in "({":
            depth += 1
        elif character in ")}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            name = re.match(r"\s*(\S+?)\s*[(;]", body).group(1)
            module = Module(name)
            for statement in body.split(";")[1:]:
                read_statement(statement.strip(), module)
            modules[name] = module
    return modules


def read_statement(statement, module):
    declared = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
    if declared:
        kind, _, high, low, names = declared.groups()
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            if high is not None:
                module.widths[name] = (int(high), int(low))
            if kind != "wire":
                module.ports[name] = kind
        return
    assigned = re.match(r"^assign\s+(.*?)\s*=\s*(.*)$", statement, flags=re.S)
    if assigned:
        for left, right in zip(net_bits(assigned.group(1), module), net_bits(assigned.group(2), module)):
            module.aliases[left] = right
        return
    instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
    if instance:
        master, name, body = instance.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
            if expression.strip():
                pins[pin] = net_bits(expression, module)
        module.instances.append((master, name, pins))


def pin_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        text = strip_comments(open(path).read())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            name = re.match(r"\s*(\S+?)\s*[(;#]", body).group(1)
            for kind, _, names in re.findall(r"\b(input|output|inout)\b\s*(logic|wire)?\s*(?:\[[^\]]*\])?\s*([^;]*);", body):
                for pin in names.split(","):
                    directions[name][pin.strip()] = kind
    return directions


# -----------------------------------------------------------------------------
# Chain tracing
# -----------------------------------------------------------------------------

class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        for name, module in modules.items():
            self.directions[name] = {port: kind for port, kind in module.ports.items()}
        self.drivers = {}

    def driver_table(self, module):
        if module.name not in self.drivers:
            table = {}
            for master, name, pins in module.instances:
                for pin, bits in pins.items():
                    if self.directions.get(master, {}).get(pin) == "output":
                        for index, bit in enumerate(bits):
                            table[bit] = (master, name, pin, len(bits) - 1 - index, pins)
            self.drivers[module.name] = table
        return self.drivers[module.name]

    def trace(self, module, bit):
        """Flops from the given net back to an input port, nearest first."""
        table = self.driver_table(module)
        flops, inversions = [], 0
        while True:
            bit = module.aliases.get(bit, bit)
            port = re.match(r"^(\\\S+|[\w$]+)(\[(\d+)\])?$", bit)
            if port and module.ports.get(port.group(1)) == "input":
                return flops, inversions, bit
            if bit not in table:
                raise ValueError(f"{module.name}: net {bit} has no driver")
            master, name, pin, index, pins = table[bit]
            if BUFFERS.match(master):
                bit = pins["A"][0]
            elif INVERTERS.match(master):
                inversions += 1
                bit = pins["A"][0]
            elif SCAN_FLOPS.match(master):
                flops.append(f"{module.name}/{name}")
                bit = pins["SCD"][0]
            elif master in self.modules:
                inner = self.modules[master]
                inner_flops, inner_inversions, inner_port = self.trace(inner, f"{pin}[{index}]" if pin in inner.widths else pin)
                flops += [f"{name}/{flop}" for flop in inner_flops]
                inversions += inner_inversions
                port_name, port_index = re.match(r"^(\\\S+|[\w$]+)(?:\[(\d+)\])?$", inner_port).groups()
                connected = pins[port_name]
                bit = connected[len(connected) - 1 - int(port_index or 0)]
            else:
                raise ValueError(f"{module.name}: {name} ({master}) drives {bit} inside a chain")

    def scan_flops(self, module):
        found = []
        for master, name, _ in module.instances:
            if SCAN_FLOPS.match(master):
                found.append(f"{module.name}/{name}")
            elif master in self.modules:
                found += [f"{name}/{flop}" for flop in self.scan_flops(self.modules[master])]
        return found


# -----------------------------------------------------------------------------
# Bench files
# -----------------------------------------------------------------------------

# Every clock port takes the one shift clock, resets stay released and other
# inputs stay low.
def write_wrapper(path, top, chain_count):
    lines = [
        "module scan_dut (",
        "  input  logic clk,",
        "  input  logic scan_en,",
        "  input  logic test_mode,",
        f"  input  logic [{chain_count - 1}:0] scan_in,",
        f"  output logic [{chain_count - 1}:0] scan_out",
        ");",
        "",
        f"  {top.name} u_dut (",
    ]
    connections = []
    for port, kind in top.ports.items():
        if port in CLOCK_PORTS:
            value = "clk"
        elif port in RESET_PORTS:
            value = "1'b1"
        elif port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            value = port
        elif kind == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "", "endmodule", ""]
    open(path, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    tracer = Tracer(modules, pin_directions(args.cells))
    top = modules[args.top]
    width = top.widths.get("scan_out", (0, 0))[0] + 1

    lengths, parities, members = [], [], []
    for bit in range(width):
        try:
            flops, inversions, start = tracer.trace(top, f"scan_out[{bit}]")
        except ValueError as broken:
            sys.exit(f"FAIL scan chain {bit}: {broken}")
        if start != f"scan_in[{bit}]":
            sys.exit(f"FAIL scan_out[{bit}] starts at {start}, not at scan_in[{bit}]")
        print(f"scan chain {bit}: {len(flops)} flops, {inversions} inversions")
        lengths.append(len(flops))
        parities.append(inversions % 2)
        members += flops

    every_flop = tracer.scan_flops(top)
    repeated = len(members) - len(set(members))
    missing = set(every_flop) - set(members)
    if repeated or missing:
        sys.exit(f"FAIL {len(missing)} scan flops on no chain, {repeated} on two")
    if not every_flop:
        sys.exit("FAIL the netlist has no scan flops")
    print(f"scan flops: {len(every_flop)}, all on one chain each")

    write_wrapper(f"{args.out}/scan_dut.sv", top, width)
    with open(f"{args.out}/scan_chains_pkg.sv", "w") as package:
        package.write("package scan_chains_pkg;\n")
        package.write(f"  localparam int CHAIN_COUNT = {width};\n")
        package.write(f"  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{', '.join(map(str, parities))}}};\n")
        package.write("endpackage\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
