#!/usr/bin/env python3
"""Scan capture check of the routed netlists against the synthesized ones"""

import argparse
import os
import random
import re
import sys
import time

LANES = 4
TOP_CHAINS = 12
LANE_CHAINS = 16
CHAINS = TOP_CHAINS + LANES * LANE_CHAINS
MACRO_BITS = 256
SHOWN = 20
JUSTIFY_LIMIT = 2000

# Inputs fixed by the bench at the capture edge
CAPTURE_HELD = {"test_mode": 1, "scan_en": 0, "scan_in": 0}
# Keep reset released unless a goal needs it, so that most captures run the functional paths
INPUT_PREFERRED = {"rst_n": 1}
# Clock gates that may stay never opened or never closed, with the reason
WAIVED_GATES = {}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:=;]")
MODEL_BLOCK = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
MODEL_TOKEN = re.compile(r"\w+|[\[\];]")
MODEL_TYPES = {"logic", "reg", "wire", "signed", "unsigned"}
PRIMITIVE = re.compile(r"\b(and|or|not|buf)\s*\(([^)]*)\)\s*;")

START = time.monotonic()


def say(message):
    print(f"scan_capture: [{time.monotonic() - START:5.1f} s] {message}", flush=True)


class Netlist:
    """One flat module with every connection expanded to single-bit net names"""

    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.aliases = {}
        self.instances = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        self._parse(TOKEN.findall(text))

    def _parse(self, tokens):
        position = 0
        while position < len(tokens):
            stop = position
            while stop < len(tokens) and tokens[stop] not in (";", "endmodule"):
                stop += 1
            statement = tokens[position:stop]
            if stop < len(tokens) and tokens[stop] == "endmodule" and self.name:
                break
            position = stop + 1
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                self.name = statement[1]
            elif head in ("input", "output", "inout", "wire"):
                self._declare(statement)
            elif head == "assign":
                equals = statement.index("=")
                for target, source in zip(self._bits(statement[1:equals]), self._bits(statement[equals + 1:])):
                    self.aliases[target] = source
            else:
                self._instance(statement)

    def _declare(self, statement):
        names = statement[1:]
        bounds = None
        if names and names[0] == "[":
            bounds = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name != ",":
                self.ranges[name.lstrip("\\")] = bounds
                if statement[0] != "wire":
                    self.ports[name.lstrip("\\")] = statement[0]

    def _bits(self, tokens):
        # Expand a connection into single-bit names, most significant first
        if not tokens:
            return []
        if tokens[0] == "{":
            bits = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    bits.extend(self._bits(part))
                    part = []
                    continue
                depth += token in ("{", "[")
                depth -= token in ("}", "]")
                part.append(token)
            return bits + self._bits(part)
        if "'" in tokens[0]:
            return constant_bits(tokens[0])
        name = tokens[0].lstrip("\\")
        if len(tokens) >= 4 and tokens[1] == "[":
            if tokens[3] == ":":
                return bus_bits(name, int(tokens[2]), int(tokens[4]))
            return [f"{name}[{tokens[2]}]"]
        bounds = self.ranges.get(name)
        return bus_bits(name, *bounds) if bounds else [name]

    def _instance(self, statement):
        pins = {}
        position = 3
        while position < len(statement):
            if statement[position] != ".":
                position += 1
                continue
            start = position + 3
            stop = start
            depth = 0
            while statement[stop] != ")" or depth:
                depth += statement[stop] == "("
                depth -= statement[stop] == ")"
                stop += 1
            pins[statement[position + 1]] = self._bits(statement[start:stop])
            position = stop + 1
        self.instances[statement[1].lstrip("\\")] = (statement[0], pins)

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def of_kind(self, test):
        return sorted(name for name, (cell, _) in self.instances.items() if test(cell))


def bus_bits(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "d":
        text = format(int(digits), "b")
    else:
        size = 1 if base == "b" else 4
        text = "".join(digit.lower() * size if digit in "xXzZ" else format(int(digit, 16), f"0{size}b")
                       for digit in digits)
    return [f"1'b{bit}" for bit in text.rjust(int(width), "0")[-int(width):]]


def read_outputs(paths):
    # Read the output pins of every cell and macro model, in either port style
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.DOTALL)
        for module in MODEL_BLOCK.finditer(text):
            names = set()
            direction = None
            depth = 0
            for token in MODEL_TOKEN.findall(module.group(2)):
                if token in ("[", "]"):
                    depth += 1 if token == "[" else -1
                elif depth:
                    continue
                elif token in ("input", "output", "inout"):
                    direction = token
                elif token == ";":
                    direction = None
                elif direction == "output" and token not in MODEL_TYPES and token[0].isalpha():
                    names.add(token)
            outputs[module.group(1)] = names
    return outputs


def is_buffer(cell):
    return re.match(r"(BUF|HB\d|CKBUF)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", cell) is not None


def is_flop(cell):
    return re.match(r"(SDF|DFF)", cell) is not None


def is_gate(cell):
    return cell.startswith("ICG")


def is_macro(cell):
    return cell.startswith("fakeram")


