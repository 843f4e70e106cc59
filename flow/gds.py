#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds.py : merge the final DEF with the kit's cell layouts
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as kdb

# ============================================================================
# Kit
# ============================================================================

KIT_REF      = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LAYER_MAP    = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map")
MACROS       = [os.environ.get("RRE_HISTORY_CELL", "RM_IHPSG13_2P_256x16_c2_bm_bist"), "RM_IHPSG13_1P_256x32_c2_bm_bist"]
LEF_FILES    = [os.path.join(KIT_REF, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
                os.path.join(KIT_REF, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] + \
               [os.path.join(KIT_REF, "sg13g2_sram", "lef", name + ".lef") for name in MACROS]
GDS_FILES    = [os.path.join(KIT_REF, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
               [os.path.join(KIT_REF, "sg13g2_sram", "gds", name + ".gds") for name in MACROS]

# Metal layers and their drawing and pin datatypes in the kit's map
METALS       = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
                "TopMetal1": 126, "TopMetal2": 134}
DRAWING      = 0
PIN          = 2


def main(def_file, gds_file, top):
    # Routed design, with every LEF macro as an empty cell for the kit's layout
    options = kdb.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = LAYER_MAP
    lefdef.lef_files = LEF_FILES
    lefdef.read_lef_with_def = False
    lefdef.macro_resolution_mode = 1
    layout = kdb.Layout()
    layout.read(def_file, options)

    for gds in GDS_FILES:
        layout.read(gds)

    top_cell = layout.cell(top)
    if top_cell is None:
        sys.exit(f"gds: {def_file} has no cell {top}")

    # A placed master still empty had no layout in any kit file. Some of the
    # SRAMs' inner cells are empty in the kit itself, so only masters count.
    empty = sorted(layout.cell(index).name for index in top_cell.each_child_cell()
                   if layout.cell(index).is_empty())
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {', '.join(empty[:10])}")

    # Port shapes are drawn metal too, so each pin shape is also on its layer's
    # drawing datatype, whatever the map gave it.
    copied = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        pins = kdb.Region(top_cell.shapes(pin_layer))
        drawn = kdb.Region(top_cell.shapes(drawing_layer))
        missing = pins - drawn
        if not missing.is_empty():
            top_cell.shapes(drawing_layer).insert(missing)
            copied += missing.count()

    # Only the design's own tree goes into the stream.
    merged = kdb.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top)
    merged_top.copy_tree(top_cell)

    # No time stamps and a fixed library name, so that the same layout streams to the same bytes.
    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.gds2_libname = top
    merged.write(gds_file, save)

    cells = len(list(merged_top.each_child_cell()))
    print(f"gds: {gds_file}, {cells} cell layouts, {copied} pin shapes added to the drawing layers")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gds.py DEF GDS TOP")
    main(*sys.argv[1:])
