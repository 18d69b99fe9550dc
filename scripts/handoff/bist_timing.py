#!/usr/bin/env python3
"""BIST timing summary of both corners"""

import argparse
import sys
from pathlib import Path

GROUP_BLOCKS = {
    "lanes_0_1": ("collars", "controllers", "lane_edge"),
    "lanes_2_3": ("collars", "controllers", "lane_edge"),
    "staging": ("collars", "controllers"),
    "all": ("sequencer",),
}
CHECKS = ("setup", "hold")


def say(text):
    print(f"bist_timing: {text}", flush=True)


def read_rows(path, corner):
    rows = {}
    lines = [line.rstrip("\n") for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0].split("\t")[0] != "corner":
        raise ValueError(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] != corner:
            raise ValueError(f"{path}: unreadable line: {line}")
        rows[(fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5], fields[6])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", required=True, help="CORNER=FILE written by bist_timing.tcl")
    parser.add_argument("--period", default="0.740", help="clock period in ns")
    parser.add_argument("--out", required=True, help="summary to write")
    args = parser.parse_args()

    table = []
    problems = []
    worst = {}
    for item in args.corner:
        corner, _, path = item.partition("=")
        try:
            rows = read_rows(path, corner)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue

        # Take every block of every group at both checks
        for group, blocks in GROUP_BLOCKS.items():
            for block in blocks:
                for check in CHECKS:
                    entry = rows.get((group, block, check))
                    if entry is None:
                        problems.append(f"{corner} {group} {block} {check}: no path")
                        continue
                    slack, start, end = entry
                    table.append((corner, group, block, check, f"{slack:.1f}", start, end))
                    if slack < 0:
                        problems.append(f"{corner} {group} {block} {check}: slack {slack:.1f} ps")
                    if (corner, check) not in worst or slack < worst[(corner, check)][0]:
                        worst[(corner, check)] = (slack, group, block)

    # Write the table and the worst of each corner
    header = ("corner", "group", "block", "check", "slack_ps", "startpoint", "endpoint")
    lines = [f"# Written by scripts/handoff/bist_timing.py, mode bist, period {args.period} ns, "
             "from the sign-off layouts of spf_top and its four lanes",
             "\t".join(header)]
    lines += ["\t".join(row) for row in table]
    for (corner, check), (slack, group, block) in sorted(worst.items()):
        summary = f"{corner} {check}: worst {slack:.1f} ps, {group} {block}"
        lines.append(f"# {summary}")
        say(summary)
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"wrote {len(table)} paths to {args.out}")
    for problem in problems:
        say(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
