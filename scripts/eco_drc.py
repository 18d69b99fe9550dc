#!/usr/bin/env python3
"""Violations on changed nets after a metal-only route

Reads the router's check of the spliced layout, and for each violation that
names a changed net adds its box, widened, to the blockages that the next
route keeps the changed nets out of. Exits 0 when no violation names a
changed net, 3 when blockages were added.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's check of the spliced layout")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--blockages", required=True, help="blockage list, appended to")
    parser.add_argument("--margin-um", type=float, default=0.1)
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    text = open(args.report).read()
    blocks = re.split(r"(?m)^violation type:", text)[1:]
    own = []
    for block in blocks:
        kind = block.strip().splitlines()[0].strip()
        sources = re.search(r"srcs:(.*)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not sources or not box:
            sys.exit("eco_drc: cannot read the violation '%s' in %s" % (kind, args.report))
        nets = {item.split(":", 1)[1].replace("\\", "") for item in sources.group(1).split() if item.startswith("net:")}
        if nets & names:
            x1, y1, x2, y2 = (float(value) for value in box.groups()[:4])
            own.append((kind, box.group(5), x1, y1, x2, y2, sorted(nets)))
    print("eco_drc: %d violations in the changed nets' area, %d on changed nets" % (len(blocks), len(own)))
    if not own:
        return 0
    with open(args.blockages, "a") as handle:
        for kind, layer, x1, y1, x2, y2, nets in own:
            print("eco_drc:   %s on %s at (%.3f, %.3f) - (%.3f, %.3f): %s" % (kind, layer, x1, y1, x2, y2, " ".join(nets)))
            margin = args.margin_um
            handle.write("%s %.3f %.3f %.3f %.3f\n" % (layer, x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    return 3


if __name__ == "__main__":
    sys.exit(main())
