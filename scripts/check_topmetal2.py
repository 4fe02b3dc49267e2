#!/usr/bin/env python3
# TopMetal2 absence check

import argparse
import sys

import klayout.db as db

# GDS layers of the kit that belong to the chip above the block
CHIP_LAYERS = {"TopVia2": 133, "TopMetal2": 134}


def main():
    parser = argparse.ArgumentParser(description="Fail on any TopMetal2 or TopVia2 shape in a layout")
    parser.add_argument("layout", help="GDS, or any layout file that KLayout reads")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.layout)
    tops = list(layout.top_cells())
    print(f"TopMetal2 check: {arguments.layout}, top cell {', '.join(cell.name for cell in tops)}, {layout.cells()} cells")

    # Count shapes on every datatype of the chip's layers, through the whole hierarchy
    found = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        names = [name for name, number in CHIP_LAYERS.items() if number == info.layer]
        if not names:
            continue
        for top in tops:
            shapes = top.begin_shapes_rec(layer_index)
            count = 0
            first = None
            while not shapes.at_end():
                if first is None:
                    first = (shapes.cell().name, shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu))
                count += 1
                shapes.next()
            if count:
                print(f"FAIL {count} shapes on {names[0]} ({info.layer}/{info.datatype}), first in {first[0]} at {first[1]}")
                found += count
    if found:
        print(f"TopMetal2 check failed: {found} shapes")
        return 1
    print("PASS no shape on TopMetal2 or TopVia2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
