#!/usr/bin/env python3
"""Targets that the sign-off command does not measure"""

import argparse
import csv
import json
import re
import sys

IR_LIMIT_PCT = 3.0
SLVT_LIMIT_PCT = 25.0
PORT_WINDOW_PS = 30.0
PORT_CORNERS = ("SS", "TT", "FF")
CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)
# The lane's via currents must give its power to within this share
LANE_CURRENT_TOLERANCE = 0.01
# Slack on places read in microns
EDGE_UM = 0.0005
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def fail(message):
    print(f"check_targets: FAIL {message}")
    return 1


def read_report(path):
    with open(path) as handle:
        report = json.load(handle)
    if "checks" not in report or "ir" not in report["checks"]:
        raise ValueError(f"{path} has no ir check")
    return report


def rail_drops(report, path):
    # Read the drop of each supply net from the ir check's items
    drops = {}
    for item in report["checks"]["ir"].get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: drop of {match.group(1)} not understood: {item.get('text')}")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check has no drop items")
    return drops


def port_windows(report, path):
    # Read the spread of the port registers' clock arrivals in func at each corner
    if "clocks" not in report["checks"]:
        raise ValueError(f"{path} has no clocks check")
    windows = {}
    for item in report["checks"]["clocks"].get("items", []):
        match = re.match(r"port_skew/func/(\w+)/clk$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([0-9.]+) ns .*?, mean ([0-9.]+);", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: port skew at {match.group(1)} not understood: {item.get('text')}")
        windows[match.group(1)] = (1000.0 * float(value.group(1)), 1000.0 * float(value.group(2)))
    missing = [corner for corner in PORT_CORNERS if corner not in windows]
    if missing:
        raise ValueError(f"{path}: no port skew at {', '.join(missing)}")
    return windows


def lef_words(line):
    return line.split("#")[0].replace(";", " ; ").split()


def tech_layers(path):
    # Read the layer order, the minimum widths and the fixed vias of the technology
    order = []
    widths = {}
    vias = {}
    kind = name = None
    with open(path) as handle:
        for line in handle:
            words = lef_words(line)
            if not words:
                continue
            if kind is None:
                if words[0] in ("LAYER", "VIA") and len(words) >= 2 and ";" not in words:
                    kind, name = words[0], words[1]
                    if kind == "VIA":
                        vias[name] = set()
                continue
            if words[0] == "END" and words[1:2] == [name]:
                kind = name = None
            elif kind == "LAYER" and words[0] == "TYPE" and name not in dict(order):
                order.append((name, words[1]))
            elif kind == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and name not in widths:
                widths[name] = float(words[1])
            elif kind == "VIA" and words[0] == "LAYER":
                vias[name].add(words[1])
    if not order:
        raise ValueError(f"{path} has no layers")
    return order, widths, vias


def cut_above(order, layer, path):
    names = [name for name, _ in order]
    if layer not in names or dict(order)[layer] != "ROUTING":
        raise ValueError(f"{layer} is no routing layer of {path}")
    for name, kind in order[names.index(layer) + 1:]:
        if kind == "CUT":
            return name
        if kind == "ROUTING":
            break
    raise ValueError(f"{path} has no cut layer above {layer}")


def block_supply_pins(path):
    # Read the block's name, size and supply pin shapes
    macro = size = None
    pins = {}
    pin = use = layer = None
    shapes = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            words = lef_words(line)
            if not words:
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path} holds more than one block")
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and pin is None and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise ValueError(f"{path} line {number}: the block's origin is not at 0 0")
            elif words[0] == "PIN":
                pin, use, layer, shapes = words[1], None, None, []
            elif pin is None:
                continue
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and use in ("POWER", "GROUND"):
                try:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                except ValueError:
                    raise ValueError(f"{path} line {number}: pin shape not understood: {line.strip()}")
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] in ("POLYGON", "VIA") and use in ("POWER", "GROUND"):
                raise ValueError(f"{path} line {number}: supply pin {pin} has a {words[0]}, which is not handled")
            elif words == ["END", pin]:
                if use in ("POWER", "GROUND"):
                    if not shapes:
                        raise ValueError(f"{path}: supply pin {pin} has no shapes")
                    pins[pin] = shapes
                pin = None
    if macro is None or size is None:
        raise ValueError(f"{path} has no block with a size")
    return macro, size, pins


