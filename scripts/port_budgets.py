#!/usr/bin/env python3
"""Branch port delays from the flat timing of the top with its branches, written as the branch's budget SDC."""
import argparse
import math
import re
import sys

from flat_session import UNREGISTERED, branch_means, read_arrivals, read_ports, read_summary
from measure_common import InputError, Verdicts, run


def bus(port):
    return re.sub(r"\[\d+\]$", "[*]", port)


class Budget:
    """The worst delays of one port bus over its bits, the four branches and the corners."""

    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.late = None
        self.early = None
        self.bits = set()
        self.unmeasured = set()

    def take(self, side, value, where):
        if side == "max" and (self.late is None or value > self.late[0]):
            self.late = (value,) + where
        if side == "min" and (self.early is None or value < self.early[0]):
            self.early = (value,) + where


def port_delay(path, means):
    """Input or output delay of the branch port, counted from its branch's mean flop arrival."""
    early_mean, late_mean = means[path.branch]
    mean = late_mean if path.side == "max" else early_mean
    crossing = path.crossing()
    if path.direction == "input":
        top_register = path.check["startpoint"]
        top_clock = path.clock_arrival("source_clock_path")
        return crossing - mean, top_register, top_clock
    top_register = path.check["endpoint"]
    top_clock = path.clock_arrival("target_clock_path")
    wire = path.check["data_arrival_time"] * 1e9 - crossing
    check = path.check["margin"] * 1e9
    if path.side == "max":
        return wire + check - (top_clock - mean), top_register, top_clock
    return wire - check - (top_clock - mean), top_register, top_clock


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     epilog="Exit status: 1 on any FAIL, 2 on an input that cannot be read or parsed.")
    parser.add_argument("--sessions", nargs="+", required=True, help="prefixes of the func sessions, such as build/flat/func_slow")
    parser.add_argument("--sdc", required=True, help="the budget SDC to write")
    parser.add_argument("--table", required=True, help="the table of every port's figures to write")
    parser.add_argument("--toml", required=True, help="the sign-off configuration's port entries to write")
    parser.add_argument("--late-margin", type=float, required=True, help="ns added to every -max")
    parser.add_argument("--early-margin", type=float, required=True, help="ns taken off every -min")
    parser.add_argument("--unloaded", nargs="*", default=[],
                        help="port bits that the top leaves unloaded, with no path; one argument may list several")
    parser.add_argument("--source", default="", help="what the sessions timed, for the SDC's header")
    parser.add_argument("--built", help="the budget SDC that the branch was built with, checked against the new budgets")
    parser.add_argument("--pending", help="pending file; a failed check listed there as measure_... is reported OPEN")
    args = parser.parse_args()
    args.unloaded = [name for value in args.unloaded for name in value.split()]

    budgets = {}
    rows = []
    clocks = set()
    period = None
    for session in args.sessions:
        summary = read_summary(session)
        if summary["mode"] != "func":
            raise InputError(f"{session}: budgets come from func, not {summary['mode']}")
        clocks.add(summary["clocks"])
        period = summary["period"]
        pins, clock_pins = read_arrivals(session, summary)
        means = branch_means(pins)
        paths, directions = read_ports(session)
        for pin, direction in directions.items():
            branch, port = pin.split("/", 1)
            if UNREGISTERED.match(port):
                continue
            if branch not in means or branch not in clock_pins:
                raise InputError(f"{session}: no clock arrivals in {branch}")
            budget = budgets.setdefault(bus(port), Budget(bus(port), direction))
            budget.bits.add(port)
            for side in ("max", "min"):
                path = paths.get((pin, side))
                if path is None:
                    budget.unmeasured.add(f"{pin} {side} at {summary['corner']}")
                    continue
                delay, register, register_clock = port_delay(path, means)
                branch_clock = min(late for _, late in clock_pins[branch])
                mean = means[branch][1 if side == "max" else 0]
                budget.take(side, delay, (pin, summary["corner"]))
                rows.append((port, branch, direction, side, summary["corner"], delay, register, register_clock,
                             branch_clock, mean))
    if len(clocks) != 1:
        raise InputError(f"sessions mix clocks {sorted(clocks)}")
    clocks = clocks.pop()
    if not budgets:
        raise InputError("no registered branch port in the sessions")
    # A bit without a timed path fails, unless the top leaves it unloaded by design.
    missing = sorted(u for b in budgets.values() for u in b.unmeasured if u.split()[0].split("/", 1)[1] not in args.unloaded)
    if missing:
        raise InputError(f"{len(missing)} port bit sides without a timed path, such as {', '.join(missing[:4])}")
    for name in args.unloaded:
        if not any(name in b.bits for b in budgets.values()):
            raise InputError(f"--unloaded {name}: no such registered branch port")
    for budget in budgets.values():
        for side, value in (("late", budget.late), ("early", budget.early)):
            if value is None:
                raise InputError(f"no {side} path through any bit of {budget.name}; "
                                 f"unmeasured: {', '.join(sorted(budget.unmeasured)[:4])}")

    with open(args.table, "w") as table:
        table.write("# Every branch port bit's delay by branch, side and corner, in ns. The top register's clock\n")
        table.write("# arrival, the branch clock pin's and the branch's mean flop arrival (late for max, early for min)\n")
        table.write("# are flat arrivals from the clock port.\n")
        table.write("# port\tbranch\tdirection\tside\tcorner\tdelay\ttop_register\ttop_register_clock\tbranch_clock_pin\tbranch_mean\n")
        for row in sorted(rows, key=lambda r: (r[0], r[1], r[3], r[4])):
            table.write("\t".join(str(v) if isinstance(v, str) else f"{v:.4f}" for v in row) + "\n")
        for item in sorted(u for b in budgets.values() for u in b.unmeasured):
            table.write(f"# no path: {item}\n")

    with open(args.sdc, "w") as sdc:
        sdc.write("# Generated by scripts/port_budgets.py (make budgets); edit the generator, not this file.\n")
        sdc.write(f"# Flat timing of kielce_bdc with its four branches in func, "
                  f"{' and '.join(s.rsplit('_', 1)[-1] for s in args.sessions)} corners, {clocks} clocks")
        sdc.write(f", on {args.source}.\n" if args.source else ".\n")
        sdc.write("# Each delay counts from the branch's mean flop arrival ($outside) and is the worst over the\n")
        sdc.write("# port's bits and the four branches: the latest for -max, the earliest for -min, each\n")
        sdc.write(f"# widened for later changes at the top, -max by {args.late_margin:g} ns and -min by {args.early_margin:g} ns.\n")
        sdc.write("# An output's -min stays at 0 or above: the top pads the hold of its capture registers on\n")
        sdc.write("# its own side.\n")
        for budget in sorted(budgets.values(), key=lambda b: (b.direction, b.name)):
            command = "set_input_delay" if budget.direction == "input" else "set_output_delay"
            ports = f"{{{budget.name}}}" if "[" in budget.name else budget.name
            budget.sdc_late = math.ceil((budget.late[0] + args.late_margin) * 100 - 1e-6) / 100
            budget.sdc_early = math.floor((budget.early[0] - args.early_margin) * 100 + 1e-6) / 100
            # The top meets hold into its capture registers on its own side,
            # where its repair times the branch's view, so an output's -min
            # stays at 0 or above and the two levels never pad one path twice.
            if budget.direction == "output":
                budget.sdc_early = max(0.0, budget.sdc_early)
            sdc.write(f"{command} {{*}}$outside -max {budget.sdc_late:.2f} [get_ports {ports}]\n")
            sdc.write(f"{command} {{*}}$outside -min {budget.sdc_early:.2f} [get_ports {ports}]\n")

    # The sign-off's port entries: one for every port, at the loosest of the
    # budgets, then each bus at its own.
    ordered = sorted(budgets.values(), key=lambda b: (b.direction, b.name))
    loosest_late = min(b.sdc_late for b in ordered)
    loosest_early = max(0.0, max(b.sdc_early for b in ordered))
    with open(args.toml, "w") as toml:
        toml.write("# Generated by scripts/port_budgets.py (make budgets) with constraints/bdc_branch_budgets.sdc;\n")
        toml.write("# edit the generator, not this file. The branch's port budgets, derived from the top's arrivals.\n")
        toml.write("[[timing.port]]\n")
        toml.write('name = "*"\n')
        toml.write(f"input_ns = [{loosest_early:.2f}, {loosest_late:.2f}]\n")
        toml.write(f"output_ns = [{loosest_early:.2f}, {loosest_late:.2f}]\n")
        toml.write('driver = "sg13g2_buf_4"\n')
        toml.write("load_ff = 20\n")
        for budget in ordered:
            key = "input_ns" if budget.direction == "input" else "output_ns"
            toml.write("\n[[timing.port]]\n")
            toml.write(f'name = "{budget.name.replace("[*]", "*")}"\n')
            toml.write(f"{key} = [{budget.sdc_early:.2f}, {budget.sdc_late:.2f}]\n")

    tightest = min(budgets.values(), key=lambda b: period - b.late[0])
    inside = period - tightest.late[0]
    unmeasured = sorted(u for b in budgets.values() for u in b.unmeasured)
    print(f"Port budgets of bdc_branch from {', '.join(args.sessions)} ({clocks} clocks), "
          f"{sum(len(b.bits) for b in budgets.values())} registered ports in {len(budgets)} groups, into {args.sdc}")
    for budget in sorted(budgets.values(), key=lambda b: (b.direction, b.name)):
        print(f"  {budget.direction:<6} {budget.name:<16} -max {budget.late[0]:7.3f} ({budget.late[1]} at {budget.late[2]})"
              f"  -min {budget.early[0]:7.3f} ({budget.early[1]} at {budget.early[2]})")
    if unmeasured:
        print(f"  note: {len(unmeasured)} pin sides without a timed path, such as {', '.join(unmeasured[:3])}")
    verdicts = Verdicts(args.pending)
    if args.built:
        # The branch was built with these; each must still cover what the top
        # now asks: -max at least the new -max, and an input's -min at most
        # the new -min. An output's -min is the top's to meet.
        built = {}
        try:
            lines = open(args.built).read().splitlines()
        except OSError as error:
            raise InputError(f"cannot read {args.built}: {error}")
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.match(r"^set_(input|output)_delay \{\*\}\$outside -(max|min) (-?[\d.]+) "
                             r"\[get_ports (?:\{([^}]+)\}|([^\]\s]+))\]$", line)
            if not match:
                raise InputError(f"{args.built}:{number}: cannot read '{line}'")
            built[(match.group(4) or match.group(5), match.group(2))] = float(match.group(3))
        short = []
        for budget in budgets.values():
            late = built.get((budget.name, "max"))
            early = built.get((budget.name, "min"))
            if late is None or early is None:
                raise InputError(f"{args.built}: no budget for {budget.name}")
            if late < budget.late[0] - 1e-9:
                short.append(f"{budget.name} -max {late:.2f} under {budget.late[0]:.3f}")
            if budget.direction == "input" and early > budget.early[0] + 1e-9:
                short.append(f"{budget.name} -min {early:.2f} over {budget.early[0]:.3f}")
        verdicts.judge("measure_built_budgets", "built budgets", not short,
                       f"the branch's budgets in {args.built} cover the top's present arrivals on all "
                       f"{len(budgets)} groups" if not short else f"{len(short)} short: {', '.join(short)}")
    verdicts.judge("measure_port_budgets", "port budgets", inside > 0,
                   f"every registered port has a budget; the least time left inside the branch is {inside:.3f} ns "
                   f"of {period:g} ({tightest.name} {tightest.direction} -max {tightest.late[0]:.3f} ns)")
    return verdicts.status()


if __name__ == "__main__":
    sys.exit(run(main, "port budgets"))
