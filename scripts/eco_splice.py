#!/usr/bin/env python3
"""Functional ECO splice between flat gate-level netlists.

cone:    take the fan-in cones of the changed registers' data pins from a netlist synthesized from the
         patched RTL, and write them as a cone file whose boundary nets are named by the register or port
         pin that drives them.
netlist: splice a cone file into the frozen synthesized netlist and sweep the gates that no longer drive
         anything.
"""

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|[(){},.;]")


# CELL LIBRARY
def read_liberty(paths):
    """Pin directions and sequential flags of every cell in the Liberty files."""
    cells = {}
    for path in paths:
        name = None
        depth = 0
        cell_depth = None
        pin = None
        pin_depth = None
        bus = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
                if match and cell_depth is None:
                    name = match.group(1)
                    cells[name] = {"pins": {}, "sequential": False}
                    cell_depth = depth
                elif name is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
                    if match and pin is None:
                        pin = match.group(2)
                        pin_depth = depth
                        bus = match.group(1) == "bus"
                    elif re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', stripped) or \
                            "clock_gating_integrated_cell" in stripped:
                        cells[name]["sequential"] = True
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match and pin is not None:
                        cells[name]["pins"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell_depth is not None and depth <= cell_depth:
                    name = None
                    cell_depth = None
    return cells


def pin_direction(cells, master, pin):
    pins = cells[master]["pins"]
    if pin in pins:
        return pins[pin]
    base = pin.split("[")[0]
    if base in pins:
        return pins[base]
    raise KeyError(f"{master} has no pin {pin}")


# NETLIST
class Netlist:
    """A flat structural netlist: ports, and instances with one net name per pin bit."""

    DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", re.M)

    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        header_end = text.index(";", text.index("module")) + 1
        self.header = text[:header_end]
        body = text[header_end:]
        self.ports = {}        # port bit -> direction
        self.port_lines = []
        self.instances = {}    # name -> (master, {pin bit: net})
        self.order = []
        for match in self.DECLARATION.finditer(body):
            kind, high, low, names = match.groups()
            if kind == "wire":
                continue
            self.port_lines.append(match.group(0).strip())
            for name in [word.strip() for word in names.split(",")]:
                if high is None:
                    self.ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
        body = self.DECLARATION.sub("", body)
        tokens = TOKEN.findall(body)
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token == "endmodule":
                break
            if token == "assign":
                raise ValueError("assign statements are not handled")
            master = token
            name = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ValueError(f"unparsed instance near {master} {name}")
            position += 3
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    raise ValueError(f"unparsed connection in {name}: {tokens[position:position + 5]}")
                pin = tokens[position + 1]
                if tokens[position + 2] != "(":
                    raise ValueError(f"unparsed pin {pin} of {name}")
                position += 3
                nets = []
                concatenation = tokens[position] == "{"
                if concatenation:
                    position += 1
                    while tokens[position] != "}":
                        if tokens[position] != ",":
                            nets.append(tokens[position])
                        position += 1
                    position += 1
                elif tokens[position] != ")":
                    nets.append(tokens[position])
                    position += 1
                if tokens[position] != ")":
                    raise ValueError(f"unparsed pin {pin} of {name}")
                position += 1
                if not concatenation:
                    if nets:
                        connections[pin] = nets[0]
                else:
                    for index, net in enumerate(nets):
                        connections[f"{pin}[{len(nets) - 1 - index}]"] = net
            if tokens[position + 1] != ";":
                raise ValueError(f"unparsed end of {name}")
            position += 2
            self.instances[unescape(name)] = (master, connections)
            self.order.append(unescape(name))

    def drivers_and_loads(self, cells):
        drivers = {}
        loads = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if is_constant(net):
                    continue
                direction = pin_direction(cells, master, pin)
                if direction == "output":
                    if net in drivers:
                        raise ValueError(f"net {net} has two drivers")
                    drivers[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                drivers[port] = ("port", port)
            else:
                loads.setdefault(port, []).append(("port", port))
        return drivers, loads

    def write(self, path):
        nets = set()
        for master, connections in self.instances.values():
            for net in connections.values():
                if not is_constant(net):
                    nets.add(net)
        with open(path, "w") as out:
            out.write(self.header + "\n")
            for line in self.port_lines:
                out.write("  " + line + "\n")
            for net in sorted(nets):
                if net in self.ports:
                    continue
                out.write(f"  wire {verilog_name(net)};\n")
            for name in self.order:
                master, connections = self.instances[name]
                pins = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in group_buses(connections))
                out.write(f"  {master} {verilog_name(name, instance=True)} (\n{pins}\n  );\n")
            out.write("endmodule\n")


def group_buses(connections):
    """Pins with their nets, bus pins joined again into a concatenation, highest bit first."""
    grouped = {}
    for pin, net in connections.items():
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        if match:
            grouped.setdefault(match.group(1), {})[int(match.group(2))] = net
        else:
            grouped[pin] = net
    result = []
    for pin, value in grouped.items():
        if isinstance(value, dict):
            bits = [value[index] for index in sorted(value, reverse=True)]
            result.append((pin, bits))
        else:
            result.append((pin, value))
    return result


def is_boundary(cells, master, macros):
    """Registers, latches, clock gates and macros end a cone."""
    return master in macros or master not in cells or cells[master]["sequential"]


def is_constant(net):
    return re.match(r"\d+'[bh]", net) is not None


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def verilog_name(net, instance=False):
    if isinstance(net, list):
        return "{ " + " , ".join(verilog_name(bit) for bit in net) + " }"
    if is_constant(net):
        return net
    if net.startswith("\\"):
        return net + " "
    if instance and not re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", net):
        return "\\" + net + " "
    return net


# CONES
def cone(args):
    cells = read_liberty(args.liberty)
    fresh = Netlist(args.fresh)
    base = Netlist(args.base)
    drivers, _ = fresh.drivers_and_loads(cells)
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [pattern for pattern in patterns if pattern]
    # a star is the only wildcard, since brackets are part of the names
    expressions = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in patterns]
    changed = [name for name in fresh.order if any(expression.match(name) for expression in expressions)]
    for pattern, expression in zip(patterns, expressions):
        if not any(expression.match(name) for name in changed):
            sys.exit(f"no register of the patched netlist matches {pattern}")
    for name in changed:
        if not is_boundary(cells, fresh.instances[name][0], args.macro):
            sys.exit(f"{name} is not a register")
        if name not in base.instances:
            sys.exit(f"{name} has no register of that name in the frozen netlist")

    cone_cells = []
    seen = set()
    keys = {}
    new_nets = 0

    def key_of(net):
        nonlocal new_nets
        if is_constant(net):
            return "const:" + ("1" if net.endswith("1") else "0")
        if net in keys:
            return keys[net]
        if net not in drivers:
            sys.exit(f"net {net} of the patched netlist has no driver")
        instance, pin = drivers[net]
        if instance == "port":
            keys[net] = "bterm:" + pin
        elif is_boundary(cells, fresh.instances[instance][0], args.macro):
            if instance not in base.instances:
                sys.exit(f"boundary {instance} is not in the frozen netlist")
            if not is_boundary(cells, base.instances[instance][0], args.macro):
                sys.exit(f"boundary {instance} is no register or macro in the frozen netlist")
            keys[net] = f"iterm:{instance}:{pin}"
        else:
            new_nets += 1
            keys[net] = f"new:{args.prefix}net_{new_nets}"
            stack.append(instance)
        return keys[net]

    stack = []
    changed_entries = []
    for name in changed:
        net = fresh.instances[name][1]["D"]
        changed_entries.append({"inst": name, "pin": "D", "net": key_of(net)})
    while stack:
        instance = stack.pop()
        if instance in seen:
            continue
        seen.add(instance)
        master, connections = fresh.instances[instance]
        pins = {}
        for pin, net in connections.items():
            pins[pin] = key_of(net)
        cone_cells.append({"name": args.prefix + str(len(cone_cells) + 1), "master": master, "pins": pins,
                           "from": instance})
    check_new_names(base, cone_cells)
    result = {"changed": changed_entries, "cells": cone_cells}
    json.dump(result, open(args.out, "w"), indent=1)
    print(f"cone: {len(changed)} registers, {len(cone_cells)} cells, {new_nets} new nets")


