#!/usr/bin/env python3
"""Spare cell plan of a routed level"""

import argparse
import gzip
import math
import re
import sys

import numpy

# Cluster contents: kind, cell, count
# The general gates, two buffer strengths, the tie cells and flip-flops of the
# scan flip-flop's kind. The kit has no 2:1 multiplexer, so an AO22 with the
# cluster's inverter stands for one. AND2 is doubled, since the last functional
# change used AND2 for most of its gates.
CLUSTER = [
    ("nand2", "NAND2x1_ASAP7_75t_R", 2),
    ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("inv", "INVx1_ASAP7_75t_R", 2),
    ("aoi21", "AOI21x1_ASAP7_75t_R", 1),
    ("oai21", "OAI21x1_ASAP7_75t_R", 1),
    ("and2", "AND2x2_ASAP7_75t_R", 4),
    ("and3", "AND3x1_ASAP7_75t_R", 1),
    ("or2", "OR2x2_ASAP7_75t_R", 1),
    ("or3", "OR3x1_ASAP7_75t_R", 1),
    ("mux2", "AO22x2_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1),
    ("buf2", "BUFx2_ASAP7_75t_R", 2),
    ("buf4", "BUFx4_ASAP7_75t_R", 2),
    ("flop", "SDFHx1_ASAP7_75t_R", 2),
    ("tielo", "TIELOx1_ASAP7_75t_R", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 1),
]
TIE_KINDS = ("tielo", "tiehi")
REGISTER = re.compile(r"^(SDF|DFF)")


def log(message):
    print(f"spare_plan: {message}", flush=True)


def read_lef_sizes(paths):
    # Read each macro's size in um
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    # Read the die, the core rows and every placed component
    units = None
    rows = []
    components = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError(f"{path}: no UNITS")
    units = float(match.group(1))
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.MULTILINE):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS")
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(1), re.MULTILINE | re.DOTALL):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            raise ValueError(f"{path}: {name} is not placed")
        if master not in sizes:
            raise ValueError(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        x = int(place.group(2)) / units
        y = int(place.group(3)) / units
        components.append((name.replace("\\", ""), master, x + width / 2, y + height / 2, width * height))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows, components


def wire_density(path, layers, bin_um):
    # Sum the routed wire length on the given layers in square bins
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = float(match.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    width = int(int(die.group(3)) / units / bin_um) + 1
    height = int(int(die.group(4)) / units / bin_um) + 1
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no NETS")
    grid = numpy.zeros((height, width))
    pattern = r"(?:ROUTED|NEW) (" + "|".join(layers) + r") (?:\S+ )?\( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)"
    count = 0
    for match in re.finditer(pattern, text[start:end]):
        x1, y1 = int(match.group(2)) / units, int(match.group(3)) / units
        x2 = x1 if match.group(4) == "*" else int(match.group(4)) / units
        y2 = y1 if match.group(5) == "*" else int(match.group(5)) / units
        length = abs(x2 - x1) + abs(y2 - y1)
        grid[int((y1 + y2) / 2 / bin_um), int((x1 + x2) / 2 / bin_um)] += length
        count += 1
    if count == 0:
        raise ValueError(f"{path}: no wires on {', '.join(layers)}")
    return grid


def liberty_cells(paths, wanted):
    # Read pin capacitances and delay tables of the wanted cells
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell \((\w+)\) \{", text):
            name = match.group(1)
            if name not in wanted:
                continue
            body = block(text, match.end() - 1)
            cells[name] = parse_cell(body)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ValueError(f"no Liberty for {', '.join(missing)}")
    return cells


def block(text, start):
    # Return the text of the brace block that opens at start
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced Liberty block")


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


def parse_cell(body):
    pins = {}
    for match in re.finditer(r"\n\s*pin \((\w+)\) \{", body):
        pin_body = block(body, match.end() - 1)
        direction = re.search(r"direction : (\w+);", pin_body).group(1)
        capacitance = re.search(r"\n\s*capacitance : ([0-9.]+);", pin_body)
        tables = []
        for timing in re.finditer(r"\n\s*timing \(\) \{", pin_body):
            timing_body = block(pin_body, timing.end() - 1)
            kind = re.search(r"timing_type : (\w+);", timing_body)
            if kind and kind.group(1) not in ("combinational", "rising_edge"):
                continue
            for table_name in ("cell_rise", "cell_fall"):
                table = re.search(table_name + r" \(\w+\) \{", timing_body)
                if not table:
                    continue
                table_body = block(timing_body, table.end() - 1)
                index_1 = numbers(re.search(r"index_1 \(([^)]*)\)", table_body).group(1))
                index_2 = numbers(re.search(r"index_2 \(([^)]*)\)", table_body).group(1))
                values = numpy.array(numbers(re.search(r"values \((.*?)\);", table_body, re.DOTALL).group(1)))
                tables.append((index_1, index_2, values.reshape(len(index_1), len(index_2))))
        pins[match.group(1)] = (direction, float(capacitance.group(1)) if capacitance else 0.0, tables)
    return pins


def lookup(index_1, index_2, values, slew, load):
    # Interpolate a table bilinearly, extrapolating from its last segment
    def segment(axis, value):
        position = max(0, min(len(axis) - 2, numpy.searchsorted(axis, value) - 1))
        low, high = axis[position], axis[position + 1]
        return position, (value - low) / (high - low)
    row, row_fraction = segment(index_1, slew)
    column, column_fraction = segment(index_2, load)
    corner = values[row:row + 2, column:column + 2]
    top = corner[0, 0] + (corner[0, 1] - corner[0, 0]) * column_fraction
    bottom = corner[1, 0] + (corner[1, 1] - corner[1, 0]) * column_fraction
    return top + (bottom - top) * row_fraction


def worst_delay(cell, slew, load):
    delays = [lookup(*table, slew, load) for direction, _, tables in cell.values() if direction == "output"
              for table in tables]
    if not delays:
        raise ValueError("a spare cell has no delay table")
    return max(delays)


def read_wire_rc(path):
    # Take the signal wire estimate that placement and repair use
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set_wire_rc -signal -resistance (\S+) -capacitance (\S+)", text)
    if not match:
        raise ValueError(f"{path}: no signal wire estimate")
    return float(match.group(1)), float(match.group(2))


def reach(cell, slew, receiver_ff, ohm_kilo_per_um, ff_per_um, budget_ps):
    # Longest wire, in 0.5 um steps, that the cell drives within the budget
    length = 0.0
    while True:
        trial = length + 0.5
        wire_ff = ff_per_um * trial
        elmore = ohm_kilo_per_um * trial * (wire_ff / 2 + receiver_ff)
        if worst_delay(cell, slew, wire_ff + receiver_ff) + elmore > budget_ps:
            return length
        length = trial
        if length > 1000:
            raise ValueError("no bound on the reach")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the start layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="slow corner Liberty of the kit's cells")
    parser.add_argument("--rc", required=True, help="the platform's wire estimate")
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--budget-share", type=float, default=0.1, help="share of the period for the spare's stage")
    parser.add_argument("--slew-ps", type=float, required=True, help="input slew at which the spares are judged")
    parser.add_argument("--focus", nargs="*", default=[], help="name patterns of the logic most likely to change")
    parser.add_argument("--focus-cover", type=int, default=2, help="clusters within D of each focus register")
    parser.add_argument("--allowance-um", type=float, default=0.0, help="margin within D for the legalizer's moves")
    parser.add_argument("--spacing-share", type=float, default=0.5, help="least distance between clusters, as a share of D")
    parser.add_argument("--area-pct", type=float, default=1.0, help="least spare area, percent of standard-cell area")
    parser.add_argument("--grid-um", type=float, default=2.0, help="spacing of candidate cluster sites")
    parser.add_argument("--wire-layers", nargs="+", default=["M2", "M3", "M4"], help="layers whose wiring marks a crowded site")
    parser.add_argument("--wire-window-um", type=float, default=10.0, help="square about a site in which its wiring is summed")
    parser.add_argument("--crowded-share", type=float, default=0.15, help="share of the sites, the most crowded, left out")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--clusters", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    rows, components = read_def(args.def_path, sizes)
    log(f"{args.level}: {len(components)} components, {len(rows)} rows")

    # Derive the reach D of the weakest spare
    cells = liberty_cells(args.lib, {cell for _, cell, _ in CLUSTER})
    ohm_kilo_per_um, ff_per_um = read_wire_rc(args.rc)
    receiver_ff = cells["SDFHx1_ASAP7_75t_R"]["D"][1]
    budget_ps = args.period_ps * args.budget_share
    log(f"budget {budget_ps:.1f} ps at an input slew of {args.slew_ps:.0f} ps, wire {ohm_kilo_per_um * 1000:.1f} ohm/um "
        f"and {ff_per_um:.4f} fF/um, receiver {receiver_ff:.3f} fF (SDFHx1 D)")
    reaches = {}
    # A flip-flop starts a path, so its reach is left out
    for kind, cell, _ in CLUSTER:
        if kind in TIE_KINDS or kind == "flop":
            continue
        reaches[kind] = reach(cells[cell], args.slew_ps, receiver_ff, ohm_kilo_per_um, ff_per_um, budget_ps)
        log(f"reach {kind:6s} {cell:22s} {reaches[kind]:6.1f} um")
    weakest = min(reaches, key=reaches.get)
    distance = reaches[weakest]
    cover = distance - args.allowance_um
    log(f"D = {distance:.1f} um, set by {weakest}; sites are planned within {cover:.1f} um, leaving "
        f"{args.allowance_um:.1f} um for the legalizer to move a cluster")

    # Cluster area and the least count
    cluster_area = sum(sizes[cell][0] * sizes[cell][1] * count for _, cell, count in CLUSTER)
    standard_area = sum(area for _, master, _, _, area in components
                        if master.endswith(("_R", "_L", "_SL")) and not re.match(r"^(FILLER|DECAP|TAPCELL)", master))
    least = math.ceil(standard_area * args.area_pct / 100 / cluster_area)
    log(f"standard-cell area {standard_area:.1f} um2, cluster {cluster_area:.3f} um2, "
        f"{args.area_pct}% needs {least} clusters")

    # Registers and candidate sites
    registers = [(name, x, y) for name, master, x, y, _ in components if REGISTER.match(master)]
    if not registers:
        raise ValueError("no registers")
    focus = numpy.array([any(re.search(pattern, name) for pattern in args.focus) for name, _, _ in registers])
    points = numpy.array([(x, y) for _, x, y in registers])
    log(f"{len(registers)} registers, {int(focus.sum())} of them in the focus logic")
    row_y = numpy.array(sorted({y for _, y, _ in rows}))
    candidates = []
    for x0, y0, x1 in rows:
        for x in numpy.arange(x0 + args.grid_um / 2, x1, args.grid_um):
            candidates.append((x, y0 + 0.135))
    candidates = numpy.array(candidates)
    step = max(1, int(round(args.grid_um / (row_y[1] - row_y[0]))) if len(row_y) > 1 else 1)
    keep = numpy.isin(numpy.round(candidates[:, 1] - 0.135, 3), numpy.round(row_y[::step], 3))
    candidates = candidates[keep]

    # Leave out the sites under the most wiring
    # A tie net's pins need tracks on the low layers, and where the routed
    # level is most crowded the router reroutes its neighbours without end.
    bin_um = 2.0
    grid = wire_density(args.def_path, args.wire_layers, bin_um)
    reach_bins = int(round(args.wire_window_um / 2 / bin_um))
    padded = numpy.pad(grid, reach_bins)
    window = sum(padded[row:row + grid.shape[0], column:column + grid.shape[1]]
                 for row in range(2 * reach_bins + 1) for column in range(2 * reach_bins + 1))
    density = window[(candidates[:, 1] / bin_um).astype(int), (candidates[:, 0] / bin_um).astype(int)]
    limit = numpy.quantile(density, 1 - args.crowded_share)
    log(f"{len(candidates)} candidate sites; {int((density > limit).sum())} under more than {limit:.0f} um of "
        f"{'+'.join(args.wire_layers)} wire in {args.wire_window_um:.0f} um squares are left out")
    crowded = candidates[density > limit]
    crowded_density = density[density > limit]
    candidates = candidates[density <= limit]

    # Cover every register within D, and the focus logic twice, greedily
    def distances(site):
        return numpy.abs(points[:, 0] - site[0]) + numpy.abs(points[:, 1] - site[1])
    demand = numpy.where(focus, args.focus_cover, 1)
    spacing = distance * args.spacing_share
    chosen = []
    reasons = []
    while (demand > 0).any():
        best = None
        best_count = 0
        # Judge the candidates near the first register still short, which the next cover must reach
        first = numpy.flatnonzero(demand > 0)[0]
        near = candidates[(numpy.abs(candidates[:, 0] - points[first, 0]) + numpy.abs(candidates[:, 1] - points[first, 1]))
                          <= cover]
        # Keep clusters apart, so that no two crowd the same rows and tracks, where the reach allows
        apart = [site for site in near if all(abs(site[0] - other[0]) + abs(site[1] - other[1]) >= spacing
                                              for other in chosen)]
        near = apart or [site for site in near if not any((site == other).all() for other in chosen)]
        if len(near) == 0:
            # Fall back on the least crowded of the left-out sites in reach
            reachable = (numpy.abs(crowded[:, 0] - points[first, 0]) + numpy.abs(crowded[:, 1] - points[first, 1])) <= cover
            if reachable.any():
                near = [crowded[reachable][int(numpy.argmin(crowded_density[reachable]))]]
                log(f"{registers[first][0]} is reached only from a crowded site")
        if len(near) == 0:
            raise ValueError(f"no candidate site within reach of {registers[first][0]}")
        for site in near:
            count = int(((demand > 0) & (distances(site) <= cover)).sum())
            if count > best_count:
                best, best_count = site, count
        chosen.append(best)
        reasons.append("cover")
        demand -= ((demand > 0) & (distances(best) <= cover)).astype(demand.dtype)
    log(f"{len(chosen)} clusters reach every register, and each focus register {args.focus_cover} times")

    # Add clusters where the focus logic lies furthest from a spare
    target = numpy.flatnonzero(focus) if focus.any() else numpy.arange(len(points))
    while len(chosen) < least:
        nearest = numpy.min([distances(site)[target] for site in chosen], axis=0)
        far = target[int(numpy.argmax(nearest))]
        site = candidates[int(numpy.argmin(numpy.abs(candidates[:, 0] - points[far, 0]) +
                                           numpy.abs(candidates[:, 1] - points[far, 1])))]
        chosen.append(site)
        reasons.append("area")
    worst = numpy.min([distances(site) for site in chosen], axis=0)
    log(f"{len(chosen)} clusters, {len(chosen) * cluster_area:.1f} um2 "
        f"({100 * len(chosen) * cluster_area / standard_area:.2f}% of the standard-cell area); farthest register "
        f"{worst.max():.1f} um, farthest focus register {worst[focus].max() if focus.any() else 0:.1f} um")

    # Write the plan
    with open(args.clusters, "w") as handle:
        handle.write("cluster\tx_um\ty_um\treason\n")
        for index, (site, reason) in enumerate(zip(chosen, reasons)):
            handle.write(f"c{index:02d}\t{site[0]:.3f}\t{site[1]:.3f}\t{reason}\n")
    with open(args.plan, "w") as handle:
        handle.write(f"# level {args.level} D_um {distance:.1f} focus_cover {args.focus_cover} weakest {weakest}\n")
        handle.write("name\tcell\tcluster\tkind\tx_um\ty_um\n")
        for index, site in enumerate(chosen):
            cluster = f"c{index:02d}"
            for kind, cell, count in CLUSTER:
                for number in range(count):
                    name = f"spare_{cluster}_{kind}" if kind in TIE_KINDS else f"spare_{cluster}_{kind}_{number}"
                    handle.write(f"{name}\t{cell}\t{cluster}\t{kind}\t{site[0]:.3f}\t{site[1]:.3f}\n")
    log(f"wrote {args.plan} and {args.clusters}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print(f"spare_plan: FAIL {error}", flush=True)
        sys.exit(1)
