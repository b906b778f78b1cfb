#!/usr/bin/env python3
"""Picture of a global route's overflowing gcell edges over the die and its blocks, from the congestion report."""
import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

BOX = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
COMMENT = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
# overflow in tracks: the upper bound of each colour band
BANDS = [(2, "#f5d000"), (5, "#ff8c00"), (10, "#e8000b"), (10**9, "#7a0010")]


def read_report(path):
    edges = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    kind = None
    overflow = None
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        elif line.startswith("comment:"):
            match = COMMENT.search(line)
            if not match:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            overflow = int(match.group(3))
        elif line.startswith("bbox"):
            match = BOX.search(line)
            if not match or overflow is None:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            edges.append((kind, overflow, [float(v) for v in match.groups()]))
            overflow = None
        elif line.startswith("srcs:") or not line:
            continue
        else:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
    return edges


def read_def_blocks(path):
    """Die box and the placed block instances' boxes from a DEF, with the LEF sizes given."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return units, die, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", action="append", default=[], help="MASTER:WIDTH:HEIGHT of a block to outline")
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1800)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    edges = read_report(args.report)
    units, die, text = read_def_blocks(args.def_file)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    band_layers = [layout.layer(10 + index, 0) for index in range(len(BANDS))]

    def box(x1, y1, x2, y2):
        return kdb.DBox(x1, y1, x2, y2)

    top.shapes(outline).insert(box(*die))
    sizes = {}
    for item in args.block:
        master, width, height = item.split(":")
        sizes[master] = (float(width), float(height))
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
    found = 0
    for name, master, x, y, orient in component.findall(text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = float(x) / units, float(y) / units
            top.shapes(blocks).insert(box(x0, y0, x0 + width, y0 + height))
            found += 1
    if args.block and not found:
        sys.exit(f"{args.def_file}: none of the blocks {list(sizes)} is placed")
    for kind, overflow, (x1, y1, x2, y2) in edges:
        for index, (bound, _) in enumerate(BANDS):
            if overflow <= bound:
                top.shapes(band_layers[index]).insert(box(x1, y1, x2, y2))
                break

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    def add(layer_index, fill, frame, dither):
        props = klay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer_index).layer}/0@1"
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

    view.clear_layers()
    add(outline, "#ffffff", "#000000", 1)
    add(blocks, "#d8d8d8", "#606060", 0)
    for layer_index, (_, colour) in zip(band_layers, BANDS):
        add(layer_index, colour, colour, 0)
    view.zoom_box(box(die[0] - 20, die[1] - 20, die[2] + 20, die[3] + 20))
    height = int(args.width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {len(edges)} overflowing gcell edges, {found} blocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
