#!/usr/bin/env python3
"""Scan map traced through the routed netlists"""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

LANES = 4
TOP_CHAINS = 12
LANE_CHAINS = 16
HELD = {"scan_en": 1, "test_mode": 1}
COLUMNS = ["chain", "scan_in", "scan_out", "lane", "lane_chain", "length", "first_flop", "last_flop", "inversions", "parity",
           "level", "cluster"]
LANE_COLUMNS = ["chain", "scan_in", "scan_out", "length", "first_flop", "last_flop", "inversions", "parity", "level", "cluster"]
SPARE = re.compile(r"^spare_(c\d+)_")


class MapError(Exception):
    pass


def say(text):
    print(f"scan_map: {text}", flush=True)


# Boolean functions of Liberty

def tokens_of(text):
    found = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    for token in found:
        if not re.match(r"[A-Za-z_][A-Za-z0-9_]*$|[01]$|[!'*&+|^()]$", token):
            raise MapError(f"cannot parse the function '{text}'")
    return found


def parse_function(text):
    """Parse a Liberty function into nested tuples."""
    tokens = tokens_of(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise MapError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise MapError(f"cannot parse the function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if position != len(tokens):
        raise MapError(f"cannot parse the function '{text}'")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(part) for part in tree[1:]))


def evaluate(tree, values):
    """Evaluate with 0, 1 or None for an unknown value."""
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "var":
        return values.get(tree[1])
    if kind == "not":
        value = evaluate(tree[1], values)
        return None if value is None else 1 - value
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        if left == 0 or right == 0:
            return 0
        return None if left is None or right is None else 1
    if kind == "or":
        if left == 1 or right == 1:
            return 1
        return None if left is None or right is None else 0
    return None if left is None or right is None else left ^ right


# Liberty cells

def read_liberty(paths):
    """Read pin directions, functions and storage groups of every cell."""
    cells = {}
    group = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = group.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "storage": None}
                        cells[name] = cell
                    elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                        cell["pins"][name] = {"direction": None, "function": None}
                    elif cell is not None and kind in ("ff", "latch") and len(stack) == 3:
                        names = [part.strip() for part in name.split(",")]
                        cell["storage"] = {"kind": kind, "state": names[0], "inverse": names[1], "next": None}
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                match = attribute.match(line)
                if match and cell is not None and len(stack) == 3:
                    key, value = match.group(1), match.group(2).strip()
                    kind, name = stack[-1]
                    if kind in ("pin", "bus") and key in ("direction", "function"):
                        cell["pins"][name][key] = value
                    elif kind in ("ff", "latch") and key in ("next_state", "data_in"):
                        cell["storage"]["next"] = value
                for _ in range(line.count("}") - line.count("{")):
                    if not stack:
                        raise MapError(f"{path}: unbalanced braces near '{line.strip()}'")
                    if stack.pop()[0] == "cell":
                        cell = None
        if stack:
            raise MapError(f"{path}: ends inside {stack[-1][0]} {stack[-1][1]}")
    if not cells:
        raise MapError("no cells in the libraries")
    return cells


# Structural Verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.drivers = {}
        self.order = []


