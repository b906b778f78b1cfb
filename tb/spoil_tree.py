#!/usr/bin/env python3
"""Copy the RTL, the benches and their inputs into a folder and apply patches there.

The copy holds rtl/, tb/, designs/ and model/, with tests/ linked back, so
that DIR/tb/run.sh and the unit bench scripts under DIR/tb/unit run on it.
Each patch must apply from the project's root without fuzz. Files that come
out the same as in the last copy keep their time stamps, so the simulator's
build in the copy is reused.
"""
import argparse
import pathlib
import shutil
import subprocess
import sys
import tempfile

FOLDERS = ("rtl", "tb", "designs", "model")
SKIPPED = ("__pycache__", "obj_dir")


def copy_folder(source, target):
    target.mkdir(parents=True, exist_ok=True)
    for path in source.iterdir():
        if path.name in SKIPPED or path.is_symlink():
            continue
        if path.is_dir():
            copy_folder(path, target / path.name)
        else:
            shutil.copy2(path, target / path.name)


def sync(source, target):
    """Make target hold exactly the files of source, rewriting only changed ones."""
    target.mkdir(parents=True, exist_ok=True)
    names = {path.name for path in source.iterdir()}
    for path in target.iterdir():
        if path.name not in names:
            if path.is_dir() and not path.is_symlink():
                shutil.rmtree(path)
            else:
                path.unlink()
    for path in source.iterdir():
        copy = target / path.name
        if path.is_dir():
            sync(path, copy)
        elif not copy.is_file() or copy.read_bytes() != path.read_bytes():
            shutil.copy2(path, copy)


def apply(patch, work):
    try:
        with open(patch) as handle:
            status = subprocess.run(["patch", "-s", "-p1", "-F", "0", "-N", "--no-backup-if-mismatch", "-d", str(work)],
                                    stdin=handle, capture_output=True, text=True)
    except OSError as error:
        sys.exit(f"spoil_tree.py: {patch}: {error}")
    if status.returncode != 0:
        sys.exit(f"spoil_tree.py: {patch} does not apply:\n{status.stdout}{status.stderr}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tree", required=True, type=pathlib.Path, help="folder of the copy")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply, in order")
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    for folder in FOLDERS:
        if not (root / folder).is_dir():
            sys.exit(f"spoil_tree.py: run from the project's root (no {folder}/ here)")

    with tempfile.TemporaryDirectory() as scratch:
        work = pathlib.Path(scratch)
        for folder in FOLDERS:
            copy_folder(root / folder, work / folder)
        for patch in args.patch:
            apply(patch, work)
        for folder in FOLDERS:
            sync(work / folder, args.tree / folder)

    tests = args.tree / "tests"
    if tests.is_symlink() and tests.resolve() != (root / "tests").resolve():
        tests.unlink()
    if not tests.exists():
        tests.symlink_to((root / "tests").resolve())


if __name__ == "__main__":
    main()
