#!/usr/bin/env python3
"""Wires across the top's north strip at each cut line, counted by bus, from a global route's guides."""
import argparse
import re
import sys
from collections import Counter, defaultdict

from measure_common import InputError
from sram_crossings import read_guides

HORIZONTAL = {"Metal1", "Metal3", "Metal5"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb)")
STEP_UM = 10.0


def read_strip(path):
    facts = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] not in ("dbu", "die", "strip"):
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
                facts[words[0]] = [float(word) for word in words[1:]]
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for key in ("dbu", "die", "strip"):
        if key not in facts:
            raise InputError(f"{path}: no '{key}' line")
    return facts


def read_nets(path):
    """{net: [(direction, instance, pin, master)]}"""
    nets = {}
    current = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "net" and len(words) == 2:
                    current = nets.setdefault(words[1], [])
                elif len(words) == 4 and words[0] in ("in", "out") and current is not None:
                    current.append(tuple(words))
                else:
                    raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not nets:
        raise InputError(f"{path}: no nets")
    return nets


def bus_name(name):
    """A register, port or pin name with its bit indices and register suffix taken off."""
    name = name.replace("\\", "")
    name = re.sub(r"\[\d+\]", "", name)
    name = re.sub(r"_reg(_\d+)*$", "", name)
    name = re.sub(r"(_\d+)+_$", "", name)
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 0 with the counts written, 2 on an input that cannot be read.")
    parser.add_argument("--reports", required=True, help="folder with congestion_top.guides, .nets and .strip")
    parser.add_argument("--worst", type=int, default=3, help="cut lines broken down by bus")
    args = parser.parse_args()

    facts = read_strip(f"{args.reports}/congestion_top.strip")
    guides = read_guides(f"{args.reports}/congestion_top.guides")
    nets = read_nets(f"{args.reports}/congestion_top.nets")
    dbu = facts["dbu"][0]
    die = facts["die"]
    strip_bottom = facts["strip"][0]

    # each net's source, followed back through buffers and inverters
    driver = {}
    input_net = {}
    for net, pins in nets.items():
        for direction, inst, pin, master in pins:
            if direction == "out":
                driver[net] = (inst, pin, master)
            elif PASS_THROUGH.match(master):
                input_net[inst] = net

    def source(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            inst, pin, master = driver[net]
            if PASS_THROUGH.match(master) and inst in input_net:
                net = input_net[inst]
                continue
            if inst == "PORT":
                return "port " + bus_name(pin)
            if master == "bdc_branch":
                return f"{inst}/{bus_name(pin)}"
            return bus_name(inst)
        return "net " + bus_name(net)

    # horizontal spans in the strip, per net
    spans = defaultdict(list)
    for net, boxes in guides.items():
        for x1, y1, x2, y2, layer in boxes:
            if layer in HORIZONTAL and y2 > strip_bottom:
                spans[net].append((x1, x2))

    cuts = []
    x = die[0] + STEP_UM * dbu
    while x < die[2]:
        crossing = [net for net, pieces in spans.items() if any(a < x < b for a, b in pieces)]
        cuts.append((x, crossing))
        x += STEP_UM * dbu
    if not cuts:
        raise InputError("no cut line inside the die")

    print(f"North strip from y = {strip_bottom / dbu:.2f} um to the die edge at {die[3] / dbu:.2f} um; "
          f"nets with a horizontal guide across each cut line, every {STEP_UM:.0f} um")
    print()
    print("x (um)   nets")
    for x, crossing in cuts[::10]:
        print(f"{x / dbu:8.1f} {len(crossing):6d}")
    print()
    worst = sorted(cuts, key=lambda cut: -len(cut[1]))
    shown = []
    for x, crossing in worst:
        if all(abs(x - other) > 100 * dbu for other in shown):
            shown.append(x)
            buses = Counter(source(net) for net in crossing)
            print(f"cut at x = {x / dbu:.1f} um: {len(crossing)} nets")
            for name, count in buses.most_common(25):
                print(f"  {count:5d}  {name}")
            rest = sum(buses.values()) - sum(count for _, count in buses.most_common(25))
            print(f"  {rest:5d}  others ({len(buses) - min(25, len(buses))} buses)")
            print()
        if len(shown) == args.worst:
            break
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"strip_crossings: {error}", file=sys.stderr)
        sys.exit(2)
