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


def read_unit(source, files, unit, name, expose):
    paths = " ".join(os.path.join(source, path) for path in files)
    lines = [f"read_slang {CELLS} {paths} --top {unit}",
             f"hierarchy -top {unit}",
             "proc",
             "flatten",
             "opt_clean"]
    if expose:
        lines.append("expose " + " ".join(f"w:{wire}" for wire in expose))
    # Register outputs become ports too, so that the two copies can start
    # from one power-up state.
    lines += ["rename -witness",
              "select -set state t:$dff t:$dffe %u t:$aldff %u t:$aldffe %u t:$adff %u t:$adffe %u t:$dlatch %u %x:+[Q] w:* %i",
              f"tee -q -o {name}_state.txt select -list @state",
              "expose @state",
              "select -clear", "expose -evert t:RM_IHPSG13_*", f"rename {unit} {name}", f"design -stash {name}"]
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
    return re.sub(r"\b(gold|gate|in)\.([A-Za-z_][A-Za-z0-9_.\[\]]*?)(?=[^A-Za-z0-9_.]|$)", swap, text)


def state_names(folder, name):
    names = set()
    for line in open(os.path.join(folder, f"{name}_state.txt")):
        line = line.strip()
        if "/" in line:
            names.add(line.split("/", 1)[1])
    return names


def wrapper(job, unit_ports, paired, state):
    """top of the proof: free inputs that move only with the rising edge, the
    reset phases, the assumptions and the compare of the outputs"""
    cycles = job.get("reset_cycles", 8)
    held = job.get("held", {"scan_en": 0, "test_mode": 0})
    inputs = [(width, name) for direction, width, name in unit_ports if direction == "input" and name != "clk"]
    outputs = [(width, name) for direction, width, name in unit_ports if direction == "output"]
    compared = [(width, name) for width, name in outputs if name not in state or name in job.get("outputs", [])]
    names = {name for _, _, name in unit_ports}
    header = ",\n".join(f"  input [{width - 1}:0] {verilog_name('in_' + name)}" for width, name in inputs)
    lines = ["module proof (", header, ");", "",
             "  reg clk = 1'b0;",
             "  always @($global_clock) clk <= !clk;", ""]

    # free inputs
    for width, name in inputs:
        lines.append(f"  reg [{width - 1}:0] {verilog_name('last_' + name)};")
    lines.append("  always @($global_clock) begin")
    for width, name in inputs:
        lines.append(f"    {verilog_name('last_' + name)} <= {verilog_name('in_' + name)};")
    lines += ["  end", ""]

    # instances
    copies = ["gold", "gate"] if paired else ["gold"]
    for copy in copies:
        for width, name in outputs:
            lines.append(f"  wire [{width - 1}:0] {verilog_name(copy + '_' + name)};")
        connections = [f"    .clk(clk)"]
        connections += [f"    .{verilog_name(name)}({verilog_name('in_' + name)})" for _, name in inputs]
        connections += [f"    .{verilog_name(name)}({verilog_name(copy + '_' + name)})" for _, name in outputs]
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
    lines.append(f"    if (stepped && !clk) begin")
    for _, name in inputs:
        lines.append(f"      assume({verilog_name('in_' + name)} == {verilog_name('last_' + name)});")
    lines.append("    end")
    lines.append(f"    if (stepped && clk && in_rst_n && !last_rst_n) begin")
    lines.append(f"      assume(reset_edges >= 6'd{cycles});")
    lines.append("    end")
    lines.append("    if (!stepped) begin")
    lines.append("      assume(!in_rst_n);")
    if paired:
        for width, name in outputs:
            if name in state:
                lines.append(f"      assume({verilog_name('gold_' + name)} == {verilog_name('gate_' + name)});")
    lines.append("    end")
    for port, value in held.items():
        if port in names:
            lines.append(f"    assume(in_{port} == 1'b{value});")
    for condition in job.get("assume", []):
        lines.append(f"    assume({substitute(condition, names)});")
    lines.append("  end")
    lines.append("")

    # checks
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
            compare = f"{verilog_name('gold_' + name)} == {verilog_name('gate_' + name)}"
            if condition == "never":
                continue
            if condition:
                condition = substitute(condition.replace("@", name), names)
                lines.append(f"      if ({condition}) assert({compare});")
            else:
                lines.append(f"      assert({compare});")
    for condition in job.get("assert", []):
        lines.append(f"      assert({substitute(condition, names)});")
    lines += ["    end", ""]

    # Lemmas hold in every step, the reset included. With equal_state the
    # state of the two copies is asserted equal as well, apart from the
    # registers that the edit touches, which keeps the induction short.
    for condition in job.get("lemmas", []):
        lines.append(f"    assert({substitute(condition, names)});")
    if paired and job.get("equal_state"):
        guard = "" if job["equal_state"] == "always" else "if (checking) "
        for width, name in outputs:
            if name in state and name not in job.get("differ", []):
                lines.append(f"    {guard}assert({verilog_name('gold_' + name)} == {verilog_name('gate_' + name)});")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def build(name, job, folder):
    files = job["files"]
    unit = job["unit"]
    paired = bool(job.get("patch"))
    expose = job.get("expose", [])
    both = job.get("both", [])
    copy_rtl(os.path.join(folder, "gold"), both)
    script = read_unit(os.path.join(folder, "gold"), files, unit, "gold", expose)
    if paired:
        copy_rtl(os.path.join(folder, "gate"), both + [job["patch"]])
        script += read_unit(os.path.join(folder, "gate"), files, unit, "gate", expose)
    script += ["design -reset", "design -copy-from gold -as gold gold"]
    if paired:
        script += ["design -copy-from gate -as gate gate"]
    script += ["write_rtlil units.il"]
    open(os.path.join(folder, "units.ys"), "w").write("\n".join(script) + "\n")
    log = os.path.join(folder, "units.log")
    with open(log, "w") as handle:
        code = subprocess.call(["yosys", "-q", "-s", "units.ys"], cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    if code != 0:
        sys.exit(f"{name}: reading the units failed, see {log}")
    unit_ports = ports(folder, "gold")
    if paired and unit_ports != ports(folder, "gate"):
        sys.exit(f"{name}: ports differ")
    state = state_names(folder, "gold")
    if paired:
        state &= state_names(folder, "gate")
    open(os.path.join(folder, "proof.sv"), "w").write(wrapper(job, unit_ports, paired, state))

    engines = job.get("engines", ["smtbmc yices", "abc pdr"])
    sby = ["[options]", "mode prove", "multiclock on", f"depth {job.get('depth', 20)}", "",
           "[engines]"] + engines + ["",
           "[script]", "read_rtlil units.il", "read_verilog -formal -sv proof.sv", "prep -top proof", "",
           "[files]", os.path.join(folder, "units.il"), os.path.join(folder, "proof.sv"), ""]
    open(os.path.join(folder, f"{name}.sby"), "w").write("\n".join(sby))


def run(name, job, folder, budget):
    started = time.time()
    log = os.path.join(folder, "sby.log")
    with open(log, "w") as handle:
        process = subprocess.Popen(["sby", "-f", "-d", "job", f"{name}.sby"], cwd=folder, stdout=handle,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=budget)
        except subprocess.TimeoutExpired:
            # the engines run as children of sby, so the whole group goes
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            code = None
    seconds = time.time() - started
    status = "TIMEOUT"
    status_file = os.path.join(folder, "job", "status")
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
