#!/usr/bin/env python3
"""Pin table of a placed block, as reStructuredText, from its DEF."""

import argparse
import re
import sys
import textwrap
from collections import defaultdict

EDGE_ORDER = ["north", "west", "east", "south"]
ALONG = {"north": "west to east", "south": "west to east", "west": "south to north", "east": "south to north"}


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not (design and units and die and pins):
        sys.exit(f"pin_table: {path} lacks the design name, units, die area or pins section")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]
    return design.group(1), die, parse_pins(pins.group(1), scale, path), parse_straps(special.group(1) if special else "", scale)


def parse_pins(section, scale, path):
    pins = []
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not (direction and layer and place):
            sys.exit(f"pin_table: cannot read pin {name} in {path}")
        x0, y0, x1, y1 = (int(value) / scale for value in layer.groups()[1:])
        if place.group(3) not in ("N", "S", "FN", "FS"):
            x0, y0, x1, y1 = y0, x0, y1, x1
        pins.append({
            "name": name,
            "direction": direction.group(1).lower(),
            "layer": layer.group(1),
            "x": int(place.group(1)) / scale,
            "y": int(place.group(2)) / scale,
            "size": (abs(x1 - x0), abs(y1 - y0)),
        })
    return pins


def parse_straps(section, scale):
    straps = []
    net = None
    for line in section.splitlines():
        start = re.match(r"^\s*- (\S+)", line)
        if start:
            net = start.group(1)
        stripe = re.search(r"(?:NEW|ROUTED) (TopMetal2) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if stripe and net:
            width = int(stripe.group(2)) / scale
            x0, y0, x1, y1 = (int(value) / scale for value in stripe.groups()[2:])
            if y0 == y1:
                straps.append({"net": net, "layer": stripe.group(1), "width": width, "y": y0, "from": min(x0, x1), "to": max(x0, x1)})
    return straps


def edge_of(pin, die):
    left, bottom, right, top = die
    gaps = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(gaps, key=gaps.get)


def along(pin, edge):
    return pin["x"] if edge in ("north", "south") else pin["y"]


def split_bus(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(bits):
    """Bits in edge order, with runs of three or more consecutive bits joined."""
    parts = []
    index = 0
    while index < len(bits):
        end = index
        step = 0
        if index + 1 < len(bits) and abs(bits[index + 1] - bits[index]) == 1:
            step = bits[index + 1] - bits[index]
            while end + 1 < len(bits) and bits[end + 1] - bits[end] == step:
                end += 1
        if end - index >= 2:
            parts.append(f"{bits[index]} to {bits[end]}")
            index = end + 1
        else:
            parts.append(str(bits[index]))
            index += 1
    return ", ".join(parts)


def um(value):
    text = f"{value:,.2f}".rstrip("0").rstrip(".")
    return text


def list_table(rows, header, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}".rstrip() for cell in row[1:])
    return lines


def ports_of(pins, die):
    ports = defaultdict(list)
    for pin in pins:
        base, bit = split_bus(pin["name"])
        pin["edge"] = edge_of(pin, die)
        ports[base].append((bit, pin))
    return ports


def describe_port(base, members):
    edges = {pin["edge"] for _, pin in members}
    layers = {pin["layer"] for _, pin in members}
    directions = {pin["direction"] for _, pin in members}
    if len(edges) != 1 or len(directions) != 1:
        sys.exit(f"pin_table: {base} spans edges {sorted(edges)} or directions {sorted(directions)}")
    edge = edges.pop()
    ordered = sorted(members, key=lambda member: along(member[1], edge))
    low = along(ordered[0][1], edge)
    high = along(ordered[-1][1], edge)
    width = len(members)
    if members[0][0] is None:
        order = ""
        span = um(low)
    else:
        order = runs([bit for bit, _ in ordered])
        span = f"{um(low)} to {um(high)}"
    return {"port": base, "width": width, "direction": directions.pop(), "edge": edge,
            "layer": ", ".join(sorted(layers)), "span": span, "order": order, "low": low}


def render(design, die, pins, straps, source, run):
    left, bottom, right, top = die
    ports = ports_of(pins, die)
    described = [describe_port(base, members) for base, members in ports.items()]
    lines = [f"Pins of {design}", "=" * len(f"Pins of {design}"), ""]
    intro = (f"Generated by ``scripts/pin_table.py`` from ``{source}``, the layout of {run}. "
             "Edit the generator, not this file, and regenerate it after every new layout::")
    outline = (f"The die is {um(right - left)} x {um(top - bottom)} um with its origin at the south-west corner. "
               "Positions are pin centres in um, x from the west edge and y from the south edge. "
               f"Every signal pin is one rectangle on the layer given, {len(pins)} in all.")
    lines += textwrap.wrap(intro, 79) + [""]
    lines += [f"    python3 scripts/pin_table.py --def {source} \\", f"      --run '{run}' --out doc/pins.rst", ""]
    lines += textwrap.wrap(outline, 79) + [""]

    clock = [pin for pin in pins if pin["name"] == "clk"]
    if clock:
        pin = clock[0]
        lines += ["Clock", "-----", ""]
        lines += textwrap.wrap(f"``clk`` is on the {pin['edge']} edge at x = {um(pin['x'])} um, y = {um(pin['y'])} um, "
                               f"on {pin['layer']} ({um(pin['size'][0])} x {um(pin['size'][1])} um).", 79) + [""]

    lines += ["Edges", "-----", ""]
    rows = []
    for edge in EDGE_ORDER:
        on_edge = [pin for pin in pins if pin["edge"] == edge]
        if not on_edge:
            continue
        positions = sorted(along(pin, edge) for pin in on_edge)
        layers = ", ".join(sorted({pin["layer"] for pin in on_edge}))
        sizes = ", ".join(sorted({f"{um(pin['size'][0])} x {um(pin['size'][1])}" for pin in on_edge}))
        coordinate = "x" if edge in ("north", "south") else "y"
        rows.append([edge, str(len(on_edge)), layers, sizes, f"{coordinate} {um(positions[0])} to {um(positions[-1])}"])
    lines += list_table(rows, ["Edge", "Pins", "Layer", "Shape (um)", "Span (um)"]) + [""]

    lines += ["Ports", "-----", "",
              "Ports by edge, in order along it. Bus bits are not placed in bit order: the",
              "last column gives the bits as they follow each other along the edge, west to",
              "east on the north and south edges and south to north on the west and east",
              "edges.", ""]
    rows = []
    for edge in EDGE_ORDER:
        for port in sorted((item for item in described if item["edge"] == edge), key=lambda item: item["low"]):
            rows.append([f"``{port['port']}``", str(port["width"]), port["direction"], edge, port["layer"],
                         port["span"], port["order"]])
    lines += list_table(rows, ["Port", "Width", "Dir", "Edge", "Layer", "Along the edge (um)", "Bits in edge order"],
                        [14, 6, 6, 6, 8, 16, 44]) + [""]

    if straps:
        lines += ["Supply straps", "-------------", ""]
        lines += textwrap.wrap("The TopMetal2 straps of the supply nets, from the DEF's special wiring. "
                               "Each is part of its net's pin.", 79) + [""]
        groups = defaultdict(list)
        for strap in straps:
            reach = strap["from"] <= left and strap["to"] >= right
            ends = "west and east edges" if reach else f"x {um(strap['from'])} to {um(strap['to'])}, inside the die"
            groups[(strap["net"], strap["layer"], strap["width"], ends)].append(strap["y"])
        rows = []
        for (net, layer, width, ends), heights in sorted(groups.items(), key=lambda item: min(item[1])):
            heights.sort()
            steps = {round(upper - lower, 3) for lower, upper in zip(heights, heights[1:])}
            if len(heights) > 2 and len(steps) == 1:
                where = f"{um(heights[0])} to {um(heights[-1])}, every {um(steps.pop())}"
            else:
                where = ", ".join(um(height) for height in heights)
            rows.append([net, layer, um(width), str(len(heights)), where, ends])
        lines += list_table(rows, ["Net", "Layer", "Width (um)", "Straps", "Centre y (um)", "Ends"]) + [""]

    lines += ["Every pin", "---------", ""]
    lines += [".. csv-table::", "   :header: Pin, Dir, Edge, Layer, x (um), y (um)", ""]
    for pin in sorted(pins, key=lambda pin: (EDGE_ORDER.index(pin["edge"]), along(pin, pin["edge"]))):
        lines.append(f"   {pin['name']}, {pin['direction']}, {pin['edge']}, {pin['layer']}, {pin['x']:.3f}, {pin['y']:.3f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="the run that made the layout, as the table of runs names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design, die, pins, straps = read_def(args.def_file)
    if not pins:
        sys.exit(f"pin_table: no signal pins in {args.def_file}")
    text = render(design, die, pins, straps, args.def_file, args.run)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"pin_table: {len(pins)} pins, {len(straps)} supply straps of {design} in {args.out}")


if __name__ == "__main__":
    main()
