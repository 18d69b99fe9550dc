#!/usr/bin/env python3
"""BIST runs on the routed netlists"""

import argparse
import concurrent.futures
import csv
import re
import subprocess
import sys
import time
from pathlib import Path

STATUS = re.compile(r"BIST status beat: bist_cycles (\d+), (\d+) edges .*, bist_fail ([0-9a-fA-F]+)$")
STUCK = re.compile(r"^(\S+): read bit (\d+) stuck at ([01])$")


def say(text):
    print(f"bist_gates: {text}", flush=True)


def read_map(path):
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines, delimiter="\t"))
    for row in rows:
        row["fail_bit"] = int(row["fail_bit"])
        row["bits"] = int(row["bits"])
    return rows


# Run the bench once and keep its log
def run(program, plusargs, log, limit):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            code = subprocess.run([program] + plusargs, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=limit).returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    seconds = time.monotonic() - start
    text = Path(log).read_text(errors="replace").splitlines()
    own = [line for line in text if not line.startswith("- ")]
    passed = code == 0 and bool(own) and own[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in text)
    beats = [STATUS.search(line) for line in text]
    beats = [(int(m.group(1)), int(m.group(3), 16)) for m in beats if m]
    stuck = [STUCK.match(line) for line in text]
    stuck = [(m.group(1), int(m.group(2)), m.group(3)) for m in stuck if m]
    return {"code": code, "passed": passed, "beats": beats, "stuck": stuck, "seconds": seconds}


def bits_of(value):
    return [bit for bit in range(value.bit_length()) if value >> bit & 1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--program", required=True, help="bench built on the routed netlists")
    parser.add_argument("--map", required=True, help="BIST map")
    parser.add_argument("--logs", required=True, help="folder for the run logs")
    parser.add_argument("--period", default="0.740", help="clock period in ns")
    parser.add_argument("--jobs", type=int, default=2, help="runs side by side")
    parser.add_argument("--limit", type=int, default=900, help="seconds a run may take")
    parser.add_argument("--summary", required=True, help="table to write")
    args = parser.parse_args()

    if not Path(args.program).is_file():
        say(f"FAIL no bench program at {args.program}")
        return 1
    rows = read_map(args.map)
    if not rows:
        say(f"FAIL no memories in {args.map}")
        return 1
    logs = Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    period = f"+period_ns={args.period}"
    failures = []

    # Run BIST on the fault-free netlists
    say(f"bist run on the routed netlists at {args.period} ns")
    clean = run(args.program, ["+test=bist", period], logs / "bist.log", args.limit)
    fail_fields = [value for _, value in clean["beats"]]
    say(f"bist run: {'BENCH PASS' if clean['passed'] else 'no pass'}, {len(clean['beats'])} status beats, "
        f"bist_fail {' '.join(f'{value:x}' for value in fail_fields)}, {clean['seconds']:.0f} s")
    if not clean["passed"] or len(clean["beats"]) != 2 or any(fail_fields):
        failures.append("bist run: it must pass with two status beats and every fail bit 0")

    # Stick one read bit in each memory in turn
    # Even memories get a bit stuck at 1 and odd ones a bit stuck at 0, each
    # at its own bit position, so that the runs cover both polarities and
    # many data bits.
    def fault_run(row):
        number = row["fail_bit"]
        bit = number % row["bits"]
        polarity = "1" if number % 2 == 0 else "0"
        pattern = "+stuck_macro" if polarity == "1" else "+stuck0_macro"
        index = "+stuck_bit" if polarity == "1" else "+stuck0_bit"
        plusargs = ["+test=bist_fault", f"{pattern}={row['memory']}", f"{index}={bit}", period]
        result = run(args.program, plusargs, logs / f"bist_fault_{number:02d}.log", args.limit)
        result.update(row=row, bit=bit, polarity=polarity)
        return result

    say(f"{len(rows)} bist_fault runs, {args.jobs} side by side")
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for result in pool.map(fault_run, rows):
            row = result["row"]
            number = row["fail_bit"]
            flagged = bits_of(result["beats"][0][1]) if result["beats"] else []
            models = [entry for entry in result["stuck"] if (entry[1], entry[2]) == (result["bit"], result["polarity"])]
            ok = (result["passed"] and flagged == [number] and len(result["stuck"]) == 1 and len(models) == 1)
            result.update(flagged=flagged, ok=ok)
            results.append(result)
            say(f"[{len(results)}/{len(rows)}] {row['memory']}: bit {result['bit']} stuck at {result['polarity']}, "
                f"flagged {flagged or 'none'}, {result['seconds']:.0f} s, {'pass' if ok else 'MISS'}")
            if not ok:
                failures.append(f"fail bit {number} ({row['memory']}): flagged {flagged}, "
                                f"{len(result['stuck'])} memory models took the fault, bench "
                                f"{'passed' if result['passed'] else 'did not pass'}, see {logs / f'bist_fault_{number:02d}.log'}")

    # Print and keep the table
    header = ("fail_bit", "memory", "group", "stuck", "flagged", "bist_cycles", "seconds", "result")
    table = ["\t".join(header)]
    for result in results:
        row = result["row"]
        cycles = result["beats"][0][0] if result["beats"] else "-"
        table.append("\t".join(str(item) for item in (
            row["fail_bit"], row["memory"], row["power_group"], f"bit {result['bit']} at {result['polarity']}",
            ",".join(str(bit) for bit in result["flagged"]) or "none", cycles, f"{result['seconds']:.0f}",
            "pass" if result["ok"] else "MISS")))
    print("\n".join(table), flush=True)
    caught = sum(result["ok"] for result in results)
    total_seconds = clean["seconds"] + sum(result["seconds"] for result in results)
    verdict = (f"bist run {'clean' if clean['passed'] and not any(fail_fields) else 'FAILED'}, "
               f"{caught} of {len(rows)} memories flag their own bit and no other, {total_seconds:.0f} s of runs")
    Path(args.summary).write_text(f"# Written by scripts/handoff/bist_gates.py, period {args.period} ns\n"
                                  + "\n".join(table) + f"\n# {verdict}\n")
    for failure in failures:
        say(f"FAIL {failure}")
    say(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
