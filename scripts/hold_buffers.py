#!/usr/bin/env python3
"""Area of the hold repair's buffers against the standard-cell area of all levels (four branches and the top)."""
import argparse
import re
import sys

from check_floorplan import BRANCH_MASTER, read_def, read_lef
from measure_common import InputError, Verdicts, run

LIMIT_PERCENT = 2.0


def level_areas(path, macros, is_hold, spare_prefix):
    design = read_def(path)
    missing = sorted({c["master"] for c in design.components.values()} - set(macros))
    if missing:
        raise InputError(f"{path}: no LEF for {', '.join(missing[:5])}")
    cells = 0.0
    hold = 0.0
    count = 0
    masters = {}
    spares = [0, 0.0]
    for name, entry in design.components.items():
        macro = macros[entry["master"]]
        # fill is no cell area; macros and the branches are counted apart
        if not macro.cls.startswith("CORE") or macro.cls.startswith("CORE SPACER"):
            continue
        area = macro.width * macro.height
        # spare cells are no part of the function
        if spare_prefix and name.startswith(spare_prefix):
            spares[0] += 1
            spares[1] += area
            continue
        cells += area
        if is_hold(name):
            hold += area
            count += 1
            masters[entry["master"]] = masters.get(entry["master"], 0) + 1
    copies = sum(1 for c in design.components.values() if c["master"] == BRANCH_MASTER)
    return cells, hold, count, masters, copies, spares


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 1 on any FAIL, 2 on an input that cannot be read or parsed.")
    parser.add_argument("--branch-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cells, SRAMs and the branch abstract")
    parser.add_argument("--pattern", default=r"hold[0-9]+", help="regular expression on a whole instance name")
    parser.add_argument("--list", help="file of the hold buffers' instance names, LEVEL NAME a line, in place of --pattern")
    parser.add_argument("--spares", help="name prefix of spare cells, counted apart from the function's cells")
    parser.add_argument("--pending", help="pending file; a failed check listed there as measure_... is reported OPEN")
    args = parser.parse_args()

    layers, macros = [], {}
    for lef in args.lef:
        read_lef(lef, layers, macros)
    listed = None
    if args.list:
        listed = set()
        with open(args.list) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) != 2 or words[0] not in ("bdc_branch", "kielce_bdc"):
                    raise InputError(f"{args.list}:{number}: expected LEVEL NAME")
                listed.add(tuple(words))
    pattern = re.compile(args.pattern)

    def chooser(level):
        if listed is not None:
            return lambda name: (level, name) in listed
        return lambda name: pattern.fullmatch(name) is not None

    branch = level_areas(args.branch_def, macros, chooser("bdc_branch"), args.spares)
    top = level_areas(args.top_def, macros, chooser("kielce_bdc"), args.spares)
    copies = top[4]
    if copies != 4:
        raise InputError(f"{args.top_def} places {copies} copies of {BRANCH_MASTER}, expected four")
    cells = copies * branch[0] + top[0]
    hold = copies * branch[1] + top[1]
    percent = 100.0 * hold / cells

    print(f"Hold buffers by {'the list ' + args.list if listed is not None else 'the name pattern ' + args.pattern}, "
          f"from {args.branch_def} (x{copies}) and {args.top_def}")
    print(f"  {'level':<12} {'buffers':>8} {'area um2':>12} {'cell area um2':>15}")
    for level, (cell_area, hold_area, count, masters, _, spares) in (("bdc_branch", branch), ("kielce_bdc", top)):
        kinds = ", ".join(f"{n} {m}" for m, n in sorted(masters.items())) or "none"
        print(f"  {level:<12} {count:>8} {hold_area:>12,.1f} {cell_area:>15,.1f}  ({kinds})")
        if spares[0]:
            print(f"  {'':<12} and {spares[0]} spare cells of {spares[1]:,.1f} um2 outside the cell area")
    if branch[2] + top[2] == 0:
        print("  note: no cell matched, as before hold repair")
    verdicts = Verdicts(args.pending)
    verdicts.judge("measure_hold_buffer_area", "hold buffer area", percent < LIMIT_PERCENT,
                   f"{percent:.3f}% ({hold:,.1f} of {cells:,.1f} um2 over four branches and the top), "
                   f"limit under {LIMIT_PERCENT:g}%")
    return verdicts.status()


if __name__ == "__main__":
    sys.exit(run(main, "hold buffer area"))
