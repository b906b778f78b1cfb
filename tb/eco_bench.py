#!/usr/bin/env python3
"""Copies of the bench for the functional ECO, and the runs that it adds.

--tree DIR copies rtl/, tb/ and the bench's cell models into DIR, applies the given patches as the
ECO stage does (patch -p1 from the project's root), and writes
DIR/designs/kielce_bdc.json with the bench entry of the ECO's runs file, so
that DIR/tb/run.sh runs the patched bench. Files that did not change keep
their time stamps, so the simulator's build is reused. --list prints the
names of the runs that the runs file adds to designs/kielce_bdc.json (or of
all its runs), and --args NAME the arguments of tb/run.sh for one run.
"""
import argparse
import json
import pathlib
import shlex
import shutil
import subprocess
import sys
import tempfile

PREFIX = "build/kielce_bdc_eco/"


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"eco_bench.py: {path}: {error}")


def parse_run(entry):
    words = shlex.split(entry)
    fields = dict(word[1:].split("=", 1) for word in words if word.startswith("+") and "=" in word)
    if "test" not in fields:
        sys.exit(f"eco_bench.py: run '{entry}' names no test")
    rest = [word for word in words if not word.startswith(("+test=", "+seed="))]
    return fields["test"], fields.get("seed", "1"), rest


def added_runs(design, bench):
    """The runs that the runs file adds, and its cases: runs of their own
    here that the sign-off's bench runs inside another run, since it allows
    twelve."""
    known = set(design["bench"]["plusargs"])
    missing = [entry for entry in known if entry not in bench["plusargs"]]
    if missing:
        sys.exit(f"eco_bench.py: the runs file drops {', '.join(missing)}")
    runs = [entry for entry in bench["plusargs"] if entry not in known] + bench.get("cases", [])
    if not runs:
        sys.exit("eco_bench.py: the runs file adds no run")
    return runs


def sync(source, target):
    """Make target hold exactly the files of source, rewriting only changed ones."""
    target.mkdir(parents=True, exist_ok=True)
    names = {path.name for path in source.iterdir()}
    for path in target.iterdir():
        if path.name not in names and path.is_file():
            path.unlink()
    for path in source.iterdir():
        if path.is_dir():
            continue
        copy = target / path.name
        if not copy.exists() or copy.read_bytes() != path.read_bytes():
            shutil.copy2(path, copy)


def make_tree(tree, patches, design, bench):
    with tempfile.TemporaryDirectory() as scratch:
        work = pathlib.Path(scratch)
        for folder, pattern in (("rtl", "*.sv"), ("tb", "*.sv"), ("tb", "run.sh"), ("tb/models", "*.sv")):
            (work / folder).mkdir(parents=True, exist_ok=True)
            for path in pathlib.Path(folder).glob(pattern):
                shutil.copy2(path, work / folder / path.name)
        for patch in patches:
            with open(patch) as handle:
                status = subprocess.run(["patch", "-s", "-p1", "-d", str(work)], stdin=handle)
            if status.returncode != 0:
                sys.exit(f"eco_bench.py: {patch} does not apply")
        for folder in ("rtl", "tb", "tb/models"):
            sync(work / folder, tree / folder)

    files = []
    for name in bench["files"]:
        if not name.startswith(PREFIX):
            sys.exit(f"eco_bench.py: bench file {name} lies outside {PREFIX}")
        files.append(name[len(PREFIX):])
        if not (tree / files[-1]).is_file():
            sys.exit(f"eco_bench.py: the patched bench has no {files[-1]}")
    copy = dict(design)
    copy["bench"] = {key: value for key, value in dict(bench, files=files).items() if key != "cases"}
    text = json.dumps(copy, indent=2) + "\n"
    target = tree / "designs" / "kielce_bdc.json"
    target.parent.mkdir(exist_ok=True)
    if not target.exists() or target.read_text() != text:
        target.write_text(text)
    cases = tree / "tests"
    if not cases.is_symlink():
        cases.symlink_to(pathlib.Path("tests").resolve())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", default="designs/kielce_bdc.json")
    parser.add_argument("--runs", default="designs/kielce_bdc_eco_runs.json")
    parser.add_argument("--tree", help="folder for the patched copy")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply, in order")
    parser.add_argument("--list", choices=["added", "all"], help="print the names of the added runs, or of all")
    parser.add_argument("--args", metavar="NAME", help="print tb/run.sh's arguments for a run")
    args = parser.parse_args()

    design = load(args.design)
    bench = load(args.runs)
    added = [parse_run(entry) for entry in added_runs(design, bench)]
    runs = [parse_run(entry) for entry in bench["plusargs"] + bench.get("cases", [])]
    if args.tree:
        make_tree(pathlib.Path(args.tree), args.patch, design, bench)
    if args.list:
        print(" ".join(name for name, _, _ in (added if args.list == "added" else runs)))
    if args.args:
        chosen = [run for run in runs if run[0] == args.args]
        if not chosen:
            sys.exit(f"eco_bench.py: no run {args.args} in {args.runs}")
        name, seed, rest = chosen[0]
        print(shlex.join([name, seed] + rest))


if __name__ == "__main__":
    main()
