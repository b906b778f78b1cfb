#!/usr/bin/env python3
"""Hold a routed level of Kielce-BDC to its route gate, from the reports of its
detailed route and final stages."""
import argparse
import fnmatch
import re
import sys

CHECKS = "6_final_checks.rpt"
ROUTE = "5_2_detail_route.rpt"
TIMING = "6_final_timing.rpt"
MODES = ("func", "shift")


class InputError(Exception):
    """A report that is missing, or that cannot be read or parsed."""


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def counted(path, names):
    """Lines 'NAME COUNT', each followed by its faults indented."""
    found = {}
    current = None
    for number, line in enumerate(read(path).splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith(" "):
            if current is None:
                raise InputError(f"{path}:{number}: a fault line under no check")
            found[current][1].append(line.strip())
            continue
        match = re.fullmatch(r"(\w+) (\d+)", line.strip())
        if not match:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        current = match.group(1)
        found[current] = (int(match.group(2)), [])
    missing = [name for name in names if name not in found]
    if missing:
        raise InputError(f"{path} gives no {', '.join(missing)}")
    return found


def timing_rows(path):
    """The scene table: scene, mode, corner and four slacks."""
    rows = []
    lines = read(path).splitlines()
    if not lines or lines[0].split() != ["scene", "mode", "corner", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]:
        raise InputError(f"{path}: no scene table at its head")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            break
        words = line.split()
        if len(words) != 7:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        try:
            values = [float(word) for word in words[3:]]
        except ValueError:
            raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
        rows.append((words[0], words[1], words[2], *values))
    if {row[1] for row in rows} != set(MODES):
        raise InputError(f"{path}: the table lacks a mode of {', '.join(MODES)}")
    return rows


def read_pending(path, level):
    """Keys of signoff/pending that name this level's slack check."""
    keys = {}
    for line in read(path).splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatchcase(level, parts[0]) and parts[1] == "slack":
            keys[parts[2] if len(parts) > 2 else "*"] = reason.strip()
    return keys


def listed(pending, item):
    for pattern, reason in pending.items():
        if fnmatch.fnmatchcase(item, pattern):
            return reason
    return None


def faults_text(count, faults, what):
    return f"{count} {what}" + (f" ({'; '.join(faults[:3])}{', ...' if count > 3 else ''})" if faults else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 1 on any FAIL, 2 on a report that cannot be read or parsed.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True, help="the level's reports folder")
    parser.add_argument("--pending", required=True, help="pending file; negative slack listed there is OPEN")
    parser.add_argument("--spares", action="store_true",
                        help="the level has spare cells, which the final checks must report on")
    args = parser.parse_args()

    results = []
    try:
        final = counted(f"{args.reports}/{CHECKS}", ["macros", "supply_pins", "supply_grid", "unrouted_nets",
                                                      "unmatched_constraints", *[f"unconstrained_{m}" for m in MODES],
                                                      *(["spare_cells"] if args.spares else [])])
        route = counted(f"{args.reports}/{ROUTE}", ["router_violations", "antenna_violations", "unrouted_nets"])
        rows = timing_rows(f"{args.reports}/{TIMING}")
        pending = read_pending(args.pending, args.level)

        for mode in MODES:
            count, faults = final[f"unconstrained_{mode}"]
            results.append(("constrained", count == 0, f"{mode}: {faults_text(count, faults, 'unconstrained endpoints')}"))
        count, faults = final["unmatched_constraints"]
        results.append(("constraint matches", count == 0, faults_text(count, faults, "object patterns that match nothing")))
        if args.spares:
            count, faults = final["spare_cells"]
            results.append(("spares", count == 0, faults_text(count, faults, "spare cell faults")))
        count, faults = final["macros"]
        results.append(("macros", count == 0, faults_text(count, faults, "placement faults")))
        pins, pin_faults = final["supply_pins"]
        grid, grid_faults = final["supply_grid"]
        results.append(("supplies", pins == 0 and grid == 0,
                        f"{faults_text(pins, pin_faults, 'supply pins off their net')}, "
                        f"{faults_text(grid, grid_faults, 'grid faults')}"))
        routed, routed_faults = route["unrouted_nets"]
        final_routed, final_faults = final["unrouted_nets"]
        results.append(("routed", routed == 0 and final_routed == 0,
                        f"{faults_text(routed, routed_faults, 'unrouted nets after the route')}, "
                        f"{faults_text(final_routed, final_faults, 'in the final database')}"))
        count, _ = route["router_violations"]
        results.append(("router violations", count == 0, f"{count} left by the detailed route"))
        count, _ = route["antenna_violations"]
        results.append(("antennas", count == 0, f"{count} nets over the antenna rules after the route"))

        for scene, mode, corner, setup_wns, setup_tns, hold_wns, hold_tns in rows:
            for kind, wns, tns in (("setup", setup_wns, setup_tns), ("hold", hold_wns, hold_tns)):
                item = f"{kind}/{mode}/{corner}"
                text = f"{item}: WNS {wns:.3f} ns, TNS {tns:.3f} ns"
                if wns < 0 and (reason := listed(pending, item)) is not None:
                    results.append(("slack", None, f"{text} (pending: {reason})"))
                else:
                    results.append(("slack", wns >= 0, text))
    except InputError as error:
        print(f"ERROR {args.level}: {error}")
        return 2

    failed = 0
    for name, passed, text in results:
        word = "OPEN" if passed is None else "PASS" if passed else "FAIL"
        print(f"{word} {name}: {text}")
        failed += passed is False
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
