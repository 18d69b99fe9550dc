#!/usr/bin/env python3
"""Functional ECO cones

Compares the synthesized netlist of the changed RTL with the synthesized
netlist that the routed layout was built from, finds the registers and other
sinks whose fan-in logic changed, and writes the edits that take the new
cones into the routed netlist as a Tcl file of procedure calls.
"""

import argparse
import gzip
import fnmatch
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|TIE)")
SEGMENT = 8192
WIDTH = 3 * SEGMENT
MASK = (1 << WIDTH) - 1


# Read pin directions from the abstracts
def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                    directions[macro][pin.split("[")[0]] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# Read the output functions of the standard cells
def read_functions(libs):
    functions = {}
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as lib:
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions[cell][pin] = compile_function(match.group(1))
    return functions


# Turn a Liberty function into bitwise Python over words of WIDTH bits
def compile_function(text):
    if text.strip() in ("0", "1"):
        high = text.strip() == "1"
        return ((), lambda values, mask: mask if high else 0)
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("*", "&").replace("+", "|")
    expression = re.sub(r"!\s*([A-Za-z_]\w*)", r"(MASK ^ \1)", expression)
    expression = re.sub(r"!\s*\(", "MASK ^ (", expression)
    if "'" in expression or "!" in expression:
        raise SystemExit("eco_cones: cannot read function %s" % text)
    code = compile(expression, "<function>", "eval")
    return (tuple(pins), lambda values, mask: eval(code, {"MASK": mask}, values) & mask)


