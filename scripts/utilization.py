#!/usr/bin/env python3
"""Utilization of a level by the plan's definition, after scan insertion, with later stages' figures beside it."""
import argparse
import sys

from check_floorplan import BRANCH_MASTER, Context, read_def, read_lef
from measure_common import InputError, Verdicts, run

LIMITS = {"bdc_branch": 62.0, "kielce_bdc": 68.0}


def union_area(boxes):
    """Area of a union of rectangles, by strips between their x edges."""
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


def clip(box, core):
    return (max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3]))


def measure(level, def_file, layers, macros, spare_prefix=None):
    """(cells, their area, free area, text on the blocked area, spare cells and
    their area) of one DEF. Spare cells are no part of the function and are
    counted apart."""
    design = read_def(def_file)
    ctx = Context(level, design, macros, layers, {}, {}, cells_placed=False)
    core = ctx.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if not ctx.blocks:
        raise InputError(f"{def_file}: no macros")
    halos = [clip(ctx.halo_rect(name), core) for name in ctx.blocks]
    if level == "kielce_bdc":
        # the branch row as one block: the branches, their halos and the channels between them
        branches = [clip(ctx.halo_rect(n), core) for n, c in ctx.blocks.items() if c["master"] == BRANCH_MASTER]
        if len(branches) != 4:
            raise InputError(f"{def_file}: {len(branches)} branches, expected four")
        row = (min(b[0] for b in branches), min(b[1] for b in branches), max(b[2] for b in branches), max(b[3] for b in branches))
        halos.append(row)
        blocked_text = "less the branch row with its halos and channels"
    else:
        blocked_text = "less the SRAMs and their halos"
    blocked = union_area([h for h in halos if h[2] > h[0] and h[3] > h[1]])
    free = core_area - blocked
    if free <= 0:
        raise InputError(f"no free core area ({core_area:,.0f} um2 of core, {blocked:,.0f} um2 blocked)")
    cells = 0.0
    count = 0
    spares = [0, 0.0]
    for name, entry in ctx.cells.items():
        macro = macros[entry["master"]]
        if macro.cls.startswith("CORE SPACER"):
            continue
        if spare_prefix and name.startswith(spare_prefix):
            spares[0] += 1
            spares[1] += macro.width * macro.height
            continue
        cells += macro.width * macro.height
        count += 1
    return count, cells, free, f"{core_area:,.0f} um2 of core {blocked_text}, {blocked:,.0f} um2", spares


def spare_text(spares):
    return f"; {spares[0]} spare cells, {spares[1]:,.0f} um2, apart" if spares[0] else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 1 on any FAIL, 2 on an input that cannot be read or parsed.")
    parser.add_argument("--level", required=True, choices=sorted(LIMITS))
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF after scan insertion, before placement repair")
    parser.add_argument("--beside", action="append", default=[], help="LABEL=DEF of a later stage, reported only")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spares", help="name prefix of spare cells, counted apart from the function's cells")
    parser.add_argument("--pending", help="pending file; a failed check listed there as measure_... is reported OPEN")
    args = parser.parse_args()

    layers, macros = [], {}
    for lef in args.lef:
        read_lef(lef, layers, macros)
    count, cells, free, blocked_text, spares = measure(args.level, args.def_file, layers, macros, args.spares)
    percent = 100.0 * cells / free
    limit = LIMITS[args.level]
    print(f"Utilization of {args.level} after scan insertion, from {args.def_file}: {count:,} standard cells, "
          f"{cells:,.0f} um2, over {free:,.0f} um2 ({blocked_text}{spare_text(spares)})")
    for item in args.beside:
        label, _, path = item.partition("=")
        if not path:
            raise InputError(f"--beside {item}: expected LABEL=DEF")
        later_count, later_cells, later_free, _, later_spares = measure(args.level, path, layers, macros, args.spares)
        with_spares = f"; with the spares {100.0 * (later_cells + later_spares[1]) / later_free:.1f}%" if later_spares[0] else ""
        print(f"  {label}: {100.0 * later_cells / later_free:.1f}% ({later_count:,} cells, {later_cells:,.0f} um2, from {path}"
              f"{spare_text(later_spares)}{with_spares})")
    verdicts = Verdicts(args.pending)
    verdicts.judge(f"measure_utilization_{args.level}", f"utilization {args.level}", percent <= limit,
                   f"{percent:.1f}%, limit {limit:g}%")
    return verdicts.status()


if __name__ == "__main__":
    sys.exit(run(main, "utilization"))
