#!/usr/bin/env python3
"""Timing summary for the hand-off"""

import argparse
import json
import re
import sys
from pathlib import Path

MODES = ["func", "bist", "shift", "capture"]
CORNERS = ["SS", "FF"]
SHOWN = 3


class ReportError(Exception):
    pass


def say(text):
    print(f"report_timing: {text}", flush=True)


def read_paths(path, scale):
    """Read the paths of a timing report, with slack in ps."""
    paths = []
    current = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        for key in ("Startpoint", "Endpoint"):
            if text.startswith(f"{key}:"):
                words = text.split()
                if len(words) < 2:
                    raise ReportError(f"{path} line {number} cannot be parsed: {text}")
                if key == "Startpoint":
                    if current is not None:
                        raise ReportError(f"{path} line {number}: a path before it has no slack")
                    current = {"line": number}
                elif current is None or "start" not in current:
                    raise ReportError(f"{path} line {number}: an endpoint without a startpoint")
                current["start" if key == "Startpoint" else "end"] = words[1]
        if text.startswith("Path Type:"):
            match = re.match(r"Path Type: (max|min)$", text)
            if not match or current is None:
                raise ReportError(f"{path} line {number} cannot be parsed: {text}")
            current["type"] = match.group(1)
        if "slack (" in text:
            match = re.match(r"(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)$", text)
            if not match or current is None:
                raise ReportError(f"{path} line {number} cannot be parsed: {text}")
            for key in ("start", "end", "type"):
                if key not in current:
                    raise ReportError(f"{path}: the path of line {current['line']} has no {key}")
            current["slack"] = float(match.group(1)) * scale
            paths.append(current)
            current = None
    if current is not None:
        raise ReportError(f"{path}: the path of line {current['line']} has no slack")
    if not paths:
        raise ReportError(f"{path} holds no path")
    return paths


def read_flat(folder, mode, corner):
    """Read one flat timing log with its closing figures."""
    path = Path(folder) / f"{mode}-{corner}.log"
    if not path.is_file():
        raise ReportError(f"no flat timing log {path}")
    paths = read_paths(path, 1.0)
    summary = verdict = None
    ports = {}
    for line in path.read_text().splitlines():
        match = re.match(r"flat_timing: (\w+) (\w+) from (\S+) (setup|hold) slack (\S+) ps over (\d+) endpoints$", line)
        if match:
            if (match.group(1), match.group(2)) != (mode, corner):
                raise ReportError(f"{path} reports {match.group(1)} {match.group(2)}")
            entry = ports.setdefault(match.group(3), {})
            entry[match.group(4)] = float(match.group(5))
            entry["endpoints"] = int(match.group(6))
        match = re.match(r"flat_timing: (\w+) (\w+) setup WNS (\S+) ps TNS (\S+) ps, hold WNS (\S+) ps$", line)
        if match:
            if (match.group(1), match.group(2)) != (mode, corner):
                raise ReportError(f"{path} reports {match.group(1)} {match.group(2)}")
            summary = (float(match.group(3)), float(match.group(5)))
        match = re.match(rf"flat_timing: (pass|FAIL) {mode} {corner}$", line)
        if match:
            verdict = match.group(1)
    if summary is None or verdict is None:
        raise ReportError(f"{path} has no closing figures or verdict")
    for check, kind, figure in (("setup", "max", summary[0]), ("hold", "min", summary[1])):
        listed = [item["slack"] for item in paths if item["type"] == kind]
        if not listed:
            raise ReportError(f"{path} lists no {check} path")
        if abs(min(listed) - figure) > 0.051:
            raise ReportError(f"{path}: worst listed {check} path {min(listed):.1f} ps, closing figure {figure:.1f} ps")
    for port, entry in ports.items():
        if "setup" not in entry or "hold" not in entry:
            raise ReportError(f"{path} gives {port} no setup or no hold figure")
    return {"setup": summary[0], "hold": summary[1], "verdict": verdict, "paths": paths, "source": path, "ports": ports}


def read_run(folder, mode, corner, report):
    """Read one mode and corner of a sign-off run, held to its recorded figures."""
    result = {"paths": []}
    for check, kind in (("setup", "max"), ("hold", "min")):
        path = Path(folder) / "timing" / mode / corner / f"{check}.rpt"
        if not path.is_file():
            raise ReportError(f"no report {path}")
        paths = read_paths(path, 1000.0)
        if any(item["type"] != kind for item in paths):
            raise ReportError(f"{path} holds paths that are not {kind} paths")
        key = f"{check}_slack_{mode}_{corner}_ns"
        figure = report.get("figures", {}).get(key)
        if not isinstance(figure, (int, float)):
            raise ReportError(f"{folder}/report.json has no figure {key}")
        worst = min(item["slack"] for item in paths)
        if abs(worst - figure * 1000.0) > 0.051:
            raise ReportError(f"{path}: worst path {worst:.1f} ps, report.json {figure * 1000.0:.1f} ps")
        result[check] = figure * 1000.0
        result["paths"].extend(paths)
    return result