def tokenize_verilog(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")
    return pattern.findall(text)


def read_verilog(path):
    """Read the modules of a flat structural netlist."""
    tokens = tokenize_verilog(Path(path).read_text())
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise MapError(f"{path}: expected '{value}' before '{' '.join(tokens[position:position + 8])}'")
        position += 1

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(module):
        """Return the bits of a connection, most significant first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                bits.extend(expression(module))
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return bits
        if re.match(r"\d+'", token):
            position += 1
            base = {"b": 2, "h": 16, "d": 10}[token.split("'")[1][0].lower()]
            width = int(token.split("'")[0])
            digits = token.split("'")[1][1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise MapError(f"{path}: unknown constant {token}")
            value = int(digits, base)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        position += 1
        name = name_of(token)
        if tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
                expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            expect("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        if tokens[position] != "module":
            raise MapError(f"{path}: expected a module before '{tokens[position]}'")
        module = Module(name_of(tokens[position + 1]))
        position += 2
        expect("(")
        while tokens[position] != ")":
            position += 1
        position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if tokens[position] == "[":
                    bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = name_of(tokens[position])
                    position += 1
                    if bounds:
                        module.ranges[name] = bounds
                    if keyword != "wire":
                        module.ports[name] = keyword
                        module.order.append(name)
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    raise MapError(f"{path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.drivers.setdefault(target, []).append(("assign", source))
            else:
                cell = name_of(keyword)
                instance = name_of(tokens[position + 1])
                position += 2
                expect("(")
                connections = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = name_of(tokens[position])
                    position += 1
                    expect("(")
                    bits = expression(module) if tokens[position] != ")" else []
                    expect(")")
                    connections[pin] = bits
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances[instance] = (cell, connections)
        position += 1
        modules[module.name] = module
    return modules


# Tracing

class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.values = {}
        self.trees = {}
        self.pin_nets = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    module.drivers.setdefault(bit, []).append(("port", bit))
        for instance, (cell, connections) in module.instances.items():
            for pin, bits in connections.items():
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and not self.is_bus(cell, pin) else f"{pin}[{len(bits) - 1 - index}]"
                    self.pin_nets[(instance, pin_bit)] = bit
                    if self.direction(cell, pin) == "output":
                        module.drivers.setdefault(bit, []).append((instance, pin_bit))

    def is_bus(self, cell, pin):
        return cell in self.blocks and pin in self.blocks[cell].ranges

    def port_bits(self, name):
        if name in self.module.ranges:
            high, low = self.module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def direction(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].ports.get(pin)
        if cell not in self.cells:
            raise MapError(f"{self.module.name}: no library cell {cell}")
        if pin not in self.cells[cell]["pins"]:
            raise MapError(f"{self.module.name}: cell {cell} has no pin {pin}")
        return self.cells[cell]["pins"][pin]["direction"]

    def tree(self, text):
        if text not in self.trees:
            self.trees[text] = parse_function(text)
        return self.trees[text]

    def driver(self, net):
        drivers = self.module.drivers.get(net, [])
        if len(drivers) != 1:
            raise MapError(f"{self.module.name}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def value(self, net, depth=0):
        """Return the constant on a net in shift, or None."""
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net in self.values:
            return self.values[net]
        if depth > 200:
            return None
        self.values[net] = None
        kind, pin = self.driver(net) if net in self.module.drivers else (None, None)
        result = None
        if kind == "port":
            result = HELD.get(pin)
        elif kind == "assign":
            result = self.value(pin, depth + 1)
        elif kind is not None:
            cell = self.module.instances[kind][0]
            if cell in self.cells and self.cells[cell]["storage"] is None and pin in self.cells[cell]["pins"]:
                function = self.cells[cell]["pins"][pin]["function"]
                if function:
                    tree = self.tree(function)
                    inputs = {name: self.value(self.pin_nets[(kind, name)], depth + 1)
                              for name in variables(tree) if (kind, name) in self.pin_nets}
                    result = evaluate(tree, inputs)
        self.values[net] = result
        return result

    def follow(self, instance, function, held):
        """Find the one input that a function passes on, and whether it inverts."""
        tree = self.tree(function)
        free = sorted(name for name in variables(tree) if name not in held)
        passing = []
        for name in free:
            others = [other for other in free if other != name]
            senses = set()
            for combination in itertools.product((0, 1), repeat=len(others)):
                values = dict(held, **dict(zip(others, combination)))
                low = evaluate(tree, dict(values, **{name: 0}))
                high = evaluate(tree, dict(values, **{name: 1}))
                senses.add((low, high))
            if senses == {(0, 1)}:
                passing.append((name, False))
            elif senses == {(1, 0)}:
                passing.append((name, True))
            elif any(low != high for low, high in senses):
                raise MapError(f"{self.module.name}: {instance} passes {name} only for some values of {', '.join(others)}")
        if len(passing) != 1:
            raise MapError(f"{self.module.name}: {instance} passes {len(passing)} inputs in shift, not one")
        return passing[0]

    def step(self, instance, pin):
        """Return the element kind, the input pin feeding it and whether it inverts."""
        cell = self.module.instances[instance][0]
        info = self.cells[cell]
        if pin not in info["pins"]:
            raise MapError(f"{self.module.name}: the chain reaches {instance}/{pin} ({cell})")
        function = info["pins"][pin]["function"]
        if not function:
            raise MapError(f"{self.module.name}: {instance}/{pin} ({cell}) has no function")
        inputs = [name for name, data in info["pins"].items() if data["direction"] == "input"]
        held = {}
        for name in inputs:
            net = self.pin_nets.get((instance, name))
            value = self.value(net) if net else None
            if value is not None:
                held[name] = value
        storage = info["storage"]
        if storage is None:
            name, inverts = self.follow(instance, function, held)
            return "cell", name, inverts
        if not storage["next"]:
            raise MapError(f"{self.module.name}: {cell} has no next state")
        name, state_inverts = self.follow(instance, storage["next"], held)
        output_tree = self.tree(function)
        low = evaluate(output_tree, {storage["state"]: 0, storage["inverse"]: 1})
        high = evaluate(output_tree, {storage["state"]: 1, storage["inverse"]: 0})
        if (low, high) not in ((0, 1), (1, 0)):
            raise MapError(f"{self.module.name}: {instance}/{pin} does not follow the stored state")
        kind = "flop" if storage["kind"] == "ff" else "latch"
        return kind, name, state_inverts != ((low, high) == (1, 0))

    def trace(self, net, enter):
        """Walk back from a net to an input port, through cells and into blocks."""
        elements = []
        seen = set()
        while True:
            if net in seen:
                raise MapError(f"{self.module.name}: loop at net {net}")
            seen.add(net)
            if net in ("1'b0", "1'b1"):
                raise MapError(f"{self.module.name}: the chain ends at a constant")
            kind, pin = self.driver(net)
            if kind == "port":
                return pin, elements
            if kind == "assign":
                net = pin
                continue
            instance = kind
            cell = self.module.instances[instance][0]
            if cell in self.blocks:
                port, inner = enter(instance, pin)
                elements.extend(inner)
                net = self.pin_nets.get((instance, port))
                if net is None:
                    raise MapError(f"{self.module.name}: {instance}/{port} is not connected")
                continue
            element, source, inverts = self.step(instance, pin)
            elements.append((element, instance, cell, inverts))
            net = self.pin_nets.get((instance, source))
            if net is None:
                raise MapError(f"{self.module.name}: {instance}/{source} is not connected")


def summarize(number, scan_in, scan_out, elements):
    """Order a traced chain from scan_in and count it."""
    forward = list(reversed(elements))
    flops = [element for element in forward if element[0] == "flop"]
    if not flops:
        raise MapError(f"chain {number} holds no flip-flop")
    inversions = sum(1 for element in forward if element[3])
    counts = {
        "flops": len(flops),
        "latches": sum(1 for element in forward if element[0] == "latch"),
        "cells": sum(1 for element in forward if element[0] == "cell"),
        "inverting cells": sum(1 for element in forward if element[0] == "cell" and element[3]),
    }
    return {
        "chain": number, "scan_in": scan_in, "scan_out": scan_out, "length": len(flops),
        "first_flop": flops[0][1], "last_flop": flops[-1][1], "inversions": inversions,
        "parity": "odd" if inversions % 2 else "even", "flops": [element[1] for element in flops], "counts": counts,
    }


def read_build_map(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise MapError(f"{path} is empty")
    header = lines[0].split("\t")
    for column in ("chain", "length", "first_flop", "last_flop", "parity"):
        if column not in header:
            raise MapError(f"{path}: no column {column}")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[0].isdigit():
            raise MapError(f"{path} line {number} cannot be parsed: {line}")
        rows[int(fields[0])] = dict(zip(header, fields))
    return rows


def compare(label, traced, built):
    """Hold a traced chain to the map that stitching wrote."""
    if built is None:
        raise MapError(f"{label}: not in the build map")
    for column in ("length", "first_flop", "last_flop"):
        if str(traced[column]) != built[column]:
            raise MapError(f"{label}: {column} {traced[column]} traced, {built[column]} in the build map")
    if traced["parity"] != built["parity"]:
        say(f"note: {label} inverts {traced['parity']} times as traced, {built['parity']} in the build map")


def spare_flops(design, cells, level, lane, prefix):
    """List the spare scan flip-flops of a netlist as rows of their own."""
    rows = []
    for instance, (cell, _) in sorted(design.module.instances.items()):
        if not instance.startswith("spare_") or not cell.startswith("SDF"):
            continue
        match = SPARE.match(instance)
        if not match:
            raise MapError(f"{design.module.name}: spare {instance} names no cluster")
        if cell not in cells or not cells[cell]["storage"] or cells[cell]["storage"]["kind"] != "ff":
            raise MapError(f"{design.module.name}: spare {instance} ({cell}) is no flip-flop of the libraries")
        rows.append({"chain": "spare", "scan_in": "-", "scan_out": "-", "lane": lane, "lane_chain": "-", "length": "-",
                     "first_flop": f"{prefix}{instance}", "last_flop": f"{prefix}{instance}", "inversions": "-",
                     "parity": "-", "level": level, "cluster": match.group(1)})
    return rows


def write_map(path, columns, rows, title):
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# {title}\n")
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(str(row[column]) for column in columns) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the 76 scan chains through the routed netlists.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--top-build-map", required=True, help="map written at stitching, for the cross-check")
    parser.add_argument("--lane-build-map", required=True, help="map written at stitching, for the cross-check")
    parser.add_argument("--out", required=True, help="map of the 76 chains at the top ports")
    parser.add_argument("--lane-out", required=True, help="map of the 16 chains at the lane ports")
    args = parser.parse_args()

    try:
        say(f"reading {len(args.libs)} libraries")
        cells = read_liberty(args.libs)
        say(f"reading {args.lane_netlist}")
        lane_modules = read_verilog(args.lane_netlist)
        say(f"reading {args.top_netlist}")
        top_modules = read_verilog(args.top_netlist)
        if "spf_lane" not in lane_modules or "spf_top" not in top_modules:
            raise MapError("the netlists hold no spf_lane or no spf_top")
        lane = Design(lane_modules["spf_lane"], cells, {})
        top = Design(top_modules["spf_top"], cells, {"spf_lane": lane_modules["spf_lane"]})
        top_built = read_build_map(args.top_build_map)
        lane_built = read_build_map(args.lane_build_map)

        # Trace the lane chains at the lane ports
        lane_rows = {}
        for chain in range(LANE_CHAINS):
            port, elements = lane.trace(f"scan_out[{chain}]", None)
            if port != f"scan_in[{chain}]":
                raise MapError(f"lane chain {chain} starts at {port}")
            row = summarize(chain, port, f"scan_out[{chain}]", elements)
            compare(f"lane chain {chain}", row, lane_built.get(chain))
            lane_rows[chain] = (row, elements)
        say(f"traced {LANE_CHAINS} lane chains of {min(r['length'] for r, _ in lane_rows.values())} to "
            f"{max(r['length'] for r, _ in lane_rows.values())} flops")

        # Hold scan enable and test mode at every lane
        lane_names = sorted(name for name, (cell, _) in top.module.instances.items() if cell == "spf_lane")
        if len(lane_names) != LANES:
            raise MapError(f"the top holds {len(lane_names)} lanes, not {LANES}")
        for name in lane_names:
            for port in HELD:
                net = top.pin_nets.get((name, port))
                if net is None or top.value(net) != HELD[port]:
                    raise MapError(f"{name}/{port} is not held at {HELD[port]} by the top ports in shift")

        # Enter a lane at a chain end
        entered = []

        def enter(instance, pin):
            match = re.match(r"scan_out\[(\d+)\]$", pin)
            if not match:
                raise MapError(f"the chain reaches {instance}/{pin}, which is no chain end")
            chain = int(match.group(1))
            row, elements = lane_rows[chain]
            entered.append((instance, chain))
            return f"scan_in[{chain}]", [(kind, f"{instance}/{name}", cell, inverts) for kind, name, cell, inverts in elements]

        # Trace every chain from its top ports
        rows = []
        for chain in range(TOP_CHAINS + LANES * LANE_CHAINS):
            entered.clear()
            port, elements = top.trace(f"scan_out[{chain}]", enter)
            if port != f"scan_in[{chain}]":
                raise MapError(f"chain {chain} ends at scan_out[{chain}] but starts at {port}")
            row = summarize(chain, port, f"scan_out[{chain}]", elements)
            if chain < TOP_CHAINS:
                if entered:
                    raise MapError(f"top chain {chain} runs through {entered[0][0]}")
                row["lane"], row["lane_chain"] = "-", "-"
                compare(f"chain {chain}", row, top_built.get(chain))
            else:
                expected_lane = lane_names[(chain - TOP_CHAINS) // LANE_CHAINS]
                expected_chain = (chain - TOP_CHAINS) % LANE_CHAINS
                if entered != [(expected_lane, expected_chain)]:
                    raise MapError(f"chain {chain} runs through {entered}, not {expected_lane} chain {expected_chain}")
                row["lane"], row["lane_chain"] = expected_lane, expected_chain
                inner = lane_rows[expected_chain][0]
                if row["length"] != inner["length"]:
                    raise MapError(f"chain {chain}: {row['length']} flops at the top, {inner['length']} in the lane")
            counts = row["counts"]
            say(f"chain {chain}: {row['length']} flops, {counts['latches']} latches, {counts['cells']} cells "
                f"({counts['inverting cells']} inverting), {row['inversions']} inversions, {row['parity']}")
            rows.append(row)

        # Place every flop once, the spares on no chain
        owners = {}
        for row in rows:
            for flop in row["flops"]:
                if flop in owners:
                    raise MapError(f"{flop} is on chain {owners[flop]} and chain {row['chain']}")
                owners[flop] = row["chain"]
        spares = spare_flops(top, cells, "top", "-", "")
        lane_spares = spare_flops(lane, cells, "lane", "-", "")
        for name in lane_names:
            spares += spare_flops(lane, cells, "lane", name, f"{name}/")
        spare_names = {row["first_flop"] for row in spares}
        missing = []
        for design, prefix in [(top, "")] + [(lane, f"{name}/") for name in lane_names]:
            for instance, (cell, _) in design.module.instances.items():
                if cell in cells and cells[cell]["storage"] and cells[cell]["storage"]["kind"] == "ff":
                    path = f"{prefix}{instance}"
                    if path in spare_names and path in owners:
                        raise MapError(f"spare {path} is on chain {owners[path]}")
                    if path not in owners and path not in spare_names:
                        missing.append(path)
        if missing:
            raise MapError(f"{len(missing)} flip-flops are on no chain, such as {missing[0]}")
        say(f"{len(owners)} flip-flops on {len(rows)} chains, each once")
        say(f"{len(spares)} spare flip-flops on no chain: {len(spares) - LANES * len(lane_spares)} in the top and "
            f"{len(lane_spares)} in each lane")
        for row in rows:
            row["level"] = "top" if row["lane"] == "-" else "lane"
            row["cluster"] = "-"
        for row, _ in lane_rows.values():
            row["level"], row["cluster"] = "lane", "-"

        # Write the maps
        title = ("Generated by scripts/handoff/scan_map.py (make scan-map-doc) from the routed netlists of spf_top and spf_lane; "
                 "the rows of chain 'spare' are spare flip-flops, which are on no chain; do not edit")
        write_map(args.out, COLUMNS, rows + spares, title)
        write_map(args.lane_out, LANE_COLUMNS, [lane_rows[chain][0] for chain in range(LANE_CHAINS)] + lane_spares,
                  "Generated by scripts/handoff/scan_map.py from the routed netlist of spf_lane; "
                  "the rows of chain 'spare' are spare flip-flops, which are on no chain; do not edit")
        say(f"wrote {args.out} and {args.lane_out}")
    except (MapError, OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL {error}")
        return 1
    say(f"pass, {len(rows)} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
