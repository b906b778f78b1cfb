#!/usr/bin/env python3
"""Spoilt copies of the measurements' inputs, for the *_bad targets of scripts/measure.mk."""
import argparse
import re
import sys

from check_floorplan import BRANCH_SRAM_COLUMN, Context, read_def, read_lef


def read(path):
    with open(path) as handle:
        return handle.read()


def slack(text):
    """A setup WNS of -9.876 ns in a session summary."""
    text, count = re.subn(r"^worst_slack_max \S+$", "worst_slack_max -9.8760", text, flags=re.MULTILINE)
    return text, count, "set worst_slack_max to -9.876"


def cut_json(text):
    """The first timed path of a ports file cut short."""
    match = re.search(r'^  "slack": \S+\n', text, re.MULTILINE)
    if not match:
        return text, 0, ""
    return text[:match.start()] + text[match.end() + 2:], 1, "cut the first path before its end"


def late_sram(text):
    """The first SRAM clock pin arriving 987.654 ns late."""
    lines = text.split("\n")
    for index, line in enumerate(lines):
        fields = line.split("\t")
        if len(fields) == 5 and fields[1].startswith("RM_IHPSG13"):
            fields[4] = re.sub(r"(\(\S+ \^\) r \S+?):\S+", r"\1:987.6540", fields[4], count=1)
            lines[index] = "\t".join(fields)
            return "\n".join(lines), 1, f"made {fields[0]} arrive at 987.654 ns"
    return text, 0, ""


def unclock_port(text):
    """No timed path through win_load of any branch."""
    pattern = re.compile(r"^(PIN \S+/win_load input max\n)\{\"checks\": \[\n.*?^\]\n\}\n", re.MULTILINE | re.DOTALL)
    return pattern.subn(r'\1{"checks": [\n]\n}\n', text) + ("emptied the late paths through win_load",)


def hold(text):
    """Every standard cell of a DEF named as a hold buffer."""
    serial = iter(range(1, 10 ** 7))
    pattern = re.compile(r"^(\s*- )(\S+)( sg13g2_(?!fill|decap)\S+ )", re.MULTILINE)
    return pattern.subn(lambda m: f"{m.group(1)}hold{next(serial)}{m.group(3)}", text) + ("renamed every cell hold*",)


def crowd(text):
    """Every standard cell of a DEF placed twice."""
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    body = text[start:end]
    pattern = re.compile(r"^(\s*- )(\S+)( sg13g2_(?!fill|decap).*;)$", re.MULTILINE)
    copies = [f"{m.group(1)}crowd_{n}{m.group(3)}" for n, m in enumerate(pattern.finditer(body))]
    header = re.match(r"\nCOMPONENTS (\d+) ;", body)
    body = body.replace(header.group(0), f"\nCOMPONENTS {int(header.group(1)) + len(copies)} ;", 1)
    return text[:start] + body + "\n" + "\n".join(copies) + text[end:], len(copies), f"placed {len(copies)} cells twice"


def crossing(text, def_file, lefs):
    """600 more nets past ring 0, in the channel west of it, more than the channels' tracks."""
    layers, macros = [], {}
    for lef in lefs:
        read_lef(lef, layers, macros)
    ctx = Context("bdc_branch", read_def(def_file), macros, layers, {}, {})
    ring0 = sorted(ctx.blocks, key=lambda n: ctx.rect(n)[1])[0]
    x1, y1, _, y2 = (round(v * ctx.dbu) for v in ctx.rect(ring0))
    pitch = round(7.2 * ctx.dbu)
    nets = "".join(f"spoilt_{n}\n(\n{x1 - pitch} {y1 - pitch} {x1} {y2 + pitch} Metal4\n)\n" for n in range(600))
    return text + nets, 600, f"added 600 nets past {ring0} ({BRANCH_SRAM_COLUMN[0][0]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["slack", "cut-json", "late-sram", "unclock-port", "hold", "crowd", "crossing"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="+")
    args = parser.parse_args()
    text = read(args.source)
    if args.kind == "crossing":
        text, count, what = crossing(text, args.def_file, args.lef)
    else:
        spoil = {"slack": slack, "cut-json": cut_json, "late-sram": late_sram, "unclock-port": unclock_port,
                 "hold": hold, "crowd": crowd}[args.kind]
        text, count, what = spoil(text)
    if not count:
        sys.exit(f"measure_spoil.py: nothing to spoil ({args.kind}) in {args.source}")
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"{args.target}: {what} ({count})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