def table(columns, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def name(text):
    return f"``{text}``"


def section(title, text, results):
    """Write the figures and the worst paths of one source."""
    lines = [title, "-" * len(title), "", text, ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            item = results[(mode, corner)]
            rows.append([mode, corner, f"{item['setup']:+.1f}", f"{item['hold']:+.1f}"])
    lines += table(["Mode", "Corner", "Worst setup slack (ps)", "Worst hold slack (ps)"], rows)
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for port, entry in sorted(results[(mode, corner)].get("ports", {}).items()):
                rows.append([mode, corner, name(port), f"{entry['setup']:+.1f}", f"{entry['hold']:+.1f}",
                             f"{entry['endpoints']:,}"])
    if rows:
        lines += ["A mode that must time a port lists the worst slack of the paths that start there.", ""]
        lines += table(["Mode", "Corner", "Port", "Setup slack (ps)", "Hold slack (ps)", "Endpoints"], rows)
    lines += [f"The {SHOWN} worst paths of each check follow, as the reports list them.", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            for check, kind in (("setup", "max"), ("hold", "min")):
                listed = sorted((item for item in results[(mode, corner)]["paths"] if item["type"] == kind),
                                key=lambda item: item["slack"])[:SHOWN]
                for item in listed:
                    rows.append([mode, corner, check, f"{item['slack']:+.1f}", name(item["start"]), name(item["end"])])
    lines += table(["Mode", "Corner", "Check", "Slack (ps)", "Startpoint", "Endpoint"], rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Summarize setup and hold of every mode at SS and FF.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--run", required=True, help="sign-off run folder of the level")
    parser.add_argument("--flat", help="flat timing logs, for the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        report_path = Path(args.run) / "report.json"
        report = json.loads(report_path.read_text())
        if report.get("top") != args.design:
            raise ReportError(f"{report_path} is a run of {report.get('top')}, not {args.design}")
        run_name = report.get("name")
        sources = [f"the sign-off run {run_name}"]
        flat = {}
        if args.flat:
            sources.insert(0, "the flat timing logs")
            for mode in MODES:
                for corner in CORNERS:
                    flat[(mode, corner)] = read_flat(args.flat, mode, corner)
                    item = flat[(mode, corner)]
                    say(f"flat {mode} {corner}: setup {item['setup']:+.1f} ps, hold {item['hold']:+.1f} ps, {item['verdict']}")
        run = {}
        for mode in MODES:
            for corner in CORNERS:
                run[(mode, corner)] = read_run(args.run, mode, corner, report)
                item = run[(mode, corner)]
                say(f"{args.design} {mode} {corner}: setup {item['setup']:+.1f} ps, hold {item['hold']:+.1f} ps")

        # Write the summary
        title = f"{args.design} timing"
        lines = [f".. Generated by scripts/handoff/report_timing.py from {' and '.join(sources)}; do not edit.", "",
                 title, "=" * len(title), "",
                 f"This summary gives you the worst setup and hold slack of {args.design} in the modes func, bist, "
                 "shift and capture at the SS and FF corners, with the start and end points of the worst paths. "
                 "Slack is in ps, and a positive figure means that the check is met.", ""]
        if flat:
            failed = [f"{mode} {corner}" for (mode, corner), item in flat.items() if item["verdict"] != "pass"]
            verdict = "passes in every mode and corner" if not failed else f"fails in {', '.join(failed)}"
            lines += section("Flat timing of the top and its four lanes",
                             "The static timer reads the routed top with the routed netlist and parasitics of the lane "
                             f"in each of the four lane places, so paths inside the lanes count too. Flat timing {verdict}.",
                             flat)
        status = report.get("checks", {}).get("slack", {}).get("status")
        verdicts = {"pass": "passes", "fail": "fails", "open": "fails and stands on the pending list"}
        if status not in verdicts:
            raise ReportError(f"{report_path} has no slack check that passed, failed or is open")
        text = (f"The sign-off run {run_name} reads the routed layout of {args.design} with fresh parasitics. "
                f"Its slack check {verdicts[status]}.")
        if flat:
            text += " It times each lane by the lane's timing view, so paths inside the lanes are left to the flat run."
        lines += section(f"Sign-off run {run_name}", text, run)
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
