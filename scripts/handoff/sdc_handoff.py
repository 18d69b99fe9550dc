#!/usr/bin/env python3
"""Stand-alone SDC of one level and mode"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

RECORDED = {
    "set_timing_derate", "set_case_analysis", "set_false_path", "set_multicycle_path", "set_max_delay",
    "set_min_delay", "set_disable_timing", "set_clock_groups", "set_sense", "set_logic_zero", "set_logic_one",
}
KNOWN_WARNING = re.compile(r"^Warning 1212: \S+ line \d+, timing group from output port\.$")
OBJECT = re.compile(r"\[get_(?:pins|ports|cells|nets|lib_cells|clocks) \{([^}]*)\}\]")


class HandoffError(Exception):
    pass


def say(text):
    print(f"sdc_handoff: {text}", flush=True)


def run_session(sta, env, log_path, done):
    """Run one timer session and hold its log to the lines that the script prints."""
    with open(log_path, "w") as log:
        status = subprocess.run(shlex.split(sta) + [str(Path(__file__).with_name("sdc_timing.tcl"))],
                                env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    lines = Path(log_path).read_text().splitlines()
    for line in lines:
        if line.startswith("sdc_timing: "):
            print(line, flush=True)
    strange = [line for line in lines if line.strip() and not line.startswith("sdc_timing: ")
               and not KNOWN_WARNING.match(line)]
    if strange:
        raise HandoffError(f"unexpected lines in {log_path}, first: {strange[0]}")
    if status != 0 or not any(line.startswith(done) for line in lines):
        raise HandoffError(f"the session ended without '{done}' (exit {status}), see {log_path}")


def read_calls(path):
    """Read the exception calls that the write session recorded."""
    calls = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 5 or not fields[2].isdigit():
            raise HandoffError(f"{path} line {number} cannot be parsed: {line}")
        command, source, at, words, names = fields
        calls.append({"command": command, "file": source, "line": int(at), "words": words.split(),
                      "names": set(names.split()), "used": False})
    if not calls:
        raise HandoffError(f"{path} records no exception or derate")

    # Mark a case value that a later call sets anew or removes on the same objects
    # The capture constraints read the shift ones and free scan_en, which they hold at 1. A removal leaves
    # nothing in the written SDC, so it is marked as well.
    for index, call in enumerate(calls):
        if call["command"] == "unset_case_analysis":
            if not call["names"]:
                raise HandoffError(f"{call['file']} line {call['line']}: unset_case_analysis names no object")
            call["used"] = True
            continue
        if call["command"] != "set_case_analysis":
            continue
        for later in calls[index + 1:]:
            if later["command"] in ("set_case_analysis", "unset_case_analysis") and call["names"] \
                    and call["names"] <= later["names"]:
                call["used"] = True
                break
    return calls


def reason_above(source_lines, at, path):
    """Return the comment block above a source line, across the commands of the same group."""
    index = at - 2
    while index >= 0:
        text = source_lines[index].strip()
        if text.startswith("#"):
            break
        if not text or text.endswith("{") or text.startswith("}"):
            raise HandoffError(f"{path} line {at} has no comment above it")
        index -= 1
    block = []
    while index >= 0 and source_lines[index].strip().startswith("#"):
        block.insert(0, source_lines[index].strip().lstrip("#").strip())
        index -= 1
    if not block:
        raise HandoffError(f"{path} line {at} has no comment above it")
    return tuple(block)


def statements(path):
    """Split a written SDC into statements, each as one line and as written."""
    found = []
    current = ""
    written = []
    for line in Path(path).read_text().splitlines():
        written.append(line)
        current = f"{current} {line.strip()}" if current else line
        if current.endswith("\\"):
            current = current[:-1]
            continue
        found.append((current, written))
        current = ""
        written = []
    if current:
        raise HandoffError(f"{path} ends inside a continued line")
    return found


def annotate(written, calls, header, mode):
    """Put the source reason above each exception and derate of the written SDC."""
    sources = {}
    output = list(header)
    previous_reason = None
    delays_seen = False
    banner = re.compile(r"^#+$")
    for text, lines in statements(written):
        stripped = text.strip()
        if banner.match(stripped) or stripped == "# Created by write_sdc":
            continue
        if stripped.startswith("#"):
            output.extend(["", stripped])
            previous_reason = None
            continue
        if not stripped:
            continue
        command = stripped.split()[0]
        if command in ("set_input_delay", "set_output_delay") and not delays_seen:
            delays_seen = True
            if "-reference_pin" in stripped:
                output.append("")
                output.append("# Port delays count from the clock arrival at the reference pin, the register clock pin")
                output.append("# nearest the mean clock arrival of the routed layout at SS.")
        if command in RECORDED:
            names = set()
            for group in OBJECT.findall(stripped):
                names.update(group.split())
            value = stripped.split()[1] if command == "set_case_analysis" else None
            candidates = []
            for call in calls:
                if call["command"] != command:
                    continue
                if value is not None and (not call["words"] or call["words"][0] != value):
                    continue
                if (names and names <= call["names"]) or (not names and not call["names"]):
                    candidates.append(call)
            if not candidates:
                raise HandoffError(f"mode {mode}: no source line gives '{stripped[:120]}'")
            reasons = set()
            for call in candidates:
                call["used"] = True
                if call["file"] not in sources:
                    sources[call["file"]] = Path(call["file"]).read_text().splitlines()
                reasons.add(reason_above(sources[call["file"]], call["line"], call["file"]))
            if len(reasons) != 1:
                raise HandoffError(f"mode {mode}: '{stripped[:120]}' matches source lines with different reasons")
            reason = reasons.pop()
            if reason != previous_reason:
                if output[-1].strip() and not output[-1].startswith("#"):
                    output.append("")
                output.extend(f"# {line}" for line in reason)
                previous_reason = reason
        elif previous_reason is not None:
            output.append("")
            previous_reason = None
        output.extend(lines)
    unused = [call for call in calls if not call["used"]]
    if unused:
        call = unused[0]
        raise HandoffError(f"mode {mode}: {call['command']} of {call['file']} line {call['line']} is not in the written SDC")
    return output


def main():
    parser = argparse.ArgumentParser(description="Write and check the stand-alone SDC of one level and mode.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True, help="project SDC")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--sta", required=True, help="timer command line")
    parser.add_argument("--out", required=True, help="stand-alone SDC")
    parser.add_argument("--work", required=True, help="folder for the raw SDC and the logs")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    raw = work / f"{args.mode}.raw.sdc"
    slack = work / f"{args.mode}.slack"
    out = Path(args.out)
    for stale in (raw, slack, Path(f"{raw}.calls"), out):
        stale.unlink(missing_ok=True)
    env = dict(os.environ, SDC_DESIGN=args.design, SDC_MODE=args.mode, SDC_NETLIST=args.netlist,
               SDC_SPEF=args.spef, SDC_LIBS=" ".join(args.libs), SDC_SLACK=str(slack))

    try:
        # Source the project constraints and write them out
        say(f"{args.design} {args.mode}: sourcing {args.source}")
        run_session(args.sta, dict(env, SDC_ROLE="write", SDC_SOURCE=args.source, SDC_WRITTEN=str(raw)),
                    work / f"{args.mode}.write.log", "sdc_timing: wrote ")

        # Add the header and the reasons
        calls = read_calls(f"{raw}.calls")
        header = [
            f"# Generated by scripts/handoff/sdc_handoff.py from {args.source}, mode {args.mode}; do not edit",
            f"# Stand-alone constraints of {args.design} for its routed layout, written by the static timer at SS.",
            "# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.",
            "# Each exception and derate carries the reason given in the project constraints.",
            "set_units -time ps -capacitance fF",
        ]
        lines = annotate(raw, calls, header, args.mode)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text("\n".join(lines) + "\n")
        say(f"{args.design} {args.mode}: wrote {out} with {len(calls)} reasoned calls")

        # Read it back into a fresh session and compare the slack
        run_session(args.sta, dict(env, SDC_ROLE="check", SDC_WRITTEN=str(out)),
                    work / f"{args.mode}.check.log", "sdc_timing: pass ")
    except (HandoffError, OSError) as error:
        out.unlink(missing_ok=True)
        say(f"FAIL {args.design} {args.mode}: {error}")
        return 1
    say(f"pass {args.design} {args.mode}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