class Tracer:
    """Walks nets back through buffers and inverters to their source"""

    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.driver = {}
        self.test_gates = set()
        for name, (cell, pins) in netlist.instances.items():
            for pin in outputs.get(cell, ()):
                bits = pins.get(pin, [])
                for index, bit in enumerate(bits):
                    self.driver[bit] = (name, pin, len(bits) - 1 - index)

    def source(self, net, through_test_gate=False):
        inversions = 0
        while True:
            net = self.netlist.resolve(net)
            driver = self.driver.get(net)
            if driver is None:
                return net, None, inversions
            cell, pins = self.netlist.instances[driver[0]]
            if is_buffer(cell):
                net = pins["A"][0]
            elif is_inverter(cell):
                net = pins["A"][0]
                inversions += 1
            elif through_test_gate and cell.startswith("AND2") and self.from_port(pins["A"][0], "test_mode"):
                net = pins["B"][0]
                self.test_gates.add(driver[0])
            else:
                return net, driver, inversions

    def from_port(self, net, port):
        net, driver, inversions = self.source(net)
        return driver is None and net == port and inversions % 2 == 0

    def chain(self, out_port, in_port, lane_steps=None):
        # List the chain from scan_in on as flop names and inversion counts
        # Each chain end passes through an AND gate with test_mode, which the bench holds at 1.
        steps = []
        net = out_port
        while True:
            net, driver, inversions = self.source(net, through_test_gate=True)
            steps.append(inversions)
            if driver is None:
                if net != in_port:
                    raise ValueError(f"{self.netlist.name}: the chain to {out_port} starts at {net}, not {in_port}")
                return list(reversed(steps))
            name, pin, bit = driver
            cell, pins = self.netlist.instances[name]
            if is_flop(cell) and pin == "QN":
                steps.append(name)
                net = pins["SI"][0]
            elif lane_steps is not None and cell == "spf_lane" and pin == "scan_out":
                steps.extend(step if isinstance(step, int) else f"{name}/{step}" for step in reversed(lane_steps[bit]))
                net = pins["scan_in"][len(pins["scan_in"]) - 1 - bit]
            else:
                raise ValueError(f"{self.netlist.name}: {cell} {name} pin {pin} sits in the chain to {out_port}")

    def clock_gate(self, net):
        # Name the clock gate that drives a clock pin, or nothing for the clock port
        net, driver, inversions = self.source(net)
        if inversions % 2 == 0 and driver is None and net == "clk":
            return ""
        if inversions % 2 == 0 and driver is not None and is_gate(self.netlist.instances[driver[0]][0]):
            return driver[0]
        raise ValueError(f"{self.netlist.name}: a clock pin is driven from {net}")


# Registers of the synthesized netlist that stand on spare flip-flops of the routed one
UNSCANNED = set()


def is_spare(name):
    return name.split("/")[-1].startswith("spare_") or name in UNSCANNED


def read_functions(paths):
    # Read the gate primitives of every combinational cell model
    functions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.DOTALL)
        for module in MODEL_BLOCK.finditer(text):
            body = module.group(2).split("specify")[0]
            if re.search(r"\b(altos_\w+|always|assign)\b", body):
                continue
            drivers = {}
            for op, arguments in PRIMITIVE.findall(body):
                names = [name.strip() for name in arguments.split(",")]
                if op in ("and", "or"):
                    drivers[names[0]] = (op, names[1:])
                else:
                    for name in names[:-1]:
                        drivers[name] = (op, names[-1:])
            if drivers:
                functions[module.group(1)] = drivers
    return functions


