#!/usr/bin/env python3
"""Functional ECO on spare cells

Reads a change written as gates and flip-flops of the spare kinds, maps
each onto a free spare of its kind in the nearest cluster, checks the
patched netlist against the synthesized netlist of the changed RTL, and
writes the connections as Tcl for the layout. A spare flip-flop stands for
a register of the changed RTL, whose name the patch gives.
"""

import argparse
import re
import sys
from collections import defaultdict

import eco_cones
from eco_cones import Fingerprints, Netlist, read_directions, read_functions, sinks

# Pins of each spare kind, inputs first and the output last
KIND_PINS = {
    "nand2": ("A", "B", "Y"),
    "nor2": ("A", "B", "Y"),
    "inv": ("A", "Y"),
    "aoi21": ("A1", "A2", "B", "Y"),
    "oai21": ("A1", "A2", "B", "Y"),
    "and2": ("A", "B", "Y"),
    "and3": ("A", "B", "C", "Y"),
    "or2": ("A", "B", "Y"),
    "or3": ("A", "B", "C", "Y"),
    "mux2": ("A1", "A2", "B1", "B2", "Y"),
    "xor2": ("A", "B", "Y"),
    "buf2": ("A", "Y"),
    "buf4": ("A", "Y"),
    "flop": ("D", "CLK", "QN"),
}


