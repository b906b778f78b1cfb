#!/usr/bin/env python3
"""Survivor proofs with Yosys and SymbiYosys, one job a name (see proofs.json)."""
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join(ROOT, "tb", "proofs")
CELLS = os.path.join(HERE, "cells.sv")


def copy_rtl(folder, patches):
    """rtl/ copied to folder, with each patch applied exactly (no fuzz)"""
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    for patch in patches:
        path = os.path.join(ROOT, patch)
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-s", "-i", path],
                                cwd=folder, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply: {result.stdout}{result.stderr}")


def elaborate(source, files, unit, name, expose):
    """the unit flattened, its registers named, written as NAME_raw.il"""
    paths = " ".join(os.path.join(source, path) for path in files)
    lines = [f"read_slang {CELLS} {paths} --top {unit}",
             f"hierarchy -top {unit}",
             "proc",
             "flatten",
             "opt_clean",
             "memory -nomap",
             "memory_map",
             "opt_clean"]
    if expose:
        lines.append("expose " + " ".join(f"w:{wire}" for wire in expose))
    lines += ["rename -witness",
              "select -set state t:$dff t:$dffe %u t:$aldff %u t:$aldffe %u t:$adff %u t:$adffe %u t:$dlatch %u "
              "%x:+[Q] w:* %i",
              f"tee -q -o {name}_state.txt select -list @state",
              f"rename {unit} {name}",
              f"write_rtlil {name}_raw.il",
              "design -reset"]
    return lines


def exposed(name, own, cut):
    """Register outputs become ports, so that the copies start from one
    power-up state. In the mutant, a register that the edit leaves alone is
    also cut: its readers take the original's register through an input
    NAME__i, and its own value goes out to be compared in every step."""
    lines = [f"read_rtlil {name}_raw.il"]
    if own:
        lines.append("expose " + " ".join(f"w:{verilog_name(wire).strip()}" for wire in sorted(own)))
    if cut:
        lines.append("expose -cut -sep __ " + " ".join(f"w:{verilog_name(wire).strip()}" for wire in sorted(cut)))
    lines += ["select -clear", "expose -evert t:RM_IHPSG13_*", f"design -stash {name}"]
    return lines


def ports(folder, module):
    """direction, width and name of each port of a module in an RTLIL file"""
    found = []
    inside = False
    for line in open(os.path.join(folder, "units.il")):
        words = line.split()
        if words[:2] == ["module", f"\\{module}"]:
            inside = True
        elif inside and words and words[0] == "end":
            break
        elif inside and words and words[0] == "wire" and ("input" in words or "output" in words):
            width = int(words[words.index("width") + 1]) if "width" in words else 1
            direction = "input" if "input" in words else "output"
            found.append((direction, width, words[-1][1:]))
    return found


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


def substitute(text, names):
    """gold.X, gate.X and in.X in a condition become the wrapper's own wires"""
    def swap(match):
        kind, port = match.group(1), match.group(2)
        if port not in names:
            sys.exit(f"no port {port} in a condition")
        return verilog_name(f"{kind}_{port}")
    return re.sub(r"\b(gold|gate|in)\.([A-Za-z_][A-Za-z0-9_.\[\]]*?)(?=[^A-Za-z0-9_.\[\]]|$)", swap, text)


def state_names(folder, name):
    names = set()
    for line in open(os.path.join(folder, f"{name}_state.txt")):
        line = line.strip()
        if "/" in line:
            names.add(line.split("/", 1)[1])
    return names