class Logic:
    """Gate view of the routed design in the capture cycle, built on demand from the nets asked for"""

    VARIABLE, ZERO, ONE, UNKNOWN, AND, OR, NOT = range(7)

    def __init__(self, top, lane, tracers, functions, held, preferred):
        self.netlists = {"": top, "lane": lane}
        self.tracers = tracers
        self.functions = functions
        self.held = held
        self.preferred = preferred
        self.kind = []
        self.fanin = []
        self.level = []
        self.steerable = []
        self.label = []
        self.memo = {}
        self.variables = {}
        self.zero = self._add(self.ZERO, (), 0, False, "0")
        self.one = self._add(self.ONE, (), 0, False, "1")

    def _add(self, kind, fanin, level, steerable, label=None):
        self.kind.append(kind)
        self.fanin.append(fanin)
        self.level.append(level)
        self.steerable.append(steerable)
        self.label.append(label)
        return len(self.kind) - 1

    def variable(self, key, label):
        if key not in self.variables:
            # Give a preferred input a high level so that backtrace takes it last.
            level = 1000 if key in self.preferred else 0
            self.variables[key] = self._add(self.VARIABLE, (), level, True, label)
        return self.variables[key]

    def unknown(self, label):
        return self._add(self.UNKNOWN, (), 0, False, label)

    def constant(self, value):
        return self.one if value else self.zero

    def gate(self, op, inputs):
        # Fold constants and single inputs as the gate is made
        if op == "buf":
            return inputs[0]
        if op == "not":
            node = inputs[0]
            if self.kind[node] in (self.ZERO, self.ONE):
                return self.constant(self.kind[node] == self.ZERO)
            if self.kind[node] == self.NOT:
                return self.fanin[node][0]
            return self._add(self.NOT, (node,), self.level[node] + 1, self.steerable[node])
        deciding = self.zero if op == "and" else self.one
        passing = self.one if op == "and" else self.zero
        kept = []
        for node in inputs:
            if node == deciding:
                return deciding
            if node != passing and node not in kept:
                kept.append(node)
        if not kept:
            return passing
        if len(kept) == 1:
            return kept[0]
        return self._add(self.AND if op == "and" else self.OR, tuple(kept), 1 + max(self.level[node] for node in kept),
                         any(self.steerable[node] for node in kept))

    def net(self, scope, name):
        netlist = self.netlists["lane" if scope else ""]
        name = netlist.resolve(name)
        if name.startswith("1'b"):
            return self.constant(1) if name == "1'b1" else self.zero if name == "1'b0" else self.unknown(name)
        key = scope + name
        if key not in self.memo:
            self.memo[key] = self._driver(scope, netlist, name)
        return self.memo[key]

    def _driver(self, scope, netlist, name):
        driver = self.tracers["lane" if scope else ""].driver.get(name)
        base = name.split("[")[0]
        if driver is None and scope:
            if netlist.ports.get(base) != "input":
                return self.unknown(f"{scope}{name} has no driver")
            pins = self.netlists[""].instances[scope[:-1]][1][base]
            return self.net("", pins[port_bits(netlist, base).index(name)])
        if driver is None:
            if name in self.held:
                return self.constant(self.held[name])
            if netlist.ports.get(base) == "input" and base != "clk":
                return self.variable(("input", name), name)
            return self.unknown(f"{name} has no driver" if base != "clk" else "clk")
        instance, pin, bit = driver
        cell, pins = netlist.instances[instance]
        path = scope + instance
        if is_flop(cell):
            return self.unknown(f"spare flop {path}") if is_spare(instance) else self.variable(("flop", path), path)
        if is_macro(cell):
            return self.variable(("macro", path, bit), f"{path}.{pin}[{bit}]")
        if cell == "spf_lane":
            bits = port_bits(self.netlists["lane"], pin)
            return self.net(f"{path}/", bits[len(bits) - 1 - bit])
        if cell in self.functions:
            return self._cell(scope, pins, self.functions[cell], pin, {})
        return self.unknown(f"{cell} {path} pin {pin}")

    def _cell(self, scope, pins, drivers, wire, local):
        if wire not in local:
            if wire in drivers:
                op, inputs = drivers[wire]
                local[wire] = self.gate(op, [self._cell(scope, pins, drivers, name, local) for name in inputs])
            elif wire.startswith("1'b"):
                local[wire] = self.constant(wire == "1'b1")
            else:
                local[wire] = self.net(scope, pins[wire][0]) if pins.get(wire) else self.unknown(f"open pin {wire}")
        return local[wire]

    def cone(self, roots):
        seen = set()
        stack = list(roots)
        while stack:
            node = stack.pop()
            if node not in seen:
                seen.add(node)
                stack.extend(self.fanin[node])
        return sorted(seen)

    def leaves(self, root):
        return [node for node in self.cone([root]) if not self.fanin[node]]

    def evaluate(self, order, fixed, trial):
        # Evaluate a cone in three values, None for unknown
        # Nodes are made after their inputs, so the order of numbers is an order of evaluation.
        values = {}
        kind = self.kind
        fanin = self.fanin
        for node in order:
            step = kind[node]
            if step == self.AND:
                value = 1
                for source in fanin[node]:
                    seen = values[source]
                    if seen == 0:
                        value = 0
                        break
                    if seen is None:
                        value = None
            elif step == self.OR:
                value = 0
                for source in fanin[node]:
                    seen = values[source]
                    if seen == 1:
                        value = 1
                        break
                    if seen is None:
                        value = None
            elif step == self.NOT:
                seen = values[fanin[node][0]]
                value = None if seen is None else 1 - seen
            elif step == self.VARIABLE:
                value = trial[node] if node in trial else fixed.get(node)
            else:
                value = 0 if step == self.ZERO else 1 if step == self.ONE else None
            values[node] = value
        return values

    def backtrace(self, node, want, values):
        # Follow one unknown input down to a variable that moves the node towards want
        while True:
            step = self.kind[node]
            if step == self.VARIABLE:
                return node, want
            if step == self.NOT:
                node = self.fanin[node][0]
                want = 1 - want
                continue
            if step not in (self.AND, self.OR):
                return None
            open_inputs = [source for source in self.fanin[node] if values[source] is None and self.steerable[source]]
            if not open_inputs:
                return None
            if want == (0 if step == self.AND else 1):
                node = min(open_inputs, key=lambda source: self.level[source])
            else:
                node = max(open_inputs, key=lambda source: self.level[source])

    def justify(self, root, want, fixed, limit):
        # Set root to want over the fixed values, by decisions on free variables and backtracking
        order = self.cone([root])
        trial = {}
        decisions = []
        backtracks = 0
        while True:
            values = self.evaluate(order, fixed, trial)
            if values[root] == want:
                return "set", trial
            choice = self.backtrace(root, want, values) if values[root] is None else None
            if choice is not None:
                trial[choice[0]] = choice[1]
                decisions.append([choice[0], choice[1], False])
                continue
            while decisions and decisions[-1][2]:
                del trial[decisions.pop()[0]]
            if not decisions:
                return "impossible", None
            backtracks += 1
            if backtracks > limit:
                return "abandoned", None
            decisions[-1][1] ^= 1
            decisions[-1][2] = True
            trial[decisions[-1][0]] = decisions[-1][1]

    def reason(self, root, want):
        # Say why a root cannot take a value, from the leaves of its cone
        leaves = self.leaves(root)
        free = [node for node in leaves if self.kind[node] == self.VARIABLE]
        unknown = sorted({self.label[node] for node in leaves if self.kind[node] == self.UNKNOWN})
        if self.kind[root] in (self.ZERO, self.ONE):
            return f"the enable is constant {self.label[root]} with test_mode at 1, scan_en at 0 and scan_in at 0"
        text = f"no load of its {len(free)} free flops, memory bits and inputs sets the enable to {want}"
        if unknown:
            text += f", unknown inputs {', '.join(unknown[:4])}"
        return text


def port_bits(netlist, port):
    bounds = netlist.ranges.get(port)
    return bus_bits(port, *bounds) if bounds else [port]


def collapse(steps):
    # Turn steps into (flop, inversions before its SI) and the inversions after the last flop
    flops = []
    pending = 0
    for step in steps:
        if isinstance(step, int):
            pending += step
        else:
            flops.append((step, pending))
            pending = 0
    return flops, pending


def check_map(label, chains, path):
    failures = 0
    mapped = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            if line.strip():
                fields = dict(zip(header, line.rstrip("\n").split("\t")))
                mapped[int(fields["chain"])] = fields
    for number, (flops, after) in chains.items():
        row = mapped.get(number)
        inversions = len(flops) + after + sum(before for _, before in flops)
        traced = (len(flops), flops[0][0], flops[-1][0], inversions)
        listed = row and (int(row["length"]), row["first_flop"], row["last_flop"], int(row["inversions"]))
        if traced != listed:
            print(f"scan_capture: FAIL {label} chain {number} traces as {traced}, the scan map has {listed}")
            failures += 1
    return failures


def escaped(path):
    return ".".join(f"\\{part} " for part in path.split("/"))


def in_lanes(names):
    return [f"u_lane{lane}/{name}" for name in names for lane in range(LANES)]


