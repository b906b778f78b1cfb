#!/usr/bin/env python3
"""Judge the flat timing of the top with its four branches from the sessions of scripts/flat_timing.tcl."""
import argparse
import os
import re
import sys

from flat_session import read_ports, read_summary, read_worst
from measure_common import InputError, Verdicts, run

MODES = ["func", "shift"]
WORST_SHOWN = 3
CORNERS = ["slow", "fast"]

# Ports across the branch edge by interface; the first two get the most care.
BOUNDARY = [
    ("prof", "profile into the combiner", r"prof_(ready|symbol|valid|data|go)\b"),
    ("window_config", "window and registers into the branch", r"(win_|cfg_)"),
    ("tuner", "tuner samples", r"tuner_"),
    ("results", "detector, estimates and status", r"(det_|est_|sts_)"),
    ("reset", "reset", r"rst_n$"),
    ("scan", "scan chains", r"scan_(in|out)\["),
]


def boundary_rows(sessions):
    """Worst setup (slow) and hold (slow and fast) slack through each group's branch pins, by mode."""
    rows = []
    for mode in MODES:
        for key, title, pattern in BOUNDARY:
            worst = {"max": None, "min": None}
            for corner in CORNERS:
                paths = sessions[(mode, corner)]["ports"]
                for (pin, side), path in paths.items():
                    if path is None or not re.match(pattern, pin.split("/", 1)[1]):
                        continue
                    if side == "max" and corner != "slow":
                        continue
                    if worst[side] is None or path.slack < worst[side][0]:
                        worst[side] = (path.slack, pin, corner, path)
            rows.append((mode, key, title, worst))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 1 on any FAIL, 2 on an input that cannot be read or parsed.")
    parser.add_argument("--dir", required=True, help="folder of the sessions MODE_CORNER.*")
    parser.add_argument("--pending", help="pending file; a failed check listed there as measure_... is reported OPEN")
    args = parser.parse_args()

    sessions = {}
    for mode in MODES:
        for corner in CORNERS:
            prefix = os.path.join(args.dir, f"{mode}_{corner}")
            summary = read_summary(prefix)
            if (summary["mode"], summary["corner"]) != (mode, corner):
                raise InputError(f"{prefix}.summary holds {summary['mode']} at {summary['corner']}")
            ports, _ = read_ports(prefix)
            sessions[(mode, corner)] = {"summary": summary, "ports": ports, "worst": read_worst(prefix)}
    clocks = {s["summary"]["clocks"] for s in sessions.values()}
    if len(clocks) != 1:
        raise InputError(f"sessions mix clocks {sorted(clocks)}")
    verdicts = Verdicts(args.pending)

    print(f"Flat timing of kielce_bdc with four bdc_branch copies, {clocks.pop()} clocks, from {args.dir}")
    for (mode, corner), session in sessions.items():
        summary = session["summary"]
        print(f"  {mode} {corner}: {summary['cells']:,.0f} cells, clock {summary['clock']} {summary['period']:g} ns")

    worst = max(sessions.values(), key=lambda s: s["summary"]["unannotated"] + s["summary"]["partially_annotated"])
    summary = worst["summary"]
    verdicts.judge("measure_flat_parasitics", "parasitics",
                   summary["unannotated"] + summary["partially_annotated"] == 0,
                   f"{summary['unannotated']:,.0f} drivers without parasitics and {summary['partially_annotated']:,.0f} "
                   f"in part in the worst session, besides {summary['unannotated_ties']:,.0f} tie cells"
                   + (f" (first: {', '.join(summary['unannotated_drivers'][:5])})" if summary["unannotated_drivers"] else ""))

    # Every path, then the paths between registers, which leave out the top's
    # ports and their budgets' reference.
    checks = [(f"setup {mode} slow", f"setup_{mode}", mode, "slow", "max") for mode in MODES]
    checks += [(f"hold {mode} {corner}", f"hold_{mode}_{corner}", mode, corner, "min") for mode in MODES for corner in CORNERS]
    for name, key, mode, corner, side in sorted(checks, key=lambda c: MODES.index(c[2])):
        summary = sessions[(mode, corner)]["summary"]
        verdicts.judge(f"measure_flat_{key}", name, summary[f"worst_slack_{side}"] >= 0,
                       f"WNS {summary[f'worst_slack_{side}']:.3f} ns, TNS {summary[f'tns_{side}']:.3f} ns, "
                       f"{summary[f'failing_endpoints_{side}']:,.0f} failing endpoints")
        verdicts.judge(f"measure_flat_{key}_internal", name + " between registers",
                       summary[f"internal_worst_slack_{side}"] >= 0,
                       f"WNS {summary[f'internal_worst_slack_{side}']:.3f} ns, "
                       f"{summary[f'internal_failing_endpoints_{side}']:,.0f} failing endpoints")

    print("Worst paths (slack in ns, start, end, path group), the whole path in each session's paths.rpt")
    for mode in MODES:
        for corner, side, label in (("slow", "max", "setup"), ("slow", "min", "hold"), ("fast", "min", "hold")):
            checks = sorted(sessions[(mode, corner)]["worst"][side], key=lambda c: c["slack"])
            for check in checks[:WORST_SHOWN]:
                print(f"  {label} {mode} {corner} {check['slack'] * 1e9:8.3f}  {check['startpoint']} -> "
                      f"{check['endpoint']} ({check['path_group']})")

    for mode, key, title, worst in boundary_rows(sessions):
        if worst["max"] is None and worst["min"] is None:
            if mode == "func" and key != "scan":
                raise InputError(f"no timed path through the branch pins of {title} in {mode}")
            continue
        texts = []
        passed = True
        for side, label in (("max", "setup"), ("min", "hold")):
            if worst[side] is None:
                texts.append(f"no {label} path")
                continue
            slack, pin, corner, path = worst[side]
            passed = passed and slack >= 0
            texts.append(f"{label} {slack:.3f} ns at {corner} ({pin}, {path.check['startpoint']} to {path.check['endpoint']})")
        verdicts.judge(f"measure_flat_boundary_{key}", f"boundary {title} {mode}", passed, "; ".join(texts))
    return verdicts.status()


if __name__ == "__main__":
    sys.exit(run(main, "flat timing"))
