"""Map of the static drop over the die, from the drop analysis's voltage files

Each voltage file lists one supply node a cell pin, with its place and its
voltage. The map bins the nodes into squares and colours each square by the
largest drop in it, from blue (no drop) through green and yellow to red at
the limit; a square over the limit is magenta and a square with no node is
white. A block with only a few nodes, a memory or a lane, is drawn as a
larger square around each node so that it can be seen. Several files are drawn side by side on the same scale, each framed,
with the scale as a bar below them that has a tick at each quarter of the
limit.
"""

import argparse
import csv
import re
import struct
import sys
import zlib

WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
OVER = (200, 0, 200)
# A block with at most this many nodes is drawn as a square of this many squares a side
BLOCK_NODES = 4
BLOCK_SIDE = 5
# Colour stops of the scale, from no drop to the limit
STOPS = [(0.0, (40, 60, 200)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)), (0.75, (240, 210, 0)), (1.0, (220, 30, 30))]


def fail(message):
    print(f"drop_map: FAIL {message}")
    sys.exit(1)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(fraction, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def read_drops(path, net, supply):
    """Drops in mV with their places in um"""
    nodes = []
    counts = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Terminal", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            fail(f"{path} lacks the columns {sorted(needed)}")
        for number, row in enumerate(reader, start=2):
            if row["Terminal"] != net:
                fail(f"{path} line {number}: terminal {row['Terminal']}, not {net}")
            try:
                x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except ValueError:
                fail(f"{path} line {number}: cannot read {row}")
            drop = volts if net.upper().startswith("VSS") else supply - volts
            nodes.append((x, y, drop * 1000.0, row["Instance"]))
            counts[row["Instance"]] = counts.get(row["Instance"], 0) + 1
    if not nodes:
        fail(f"{path} has no nodes")
    return [(x, y, drop, counts[instance] <= BLOCK_NODES) for x, y, drop, instance in nodes]


def read_die(path):
    """Width and height of the die in um from a DEF"""
    units = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if units is None:
                    fail(f"{path}: DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                if x0 != 0 or y0 != 0:
                    fail(f"{path}: the die does not start at the origin")
                return x1 / units, y1 / units
    fail(f"{path} has no DIEAREA")


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for rgb in row for channel in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--csv", action="append", required=True, help="voltage file, once a panel")
    parser.add_argument("--net", required=True, help="supply net of the files")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage, for a power net")
    parser.add_argument("--limit-mv", type=float, required=True, help="drop at the top of the scale")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose die the map covers")
    parser.add_argument("--bin", type=float, default=2.0, help="side of a square in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels a square")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.die = read_die(args.def_file)

    columns = int(args.die[0] / args.bin + 0.999)
    rows = int(args.die[1] / args.bin + 0.999)
    panels = []
    for path in args.csv:
        grid = [[None] * columns for _ in range(rows)]
        nodes = read_drops(path, args.net, args.supply)
        for x, y, drop, block in nodes:
            if not (0 <= x <= args.die[0] and 0 <= y <= args.die[1]):
                fail(f"{path}: node at ({x}, {y}) lies outside the die")
            column = min(int(x / args.bin), columns - 1)
            row = min(int(y / args.bin), rows - 1)
            reach = BLOCK_SIDE // 2 if block else 0
            for r in range(max(row - reach, 0), min(row + reach, rows - 1) + 1):
                for c in range(max(column - reach, 0), min(column + reach, columns - 1) + 1):
                    if grid[r][c] is None or drop > grid[r][c]:
                        grid[r][c] = drop
        worst = max(nodes, key=lambda node: node[2])
        print(f"drop_map: {path}: {len(nodes)} nodes, worst {worst[2]:.2f} mV at ({worst[0]:.2f}, {worst[1]:.2f}), "
              f"{worst[2] / args.supply / 10.0:.2f}% of {args.supply} V")
        panels.append(grid)

    margin = 6
    frame = 1
    panel_width = columns * args.scale
    panel_height = rows * args.scale
    bar_height = 12
    width = margin + len(panels) * (panel_width + 2 * frame + margin)
    height = margin + panel_height + 2 * frame + margin + bar_height + 6 + margin
    pixels = [[WHITE] * width for _ in range(height)]

    for index, grid in enumerate(panels):
        left = margin + index * (panel_width + 2 * frame + margin)
        top = margin
        for i in range(panel_height + 2 * frame):
            pixels[top + i][left] = BLACK
            pixels[top + i][left + panel_width + 1] = BLACK
        for j in range(panel_width + 2 * frame):
            pixels[top][left + j] = BLACK
            pixels[top + panel_height + 1][left + j] = BLACK
        for row in range(rows):
            # The picture's top row is the die's north edge
            y = top + frame + (rows - 1 - row) * args.scale
            for column in range(columns):
                drop = grid[row][column]
                if drop is None:
                    continue
                rgb = colour(drop / args.limit_mv)
                x = left + frame + column * args.scale
                for dy in range(args.scale):
                    line = pixels[y + dy]
                    for dx in range(args.scale):
                        line[x + dx] = rgb

    # Scale bar under the panels, 0 to the limit and a short piece over it
    bar_top = margin + panel_height + 2 * frame + margin
    bar_left = margin
    bar_width = width - 2 * margin
    limit_at = int(bar_width / 1.1)
    for dx in range(bar_width):
        rgb = colour(dx / limit_at) if dx <= limit_at else OVER
        for dy in range(bar_height):
            pixels[bar_top + dy][bar_left + dx] = rgb
    for quarter in range(5):
        x = bar_left + min(int(limit_at * quarter / 4), bar_width - 1)
        for dy in range(bar_height + 6):
            pixels[bar_top + dy][x] = BLACK

    write_png(args.out, pixels)
    print(f"drop_map: wrote {args.out}, {len(panels)} panels of {columns} x {rows} squares of {args.bin} um, "
          f"scale 0 to {args.limit_mv} mV")


if __name__ == "__main__":
    main()
