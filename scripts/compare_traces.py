#!/usr/bin/env python3
"""Compare the output traces of the four-state check from X and from random
start states.

Every random start must give the same outputs as every other and as the run
from X, from --from-cycle on. The run from X must have no unknown output from
the start. Lines are 'CYCLE FIELD ...', and a trace ends with 'end'.
"""
import argparse
import re
import sys


def read_trace(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"TRACE FAIL cannot read {path}: {error}")
    if not lines or lines[-1] != "end":
        print(f"TRACE FAIL {path} has no end line: the run stopped early")
        sys.exit(1)
    rows = []
    for number, line in enumerate(lines[:-1]):
        fields = line.split()
        if len(fields) < 2 or not fields[0].isdigit() or int(fields[0]) != number:
            print(f"TRACE FAIL {path}:{number + 1}: unparsed line: {line}")
            sys.exit(1)
        rows.append(fields[1:])
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="trace of the run from X")
    parser.add_argument("--from-cycle", type=int, default=1)
    parser.add_argument("random", nargs="+", help="traces of the random starts")
    args = parser.parse_args()

    reference = read_trace(args.reference)
    failures = 0
    for cycle, row in enumerate(reference):
        if re.search(r"[xXzZ]", " ".join(row)):
            print(f"TRACE FAIL unknown output in the run from X at cycle {cycle}: {' '.join(row)}")
            failures += 1
            break

    traces = {path: read_trace(path) for path in args.random}
    first = args.random[0]
    for path, rows in traces.items():
        if len(rows) != len(reference):
            print(f"TRACE FAIL {path} has {len(rows)} cycles, the run from X {len(reference)}")
            failures += 1
            continue
        for cycle in range(args.from_cycle, len(rows)):
            if path != first and rows[cycle] != traces[first][cycle]:
                print(f"TRACE FAIL random starts {first} and {path} differ at cycle {cycle}: "
                      f"{' '.join(traces[first][cycle])} against {' '.join(rows[cycle])}")
                failures += 1
                break
        for cycle in range(args.from_cycle, len(rows)):
            if rows[cycle] != reference[cycle]:
                print(f"TRACE FAIL random start {path} differs from the run from X at cycle {cycle}: "
                      f"{' '.join(rows[cycle])} against {' '.join(reference[cycle])}")
                failures += 1
                break

    if failures:
        sys.exit(1)
    print(f"TRACE PASS {len(traces)} random starts equal to the run from X "
          f"from cycle {args.from_cycle} to {len(reference) - 1}")


if __name__ == "__main__":
    main()
