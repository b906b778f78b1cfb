#!/usr/bin/env python3
"""Copy a level's RTL and take one register's reset away in the copy, to show
that the four-state check fails on it."""
import argparse
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="the level's file list, one file a line")
    parser.add_argument("--module-file", required=True, help="name of the register's file, without its folder")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True, help="folder of the copy; its file list is OUT/rtl.f")
    args = parser.parse_args()

    with open(args.files) as handle:
        files = [line.strip() for line in handle if line.strip()]
    matches = [name for name in files if os.path.basename(name) == args.module_file]
    if len(matches) != 1:
        sys.exit(f"drop_reset.py: {len(matches)} files named {args.module_file} in {args.files}, expected 1")

    if len({os.path.basename(name) for name in files}) != len(files):
        sys.exit(f"drop_reset.py: two files of {args.files} share a name")
    os.makedirs(args.out, exist_ok=True)
    copies = []
    for name in files:
        copy = os.path.join(args.out, os.path.basename(name))
        shutil.copyfile(name, copy)
        copies.append(copy)

    # The reset branch assigns the register its constant; drop that line only.
    path = os.path.join(args.out, args.module_file)
    with open(path) as handle:
        lines = handle.read().split("\n")
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*('0|\d*'[bdh]\w+|\d+)\s*;")
    found = []
    in_reset = False
    for number, line in enumerate(lines):
        if re.match(r"^\s*if\s*\(\s*!\s*rst_n\s*\)\s*begin", line):
            in_reset = True
        elif re.match(r"^\s*end\b", line):
            in_reset = False
        elif in_reset and assignment.match(line):
            found.append(number)
    if len(found) != 1:
        sys.exit(f"drop_reset.py: {len(found)} reset assignments of {args.register} in {matches[0]}, expected 1")
    removed = lines.pop(found[0])
    with open(path, "w") as handle:
        handle.write("\n".join(lines))

    with open(os.path.join(args.out, "rtl.f"), "w") as handle:
        handle.write("\n".join(copies) + "\n")
    print(f"drop_reset.py: {path}:{found[0] + 1}: removed '{removed.strip()}'")


if __name__ == "__main__":
    main()
