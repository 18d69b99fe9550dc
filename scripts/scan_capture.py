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

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:=;]")
MODEL_BLOCK = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
MODEL_TOKEN = re.compile(r"\w+|[\[\];]")
MODEL_TYPES = {"logic", "reg", "wire", "signed", "unsigned"}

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


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    outputs = read_outputs(args.models)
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

    # Check that every routed flop sits on exactly one chain
    routed_flops = set(netlists["routed top"].of_kind(is_flop)) | set(in_lanes(netlists["routed lane"].of_kind(is_flop)))
    chained = [flop for flops, _ in chains.values() for flop, _ in flops]
    if len(chained) != len(set(chained)) or set(chained) != routed_flops:
        print(f"scan_capture: FAIL {len(routed_flops)} routed flops, {len(set(chained))} of them on chains, "
              f"{len(chained) - len(set(chained))} on two, first off a chain {sorted(routed_flops - set(chained))[:5]}")
        failures += 1

    # Match the register names of both levels
    for level in ("top", "lane"):
        routed = set(netlists[f"routed {level}"].of_kind(is_flop))
        synthesized = set(netlists[f"synthesized {level}"].of_kind(is_flop))
        for name in sorted(routed ^ synthesized)[:SHOWN]:
            where = "routed" if name in routed else "synthesized"
            print(f"scan_capture: FAIL {level} flop {name} is only in the {where} netlist")
        failures += routed != synthesized
        say(f"{level}: {len(routed)} routed flops, {len(synthesized)} synthesized, {len(routed & synthesized)} by the same name")

    # Check that every clock gate and lane takes SE from scan_en
    for label, tracer in tracers.items():
        gates = tracer.netlist.of_kind(is_gate)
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
            for flop in tracer.netlist.of_kind(is_flop):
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
    gates = sorted({gate for gate in gate_of.values() if gate})
    say(f"{sum(1 for gate in gate_of.values() if gate)} flops behind {len(gates)} clock gates, the same in both netlists")

    # Work out what each flop holds after the load
    # A flop's polarity counts the inversions from scan_in to its QN, and to_out those from its QN to scan_out.
    shifts = max(lengths)
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(shifts)]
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
            loaded = pattern[shifts - 1 - position][chain] ^ polarities[position]
            rows.append((chain, position, flop, polarities[position] ^ total, loaded, gate_of[flop]))

    # Draw the read word of every macro
    macros = []
    for level in ("top", "lane"):
        netlist = netlists[f"routed {level}"]
        names = netlist.of_kind(is_macro)
        if set(names) != set(netlists[f"synthesized {level}"].of_kind(is_macro)):
            print(f"scan_capture: FAIL the {level} macros differ between the netlists")
            failures += 1
        widths = {name: len(netlist.instances[name][1]["rd_out"]) for name in names}
        paths = names if level == "top" else in_lanes(names)
        macros += [(path, widths[path.split("/")[-1]]) for path in paths]
    words = [generator.getrandbits(width) for _, width in macros]

    # Write the data of both runs
    with open(os.path.join(args.out, "pattern.mem"), "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(os.path.join(args.out, "load.mem"), "w") as handle:
        handle.writelines(f"{row[4]}\n" for row in rows)
    with open(os.path.join(args.out, "macros.mem"), "w") as handle:
        handle.writelines(f"{word:0{MACRO_BITS // 4}x}\n" for word in words)
    with open(os.path.join(args.out, "flops.tsv"), "w") as handle:
        handle.write("index\tchain\tposition\tflop\tto_out\tloaded\tgate\n")
        for index, row in enumerate(rows):
            handle.write("\t".join(str(field) for field in (index,) + row) + "\n")
    with open(os.path.join(args.out, "gates.tsv"), "w") as handle:
        handle.write("index\tgate\n")
        handle.writelines(f"{index}\t{gate}\n" for index, gate in enumerate(gates))

    # Write the sizes and hierarchical names for the bench
    # The deposit names internal nets of the kit's flop and clock gate models and is read by the expectation run only.
    with open(os.path.join(args.out, "capture_sizes.svh"), "w") as handle:
        handle.write("// Generated by scripts/scan_capture.py\n\n")
        for name, value in (("FLOPS", len(rows)), ("MACROS", len(macros)), ("GATES", len(gates)), ("SHIFTS", shifts)):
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
    say(f"wrote {len(rows)} flops, {len(gates)} clock gates, {len(macros)} macros and {shifts} shifts into {args.out}")

    if failures:
        print(f"scan_capture: FAIL {failures} problems in the netlists, nothing simulated")
        return 1
    return 0


def read_bits(folder, name, count):
    with open(os.path.join(folder, name)) as handle:
        text = "".join(handle.read().split())
    if len(text) != count:
        raise ValueError(f"{name} holds {len(text)} values, {count} wanted")
    return text


def compare(args):
    with open(os.path.join(args.out, "flops.tsv")) as handle:
        handle.readline()
        rows = []
        for line in handle:
            _, chain, position, flop, to_out, loaded, gate = line.rstrip("\n").split("\t")
            rows.append((int(chain), int(position), flop, int(to_out), loaded, gate))
    with open(os.path.join(args.out, "gates.tsv")) as handle:
        handle.readline()
        gates = [line.rstrip("\n").split("\t")[1] for line in handle if line.strip()]
    count = len(rows)
    failures = 0
    try:
        with open(os.path.join(args.out, "unload.txt")) as handle:
            unload = [line.strip() for line in handle if line.strip()]
        routed_loaded = read_bits(args.out, "routed_loaded.txt", count)
        routed_direct = read_bits(args.out, "routed_captured.txt", count)
        routed_gates = read_bits(args.out, "routed_gates.txt", len(gates))
        expect_loaded = read_bits(args.out, "expect_loaded.txt", count)
        expected = read_bits(args.out, "expect_captured.txt", count)
        expect_gates = read_bits(args.out, "expect_gates.txt", len(gates))
    except (OSError, ValueError) as error:
        print(f"scan_capture: FAIL {error}")
        return 1

    # Decode the unload
    # Before unload edge u, scan_out shows the flop u places from the chain end, through the chain's inversions after it.
    lengths = {}
    for chain, position, *_ in rows:
        lengths[chain] = max(lengths.get(chain, 0), position + 1)
    unloaded = []
    for chain, position, flop, to_out, loaded, gate in rows:
        seen = unload[lengths[chain] - 1 - position][CHAINS - 1 - chain]
        unloaded.append(str(int(seen) ^ to_out) if seen in "01" else seen)
    unloaded = "".join(unloaded)

    # Check the load of both runs and the unload
    pattern = "".join(row[4] for row in rows)
    for label, state, reference, name in (("routed", routed_loaded, pattern, "the traced pattern"),
                                          ("synthesized", expect_loaded, routed_loaded, "the routed state")):
        wrong = [index for index in range(count) if state[index] != reference[index]]
        say(f"load: {count - len(wrong)} of {count} {label} flops hold {name}")
        for index in wrong[:5]:
            print(f"scan_capture: FAIL {label} load at {rows[index][2]}: {state[index]}, not {reference[index]}")
        failures += len(wrong) > 0
    wrong = [index for index in range(count) if unloaded[index] != routed_direct[index]]
    say(f"unload: {count - len(wrong)} of {count} unloaded values agree with the routed flops read directly")
    failures += len(wrong) > 0

    # Count the clock gates closed at the capture edge
    closed = {gates[index] for index, value in enumerate(expect_gates) if value == "0"}
    differ = [gates[index] for index in range(len(gates)) if expect_gates[index] != routed_gates[index]]
    say(f"gates: {len(closed)} of {len(gates)} clock gates closed at the capture edge, {len(differ)} differ between the runs")
    for gate in differ[:SHOWN]:
        print(f"scan_capture: FAIL gate {gate} is {'open' if gate not in closed else 'closed'} only in the expectation")
    failures += len(differ) > 0

    # Compare each flop
    # A flop behind a closed gate must keep what the expectation run deposited.
    mismatches = []
    unknown = []
    leaked = []
    held = 0
    changed = 0
    for index, (chain, position, flop, to_out, loaded, gate) in enumerate(rows):
        got = unloaded[index]
        want = expected[index]
        if got not in "01" or want not in "01":
            unknown.append(index)
            continue
        held += gate in closed
        changed += want != expect_loaded[index]
        if gate in closed and want != expect_loaded[index]:
            leaked.append(index)
        if got != want:
            mismatches.append(index)
    for index in leaked[:SHOWN]:
        print(f"scan_capture: FAIL {rows[index][2]} changed in the expectation behind the closed gate {rows[index][5]}")
    failures += len(leaked) > 0
    for label, indices in (("MISMATCH", mismatches), ("UNKNOWN", unknown)):
        for index in indices[:SHOWN]:
            chain, position, flop, _, loaded, gate = rows[index]
            print(f"scan_capture: {label} chain {chain} position {position} {flop}: routed {unloaded[index]}, "
                  f"expected {expected[index]}, loaded {loaded}, gate {gate or 'none'}")
        if len(indices) > SHOWN:
            print(f"scan_capture: {len(indices) - SHOWN} more {label} lines not shown")

    say(f"capture: {changed} flops change at the edge, {held} are held by closed clock gates, "
        f"{len(unknown)} unknown")
    compared = count - len(unknown)
    passed = not (mismatches or unknown or failures)
    print(f"scan_capture: {'PASS' if passed else 'FAIL'} {compared} flops compared, {len(mismatches)} mismatches, "
          f"{len(unknown)} unknown, {held} held by closed clock gates")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the bench data")
    setup.add_argument("--top-routed", required=True)
    setup.add_argument("--lane-routed", required=True)
    setup.add_argument("--top-synth", required=True)
    setup.add_argument("--lane-synth", required=True)
    setup.add_argument("--top-map", required=True)
    setup.add_argument("--lane-map", required=True)
    setup.add_argument("--models", nargs="+", required=True, help="cell and macro models, read for their output pins")
    setup.add_argument("--seed", type=int, default=1)
    setup.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="compare the unload with the expectation")
    check.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else compare(args)
    except (OSError, ValueError) as error:
        print(f"scan_capture: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