def capture_folder(out, capture):
    return os.path.join(out, f"capture_{capture:03d}")


def plan_captures(logic, roots, gate_names, slots, sizes, generator, most):
    # Find the loads that open and close every clock gate
    # Each capture first justifies an open enable for every gate not yet seen open, then a closed one for every gate
    # not yet seen closed, on top of what the earlier goals fixed. Free bits left over take random values.
    flops, macro_widths, inputs = sizes
    reachable = {}
    refused = []
    for index, root in enumerate(roots):
        for want in (1, 0):
            status, _ = logic.justify(root, want, {}, JUSTIFY_LIMIT)
            reachable[index, want] = status == "set"
            if status == "impossible":
                refused.append((gate_names[index], want, logic.reason(root, want)))
            elif status == "abandoned":
                refused.append((gate_names[index], want, f"the search gave up after {JUSTIFY_LIMIT} backtracks"))
    say(f"plan: {sum(reachable[index, 1] for index in range(len(roots)))} of {len(roots)} clock gates can be opened "
        f"and {sum(reachable[index, 0] for index in range(len(roots)))} closed from the chains and inputs")

    order = logic.cone(roots)
    seen = {1: set(), 0: set()}
    captures = []
    while len(captures) < most:
        goals = [(index, want) for want in (1, 0) for index in range(len(roots))
                 if index not in seen[want] and reachable[index, want]]
        if not goals:
            break
        fixed = {}
        justified = 0
        for index, want in goals:
            status, trial = logic.justify(roots[index], want, fixed, JUSTIFY_LIMIT)
            if status == "set":
                fixed.update(trial)
                justified += 1

        # Fill the free bits and predict every gate
        load = [generator.getrandbits(1) for _ in range(flops)]
        words = [generator.getrandbits(width) for width in macro_widths]
        levels = [logic.preferred.get(("input", name), generator.getrandbits(1)) for name in inputs]
        values = {}
        for key, node in logic.variables.items():
            kind, slot = slots[key]
            if kind == "flop":
                load[slot] = fixed.get(node, load[slot])
                values[node] = load[slot]
            elif kind == "input":
                levels[slot] = fixed.get(node, levels[slot])
                values[node] = levels[slot]
            else:
                word, bit = slot
                if node in fixed:
                    words[word] = words[word] & ~(1 << bit) | fixed[node] << bit
                values[node] = words[word] >> bit & 1
        states = logic.evaluate(order, values, {})
        predicted = [states[root] for root in roots]
        fresh = sum(1 for index, state in enumerate(predicted) if state in (0, 1) and index not in seen[state])
        if fresh == 0:
            break
        for index, state in enumerate(predicted):
            if state in (0, 1):
                seen[state].add(index)
        captures.append((load, words, levels, predicted))
        say(f"plan: capture {len(captures) - 1}, {justified} of {len(goals)} goals set by {len(fixed)} bits, "
            f"{predicted.count(1)} gates open, {fresh} gate states new")
    return captures, refused


