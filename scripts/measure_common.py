"""Verdicts, the pending list and input errors shared by the measurement scripts."""
import os
import sys

from check_floorplan import InputError


def read_pending(path):
    """The pending file's rows as {key: reason}; our keys have no colon."""
    listed = {}
    try:
        with open(path) as pending:
            for line in pending:
                fields = line.split(None, 1)
                if fields and ":" not in fields[0]:
                    listed[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    return listed


def need_file(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    return path


class Verdicts:
    """PASS, FAIL, or OPEN for a failed check whose key the pending file lists."""

    def __init__(self, pending=None):
        self.listed = read_pending(pending) if pending else {}
        self.failed = 0

    def judge(self, key, name, passed, text):
        if passed:
            print(f"PASS {name}: {text}")
        elif key in self.listed:
            print(f"OPEN {name}: {text} (pending {key}: {self.listed[key]})")
        else:
            print(f"FAIL {name}: {text}")
            self.failed += 1

    def status(self):
        return 1 if self.failed else 0


def run(main, label):
    """Run main(); an input that cannot be read or parsed ends in ERROR and exit 2."""
    try:
        return main()
    except (InputError, ValueError, KeyError, IndexError) as error:
        print(f"ERROR {label}: {error}")
        return 2


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")


if __name__ == "__main__":
    sys.exit("measure_common.py is a module")