# Parse a flat gate-level netlist
class Netlist:
    def __init__(self, path, top, directions):
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}
        self.bus_width = {}
        text = open(path).read()
        match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
        if not match:
            raise SystemExit("eco_cones: module %s not found in %s" % (top, path))
        body = re.sub(r"//[^\n]*", "", match.group(1))
        for statement in self.statements(body):
            self.read_statement(statement, directions)
        for net, source in self.aliases.items():
            self.loads[source].append(("ASSIGN", net))

    # Split at semicolons outside escaped names
    @staticmethod
    def statements(body):
        statement = []
        index = 0
        while index < len(body):
            char = body[index]
            if char == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                statement.append(body[index:end])
                index = end
                continue
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)
            index += 1

    @staticmethod
    def tokens(text):
        return re.findall(r"\\\S+|\d+'[bBhHdD][0-9a-fA-F_xXzZ]+|[A-Za-z_][\w$]*(?:\[\d+\])?|[{}(),.\[\]:]|\d+", text)

    def expand(self, expression):
        items = []
        for token in self.tokens(expression):
            if token in "{},":
                continue
            if token.startswith("\\"):
                items.append(token[1:])
            elif "'" in token:
                width, value = token.split("'")
                base = value[0].lower()
                digits = value[1:].replace("_", "")
                number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
                for bit in reversed(range(int(width))):
                    items.append("1'b%d" % ((number >> bit) & 1))
            elif token in self.bus_width:
                high, low = self.bus_width[token]
                step = -1 if high >= low else 1
                items.extend("%s[%d]" % (token, bit) for bit in range(high, low + step, step))
            else:
                items.append(token)
        return items

    def read_statement(self, statement, directions):
        words = statement.split(None, 1)
        if not words or statement.startswith("("):
            return
        keyword = words[0]
        if keyword in ("module", "endmodule"):
            return
        if keyword in ("input", "output", "wire", "inout"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = self.tokens(width.group(3) if width else rest)
            for name in names:
                if name in ",":
                    continue
                name = name.lstrip("\\")
                if width:
                    self.bus_width[name] = (int(width.group(1)), int(width.group(2)))
                    bits = self.expand(name)
                else:
                    bits = [name]
                if keyword == "input":
                    for bit in bits:
                        self.inputs.add(bit)
                        self.driver[bit] = ("PORT", bit)
                elif keyword == "output":
                    for bit in bits:
                        self.outputs.add(bit)
                        self.loads[bit].append(("PORT", bit))
            return
        if keyword == "assign":
            left, right = words[1].split("=", 1)
            for target, source in zip(self.expand(left), self.expand(right)):
                self.aliases[target] = source
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit("eco_cones: cannot read statement: %s" % statement[:120])
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        if cell not in directions:
            raise SystemExit("eco_cones: no abstract for cell %s of %s" % (cell, name))
        self.cells[name] = cell
        self.pins[name] = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            bits = self.expand(expression)
            if not bits:
                continue
            direction = directions[cell].get(pin)
            if direction is None:
                raise SystemExit("eco_cones: cell %s has no pin %s" % (cell, pin))
            for offset, net in enumerate(bits):
                key = pin if len(bits) == 1 else "%s[%d]" % (pin, len(bits) - 1 - offset)
                self.pins[name][key] = net
                if direction == "output":
                    self.driver[net] = (name, key)
                else:
                    self.loads[net].append((name, key))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def is_combinational(self, instance):
        cell = self.cells[instance]
        return not SEQUENTIAL.match(cell) and cell in COMBINATIONAL


# Fingerprints of nets by function
# Every register, macro and lane output, port and clock gate output gets a
# random word of WIDTH bits, and each gate's output is its Liberty function of
# its inputs' words. Nets of equal words compute the same function of the
# same leaves, which the equivalence proof of the result then confirms.
class Fingerprints:
    def __init__(self, netlist, functions, leaves=None, mask=MASK, names=None):
        self.netlist = netlist
        self.functions = functions
        self.leaves = leaves
        self.mask = mask
        self.names = names or {}
        self.memo = {}

    def leaf(self, name):
        """A leaf's word: a third of the bits set at random, a third mostly 0, a third mostly 1."""
        if self.leaves is not None:
            return self.leaves[name]
        source = random.Random(name)
        even = source.getrandbits(SEGMENT)
        low = source.getrandbits(SEGMENT) & source.getrandbits(SEGMENT) & source.getrandbits(SEGMENT)
        high = source.getrandbits(SEGMENT) | source.getrandbits(SEGMENT) | source.getrandbits(SEGMENT)
        return even | (low << SEGMENT) | (high << (2 * SEGMENT))

    def driver_inputs(self, net):
        """The leaf name of a net, or the cell, function and input nets of its driver."""
        netlist = self.netlist
        if net.startswith("1'b"):
            return ("CONST", net[-1]), None
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit("eco_cones: net %s has no driver" % net)
        if driver[0] == "PORT":
            return ("LEAF", "PORT:" + net), None
        instance, pin = driver
        cell = netlist.cells[instance]
        if netlist.is_combinational(instance) or cell.startswith("TIE"):
            pins, function = self.functions[cell][pin]
            inputs = []
            for name in pins:
                other = netlist.pins[instance].get(name)
                if other is None:
                    raise SystemExit("eco_cones: %s/%s is unconnected" % (instance, name))
                inputs.append((name, netlist.resolve(other)))
            return ("GATE", function), inputs
        return ("LEAF", "%s/%s" % (self.names.get(instance, instance), pin)), None

    def of(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            if self.memo[net] is None:
                raise SystemExit("eco_cones: combinational loop at %s" % net)
            return self.memo[net]
        kind, inputs = self.driver_inputs(net)
        self.memo[net] = None
        if kind[0] == "CONST":
            value = self.mask if kind[1] == "1" else 0
        elif kind[0] == "LEAF":
            value = self.leaf(kind[1])
        else:
            value = kind[1]({name: self.of(other) for name, other in inputs}, self.mask)
        self.memo[net] = value
        return value


# Leaves that a net depends on, up to a limit
class Supports:
    def __init__(self, prints, limit):
        self.prints = prints
        self.limit = limit
        self.memo = {}

    def of(self, net):
        net = self.prints.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        kind, inputs = self.prints.driver_inputs(net)
        self.memo[net] = None
        if kind[0] == "CONST":
            value = frozenset()
        elif kind[0] == "LEAF":
            value = frozenset([kind[1]])
        else:
            value = frozenset()
            for _, other in inputs:
                part = self.of(other)
                if part is None:
                    value = None
                    break
                value = value | part
                if len(value) > self.limit:
                    value = None
                    break
        self.memo[net] = value
        return value


def truth_tables(names):
    """The truth table of each variable over all assignments of the given leaves."""
    count = len(names)
    size = 1 << count
    tables = {}
    for index, name in enumerate(sorted(names)):
        period = 1 << (index + 1)
        block = ((1 << (1 << index)) - 1) << (1 << index)
        repeat = ((1 << size) - 1) // ((1 << period) - 1)
        tables[name] = block * repeat
    return tables, (1 << size) - 1


def sinks(netlist):
    """Every input pin of a non-combinational instance, and every output port."""
    for instance, pins in netlist.pins.items():
        if netlist.is_combinational(instance):
            continue
        cell = netlist.cells[instance]
        for pin, net in pins.items():
            if DIRECTIONS[cell].get(pin.split("[")[0]) != "output":
                yield (instance, pin), net
    for port in netlist.outputs:
        yield ("PORT", port), port


def tcl_name(name):
    return "{%s}" % name


def main():
    global COMBINATIONAL, DIRECTIONS
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=[], help="sinks that the layout adds to (scan), as INSTANCE/PIN or port patterns")
    parser.add_argument("--sinks", nargs="*", default=[], help="sinks that the change reaches, as INSTANCE/PIN patterns")
    parser.add_argument("--exact-limit", type=int, default=20, help="most leaves of a net that is reused")
    parser.add_argument("--wide-limit", type=int, default=400, help="most leaves of an old next state that is patched")
    parser.add_argument("--patch-depth", type=int, default=4, help="levels searched for a patch term")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="Tcl edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    DIRECTIONS = read_directions(args.lef)
    functions = read_functions(args.lib)
    COMBINATIONAL = {cell for cell, pins in functions.items() if pins and not SEQUENTIAL.match(cell)}

    print("eco_cones: reading the netlists")
    new = Netlist(args.new, args.top, DIRECTIONS)
    layout = Netlist(args.layout, args.top, DIRECTIONS)
    new_prints = Fingerprints(new, functions)
    layout_prints = Fingerprints(layout, functions)

    # Check that the sequential cells match by name
    leaves = sorted(name for name in new.cells
                    if not new.is_combinational(name) and not new.cells[name].startswith("TIE"))
    missing = [name for name in leaves if name not in layout.cells]
    if missing:
        raise SystemExit("eco_cones: %d registers, gates or macros of the new netlist are not in the layout, such as %s"
                         % (len(missing), missing[:5]))
    print("eco_cones: %d registers, gates and macros match by name" % len(leaves))

    # Find the sinks whose function changed
    def ignored(sink):
        text = "%s/%s" % sink if sink[0] != "PORT" else sink[1]
        return any(fnmatch.fnmatchcase(text, pattern) for pattern in args.ignore)

    changed = []
    compared = 0
    for sink, net in sorted(sinks(new)):
        if ignored(sink):
            continue
        layout_sink_net = layout.pins[sink[0]].get(sink[1]) if sink[0] != "PORT" else sink[1]
        if layout_sink_net is None:
            raise SystemExit("eco_cones: %s/%s is not connected in the layout" % sink)
        compared += 1
        listed = sink[0] != "PORT" and any(fnmatch.fnmatchcase("%s/%s" % sink, pattern) for pattern in args.sinks)
        if listed or new_prints.of(net) != layout_prints.of(layout_sink_net):
            changed.append((sink, net))
    print("eco_cones: %d of %d sinks changed" % (len(changed), compared))

    # Index the layout's nets by function
    # A net driven straight from a leaf or a port comes first, then the rest in name order.
    # Random words alone can call two nets equal where a rare condition tells
    # them apart, so a net is reused only where both depend on the same few
    # leaves and agree over every assignment of them.
    by_print = defaultdict(list)
    ordered = sorted(layout.driver, key=lambda net: (
        layout.driver[net][0] != "PORT" and layout.is_combinational(layout.driver[net][0]), net))
    for net in ordered:
        if net.startswith("1'b"):
            continue
        by_print[layout_prints.of(net)].append(net)
    new_supports = Supports(new_prints, args.exact_limit)
    layout_supports = Supports(layout_prints, args.exact_limit)
    checked = {"equal": 0, "unequal": 0}

    def same_function(new_net, layout_net):
        support = new_supports.of(new_net)
        if support is None or layout_supports.of(layout_net) != support:
            return False
        tables, mask = truth_tables(support)
        equal = Fingerprints(new, functions, tables, mask).of(new_net) == \
            Fingerprints(layout, functions, tables, mask).of(layout_net)
        checked["equal" if equal else "unequal"] += 1
        return equal

    def reusable(new_net):
        for candidate in by_print.get(new_prints.of(new_net), [])[:20]:
            if same_function(new_net, candidate):
                return candidate
        return None

    # Build the new cones
    # Each register's cone is built on its own, so that no new gate is shared
    # between registers that may lie far apart, and each cone can be placed
    # beside the register that it feeds.
    edits = []
    created = {}
    reused = set()
    counter = [0]
    group = [""]

    def register_group(instance):
        return re.sub(r"(\[\d+\])?(\$\S*)?$", "", instance)

    def materialize(new_net):
        new_net = new.resolve(new_net)
        if (group[0], new_net) in created:
            return created[(group[0], new_net)]
        candidate = reusable(new_net)
        if candidate is not None:
            created[(group[0], new_net)] = candidate
            reused.add(candidate)
            return candidate
        driver = new.driver.get(new_net)
        if new_net.startswith("1'b") or driver is None or driver[0] == "PORT" or not (
                new.is_combinational(driver[0]) or new.cells[driver[0]].startswith("TIE")):
            raise SystemExit("eco_cones: %s has no net of the same function in the layout" % new_net)
        instance, pin = driver
        counter[0] += 1
        name = "%s_%d" % (args.prefix, counter[0])
        net = "%s_net_%d" % (args.prefix, counter[0])
        created[(group[0], new_net)] = net
        cell = new.cells[instance]
        edits.append(("inst", name, cell, instance))
        edits.append(("net", net))
        edits.append(("connect", name, pin, net))
        for other_pin in functions[cell][pin][0]:
            edits.append(("connect", name, other_pin, materialize(new.pins[instance][other_pin])))
        return net

    # Patch a register's old next state where the change only adds a term
    # Where the new next state is the old one ANDed or ORed with a function of
    # a few leaves, at least one of them new to the register's cone, the old
    # logic stays and one gate at the register joins it to that function.
    # Only that function's cone is built, and the old wires keep their timing.
    wide_supports = Supports(layout_prints, args.wide_limit)
    forms = (("and", False), ("or", False), ("and", True), ("or", True))

    def patch_term(new_net, old_net):
        new_print = new_prints.of(new_net)
        old_print = layout_prints.of(old_net)
        old_support = wide_supports.of(old_net)
        if old_support is None:
            return None
        seen = {new.resolve(new_net)}
        level = [new.resolve(new_net)]
        for depth in range(args.patch_depth):
            following = []
            for net in level:
                kind, inputs = new_prints.driver_inputs(net)
                if kind[0] != "GATE":
                    continue
                for _, other in inputs:
                    if other in seen:
                        continue
                    seen.add(other)
                    following.append(other)
                    support = new_supports.of(other)
                    if support is None or support <= old_support:
                        continue
                    term = new_prints.of(other)
                    for form, inverted in forms:
                        value = MASK ^ term if inverted else term
                        joined = old_print & value if form == "and" else old_print | value
                        if joined == new_print:
                            return form, inverted, other
            level = following
        return None

    reconnects = []
    patched = 0
    for (instance, pin), net in changed:
        if instance == "PORT":
            raise SystemExit("eco_cones: output port %s changed, which this script does not handle" % pin)
        group[0] = register_group(instance)
        old_net = layout.pins[instance].get(pin)
        found = patch_term(net, old_net) if new_supports.of(net) is None else None
        if found is None:
            reconnects.append((instance, pin, old_net, materialize(net)))
            continue
        form, inverted, term_net = found
        term = materialize(term_net)
        if inverted:
            counter[0] += 1
            inverter = "%s_%d" % (args.prefix, counter[0])
            inverted_net = "%s_net_%d" % (args.prefix, counter[0])
            edits.append(("inst", inverter, args.inverter, "inverted term"))
            edits.append(("net", inverted_net))
            edits.append(("connect", inverter, "Y", inverted_net))
            edits.append(("connect", inverter, "A", term))
            term = inverted_net
        counter[0] += 1
        gate = "%s_%d" % (args.prefix, counter[0])
        joined_net = "%s_net_%d" % (args.prefix, counter[0])
        edits.append(("inst", gate, args.and_cell if form == "and" else args.or_cell, "%s term" % form))
        edits.append(("net", joined_net))
        edits.append(("connect", gate, "Y", joined_net))
        edits.append(("connect", gate, "A", old_net))
        edits.append(("connect", gate, "B", term))
        reused.add(old_net)
        reconnects.append((instance, pin, old_net, joined_net))
        patched += 1
    print("eco_cones: %d of %d changed sinks patched at their old next state" % (patched, len(changed)))

    # Sweep the logic that only the old connections read
    lost = defaultdict(int)
    for instance, pin, old_net, target in reconnects:
        if old_net != target:
            lost[old_net] += 1
    removed = []
    removed_nets = []
    dead = set()
    pending = sorted(lost)
    while pending:
        net = pending.pop(0)
        if net in layout.outputs or net in removed_nets or net in reused:
            continue
        if len(layout.loads[net]) > lost[net]:
            continue
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        instance = driver[0]
        if instance in dead or not layout.is_combinational(instance):
            continue
        outputs = [other for pin, other in layout.pins[instance].items()
                   if DIRECTIONS[layout.cells[instance]].get(pin) == "output"]
        if any(other != net and layout.loads[other] for other in outputs):
            continue
        dead.add(instance)
        removed.append(instance)
        removed_nets.append(net)
        for pin, other in sorted(layout.pins[instance].items()):
            if DIRECTIONS[layout.cells[instance]].get(pin) != "output":
                lost[other] += 1
                pending.append(other)

    # Measure the whole cones that synthesis gave the changed sinks
    cone_cells = set()
    cone_nets = set()
    pending = [net for _, net in changed]
    while pending:
        net = new.resolve(pending.pop())
        if net in cone_nets:
            continue
        cone_nets.add(net)
        kind, inputs = new_prints.driver_inputs(net)
        if kind[0] == "GATE":
            cone_cells.add(new.driver[net][0])
            pending.extend(other for _, other in inputs)

    # Write the edits
    with open(args.out, "w") as out:
        out.write("# Edits of the routed netlist, written by scripts/eco_cones.py\n")
        for edit in edits:
            if edit[0] == "inst":
                out.write("eco_add_instance %s %s\n" % (tcl_name(edit[1]), edit[2]))
            elif edit[0] == "net":
                out.write("eco_add_net %s\n" % tcl_name(edit[1]))
        for edit in edits:
            if edit[0] == "connect":
                out.write("eco_connect %s %s %s\n" % (tcl_name(edit[1]), edit[2], tcl_name(edit[3])))
        for instance, pin, old_net, target in reconnects:
            if old_net != target:
                out.write("eco_reconnect %s %s %s\n" % (tcl_name(instance), pin, tcl_name(target)))
        for instance in removed:
            out.write("eco_remove_instance %s\n" % tcl_name(instance))
        for net in removed_nets:
            out.write("eco_remove_net %s\n" % tcl_name(net))

    # Report
    added = [edit for edit in edits if edit[0] == "inst"]
    with open(args.report, "w") as report:
        report.write("sinks_compared %d\n" % compared)
        report.write("sinks_changed %d\n" % len(changed))
        report.write("sinks_patched %d\n" % patched)
        report.write("cone_cells %d\n" % len(cone_cells))
        report.write("cone_nets %d\n" % len(cone_nets))
        report.write("cells_added %d\n" % len(added))
        report.write("cells_removed %d\n" % len(removed))
        report.write("nets_reused %d\n" % len(reused))
        report.write("\n# changed sinks (instance/pin, net of the layout before, net after)\n")
        for instance, pin, old_net, target in reconnects:
            report.write("%s/%s %s %s\n" % (instance, pin, old_net, target))
        report.write("\n# added cells (name, cell, instance of the new netlist)\n")
        for edit in added:
            report.write("%s %s %s\n" % (edit[1], edit[2], edit[3]))
        report.write("\n# removed cells\n")
        for instance in removed:
            report.write("%s %s\n" % (instance, layout.cells[instance]))
    print("eco_cones: %d sinks changed, %d cells added, %d removed, %d layout nets reused (%d exact matches, %d candidates refused)"
          % (len(changed), len(added), len(removed), len(reused), checked["equal"], checked["unequal"]))


if __name__ == "__main__":
    main()
