#!/usr/bin/env python3
"""Puts the routed tile's layout into the empty tile cell of the top's GDS.

The top is streamed with cfo_tile as an empty cell. Both files take their
standard cells from the same kit GDS, so the tile's copies of them are
dropped and its instances point at the top's.
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_gds")
    parser.add_argument("tile_gds")
    parser.add_argument("out_gds")
    parser.add_argument("--tile", default="cfo_tile")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top_gds)
    empty = layout.cell(args.tile)
    if empty is None:
        sys.exit("no cell %s in %s" % (args.tile, args.top_gds))
    if not empty.is_empty():
        sys.exit("cell %s in %s is not empty" % (args.tile, args.top_gds))
    empty.name = args.tile + "_empty"

    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    layout.read(args.tile_gds, options)
    tile = layout.cell(args.tile)
    if tile is None or tile.is_empty():
        sys.exit("no layout of %s in %s" % (args.tile, args.tile_gds))

    placed = 0
    for parent in list(empty.each_parent_cell()):
        parent_cell = layout.cell(parent)
        for inst in list(parent_cell.each_inst()):
            if inst.cell_index == empty.cell_index():
                inst.cell_index = tile.cell_index()
                placed += 1
    layout.delete_cell(empty.cell_index())

    tops = [cell.name for cell in layout.top_cells()]
    if len(tops) != 1:
        sys.exit("merged layout has top cells %s" % tops)
    layout.write(args.out_gds)
    print("merged %s into %d instances of %s, top cell %s" % (args.tile_gds, placed, args.tile, tops[0]))


if __name__ == "__main__":
    main()
