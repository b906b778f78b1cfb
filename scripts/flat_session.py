"""Readers of the files that scripts/flat_timing.tcl writes for one corner and mode."""
import json
import re

from measure_common import InputError, need_file, number

SUMMARY_KEYS = ["corner", "mode", "clocks", "clock", "cells", "unannotated", "unannotated_ties", "partially_annotated",
                "worst_slack_max", "tns_max", "failing_endpoints_max",
                "worst_slack_min", "tns_min", "failing_endpoints_min",
                "internal_worst_slack_max", "internal_failing_endpoints_max",
                "internal_worst_slack_min", "internal_failing_endpoints_min"]

# ports that are not registered on both sides of the branch edge
UNREGISTERED = re.compile(r"(clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$")

ARRIVAL_PART = re.compile(r"\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$")


def read_summary(prefix):
    path = need_file(prefix + ".summary")
    values = {}
    drivers = []
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "unannotated_driver" and len(words) == 2:
                drivers.append(words[1])
                continue
            if words[0] not in SUMMARY_KEYS or words[0] in values:
                raise InputError(f"{path}:{number_}: unexpected line '{line.strip()}'")
            values[words[0]] = words[1:]
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if missing:
        raise InputError(f"{path}: no {', '.join(missing)}")
    summary = {"corner": values["corner"][0], "mode": values["mode"][0], "clocks": values["clocks"][0],
               "unannotated_drivers": drivers}
    if summary["clocks"] not in ("propagated", "ideal"):
        raise InputError(f"{path}: clocks '{summary['clocks']}'")
    if len(values["clock"]) != 2:
        raise InputError(f"{path}: clock line needs a name and a period")
    summary["clock"] = values["clock"][0]
    summary["period"] = number(values["clock"][1], path)
    for key in SUMMARY_KEYS[4:]:
        if len(values[key]) != 1:
            raise InputError(f"{path}: {key} needs one value")
        summary[key] = number(values[key][0], f"{path} {key}")
    return summary


class PortPath:
    """The worst path through one branch pin on one side, or none."""

    def __init__(self, pin, direction, side, check):
        self.pin = pin
        self.branch, self.port = pin.split("/", 1)
        self.direction = direction
        self.side = side
        self.check = check

    @property
    def slack(self):
        return self.check["slack"] * 1e9

    def points(self):
        return self.check["source_path"]

    def crossing(self):
        """Arrival (ns) where the path crosses the boundary, on the receiving side's first leaf pin for an
        input and the branch's last leaf pin for an output, so the boundary net counts on both sides."""
        inside = [p["pin"].startswith(self.branch + "/") for p in self.points()]
        if self.direction == "input":
            if inside[0] or True not in inside:
                raise InputError(f"{self.pin} {self.side}: path from {self.check['startpoint']} does not enter {self.branch}")
            return self.points()[inside.index(True)]["arrival"] * 1e9
        if not inside[0] or all(inside):
            raise InputError(f"{self.pin} {self.side}: path from {self.check['startpoint']} does not leave {self.branch}")
        return self.points()[inside.index(False) - 1]["arrival"] * 1e9

    def clock_arrival(self, which):
        """Clock arrival (ns) at the launching or capturing register on the top's side."""
        path = self.check.get(which)
        if not path:
            raise InputError(f"{self.pin} {self.side}: no register on the top's side "
                             f"({self.check['startpoint']} to {self.check['endpoint']})")
        return path[-1]["arrival"] * 1e9


def read_ports(prefix):
    """{(pin, side): PortPath or None} and the pins' directions."""
    path = need_file(prefix + ".ports")
    blocks = []
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            if line.startswith("PIN "):
                words = line.split()
                if len(words) != 4 or words[2] not in ("input", "output") or words[3] not in ("max", "min"):
                    raise InputError(f"{path}:{number_}: cannot read '{line.strip()}'")
                blocks.append((number_, words[1:], []))
            elif blocks:
                blocks[-1][2].append(line)
            elif line.strip():
                raise InputError(f"{path}:{number_}: text before the first pin")
    if not blocks:
        raise InputError(f"{path}: no pins")
    paths = {}
    directions = {}
    for number_, (pin, direction, side), text in blocks:
        try:
            checks = json.loads("".join(text))["checks"]
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{path}:{number_}: {pin} {side}: cannot read the path ({error})")
        for key in ("slack", "source_path", "startpoint", "endpoint", "data_arrival_time", "required_time", "margin"):
            for check in checks:
                if key not in check:
                    raise InputError(f"{path}:{number_}: {pin} {side}: path has no {key}")
        # A pin can lie on paths of several groups (rst_n: recovery and its
        # max delay); the pin's budget is its worst one.
        checks = sorted(checks, key=lambda check: check["slack"])
        paths[(pin, side)] = PortPath(pin, direction, side, checks[0]) if checks else None
        directions[pin] = direction
    return paths, directions


