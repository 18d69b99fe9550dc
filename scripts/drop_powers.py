#!/usr/bin/env python3
"""Print the powers that the drop stand-in takes, from the sign-off reports of both levels"""

import argparse
import json
import sys


def figure(path, name):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if name not in figures:
        raise ValueError(f"{path} has no figure {name}")
    return float(figures[name])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, help="the lane's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    args = parser.parse_args()
    try:
        lane = figure(f"{args.lane}/report.json", "power_mw")
        top = figure(f"{args.top}/report.json", "power_mw")
        macros = figure(f"{args.top}/report.json", "macro_power_mw")
    except (OSError, ValueError) as error:
        print(f"drop_powers: FAIL {error}", file=sys.stderr)
        return 1
    if not 0 < 4 * lane <= macros <= top:
        print(f"drop_powers: FAIL powers do not add up: lane {lane} mW, top macros {macros} mW, top {top} mW",
              file=sys.stderr)
        return 1
    print(f"DROP_LANE_POWER_MW={lane:.3f} DROP_TOP_MACRO_POWER_MW={macros:.3f} DROP_TOP_POWER_MW={top:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
