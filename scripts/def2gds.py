# Stream a routed DEF to GDS in KLayout batch mode:
#   klayout -zz -r scripts/def2gds.py -rd def=IN.def -rd gds=OUT.gds -rd top=NAME \
#     -rd lefs="TECH.lef CELLS.lef ..." -rd layouts="CELLS.gds SRAM.gds ..." -rd map=LAYERS.map
# Wires, vias and pins come from the DEF through the layer map; every cell
# and macro takes its drawn layout from the given GDS files, so a cell that
# has none stops the run.
import sys

import pya


def fail(message):
    print(f"def2gds: {message}")
    sys.exit(1)


def setting(name):
    value = globals().get(name)
    if not value:
        fail(f"missing -rd {name}=...")
    return value


def main():
    source, target, top = setting("def"), setting("gds"), setting("top")
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = setting("lefs").split()
    config.read_lef_with_def = False
    config.map_file = setting("map")
    # LEF geometry never stands in for a cell: each is taken from the layouts.
    config.macro_resolution_mode = 2
    config.macro_layout_files = setting("layouts").split()
    config.produce_cell_outlines = False

    layout = pya.Layout()
    layout.read(source, options)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{source} reads as top cells {tops}, not {top}")
    # The kit's SRAM layouts hold a few empty cells of their own; only the
    # cells that the DEF places must have a layout.
    placed = {layout.cell(index) for index in layout.top_cell().each_child_cell()}
    missing = sorted(cell.name for cell in placed if cell.is_ghost_cell() or cell.is_empty())
    if missing:
        fail(f"{len(missing)} placed cells have no layout: {' '.join(missing[:10])}")

    # no time stamps, so that the same layout streams to the same file and
    # the sign-off of a level stays valid for the level above
    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(target, save)
    cells = layout.top_cell().child_instances()
    print(f"def2gds: wrote {target}, top cell {top}, {cells} instances, {layout.cells()} cells")


main()
