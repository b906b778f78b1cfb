#!/usr/bin/env python3
"""Spoil a copy of a level's netlist for the scan shift check to catch.

cut    chain 1 loses the scan data input of its middle flop
swap   two rising-edge flops two places apart in chain 2 trade places, which
       keeps the chain's length, so only the flop contents show it
leak   the branch reset register reaches the flops' resets in test mode too,
       as if the test_mode bypass were missing

Prints the line that the check must then report.
"""
import argparse
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from scan_chains import InputError, read_report  # noqa: E402


def instance_span(text, name):
    """Start and end of one instance's text, found by its name, escaped or not."""
    name = name.lstrip("\\")
    match = re.search(r"^\s*\w+\s+(?:" + re.escape("\\" + name) + "|" + re.escape(name) + r")\s+\(", text, re.M)
    if not match:
        raise InputError(f"no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    # Keep the text as it stands: an escaped name ends in a space.
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        raise InputError(f"{name} has no {pin} connection")
    return found[1]


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise InputError(f"{name}: {count} {pin} pins")
    return text[:start] + block + text[end:]


def cut(text, chains):
    chain = chains[1]
    index = len(chain) // 2
    name = chain[index][0]
    text = connect(text, name, "SCD", "")
    return text, f"scan_out port 1 ", f"chain 1 cut at index {index} ({name})"


def swap(text, chains):
    chain = chains[2]
    index = next(i for i in range(len(chain) // 2, len(chain) - 3)
                 if all(edge == "rising" for _, edge in chain[i:i + 4]))
    names = [chain[i][0] for i in range(index, index + 4)]
    nets = [pin_net(text, name, "SCD") for name in names]
    # flops a, b, c, d in order become c, b, a, d
    for name, net in zip(names, [nets[2], nets[3], nets[0], nets[1]]):
        text = connect(text, name, "SCD", net)
    return text, f"content port 2 index {index} ", f"chain 2 indices {index} and {index + 2} swapped"


def leak(text, chains):
    register = re.search(r"^\s*sg13g2_sdf\w+\s+\\(reset_hold\S*)\s", text, re.M)
    if not register:
        raise InputError("no branch reset register reset_hold")
    held = pin_net(text, register[1], "Q")
    muxes = re.findall(r"^\s*sg13g2_mux2_\d+\s+(\S+)\s+\(\s*\.A0\(" + re.escape(held) + r"\)", text, re.M)
    if len(muxes) != 1:
        raise InputError(f"{len(muxes)} reset multiplexers after {register[1]}, expected 1")
    start, end = instance_span(text, muxes[0])
    block, count = re.subn(r"\.S\([^()]*\)", ".S(1'b0)", text[start:end])
    if count != 1:
        raise InputError(f"{muxes[0]}: {count} select pins")
    # The shifted bits pulse the resets: the bench sees either the pulse on a
    # reset pin or, where a buffer tree lies behind the multiplexer, the
    # cleared flops in the chains' content.
    return text[:start] + block + text[end:], "(a flop reset fell|content)", f"select of {muxes[0]} tied to 0"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["cut", "swap", "leak"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_report(args.chains)
        with open(args.netlist) as handle:
            text = handle.read()
        text, expected, what = {"cut": cut, "swap": swap, "leak": leak}[args.mode](text, chains)
    except (InputError, OSError, StopIteration) as error:
        sys.exit(f"spoil_scan_netlist.py: {args.mode}: {error or 'no place to spoil'}")
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"spoil_scan_netlist.py: {what}", file=sys.stderr)
    print(expected)


if __name__ == "__main__":
    main()