def read_worst(prefix):
    """{side: [path checks]} of the worst paths of each path group."""
    path = need_file(prefix + ".worst")
    blocks = {}
    side = None
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            if line.startswith("WORST "):
                side = line.split()[1]
                if side not in ("max", "min") or side in blocks:
                    raise InputError(f"{path}:{number_}: cannot read '{line.strip()}'")
                blocks[side] = []
            elif side is None:
                raise InputError(f"{path}:{number_}: text before the first side")
            else:
                blocks[side].append(line)
    worst = {}
    for side in ("max", "min"):
        if side not in blocks:
            raise InputError(f"{path}: no {side} paths")
        try:
            worst[side] = json.loads("".join(blocks[side]))["checks"]
        except (ValueError, KeyError, TypeError) as error:
            raise InputError(f"{path}: cannot read the {side} paths ({error})")
    return worst


class Arrival:
    def __init__(self, pin, cell, edge, gate, early, late):
        self.pin = pin
        self.instance = pin.rsplit("/", 1)[0]
        self.cell = cell
        self.edge = edge
        self.gate = gate
        self.early = early
        self.late = late

    @property
    def kind(self):
        if self.cell.startswith("RM_IHPSG13"):
            return "sram"
        return "flop" if self.edge == "rise" else "flop-inverted"

    @property
    def level(self):
        return self.pin.split("/", 1)[0] if "/" in self.instance else "top"


def parse_arrival(text, clock, edge, period, where):
    """Early and late latency (ns) of the pin's active transition from the triggering source edge."""
    parts = [part.strip() for part in text.split("|")]
    tag = "^" if edge == "rise" else "v"
    offset = 0.0 if edge == "rise" else period / 2.0
    found = None
    for part in parts:
        match = ARRIVAL_PART.match(part)
        if not match:
            raise InputError(f"{where}: cannot read arrival '{part}'")
        if match.group(1) != clock or match.group(2) != tag:
            continue
        values = [(match.group(3), match.group(4)), (match.group(5), match.group(6))]
        known = [(e, l) for e, l in values if e != "---" and l != "---"]
        if len(known) != 1:
            raise InputError(f"{where}: {len(known)} clock transitions from the {edge} edge, expected one")
        found = (number(known[0][0], where) - offset, number(known[0][1], where) - offset)
    if found is None:
        raise InputError(f"{where}: no arrival from the {edge} edge of {clock}")
    return found


def read_arrivals(prefix, summary):
    """Register clock pins as Arrival objects, and {branch: [(early, late)]} of each branch clock pin's loads."""
    path = need_file(prefix + ".arrivals")
    pins = []
    clock_pins = {}
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            where = f"{path}:{number_}"
            fields = line.rstrip("\n").split("\t")
            if line.startswith("CLOCKPIN "):
                if len(fields) != 3:
                    raise InputError(f"{where}: cannot read '{line.strip()}'")
                branch = fields[0].split()[1]
                clock_pins.setdefault(branch, []).append(
                    parse_arrival(fields[2], summary["clock"], "rise", summary["period"], where))
                continue
            if len(fields) != 5 or fields[2] not in ("rise", "fall") or fields[3] not in ("0", "1"):
                raise InputError(f"{where}: cannot read '{line.strip()}'")
            early, late = parse_arrival(fields[4], summary["clock"], fields[2], summary["period"], where)
            pins.append(Arrival(fields[0], fields[1], fields[2], fields[3] == "1", early, late))
    if not pins:
        raise InputError(f"{path}: no register clock pins")
    return pins, clock_pins


def branch_means(pins):
    """Mean early and late latency of each branch's rising-edge flops, the reference of its port budgets."""
    sums = {}
    for pin in pins:
        if pin.kind == "flop" and not pin.gate and pin.level != "top":
            entry = sums.setdefault(pin.level, [0.0, 0.0, 0])
            entry[0] += pin.early
            entry[1] += pin.late
            entry[2] += 1
    return {branch: (early / count, late / count) for branch, (early, late, count) in sums.items()}