def matches(text, pattern):
    """Whether a name matches a pattern in which only * is special."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), text) is not None


def say(text):
    print("eco_spares: " + text, flush=True)


def fail(text):
    raise SystemExit("eco_spares: " + text)


# Read the change
def read_patch(path):
    gates = []
    moves = []
    sink_patterns = []
    avoided = set()
    beside = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)
            if words[0] == "gate":
                if len(words) < 5 or words[2] not in KIND_PINS:
                    fail("%s: a gate needs a name, a spare kind, an output net and its inputs" % where)
                name, kind, output, inputs = words[1], words[2], words[3], words[4:]
                if len(inputs) != len(KIND_PINS[kind]) - 1:
                    fail("%s: %s takes %d inputs" % (where, kind, len(KIND_PINS[kind]) - 1))
                gates.append({"name": name, "kind": kind, "output": output, "inputs": inputs, "where": where})
            elif words[0] == "flop":
                if len(words) != 6:
                    fail("%s: a flip-flop needs a name, an output net, its D and clock, and the register it stands for"
                         % where)
                name, output, data, clock, register = words[1:]
                gates.append({"name": name, "kind": "flop", "output": output, "inputs": [data, clock],
                              "register": register, "where": where})
            elif words[0] == "move" and len(words) == 3:
                moves.append({"pin": words[1], "net": words[2], "where": where})
            elif words[0] == "sinks":
                sink_patterns.extend(words[1:])
            elif words[0] == "avoid" and len(words) >= 3:
                avoided.add(words[1])
            elif words[0] == "beside" and len(words) == 3:
                beside[words[1]] = words[2]
            else:
                fail("%s: cannot read '%s'" % (where, line.strip()))
    if not gates:
        fail("%s holds no gate" % path)
    return gates, moves, sink_patterns, avoided, beside


# Read cell sizes and placed components
def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path, sizes):
    places = {}
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail("%s has no UNITS" % path)
    units = float(match.group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail("%s has no COMPONENTS" % path)
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if not match:
            continue
        name, cell, x, y, orientation = match.groups()
        name = name.replace("\\", "")
        width, height = sizes.get(cell, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        places[name] = (int(x) / units + width / 2, int(y) / units + height / 2)
    return places


def read_spare_map(path):
    spares = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("name\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail("%s: cannot read '%s'" % (path, line.strip()))
            name, cell, cluster, kind, x, y = fields[:6]
            spares.append({"name": name, "cell": cell, "cluster": cluster, "kind": kind,
                           "x": float(x), "y": float(y)})
    if not spares:
        fail("%s lists no spare" % path)
    return spares


# Resolve the nets that the change names
def port_buffer_net(netlist, port):
    loads = netlist.loads.get(port, [])
    if len(loads) != 1 or not netlist.cells.get(loads[0][0], "").startswith("BUF"):
        fail("port %s does not drive exactly one buffer (%s)" % (port, loads))
    instance = loads[0][0]
    return netlist.pins[instance]["Y"]


def resolve_input(netlist, reference, outputs):
    if reference.startswith("port:"):
        return port_buffer_net(netlist, reference[5:])
    if reference.startswith("pin:"):
        instance, pin = reference[4:].rsplit("/", 1)
        net = netlist.pins.get(instance, {}).get(pin)
        if net is None:
            fail("no pin %s in the layout netlist" % reference[4:])
        return netlist.resolve(net)
    if reference == "high":
        return reference
    if reference not in outputs:
        fail("net %s is neither a port, a pin nor a gate of the change" % reference)
    return reference


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--patch", required=True, help="the change as gates of the spare kinds")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the routed layout")
    parser.add_argument("--spare-map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--ignore", nargs="*", default=[], help="sinks that the layout adds to (scan), as patterns")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True, help="Tcl connections")
    parser.add_argument("--used", required=True, help="table of the spares used")
    parser.add_argument("--nets", required=True, help="nets whose pins change, one a line")
    parser.add_argument("--registers", help="table of the spare flip-flops and the registers that they stand for")
    args = parser.parse_args()

    eco_cones.DIRECTIONS = read_directions(args.lef)
    functions = read_functions(args.lib)
    eco_cones.COMBINATIONAL = {cell for cell, pins in functions.items()
                               if pins and not eco_cones.SEQUENTIAL.match(cell)}

    gates, moves, sink_patterns, avoided, beside = read_patch(args.patch)
    say("%d gates and %d moved pins in %s" % (len(gates), len(moves), args.patch))
    layout = Netlist(args.layout, args.top, eco_cones.DIRECTIONS)
    new = Netlist(args.new, args.top, eco_cones.DIRECTIONS)

    # Resolve every net of the change against the unchanged layout
    outputs = {}
    for gate in gates:
        if gate["output"] in outputs or gate["output"] in layout.driver:
            fail("%s: net %s is driven twice" % (gate["where"], gate["output"]))
        outputs[gate["output"]] = gate
    for gate in gates:
        gate["nets"] = [resolve_input(layout, reference, outputs) for reference in gate["inputs"]]
    for move in moves:
        instance, pin = move["pin"].rsplit("/", 1)
        if pin not in layout.pins.get(instance, {}):
            fail("%s: no pin %s in the layout netlist" % (move["where"], move["pin"]))
        if move["net"] not in outputs:
            fail("%s: %s is not a net of the change" % (move["where"], move["net"]))
        move["instance"], move["name"] = instance, pin
        move["old"] = layout.resolve(layout.pins[instance][pin])

    # Place each gate at the middle of what it connects to
    # A gate that drives a moved pin sits at the cell that it drives, which is
    # where the change joins the critical logic. Gates that touch only other
    # gates of the change take their neighbours' places, so a few rounds
    # settle every gate.
    sizes = read_sizes(args.lef)
    places = read_components(args.def_path, sizes)

    def net_places(net):
        points = []
        driver = layout.driver.get(net)
        if driver and driver[0] in places:
            points.append(places[driver[0]])
        return points

    anchors = defaultdict(list)
    for gate in gates:
        nets = gate["nets"][:1] if gate["kind"] == "flop" else gate["nets"]
        for net in nets:
            if net not in outputs and net != "high":
                anchors[gate["name"]].extend(net_places(net))
    for move in moves:
        if move["instance"] in places:
            anchors[outputs[move["net"]]["name"]].append(places[move["instance"]])
    position = {}
    pinned = {}
    for move in moves:
        if move["instance"] in places:
            pinned.setdefault(outputs[move["net"]]["name"], []).append(places[move["instance"]])
    # A gate that the patch places beside a cell sits there
    names = {gate["name"] for gate in gates}
    for name, instance in beside.items():
        if name not in names:
            fail("the patch places %s, which is no gate of the change" % name)
        if instance not in places:
            fail("the patch places %s beside %s, which the layout does not place" % (name, instance))
        pinned[name] = [places[instance]]
    # A flip-flop sits beside the register whose clock net it joins
    for gate in gates:
        clock = gate["inputs"][1] if gate["kind"] == "flop" else ""
        if clock.startswith("pin:") and clock[4:].rsplit("/", 1)[0] in places:
            pinned[gate["name"]] = [places[clock[4:].rsplit("/", 1)[0]]]
    for name, points in pinned.items():
        position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(8):
        for gate in gates:
            if gate["name"] in pinned:
                continue
            points = list(anchors[gate["name"]])
            for net in gate["nets"]:
                if net in outputs and outputs[net]["name"] in position:
                    points.append(position[outputs[net]["name"]])
            for other in gates:
                if gate["output"] in other["nets"] and other["name"] in position:
                    points.append(position[other["name"]])
            if points:
                position[gate["name"]] = (sum(p[0] for p in points) / len(points),
                                          sum(p[1] for p in points) / len(points))
    for gate in gates:
        if gate["name"] not in position:
            fail("%s: gate %s connects to nothing placed" % (gate["where"], gate["name"]))

    # Take the nearest free spare of each gate's kind
    spares = read_spare_map(args.spare_map)
    free = defaultdict(list)
    for spare in spares:
        if spare["name"] not in layout.cells:
            fail("spare %s of the map is not in the layout netlist" % spare["name"])
        if spare["name"] not in avoided:
            free[spare["kind"]].append(spare)
    unknown = avoided - {spare["name"] for spare in spares}
    if unknown:
        fail("the patch avoids spares that the map does not list: %s" % " ".join(sorted(unknown)))
    cluster_high = {}
    for spare in spares:
        if spare["kind"] == "tiehi":
            cluster_high[spare["cluster"]] = spare["name"]
    for gate in gates:
        x, y = position[gate["name"]]
        candidates = free[gate["kind"]]
        if not candidates:
            fail("no free spare of kind %s is left for %s" % (gate["kind"], gate["name"]))
        best = min(candidates, key=lambda spare: (abs(spare["x"] - x) + abs(spare["y"] - y), spare["name"]))
        candidates.remove(best)
        gate["spare"] = best
        gate["distance"] = abs(best["x"] - x) + abs(best["y"] - y)
        say("%-14s %-6s on %-24s %6.1f um from its place (%.1f, %.1f)"
            % (gate["name"], gate["kind"], best["name"], gate["distance"], x, y))

    # Check every spare input of a used cell against its tie net
    tie_nets = set()
    for gate in gates:
        spare = gate["spare"]["name"]
        for pin in KIND_PINS[gate["kind"]][:-1]:
            net = layout.pins[spare].get(pin)
            if net is None or not net.startswith("spare_"):
                fail("%s/%s is on %s, not on its tie net" % (spare, pin, net))
            tie_nets.add(net)
        output_pin = KIND_PINS[gate["kind"]][-1]
        if layout.pins[spare].get(output_pin) is not None:
            fail("%s/%s drives %s already" % (spare, output_pin, layout.pins[spare][output_pin]))

    # Apply the change to the layout netlist and compare every sink with the new netlist
    # Each net of the change takes the name that the layout will give it.
    rename = {gate["output"]: "%s_%s" % (args.prefix, gate["output"]) for gate in gates}
    high_nets = {}
    for gate in gates:
        spare = gate["spare"]["name"]
        for pin, net in zip(KIND_PINS[gate["kind"]], gate["nets"] + [gate["output"]]):
            if net == "high":
                cluster = gate["spare"]["cluster"]
                if cluster not in cluster_high:
                    fail("cluster %s has no tie-high cell" % cluster)
                net = high_nets.setdefault(cluster, "%s_%s_high" % (args.prefix, cluster))
                high = cluster_high[cluster]
                layout.pins[high]["H"] = net
                layout.driver[net] = (high, "H")
            net = rename.get(net, net)
            old = layout.pins[spare].get(pin)
            if old is not None and (spare, pin) in layout.loads.get(old, []):
                layout.loads[old].remove((spare, pin))
            layout.pins[spare][pin] = net
            if pin == KIND_PINS[gate["kind"]][-1]:
                layout.driver[net] = (spare, pin)
            else:
                layout.loads[net].append((spare, pin))
    for move in moves:
        net = rename[move["net"]]
        layout.loads[move["old"]].remove((move["instance"], move["name"]))
        layout.pins[move["instance"]][move["name"]] = net
        layout.loads[net].append((move["instance"], move["name"]))

    # Give each used flip-flop the name of the register that it stands for
    standing = {}
    for gate in gates:
        if gate["kind"] != "flop":
            continue
        register = gate["register"]
        if register not in new.cells or not eco_cones.SEQUENTIAL.match(new.cells[register]):
            fail("%s: %s is not a register of the new netlist" % (gate["where"], register))
        if register in layout.cells:
            fail("%s: register %s is in the layout already" % (gate["where"], register))
        standing[register] = gate["spare"]["name"]
    for instance, cell in new.cells.items():
        if eco_cones.SEQUENTIAL.match(cell) and not cell.startswith("TIE") and instance not in layout.cells \
                and instance not in standing:
            fail("register %s of the new netlist has neither a cell in the layout nor a spare flip-flop" % instance)

    say("comparing every sink of the patched layout netlist with the new netlist")
    new_prints = Fingerprints(new, functions)
    layout_prints = Fingerprints(layout, functions, names={spare: register for register, spare in standing.items()})
    unpatched = Netlist(args.layout, args.top, eco_cones.DIRECTIONS)
    unpatched_prints = Fingerprints(unpatched, functions)
    differ = []
    reached = []
    compared = 0
    added = []
    for sink, net in sorted(sinks(new)):
        text = "%s/%s" % sink if sink[0] != "PORT" else sink[1]
        if any(matches(text, pattern) for pattern in args.ignore):
            continue
        instance = standing.get(sink[0], sink[0])
        layout_net = layout.pins[instance].get(sink[1]) if sink[0] != "PORT" else sink[1]
        if layout_net is None:
            fail("%s is not connected in the layout" % text)
        compared += 1
        new_word = new_prints.of(net)
        if new_word != layout_prints.of(layout_net):
            differ.append(text)
        if sink[0] in standing:
            added.append("%s (%s)" % (text, instance))
        elif new_word != unpatched_prints.of(unpatched.pins[sink[0]][sink[1]] if sink[0] != "PORT" else sink[1]):
            reached.append(text)
    say("%d pins of added registers on spare flip-flops: %s" % (len(added), " ".join(added)))
    say("the change reaches %d of %d sinks: %s" % (len(reached), compared, " ".join(reached)))
    listed = [text for text in reached if not any(matches(text, pattern) for pattern in sink_patterns)]
    if listed:
        fail("the change reaches sinks that the patch does not list: %s" % " ".join(listed))
    if differ:
        fail("%d sinks of the patched layout differ from the new netlist, such as %s" % (len(differ), differ[:5]))
    say("all %d sinks agree with the new netlist" % compared)

    # Write the connections
    changed = set()
    with open(args.out, "w") as tcl:
        tcl.write("# Connections of the change, generated by scripts/eco_spares.py from %s; do not edit\n" % args.patch)
        for cluster, net in sorted(high_nets.items()):
            tcl.write("eco_connect %s H %s\n" % (cluster_high[cluster], net))
            changed.add(net)
        for gate in gates:
            spare = gate["spare"]["name"]
            for pin, net in zip(KIND_PINS[gate["kind"]], gate["nets"] + [gate["output"]]):
                if net == "high":
                    net = high_nets[gate["spare"]["cluster"]]
                net = rename.get(net, net)
                tcl.write("eco_connect %s %s {%s}\n" % (spare, pin, net))
                changed.add(net)
        for move in moves:
            tcl.write("eco_connect {%s} %s {%s}\n" % (move["instance"], move["name"], rename[move["net"]]))
            changed.add(move["old"])
            changed.add(rename[move["net"]])
    changed |= tie_nets
    with open(args.nets, "w") as handle:
        handle.write("".join("%s\n" % net for net in sorted(changed)))
    with open(args.used, "w") as handle:
        handle.write("# Spares used by the change, generated by scripts/eco_spares.py from %s; do not edit\n" % args.patch)
        handle.write("spare\tkind\tcluster\tgate\tdrives\tinputs\tdistance_um\n")
        for gate in gates:
            inputs = [high_nets[gate["spare"]["cluster"]] if net == "high" else rename.get(net, net)
                      for net in gate["nets"]]
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%.1f\n" % (
                gate["spare"]["name"], gate["kind"], gate["spare"]["cluster"], gate["name"],
                rename[gate["output"]], ",".join(inputs), gate["distance"]))
    if args.registers:
        with open(args.registers, "w") as handle:
            handle.write("# Spare flip-flops and the registers of the changed RTL that they stand for, generated by "
                         "scripts/eco_spares.py from %s; do not edit\n" % args.patch)
            handle.write("spare\tregister\n")
            for register, spare in sorted(standing.items(), key=lambda item: item[1]):
                handle.write("%s\t%s\n" % (spare, register))
    clusters = sorted({gate["spare"]["cluster"] for gate in gates})
    say("%d spares of %d clusters used, %d tie nets cut, %d nets change" %
        (len(gates), len(clusters), len(tie_nets), len(changed)))


if __name__ == "__main__":
    main()
