#!/usr/bin/env python3
"""Spare cells of a spared level"""

import argparse
import collections
import os
import re
import sys

import numpy

KINDS = ("nand2", "nor2", "inv", "aoi21", "oai21", "and2", "and3", "or2", "or3", "mux2", "xor2", "buf2", "buf4",
         "flop", "tielo", "tiehi")
SPARE_NAME = re.compile(r"^spare_(c\d+)_(?:(tielo|tiehi)|([a-z0-9]+)_(\d+))$")
REGISTER = re.compile(r"^(SDF|DFF)")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
PLAN_HEADER = ["name", "cell", "cluster", "kind", "x_um", "y_um"]
MAP_COLUMNS = ["name", "cell", "cluster", "kind", "x_um", "y_um", "orientation", "level"]
USED_COLUMNS = ["spare", "kind", "cluster", "gate", "drives", "inputs", "distance_um"]
INPUT_PINS = {"nand2": ("A", "B"), "nor2": ("A", "B"), "and2": ("A", "B"), "or2": ("A", "B"), "xor2": ("A", "B"),
              "inv": ("A",), "buf2": ("A",), "buf4": ("A",), "aoi21": ("A1", "A2", "B"), "oai21": ("A1", "A2", "B"),
              "and3": ("A", "B", "C"), "or3": ("A", "B", "C"), "mux2": ("A1", "A2", "B1", "B2"), "flop": ("D", "CLK")}
# Output pin of each kind, and the scan pins that a used flip-flop keeps on its cluster's tie net
OUTPUT_PIN = {"flop": "QN"}
HELD_PINS = {"flop": ("SE", "SI")}
TIE_NET = re.compile(r"^spare_(c\d+)_low$")
SHOWN = 8


class CheckError(Exception):
    pass


def say(text):
    print(f"check_spares: {text}", flush=True)


class Report:
    def __init__(self, level):
        self.level = level
        self.failed = []

    def item(self, label, misses, passed, checked=1):
        if not checked and not misses:
            misses = ["nothing to check"]
        if misses:
            for miss in misses[:SHOWN]:
                say(f"{self.level}: {label}: MISS {miss}")
            if len(misses) > SHOWN:
                say(f"{self.level}: {label}: MISS and {len(misses) - SHOWN} more")
            say(f"{self.level}: {label}: FAIL, {len(misses)} misses")
            self.failed.append(label)
        else:
            say(f"{self.level}: {label}: ok, {passed}")


# LEF

def read_lefs(paths):
    macros = {}
    vias = {}
    sites = {}
    top_blocks = ("MACRO", "VIA", "VIARULE", "LAYER", "SITE", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE")
    inner_blocks = {"MACRO": ("PIN", "OBS"), "PIN": ("PORT",), "NONDEFAULTRULE": ("LAYER", "VIA")}
    for path in paths:
        stack = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                head = words[0]

                # Close a block, by name where it has one
                if head == "END":
                    if not stack:
                        if words[1:] == ["LIBRARY"]:
                            continue
                        raise CheckError(f"{path}:{number}: END outside a block")
                    kind, name = stack.pop()
                    if len(words) > 1 and name is not None and words[1] != name:
                        raise CheckError(f"{path}:{number}: END {words[1]} closes {kind} {name}")
                    continue

                # Open a block
                parent = stack[-1][0] if stack else None
                opens = (head in top_blocks) if parent is None else (head in inner_blocks.get(parent, ()))
                if opens and ";" not in words:
                    name = words[1] if len(words) > 1 else None
                    if head in ("PROPERTYDEFINITIONS", "UNITS"):
                        name = head
                    stack.append((head, name))
                    if head == "MACRO":
                        macros[name] = {"class": None, "size": None, "site": None, "pins": {}}
                    elif head == "PIN" and parent == "MACRO":
                        macros[stack[-2][1]]["pins"][name] = {"direction": None, "use": "SIGNAL"}
                    elif head == "VIA" and parent is None:
                        vias[name] = set()
                    elif head == "SITE" and parent is None:
                        sites[name] = None
                    continue

                # Note the facts of the open block
                if not stack:
                    continue
                kind, name = stack[-1]
                if kind == "MACRO":
                    macro = macros[name]
                    if head == "CLASS":
                        macro["class"] = " ".join(words[1:-1])
                    elif head == "SIZE":
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif head == "SITE":
                        macro["site"] = words[1]
                elif kind == "PIN":
                    pin = macros[stack[-2][1]]["pins"][name]
                    if head == "DIRECTION":
                        pin["direction"] = words[1]
                    elif head == "USE":
                        pin["use"] = words[1]
                elif kind == "VIA" and len(stack) == 1 and head == "LAYER":
                    vias[name].add(words[1])
                elif kind == "SITE" and head == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
        if stack:
            raise CheckError(f"{path}: ends inside {stack[-1][0]} {stack[-1][1]}")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise CheckError(f"LEF macro {name} has no SIZE")
    return macros, vias, sites


# DEF

def statements(handle, end):
    """Yield each statement of a section as its lines, up to the section's END line."""
    lines = []
    for line in handle:
        text = line.strip()
        if not lines and text == end:
            return
        if not text:
            continue
        lines.append(text)
        if text.endswith(";"):
            yield lines
            lines = []
    raise CheckError(f"no '{end}'")


def parenthesised(tokens, index):
    """Return the index after the group that opens at tokens[index]."""
    if tokens[index] != "(":
        raise CheckError(f"expected '(' before {' '.join(tokens[index:index + 6])}")
    close = tokens.index(")", index)
    return close + 1


def read_components(handle, count, path):
    components = {}
    for lines in statements(handle, "END COMPONENTS"):
        tokens = " ".join(lines).split()
        if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
            raise CheckError(f"{path}: unparsed component '{' '.join(lines)[:100]}'")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index - 1] == "+":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")" or tokens[index + 5] not in ORIENTS:
                    raise CheckError(f"{path}: unparsed placement of {name}: '{' '.join(lines)[:100]}'")
                place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        components[name] = {"master": master, "place": place}
    if len(components) != count:
        raise CheckError(f"{path}: COMPONENTS declares {count} and holds {len(components)}")
    return components


