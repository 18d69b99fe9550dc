"""Timing view against the routed top"""

import argparse
import re
import sys
from collections import defaultdict

KINDS = ("setup", "hold", "clock_to_output_max", "clock_to_output_min", "combinational_max", "combinational_min")

# Sign of a difference (view less routed) that asks more of the chip than the routed top needs
PESSIMISTIC = {"setup": 1, "hold": 1, "clock_to_output_max": 1, "clock_to_output_min": -1,
               "combinational_max": 1, "combinational_min": -1}


def read_figures(path):
    """Return {(port, kind): ps} from a port timing file, or raise ValueError."""
    figures = {}
    ended = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end" and len(fields) == 1:
                ended = True
            elif fields[0] == "figure" and len(fields) == 4 and fields[2] in KINDS:
                figures[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] in ("period", "arrival") and len(fields) == 2:
                float(fields[1])
            else:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not ended:
        raise ValueError(f"{path}: ends early, without its end line")
    if not figures:
        raise ValueError(f"{path}: holds no figure")
    return figures


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--routed", required=True, help="figures of the routed top")
    parser.add_argument("--view", required=True, help="figures of the timing view")
    parser.add_argument("--percent", type=float, default=1.0)
    parser.add_argument("--floor-ps", type=float, default=0.5)
    args = parser.parse_args()

    # Read both sides
    try:
        routed = read_figures(args.routed)
        view = read_figures(args.view)
    except (OSError, ValueError) as error:
        print(f"views_compare: FAIL {error}")
        return 1

    # Compare each figure of each port
    worst = {}
    counts = defaultdict(int)
    failures = []
    pessimistic = []
    for key in sorted(set(routed) | set(view)):
        port, kind = key
        if key not in view:
            failures.append(f"{port} {kind}: {routed[key]:.2f} ps routed, missing from the view")
            continue
        if key not in routed:
            failures.append(f"{port} {kind}: {view[key]:.2f} ps in the view, missing from the routed top")
            continue
        difference = view[key] - routed[key]
        allowed = max(args.percent / 100 * abs(routed[key]), args.floor_ps)
        group = (group_of(port), kind)
        counts[group] += 1
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, port, allowed)
        if abs(difference) > allowed:
            text = (f"{port} {kind}: view {view[key]:.2f} ps, routed {routed[key]:.2f} ps, "
                    f"difference {difference:+.2f} ps against {allowed:.2f} ps")
            if difference * PESSIMISTIC[kind] > 0:
                pessimistic.append(text)
            else:
                failures.append(text)

    # Print each port group's worst difference
    for group in sorted(worst):
        difference, port, allowed = worst[group]
        print(f"views_compare: {args.corner} {group[0]} {group[1]}: {counts[group]} ports, "
              f"worst {difference:+.3f} ps at {port} (allowed {allowed:.2f} ps)")

    # List every port that does not agree
    # A view that asks more than the routed top needs is safe to use and is handed over with the port listed.
    for text in pessimistic:
        print(f"views_compare: {args.corner} disagrees, view pessimistic: {text}")
    for failure in failures:
        print(f"views_compare: {args.corner} disagrees, view optimistic: {failure}")
    if failures:
        print(f"views_compare: FAIL {args.corner}, {len(failures)} figures optimistic, {len(pessimistic)} pessimistic")
        return 1
    ports = len({port for port, _ in routed})
    print(f"views_compare: pass {args.corner}, {len(routed) - len(pessimistic)} figures of {ports} ports agree, "
          f"{len(pessimistic)} pessimistic")
    return 0


if __name__ == "__main__":
    sys.exit(main())
