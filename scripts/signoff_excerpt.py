#!/usr/bin/env python3
"""Excerpt of a sign-off log for runs/signoff/: each check's line, its notes
and the verdict, with build folders reduced to paths inside the project."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--log", required=True, help="the sign-off command's output")
    parser.add_argument("--build", required=True, action="append",
                        help="the build folder as the log names it; repeat for each spelling")
    parser.add_argument("--header", required=True, help="the run that made the log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.log) as handle:
        lines = handle.read().splitlines()
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    if len(verdicts) != 1:
        print(f"signoff_excerpt: {args.log} holds {len(verdicts)} verdict lines, expected 1")
        return 1

    # a level's run folder becomes the level's name, other paths in the build
    # folder become build/...
    spellings = sorted({path.strip("/") for path in args.build}, key=len, reverse=True)
    build = r"(?:\.\./)*/?(?:" + "|".join(re.escape(path) for path in spellings) + ")"
    run = re.compile(r"(?<![\w.-])" + build + r"/signoff/([\w.-]+)(?:/report\.json)?")
    folder = re.compile(r"(?<![\w.-])" + build + r"/")
    kept = []
    for line in lines:
        if not re.match(r"^(PASS|FAIL|OPEN|N/A|SKIP|signoff |SIGNOFF |figures:| +note:| +fail )", line):
            continue
        kept.append(folder.sub("build/", run.sub(r"\1", line)))
    leftover = [line for line in kept for path in spellings if "/" in path and path in line]
    if leftover:
        print(f"signoff_excerpt: the build folder is still named in: {leftover[0]}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(args.header.rstrip() + "\n\n" + "\n".join(kept) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
