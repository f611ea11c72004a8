"""Write a hardened block's GDS for the level above it.

The level's GDS is written from the kit's cell layouts and each block's GDS
together, and two cells of one name become one cell with the shapes of both.
A kit cell would then be drawn twice, and a via cell that both levels made
under one name but drew differently (seen: VIA_VIA45_1_2_58_58, whose M4 pad
is 416 x 96 nm in the top and 480 x 384 nm in the slice) would carry both
pads at every place in either level. This copy of the block's GDS leaves each
cell that a kit file defines empty, so that the kit's layout alone fills it,
and gives every other cell that holds shapes, but the block's own, the block's
name as a prefix. Empty cells, the macros' black boxes, keep their names.

    python3 flow/block_gds.py --kit KIT.gds [--kit ...] BLOCK.gds OUT.gds
"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--kit", action="append", required=True, help="a GDS file of the kit's cells")
    parser.add_argument("block")
    parser.add_argument("out")
    args = parser.parse_args()

    kit_cells = set()
    for path in args.kit:
        kit = db.Layout()
        kit.read(path)
        kit_cells.update(cell.name for cell in kit.each_cell())
    if not kit_cells:
        sys.exit("block_gds: the kit's files define no cell")

    layout = db.Layout()
    layout.read(args.block)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"block_gds: {args.block} has {len(tops)} top cells, not one")
    top = tops[0]
    emptied = []
    renamed = []
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in kit_cells:
            if not cell.is_leaf():
                sys.exit(f"block_gds: kit cell {cell.name} places cells of its own")
            cell.clear_shapes()
            emptied.append(cell.name)
        elif not cell.is_empty():
            renamed.append(cell.name)
            cell.name = f"{top.name}_{cell.name}"
    if not emptied:
        sys.exit(f"block_gds: no cell of {args.block} is a kit cell")
    layout.write(args.out)
    print(f"block_gds: {top.name}: {len(emptied)} kit cells left empty, {len(renamed)} cells renamed "
          f"({', '.join(renamed[:4])}{', ...' if len(renamed) > 4 else ''}), written to {args.out}")


if __name__ == "__main__":
    main()
