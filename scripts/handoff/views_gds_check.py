"""Block cell of a GDS"""

import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--top", help="cell that must place --cell --copies times")
    parser.add_argument("--copies", type=int, default=0)
    args = parser.parse_args()

    # Read the layout
    layout = kdb.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"views_gds_check: FAIL cannot read {args.gds}: {error}")
        return 1
    block = layout.cell(args.cell)
    if block is None:
        print(f"views_gds_check: FAIL {args.gds} has no cell {args.cell}")
        return 1

    # Count the block's own shapes, its wires, and those of the cells below it, once a cell
    layers = layout.layer_indexes()
    own = sum(block.shapes(layer).size() for layer in layers)
    below = sum(layout.cell(index).shapes(layer).size() for index in block.called_cells() for layer in layers)
    size = f"{block.bbox().width() * layout.dbu:.3f} x {block.bbox().height() * layout.dbu:.3f} um"
    print(f"views_gds_check: {args.cell} holds {own} shapes of its own and {below} in {len(block.called_cells())} cells below, {size}")
    if own == 0 or below == 0:
        print(f"views_gds_check: FAIL {args.cell} in {args.gds} lacks shapes")
        return 1

    # Count its placements under the top
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            print(f"views_gds_check: FAIL {args.gds} has no cell {args.top}")
            return 1
        copies = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
        print(f"views_gds_check: {args.top} places {args.cell} {copies} times")
        if copies != args.copies:
            print(f"views_gds_check: FAIL {args.top} places {args.cell} {copies} times, not {args.copies}")
            return 1
    print(f"views_gds_check: pass {args.gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
