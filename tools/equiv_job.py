#!/usr/bin/env python3
"""Inputs, job files and verdict of a level's equivalence check."""
import argparse
import hashlib
import json
import os
import re
import shutil
import sys

# Findings of the reference writer under which the netlist may take any value
# where the RTL holds an x.
LOOSE_FINDINGS = {"x", "undriven", "z", "full_case", "parallel_case"}


def fail(message):
    sys.exit(f"equiv_job.py: {message}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def check_stamp(stamp, netlist):
    """The synthesized netlist must come from the files that the reference reads now."""
    changed = []
    with open(stamp) as handle:
        for line in handle:
            if line.startswith("text "):
                continue
            recorded, path = line.split(maxsplit=1)
            path = path.strip()
            if not os.path.isfile(path) or digest(path) != recorded:
                changed.append(path)
    if changed:
        fail(f"changed since synthesis: {' '.join(changed)}; rebuild the level first")
    if os.path.getmtime(netlist) < os.path.getmtime(stamp):
        fail(f"{netlist} is older than {stamp}; rebuild the level first")


def read_findings(path):
    findings = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("/*") or not line.strip():
                continue
            kind, _, place = line.rstrip("\n").partition(" ")
            findings.setdefault(kind, []).append(place)
    if "stop" in findings:
        fail(f"the reference writer stopped: {'; '.join(findings['stop'])}")
    return findings


def cut_port(text, port, path):
    """Takes an output port off a flat netlist; its nets stay as a wire."""
    start = text.find("module ")
    end = text.find(";", start)
    if start < 0 or end < 0:
        fail(f"{path}: no module header")
    header = text[start:end]
    cut = re.sub(r"\s*,\s*" + re.escape(port) + r"(?=\s*[,)])", "", header, count=1)
    if cut == header:
        cut = re.sub(r"(?<=\()\s*" + re.escape(port) + r"\s*,", "", header, count=1)
    if cut == header:
        fail(f"{path}: no port {port} in the module header")
    text = text[:start] + cut + text[end:]
    pattern = r"(?m)^(\s*)output(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;"
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};", text, count=1)
    if count != 1:
        fail(f"{path}: no output declaration of {port}")
    return text


def cut_cells(text, prefix, path):
    """Takes the instances whose names start with prefix off a flat netlist,
    such as spare cells, which the RTL lacks. Their nets stay as wires. A
    spare that a metal-only change took drives a net and stays, and so does a
    tie cell that still feeds one."""
    pattern = re.compile(r"(?ms)^[ \t]*\w+[ \t]+\\?" + re.escape(prefix) + r"\S*\s*\(.*?\);[ \t]*\n")
    blocks = pattern.findall(text)
    if not blocks:
        fail(f"{path}: no instance named {prefix}*")
    output = re.compile(r"\.(Y|X|Q|L_LO|L_HI)\(\s*([^\s)]+)\s*\)")
    ties, cut = [], []
    for block in blocks:
        driven = output.findall(block)
        if re.search(r"\.(L_LO|L_HI)\(", block):
            ties.append((block, driven[0][1] if driven else None))
        elif not driven:
            cut.append(block)
    for block in cut:
        text = text.replace(block, "", 1)
    for block, net in ties:
        rest = text.replace(block, "", 1)
        if net is None or not re.search(r"\(\s*" + re.escape(net) + r"\s*\)", rest):
            text = rest
            cut.append(block)
    return text, len(cut)


