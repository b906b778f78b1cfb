#!/usr/bin/env python3
"""Small picture of a merged GDS, with the blocks' own layout drawn in, for the README."""
import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

# Cell rows show as Metal1; the SRAMs and the blocks are drawn over it as
# boxes from the layout's own instances.
METAL1 = (8, 0)
SRAM_PREFIX = "RM_IHPSG13_"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--block", default="bdc_branch", help="the hardened block, outlined")
    args = parser.parse_args()

    if not os.path.exists(args.gds):
        sys.exit(f"gds_picture: missing {args.gds}")
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    srams = layout.layer(1000, 0)
    blocks = layout.layer(1001, 0)
    found = {"sram": 0, "block": 0}
    sram_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith(SRAM_PREFIX)]
    walk = kdb.RecursiveInstanceIterator(layout, top)
    walk.targets = sram_cells + [cell.cell_index() for cell in layout.each_cell() if cell.name == args.block]
    walk.unselect_cells(sram_cells)
    while not walk.at_end():
        cell = layout.cell(walk.inst_cell().cell_index())
        box = (walk.trans() * walk.inst_trans()) * cell.bbox()
        if cell.name.startswith(SRAM_PREFIX):
            top.shapes(srams).insert(box)
            found["sram"] += 1
        elif cell.name == args.block:
            top.shapes(blocks).insert(box)
            found["block"] += 1
        walk.next()
    if not found["sram"]:
        sys.exit(f"gds_picture: no {SRAM_PREFIX}* cell in {args.gds}")

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for (layer, datatype), fill, frame, dither in ((METAL1, "#b8b8b8", "#b8b8b8", 0),
                                                   ((1000, 0), "#3a6fd8", "#1c3f8f", 0),
                                                   ((1001, 0), "#ffffff", "#000000", 1)):
        props = klay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@1"
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {top.name}, {box.width():.1f} x {box.height():.1f} um, {found['sram']} SRAMs, "
          f"{found['block']} blocks, {args.width} x {height} pixels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
