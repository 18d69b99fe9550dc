#!/usr/bin/env python3
"""Targets that the sign-off command does not measure"""

import argparse
import json
import re
import sys

IR_LIMIT_PCT = 3.0
SLVT_LIMIT_PCT = 25.0
PORT_WINDOW_PS = 30.0
PORT_CORNERS = ("SS", "TT", "FF")
CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)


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
    args = parser.parse_args()

    failures = 0
    checks = 0

    # Check the shared IR-drop budget
    # The lane's drop is fed at its M6 pins, which sit on the top's grid, so
    # the two drops add along the path from a bump to a lane cell.
    try:
        lane_drops = rail_drops(read_report(f"{args.lane}/report.json"), args.lane)
        top_drops = rail_drops(read_report(f"{args.top}/report.json"), args.top)
    except (OSError, ValueError) as error:
        return fail(f"ir: {error}")
    for rail in sorted(set(lane_drops) | set(top_drops)):
        checks += 1
        if rail not in lane_drops or rail not in top_drops:
            failures += fail(f"ir {rail}: missing at one level (lane {lane_drops.get(rail)}, top {top_drops.get(rail)})")
            continue
        total = lane_drops[rail] + top_drops[rail]
        line = f"ir {rail}: lane {lane_drops[rail]:.3f}% + top {top_drops[rail]:.3f}% = {total:.3f}%, limit {IR_LIMIT_PCT}%"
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