def rename_spares(placed, synthesized, changes, path):
    """Gives each spare flop that a metal-only change took the name of the
    synthesized register that it stands for, as the change log pairs them,
    so that registers pair by name."""
    pairs = []
    with open(changes) as handle:
        for line in handle:
            match = re.match(r"flop\s+\S+\s+(\S+)\s+register\s+(\S+)\s", line)
            if match:
                pairs.append(match.groups())
    if not pairs:
        fail(f"{changes}: no spare flop with its register")
    for spare, register in pairs:
        found = re.findall(r"^[ \t]*\w+[ \t]+(\\" + re.escape(register) + r"\$\S*)\s*\(", synthesized, re.M)
        if len(found) != 1:
            fail(f"{path}: {len(found)} synthesized registers named {register}$*, for {spare}")
        placed, count = re.subn(r"(?m)^([ \t]*\w+[ \t]+)\\?" + re.escape(spare) + r"(\s*\()",
                                lambda match: match.group(1) + found[0] + " " + match.group(2).lstrip(), placed)
        if count != 1:
            fail(f"{path}: {count} instances named {spare}")
        print(f"equiv_job.py: {spare} paired with {found[0]}")
    return placed


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def write_job(path, name, golden, candidate, top, settings):
    lines = [
        "input_paths:",
        f"  - {quoted(golden)}",
        f"  - {quoted(candidate)}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
    ]
    lines += [f"{key}: {value}" for key, value in settings.items()]
    lines += [f"report_json: {name}.json", f"log_file: {name}.log"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def prepare(options):
    check_stamp(options.stamp, options.synthesized)
    findings = read_findings(options.findings)
    work = options.dir
    inputs = os.path.join(work, "in")
    for path in (os.path.join(inputs, "ref.v"), os.path.join(inputs, "ref.v.boxes"), options.placed):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # The checker refuses inputs in its working folder and paths through a
    # link, so both jobs read copies in in/ below the real folder.
    shutil.copyfile(options.synthesized, os.path.join(inputs, "synthesized.v"))
    with open(options.synthesized) as handle:
        synthesized = handle.read()
    with open(options.placed) as handle:
        placed = handle.read()
    for port in options.remove_port:
        synthesized = cut_port(synthesized, port, options.synthesized)
        placed = cut_port(placed, port, options.placed)
    for prefix in options.remove_cells:
        placed, count = cut_cells(placed, prefix, options.placed)
        print(f"equiv_job.py: {options.top}: {count} instances named {prefix}* that drive nothing the design reads taken off the placed netlist")
    if options.spare_registers:
        placed = rename_spares(placed, synthesized, options.spare_registers, options.placed)
    with open(os.path.join(inputs, "synthesized_cut.v"), "w") as handle:
        handle.write(synthesized)
    with open(os.path.join(inputs, "placed_cut.v"), "w") as handle:
        handle.write(placed)

    loose = sorted(LOOSE_FINDINGS & findings.keys())
    common = {
        "liberty_files": quoted(options.lib),
        "clock": quoted(options.clock),
        "constants": "{" + ", ".join(f"{port}: 0" for port in options.hold_low) + "}",
        "budget_wall_s": options.budget,
        "threads": options.threads,
    }

    rtl = {"coarse_cells": "true", "mode": "replace", "golden_x": "dont_care" if loose else "free"}
    if options.hints:
        rtl["hints"] = quoted([options.hints])
    rtl.update(common)
    reference = ["in/ref.v", "in/ref.v.boxes"]
    write_job(os.path.join(work, "rtl.yaml"), "rtl", reference, ["in/synthesized.v", "in/ref.v.boxes"], options.top, rtl)
    write_job(os.path.join(work, "rtl_bad.yaml"), "rtl_bad", reference, ["in/synthesized_bad.v", "in/ref.v.boxes"], options.top, rtl)

    # The chains give every flop's output a scan reader that the synthesized
    # netlist lacks, which the control rule takes for a new control path.
    layout = {"registers": "paired", "control_rule": "off"}
    layout.update(common)
    golden = ["in/synthesized_cut.v", "in/ref.v.boxes"]
    write_job(os.path.join(work, "layout.yaml"), "layout", golden, ["in/placed_cut.v", "in/ref.v.boxes"], options.top, layout)
    write_job(os.path.join(work, "layout_bad.yaml"), "layout_bad", golden, ["in/placed_bad.v", "in/ref.v.boxes"], options.top, layout)

    with open(os.path.join(work, "findings.txt"), "w") as handle:
        for kind in sorted(findings):
            handle.write(f"{kind} {len(findings[kind])}\n")
        for kind in loose + ["warning", "latch"]:
            for place in findings.get(kind, []):
                handle.write(f"{kind}: {place}\n")
    if options.hints_netlist and digest(options.hints_netlist) != digest(options.synthesized):
        print(f"equiv_job.py: {options.top}: the synthesis run of the hints wrote another netlist than the flow's; they may not serve")
    print(f"equiv_job.py: {options.top}: golden_x {rtl['golden_x']}" + (f" for the findings {' '.join(loose)}" if loose else ""))


def verdict(options):
    work = options.dir
    rows = []
    passed = True
    for name in options.jobs:
        try:
            with open(os.path.join(work, f"{name}.exit")) as handle:
                code = int(handle.read().strip())
        except (OSError, ValueError):
            code = None
        try:
            with open(os.path.join(work, f"{name}.json")) as handle:
                report = json.load(handle)
        except (OSError, ValueError):
            report = {}
        wall = report.get("resources", {}).get("wall_s")
        counted = report.get("counted", {})
        points = (counted.get("outputs_compared"), counted.get("box_pins_compared"), (counted.get("stores") or [None])[-1])
        rows.append((name, code, report.get("verdict", "no report"), wall, points, report.get("why", ""), report.get("assumes", [])))
        if code != options.expect or report.get("verdict") != ("EQUIVALENT" if options.expect == 0 else "NOT-EQUIVALENT"):
            passed = False

    lines = [f"{'job':<12} {'exit':>4}  {'verdict':<16} {'wall (s)':>9} {'outputs':>8} {'box pins':>9} {'registers':>10}"]
    for name, code, result, wall, points, _, _ in rows:
        figures = " ".join(f"{'-' if value is None else value:>{width}}" for value, width in zip(points, (8, 9, 10)))
        lines.append(f"{name:<12} {'-' if code is None else code:>4}  {result:<16} {'-' if wall is None else f'{wall:.1f}':>9} {figures}")
    for name, _, _, _, _, why, assumes in rows:
        if why:
            lines.append(f"{name}: {why}")
        for item in assumes:
            lines.append(f"{name} assumes: {item}")
    expected = "equivalent (exit 0)" if options.expect == 0 else "not equivalent (exit 1)"
    lines.append(f"{'PASS' if passed else 'FAIL'}: {', '.join(options.jobs)}: each expected {expected}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(work, options.summary), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    job = commands.add_parser("prepare")
    job.add_argument("--top", required=True)
    job.add_argument("--dir", required=True)
    job.add_argument("--findings", required=True)
    job.add_argument("--synthesized", required=True)
    job.add_argument("--stamp", required=True)
    job.add_argument("--placed", required=True)
    job.add_argument("--lib", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--hold-low", nargs="*", default=[])
    job.add_argument("--remove-port", nargs="*", default=[])
    job.add_argument("--remove-cells", nargs="*", default=[], help="name prefixes of cells that the RTL lacks")
    job.add_argument("--spare-registers", help="change log of a metal-only ECO, which pairs spare flops with registers")
    job.add_argument("--hints")
    job.add_argument("--hints-netlist")
    job.add_argument("--budget", type=int, required=True)
    job.add_argument("--threads", type=int, required=True)

    result = commands.add_parser("verdict")
    result.add_argument("--dir", required=True)
    result.add_argument("--jobs", nargs="+", required=True)
    result.add_argument("--expect", type=int, choices=(0, 1), default=0)
    result.add_argument("--summary", required=True)

    options = parser.parse_args()
    if options.command == "prepare":
        prepare(options)
        return 0
    return verdict(options)


if __name__ == "__main__":
    sys.exit(main())
