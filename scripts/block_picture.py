"""Picture of the routed block"""

import argparse
import os
import re
import sys
import tempfile
import time

import klayout.db as kdb
import klayout.lay as klay

LANE_CELL = "spf_lane"
LANE_COUNT = 4
OUTLINE_LAYER = kdb.LayerInfo(100, 0, "OUTLINE")
SKIPPED_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MEMORY_CELLS = re.compile(r"^fakeram")

# Picture layers
DIE, LANE, MEMORY, CELLS, LABELS, TAGS, MARKED = range(1, 8)

# Draw the layers in this order, as the view draws each layer over those listed before it.
STYLES = {
    CELLS: {"fill": 0x3b78c4, "frame": None, "width": 0},
    MEMORY: {"fill": 0xf0a830, "frame": 0x8a4b00, "width": 1},
    LANE: {"fill": None, "frame": 0x404040, "width": 1},
    DIE: {"fill": None, "frame": 0x000000, "width": 2},
    TAGS: {"fill": 0xffffff, "frame": 0x404040, "width": 1},
    LABELS: {"fill": None, "frame": 0x1a1a1a, "width": 1},
    MARKED: {"fill": 0xd62728, "frame": 0x7a0000, "width": 1},
}

# Margin around a marked cell in um, so that a single cell shows at the die's scale
MARK_MARGIN = 1.5

# Label size in um, and the width of a character in the view's sans-serif stroke font as a share of it
LABEL_SIZE = 14.0
LABEL_FONT = 2
LABEL_CHARACTER_WIDTH = 0.75


def report(message):
    print(f"block_picture: {message}", flush=True)


def fail(message):
    report(f"FAIL {message}")
    return 1


def reader_options(lefs, macro_layouts):
    config = kdb.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False

    # Keep only the outlines of cells, macros and die
    config.produce_cell_outlines = True
    config.cell_outline_layer = OUTLINE_LAYER.to_s()
    for name in ("routing", "special_routing", "via_geometry", "pins", "lef_pins", "obstructions",
                 "blockages", "placement_blockages", "labels", "lef_labels", "fills", "regions"):
        setattr(config, f"produce_{name}", False)
    config.instance_property_name = "name"

    # Every macro, the lane's included, names a FOREIGN cell, so the reader takes each one from the macro
    # layouts and would leave it empty if the library lacked it.
    config.macro_resolution_mode = 0
    config.macro_layouts = macro_layouts

    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    return options


def read_library(lefs):
    # Read every macro outline from the LEFs
    library = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    config = kdb.LEFDEFReaderConfiguration()
    config.produce_cell_outlines = True
    config.cell_outline_layer = OUTLINE_LAYER.to_s()
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_via_geometry = False
    config.lef_files = lefs[:1]
    options.lefdef_config = config
    for lef in lefs[1:]:
        library.read(lef, options)
    return library


def read_layout(layout, path, options):
    # Catch the reader's warnings, which it prints straight to the standard output of the process
    sys.stdout.flush()
    with tempfile.TemporaryFile(mode="w+") as log:
        saved = os.dup(1)
        os.dup2(log.fileno(), 1)
        try:
            layout.read(path, options)
        finally:
            os.dup2(saved, 1)
            os.close(saved)
        log.seek(0)
        messages = log.read().splitlines()

    # Pass on all but the notes on layers that the picture leaves out
    skipped = [line for line in messages if line.startswith("Warning: No mapping for")]
    others = [line for line in messages if line not in skipped]
    for line in others:
        report(line)
    report(f"read {os.path.basename(path)}, leaving out {len(skipped)} layer and purpose pairs")
    missing = [line.split("LEF file: ")[-1].split()[0] for line in others if "Macro not found" in line]
    if missing:
        raise RuntimeError(f"no LEF macro for {' '.join(missing)}")


def base_name(cell):
    return cell.name.split("$")[0]


