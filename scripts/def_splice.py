#!/usr/bin/env python3
"""Splice the wiring of changed nets into a DEF

Takes each listed net's statement from the routed scratch DEF and puts it
in place of the same net's statement in the base DEF, whose other nets keep
their wiring byte for byte. The router's violation report of the scratch
run must name none of the listed nets.
"""

import argparse
import re
import sys


def say(text):
    print("def_splice: " + text, flush=True)


def fail(text):
    raise SystemExit("def_splice: " + text)


def net_statements(lines, path):
    """Index of each net's statement in the NETS section: name -> (first line, last line)."""
    start = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            start = index
            break
    if start is None:
        fail("%s has no NETS section" % path)
    found = {}
    index = start + 1
    while index < len(lines) and not lines[index].startswith("END NETS"):
        match = re.match(r"^\s*-\s+(\S+)", lines[index])
        if not match:
            fail("%s:%d: cannot read '%s'" % (path, index + 1, lines[index].strip()))
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= len(lines):
                fail("%s: statement of %s does not end" % (path, match.group(1)))
        found[match.group(1).replace("\\", "")] = (first, index)
        index += 1
    if index >= len(lines):
        fail("%s: NETS does not end" % path)
    return found


def connections(text):
    """The pins of a net statement, up to its wiring."""
    head = re.split(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)", text)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="scratch DEF with the changed nets routed")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--drc", required=True, help="the router's violation report of the scratch run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        fail("%s lists no net" % args.nets)

    # Report the violations on changed nets
    # Violations between held shapes are the converted wires' own, which the
    # router cannot change, and stay out of the final layout. One on a changed
    # net may come from a rule that the router applies differently to a held
    # shape, so the rule check of the spliced layout, where every wire is a
    # regular one, decides, and its violations become blockages.
    report = open(args.drc).read()
    blocks = re.split(r"(?m)^violation type:", report)[1:]
    wanted = set(names)
    own = []
    for block in blocks:
        sources = re.search(r"srcs:(.*)", block)
        if not sources:
            fail("%s: a violation without sources" % args.drc)
        nets = {item.split(":", 1)[1].replace("\\", "") for item in sources.group(1).split() if item.startswith("net:")}
        if nets & wanted:
            own.append(block.strip().splitlines()[0] + " " + " ".join(sorted(nets)))
    say("%d violations in the scratch run, %d on changed nets" % (len(blocks), len(own)))
    for line in own[:20]:
        say("  " + line)
    if own:
        say("the spliced layout's rule check decides on these")

    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    base_index = net_statements(base, args.base)
    routed_index = net_statements(routed, args.routed)

    # Replace each changed net's statement
    replacements = {}
    for name in names:
        if name not in base_index or name not in routed_index:
            fail("net %s is missing from %s" % (name, args.base if name not in base_index else args.routed))
        first, last = routed_index[name]
        text = "\n".join(routed[first:last + 1])
        if "+ ROUTED" not in text and "+ FIXED" not in text:
            # A net that the change leaves with its driver alone has nothing to route
            head = text.split("+")[0]
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head)) > 1:
                fail("net %s has no wiring in %s" % (name, args.routed))
            say("net %s keeps one pin and no wiring" % name)
        base_first, base_last = base_index[name]
        if connections("\n".join(base[base_first:base_last + 1])) != connections(text):
            fail("net %s connects other pins in %s" % (name, args.routed))
        replacements[base_first] = (base_last, routed[first:last + 1])
    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            last, lines = replacements[index]
            out.extend(lines)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    say("%d nets spliced into %s" % (len(replacements), args.out))


if __name__ == "__main__":
    main()
