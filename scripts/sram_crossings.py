#!/usr/bin/env python3
"""Signals that pass each SRAM section of the branch beside the column, counted from global-route guides."""
import argparse
import re
import sys

from check_floorplan import BRANCH_SRAM_COLUMN, Context, read_def, read_lef
from measure_common import InputError, Verdicts, run

# The plan's crossing table: section, its SRAMs, the count at P = 2
SECTIONS = [
    ("ring 0", ["ring0"], 30),
    ("ring 1 and bank 0", ["ring1", "bank0"], 135),
    ("bank 1 and bank 2", ["bank1", "bank2"], 330),
    ("bank 3 and reference", ["bank3", "reference"], 384),
]


def read_guides(path):
    """{net: [(x1, y1, x2, y2, layer)]} in database units."""
    nets = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        lines = [line.strip() for line in handle]
    index = 0
    while index < len(lines):
        if not lines[index]:
            index += 1
            continue
        name = lines[index]
        if index + 1 >= len(lines) or lines[index + 1] != "(":
            raise InputError(f"{path}:{index + 2}: expected '(' after net {name}")
        index += 2
        boxes = []
        while True:
            if index >= len(lines):
                raise InputError(f"{path}: net {name} has no ')'")
            words = lines[index].split()
            index += 1
            if words == [")"]:
                break
            if len(words) != 5:
                raise InputError(f"{path}:{index}: cannot read '{lines[index - 1]}'")
            try:
                boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
            except ValueError:
                raise InputError(f"{path}:{index}: cannot read '{lines[index - 1]}'")
        nets[name] = boxes
    if not nets:
        raise InputError(f"{path}: no guides")
    return nets


VERTICAL_LAYERS = ("Metal2", "Metal4")


def tcl_list(settings, name):
    """The words of 'set NAME {...}' in a settings file."""
    match = re.search(r"^set\s+" + name + r"\s+\{([^}]*)\}", settings, re.M)
    if not match:
        raise InputError(f"settings: no 'set {name} {{...}}'")
    return match.group(1).split()


def read_capacity(def_file, settings_file):
    """The die's x range and each vertical layer's track positions, with the router's adjustments."""
    try:
        text = open(def_file).read()
        settings = open(settings_file).read()
    except OSError as error:
        raise InputError(f"cannot read {error.filename}: {error.strerror}")
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        raise InputError(f"{def_file}: no DIEAREA")
    tracks = {}
    for start, count, step, layer in re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        if layer in VERTICAL_LAYERS:
            tracks[layer] = [int(start) + n * int(step) for n in range(int(count))]
    for layer in VERTICAL_LAYERS:
        if layer not in tracks:
            raise InputError(f"{def_file}: no X tracks on {layer}")
    words = tcl_list(settings, "route_adjustments")
    adjustments = dict(zip(words[::2], (float(w) for w in words[1::2])))
    words = tcl_list(settings, "channel_adjustments")
    channel = dict(zip(words[::2], (float(w) for w in words[1::2])))
    cleared = tcl_list(settings, "clear_channels")
    for layer in VERTICAL_LAYERS:
        if layer not in adjustments:
            raise InputError(f"{settings_file}: no route adjustment for {layer}")
    return (int(die.group(1)), int(die.group(3))), tracks, adjustments, channel, cleared


def side_capacity(slot, x1, x2, capacity):
    """Tracks that the router counts beside an SRAM, west and east, after its adjustments."""
    (left, right), tracks, adjustments, channel, cleared = capacity
    total = 0.0
    for side, low, high in (("west", left, x1), ("east", x2, right)):
        clear = slot in cleared or f"{slot}:{side}" in cleared
        for layer in VERTICAL_LAYERS:
            adjustment = channel.get(layer, adjustments[layer]) if clear else adjustments[layer]
            count = sum(1 for x in tracks[layer] if low < x < high)
            total += count * (1 - adjustment)
    return total


def covers(spans, low, high):
    """True if the union of the (low, high) spans covers low to high."""
    reach = low
    for start, end in sorted(spans):
        if start > reach:
            return False
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 1 on any FAIL, 2 on an input that cannot be read or parsed.")
    parser.add_argument("--def", dest="def_file", required=True, help="the branch DEF that places the SRAMs")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guides", required=True, help="guides of a global route of the same database")
    parser.add_argument("--settings", required=True, help="the branch's layout settings, for the route adjustments")
    parser.add_argument("--pending", help="pending file; a failed check listed there as measure_... is reported OPEN")
    args = parser.parse_args()

    layers, macros = [], {}
    for lef in args.lef:
        read_lef(lef, layers, macros)
    design = read_def(args.def_file)
    ctx = Context("bdc_branch", design, macros, layers, {}, {})
    srams = sorted(ctx.blocks, key=lambda n: ctx.rect(n)[1])
    if len(srams) != len(BRANCH_SRAM_COLUMN):
        raise InputError(f"{args.def_file}: {len(srams)} macros, expected {len(BRANCH_SRAM_COLUMN)}")
    spans = {}
    for name, (slot, _, _) in zip(srams, BRANCH_SRAM_COLUMN):
        x1, y1, x2, y2 = (round(v * ctx.dbu) for v in ctx.rect(name))
        spans[slot] = (x1, y1, x2, y2, name)

    capacity = read_capacity(args.def_file, args.settings)
    allowance = {slot: side_capacity(slot, x1, x2, capacity) for slot, (x1, _, x2, _, _) in spans.items()}

    nets = read_guides(args.guides)
    beside = {slot: 0 for slot in spans}
    over = {slot: 0 for slot in spans}
    for boxes in nets.values():
        for slot, (x1, y1, x2, y2, _) in spans.items():
            side, above = [], []
            for bx1, by1, bx2, by2, _ in boxes:
                if by2 <= y1 or by1 >= y2:
                    continue
                (above if bx1 >= x1 and bx2 <= x2 else side).append((by1, by2))
            if side and covers(side, y1, y2):
                beside[slot] += 1
            elif above and covers(above, y1, y2):
                over[slot] += 1

    print(f"Nets past each SRAM of the branch, from {args.guides} on {args.def_file} ({len(nets):,} nets)")
    print(f"  {'SRAM':<10} {'beside':>7} {'over':>6} {'tracks':>7}  instance")
    for slot, (_, _, _, _, name) in spans.items():
        print(f"  {slot:<10} {beside[slot]:>7} {over[slot]:>6} {allowance[slot]:>7.0f}  {name}")
    verdicts = Verdicts(args.pending)
    for title, slots, planned in SECTIONS:
        count = max(beside[slot] for slot in slots)
        limit = min(allowance[slot] for slot in slots)
        verdicts.judge("measure_sram_crossings", f"crossings {title}", count <= limit,
                       f"{count} signals beside the column, allowance {limit:.0f} tracks, crossing table about {planned}")
    return verdicts.status()


if __name__ == "__main__":
    sys.exit(run(main, "sram crossings"))