def def_statements(path, sections):
    # Yield each statement of the wanted sections as a list of words, up to the last of them
    section = None
    words = []
    left = set(sections)
    with open(path) as handle:
        for line in handle:
            if section is None:
                head = line.split()
                if head[:1] == ["UNITS"]:
                    yield "UNITS", head
                elif head and head[0] in left:
                    section = head[0]
                continue
            if line.split()[:2] == ["END", section]:
                left.discard(section)
                section = None
                if not left:
                    return
                continue
            for word in line.split():
                if word == ";":
                    yield section, words
                    words = []
                else:
                    words.append(word)
    if left:
        raise ValueError(f"{path} has no {' or '.join(sorted(left))} section")


def read_point(words, index, last, where):
    # Read ( x y [extension] ) at index, where * repeats the last coordinate
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise ValueError(f"{where}: point not understood: {' '.join(words[index:end + 1])}")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if last is None:
                raise ValueError(f"{where}: * with no point before it")
            point.append(last[axis])
        else:
            point.append(int(value))
    return tuple(point), end + 1


def net_vias(words, via_names, where):
    # Walk a special net's wiring and return the name and place of each via in it
    places = []
    routed = False
    point = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ROUTING_KEYWORDS:
            routed = True
            index += 2
        elif word == "+" and words[index + 1:index + 2] == ["VIA"]:
            routed = True
            name = words[index + 2]
            if name not in via_names:
                raise ValueError(f"{where}: via {name} is not defined")
            index += 3
            if index < len(words) and words[index] in ORIENTS:
                index += 1
            while index < len(words) and words[index] == "(":
                point, index = read_point(words, index, point, where)
                places.append((name, point))
        elif word == "(" and routed:
            point, index = read_point(words, index, point, where)
            follower = words[index] if index < len(words) else "+"
            if follower == "MASK":
                index += 2
                follower = words[index] if index < len(words) else "+"
            if follower in ("(", "NEW", "+"):
                continue
            if follower not in via_names:
                raise ValueError(f"{where}: {follower} after a point is no via")
            if words[index + 1:index + 2] == ["DO"]:
                raise ValueError(f"{where}: via array of {follower} is not handled")
            places.append((follower, point))
            index += 1
        elif word == "(":
            index = words.index(")", index) + 1
        else:
            index += 1
    return places


def top_supply_vias(path, block, tech_vias, nets):
    # Read the placed blocks and the supply vias of the top's layout
    units = None
    via_layers = dict(tech_vias)
    placements = {}
    vias = {}
    for section, words in def_statements(path, ("VIAS", "COMPONENTS", "SPECIALNETS")):
        if section == "UNITS":
            units = int(words[3])
        elif section == "VIAS":
            layers = set()
            for index, word in enumerate(words):
                if word in ("ORIGIN", "OFFSET") and words[index - 1] == "+":
                    raise ValueError(f"{path}: via {words[1]} has an {word}, which is not handled")
                if word == "LAYERS" and words[index - 1] == "+":
                    layers.update(words[index + 1:index + 4])
                if word in ("RECT", "POLYGON") and words[index - 1] == "+":
                    layers.add(words[index + 1])
            if not layers:
                raise ValueError(f"{path}: via {words[1]} has no layers")
            via_layers[words[1]] = layers
        elif section == "COMPONENTS" and words[2:3] == [block]:
            for index, word in enumerate(words):
                if word in ("FIXED", "PLACED", "COVER") and words[index - 1] == "+":
                    placements[words[1]] = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    break
            else:
                raise ValueError(f"{path}: {words[1]} is not placed")
        elif section == "SPECIALNETS" and words[1] in nets:
            vias[words[1]] = net_vias(words, via_layers, f"{path}, net {words[1]}")
    if units is None:
        raise ValueError(f"{path} has no units")
    if not placements:
        raise ValueError(f"{path} places no {block}")
    return units, placements, vias, via_layers


