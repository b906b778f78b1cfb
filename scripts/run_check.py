#!/usr/bin/env python3
"""Run one simulation of a check and judge it by its exit code and its log.

A pass needs exit code 0, exactly one line that matches --pass and no line that
matches --fail. With --expect-fail the run must end with a non-zero code and a
line that matches that expression, and no pass line. A command that cannot be
started, is not found, or runs out of time fails either way.
"""
import argparse
import re
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--log", required=True)
    parser.add_argument("--name", required=True, help="name of the check in the verdict line")
    parser.add_argument("--pass", dest="pass_line", required=True, help="regular expression of the pass line")
    parser.add_argument("--fail", default=None, help="regular expression of a fail line")
    parser.add_argument("--expect-fail", default=None, help="regular expression that a spoilt input must print")
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("run_check.py: no command")

    start = time.monotonic()
    try:
        with open(args.log, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
    except OSError as error:
        print(f"{args.name}: FAIL, cannot run {command[0]}: {error}")
        sys.exit(1)
    seconds = time.monotonic() - start

    with open(args.log, errors="replace") as log:
        lines = log.read().splitlines()
    passes = [line for line in lines if re.search(args.pass_line, line)]
    fails = [line for line in lines if args.fail and re.search(args.fail, line)]

    def give_up(reason):
        for line in lines[-15:]:
            print("  " + line)
        print(f"{args.name}: FAIL, {reason} ({seconds:.1f} s, log {args.log})")
        sys.exit(1)

    if status is None:
        give_up(f"no end after {args.timeout:.0f} s")
    if status in (126, 127):
        give_up(f"command not run, exit code {status}")

    if args.expect_fail:
        wanted = [line for line in lines if re.search(args.expect_fail, line)]
        if status == 0 or passes or not wanted:
            missing = "" if wanted else f", no line matching '{args.expect_fail}'"
            give_up(f"the spoilt input was not caught (exit code {status}, {len(passes)} pass lines{missing})")
        print(f"{args.name}: caught as expected ({seconds:.1f} s): {wanted[0].strip()}")
        return

    if status != 0:
        give_up(f"exit code {status}")
    if fails:
        give_up(f"{len(fails)} fail lines, first: {fails[0].strip()}")
    if len(passes) != 1:
        give_up(f"{len(passes)} pass lines, expected exactly 1")
    print(f"{args.name}: {passes[0].strip()} ({seconds:.1f} s)")


if __name__ == "__main__":
    main()