def collect_shapes(layout, top):
    # Sort every outline below the top into die, lanes, memories and cells
    regions = {layer: kdb.Region() for layer in (DIE, LANE, MEMORY, CELLS)}
    outline = layout.find_layer(OUTLINE_LAYER)
    if outline is None:
        return regions
    shapes = top.begin_shapes_rec(outline)
    while not shapes.at_end():
        name = base_name(shapes.cell())
        box = shapes.shape().bbox().transformed(shapes.trans())
        if shapes.cell().cell_index() == top.cell_index():
            regions[DIE].insert(box)
        elif name == LANE_CELL:
            regions[LANE].insert(box)
        elif MEMORY_CELLS.match(name):
            regions[MEMORY].insert(box)
        elif not SKIPPED_CELLS.match(name):
            regions[CELLS].insert(box)
        shapes.next()
    return regions


def lane_instances(top):
    # List the lane instances with their names and boxes
    lanes = []
    for instance in top.each_inst():
        if base_name(instance.cell) == LANE_CELL:
            name = instance.property("name") or LANE_CELL
            lanes.append((str(name), instance.bbox()))
    return sorted(lanes)


def component_names(path):
    # Read the component names of a DEF
    names = set()
    inside = False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside and words[:1] == ["-"]:
                names.add(words[1].replace("\\", ""))
    return names