def to_block(x, y, orient, size, where):
    # Bring a point of the top into the block's own frame
    width, height = size
    frames = {"N": (x, y), "FS": (x, height - y), "FN": (width - x, y), "S": (width - x, height - y)}
    if orient not in frames:
        raise ValueError(f"{where}: orientation {orient} is not handled")
    return frames[orient]


def shape_axis(shape):
    # Give the long axis of a shape, its span along it and its width
    _, x1, y1, x2, y2 = shape
    if x2 - x1 >= y2 - y1:
        return 0, x1, x2, y2 - y1
    return 1, y1, y2, x2 - x1


def on_shape(shape, x, y):
    _, x1, y1, x2, y2 = shape
    return x1 - EDGE_UM <= x <= x2 + EDGE_UM and y1 - EDGE_UM <= y <= y2 + EDGE_UM


def via_loads(path, shapes):
    # Read the current that the block's own grid draws through each via under its pin shapes
    layers = {shape[0] for shape in shapes}
    loads = [[] for _ in shapes]
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or len(header) != 7 or not header[0].startswith("Node0 Layer"):
            raise ValueError(f"{path} is no current file")
        for number, row in enumerate(reader, start=2):
            if len(row) != 7:
                raise ValueError(f"{path} line {number} not understood")
            if (row[0] in layers) == (row[3] in layers):
                continue
            side = 0 if row[0] in layers else 3
            try:
                x, y, amps = float(row[side + 1]), float(row[side + 2]), abs(float(row[6]))
            except ValueError:
                raise ValueError(f"{path} line {number} not understood")
            for index, shape in enumerate(shapes):
                if shape[0] == row[side] and on_shape(shape, x, y):
                    loads[index].append(((x, y)[shape_axis(shape)[0]], amps))
                    break
            else:
                raise ValueError(f"{path} line {number}: via at ({x}, {y}) on {row[side]} under no pin shape")
    if not any(loads):
        raise ValueError(f"{path} has no via under a pin shape")
    return loads


def stretch_drops(start, end, feeds, loads, ohms_per_um):
    # Yield the worst drop of each stretch of a pin shape, beyond or between the top's vias
    mean = sum(amps for _, amps in loads) / (end - start)
    stretches = [(start, feeds[0], feeds[0])]
    stretches += [(low, high, None) for low, high in zip(feeds, feeds[1:])]
    stretches += [(feeds[-1], end, feeds[-1])]
    for low, high, feed in stretches:
        length = high - low
        if length <= 0:
            continue
        inside = [(min(max(place, low), high), amps) for place, amps in loads if low - EDGE_UM <= place <= high + EDGE_UM]
        if feed is None:
            even = mean * ohms_per_um * length ** 2 / 8
            lumped = max((sum(amps * (min(at, place) - low) * (high - max(at, place)) for place, amps in inside)
                          * ohms_per_um / length for at, _ in inside), default=0.0)
        else:
            even = mean * ohms_per_um * length ** 2 / 2
            lumped = ohms_per_um * sum(amps * abs(place - feed) for place, amps in inside)
        yield {"low": low, "high": high, "ends": 1 if feed is not None else 2,
               "amps": sum(amps for _, amps in inside), "even": even, "lumped": lumped}


