#!/usr/bin/env python3
"""BIST map of the memories"""

import argparse
import itertools
import json
import re
import subprocess
import sys
from pathlib import Path

GENERATOR = "scripts/handoff/bist_map.py"
FAIL_FIELD_LSB = 64
GROUPS = ("lanes_0_1", "lanes_2_3", "staging")
COLUMNS_OUT = ("fail_bit", "status_bit", "memory", "macro", "words", "bits", "address_range",
               "power_group", "controller", "collar")
FLOPS = {"$dff", "$sdff", "$dffe", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe"}
GATES = {"$and", "$or"}


class MapError(Exception):
    pass


def say(text):
    print(f"bist_map: {text}", flush=True)


# Elaborate the RTL with its hierarchy and flat
def elaborate(design, platform, work):
    work.mkdir(parents=True, exist_ok=True)
    lib_dir = platform / "lib" / "NLDM"
    macros = []
    libs = []
    for name in design["macros"]:
        lib = lib_dir / f"{name}.lib"
        if lib.exists():
            macros.append(name)
            libs.append(lib)
    gates = sorted(lib_dir.glob("asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib"))
    if not macros or not gates:
        raise MapError(f"no macro or clock gate library found in {lib_dir}")
    libs.append(gates[0])
    script = "; ".join([
        "read_liberty -lib " + " ".join(str(lib) for lib in libs),
        "read_slang --keep-hierarchy " + " ".join(design["files"]) + f" --top {design['top']}",
        f"hierarchy -top {design['top']}",
        f"write_json {work / 'hierarchy.json'}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {work / 'flat.json'}",
    ])
    log = work / "yosys.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise MapError(f"elaboration failed, see {log}: {result.stderr.strip()[-400:]}")
    with open(work / "hierarchy.json") as handle:
        hierarchy = json.load(handle)
    with open(work / "flat.json") as handle:
        flat = json.load(handle)
    return macros, hierarchy, flat


# List every instance with the module it elaborates
def instances(hierarchy, top):
    modules = hierarchy["modules"]
    found = {}
    pending = [("", top)]
    while pending:
        prefix, module = pending.pop()
        for name, cell in modules[module].get("cells", {}).items():
            kind = cell["type"]
            if kind.startswith("$"):
                continue
            path = f"{prefix}{name}"
            found[path] = kind.split("$")[0]
            body = modules.get(kind)
            if body is not None and not body.get("attributes", {}).get("blackbox"):
                pending.append((f"{path}.", kind))
    return found


class Netlist:
    """Flat netlist with drivers, loads and names of each bit"""

    def __init__(self, flat, top):
        module = flat["modules"][top]
        self.cells = module["cells"]
        self.nets = {name: net["bits"] for name, net in module["netnames"].items()}
        self.names = {}
        for name, bits in self.nets.items():
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((name, index))
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output" or port in ("Q", "Y"):
                        self.drivers[bit] = (name, port, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, port, index))

    def bit(self, name, index=0):
        if name not in self.nets:
            raise MapError(f"net {name} not found in the elaborated design")
        return self.nets[name][index]

    # Follow a bit forward through registers and multiplexer data inputs
    def forward(self, start):
        seen = {start}
        pending = [start]
        while pending:
            bit = pending.pop()
            for name, port, index in self.loads.get(bit, []):
                cell = self.cells[name]
                kind = cell["type"]
                outputs = None
                if kind in FLOPS and port == "D":
                    outputs = [cell["connections"]["Q"][index]]
                elif kind == "$mux" and port in ("A", "B"):
                    outputs = [cell["connections"]["Y"][index]]
                elif kind == "$pmux" and port in ("A", "B"):
                    width = len(cell["connections"]["Y"])
                    outputs = [cell["connections"]["Y"][index % width]]
                for out in outputs or []:
                    if isinstance(out, int) and out not in seen:
                        seen.add(out)
                        pending.append(out)
        return seen

    # Follow a bit backward through data inputs, up to registers or named nets
    def backward(self, start, through_registers, stop):
        seen = {start}
        pending = [start]
        reached = []
        while pending:
            bit = pending.pop()
            if stop(bit):
                reached.append(bit)
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                continue
            name, port, index = driver
            cell = self.cells[name]
            kind = cell["type"]
            inputs = []
            if kind in FLOPS:
                if not through_registers:
                    reached.append(bit)
                    continue
                inputs = [cell["connections"]["D"][index]]
            elif kind == "$mux":
                inputs = [cell["connections"]["A"][index], cell["connections"]["B"][index]]
            elif kind in GATES and len(cell["connections"]["Y"]) == 1:
                inputs = [cell["connections"]["A"][0], cell["connections"]["B"][0]]
            for bit_in in inputs:
                if isinstance(bit_in, int) and bit_in not in seen:
                    seen.add(bit_in)
                    pending.append(bit_in)
        return reached

    def named_under(self, bit, prefix):
        return [(name, index) for name, index in self.names.get(bit, []) if name.startswith(prefix)]


