#!/usr/bin/env python3
"""Via names shared by two layouts"""

import argparse
import re
import sys


def read_vias(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"check_via_names: FAIL cannot read {path}: {error}")
    section = re.search(r"^VIAS\s+(\d+)\s*;(.*?)^END VIAS", text, re.S | re.M)
    if section is None:
        sys.exit(f"check_via_names: FAIL no VIAS section in {path}")

    # Split the section into one definition a via
    vias = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            sys.exit(f"check_via_names: FAIL unparsed via entry in {path}: {' '.join(words)[:80]}")
        vias[words[1]] = " ".join(words[2:])
    if len(vias) != int(section.group(1)):
        sys.exit(f"check_via_names: FAIL {path} declares {section.group(1)} vias and defines {len(vias)}")
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="DEF of the level that instantiates the block")
    parser.add_argument("--block", required=True, help="DEF of the block whose GDS is merged in")
    args = parser.parse_args()

    top = read_vias(args.top)
    block = read_vias(args.block)
    print(f"check_via_names: {len(top)} vias in {args.top}, {len(block)} in {args.block}")

    # A name that both define differently draws one of them wrongly in the merged GDS
    clashes = sorted(name for name in top.keys() & block.keys() if top[name] != block[name])
    for name in clashes:
        print(f"check_via_names: {name} differs\n  top:   {top[name]}\n  block: {block[name]}")
    shared = len(top.keys() & block.keys()) - len(clashes)
    if clashes:
        print(f"check_via_names: FAIL {len(clashes)} via names defined differently, {shared} shared alike")
        return 1
    print(f"check_via_names: pass, no via name defined differently ({shared} shared alike)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
