#!/usr/bin/env python3
"""IR drop summary for the hand-off"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

NETS = ["VDD", "VSS"]
SHOWN = 5
COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


class ReportError(Exception):
    pass


def say(text):
    print(f"report_ir: {text}", flush=True)


def read_analysis(text, source, net):
    """Read the figures of one analysis block of the router's drop report."""
    fields = {
        "net": r"Net\s*:\s*(\S+)",
        "supply": r"Supply voltage\s*:\s*(\S+) V",
        "worst": r"Worstcase IR drop\s*:\s*(\S+) V",
        "average": r"Average IR drop\s*:\s*(\S+) V",
        "percent": r"Percentage drop\s*:\s*(\S+) %",
    }
    blocks = [block for block in text.split("########## IR report #################")[1:]
              if re.search(rf"Net\s*:\s*{net}\s", block)]
    if len(blocks) != 1:
        raise ReportError(f"{source} holds {len(blocks)} drop reports of {net}, not one")
    block = blocks[0].split("######################################")[0]
    found = {}
    for key, pattern in fields.items():
        match = re.search(pattern, block)
        if not match:
            raise ReportError(f"{source}: the drop report of {net} has no {key} line")
        found[key] = match.group(1) if key == "net" else float(match.group(1))
    return found


def read_nodes(path, net, supply):
    """Read the node voltages of a net, worst drop first."""
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != COLUMNS:
            raise ReportError(f"{path} does not start with the columns {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS) or row[1] != net:
                raise ReportError(f"{path} line {number} cannot be parsed: {','.join(row)}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise ReportError(f"{path} line {number} cannot be parsed: {','.join(row)}") from None
            nodes.append({"instance": row[0].replace("\\", ""), "layer": row[2], "x": x, "y": y,
                          "drop_mv": abs(supply - volts) * 1000.0})
    if not nodes:
        raise ReportError(f"{path} holds no node")
    nodes.sort(key=lambda node: -node["drop_mv"])
    return nodes


def worst_nodes(nodes):
    shown = []
    seen = set()
    for node in nodes:
        if node["instance"] in seen:
            continue
        seen.add(node["instance"])
        shown.append(node)
        if len(shown) == SHOWN:
            break
    return shown


def table(columns, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def node_table(results):
    rows = []
    for net in NETS:
        for node in results[net]["nodes"]:
            rows.append([net, f"{node['drop_mv']:.1f}", f"{node['x']:.3f}", f"{node['y']:.3f}", node["layer"],
                         f"``{node['instance']}``"])
    return table(["Net", "Drop (mV)", "X (um)", "Y (um)", "Layer", "Instance"], rows)


def read_run(folder):
    """Read the drop check of a sign-off run, held to its own logs and node files."""
    report_path = Path(folder) / "report.json"
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check or "items" not in check:
        raise ReportError(f"{report_path} has no ir check")
    items = {item.get("name"): item for item in check["items"]}
    results = {}
    nominal = None
    for net in NETS:
        log = Path(folder) / "ir" / f"{net}.log"
        analysis = read_analysis(log.read_text(), log, net)
        if net == "VDD":
            nominal = analysis["supply"]
        item = items.get(f"drop/{net}")
        if item is None:
            raise ReportError(f"{report_path} has no item drop/{net}")
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$", item.get("text", ""))
        if not match:
            raise ReportError(f"{report_path}: drop/{net} reads '{item.get('text')}', which cannot be parsed")
        nodes = read_nodes(Path(folder) / "ir" / f"{net}.voltage.csv", net, analysis["supply"])
        worst = nodes[0]
        if abs(worst["drop_mv"] - float(match.group(3))) > 0.06 or abs(worst["drop_mv"] - analysis["worst"] * 1000.0) > 0.006 * worst["drop_mv"] + 0.01:
            raise ReportError(f"{net}: worst node {worst['drop_mv']:.2f} mV, log {analysis['worst'] * 1000.0:.2f} mV, report.json {match.group(3)} mV")
        if (abs(worst["x"] - float(match.group(5))) > 0.001 or abs(worst["y"] - float(match.group(6))) > 0.001):
            raise ReportError(f"{net}: worst node at ({worst['x']}, {worst['y']}), report.json at ({match.group(5)}, {match.group(6)})")
        status = item.get("status", "?") + (", pending" if item.get("pending") else "")
        results[net] = {"percent": float(match.group(1)), "limit": float(match.group(2)), "worst_mv": worst["drop_mv"],
                        "average_mv": analysis["average"] * 1000.0, "status": status, "nodes": worst_nodes(nodes)}
        say(f"{folder} {net}: {results[net]['percent']:.2f}% ({worst['drop_mv']:.2f} mV), limit {match.group(2)}%, {status}")
    return results, nominal, check.get("status", "?"), check.get("notes", [])


def read_stand_in(folder):
    """Read the drop stand-in's log and node files."""
    log = Path(folder) / "drop.log"
    text = log.read_text()
    verdict = re.search(r"^lane_pin_drop: (pass|FAIL),? worst drop ([\d.]+)%, limit ([\d.]+)%$", text, re.M)
    powers = re.search(r"^lane_pin_drop: (\d+ lanes at .*)$", text, re.M)
    if not verdict or not powers:
        raise ReportError(f"{log} has no verdict or no power line")
    results = {}
    for net in NETS:
        analysis = read_analysis(text, log, net)
        line = re.search(rf"^lane_pin_drop: {net} worst drop ([\d.]+) mV, ([\d.]+)%$", text, re.M)
        if not line:
            raise ReportError(f"{log} has no worst drop line for {net}")
        nodes = read_nodes(Path(folder) / f"{net}.voltage.csv", net, analysis["supply"])
        # The log keeps three significant digits of the analysis, so the worst node is held to that.
        if abs(nodes[0]["drop_mv"] - float(line.group(1))) > 0.006 * nodes[0]["drop_mv"] + 0.01:
            raise ReportError(f"{net}: worst node {nodes[0]['drop_mv']:.3f} mV, log {line.group(1)} mV")
        results[net] = {"percent": float(line.group(2)), "limit": float(verdict.group(3)), "worst_mv": float(line.group(1)),
                        "average_mv": analysis["average"] * 1000.0, "status": verdict.group(1), "nodes": worst_nodes(nodes)}
        say(f"{folder} {net}: {line.group(2)}% ({line.group(1)} mV), limit {verdict.group(3)}%")
    return results, verdict.group(1), powers.group(1)


def net_table(results):
    rows = [[net, f"{results[net]['worst_mv']:.2f}", f"{results[net]['percent']:.2f}", f"{results[net]['limit']:g}",
             f"{results[net]['average_mv']:.2f}", results[net]["status"]] for net in NETS]
    return table(["Net", "Worst drop (mV)", "Worst drop (%)", "Limit (%)", "Average drop (mV)", "Status"], rows)


def main():
    parser = argparse.ArgumentParser(description="Summarize the static IR drop of a level.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--drop", help="folder of the drop stand-in, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        results, nominal, status, notes = read_run(args.run)
        sources = [f"the sign-off run of {args.design}"]
        title = f"{args.design} IR drop"
        lines = ["", "", title, "=" * len(title), "",
                 f"This summary gives you the worst static drop of {args.design} on each supply net, against "
                 f"{nominal:g} V, and the {SHOWN} worst nodes of each net with the instance and layer there. "
                 "An instance is listed once, at its worst terminal.", ""]
        heading = f"Sign-off run of {args.design}"
        lines += [heading, "-" * len(heading), ""]
        verdicts = {"pass": "passes", "fail": "fails", "open": "fails and stands on the pending list"}
        if status not in verdicts:
            raise ReportError(f"the ir check of {args.run} has the status {status}")
        text = f"The drop check of the sign-off run {verdicts[status]}."
        if notes:
            text += " The run notes " + " and ".join(f'"{note}"' for note in notes) + "."
        lines += [text, ""] + net_table(results) + node_table(results)
        if args.drop:
            sources.append("the drop stand-in (make drop-check)")
            stand_in, verdict, powers = read_stand_in(args.drop)
            heading = "Drop stand-in"
            lines += [heading, "-" * len(heading), "",
                      "The drop stand-in solves the same grid with the router's own drop analysis and spreads each "
                      f"lane's current over the lane's supply pins. It {'passes' if verdict == 'pass' else 'fails'}. "
                      f"It takes {powers}.", ""]
            lines += net_table(stand_in) + node_table(stand_in)
        lines[0] = f".. Generated by scripts/handoff/report_ir.py from {' and '.join(sources)}; do not edit."
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(lines))
        say(f"wrote {out}")
    except (ReportError, OSError, ValueError, json.JSONDecodeError) as error:
        say(f"FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