# Number a memory by its place, as the interface numbers it
def numbered(path):
    lane = re.fullmatch(r"u_lane(\d)\.g_column\[(\d)\]\.u_column\.u_(accept|edge)_ram\.u_macro", path)
    if lane:
        return 12 * int(lane.group(1)) + int(lane.group(2)) + (6 if lane.group(3) == "edge" else 0), int(lane.group(1)) // 2
    staging = re.fullmatch(r"u_staging\.g_column\[(\d)\]\.u_(accept|edge)_ram\.u_macro", path)
    if staging:
        return 48 + int(staging.group(1)) + (6 if staging.group(2) == "edge" else 0), 2
    if path == "u_staging.u_bounds_ram.u_macro":
        return 60, 2
    raise MapError(f"memory {path} has no number in the interface's scheme")


# Trace each memory to its collar, controller, power group and fail bit
def trace(design, macros, hierarchy, flat):
    top = design["top"]
    kinds = instances(hierarchy, top)
    netlist = Netlist(flat, top)
    memories = sorted(path for path, kind in kinds.items() if kind in macros)
    controllers = [path for path, kind in kinds.items() if kind == "spf_bist_ctrl"]
    sequencers = [path for path, kind in kinds.items() if kind == "spf_bist_seq"]
    if len(sequencers) != 1:
        raise MapError(f"{len(sequencers)} BIST sequencers found, 1 expected")
    sequencer = sequencers[0]
    fail_width = len(netlist.nets.get(f"{sequencer}.bist_fail", []))
    say(f"{len(memories)} memories, {len(controllers)} controllers, sequencer {sequencer} with {fail_width} fail flags")

    rows = []
    for memory in memories:
        cell = netlist.cells.get(memory)
        if cell is None:
            raise MapError(f"memory {memory} missing from the flat design")
        wrapper = memory.rsplit(".", 1)[0]
        collars = [path for path, kind in kinds.items()
                   if kind == "spf_collar" and path.rsplit(".", 1)[0] == wrapper]
        if len(collars) != 1:
            raise MapError(f"{memory}: {len(collars)} collars beside it")
        collar = collars[0]

        # Check that the collar drives the memory
        if cell["connections"]["ce_in"][0] != netlist.bit(f"{collar}.macro_ce"):
            raise MapError(f"{memory}: ce_in does not come from {collar}")

        # Find the status bit that the fail flag reaches
        reached = netlist.forward(netlist.bit(f"{collar}.bist_fail"))
        status = sorted({index for bit in reached for name, index in netlist.names.get(bit, [])
                         if name.endswith("u_collector.status_word")})
        flags = sorted({index for bit in reached for name, index in netlist.names.get(bit, [])
                        if name == f"{sequencer}.bist_fail"})
        if len(status) != 1 or len(flags) != 1:
            raise MapError(f"{collar}: fail flag reaches status bits {status} and sequencer flags {flags}")
        if status[0] != flags[0] + FAIL_FIELD_LSB:
            raise MapError(f"{collar}: sequencer flag {flags[0]} lands on status bit {status[0]}")

        # Find the controller behind the memory enable
        registers = netlist.backward(cell["connections"]["ce_in"][0], False, lambda bit: False)
        owners = sorted({path for bit in registers for path in controllers if netlist.named_under(bit, f"{path}.")})
        if len(owners) != 1:
            raise MapError(f"{memory}: enabled by controllers {owners}")
        controller = owners[0]

        # Find the sequencer output that starts the controller
        prefix = f"{sequencer}."
        starts = netlist.backward(netlist.bit(f"{controller}.start"), True,
                                  lambda bit: bool(netlist.named_under(bit, prefix)))
        outputs = sorted({entry for bit in starts for entry in netlist.named_under(bit, prefix)
                          if entry[0] in (f"{prefix}lane_start", f"{prefix}staging_start")})
        if len(outputs) != 1:
            raise MapError(f"{controller}: started by {outputs}")
        name, index = outputs[0]
        group = index // 2 if name.endswith("lane_start") else 2

        address_bits = len(cell["connections"]["addr_in"])
        words = 1 << address_bits
        rows.append({
            "fail_bit": flags[0],
            "status_bit": status[0],
            "memory": memory,
            "macro": cell["type"],
            "words": words,
            "bits": len(cell["connections"]["rd_out"]),
            "address_range": f"0-{words - 1}",
            "power_group": GROUPS[group],
            "controller": controller,
            "collar": collar,
            "group_index": group,
        })
    rows.sort(key=lambda row: row["fail_bit"])
    return rows, fail_width


