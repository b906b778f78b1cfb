#!/usr/bin/env python3
"""Write a copy of a placed DEF with one planned feature broken, for the floorplan check to catch."""
import re
import sys

# turn: the first R0 macro to MX; intrude: the first cell onto the first macro's
# corner; unchain: the first scan flop's SCD off its net; ungate: the first
# clock gate's SCE off its net; widen: the last macro 0.96 um east
USAGE = "usage: spoil_def.py turn|intrude|unchain|ungate|widen IN.def OUT.def"


def main(kind, source, target):
    with open(source) as handle:
        text = handle.read()
    placed = re.compile(r"^(\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)(.*)$", re.MULTILINE)
    macros = [m for m in placed.finditer(text) if "HALO" in m.group(8)]
    if not macros:
        sys.exit(f"spoil_def.py: no macro with a halo in {source}")
    if kind == "turn":
        match = next((m for m in macros if m.group(7) == "N"), None)
        if match is None:
            sys.exit(f"spoil_def.py: no macro in R0 in {source}")
        line = match.group(0).replace(f"{match.group(6)}N", f"{match.group(6)}FS", 1)
        print(f"turned {match.group(2)} from R0 to MX")
    elif kind == "intrude":
        macro = macros[0]
        match = next(m for m in placed.finditer(text) if "HALO" not in m.group(8) and m.group(3).startswith("sg13g2_"))
        x, y = int(macro.group(4)), int(macro.group(5))
        line = f"{match.group(1)}{x} {y}{match.group(6)}{match.group(7)}{match.group(8)}"
        print(f"moved {match.group(2)} onto {macro.group(2)}")
    elif kind == "unchain":
        nets = text.index("\nNETS ")
        match = re.compile(r" \( (\S+) SCD \)").search(text, nets)
        if match is None:
            sys.exit(f"spoil_def.py: no scan data pin on a net in {source}")
        line = ""
        print(f"took {match.group(1)} SCD off its net")
    elif kind == "ungate":
        gates = {m.group(2) for m in placed.finditer(text) if m.group(3).startswith("sg13g2_slgcp_")}
        nets = text.index("\nNETS ")
        match = next((m for m in re.compile(r" \( (\S+) SCE \)").finditer(text, nets) if m.group(1) in gates), None)
        if match is None:
            sys.exit(f"spoil_def.py: no clock gate with its SCE on a net in {source}")
        line = ""
        print(f"took {match.group(1)} SCE off its net")
    elif kind == "widen":
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
        if units is None:
            sys.exit(f"spoil_def.py: no UNITS in {source}")
        match = max(macros, key=lambda m: int(m.group(4)))
        x = int(match.group(4)) + round(0.96 * int(units.group(1)))
        line = f"{match.group(1)}{x} {match.group(5)}{match.group(6)}{match.group(7)}{match.group(8)}"
        print(f"moved {match.group(2)} 0.96 um east")
    else:
        sys.exit(USAGE)
    text = text[:match.start()] + line + text[match.end():]
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    main(*sys.argv[1:])