def pin_shape_drops(args, rails):
    # Bound the drop along each lane pin shape between the top's vias, per supply net
    order, widths, tech_vias = tech_layers(args.tech_lef)
    block, size, pins = block_supply_pins(args.lane_lef)
    units, placements, net_places, via_layers = top_supply_vias(args.top_def, block, tech_vias, rails)
    with open(args.rc) as handle:
        rc = dict(re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", handle.read()))
    figures = read_report(f"{args.lane}/report.json").get("figures", {})
    if "power_mw" not in figures:
        raise ValueError(f"{args.lane}/report.json has no power figure")
    lane_watts = float(figures["power_mw"]) / 1000.0
    results = {}
    for rail in rails:
        if rail not in pins:
            raise ValueError(f"{args.lane_lef} has no supply pin {rail}")
        if rail not in net_places:
            raise ValueError(f"{args.top_def} has no special net {rail}")
        shapes = pins[rail]
        loads = via_loads(f"{args.lane}/ir/{rail}.current.csv", shapes)
        lane_amps = sum(amps for shape in loads for _, amps in shape)
        expected = lane_watts / args.volts
        if abs(lane_amps - expected) > LANE_CURRENT_TOLERANCE * expected:
            raise ValueError(f"{rail}: the lane's vias draw {1000 * lane_amps:.2f} mA, its power gives {1000 * expected:.2f} mA")

        # Take the top's vias that land on each pin shape from above
        cuts = {layer: cut_above(order, layer, args.tech_lef) for layer in {shape[0] for shape in shapes}}
        for layer in cuts:
            if layer not in rc or layer not in widths:
                raise ValueError(f"no resistance or width of {layer} in {args.rc} and {args.tech_lef}")
        worst = None
        vias_per_shape = []
        for lane in sorted(placements):
            x0, y0, orient = placements[lane]
            places = [(layer, *to_block(x / units - x0 / units, y / units - y0 / units, orient, size, lane))
                      for name, (x, y) in net_places[rail]
                      for layer in cuts if {layer, cuts[layer]} <= via_layers[name]]
            for shape, shape_loads in zip(shapes, loads):
                axis, start, end, width = shape_axis(shape)
                feeds = sorted(place[1 + axis] for place in places if place[0] == shape[0] and on_shape(shape, *place[1:]))
                if not feeds:
                    raise ValueError(f"{rail}: no top via on the pin shape of {lane} at {shape[1:]}")
                vias_per_shape.append(len(feeds))
                ohms_per_um = float(rc[shape[0]]) * 1000.0 * widths[shape[0]] / width
                for stretch in stretch_drops(start, end, feeds, shape_loads, ohms_per_um):
                    stretch.update(lane=lane, shape=shape, axis=axis, ohms_per_um=ohms_per_um,
                                   shape_amps=sum(amps for _, amps in shape_loads),
                                   volts=max(stretch["even"], stretch["lumped"]))
                    if worst is None or stretch["volts"] > worst["volts"]:
                        worst = stretch
        worst.update(lane_amps=lane_amps, shapes=len(shapes), vias=(min(vias_per_shape), max(vias_per_shape)),
                     pct=100.0 * worst["volts"] / args.volts)
        results[rail] = worst
    return results


def describe_pin_shape(rail, worst):
    along, across = ("x", "y") if worst["axis"] == 0 else ("y", "x")
    _, x1, y1, x2, y2 = worst["shape"]
    middle = (y1 + y2) / 2 if worst["axis"] == 0 else (x1 + x2) / 2
    length = worst["high"] - worst["low"]
    if worst["ends"] == 2:
        stretch = f"{along} {worst['low']:.3f} to {worst['high']:.3f} um between two top vias ({length:.3f} um)"
    else:
        stretch = f"{along} {worst['low']:.3f} to {worst['high']:.3f} um beyond the outermost top via ({length:.3f} um, fed at one end)"
    if worst["lumped"] >= worst["even"]:
        model = f"from the lane's via currents (even spread {1000 * worst['even']:.3f} mV)"
    else:
        model = f"from the shape's mean current spread evenly (via currents {1000 * worst['lumped']:.3f} mV)"
    fewest, most = worst["vias"]
    vias = f"{most}" if fewest == most else f"{fewest} to {most}"
    return (f"ir {rail} pin shapes: {1000 * worst['volts']:.3f} mV, {worst['pct']:.3f}% at {worst['lane']}, "
            f"{worst['shape'][0]} shape at {across} {middle:.3f} um, {stretch}, "
            f"{1000 * worst['amps']:.3f} mA of the shape's {1000 * worst['shape_amps']:.2f} mA drawn there, {model}; "
            f"lane {1000 * worst['lane_amps']:.2f} mA over {worst['shapes']} shapes, {vias} top vias a shape, "
            f"{worst['ohms_per_um']:.4f} ohm/um")


def vt_share(netlist):
    # Count kit cells by threshold flavour
    with open(netlist) as handle:
        text = handle.read()
    counts = {"R": 0, "L": 0, "SL": 0}
    for match in CELL_PATTERN.finditer(text):
        counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        raise ValueError(f"{netlist} has no kit cells")
    return counts, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True, help="sign-off output folder of the lane")
    parser.add_argument("--top", required=True, help="sign-off output folder of the top")
    parser.add_argument("--top-def", required=True, help="the top's final DEF, for its vias onto the lane pins")
    parser.add_argument("--lane-lef", required=True, help="the lane's abstract, for its supply pin shapes")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for layer order and widths")
    parser.add_argument("--rc", required=True, help="the platform's layer resistances")
    parser.add_argument("--volts", required=True, type=float, help="supply voltage")
    args = parser.parse_args()

    failures = 0
    checks = 0

    # Check the shared IR-drop budget
    # The lane's drop is fed at its M6 pins, which sit on the top's grid, so
    # the two drops add along the path from a bump to a lane cell. Neither
    # counts the drop along a pin shape between two of the top's vias: the
    # lane's run holds its pin shapes at the supply, and the top's takes the
    # lane's current at its vias. That drop is bounded here as a third term.
    try:
        lane_drops = rail_drops(read_report(f"{args.lane}/report.json"), args.lane)
        top_drops = rail_drops(read_report(f"{args.top}/report.json"), args.top)
        rails = sorted(set(lane_drops) | set(top_drops))
        print(f"check_targets: pin shapes of {args.lane_lef} under the vias of {args.top_def}")
        shape_drops = pin_shape_drops(args, rails)
    except (OSError, ValueError) as error:
        return fail(f"ir: {error}")
    for rail in rails:
        checks += 1
        if rail not in lane_drops or rail not in top_drops:
            failures += fail(f"ir {rail}: missing at one level (lane {lane_drops.get(rail)}, top {top_drops.get(rail)})")
            continue
        print(f"check_targets: {describe_pin_shape(rail, shape_drops[rail])}")
        shape_pct = shape_drops[rail]["pct"]
        total = lane_drops[rail] + top_drops[rail] + shape_pct
        line = (f"ir {rail}: lane {lane_drops[rail]:.3f}% + top {top_drops[rail]:.3f}% + pin shapes {shape_pct:.3f}% "
                f"= {total:.3f}%, limit {IR_LIMIT_PCT}%")
        if total <= IR_LIMIT_PCT:
            print(f"check_targets: pass {line}")
        else:
            failures += fail(line)

    # Check the port register window of the top
    # The specification gives the top's port registers 30 ps from their mean
    # clock arrival at every corner, inside the 5% of the period that
    # sign-off allows.
    try:
        windows = port_windows(read_report(f"{args.top}/report.json"), args.top)
    except (OSError, ValueError) as error:
        windows = {}
        failures += fail(f"port window: {error}")
        checks += 1
    for corner in sorted(windows):
        checks += 1
        spread, mean = windows[corner]
        line = f"port window {corner}: {spread:.1f} ps from the mean of {mean:.1f} ps, limit {PORT_WINDOW_PS:.0f} ps"
        if spread <= PORT_WINDOW_PS:
            print(f"check_targets: pass {line}")
        else:
            failures += fail(line)

    # Check the SLVT share of each level
    for level, folder in (("lane", args.lane), ("top", args.top)):
        checks += 1
        try:
            counts, total = vt_share(f"{folder}/layout/final.v")
        except (OSError, ValueError) as error:
            failures += fail(f"slvt {level}: {error}")
            continue
        share = 100.0 * counts["SL"] / total
        line = f"slvt {level}: {counts['SL']} of {total} cells, {share:.1f}%, limit {SLVT_LIMIT_PCT}%"
        if share <= SLVT_LIMIT_PCT:
            print(f"check_targets: pass {line}")
        else:
            failures += fail(line)

    print(f"check_targets: {checks - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
