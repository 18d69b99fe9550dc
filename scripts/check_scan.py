#!/usr/bin/env python3
"""Compare the scan shift simulation with the scan maps"""

import argparse
import re
import sys

LANES = 4
TOP_CHAINS = 12
LANE_CHAINS = 16
LIMIT = 900


def read_map(path):
    # Read chain, length and parity of each row
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("chain", "length", "parity"):
            if column not in header:
                raise ValueError(f"{path}: no column {column}")
        for line in handle:
            if not line.strip():
                continue
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            chains[int(fields["chain"])] = (int(fields["length"]), fields["parity"])
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the scan shift bench")
    parser.add_argument("--top-map", required=True)
    parser.add_argument("--lane-map", required=True)
    args = parser.parse_args()

    try:
        top = read_map(args.top_map)
        lane = read_map(args.lane_map)
    except (OSError, ValueError) as error:
        print(f"check_scan: FAIL {error}")
        return 1

    # Expect every chain of the top and of each lane placement
    expected = {}
    for chain in range(TOP_CHAINS):
        expected[chain] = top.get(chain)
    for index in range(LANES):
        for chain in range(LANE_CHAINS):
            expected[TOP_CHAINS + LANE_CHAINS * index + chain] = lane.get(chain)

    measured = {}
    broken = set()
    passed_line = False
    with open(args.log) as handle:
        for line in handle:
            match = re.match(r"SCAN chain (\d+) length (\d+) parity (odd|even)$", line.strip())
            if match:
                measured[int(match.group(1))] = (int(match.group(2)), match.group(3))
            match = re.match(r"SCAN chain (\d+) broken$", line.strip())
            if match:
                broken.add(int(match.group(1)))
            if line.strip() == "BENCH PASS":
                passed_line = True

    failures = 0
    for chain in sorted(expected):
        want = expected[chain]
        got = measured.get(chain)
        if want is None:
            print(f"check_scan: FAIL chain {chain}: not in the scan maps")
            failures += 1
        elif chain in broken or got is None:
            print(f"check_scan: FAIL chain {chain}: broken in simulation, map says {want[0]} flops")
            failures += 1
        elif got != want or got[0] >= LIMIT:
            print(f"check_scan: FAIL chain {chain}: simulated {got[0]} {got[1]}, map {want[0]} {want[1]}, limit under {LIMIT}")
            failures += 1
    if not passed_line:
        print("check_scan: FAIL the bench did not end with BENCH PASS")
        failures += 1
    longest = max((value[0] for value in measured.values()), default=0)
    print(f"check_scan: {len(measured)} of {len(expected)} chains shift as mapped, longest {longest} flops, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