def wrapper(job, unit_ports, state, shared):
    """top of the proof: free inputs that move only with the rising edge, the
    reset phases, the assumptions and the checks"""
    cycles = job.get("reset_cycles", 8)
    held = job.get("held", {"scan_en": 0, "test_mode": 0})
    copies = list(unit_ports)
    paired = len(copies) == 2
    gold_ports = unit_ports["gold"]
    inputs = [(width, name) for direction, width, name in gold_ports if direction == "input" and name != "clk"]
    # A split input is free in each copy, and the two are equal only where
    # its condition holds.
    split = job.get("split", {})
    inputs += [(width, name + "__other") for width, name in list(inputs) if name in split]
    outputs = {copy: [(width, name) for direction, width, name in unit_ports[copy] if direction == "output"]
               for copy in copies}
    compared = [(width, name) for width, name in outputs["gold"] if name not in state]
    names = {name for _, _, name in gold_ports}
    header = ",\n".join(f"  input [{width - 1}:0] {verilog_name('in_' + name)}" for width, name in inputs)
    lines = ["module proof (", header, ");", "",
             "  reg clk = 1'b0;",
             "  always @($global_clock) clk <= !clk;", ""]

    # inputs of the cycle before
    for width, name in inputs:
        lines.append(f"  reg [{width - 1}:0] {verilog_name('last_' + name)};")
    lines.append("  always @($global_clock) begin")
    for width, name in inputs:
        lines.append(f"    {verilog_name('last_' + name)} <= {verilog_name('in_' + name)};")
    lines += ["  end", ""]

    # instances
    for copy in copies:
        for width, name in outputs[copy]:
            lines.append(f"  wire [{width - 1}:0] {verilog_name(copy + '_' + name)};")
        connections = ["    .clk(clk)"]
        for direction, width, name in unit_ports[copy]:
            if direction != "input" or name == "clk":
                continue
            if name.endswith("__i") and name[:-3] in shared:
                connections.append(f"    .{verilog_name(name)}({verilog_name('gold_' + name[:-3])})")
            elif copy == "gate" and name in split:
                connections.append(f"    .{verilog_name(name)}({verilog_name('in_' + name + '__other')})")
            else:
                connections.append(f"    .{verilog_name(name)}({verilog_name('in_' + name)})")
        connections += [f"    .{verilog_name(name)}({verilog_name(copy + '_' + name)})" for _, name in outputs[copy]]
        lines += [f"  {copy} u_{copy} (", ",\n".join(connections), "  );", ""]

    # reset phases
    lines += ["  reg [5:0] reset_edges = 6'd0;",
              "  reg released = 1'b0;",
              "  reg stepped = 1'b0;",
              "  always @($global_clock) begin",
              "    stepped <= 1'b1;",
              "    if (in_rst_n) begin",
              "      reset_edges <= 6'd0;",
              "    end else if (clk && reset_edges != 6'd63) begin",
              "      reset_edges <= reset_edges + 6'd1;",
              "    end",
              "    if (in_rst_n && clk) begin",
              "      released <= 1'b1;",
              "    end",
              "  end", "",
              "  wire checking = released && in_rst_n;",
              ""]

    # environment state
    for line in job.get("ghost", []):
        lines.append("  " + substitute(line, names))
    lines.append("")

    # constraints
    lines.append("  always @* begin")
    lines.append("    if (stepped && !clk) begin")
    for _, name in inputs:
        lines.append(f"      assume({verilog_name('in_' + name)} == {verilog_name('last_' + name)});")
    lines.append("    end")
    lines.append("    if (stepped && clk && in_rst_n && !last_rst_n) begin")
    lines.append(f"      assume(reset_edges >= 6'd{cycles});")
    lines.append("    end")
    lines.append("    if (!stepped) begin")
    lines.append("      assume(!in_rst_n);")
    if paired:
        for name in sorted(state):
            lines.append(f"      assume({verilog_name('gold_' + name)} == {verilog_name('gate_' + name)});")
    lines.append("    end")
    for port, value in held.items():
        if port in names:
            lines.append(f"    assume(in_{port} == 1'b{value});")
    for condition in job.get("assume", []):
        lines.append(f"    assume({substitute(condition, names)});")
    for name, condition in split.items():
        other = verilog_name(f"in_{name}__other")
        lines.append(f"    if ({substitute(condition, names)}) assume({other} == {verilog_name('in_' + name)});")
    lines.append("  end")
    lines.append("")

    # outputs after the reset
    lines.append("  always @* begin")
    lines.append("    if (checking) begin")
    if paired:
        observe = job.get("observe", {})
        for width, name in compared:
            condition = observe.get(name)
            if condition is None:
                for pattern, rule in observe.items():
                    if pattern.startswith("*") and name.endswith(pattern[1:]):
                        condition = rule.replace("*", name[:-len(pattern) + 1])
            if condition == "never":
                continue
            compare = f"{verilog_name('gold_' + name)} == {verilog_name('gate_' + name)}"
            if condition:
                condition = substitute(condition.replace("@", name), names)
                lines.append(f"      if ({condition}) assert({compare});")
            else:
                lines.append(f"      assert({compare});")
    for condition in job.get("assert", []):
        lines.append(f"      assert({substitute(condition, names)});")
    lines += ["    end", ""]

    # Lemmas and the shared registers hold in every step, the reset included.
    for condition in job.get("lemmas", []):
        lines.append(f"    assert({substitute(condition, names)});")
    for name in sorted(shared):
        lines.append(f"    assert({verilog_name('gold_' + name)} == {verilog_name('gate_' + name)});")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def build(name, job, folder):
    files = job["files"]
    unit = job["unit"]
    paired = bool(job.get("patch") or job.get("split"))
    expose = job.get("expose", [])
    both = job.get("both", [])
    copies = ["gold", "gate"] if paired else ["gold"]
    copy_rtl(os.path.join(folder, "gold"), both)
    script = elaborate(os.path.join(folder, "gold"), files, unit, "gold", expose)
    if paired:
        copy_rtl(os.path.join(folder, "gate"), both + ([job["patch"]] if job.get("patch") else []))
        script += elaborate(os.path.join(folder, "gate"), files, unit, "gate", expose)
    yosys(folder, "elaborate", script)

    state = state_names(folder, "gold")
    shared = set()
    if paired:
        state &= state_names(folder, "gate")
        if job.get("share", True):
            shared = state - set(job.get("differ", []))
    script = exposed("gold", state, set())
    if paired:
        script += exposed("gate", state - shared, shared)
    script += ["design -reset"] + [f"design -copy-from {copy} -as {copy} {copy}" for copy in copies]
    script += ["write_rtlil units.il"]
    yosys(folder, "units", script)

    unit_ports = {copy: ports(folder, copy) for copy in copies}
    open(os.path.join(folder, "proof.sv"), "w").write(wrapper(job, unit_ports, state, shared))

    engines = job.get("engines", ["smtbmc yices", "abc pdr"])
    sby = ["[options]", "mode prove", "multiclock on", f"depth {job.get('depth', 20)}", "",
           "[engines]"] + engines + ["",
           "[script]", "read_rtlil units.il", "read_verilog -formal -sv proof.sv", "prep -flatten -top proof",
           "opt_merge -share_all", "opt -fast", "",
           "[files]", os.path.join(folder, "units.il"), os.path.join(folder, "proof.sv"), ""]
    open(os.path.join(folder, f"{name}.sby"), "w").write("\n".join(sby))


