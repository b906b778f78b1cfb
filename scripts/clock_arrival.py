#!/usr/bin/env python3
"""Clock arrival at every flop and SRAM clock pin of the flat design, with its skew window and insertion."""
import argparse
import sys

from flat_session import read_arrivals, read_summary
from measure_common import InputError, Verdicts, run

SKEW_LIMIT = 0.7
INSERTION_LIMIT = 5.1


def spread(values):
    return min(values), max(values), max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 1 on any FAIL, 2 on an input that cannot be read or parsed.")
    parser.add_argument("--session", required=True, help="prefix of the slow func session, such as build/flat/func_slow")
    parser.add_argument("--report", required=True, help="the arrival report to write, one line a pin")
    parser.add_argument("--pending", help="pending file; a failed check listed there as measure_... is reported OPEN")
    args = parser.parse_args()

    summary = read_summary(args.session)
    if (summary["mode"], summary["corner"]) != ("func", "slow"):
        raise InputError(f"{args.session}: arrivals come from func at slow, not {summary['mode']} at {summary['corner']}")
    if summary["clocks"] != "propagated":
        raise InputError(f"{args.session}: the session has ideal clocks, so there is no arrival to measure")
    pins, clock_pins = read_arrivals(args.session, summary)
    sinks = [pin for pin in pins if not pin.gate]
    gates = len(pins) - len(sinks)
    if len(clock_pins) != 4:
        raise InputError(f"{args.session}: clock pin loads of {sorted(clock_pins)}, expected four branches")

    with open(args.report, "w") as report:
        report.write(f"# Clock arrival at every flop and SRAM clock pin of kielce_bdc with its branches, from {args.session}:\n")
        report.write(f"# {summary['clock']} at the slow corner, late, with the 5% derate, in ns from the clock edge that\n")
        report.write("# triggers the pin (the falling edge for flop-inverted, the SRAM input registers' local clock).\n")
        report.write("# instance\tkind\tarrival_ns\n")
        for pin in sorted(sinks, key=lambda p: p.instance):
            report.write(f"{pin.instance}\t{pin.kind}\t{pin.late:.4f}\n")

    late = [pin.late for pin in sinks]
    low, high, window = spread(late)
    earliest = min(sinks, key=lambda p: p.late)
    latest = max(sinks, key=lambda p: p.late)
    print(f"Clock arrival of {len(sinks):,} sinks ({sum(p.kind == 'sram' for p in sinks)} SRAM clock pins, "
          f"{gates} clock gates left out) from {args.session}; one line a pin in {args.report}")
    print(f"  {'group':<22} {'sinks':>7} {'earliest':>9} {'latest':>9} {'window':>8}")
    groups = {}
    for pin in sinks:
        groups.setdefault((pin.level, pin.kind == "sram"), []).append(pin.late)
    for (level, sram), values in sorted(groups.items()):
        first, last, width = spread(values)
        name = f"{level} {'sram' if sram else 'flops'}"
        print(f"  {name:<22} {len(values):>7} {first:>9.3f} {last:>9.3f} {width:>8.3f}")
    for branch, loads in sorted(clock_pins.items()):
        print(f"  {branch} clock pin: {min(l for _, l in loads):.3f} ns (earliest of {len(loads)} loads)")

    verdicts = Verdicts(args.pending)
    verdicts.judge("measure_clock_skew", "clock skew window", window <= SKEW_LIMIT,
                   f"{window:.4f} ns from {low:.3f} ({earliest.instance}) to {high:.3f} ({latest.instance}), "
                   f"limit {SKEW_LIMIT} ns")
    verdicts.judge("measure_clock_insertion", "clock insertion", high <= INSERTION_LIMIT,
                   f"{high:.3f} ns at {latest.instance}, limit {INSERTION_LIMIT} ns")
    return verdicts.status()


if __name__ == "__main__":
    sys.exit(run(main, "clock arrival"))