# Read the package constants
def package_constants(path):
    constants = {}
    text = Path(path).read_text()
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        value = value.replace("$clog2", "clog2").replace("/", "//")
        constants[name] = eval(value, {"__builtins__": {}, "clog2": lambda n: max(0, (n - 1).bit_length())}, constants)
    return constants


# Read the bench's own memory table
# Each entry is evaluated over the loops of the function that fills it.
def bench_table(path, constants):
    text = Path(path).read_text()
    body = re.search(r"function automatic void fill_memory_table\(\);(.*?)endfunction", text, re.DOTALL)
    if body is None:
        raise MapError(f"no fill_memory_table in {path}")
    loops = {var: constants[bound] for var, bound in
             re.findall(r"for \(int (\w+) = 0; \w+ < (\w+); \w+\+\+\)", body.group(1))}
    table = {}
    entry = re.compile(r'memory_paths\[(.+?)\]\s*=\s*(?:\$sformatf\("([^"]*)",\s*([^;]*)\)|"([^"]*)");')
    for index_text, template, args_text, literal in entry.findall(body.group(1)):
        used = [var for var in loops if re.search(rf"\b{var}\b", f"{index_text} {args_text}")]
        for values in itertools.product(*(range(loops[var]) for var in used)):
            scope = dict(constants)
            scope.update(zip(used, values))
            index = eval(index_text, {"__builtins__": {}}, scope)
            if literal:
                table[index] = literal
            else:
                args = [eval(arg, {"__builtins__": {}}, scope) for arg in args_text.split(",")]
                table[index] = template.replace("%0d", "{}").format(*args)
    return table


# Check the map against the numbering, the bench and the sequencer
def cross_check(rows, fail_width, constants, bench):
    problems = []
    if len(rows) != constants["MACROS"] or fail_width != constants["MACROS"]:
        problems.append(f"{len(rows)} memories and {fail_width} fail flags, {constants['MACROS']} expected")
    bits = [row["fail_bit"] for row in rows]
    if sorted(bits) != list(range(len(rows))):
        problems.append("fail bits are not one each of 0 to the memory count")
    for row in rows:
        number, group = numbered(row["memory"])
        if number != row["fail_bit"]:
            problems.append(f"{row['memory']}: traced to bit {row['fail_bit']}, numbered {number}")
        if group != row["group_index"]:
            problems.append(f"{row['memory']}: traced to group {row['power_group']}, {GROUPS[group]} by its place")
        if bench.get(row["fail_bit"]) != row["memory"]:
            problems.append(f"bit {row['fail_bit']}: bench names {bench.get(row['fail_bit'])}, design {row['memory']}")
    if len(bench) != len(rows):
        problems.append(f"bench table has {len(bench)} entries")
    return problems