# NEW NAMES
# A later stage splices into a netlist that already holds an earlier stage's cells, so a new cell or
# net that takes a name of its start would silently replace that logic.
def check_new_names(base, cone_cells):
    nets = set(base.ports)
    for master, connections in base.instances.values():
        nets.update(net for net in connections.values() if isinstance(net, str))
    for cell in cone_cells:
        if cell["name"] in base.instances:
            sys.exit(f"new cell {cell['name']} is already in the start netlist")
        for key in cell["pins"].values():
            if key.startswith("new:") and key[4:] in nets:
                sys.exit(f"new net {key[4:]} is already in the start netlist")


# SPLICE INTO THE FROZEN NETLIST
def splice(args):
    cells = read_liberty(args.liberty)
    base = Netlist(args.base)
    edits = json.load(open(args.cone))
    check_new_names(base, edits["cells"])
    drivers, loads = base.drivers_and_loads(cells)

    def net_of(key):
        kind, _, rest = key.partition(":")
        if kind == "new":
            return rest
        if kind == "bterm":
            return rest
        if kind == "iterm":
            instance, pin = rest.rsplit(":", 1)
            return base.instances[instance][1][pin]
        if kind == "const":
            return "1'b" + rest
        raise ValueError(key)

    for cell in edits["cells"]:
        connections = {pin: net_of(key) for pin, key in cell["pins"].items()}
        base.instances[cell["name"]] = (cell["master"], connections)
        base.order.append(cell["name"])
    for change in edits["changed"]:
        base.instances[change["inst"]][1][change["pin"]] = net_of(change["net"])

    # dead gates
    removed = []
    while True:
        drivers, loads = base.drivers_and_loads(cells)
        dead = []
        for name in base.order:
            master, connections = base.instances[name]
            if is_boundary(cells, master, args.macro):
                continue
            outputs = [net for pin, net in connections.items() if pin_direction(cells, master, pin) == "output"]
            if outputs and all(not loads.get(net) for net in outputs):
                dead.append(name)
        if not dead:
            break
        for name in dead:
            del base.instances[name]
        removed.extend(dead)
        dead_set = set(dead)
        base.order = [name for name in base.order if name not in dead_set]
    base.write(args.out)
    with open(args.removed, "w") as out:
        for name in removed:
            out.write(name + "\n")
    print(f"splice: {len(edits['cells'])} cells added, {len(removed)} removed, {len(base.order)} instances")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cone")
    command.add_argument("--fresh", required=True)
    command.add_argument("--base", required=True)
    command.add_argument("--registers", required=True)
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--macro", action="append", default=[])
    command.add_argument("--prefix", default="eco_fix_", help="of the new cells' and nets' names")
    command.add_argument("--out", required=True)
    command = commands.add_parser("netlist")
    command.add_argument("--base", required=True)
    command.add_argument("--cone", required=True)
    command.add_argument("--liberty", action="append", required=True)
    command.add_argument("--macro", action="append", default=[])
    command.add_argument("--out", required=True)
    command.add_argument("--removed", required=True)
    args = parser.parse_args()
    cone(args) if args.command == "cone" else splice(args)


if __name__ == "__main__":
    main()