def read_vias(handle, count, path):
    vias = {}
    for lines in statements(handle, "END VIAS"):
        tokens = " ".join(lines).split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise CheckError(f"{path}: unparsed via '{' '.join(lines)[:100]}'")
        layers = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON"):
                layers.add(tokens[index + 1])
        if not layers:
            raise CheckError(f"{path}: via {tokens[1]} names no layer")
        vias[tokens[1]] = layers
    if len(vias) != count:
        raise CheckError(f"{path}: VIAS declares {count} and holds {len(vias)}")
    return vias


def read_nets(handle, count, path):
    """Read every net's pins, and the wiring of each net that touches a spare."""
    nets = {}
    spare_pins = collections.defaultdict(list)
    total = 0
    for lines in statements(handle, "END NETS"):
        total += 1
        first = lines[0].split()
        if len(first) < 2 or first[0] != "-":
            raise CheckError(f"{path}: unparsed net '{lines[0][:100]}'")
        name = first[1]

        # Read the pins up to the first option
        pins = []
        ports = []
        rest = []
        tokens = first[2:]
        line_index = 0
        index = 0
        while True:
            if index >= len(tokens):
                line_index += 1
                if line_index >= len(lines):
                    raise CheckError(f"{path}: net {name} has no end")
                tokens = lines[line_index].split()
                index = 0
                continue
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                group = [word for word in tokens[index + 1:close] if word not in ("+", "SYNTHESIZED")]
                if len(group) != 2 or group[0] == "*":
                    raise CheckError(f"{path}: unparsed pin of net {name}: {' '.join(tokens[index:close + 1])}")
                if group[0] == "PIN":
                    ports.append(group[1])
                else:
                    pins.append((group[0], group[1]))
                index = close + 1
            elif token in ("+", ";"):
                rest = tokens[index:]
                break
            else:
                raise CheckError(f"{path}: unparsed token '{token}' in net {name}")

        touched = [pin for pin in pins if pin[0].startswith("spare_")]
        for pin in touched:
            spare_pins[pin].append(name)
        if touched or name.startswith("spare_"):
            wiring = rest + " ".join(lines[line_index + 1:]).split()
            nets[name] = {"pins": pins, "ports": ports, "wiring": wiring}
    if total != count:
        raise CheckError(f"{path}: NETS declares {count} and holds {total}")
    return nets, spare_pins


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "name": None}
    sections = {}
    skip_sections = ("NONDEFAULTRULES", "REGIONS", "PINS", "BLOCKAGES", "SPECIALNETS", "GROUPS", "PROPERTYDEFINITIONS",
                     "PINPROPERTIES", "SCANCHAINS", "FILLS", "STYLES", "SLOTS")
    simple = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY")
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0] in simple:
                continue
            head = words[0]
            if head == "DESIGN":
                design["name"] = words[1]
            elif head == "UNITS":
                if words[:3] != ["UNITS", "DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
                    raise CheckError(f"{path}: unparsed '{line.strip()}'")
                design["units"] = int(words[3])
            elif head == "DIEAREA":
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line.strip())
                if not match:
                    raise CheckError(f"{path}: unparsed '{line.strip()}'")
                design["die"] = tuple(int(value) for value in match.groups())
            elif head == "ROW":
                match = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0 ;$", line.strip())
                if not match or match.group(5) not in ORIENTS:
                    raise CheckError(f"{path}: unparsed '{line.strip()}'")
                name, site, x, y, orient, count, step = match.groups()
                design["rows"].append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                                       "count": int(count), "step": int(step)})
            elif head == "END" and words[1:] == ["DESIGN"]:
                sections["END DESIGN"] = True
            elif head in ("COMPONENTS", "VIAS", "NETS") and len(words) == 3 and words[2] == ";":
                say(f"reading {head} of {path}")
                reader = {"COMPONENTS": read_components, "VIAS": read_vias, "NETS": read_nets}[head]
                sections[head] = reader(handle, int(words[1]), path)
            elif head in skip_sections:
                for skipped in handle:
                    if skipped.split() == ["END", head]:
                        break
                else:
                    raise CheckError(f"{path}: no 'END {head}'")
            else:
                raise CheckError(f"{path}: unparsed '{line.strip()[:100]}'")
    for needed in ("COMPONENTS", "NETS", "END DESIGN"):
        if needed not in sections:
            raise CheckError(f"{path}: no {needed}")
    for field, label in (("units", "UNITS"), ("die", "DIEAREA"), ("name", "DESIGN")):
        if design[field] is None:
            raise CheckError(f"{path}: no {label}")
    if not design["rows"]:
        raise CheckError(f"{path}: no ROW")
    design["components"] = sections["COMPONENTS"]
    design["vias"] = sections.get("VIAS", {})
    design["nets"], design["spare_pins"] = sections["NETS"]
    return design


# Plan

