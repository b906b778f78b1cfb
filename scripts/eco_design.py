#!/usr/bin/env python3
"""Writes the design file of the ECO top: the top's design file with its RTL
and bench taken from the patched copies, and the bench runs and files that
the ECO adds."""

import argparse
import json
import sys


def moved(path, folder):
    for source in ("rtl/", "tb/"):
        if path.startswith(source):
            return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="the top's design file")
    parser.add_argument("--runs", required=True, help="the ECO's bench entry, whose runs and files join the top's")
    parser.add_argument("--folder", required=True, help="folder of the patched rtl/ and tb/")
    parser.add_argument("--flow", required=True, help="the ECO's flow file")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)
    with open(options.runs) as handle:
        extra = json.load(handle)
    # The runs file is a bench entry of its own; its files and runs that the
    # top's bench lacks join it, so that runs added to the top's later stay.
    if "plusargs" not in extra or "files" not in extra:
        print(f"eco_design.py: {options.runs}: no files or plusargs", file=sys.stderr)
        return 1

    design["files"] = [moved(path, options.folder) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, options.folder) for path in bench["files"]]
    for path in extra["files"]:
        path = moved(path, options.folder)
        if path not in bench["files"]:
            bench["files"].insert(len(bench["files"]) - 1, path)
    for run in extra["plusargs"]:
        if run not in bench["plusargs"]:
            bench["plusargs"].append(run)
    design["flow"]["config"] = options.flow

    with open(options.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
