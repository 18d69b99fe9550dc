"""Port budget table of one level"""

import argparse
import re
import sys
from collections import OrderedDict

DELAY = re.compile(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\]( -reference_pin \S+)? -(min|max) -add_delay \[get_ports \{([^}]+)\}\]$")
LOAD = re.compile(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$")
DRIVER = re.compile(r"^set_driving_cell -lib_cell (\S+) -pin \{?(\w+)\}? .*\[get_ports \{([^}]+)\}\]$")
CASE = re.compile(r"^set_case_analysis (\S+) \[get_ports \{([^}]+)\}\]$")


def read_constraints(path):
    """Return {port: {"direction", "max", "min", "load", "driver", "held"}} from a written SDC."""
    ports = {}
    with open(path) as file:
        for line in file:
            line = line.strip()
            if "[get_ports {" in line and " " in line.rpartition("[get_ports {")[2]:
                raise ValueError(f"{path}: more than one port in '{line}'")
            if match := DELAY.match(line):
                direction, value, _, _, side, port = match.groups()
                entry = ports.setdefault(port, {"direction": direction})
                entry[side] = float(value)
            elif match := LOAD.match(line):
                ports.setdefault(match.group(2), {})["load"] = float(match.group(1))
            elif match := DRIVER.match(line):
                ports.setdefault(match.group(3), {})["driver"] = match.group(1)
            elif match := CASE.match(line):
                ports.setdefault(match.group(2), {})["held"] = match.group(1)
            elif line.startswith(("set_input_delay", "set_output_delay", "set_load", "set_driving_cell")) or \
                    (line.startswith("set_case_analysis") and "[get_ports" in line):
                raise ValueError(f"{path}: cannot read '{line}'")
    return ports


def bus_and_bit(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def group_ports(ports, others):
    """Join the bits of each bus that share their figures."""
    groups = OrderedDict()
    for port in sorted(ports, key=bus_and_bit):
        entry = ports[port]
        if "direction" not in entry:
            continue
        base = bus_and_bit(port)[0]
        key = (base, entry["direction"], entry.get("max"), entry.get("min"), entry.get("load"), entry.get("driver"),
               entry.get("held"), tuple(other.get(port, {}).get("held") for other in others))
        groups.setdefault(key, []).append(port)
    return groups


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--mission", required=True, help="SDC written in func")
    parser.add_argument("--shift", required=True, help="SDC written in shift")
    parser.add_argument("--capture", required=True, help="SDC written in capture")
    parser.add_argument("--reference", required=True, help="registers the delays count from")
    parser.add_argument("--arrival", nargs="*", default=[], help="CORNER=FILE of the routed port timing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both modes
    try:
        mission = read_constraints(args.mission)
        shift = read_constraints(args.shift)
        capture = read_constraints(args.capture)
    except (OSError, ValueError) as error:
        print(f"budgets_table: FAIL {error}")
        return 1
    groups = group_ports(mission, (shift, capture))
    if not groups:
        print(f"budgets_table: FAIL {args.mission} holds no port delay")
        return 1

    # List each port group
    rows = []
    for (base, direction, high, low, load, driver, held, (shift_held, capture_held)), ports in groups.items():
        shifted = {shift.get(port, {}).get("max") for port in ports}
        captured = {capture.get(port, {}).get("max") for port in ports}
        if len(shifted) != 1 or None in shifted or len(captured) != 1 or None in captured:
            print(f"budgets_table: FAIL the ports of {base} differ or lack a delay in shift or capture")
            return 1
        if high is None or low is None:
            print(f"budgets_table: FAIL {base} lacks a max or min delay in func")
            return 1
        name = base if len(ports) == 1 and ports[0] == base else f"{base}, {len(ports)} bits"
        shifted = shifted.pop()
        captured = captured.pop()
        rows.append([f"``{name}``", direction, f"held at {held}" if held else f"{high:g}", f"{low:g}",
                     f"held at {shift_held}" if shift_held else f"{shifted:g}",
                     f"held at {capture_held}" if capture_held else f"{captured:g}",
                     "" if load is None else f"{load:g}", "" if driver is None else f"``{driver}``"])
    print(f"budgets_table: {args.design} has {len(rows)} port groups with {sum(len(ports) for ports in groups.values())} ports")

    # Read the mean clock arrival at each corner
    arrivals = []
    for item in args.arrival:
        corner, _, path = item.partition("=")
        try:
            with open(path) as file:
                found = [line.split("\t")[1].strip() for line in file if line.startswith("arrival\t")]
        except OSError as error:
            print(f"budgets_table: FAIL {error}")
            return 1
        if len(found) != 1:
            print(f"budgets_table: FAIL {path} holds no mean clock arrival")
            return 1
        arrivals.append([corner, f"{float(found[0]):.1f}"])
        print(f"budgets_table: {args.design} mean clock arrival at {corner} {float(found[0]):.1f} ps")

    # Write the document
    title = f"{args.design} port budgets"
    lines = [title, "=" * len(title), "",
             f"Generated by budgets_table.py from the constraints of {args.design} as the static timer read them.",
             "",
             f"Each delay lies outside {args.design} and counts from the mean clock arrival at {args.reference}.",
             "Input delays end at the port, and output delays start there. Times are in ps and loads in fF.",
             "A port that a mode holds by case analysis is not timed in it, and its column gives the value held.",
             ""]
    lines += table("Port delays", ["Ports", "Direction", "Max, func and bist", "Min", "Max, shift", "Max, capture", "Load",
                                   "Driver"], rows)
    if arrivals:
        lines += ["The mean clock arrival is measured on the routed layout with its sign-off parasitics, from the",
                  "``clk`` pin with no driving cell, as in the timing views.", ""]
        lines += table("Mean clock arrival", ["Corner", "Arrival (ps)"], arrivals)
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"budgets_table: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
