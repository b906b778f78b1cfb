# Stream the top's routed DEF to GDS with the branch's own GDS under every
# branch instance, in KLayout batch mode:
#   klayout -zz -r scripts/def_to_gds_top.py -rd def=IN.def -rd gds=OUT.gds -rd top=NAME \
#     -rd lefs="TECH.lef CELLS.lef ... BLOCK.lef" -rd layouts="CELLS.gds" -rd blocks="BLOCK.gds ..." \
#     -rd map=LAYERS.map
# KLayout takes a macro's layout from the layout files only for library
# cells; a hardened block stays an empty cell there. Each block's GDS is
# therefore read into the streamed layout afterwards: the block's empty cell
# takes the block's top cell, and the kit cells that both hold keep the
# copy already read.
import sys

import pya


def fail(message):
    print(f"def_to_gds_top: {message}")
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
    config.macro_resolution_mode = 2
    config.macro_layout_files = setting("layouts").split()
    config.produce_cell_outlines = False

    layout = pya.Layout()
    layout.read(source, options)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        fail(f"{source} reads as top cells {tops}, not {top}")

    merge = pya.LoadLayoutOptions()
    merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    for block in setting("blocks").split():
        check = pya.Layout()
        check.read(block)
        names = [cell.name for cell in check.top_cells()]
        if len(names) != 1:
            fail(f"{block} has top cells {names}, not one block")
        cell = layout.cell(names[0])
        if cell is None:
            fail(f"{source} places no {names[0]}, which {block} holds")
        if not cell.is_ghost_cell():
            fail(f"{names[0]} already has a layout before {block} is read")
        layout.read(block, merge)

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
    print(f"def_to_gds_top: wrote {target}, top cell {top}, {layout.top_cell().child_instances()} instances, "
          f"{layout.cells()} cells")


main()
