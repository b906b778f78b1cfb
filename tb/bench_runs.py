#!/usr/bin/env python3
"""List the system bench's runs of the given designs as RUN or RUN:SEED.

Each design JSON's bench plusargs give one run each; further arguments name
runs with the default seed. A run listed twice is printed once.
"""
import json
import re
import sys


def main():
    runs = []
    for argument in sys.argv[1:]:
        if not argument.endswith(".json"):
            runs.append(argument)
            continue
        for plusargs in json.load(open(argument))["bench"]["plusargs"]:
            test = re.search(r"\+test=(\S+)", plusargs)
            if not test:
                sys.exit(f"bench_runs.py: no +test= in '{plusargs}' of {argument}")
            seed = re.search(r"\+seed=(\d+)", plusargs)
            others = re.sub(r"\+(test|seed)=\S+", "", plusargs).strip()
            if others:
                sys.exit(f"bench_runs.py: '{plusargs}' of {argument} has plusargs past +test and +seed")
            runs.append(test.group(1) + (f":{seed.group(1)}" if seed else ""))
    print(" ".join(dict.fromkeys(runs)))


if __name__ == "__main__":
    main()