def draw(picture, width, path):
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("drawing-workers", "1")
    view.set_config("text-font", str(LABEL_FONT))
    view.show_layout(picture, False)
    view.clear_layers()
    for layer, style in STYLES.items():
        node = klay.LayerPropertiesNode()
        node.source = f"{layer}/0@1"
        node.width = style["width"]
        if style["fill"] is None:
            node.transparent = True
            node.dither_pattern = 1
        else:
            node.fill_color = style["fill"]
            node.dither_pattern = 0
        node.frame_color = style["frame"] if style["frame"] is not None else style["fill"]
        view.insert_layer(view.end_layers(), node)
    view.max_hier()

    # Size the picture to the die with a small margin
    box = picture.top_cell().dbbox()
    margin = box.width() * 0.01
    box = box.enlarged(margin, margin)
    height = int(round(width * box.height() / box.width()))
    view.save_image_with_options(path, width, height, 0, 1, 0.0, box, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True, help="final DEF of the top")
    parser.add_argument("--lane-def", required=True, help="final DEF of the lane")
    parser.add_argument("--lane-lef", required=True, help="abstract of the lane")
    parser.add_argument("--lef", required=True, nargs="+", help="tech LEF first, then cell and memory LEFs")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="picture width in pixels")
    parser.add_argument("--mark-new", help="DEF of an earlier layout: cells that it lacks are drawn in red")
    parser.add_argument("--mark-listed", help="table whose first column names the cells to draw in red, such as the used spares")
    args = parser.parse_args()
    args.lef = [os.path.abspath(path) for path in args.lef]
    args.lane_lef = os.path.abspath(args.lane_lef)
    start = time.time()

    # Check the inputs
    inputs = [args.top_def, args.lane_def, args.lane_lef] + args.lef
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        return fail(f"missing input {' '.join(missing)}")
    out_folder = os.path.dirname(os.path.abspath(args.out))
    if not os.path.isdir(out_folder):
        return fail(f"no folder {out_folder} for {args.out}")

    # Read the kit macros
    report(f"reading {len(args.lef)} LEFs")
    try:
        library = read_library(args.lef)
    except RuntimeError as error:
        return fail(f"cannot read the LEFs: {error}")

    # Read the lane
    report(f"reading {args.lane_def}")
    lane = kdb.Layout()
    try:
        read_layout(lane, args.lane_def, reader_options(args.lef, [library]))
    except RuntimeError as error:
        return fail(f"cannot read {args.lane_def}: {error}")
    if lane.top_cell() is None or lane.top_cell().name != LANE_CELL:
        return fail(f"{args.lane_def} is not a layout of {LANE_CELL}")

    # Read the top with the lane's layout in place of its abstract
    report(f"reading {args.top_def}")
    layout = kdb.Layout()
    try:
        read_layout(layout, args.top_def, reader_options(args.lef + [args.lane_lef], [library, lane]))
    except RuntimeError as error:
        return fail(f"cannot read {args.top_def}: {error}")
    top = layout.top_cell()
    if top is None:
        return fail(f"{args.top_def} holds no single top cell")

    # Check the lanes
    lanes = lane_instances(top)
    report(f"{top.name} holds {len(lanes)} instances of {LANE_CELL} " + " ".join(name for name, _ in lanes))
    if len(lanes) < LANE_COUNT:
        return fail(f"{top.name} holds {len(lanes)} instances of {LANE_CELL}, {LANE_COUNT} expected")

    # Sort the outlines
    regions = collect_shapes(layout, top)
    counts = {name: regions[layer].count() for name, layer in
              (("die", DIE), ("lane", LANE), ("memory", MEMORY), ("cell", CELLS))}
    report("outlines: " + ", ".join(f"{count} {name}" for name, count in counts.items()))
    if counts["die"] == 0 or counts["lane"] < LANE_COUNT or counts["memory"] == 0 or counts["cell"] == 0:
        return fail("the layout lacks die, lane, memory or cell outlines")

    # Count the memories inside each lane
    lane_memories = {name: sum(1 for memory in regions[MEMORY].each() if box.contains(memory.bbox().center()))
                     for name, box in lanes}
    spine_memories = counts["memory"] - sum(lane_memories.values())
    report("memories: " + ", ".join(f"{count} in {name}" for name, count in lane_memories.items())
           + f", {spine_memories} in the spine")
    if min(lane_memories.values()) == 0:
        return fail(f"a lane shows no memories, so the layout of {LANE_CELL} was not taken")

    # Find the cells that the earlier layout lacks
    if args.mark_new:
        earlier = component_names(args.mark_new)
        if not earlier:
            return fail(f"{args.mark_new} lists no components")
        margin = int(MARK_MARGIN / layout.dbu)
        regions[MARKED] = kdb.Region()
        for instance in top.each_inst():
            name = str(instance.property("name") or "").replace("\\", "")
            if name and name not in earlier and not SKIPPED_CELLS.match(base_name(instance.cell)):
                regions[MARKED].insert(instance.bbox().enlarged(margin, margin))
        report(f"{regions[MARKED].count()} cells not in {args.mark_new}")
        if regions[MARKED].count() == 0:
            return fail(f"no cell of {args.top_def} is new against {args.mark_new}")

    # Find the cells that a table names
    if args.mark_listed:
        listed = set()
        with open(args.mark_listed) as handle:
            for line in handle:
                fields = line.split("\t")
                if line.startswith("#") or not fields[0].strip() or fields[0] in ("spare", "name"):
                    continue
                listed.add(fields[0].strip())
        if not listed:
            return fail(f"{args.mark_listed} names no cell")
        margin = int(MARK_MARGIN / layout.dbu)
        regions[MARKED] = kdb.Region()
        found = set()
        for instance in top.each_inst():
            name = str(instance.property("name") or "").replace("\\", "")
            if name in listed:
                regions[MARKED].insert(instance.bbox().enlarged(margin, margin))
                found.add(name)
        report(f"{len(found)} of the {len(listed)} cells of {args.mark_listed} marked")
        if found != listed:
            return fail(f"{len(listed - found)} cells of {args.mark_listed} are not in {args.top_def}, such as "
                        f"{sorted(listed - found)[:3]}")

    # Build the picture layout
    picture = kdb.Layout()
    picture.dbu = layout.dbu
    picture_top = picture.create_cell(top.name)
    for layer, region in regions.items():
        picture_top.shapes(picture.layer(layer, 0)).insert(region)

    # Label each lane in the middle, on a white tag
    size = int(LABEL_SIZE / picture.dbu)
    for name, box in lanes:
        text = kdb.Text(name, kdb.Trans(box.center()))
        text.size = size
        text.halign = kdb.Text.HAlignCenter
        text.valign = kdb.Text.VAlignCenter
        picture_top.shapes(picture.layer(LABELS, 0)).insert(text)

        # Reach the tag further below the middle than above it, so that it holds the underscore.
        half_width = (len(name) * LABEL_CHARACTER_WIDTH + 1.0) * LABEL_SIZE / 2
        tag = kdb.DBox(-half_width, -1.4 * LABEL_SIZE, half_width, 1.2 * LABEL_SIZE)
        tag = tag.to_itype(picture.dbu).moved(box.center() - kdb.Point())
        picture_top.shapes(picture.layer(TAGS, 0)).insert(tag)

    # Draw the picture
    report(f"drawing {args.out}")
    draw(picture, args.width, args.out)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        return fail(f"no picture written to {args.out}")
    report(f"wrote {args.out}, {os.path.getsize(args.out) // 1024} KB, in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