# Find each memory and its collar flag in the routed netlists
def routed_check(rows, top_path, lane_path):
    instance = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.MULTILINE)
    top = dict((name, kind) for kind, name in instance.findall(Path(top_path).read_text()))
    lane = dict((name, kind) for kind, name in instance.findall(Path(lane_path).read_text()))
    problems = []
    for row in rows:
        match = re.match(r"(u_lane\d)\.(.*)", row["memory"])
        if match:
            if top.get(match.group(1)) != "spf_lane":
                problems.append(f"{match.group(1)} is not an spf_lane in the routed top")
            cells, local = lane, match.group(2)
            collar = row["collar"][len(match.group(1)) + 1:]
        else:
            cells, local, collar = top, row["memory"], row["collar"]
        if cells.get(local) != row["macro"]:
            problems.append(f"{row['memory']}: routed as {cells.get(local)}, {row['macro']} expected")
        if not any(name.startswith(f"{collar}.bist_fail$") for name in cells):
            problems.append(f"{row['collar']}: no fail flag register in the routed netlist")
    return problems


def write_map(rows, path):
    lines = [f"# Generated by {GENERATOR} from the elaborated RTL of spf_top. Do not edit.",
             f"# Power groups run in the order {', '.join(GROUPS)}. status_bit is the bit of the status beat.",
             "\t".join(COLUMNS_OUT)]
    for row in rows:
        lines.append("\t".join(str(row[column]) for column in COLUMNS_OUT))
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description of the top")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--package", required=True, help="package with the memory counts")
    parser.add_argument("--bench", required=True, help="bench runs that hold the bench's memory table")
    parser.add_argument("--work", required=True, help="folder for the elaborated design")
    parser.add_argument("--out", required=True, help="map to write")
    parser.add_argument("--compare", help="committed map that must equal the one written")
    parser.add_argument("--routed-top", help="routed netlist of the top")
    parser.add_argument("--routed-lane", help="routed netlist of the lane")
    args = parser.parse_args()

    try:
        with open(args.design) as handle:
            design = json.load(handle)
        say(f"elaborating {design['top']} from {len(design['files'])} files")
        macros, hierarchy, flat = elaborate(design, Path(args.platform), Path(args.work))
        rows, fail_width = trace(design, macros, hierarchy, flat)
        constants = package_constants(args.package)
        bench = bench_table(args.bench, constants)
        say(f"bench table holds {len(bench)} memories")
        problems = cross_check(rows, fail_width, constants, bench)
        if bool(args.routed_top) != bool(args.routed_lane):
            raise MapError("the routed check needs both --routed-top and --routed-lane")
        if args.routed_top:
            say("looking up each memory and collar in the routed netlists")
            problems += routed_check(rows, args.routed_top, args.routed_lane)
        write_map(rows, args.out)
        say(f"wrote {len(rows)} rows to {args.out}")
        if args.compare:
            if Path(args.compare).read_text() != Path(args.out).read_text():
                problems.append(f"{args.compare} differs from the map of the current RTL ({args.out})")
            else:
                say(f"{args.compare} matches")
    except (MapError, OSError, KeyError, ValueError, NameError, SyntaxError) as error:
        say(f"FAIL {error}")
        return 1

    for problem in problems:
        say(f"FAIL {problem}")
    if problems:
        return 1
    for group in GROUPS:
        members = [row for row in rows if row["power_group"] == group]
        say(f"{group}: {len(members)} memories, fail bits {members[0]['fail_bit']} to {members[-1]['fail_bit']}")
    checked = "the interface numbering, the bench table and the routed netlists" if args.routed_top else \
        "the interface numbering and the bench table"
    say(f"pass: map traced from the design agrees with {checked}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
