#!/usr/bin/env python3
"""Content stamp of a make target, rewritten only when it changes."""
import hashlib
import os
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [--text WORDS] [--list FILE] [FILE ...]")
    stamp = argv[1]
    # A missing file is an error, so that no target builds from a stamp that
    # left an input out.
    lines = []
    words = iter(argv[2:])
    for word in words:
        if word == "--text":
            lines.append("text " + next(words))
        elif word == "--list":
            listing = next(words)
            lines.append(f"{digest(listing)} {listing}")
            with open(listing) as handle:
                for name in handle.read().split():
                    lines.append(f"{digest(name)} {name}")
        else:
            lines.append(f"{digest(word)} {word}")
    text = "\n".join(lines) + "\n"
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
        if old == text:
            return
        # the stamp it replaces, to show which input started a rebuild
        with open(stamp + ".old", "w") as handle:
            handle.write(old)
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp + ".new", "w") as handle:
        handle.write(text)
    os.replace(stamp + ".new", stamp)


if __name__ == "__main__":
    try:
        main(sys.argv)
    except (OSError, StopIteration) as error:
        sys.exit(f"stamp.py: {error}")
