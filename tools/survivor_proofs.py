#!/usr/bin/env python3
"""Equivalence proofs of the surviving mutants listed in tb/survivors/."""
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

from equiv_job import LOOSE_FINDINGS, quoted, read_findings, write_job

ROOT = os.path.realpath(os.path.join(os.path.dirname(__file__), ".."))
VERDICTS = {"equal": (0, "EQUIVALENT"), "differs": (1, "NOT-EQUIVALENT")}


class Stop(Exception):
    pass


def run(command, log, cwd, env=None, timeout=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            code = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            code = None
    return code, time.time() - started


def level_files(entry):
    if "design" in entry:
        with open(os.path.join(ROOT, entry["design"])) as handle:
            return json.load(handle)["files"]
    return entry["files"]


def mutate(name, folder, files):
    """A copy of rtl/ with the mutant's patch, which must apply exactly."""
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    patch = os.path.join(ROOT, "tb", "survivors", f"{name}.patch")
    code, _ = run(["patch", "-p1", "--batch", "--no-backup-if-mismatch", "--fuzz=0", "-i", patch],
                  os.path.join(folder, "patch.log"), folder)
    if code != 0:
        raise Stop(f"{patch} does not apply to rtl/ (patch.log)")
    return [os.path.join(folder, path) for path in files]


def reference(options, entry, folder, tag, files):
    command = [options.synth, "ref", "--top", entry["top"]]
    for box in entry.get("boxes", []):
        command += ["--blackbox", box]
    for lib in options.lib:
        command += ["--lib", lib]
    command += ["-o", f"in/{tag}_ref.v", "--findings", f"{tag}_findings.txt"] + files
    code, _ = run(command, os.path.join(folder, f"ref_{tag}.log"), folder)
    if code != 0:
        raise Stop(f"reference of the {tag} RTL failed (ref_{tag}.log)")
    kinds = read_findings(os.path.join(folder, f"{tag}_findings.txt"))
    return "dont_care" if LOOSE_FINDINGS & kinds.keys() else "free"


def synthesize(options, entry, folder, files):
    out = os.path.join(folder, "synth")
    os.makedirs(os.path.join(out, "reports"))
    listing = os.path.join(out, "rtl.f")
    with open(listing, "w") as handle:
        handle.write("\n".join(files) + "\n")
    env = dict(os.environ, SYNTH_TOP=entry["top"], SYNTH_FILES=listing, SYNTH_SDC=entry["sdc"],
               SYNTH_BLACKBOXES=" ".join(entry.get("boxes", [])), SYNTH_EXTRA_LIBS="", SYNTH_EXTRA_LEFS="",
               SYNTH_OUT=out, THREADS=str(options.threads), EQUIV_STAGES=os.path.join(folder, "in", "stages"))
    code, seconds = run([options.synth, "tools/equiv_stages.tcl"], os.path.join(folder, "synth.log"), ROOT, env)
    if code != 0:
        raise Stop("synthesis of the mutant failed (synth.log)")
    shutil.copyfile(os.path.join(out, "1_synth.v"), os.path.join(folder, "in", "mutant_net.v"))
    return seconds


def write_jobs(options, entry, folder, golden_x):
    common = {"liberty_files": quoted(options.lib), "clock": "['clk']"}
    if entry["hold_low"]:
        common["constants"] = "{" + ", ".join(f"{port}: 0" for port in entry["hold_low"]) + "}"
    common.update(budget_wall_s=entry["budget"], threads=options.threads, coarse_cells="true")

    # The original RTL against the mutant's netlist, from any state that
    # 8 cycles of reset leave; the mutant is the candidate so that its
    # netlist, which the second job ties to the mutated RTL, stands for it.
    reset = dict(common, mode="reset", reset="{rst_n: 0}", reset_cycles=8, golden_x=golden_x["golden"])
    write_job(os.path.join(folder, "reset.yaml"), "reset", ["in/golden_ref.v", "in/golden_ref.v.boxes"],
              ["in/mutant_net.v", "in/golden_ref.v.boxes"], entry["top"], reset)

    replace = dict(common, mode="replace", golden_x=golden_x["mutant"], hints=quoted(["in/stages"]))
    write_job(os.path.join(folder, "replace.yaml"), "replace", ["in/mutant_ref.v", "in/mutant_ref.v.boxes"],
              ["in/mutant_net.v", "in/mutant_ref.v.boxes"], entry["top"], replace)


def check(options, entry, folder, job):
    code, seconds = run(["timeout", str(entry["budget"] + 300), options.equiv, "--config", f"{job}.yaml"],
                        os.path.join(folder, f"{job}.out"), folder)
    try:
        with open(os.path.join(folder, f"{job}.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        report = {}
    return {"exit": code, "seconds": seconds, "verdict": report.get("verdict", "no report"), "why": report.get("why", "")}


def prove(options, name, entry):
    folder = os.path.join(options.out, name)
    os.makedirs(os.path.join(folder, "in"))
    rows = []
    try:
        files = level_files(entry)
        mutant = mutate(name, folder, files)
        golden_x = {"golden": reference(options, entry, folder, "golden", [os.path.join(ROOT, path) for path in files]),
                    "mutant": reference(options, entry, folder, "mutant", mutant)}
        seconds = synthesize(options, entry, folder, mutant)
        rows.append(dict(job="synthesis", expect="-", exit=0, seconds=seconds, verdict="written", why=""))
        write_jobs(options, entry, folder, golden_x)
    except Stop as problem:
        rows.append(dict(job="inputs", expect="-", exit=None, seconds=0.0, verdict="failed", why=str(problem)))
        return name, rows, False

    passed = True
    for job, expect in (("replace", "equal"), ("reset", entry["expect"])):
        row = dict(check(options, entry, folder, job), job=job, expect=expect)
        row["passed"] = (row["exit"], row["verdict"]) == VERDICTS[expect]
        passed = passed and row["passed"]
        rows.append(row)
    return name, rows, passed


def summary(results, order, wall, table):
    lines = [f"{'mutant':<18} {'job':<10} {'expected':<9} {'exit':>4}  {'verdict':<15} {'seconds':>8}  result"]
    notes = []
    for name in order:
        rows, passed = results[name]
        for row in rows:
            code = "-" if row["exit"] is None else row["exit"]
            result = "" if row["job"] == "synthesis" else ("pass" if row.get("passed") else "FAIL")
            lines.append(f"{name:<18} {row['job']:<10} {row['expect']:<9} {code:>4}  {row['verdict']:<15} "
                         f"{row['seconds']:>8.1f}  {result}")
            if row["why"] and (row["verdict"] != "EQUIVALENT" or not row.get("passed", True)):
                notes.append(f"{name} {row['job']}: {row['verdict']}: {row['why']}")
    # A listed miss (key open) that fails is reported, not failed; one that
    # passes must lose its row.
    listed = [name for name in order if "open" in table[name]]
    failed = [name for name in order if not results[name][1] and name not in listed]
    stale = [name for name in listed if results[name][1]]
    lines += [""] + notes + [""]
    for name in listed:
        if not results[name][1]:
            lines.append(f"OPEN {name}: {table[name]['open']}")
    lines.append(f"wall time {wall:.0f} s")
    if failed or stale:
        lines.append(f"FAIL: {' '.join(failed)}" if failed else "FAIL:")
        for name in stale:
            lines.append(f"FAIL {name}: proved, but listed open: remove its open key")
    else:
        lines.append("PASS: every mutant expected equal is proved equal, and every one expected to differ is "
                     "rejected, but those listed OPEN above")
    return "\n".join(lines) + "\n", not (failed or stale)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--equiv", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=1, help="mutants proved side by side")
    parser.add_argument("--threads", type=int, default=8, help="threads of each synthesis and each proof")
    parser.add_argument("--only", nargs="*", help="mutants to prove, all by default")
    options = parser.parse_args()

    # The checker refuses a path through a link, so every path is the real one.
    options.out = os.path.realpath(options.out)
    with open(options.table, "rb") as handle:
        table = tomllib.load(handle)
    order = options.only or list(table)
    unknown = [name for name in order if name not in table]
    if unknown:
        sys.exit(f"survivor_proofs.py: not in {options.table}: {' '.join(unknown)}")
    for name in order:
        if table[name].get("expect") not in VERDICTS:
            sys.exit(f"survivor_proofs.py: {name}: expect must be one of {', '.join(VERDICTS)}")

    # the longest budgets first, so that the short proofs fill in behind them
    started = time.time()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = [pool.submit(prove, options, name, table[name])
                   for name in sorted(order, key=lambda name: -table[name]["budget"])]
        for future in concurrent.futures.as_completed(futures):
            name, rows, passed = future.result()
            results[name] = (rows, passed)
            verdicts = ", ".join(f"{row['job']} {row['verdict']}" for row in rows)
            print(f"survivor_proofs.py: {name}: {'pass' if passed else 'FAIL'} ({verdicts})", flush=True)

    text, passed = summary(results, order, time.time() - started, table)
    with open(os.path.join(options.out, "summary.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