def read_plan(path, level):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if len(lines) < 3:
        raise CheckError(f"{path}: no planned cells")
    match = re.match(r"# level (\S+) D_um ([0-9.]+) focus_cover (\d+) weakest (\S+)$", lines[0])
    if not match:
        raise CheckError(f"{path}: unparsed first line '{lines[0]}'")
    if match.group(1) != level:
        raise CheckError(f"{path}: plan of level {match.group(1)}, not {level}")
    if lines[1].split("\t") != PLAN_HEADER:
        raise CheckError(f"{path}: unexpected header '{lines[1]}'")
    cells = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(PLAN_HEADER):
            raise CheckError(f"{path}:{number}: unparsed '{line}'")
        name, cell, cluster, kind, x, y = fields
        parsed = SPARE_NAME.match(name)
        if not parsed or parsed.group(1) != cluster or (parsed.group(2) or parsed.group(3)) != kind or kind not in KINDS:
            raise CheckError(f"{path}:{number}: name {name} does not fit cluster {cluster} and kind {kind}")
        if name in cells:
            raise CheckError(f"{path}:{number}: {name} planned twice")
        cells[name] = {"cell": cell, "cluster": cluster, "kind": kind, "x": float(x), "y": float(y)}
    return {"distance": float(match.group(2)), "cover": int(match.group(3)), "cells": cells}


# Used spares

def read_used(path):
    with open(path) as handle:
        lines = [(number, line) for number, line in enumerate(handle.read().splitlines(), 1)
                 if line.strip() and not line.startswith("#")]
    if not lines or lines[0][1].split("\t") != USED_COLUMNS:
        raise CheckError(f"{path}: no header '{' '.join(USED_COLUMNS)}'")
    rows = []
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(USED_COLUMNS):
            raise CheckError(f"{path}:{number}: unparsed '{line}'")
        spare, kind, cluster, gate, drives, inputs, _ = fields
        rows.append({"line": number, "spare": spare, "kind": kind, "cluster": cluster, "gate": gate, "drives": drives,
                     "inputs": inputs.split(",") if inputs else []})
    return rows


def check_used(report, rows, plan):
    """Return the used spares that the plan holds, each by its first row."""
    used = {}
    misses = []
    drivers = {}
    for row in rows:
        name = row["spare"]
        where = f"line {row['line']}: {name}"
        cell = plan["cells"].get(name)
        if cell is None:
            misses.append(f"{where} is not in the plan")
            continue
        if name in used:
            misses.append(f"{where} is used twice, first on line {used[name]['line']}")
            continue
        used[name] = row
        if row["kind"] != cell["kind"]:
            misses.append(f"{where} is planned as {cell['kind']}, the table gives {row['kind']}")
        if row["cluster"] != cell["cluster"]:
            misses.append(f"{where} is planned in cluster {cell['cluster']}, the table gives {row['cluster']}")
        pins = INPUT_PINS.get(cell["kind"])
        if pins is None:
            misses.append(f"{where} is planned as {cell['kind']}, which the table cannot use as a gate")
        elif len(row["inputs"]) != len(pins):
            misses.append(f"{where} lists {len(row['inputs'])} input nets for pins {' '.join(pins)}")
        for net in [row["drives"]] + row["inputs"]:
            if not net or net == "-" or TIE_NET.match(net):
                misses.append(f"{where} names '{net}' as a net")
        if row["drives"] in drivers:
            misses.append(f"{where} drives {row['drives']}, as {drivers[row['drives']]} does")
        drivers.setdefault(row["drives"], name)
    clusters = {spare_cluster(name) for name in used}
    report.item("used table", misses, f"{len(used)} spares of {len(clusters)} clusters, each in the plan once "
                                      f"with its kind", len(rows))
    return used


def spare_cluster(name):
    return SPARE_NAME.match(name).group(1)


# Checks