def prepare(args):
    # Take the registers that stand on spare flip-flops as unscanned
    # Such a flip-flop is on no chain, so its value at a capture is unknown in both netlists, and the flops that
    # it reaches there compare as unknown.
    used_spares = []
    if args.unscanned:
        with open(args.unscanned) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("spare_"):
                    UNSCANNED.add(fields[1])
                    used_spares.append(fields[0])
        if not UNSCANNED:
            print(f"scan_capture: FAIL {args.unscanned} lists no register")
            return 1
        say(f"{len(UNSCANNED)} registers stand on spare flip-flops and are on no chain: {' '.join(sorted(UNSCANNED))}")
    os.makedirs(args.out, exist_ok=True)
    outputs = read_outputs(args.models)
    functions = read_functions(args.models)
    failures = 0

    # Read the four netlists
    netlists = {}
    for label, path in (("routed top", args.top_routed), ("routed lane", args.lane_routed),
                        ("synthesized top", args.top_synth), ("synthesized lane", args.lane_synth)):
        say(f"reading the {label}, {path}")
        netlists[label] = Netlist(path)
    lane_ports = netlists["routed lane"].ports
    outputs["spf_lane"] = {name for name, kind in lane_ports.items() if kind == "output"}
    tracers = {label: Tracer(netlist, outputs) for label, netlist in netlists.items()}

    # Count the spare cells
    # Spare cells are added to the routed netlists only. Their flops sit on no chain and are never clocked.
    spares = {}
    for label, netlist in netlists.items():
        names = [name for name in netlist.instances if is_spare(name)]
        copies = LANES if label.endswith("lane") else 1
        spares[label] = (copies * len(names), copies * sum(is_flop(netlist.instances[name][0]) for name in names))
    spare_flops = sum(flops for _, flops in spares.values())
    say("spare cells: " + ", ".join(f"{label} {cells} ({flops} flops)" for label, (cells, flops) in spares.items()))
    say(f"{spare_flops} spare flops left out")

    # Trace the lane chains, then the top's through the four lanes
    lane_steps = {}
    for chain in range(LANE_CHAINS):
        lane_steps[chain] = tracers["routed lane"].chain(f"scan_out[{chain}]", f"scan_in[{chain}]")
    failures += check_map("lane", {chain: collapse(steps) for chain, steps in lane_steps.items()}, args.lane_map)
    chains = {}
    for chain in range(CHAINS):
        chains[chain] = collapse(tracers["routed top"].chain(f"scan_out[{chain}]", f"scan_in[{chain}]", lane_steps))
    failures += check_map("top", {chain: chains[chain] for chain in range(TOP_CHAINS)}, args.top_map)
    lengths = [len(flops) for flops, _ in chains.values()]
    test_gates = len(tracers["routed top"].test_gates) + LANES * len(tracers["routed lane"].test_gates)
    say(f"traced {CHAINS} chains of {min(lengths)} to {max(lengths)} flops, {sum(lengths)} in all, "
        f"through {test_gates} chain-end gates on test_mode")

    # Check that every routed flop but the spares sits on exactly one chain
    def working(netlist, test):
        return [name for name in netlist.of_kind(test) if not is_spare(name)]

    routed_flops = set(working(netlists["routed top"], is_flop)) | set(in_lanes(working(netlists["routed lane"], is_flop)))
    chained = [flop for flops, _ in chains.values() for flop, _ in flops]
    if len(chained) != len(set(chained)) or set(chained) != routed_flops:
        print(f"scan_capture: FAIL {len(routed_flops)} routed flops, {len(set(chained))} of them on chains, "
              f"{len(chained) - len(set(chained))} on two, first off a chain {sorted(routed_flops - set(chained))[:5]}, "
              f"first on a chain but not a working flop {sorted(set(chained) - routed_flops)[:5]}")
        failures += 1

    # Match the flops, clock gates and memories of both levels by name
    for level in ("top", "lane"):
        for kind, test in (("flop", is_flop), ("clock gate", is_gate), ("memory", is_macro)):
            routed = set(working(netlists[f"routed {level}"], test))
            synthesized = set(working(netlists[f"synthesized {level}"], test))
            for name in sorted(routed ^ synthesized)[:SHOWN]:
                where = "routed" if name in routed else "synthesized"
                print(f"scan_capture: FAIL {level} {kind} {name} is only in the {where} netlist")
            failures += routed != synthesized
            say(f"{level} {kind}: {len(routed)} routed, {len(synthesized)} synthesized, "
                f"{len(routed & synthesized)} by the same name")

    # Check that every clock gate and lane takes SE from scan_en
    for label, tracer in tracers.items():
        gates = working(tracer.netlist, is_gate)
        lanes = tracer.netlist.of_kind(lambda cell: cell == "spf_lane")
        wrong = [name for name in gates if not tracer.from_port(tracer.netlist.instances[name][1]["SE"][0], "scan_en")]
        wrong += [name for name in lanes if not tracer.from_port(tracer.netlist.instances[name][1]["scan_en"][0], "scan_en")]
        for name in wrong[:SHOWN]:
            print(f"scan_capture: FAIL {label} {name} does not take scan_en")
        failures += len(wrong) > 0
        say(f"{label}: {len(gates)} clock gates and {len(lanes)} lanes, {len(wrong)} of them not on scan_en")

    # Find the clock gate of every flop, which must be the same in both netlists
    gate_of = None
    for kind in ("synthesized", "routed"):
        found = {}
        for level in ("top", "lane"):
            tracer = tracers[f"{kind} {level}"]
            for flop in working(tracer.netlist, is_flop):
                gate = tracer.clock_gate(tracer.netlist.instances[flop][1]["CLK"][0])
                if level == "top":
                    found[flop] = gate
                else:
                    for lane in range(LANES):
                        found[f"u_lane{lane}/{flop}"] = gate and f"u_lane{lane}/{gate}"
        if gate_of is not None and found != gate_of:
            differ = sorted(flop for flop in gate_of if gate_of[flop] != found.get(flop))
            print(f"scan_capture: FAIL {len(differ)} flops sit behind another clock gate when routed, first {differ[:3]}")
            failures += 1
        gate_of = gate_of or found
    all_gates = set(working(netlists["routed top"], is_gate)) | set(in_lanes(working(netlists["routed lane"], is_gate)))
    gates = sorted(all_gates)
    idle = sorted(all_gates - set(gate_of.values()))
    for gate in idle[:SHOWN]:
        print(f"scan_capture: FAIL clock gate {gate} drives no flop")
    failures += len(idle) > 0
    say(f"{sum(1 for gate in gate_of.values() if gate)} flops behind {len(gates)} clock gates, the same in both netlists")

    if failures:
        print(f"scan_capture: FAIL {failures} problems in the netlists, nothing simulated")
        return 1

    # Give each flop its polarities on the chain
    # A flop's polarity counts the inversions from scan_in to its QN, and to_out those from its QN to scan_out.
    shifts = max(lengths)
    rows = []
    for chain in range(CHAINS):
        flops, after = chains[chain]
        polarities = []
        polarity = 0
        for flop, before in flops:
            polarity ^= (before + 1) & 1
            polarities.append(polarity)
        total = polarity ^ (after & 1)
        for position, (flop, _) in enumerate(flops):
            rows.append((chain, position, flop, polarities[position] ^ total, polarities[position], gate_of[flop]))

    # Mark the flops that a used spare flip-flop reaches at a capture
    # Their captured value depends on a register that no chain loads, so they are left out of the comparison.
    reached = set()
    if used_spares:
        top = netlists["routed top"]
        loads = {}
        for name, (cell, pins) in top.instances.items():
            for pin, bits in pins.items():
                if pin not in outputs.get(cell, ()):
                    for bit in bits:
                        loads.setdefault(top.resolve(bit), []).append((name, pin))
        for spare in used_spares:
            if spare not in top.instances:
                print(f"scan_capture: FAIL used spare {spare} is not in the routed top")
                return 1
        frontier = [top.resolve(top.instances[spare][1]["QN"][0]) for spare in used_spares]
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            for name, pin in loads.get(net, []):
                cell, pins = top.instances[name]
                if is_flop(cell):
                    if pin == "D" and not is_spare(name):
                        reached.add(name)
                    continue
                if is_macro(cell) or cell == "spf_lane":
                    continue
                for out in outputs.get(cell, ()):
                    for bit in pins.get(out, []):
                        bit = top.resolve(bit)
                        if bit not in seen:
                            seen.add(bit)
                            frontier.append(bit)
        say(f"{len(reached)} flops take a used spare flip-flop's value at a capture and are left out of the comparison")
    with open(os.path.join(args.out, "unscanned_reach.txt"), "w") as handle:
        handle.writelines(f"{name}\n" for name in sorted(reached))

    # List the memories of both levels
    macros = []
    for level in ("top", "lane"):
        netlist = netlists[f"routed {level}"]
        names = working(netlist, is_macro)
        widths = {name: len(netlist.instances[name][1]["rd_out"]) for name in names}
        paths = names if level == "top" else in_lanes(names)
        macros += [(path, widths[path.split("/")[-1]]) for path in paths]

    # List the inputs that each capture sets
    top = netlists["routed top"]
    ports = [name for name, kind in sorted(top.ports.items()) if kind == "input" and name != "clk" and name not in CAPTURE_HELD]
    inputs = [bit for name in ports for bit in port_bits(top, name)]
    held = {bit: value for name, value in CAPTURE_HELD.items() for bit in port_bits(top, name)}

    # Build the enable cone of every clock gate
    # A gate is open at the capture edge when ENA or SE is at 1, so the cone root is their OR. The cones are built
    # depth first, a few calls a cell, so the recursion limit is raised for deep logic.
    sys.setrecursionlimit(100000)
    logic = Logic(top, netlists["routed lane"], {"": tracers["routed top"], "lane": tracers["routed lane"]}, functions,
                  held, {("input", name): value for name, value in INPUT_PREFERRED.items()})
    roots = []
    for gate in gates:
        scope, _, instance = gate.rpartition("/")
        scope = f"{scope}/" if scope else ""
        pins = logic.netlists["lane" if scope else ""].instances[instance][1]
        roots.append(logic.gate("or", [logic.net(scope, pins["ENA"][0]), logic.net(scope, pins["SE"][0])]))
    slots = {}
    row_of = {row[2]: index for index, row in enumerate(rows)}
    macro_of = {path: index for index, (path, _) in enumerate(macros)}
    input_of = {name: index for index, name in enumerate(inputs)}
    for key in logic.variables:
        if key[0] == "flop":
            slots[key] = ("flop", row_of[key[1]])
        elif key[0] == "macro":
            slots[key] = ("macro", (macro_of[key[1]], key[2]))
        else:
            slots[key] = ("input", input_of[key[1]])
    counts = {kind: sum(1 for key in logic.variables if key[0] == kind) for kind in ("flop", "macro", "input")}
    say(f"enable cones: {len(logic.cone(roots))} nodes over {counts['flop']} flops, {counts['macro']} memory bits "
        f"and {counts['input']} input bits")

    # Plan the captures
    generator = random.Random(args.seed)
    captures, refused = plan_captures(logic, roots, gates, slots, (len(rows), [width for _, width in macros], inputs),
                                      generator, args.max_captures)
    for gate, want, reason in refused:
        print(f"scan_capture: gate {gate} cannot be {'opened' if want else 'closed'}: {reason}")
    predicted_open = {index for _, _, _, states in captures for index, state in enumerate(states) if state == 1}
    predicted_closed = {index for _, _, _, states in captures for index, state in enumerate(states) if state == 0}
    say(f"plan: {len(captures)} captures, {len(predicted_open & predicted_closed)} of {len(gates)} clock gates "
        f"open in one and closed in another")

    # Write the data of every capture
    for capture, (load, words, levels, states) in enumerate(captures):
        folder = capture_folder(args.out, capture)
        os.makedirs(folder, exist_ok=True)
        pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(shifts)]
        for index, (chain, position, _, _, polarity, _) in enumerate(rows):
            pattern[shifts - 1 - position][chain] = load[index] ^ polarity
        with open(os.path.join(folder, "pattern.mem"), "w") as handle:
            for bits in pattern:
                handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
        with open(os.path.join(folder, "load.mem"), "w") as handle:
            handle.writelines(f"{bit}\n" for bit in load)
        with open(os.path.join(folder, "macros.mem"), "w") as handle:
            handle.writelines(f"{word:0{MACRO_BITS // 4}x}\n" for word in words)
        with open(os.path.join(folder, "inputs.mem"), "w") as handle:
            handle.write("".join(str(bit) for bit in levels) + "\n")
        with open(os.path.join(folder, "plan_gates.txt"), "w") as handle:
            handle.write("".join("x" if state is None else str(state) for state in states) + "\n")

    # Write the flop and gate lists and the figures that compare reads
    with open(os.path.join(args.out, "flops.tsv"), "w") as handle:
        handle.write("index\tchain\tposition\tflop\tto_out\tgate\n")
        for index, (chain, position, flop, to_out, _, gate) in enumerate(rows):
            handle.write(f"{index}\t{chain}\t{position}\t{flop}\t{to_out}\t{gate}\n")
    with open(os.path.join(args.out, "gates.tsv"), "w") as handle:
        handle.write("index\tgate\n")
        handle.writelines(f"{index}\t{gate}\n" for index, gate in enumerate(gates))
    with open(os.path.join(args.out, "plan.tsv"), "w") as handle:
        handle.write(f"captures\t{len(captures)}\nspare_flops\t{spare_flops}\n")
        for gate, want, reason in refused:
            handle.write(f"refused\t{gate}\t{want}\t{reason}\n")

    # Write the sizes and hierarchical names for the bench
    # The deposit names internal nets of the kit's flop and clock gate models and is read by the expectation run only.
    with open(os.path.join(args.out, "capture_sizes.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_capture.py\n\n")
        for name, value in (("FLOPS", len(rows)), ("MACROS", len(macros)), ("GATES", len(gates)), ("SHIFTS", shifts),
                            ("CAPTURES", len(captures)), ("INPUTS", len(inputs))):
            handle.write(f"localparam int {name} = {value};\n")
    with open(os.path.join(args.out, "capture_paths.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_capture.py\n\ntask automatic read_flops();\n")
        handle.writelines(f"  state[{index}] = dut.{escaped(row[2])}.QN;\n" for index, row in enumerate(rows))
        handle.write("endtask\n\ntask automatic read_gates();\n")
        handle.writelines(f"  gate_open[{index}] = dut.{escaped(gate)}.int_fwire_IQ;\n" for index, gate in enumerate(gates))
        handle.write("endtask\n\ntask automatic force_macros();\n")
        handle.writelines(f"  force dut.{escaped(macro)}.rd_out = macro_word[{index}][{width - 1}:0];\n"
                          for index, (macro, width) in enumerate(macros))
        handle.write("endtask\n\ntask automatic release_macros();\n")
        handle.writelines(f"  release dut.{escaped(macro)}.rd_out;\n" for macro, _ in macros)
        handle.write("endtask\n\ntask automatic read_macros();\n")
        handle.writelines(f"  macro_seen[{index}] = {MACRO_BITS}'(dut.{escaped(macro)}.rd_out);\n"
                          for index, (macro, _) in enumerate(macros))
        handle.write("endtask\n\ntask automatic apply_inputs();\n")
        handle.write(f"  {{{', '.join(ports)}}} = input_word[0];\n")
        handle.write("endtask\n")
    with open(os.path.join(args.out, "capture_deposit.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_capture.py\n\ntask automatic force_flops();\n")
        handle.writelines(f"  force dut.{escaped(row[2])}.int_fwire_d = deposit[{index}];\n" for index, row in enumerate(rows))
        handle.write("endtask\n\ntask automatic release_flops();\n")
        handle.writelines(f"  release dut.{escaped(row[2])}.int_fwire_d;\n" for row in rows)
        handle.write("endtask\n\ntask automatic open_gates();\n")
        handle.writelines(f"  force dut.{escaped(gate)}.int_fwire_test = 1'b1;\n" for gate in gates)
        handle.write("endtask\n\ntask automatic release_gates();\n")
        handle.writelines(f"  release dut.{escaped(gate)}.int_fwire_test;\n" for gate in gates)
        handle.write("endtask\n")
    say(f"wrote {len(captures)} captures of {len(rows)} flops, {len(gates)} clock gates, {len(macros)} macros, "
        f"{len(inputs)} input bits and {shifts} shifts into {args.out}")

    if not captures:
        print("scan_capture: FAIL no capture planned, nothing simulated")
        return 1
    return 0


def read_bits(folder, name, count):
    with open(os.path.join(folder, name)) as handle:
        text = "".join(handle.read().split())
    if len(text) != count:
        raise ValueError(f"{os.path.join(folder, name)} holds {len(text)} values, {count} wanted")
    return text


def read_edges(path, label):
    # List the capture numbers that a log shows an edge for, and whether it ran to the end
    edges = []
    done = False
    with open(path) as handle:
        for line in handle:
            found = re.match(r"spf_capture_tb: capture (\d+) edge at \d+", line)
            if found:
                edges.append(int(found.group(1)))
            done = done or line.startswith("spf_capture_tb: done")
    if not done:
        print(f"scan_capture: FAIL the {label} run stopped early, see {path}")
    return edges, done


def compare(args):
    with open(os.path.join(args.out, "flops.tsv")) as handle:
        handle.readline()
        rows = []
        for line in handle:
            _, chain, position, flop, to_out, gate = line.rstrip("\n").split("\t")
            rows.append((int(chain), int(position), flop, int(to_out), gate))
    with open(os.path.join(args.out, "gates.tsv")) as handle:
        handle.readline()
        gates = [line.rstrip("\n").split("\t")[1] for line in handle if line.strip()]
    plan = {}
    refused = []
    with open(os.path.join(args.out, "plan.tsv")) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "refused":
                refused.append(fields[1:])
            elif len(fields) == 2 and fields[1].isdigit():
                plan[fields[0]] = int(fields[1])
            else:
                raise ValueError(f"plan.tsv has an unknown line: {line.strip()}")
    if set(plan) != {"captures", "spare_flops"}:
        raise ValueError(f"plan.tsv gives {sorted(plan)}, not the captures and spare flops")
    captures = plan["captures"]
    with open(os.path.join(args.out, "unscanned_reach.txt")) as handle:
        unscanned_reach = {line.strip() for line in handle if line.strip()}
    count = len(rows)
    failures = 0

    # Check that every run reached its end and showed each capture edge once
    edges = {"routed": [], "expectation": []}
    logs = [("routed", os.path.join(args.out, f"routed_{part}.log")) for part in range(args.parts)]
    logs += [("expectation", os.path.join(args.out, f"expect_{part}.log")) for part in range(args.expect_parts)]
    for label, path in logs:
        found, done = read_edges(path, label)
        edges[label] += found
        failures += not done
    for label, found in edges.items():
        if sorted(found) != list(range(captures)):
            print(f"scan_capture: FAIL the {label} logs show {len(found)} capture edges, {len(set(found))} different, "
                  f"{captures} planned")
            failures += 1

    # Work out where each flop leaves its chain
    # Before unload edge u, scan_out shows the flop u places from the chain end, through the chain's inversions after it.
    lengths = {}
    for chain, position, *_ in rows:
        lengths[chain] = max(lengths.get(chain, 0), position + 1)

    opened = set()
    closed = set()
    changed = set()
    clocked = set()
    unplanned = 0
    compared = []
    total_mismatches = 0
    total_unknown = 0
    for capture in range(captures):
        folder = capture_folder(args.out, capture)
        try:
            with open(os.path.join(folder, "unload.txt")) as handle:
                unload = [line.strip() for line in handle if line.strip()]
            if len(unload) != max(lengths.values()):
                raise ValueError(f"{folder}/unload.txt holds {len(unload)} lines, {max(lengths.values())} wanted")
            planned_load = read_bits(folder, "load.mem", count)
            planned_gates = read_bits(folder, "plan_gates.txt", len(gates))
            routed_loaded = read_bits(folder, "routed_loaded.txt", count)
            routed_direct = read_bits(folder, "routed_captured.txt", count)
            routed_gates = read_bits(folder, "routed_gates.txt", len(gates))
            expect_loaded = read_bits(folder, "expect_loaded.txt", count)
            expected = read_bits(folder, "expect_captured.txt", count)
            expect_gates = read_bits(folder, "expect_gates.txt", len(gates))
        except (OSError, ValueError) as error:
            print(f"scan_capture: FAIL capture {capture}: {error}")
            failures += 1
            continue
        problems = 0

        # Decode the unload
        unloaded = []
        for chain, position, flop, to_out, gate in rows:
            seen = unload[lengths[chain] - 1 - position][CHAINS - 1 - chain]
            unloaded.append(str(int(seen) ^ to_out) if seen in "01" else seen)
        unloaded = "".join(unloaded)

        # Check the load of both runs and the unload
        for label, state, reference, name in (("routed", routed_loaded, planned_load, "the planned load"),
                                              ("synthesized", expect_loaded, routed_loaded, "the routed state"),
                                              ("unloaded", unloaded, routed_direct, "the routed flops read directly")):
            wrong = [index for index in range(count) if state[index] != reference[index]]
            for index in wrong[:5]:
                print(f"scan_capture: FAIL capture {capture} {label} value of {rows[index][2]}: {state[index]}, "
                      f"not {reference[index]} as {name}")
            problems += len(wrong) > 0

        # Check the clock gates at the capture edge
        differ = [index for index in range(len(gates)) if expect_gates[index] != routed_gates[index]]
        for index in differ[:SHOWN]:
            print(f"scan_capture: FAIL capture {capture} gate {gates[index]} is {routed_gates[index]} when routed and "
                  f"{expect_gates[index]} in the expectation")
        problems += len(differ) > 0
        unplanned += sum(1 for index in range(len(gates)) if planned_gates[index] != routed_gates[index])
        shut = {gates[index] for index, value in enumerate(routed_gates) if value == "0"}
        opened |= {gates[index] for index, value in enumerate(routed_gates) if value == "1"}
        closed |= shut

        # Compare each flop
        # A flop behind a closed gate must keep what the expectation run deposited.
        mismatches = []
        unknown = []
        leaked = []
        held = 0
        for index, (chain, position, flop, to_out, gate) in enumerate(rows):
            got = unloaded[index]
            want = expected[index]
            if flop in unscanned_reach:
                continue
            if got not in "01" or want not in "01":
                unknown.append(index)
                continue
            held += gate in shut
            if gate and gate not in shut:
                clocked.add(index)
            if want != expect_loaded[index]:
                changed.add(index)
            if gate in shut and want != expect_loaded[index]:
                leaked.append(index)
            if got != want:
                mismatches.append(index)
        for index in leaked[:SHOWN]:
            print(f"scan_capture: FAIL capture {capture} {rows[index][2]} changed in the expectation behind the closed "
                  f"gate {rows[index][4]}")
        problems += len(leaked) > 0
        for label, indices in (("MISMATCH", mismatches), ("UNKNOWN", unknown)):
            for index in indices[:SHOWN]:
                chain, position, flop, _, gate = rows[index]
                print(f"scan_capture: {label} capture {capture} chain {chain} position {position} {flop}: routed "
                      f"{unloaded[index]}, expected {expected[index]}, loaded {routed_loaded[index]}, gate {gate or 'none'} "
                      f"{'closed' if gate in shut else 'open' if gate else ''}".rstrip())
            if len(indices) > SHOWN:
                print(f"scan_capture: {len(indices) - SHOWN} more {label} lines of capture {capture} not shown")
        compared.append(count - len(unknown) - len(unscanned_reach))
        total_mismatches += len(mismatches)
        total_unknown += len(unknown)
        failures += problems > 0
        say(f"capture {capture}: {compared[-1]} flops compared, {len(mismatches)} mismatches, {len(unknown)} "
            f"unknown, {len(gates) - len(shut)} gates open, {held} flops held")

    # Report the clock gates never opened or never closed
    covered = opened & closed
    waived = 0
    for label, missing in (("opened", sorted(set(gates) - opened)), ("closed", sorted(set(gates) - closed))):
        print(f"scan_capture: {len(missing)} clock gates never {label}")
        for gate in missing:
            note = WAIVED_GATES.get(gate)
            print(f"scan_capture:   {gate}" + (f" (waived: {note})" if note else ""))
            waived += note is not None
            failures += note is None
    say(f"gates: {len(covered)} of {len(gates)} clock gates opened in at least one capture and closed in at least one, "
        f"{unplanned} gate states of all captures differ from the plan, {len(refused)} goals refused by the plan")
    gated = sum(1 for row in rows if row[4])
    say(f"flops: {len(clocked)} of {gated} gated flops clocked in at least one capture, {len(changed)} of {count} flops "
        f"changed in at least one")

    passed = failures == 0 and total_mismatches == 0 and total_unknown == 0 and len(compared) == captures
    low = min(compared) if compared else 0
    print(f"scan_capture: {'PASS' if passed else 'FAIL'} {captures} captures, {low} flops compared in each, "
          f"{total_mismatches} mismatches, {total_unknown} unknown, {len(covered)} of {len(gates)} clock gates opened "
          f"and closed, {plan['spare_flops']} spare flops left out, {len(unscanned_reach)} flops left out that a "
          f"used spare flip-flop reaches")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains, plan the captures and write the bench data")
    setup.add_argument("--top-routed", required=True)
    setup.add_argument("--lane-routed", required=True)
    setup.add_argument("--top-synth", required=True)
    setup.add_argument("--lane-synth", required=True)
    setup.add_argument("--top-map", required=True)
    setup.add_argument("--lane-map", required=True)
    setup.add_argument("--models", nargs="+", required=True, help="cell and macro models, read for their pins and functions")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--max-captures", type=int, default=128)
    setup.add_argument("--unscanned", help="table of used spare flip-flops and the registers that they stand for")
    setup.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare the unloads with the expectation")
    check.add_argument("--out", required=True)
    check.add_argument("--parts", type=int, default=1, help="routed runs, logged in routed_<part>.log")
    check.add_argument("--expect-parts", type=int, default=1, help="expectation runs, logged in expect_<part>.log")
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else compare(args)
    except (OSError, ValueError) as error:
        print(f"scan_capture: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
