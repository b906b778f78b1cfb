#!/usr/bin/env python3
"""Draws the wires of a metal-only change and the spare cells of the top's
north strip as an SVG picture: the spares that the change took in red, the
others in grey, and each wire of the change's nets in its layer's colour."""

import argparse
import re
import sys

COLOURS = {"Metal1": "#888888", "Metal2": "#1f77b4", "Metal3": "#2ca02c", "Metal4": "#ff7f0e",
           "Metal5": "#9467bd", "TopMetal1": "#8c564b"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True, help="the ECO's change log")
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--scale", type=float, default=1.5, help="pixels per um")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.changes) as handle:
        log = handle.read()
    nets = set(re.findall(r"^net (\S+)", log, re.M))
    taken = set(re.findall(r"^(?:gate|flop)\s+\S+\s+(?:\S+\s+)?(spare_\S+)", log, re.M))
    if not nets or not taken:
        sys.exit(f"eco_picture.py: {options.changes} names no net or no spare")
    with open(options.def_path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = options.area
    scale = options.scale
    width, height = (x1 - x0) * scale, (y1 - y0) * scale

    def point(x, y):
        return (x / units - x0) * scale, (y1 - y / units) * scale

    shapes = []
    masters = {}
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for name, master in re.findall(r"^\s*- (spare_\S+) (\S+)", components, re.M):
        masters[name] = master
    for name, x, y in re.findall(r"^\s*- (spare_\S+) \S+ .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", components, re.M):
        px, py = point(int(x), int(y))
        colour = "#d62728" if name in taken else "#bbbbbb"
        shapes.append(f'<rect x="{px:.1f}" y="{py - 3.78 * scale:.1f}" width="{2.0 * scale:.1f}" '
                      f'height="{3.78 * scale:.1f}" fill="{colour}"/>')
    found = set()
    nets_section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for statement in nets_section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[1] not in nets:
            continue
        found.add(words[1])
        for layer, body in re.findall(r"(?:ROUTED|NEW) (\w+) ((?:\( [^)]* \) ?)+)", " ".join(words)):
            points = []
            last = [0, 0]
            for group in re.findall(r"\(([^)]*)\)", body):
                values = group.split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = [x, y]
                points.append(point(x, y))
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                shapes.append(f'<line x1="{ax:.1f}" y1="{ay:.1f}" x2="{bx:.1f}" y2="{by:.1f}" '
                              f'stroke="{COLOURS.get(layer, "#000000")}" stroke-width="1.5"/>')
    missing = nets - found
    if missing:
        sys.exit(f"eco_picture.py: {options.def_path} lacks nets {sorted(missing)[:5]}")
    legend = [f'<text x="6" y="{14 + 14 * i}" font-size="12" fill="{COLOURS[layer]}">{layer}</text>'
              for i, layer in enumerate(["Metal2", "Metal3", "Metal4", "Metal5"])]
    with open(options.out, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">\n')
        handle.write(f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>\n')
        handle.write("\n".join(shapes + legend) + "\n</svg>\n")
    print(f"eco_picture.py: {len(found)} nets, {len(taken)} spares taken, {len(masters)} spares in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
