#!/usr/bin/env python3
"""Copy a case so that its last result comes late and is expected not to come.

The branches that capture the last symbol's window last (two by default)
have their tuner files cut 512 samples before that capture, and their capture
lines go. The other branches' group then forms only at GO_TIMEOUT, so the
block still gives the result, some 30,000 cycles after the last capture,
while the copy's expected file says 'noresult' for that symbol. Cutting the
latest branches keeps the remaining captures close together, which makes the
result later against the last of them.
"""
import argparse
import pathlib
import shutil
import sys

CUT_AHEAD = 512


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", required=True, help="case folder, e.g. tests/cases/workload")
    parser.add_argument("--out", required=True, help="folder that receives the spoilt copy under the case's name")
    parser.add_argument("--cut", type=int, default=2, help="tuners to cut")
    args = parser.parse_args()

    source = pathlib.Path(args.case)
    target = pathlib.Path(args.out) / source.name
    lines = (source / "expected.txt").read_text().splitlines()
    results = [n for n, line in enumerate(lines) if line.split()[:1] == ["result"]]
    if not results:
        sys.exit(f"spoil_case.py: {source}/expected.txt has no result line")
    symbol = int(lines[results[-1]].split()[1])
    captures = [(int(line.split()[3]), int(line.split()[1]), n) for n, line in enumerate(lines)
                if line.split()[:1] == ["capture"] and int(line.split()[2]) == symbol]
    if len(captures) <= args.cut:
        sys.exit(f"spoil_case.py: symbol {symbol} has {len(captures)} captures, which leaves no group")
    cuts = sorted(captures)[-args.cut:]

    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    notes = []
    for sample, branch, _ in cuts:
        tuner = target / f"tuner{branch}.txt"
        kept = []
        count = 0
        for line in tuner.read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                if count == sample - CUT_AHEAD:
                    break
                count += 1
            kept.append(line)
        tuner.write_text("\n".join(kept) + "\n")
        notes.append(f"tuner {branch} stops at sample {count}")

    lines[results[-1]] = f"noresult {symbol}"
    for _, _, capture_line in sorted(cuts, key=lambda cut: cut[2], reverse=True):
        del lines[capture_line]
    lines.insert(1, f"# spoilt by tb/spoil_case.py: {', '.join(notes)}, and symbol {symbol} is expected to give no result")
    (target / "expected.txt").write_text("\n".join(lines) + "\n")
    print(f"{target}: {', '.join(notes)}, symbol {symbol} expects no result")


if __name__ == "__main__":
    main()
