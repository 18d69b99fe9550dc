#!/usr/bin/env python3
"""Routing layers and cells that differ between two DEF files of one block."""

import argparse
import re
import sys
from collections import defaultdict


# Read the routed shapes of every net and the placed components
def read_def(path):
    nets = defaultdict(set)
    components = {}
    section = None
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                components[words[1]] = (words[2], match.groups()[1:] if match else None)
            elif section in ("NETS", "SPECIALNETS"):
                if words[0] == "-":
                    current = (section, words[1])
                    nets[current]
                layer = None
                for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(\S+)(.*?)(?=\bNEW\b|;|$)", line):
                    layer = match.group(1)
                    tokens = match.group(2).split()
                    if tokens and not tokens[-1].endswith(")") and tokens[-1] not in ("*", "+"):
                        nets[current].add((tokens[-1], " ".join(tokens[:-1])))
                        tokens = tokens[:-1]
                    nets[current].add((layer, " ".join(tokens)))
    return nets, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()

    print("def_layers: reading %s" % args.before)
    before_nets, before_cells = read_def(args.before)
    print("def_layers: reading %s" % args.after)
    after_nets, after_cells = read_def(args.after)
    if not before_nets or not after_nets:
        sys.exit("def_layers: no nets read")

    # Compare the wiring layer by layer
    changed = defaultdict(set)
    for net in set(before_nets) | set(after_nets):
        old = before_nets.get(net, set())
        new = after_nets.get(net, set())
        for layer, shape in old ^ new:
            layer_name = layer.split("_")[0] if not layer.startswith("VIA") else layer
            changed[(net[0], layer_name)].add(net[1])
    layers = sorted(changed, key=lambda key: (key[0], key[1]))
    for section, layer in layers:
        print("def_layers: %s %-30s %6d nets differ" % (section.lower(), layer, len(changed[(section, layer)])))
    regular = {net for (section, _), names in changed.items() if section == "NETS" for net in names}
    print("def_layers: %d nets routed differently" % len(regular))

    # Compare the components
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    moved = sorted(name for name in set(before_cells) & set(after_cells)
                   if before_cells[name][1] != after_cells[name][1])
    resized = sorted(name for name in set(before_cells) & set(after_cells)
                     if before_cells[name][0] != after_cells[name][0])
    fill = re.compile(r"^(FILLER|FILL|DECAP|TAP)", re.I)

    def split(names, cells):
        fills = [name for name in names if fill.match(cells[name][0])]
        return len(names) - len(fills), len(fills)

    for label, names, cells in (("added", added, after_cells), ("removed", removed, before_cells),
                                ("moved", moved, before_cells), ("resized", resized, before_cells)):
        logic, fills = split(names, cells)
        print("def_layers: components %s: %d cells, %d fill or tap cells" % (label, logic, fills))


if __name__ == "__main__":
    main()