def yosys(folder, step, script):
    open(os.path.join(folder, f"{step}.ys"), "w").write("\n".join(script) + "\n")
    log = os.path.join(folder, f"{step}.log")
    with open(log, "w") as handle:
        code = subprocess.call(["yosys", "-q", "-s", f"{step}.ys"], cwd=folder, stdout=handle,
                               stderr=subprocess.STDOUT)
    if code != 0:
        sys.exit(f"yosys step {step} failed, see {log}")


def run(name, job, folder, budget):
    started = time.time()
    log = os.path.join(folder, "sby.log")
    shutil.rmtree(os.path.join(folder, "job"), ignore_errors=True)
    with open(log, "w") as handle:
        process = subprocess.Popen(["sby", "-f", "-d", "job", f"{name}.sby"], cwd=folder, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        status_file = os.path.join(folder, "job", "status")
        written = None
        code = None
        while code is None:
            try:
                code = process.wait(timeout=2)
                break
            except subprocess.TimeoutExpired:
                pass
            # SymbiYosys was seen to stay in its poll loop for minutes after
            # writing its verdict, when the engine that lost had been
            # stopped, so a written status ends the job after 20 s.
            if written is None and os.path.exists(status_file) and open(status_file).read().split():
                written = time.time()
            if written is not None and time.time() - written > 20:
                os.killpg(process.pid, signal.SIGTERM)
                code = process.wait()
            elif time.time() - started > budget:
                # the engines run as children of sby, so the whole group goes
                os.killpg(process.pid, signal.SIGTERM)
                process.wait()
                break
    seconds = time.time() - started
    status = "TIMEOUT"
    if code is not None and os.path.exists(status_file):
        status = open(status_file).read().split()[0]
    elif code is not None:
        status = "ERROR"
    return status, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="+")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "proofs"))
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--expect", default="PASS", help="status that counts as success (FAIL for a spoilt job)")
    arguments = parser.parse_args()
    jobs = json.load(open(os.path.join(HERE, "proofs.json")))
    failures = 0
    for name in arguments.names:
        job = jobs[name]
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        build(name, job, folder)
        status, seconds = run(name, job, folder, job.get("budget", arguments.budget))
        expect = job.get("expect", arguments.expect)
        verdict = "ok" if status == expect else "MISS"
        failures += status != expect
        print(f"{name}: {status} in {seconds:.0f} s (expected {expect}) {verdict}", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