def box_of(component, macros):
    _, x, y, orient = component["place"]
    width, height = macros[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def check_counts(report, plan, spares):
    planned = collections.Counter((cell["kind"], cell["cell"]) for cell in plan["cells"].values())
    found = collections.Counter((spare["kind"], spare["master"]) for spare in spares.values() if spare["kind"])
    misses = []
    for key in sorted(planned.keys() | found.keys(), key=lambda key: (KINDS.index(key[0]), key[1])):
        line = f"{key[0]} {key[1]}: {found[key]} placed, {planned[key]} planned"
        if found[key] != planned[key]:
            misses.append(line)
        else:
            say(f"{report.level}: count {line}")
    report.item("count by kind and master", misses, f"{sum(found.values())} cells of {len(planned)} kinds as planned")

    planned_clusters = collections.defaultdict(collections.Counter)
    for cell in plan["cells"].values():
        planned_clusters[cell["cluster"]][(cell["kind"], cell["cell"])] += 1
    found_clusters = collections.defaultdict(collections.Counter)
    for spare in spares.values():
        if spare["cluster"]:
            found_clusters[spare["cluster"]][(spare["kind"], spare["master"])] += 1
    misses = []
    for cluster in sorted(planned_clusters.keys() | found_clusters.keys()):
        planned_cells, found_cells = planned_clusters[cluster], found_clusters[cluster]
        if planned_cells != found_cells:
            differ = [f"{kind} {master} {found_cells[(kind, master)]}/{planned_cells[(kind, master)]}"
                      for kind, master in sorted(planned_cells.keys() | found_cells.keys())
                      if planned_cells[(kind, master)] != found_cells[(kind, master)]]
            misses.append(f"cluster {cluster}: placed/planned {', '.join(differ)}")
        else:
            say(f"{report.level}: count cluster {cluster}: {sum(found_cells.values())} cells as planned")
    report.item("count by cluster", misses, f"{len(planned_clusters)} clusters as planned")

    misses = []
    for name, cell in sorted(plan["cells"].items()):
        if name not in spares:
            misses.append(f"{name} ({cell['cell']}) is missing")
        elif spares[name]["master"] != cell["cell"]:
            misses.append(f"{name} is {spares[name]['master']}, planned {cell['cell']}")
    for name, spare in sorted(spares.items()):
        if name not in plan["cells"]:
            misses.append(f"{name} ({spare['master']}) is not in the plan")
    report.item("names and masters", misses, f"{len(plan['cells'])} planned names present with their masters")


def pin_direction(design, macros, name, pin):
    component = design["components"].get(name)
    if component is None:
        return None
    return macros[component["master"]]["pins"].get(pin, {}).get("direction")


def check_connections(report, design, spares, clusters, macros, used):
    nets = design["nets"]
    spare_pins = design["spare_pins"]
    input_misses = []
    tie_misses = []
    output_misses = []
    inputs = 0
    outputs = 0

    # Collect the nets that each cluster's TIEHI may drive
    high_nets = collections.defaultdict(set)
    for name, row in used.items():
        high_nets[spare_cluster(name)].update(row["inputs"])
    high_driven = []

    # Hold each unused spare's pins to its cluster's tie net
    for name, spare in sorted(spares.items()):
        if name in used:
            continue
        cluster = spare["cluster"]
        tie_net = f"spare_{cluster}_low"
        for pin, data in macros[spare["master"]]["pins"].items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            on = spare_pins.get((name, pin), [])
            if data["direction"] == "INPUT":
                inputs += 1
                if on != [tie_net]:
                    input_misses.append(f"{name}/{pin} is on {', '.join(on) or 'no net'}, not {tie_net}")
            elif data["direction"] == "OUTPUT" and spare["kind"] == "tielo":
                if on != [tie_net]:
                    tie_misses.append(f"{name}/{pin} drives {', '.join(on) or 'no net'}, not {tie_net}")
            elif data["direction"] == "OUTPUT" and spare["kind"] == "tiehi" and len(on) == 1 and on[0] in high_nets[cluster]:
                outputs += 1
                high_driven.append(f"{name}/{pin}")
                drivers = [f"{other}/{other_pin}" for other, other_pin in nets[on[0]]["pins"]
                           if pin_direction(design, macros, other, other_pin) == "OUTPUT"]
                drivers += [f"port {port}" for port in nets[on[0]]["ports"]]
                others = [driver for driver in drivers if driver != f"{name}/{pin}"]
                if others:
                    output_misses.append(f"{name}/{pin} drives {on[0]}, which {', '.join(others)} drives too")
                say(f"{report.level}: {name}/{pin} drives {on[0]}, which the used table gives to a spare of {cluster}")
            elif data["direction"] == "OUTPUT":
                outputs += 1
                for net in on:
                    others = len(nets[net]["pins"]) + len(nets[net]["ports"]) - 1
                    if others:
                        output_misses.append(f"{name}/{pin} is on {net} with {others} other pins")
                if len(on) > 1:
                    output_misses.append(f"{name}/{pin} is on {len(on)} nets")
            else:
                input_misses.append(f"{name}/{pin} has direction {data['direction']}")

    # Hold each used spare to the nets of the used table
    used_misses = []
    used_inputs = 0
    for name, row in sorted(used.items()):
        spare = spares.get(name)
        if spare is None or spare["kind"] not in INPUT_PINS:
            continue
        pins = INPUT_PINS[spare["kind"]]
        lef_inputs = {pin for pin, data in macros[spare["master"]]["pins"].items() if data["direction"] == "INPUT"}
        held = HELD_PINS.get(spare["kind"], ())
        for pin in held:
            on = spare_pins.get((name, pin), [])
            if on != [f"spare_{spare['cluster']}_low"]:
                used_misses.append(f"{name}/{pin} is on {', '.join(on) or 'no net'}, not its cluster's tie net")
        lef_inputs -= set(held)
        if lef_inputs != set(pins):
            used_misses.append(f"{name} ({spare['master']}) has inputs {' '.join(sorted(lef_inputs))}, "
                               f"not {' '.join(pins)}")
        for index, pin in enumerate(pins):
            net = row["inputs"][index] if index < len(row["inputs"]) else None
            on = spare_pins.get((name, pin), [])
            used_inputs += 1
            ties = [other for other in on if TIE_NET.match(other)]
            if ties:
                used_misses.append(f"{name}/{pin} is on tie net {', '.join(ties)}, the table gives {net or 'no net'}")
            elif net is None:
                used_misses.append(f"{name}/{pin} is on {', '.join(on) or 'no net'}, the table gives no net")
            elif on != [net]:
                used_misses.append(f"{name}/{pin} is on {', '.join(on) or 'no net'}, not {net}")
            elif not nets[net]["ports"] and not any(pin_direction(design, macros, *other) == "OUTPUT"
                                                    for other in nets[net]["pins"]):
                used_misses.append(f"{name}/{pin} is on {net}, which nothing drives")

        # Hold the output to a net that something uses
        drives = row["drives"]
        output = OUTPUT_PIN.get(spare["kind"], "Y")
        on = spare_pins.get((name, output), [])
        if on != [drives]:
            used_misses.append(f"{name}/{output} drives {', '.join(on) or 'no net'}, not {drives}")
            continue
        net = nets[drives]
        others = len(net["pins"]) + len(net["ports"]) - 1
        drivers = [f"{other}/{pin}" for other, pin in net["pins"] if pin_direction(design, macros, other, pin) == "OUTPUT"]
        if not others:
            used_misses.append(f"{name}/{output} is alone on {drives}")
        if drivers != [f"{name}/{output}"]:
            used_misses.append(f"{drives} is driven by {', '.join(drivers)}")
        say(f"{report.level}: used {name} drives {drives} ({others} other pin{'s' if others != 1 else ''}) "
            f"from {' '.join(row['inputs'])}")

    # Hold every pin named on a net to the LEF
    for (name, pin), on in sorted(spare_pins.items()):
        if name not in spares:
            input_misses.append(f"{name}/{pin} on {', '.join(on)} is no spare cell")
        elif pin not in macros[spares[name]["master"]]["pins"]:
            input_misses.append(f"{name}/{pin} on {', '.join(on)} is no pin of {spares[name]['master']}")

    # Hold each tie net to its own cluster
    used_clusters = {spare_cluster(name) for name in used}
    for cluster in sorted(clusters):
        tie_net = f"spare_{cluster}_low"
        if tie_net not in nets:
            tie_misses.append(f"{tie_net} is missing")
            continue
        net = nets[tie_net]
        drivers = [f"{name}/{pin}" for name, pin in net["pins"]
                   if name in spares and macros[spares[name]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"]
        if drivers != [f"spare_{cluster}_tielo/L"]:
            tie_misses.append(f"{tie_net} is driven by {', '.join(drivers) or 'nothing'}, not spare_{cluster}_tielo/L")
        strangers = [f"{name}/{pin}" for name, pin in net["pins"] if spares.get(name, {}).get("cluster") != cluster]
        strangers += [f"port {port}" for port in net["ports"]]
        if strangers:
            tie_misses.append(f"{tie_net} also holds {', '.join(strangers[:4])}"
                              f"{' and more' if len(strangers) > 4 else ''} ({len(strangers)} pins of no spare of {cluster})")

        # Leave exactly the unused inputs and the TIELO where spares are used
        if cluster in used_clusters:
            expected = {(f"spare_{cluster}_tielo", "L")}
            for name, spare in spares.items():
                if spare["cluster"] == cluster and name not in used:
                    expected.update((name, pin) for pin, data in macros[spare["master"]]["pins"].items()
                                    if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND"))
                elif spare["cluster"] == cluster:
                    expected.update((name, pin) for pin in HELD_PINS.get(spare["kind"], ()))
            held = set(net["pins"])
            for name, pin in sorted(held - expected):
                if name in used:
                    tie_misses.append(f"{tie_net} holds {name}/{pin} of a used spare")
            for name, pin in sorted(expected - held):
                tie_misses.append(f"{tie_net} lacks {name}/{pin}")
        say(f"{report.level}: tie net {tie_net}: {len(net['pins'])} pins, driven by {', '.join(drivers) or 'nothing'}")
    for name in sorted(name for name in nets if re.match(r"spare_c\d+_low$", name)):
        if name[len("spare_"):-len("_low")] not in clusters:
            tie_misses.append(f"{name} belongs to no planned cluster")

    if not used:
        report.item("inputs on their own tie net", input_misses, f"{inputs} input pins of {len(spares)} spares", inputs)
        report.item("tie nets", tie_misses,
                    f"{len(clusters)} nets, each driven by its own TIELO and holding its own cluster alone", len(clusters))
        report.item("outputs free", output_misses,
                    f"{outputs} outputs on no net or alone on their net, none on a functional net", outputs)
        return
    report.item("used spares", used_misses, f"{len(used)} spares, each driving its own net with other pins on it, "
                                            f"{used_inputs} inputs on the nets of the table, none on a tie net", len(used))
    report.item("inputs on their own tie net", input_misses,
                f"{inputs} input pins of {len(spares) - len(used)} unused spares", inputs)
    report.item("tie nets", tie_misses,
                f"{len(clusters)} nets, each driven by its own TIELO and holding its own cluster alone, the "
                f"{len(used_clusters)} tie nets of clusters with used spares holding exactly their unused inputs", len(clusters))
    report.item("outputs free", output_misses,
                f"{outputs} outputs of unused spares on no net or alone on their net, none on a functional net, "
                f"{len(high_driven)} TIEHI outputs on nets of the used table", outputs)


def check_sites(report, design, spares, macros, sites):
    units = design["units"]
    rows_at = collections.defaultdict(list)
    for row in design["rows"]:
        rows_at[row["y"]].append(row)
    core = (min(row["x"] for row in design["rows"]), min(row["y"] for row in design["rows"]),
            max(row["x"] + row["count"] * row["step"] for row in design["rows"]),
            max(row["y"] + round(sites[row["site"]][1] * units) for row in design["rows"]))
    die = design["die"]
    say(f"{report.level}: core ({core[0] / units:.3f} {core[1] / units:.3f}) ({core[2] / units:.3f} {core[3] / units:.3f}) um, "
        f"{len(design['rows'])} rows")

    # Bin every placed cell but the fillers
    bin_size = 10 * units
    bins = collections.defaultdict(list)
    placed = 0
    for name, component in design["components"].items():
        macro = macros[component["master"]]
        if macro["class"] == "CORE SPACER" or component["place"] is None:
            continue
        x, y, width, height = box_of(component, macros)
        right, top = x + round(width * units), y + round(height * units)
        for column in range(x // bin_size, (right - 1) // bin_size + 1):
            for row in range(y // bin_size, (top - 1) // bin_size + 1):
                bins[(column, row)].append((name, x, y, right, top))
        placed += 1
    say(f"{report.level}: {placed} placed cells other than fillers binned for the overlap search")

    misses = []
    for name, spare in sorted(spares.items()):
        component = design["components"][name]
        if component["place"] is None:
            misses.append(f"{name} is not placed")
            continue
        status, x, y, orient = component["place"]
        macro = macros[spare["master"]]
        _, _, width, height = box_of(component, macros)
        right, top = x + round(width * units), y + round(height * units)
        if status != "FIXED":
            misses.append(f"{name} is {status}, not FIXED")
        rows = [row for row in rows_at.get(y, []) if row["x"] <= x < row["x"] + row["count"] * row["step"]]
        if not rows:
            misses.append(f"{name} at ({x / units:.3f} {y / units:.3f}) is on no row")
        else:
            row = rows[0]
            if (x - row["x"]) % row["step"]:
                misses.append(f"{name} at x {x / units:.3f} um is off the site grid of {row['name']} "
                              f"({(x - row['x']) % row['step']} units past a site)")
            if orient != row["orient"]:
                misses.append(f"{name} is {orient} on {row['name']}, which is {row['orient']}")
            if macro["site"] != row["site"]:
                misses.append(f"{name} takes site {macro['site']}, {row['name']} holds {row['site']}")
            if right > row["x"] + row["count"] * row["step"]:
                misses.append(f"{name} runs past the end of {row['name']}")
        if x < core[0] or y < core[1] or right > core[2] or top > core[3] or \
                x < die[0] or y < die[1] or right > die[2] or top > die[3]:
            misses.append(f"{name} at ({x / units:.3f} {y / units:.3f}) lies outside the core")
        seen = set()
        for column in range(x // bin_size, (right - 1) // bin_size + 1):
            for row_bin in range(y // bin_size, (top - 1) // bin_size + 1):
                for other, left, bottom, other_right, other_top in bins[(column, row_bin)]:
                    if other == name or other in seen:
                        continue
                    if left < right and x < other_right and bottom < top and y < other_top:
                        seen.add(other)
                        misses.append(f"{name} overlaps {other} ({design['components'][other]['master']})")
    report.item("legal sites", misses, f"{len(spares)} spares FIXED on their row's site grid and orientation, "
                                       f"inside the core, overlapping no cell but fillers", len(spares))


def check_reach(report, design, spares, plan, macros, patterns):
    units = design["units"]
    distance = plan["distance"]
    centres = collections.defaultdict(list)
    for name, spare in spares.items():
        if spare["cluster"] is None or design["components"][name]["place"] is None:
            continue
        x, y, width, height = box_of(design["components"][name], macros)
        centres[spare["cluster"]].append((x / units + width / 2, y / units + height / 2))
    clusters = sorted(centres)
    if not clusters:
        report.item("reach", ["no placed cluster"], "")
        return
    sites = numpy.array([numpy.mean(centres[cluster], axis=0) for cluster in clusters])
    for cluster, site in zip(clusters, sites):
        planned = next(cell for cell in plan["cells"].values() if cell["cluster"] == cluster)
        say(f"{report.level}: cluster {cluster} placed centre ({site[0]:.3f} {site[1]:.3f}) um, "
            f"{abs(site[0] - planned['x']) + abs(site[1] - planned['y']):.2f} um from its planned site")

    registers = []
    for name, component in design["components"].items():
        if REGISTER.match(component["master"]) and not name.startswith("spare_"):
            if component["place"] is None:
                raise CheckError(f"register {name} is not placed")
            x, y, width, height = box_of(component, macros)
            registers.append((name.replace("\\", ""), x / units + width / 2, y / units + height / 2))
    if not registers:
        report.item("reach", ["no registers in the DEF"], "")
        return
    points = numpy.array([(x, y) for _, x, y in registers])
    reach = numpy.abs(points[:, None, 0] - sites[None, :, 0]) + numpy.abs(points[:, None, 1] - sites[None, :, 1])
    nearest = reach.argmin(axis=1)
    nearest_distance = reach.min(axis=1)
    farthest = int(nearest_distance.argmax())
    # Allow half a database unit for the rounding of the centres
    limit = distance + 0.5 / units
    misses = [f"{registers[index][0]} is {nearest_distance[index]:.3f} um from the nearest cluster "
              f"{clusters[nearest[index]]} (D {distance:.1f} um)"
              for index in numpy.argsort(-nearest_distance) if nearest_distance[index] > limit]
    say(f"{report.level}: farthest register {registers[farthest][0]} at {nearest_distance[farthest]:.3f} um "
        f"from cluster {clusters[nearest[farthest]]}")
    report.item(f"reach D {distance:.1f} um", misses,
                f"{len(registers)} registers, the farthest {nearest_distance[farthest]:.3f} um from cluster "
                f"{clusters[nearest[farthest]]}")

    # Cover the focus logic as often as the plan asks
    if not patterns:
        say(f"{report.level}: focus cover not checked, no focus patterns given")
        return
    focus = numpy.array([any(re.search(pattern, name) for pattern in patterns) for name, _, _ in registers])
    if not focus.any():
        report.item("focus cover", ["the focus patterns match no register"], "")
        return
    covers = (reach[focus] <= limit).sum(axis=1)
    ranked = numpy.sort(reach[focus], axis=1)
    focus_names = [registers[index][0] for index in numpy.flatnonzero(focus)]
    cover = plan["cover"]
    last = min(cover, ranked.shape[1]) - 1
    weakest = int(numpy.lexsort((-ranked[:, last], covers))[0])
    misses = [f"{focus_names[index]} has {covers[index]} clusters within D, {cover} needed; its {cover} nearest lie within "
              f"{ranked[index, last]:.3f} um" for index in numpy.argsort(covers, kind="stable") if covers[index] < cover]
    report.item(f"focus cover {cover}", misses,
                f"{int(focus.sum())} focus registers, each within D of {cover} clusters or more; the weakest "
                f"{focus_names[weakest]}, within D of {covers[weakest]}, its {cover} nearest within "
                f"{ranked[weakest, last]:.3f} um")


def route_layers(net, wiring, vias):
    """Return the layers of a net's wiring, and its count of wires and vias."""
    layers = set()
    pieces = 0
    index = 0
    state = None
    one_argument = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET")
    tokens = wiring[:-1] if wiring and wiring[-1] == ";" else wiring
    if not wiring or wiring[-1] != ";":
        raise CheckError(f"net {net} does not end")
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            key = tokens[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                state = "layer"
            elif key in one_argument:
                index += 1
                state = None
            else:
                raise CheckError(f"net {net}: option + {key} is not read")
        elif token == "NEW":
            state = "layer"
            index += 1
        elif state == "layer":
            layers.add(token)
            state = "path"
            index += 1
        elif state == "path":
            if token == "(":
                index = parenthesised(tokens, index)
                pieces += 1
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token in ("RECT", "VIRTUAL"):
                index = parenthesised(tokens, index + 1)
                pieces += 1
            elif token in vias:
                layers.update(vias[token])
                pieces += 1
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTS:
                    index += 1
            else:
                raise CheckError(f"net {net}: '{token}' is no known via or wiring keyword")
        else:
            raise CheckError(f"net {net}: unparsed wiring at '{' '.join(tokens[index:index + 6])}'")
    return layers, pieces


def check_routing(report, design, clusters, lef_vias, top_layer):
    # Allow M1 up to the level's top tie layer and the vias between them
    number = int(top_layer.lstrip("M"))
    allowed = {f"M{index}" for index in range(1, number + 1)} | {f"V{index}" for index in range(1, number)}
    vias = dict(lef_vias)
    vias.update(design["vias"])
    misses = []
    for cluster in sorted(clusters):
        tie_net = f"spare_{cluster}_low"
        if tie_net not in design["nets"]:
            misses.append(f"{tie_net} is missing")
            continue
        layers, pieces = route_layers(tie_net, design["nets"][tie_net]["wiring"], vias)
        outside = sorted(layers - allowed)
        if not pieces:
            misses.append(f"{tie_net} is not routed")
        if outside:
            misses.append(f"{tie_net} uses {', '.join(outside)}")
        say(f"{report.level}: routing {tie_net}: {pieces} wires and vias on {' '.join(sorted(layers))}")
    report.item("tie net routing", misses, f"{len(clusters)} tie nets routed on M1 to {top_layer} alone", len(clusters))


def remaining_counts(plan, used):
    """Count the planned and used gates and flip-flops of each cluster by kind, the tie cells left out."""
    kinds = [kind for kind in KINDS if kind not in ("tielo", "tiehi")]
    planned = collections.defaultdict(collections.Counter)
    taken = collections.defaultdict(collections.Counter)
    for name, cell in plan["cells"].items():
        if cell["kind"] in kinds:
            planned[cell["cluster"]][cell["kind"]] += 1
            if name in used:
                taken[cell["cluster"]][cell["kind"]] += 1
    return kinds, planned, taken


def report_remaining(level, plan, used):
    kinds, planned, taken = remaining_counts(plan, used)

    # Print the count by kind
    say(f"{level}: remaining spares by kind, tie cells left out")
    say(f"{level}:   {'kind':<8}{'planned':>8}{'used':>6}{'remaining':>11}")
    for kind in kinds + ["all"]:
        total = sum(planned[cluster][kind] for cluster in planned) if kind != "all" else \
            sum(sum(counts.values()) for counts in planned.values())
        gone = sum(taken[cluster][kind] for cluster in taken) if kind != "all" else len(used)
        say(f"{level}:   {kind:<8}{total:>8}{gone:>6}{total - gone:>11}")

    # Print the clusters that lost spares
    touched = sorted(cluster for cluster in taken if taken[cluster])
    say(f"{level}: remaining spares of the {len(touched)} clusters with used spares")
    say(f"{level}:   {'cluster':<8}{'planned':>8}{'used':>6}{'remaining':>11}  used kinds")
    for cluster in touched:
        total = sum(planned[cluster].values())
        gone = sum(taken[cluster].values())
        used_kinds = " ".join(f"{kind}" + (f" x{taken[cluster][kind]}" if taken[cluster][kind] > 1 else "")
                              for kind in kinds if taken[cluster][kind])
        say(f"{level}:   {cluster:<8}{total:>8}{gone:>6}{total - gone:>11}  {used_kinds}")
    others = [cluster for cluster in planned if cluster not in touched]
    say(f"{level}: the other {len(others)} clusters keep all {sum(sum(planned[cluster].values()) for cluster in others)} "
        f"of their spares")


def shown_path(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def write_map(path, design, spares, level, def_path, used, used_path):
    units = design["units"]
    source = shown_path(def_path) + (f" and {shown_path(used_path)}" if used_path else "")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# Spare cells of {design['name']}, generated by scripts/check_spares.py (make handoff-spares) "
                     f"from {source}; do not edit\n")
        handle.write("\t".join(MAP_COLUMNS + (["used", "drives"] if used_path else [])) + "\n")
        for name, spare in sorted(spares.items(), key=lambda item: (item[1]["cluster"], item[0])):
            _, x, y, orient = design["components"][name]["place"]
            row = [name, spare["master"], spare["cluster"], spare["kind"], f"{x / units:.3f}", f"{y / units:.3f}", orient, level]
            if used_path:
                row += ["yes", used[name]["drives"]] if name in used else ["no", "-"]
            handle.write("\t".join(row) + "\n")


def write_remaining(path, design, plan, used, def_path, used_path):
    kinds, planned, taken = remaining_counts(plan, used)
    source = shown_path(def_path) + (f" and {shown_path(used_path)}" if used_path else "")
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(f"# Remaining spare cells of {design['name']} by cluster and kind, tie cells left out, generated by "
                     f"scripts/check_spares.py (make handoff-spares) from {source}; do not edit\n")
        handle.write("\t".join(["cluster"] + kinds + ["total"]) + "\n")
        for cluster in sorted(planned):
            counts = [planned[cluster][kind] - taken[cluster][kind] for kind in kinds]
            handle.write("\t".join([cluster] + [str(count) for count in counts + [sum(counts)]]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("lane", "top"))
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the spared level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and block LEFs")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--focus", nargs="*", default=[], help="name patterns of the focus logic, as planned")
    parser.add_argument("--map", help="spare map written when every check passes")
    parser.add_argument("--tie-top-layer", required=True, help="highest layer that a tie net may use, such as M3")
    parser.add_argument("--used", help="table of the spares that a metal-only change used")
    parser.add_argument("--remaining", help="count of the remaining spares by cluster and kind, written when every check passes")
    args = parser.parse_args()
    level = args.level

    # Drop the files of an earlier layout before the check can fail
    for path in (args.map, args.remaining):
        if path and os.path.exists(path):
            os.remove(path)

    try:
        say(f"{level}: reading {len(args.lef)} LEFs")
        macros, lef_vias, sites = read_lefs(args.lef)
        say(f"{level}: {len(macros)} macros, {len(lef_vias)} vias, {len(sites)} sites")
        plan = read_plan(args.plan, level)
        clusters = sorted({cell["cluster"] for cell in plan["cells"].values()})
        say(f"{level}: plan {args.plan}: {len(plan['cells'])} cells in {len(clusters)} clusters, D {plan['distance']:.1f} um, "
            f"focus cover {plan['cover']}")
        for cluster in clusters:
            if f"spare_{cluster}_tielo" not in plan["cells"]:
                raise CheckError(f"{args.plan}: cluster {cluster} has no TIELO")
        used_rows = []
        if args.used:
            used_rows = read_used(args.used)
            say(f"{level}: used table {args.used}: {len(used_rows)} rows")
        design = read_def(args.def_path)
        components = design["components"]
        say(f"{level}: {design['name']}: {len(components)} components, {len(design['rows'])} rows, "
            f"{len(design['nets'])} nets touching the spares")
        for name, component in components.items():
            if component["master"] not in macros:
                raise CheckError(f"{args.def_path}: {name} is a {component['master']}, which no LEF holds")
        for row in design["rows"]:
            if row["site"] not in sites or sites[row["site"]] is None:
                raise CheckError(f"{args.def_path}: row {row['name']} holds site {row['site']}, which no LEF sizes")

        # Name every spare in the DEF
        spares = {}
        for name, component in components.items():
            if not name.startswith("spare_"):
                continue
            parsed = SPARE_NAME.match(name)
            spares[name] = {"master": component["master"], "cluster": parsed.group(1) if parsed else None,
                            "kind": (parsed.group(2) or parsed.group(3)) if parsed else None}
            if not parsed or spares[name]["kind"] not in KINDS:
                raise CheckError(f"{args.def_path}: spare {name} does not follow spare_CLUSTER_KIND_N")
        say(f"{level}: {len(spares)} spare cells in the DEF")

        report = Report(level)
        check_counts(report, plan, spares)
        used = check_used(report, used_rows, plan) if args.used else {}
        check_connections(report, design, spares, clusters, macros, used)
        check_reach(report, design, spares, plan, macros, args.focus)
        check_sites(report, design, spares, macros, sites)
        check_routing(report, design, clusters, lef_vias, args.tie_top_layer)
        if args.used:
            report_remaining(level, plan, used)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        say(f"FAIL {level}, the check could not run: {type(error).__name__}: {error}")
        return 1

    if report.failed:
        say(f"FAIL {level}, {len(report.failed)} checks missed: {', '.join(report.failed)} ({args.def_path})")
        return 1
    if args.map:
        write_map(args.map, design, spares, level, args.def_path, used, args.used)
        say(f"{level}: wrote {args.map}")
    if args.remaining:
        write_remaining(args.remaining, design, plan, used, args.def_path, args.used)
        say(f"{level}: wrote {args.remaining}")
    if args.used:
        say(f"PASS {level}, {len(spares)} spares in {len(clusters)} clusters as planned, {len(used)} used as the table "
            f"gives, the others tied and free, all legally placed ({args.def_path})")
    else:
        say(f"PASS {level}, {len(spares)} spares in {len(clusters)} clusters as planned, tied, free and legally placed "
            f"({args.def_path})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
