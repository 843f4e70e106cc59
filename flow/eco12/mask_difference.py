#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_difference.py : drawn layers that differ between two GDS files
# ----------------------------------------------------------------------------

import argparse
import sys

import klayout.db as db

# Drawing layers of IHP SG13G2 by GDS number
NAMES = {(1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (10, 0): "Metal2", (19, 0): "Via1",
         (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5",
         (125, 0): "TopVia1", (126, 0): "TopMetal1", (133, 0): "TopVia2", (134, 0): "TopMetal2", (31, 0): "NWell",
         (14, 0): "pSD", (16, 0): "nSD"}


def main():
    parser = argparse.ArgumentParser(description="drawn layers that differ between two GDS files")
    parser.add_argument("released")
    parser.add_argument("changed")
    parser.add_argument("top")
    parser.add_argument("--allowed", nargs="+", default=[], help="layer names that may differ")
    arguments = parser.parse_args()
    layouts = []
    for path in (arguments.released, arguments.changed):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    top = arguments.top
    layers = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    changed = []
    for layer, datatype in layers:
        regions = []
        for layout in layouts:
            cell = layout.cell(top)
            if cell is None:
                sys.exit(f"mask_difference: FAIL: no cell {top}")
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(cell.begin_shapes_rec(index))
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() / 1e6
        state = "differs" if not difference.is_empty() else "same"
        name = NAMES.get((layer, datatype), "")
        print(f"{layer:4d}/{datatype:<4d} {name:10s} {state:8s} {area:12.3f} um2")
        if not difference.is_empty():
            changed.append(name or f"{layer}/{datatype}")
    print(f"mask_difference: {len(changed)} of {len(layers)} layers differ: {' '.join(changed)}")
    outside = [name for name in changed if name not in arguments.allowed]
    if outside:
        print(f"mask_difference: FAIL: {' '.join(outside)} may not change")
        sys.exit(1)
    print("mask_difference: PASS")


if __name__ == "__main__":
    main()
