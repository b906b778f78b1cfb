#!/usr/bin/env python3
"""Copy a level's route-gate reports with every fault cleared, then break one
planned item, for check_route.py to catch.

Cases: clean (nothing broken), unconstrained, unmatched, macro, supply,
unrouted, drc, spare (for a level with spare cells), slack, listed (the slack case with the miss in a copy of the
pending file)."""
import os
import re
import sys

USAGE = "usage: spoil_route_reports.py CASE REPORTS PENDING OUT_DIR"
FILES = ("6_final_checks.rpt", "5_2_detail_route.rpt", "6_final_timing.rpt")
BREAKS = {
    "unconstrained": ("6_final_checks.rpt", "unconstrained_func", "u_spoilt/D"),
    "unmatched": ("6_final_checks.rpt", "unmatched_constraints", "get_ports spoilt_port"),
    "macro": ("6_final_checks.rpt", "macros", "u_spoilt.u_macro: outside the die"),
    "supply": ("6_final_checks.rpt", "supply_pins", "u_spoilt/VDD unconnected"),
    "unrouted": ("6_final_checks.rpt", "unrouted_nets", "spoilt_net"),
    "drc": ("5_2_detail_route.rpt", "router_violations", None),
    "spare": ("6_final_checks.rpt", "spare_cells", "spare_spoilt_nand2_0/A on spoilt_net, not a tie of its group"),
}


def clear(text):
    """Counts to 0 with their fault lines dropped, slacks to at least 0."""
    lines = []
    for line in text.splitlines():
        if line.startswith("  "):
            continue
        match = re.fullmatch(r"(\w+) \d+", line)
        if match:
            line = f"{match.group(1)} 0"
        elif re.match(r"\S+\s+(func|shift)\s", line):
            words = line.split()
            slacks = [max(float(word), 0.0) for word in words[3:]]
            line = f"{words[0]:<11} {words[1]:<6} {words[2]:<16}" + "".join(f" {value:10.3f}" for value in slacks)
        lines.append(line)
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) != 5:
        sys.exit(USAGE)
    case, reports, pending, out = argv[1:]
    if case not in BREAKS and case not in ("clean", "slack", "listed"):
        sys.exit(USAGE)
    os.makedirs(out, exist_ok=True)
    texts = {}
    for name in FILES:
        with open(os.path.join(reports, name)) as handle:
            texts[name] = clear(handle.read())
    with open(pending) as handle:
        pending_text = handle.read()

    if case in BREAKS:
        name, check, fault = BREAKS[case]
        line = f"{check} 1" + (f"\n  {fault}" if fault else "")
        texts[name], count = re.subn(rf"^{check} 0$", line, texts[name], count=1, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"spoil_route_reports.py: no line {check} in {name}")
    elif case in ("slack", "listed"):
        lines = texts["6_final_timing.rpt"].splitlines()
        words = lines[1].split()
        words[3] = "-0.050"
        lines[1] = " ".join(words)
        texts["6_final_timing.rpt"] = "\n".join(lines) + "\n"
        if case == "listed":
            pending_text += f"*:slack:setup/{words[1]}/{words[2]}  a miss listed for the self-test\n"

    for name, text in texts.items():
        with open(os.path.join(out, name), "w") as handle:
            handle.write(text)
    with open(os.path.join(out, "pending"), "w") as handle:
        handle.write(pending_text)
    print(f"spoilt {case} into {out}")


if __name__ == "__main__":
    main(sys.argv)
