#!/usr/bin/env python3
"""Chain tables for the scan shift bench, from the layout flow's chain reports."""
import argparse
import json
import re
import sys

BRANCHES = ["u_branch0", "u_branch1", "u_branch2", "u_branch3"]
CHAINS_PER_LEVEL = 4
HEADER = ["chain", "index", "edge", "x", "y", "flop"]
LINE = re.compile(r"^(\d+)\s+(\d+)\s+(rising|falling)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\S+)$")


class InputError(Exception):
    pass


def read_report(path):
    """Chains of one level as lists of (flop, edge), in order from scan_in."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not lines or lines[0].split() != HEADER:
        raise InputError(f"{path}: no chain report header")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        chain, index, edge = int(match[1]), int(match[2]), match[3]
        flops = chains.setdefault(chain, [])
        if index != len(flops):
            raise InputError(f"{path}:{number}: chain {chain} index {index} out of order")
        # The report escapes bus brackets as odb names them; the netlist does not.
        flops.append((match[6].replace("\\", ""), edge))
    if sorted(chains) != list(range(CHAINS_PER_LEVEL)):
        raise InputError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS_PER_LEVEL - 1}")
    if any(not flops for flops in chains.values()):
        raise InputError(f"{path}: an empty chain")
    return [chains[number] for number in range(CHAINS_PER_LEVEL)]


def tied_resets(path):
    """Scan flops of a netlist, each with whether its reset pin is tied off.

    Placement repair buffers the tie nets too, so each reset pin is traced back
    through buffers and inverters to its source.
    """
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    drivers = {}
    flops = {}
    enables = {}
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body))
        for pin in ("X", "Y", "L_HI", "L_LO"):
            if pin in pins:
                drivers[pins[pin]] = (master, pins.get("A"))
        if master.startswith("sg13g2_sdf"):
            if "RESET_B" not in pins:
                raise InputError(f"{path}: scan flop {name} has no RESET_B connection")
            flops[name.lstrip("\\")] = pins["RESET_B"]
            enables[name.lstrip("\\")] = pins.get("SCE")
    if not flops:
        raise InputError(f"{path}: no scan flops")

    tied = {}
    for name, net in flops.items():
        inverted = False
        while net in drivers and drivers[net][0].startswith(("sg13g2_buf_", "sg13g2_inv_")):
            inverted ^= drivers[net][0].startswith("sg13g2_inv_")
            net = drivers[net][1]
        master = drivers.get(net, ("",))[0]
        high = {"sg13g2_tiehi": True, "sg13g2_tielo": False}.get(master)
        if net in ("1'b1", "1'b0"):
            high = net == "1'b1"
        if high is not None and high == inverted:
            raise InputError(f"{path}: scan flop {name} is held in reset")
        tied[name] = high is not None
    return tied, {name: tie_level(net, drivers) for name, net in enables.items()}


def tie_level(net, drivers):
    """The constant on a net, through buffers and inverters: 1, 0 or None."""
    inverted = False
    while net in drivers and drivers[net][0].startswith(("sg13g2_buf_", "sg13g2_inv_")):
        inverted ^= drivers[net][0].startswith("sg13g2_inv_")
        net = drivers[net][1]
    level = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}.get(drivers.get(net, ("",))[0])
    if net in ("1'b1", "1'b0"):
        level = int(net == "1'b1")
    return None if level is None else level ^ inverted


def capture_lags(edges):
    """Shift cycles by which each flop lags scan_in, with scan_in driven just
    after a rising edge (as the shift constraints have it) and everything
    sampled just before the next one.

    A flop on the inverted clock takes its bit half a cycle after the edge that
    launched it, so each step from a rising-edge launch to a falling-edge flop,
    or back, costs half a cycle. A chain that starts with falling-edge flops
    therefore shifts in one cycle fewer than it has flops. The last flop's lag
    is the chain's latency at scan_out.
    """
    time = 0
    lags = []
    for edge in edges:
        # time in half cycles, rising edges on even counts
        time += 1
        if (time % 2 == 0) != (edge == "rising"):
            time += 1
        lags.append(time // 2)
    return lags


def sv_name(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["bdc_branch", "kielce_bdc"])
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--netlist", required=True, help="the level's netlist")
    parser.add_argument("--branch-chains", help="the branch's scan_chains.txt, for the top")
    parser.add_argument("--branch-netlist", help="the branch's netlist, for the top")
    parser.add_argument("--include", required=True, help="SystemVerilog include to write")
    parser.add_argument("--table", required=True, help="JSON table to write")
    parser.add_argument("--spares", help="name prefix of the level's spare flops, which stay out of the chains "
                                         "with their scan enable tied low unless a change took them")
    args = parser.parse_args()

    spares = []
    try:
        own = read_report(args.chains)
        ports = [("", chain, number) for number, chain in enumerate(own)]
        tied, enables = tied_resets(args.netlist)
        if args.spares:
            # A spare flop that a metal-only change took has its reset on a
            # live net, and belongs in a chain like any other.
            named = [name for name in tied if name.startswith(args.spares)]
            if not named:
                raise InputError(f"{args.netlist}: no scan flops named {args.spares}*")
            spares = sorted(name for name in named if tied[name])
            taken = sorted(name for name in named if not tied[name])
            chained = {name for _, chain, _ in ports for name, _ in chain}
            for name in taken:
                if name not in chained:
                    raise InputError(f"spare flop {name} has a live reset but is in no chain")
            for name in spares:
                if name in chained:
                    raise InputError(f"spare flop {name} is in a chain")
                if enables[name] != 0:
                    raise InputError(f"spare flop {name} has its scan enable on "
                                     f"{'a tie high' if enables[name] else 'a live net'}, not tied low")
                del tied[name]
        tied = {"": tied}
        if args.level == "kielce_bdc":
            if not args.branch_chains or not args.branch_netlist:
                raise InputError("the top needs --branch-chains and --branch-netlist")
            branch = read_report(args.branch_chains)
            branch_tied, _ = tied_resets(args.branch_netlist)
            for instance in BRANCHES:
                ports += [(instance, chain, number) for number, chain in enumerate(branch)]
                tied[instance] = branch_tied
        for instance, chain, number in ports:
            missing = [name for name, _ in chain if name not in tied[instance]]
            if missing:
                raise InputError(f"chain {number}{' of ' + instance if instance else ''}: "
                                 f"{len(missing)} flops not in the netlist, first {missing[0]}")
        for instance, flops in tied.items():
            chained = {name for owner, chain, _ in ports if owner == instance for name, _ in chain}
            if set(flops) - chained:
                loose = sorted(set(flops) - chained)
                raise InputError(f"{len(loose)} scan flops{' of ' + instance if instance else ''} "
                                 f"in no chain, first {loose[0]}")
    except InputError as error:
        sys.exit(f"scan_chains.py: {error}")

    table = []
    flops = []
    for port, (instance, chain, number) in enumerate(ports):
        lags = capture_lags([edge for _, edge in chain])
        latency = lags[-1]
        table.append({"port": port, "instance": instance, "chain": number, "flops": len(chain),
                      "falling": sum(edge == "falling" for _, edge in chain), "latency": latency,
                      "names": [name for name, _ in chain]})
        for index, ((name, _), lag) in enumerate(zip(chain, lags)):
            path = ("dut." + instance + "." if instance else "dut.") + sv_name(name)
            flops.append((port, index, lag, path, 0 if tied[instance][name] else 1))

    with open(args.table, "w") as handle:
        json.dump({"level": args.level, "ports": table}, handle, indent=1)
        handle.write("\n")

    with open(args.include, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {args.chains}"
                     f"{' and ' + args.branch_chains if args.level == 'kielce_bdc' else ''}\n")
        handle.write(f"localparam int PORTS = {len(table)};\n")
        handle.write(f"localparam int FLOPS = {len(flops)};\n")
        handle.write("localparam int LATENCY [PORTS] = '{" + ", ".join(str(row["latency"]) for row in table) + "};\n")
        handle.write("localparam int FLOP_PORT [FLOPS] = '{" + ", ".join(str(flop[0]) for flop in flops) + "};\n")
        handle.write("localparam int FLOP_INDEX [FLOPS] = '{" + ", ".join(str(flop[1]) for flop in flops) + "};\n")
        handle.write("localparam int FLOP_LAG [FLOPS] = '{" + ", ".join(str(flop[2]) for flop in flops) + "};\n")
        resets = ", ".join(f"1'b{flop[4]}" for flop in reversed(flops))
        handle.write("localparam bit [FLOPS-1:0] FLOP_RESET = {" + resets + "};\n")
        handle.write("wire [FLOPS-1:0] flop_q;\n")
        handle.write("wire [FLOPS-1:0] flop_reset_b;\n")
        for number, (_, _, _, path, _) in enumerate(flops):
            handle.write(f"assign flop_q[{number}] = {path}.Q;\n")
            handle.write(f"assign flop_reset_b[{number}] = {path}.RESET_B;\n")

    longest = max(row["latency"] for row in table)
    reset = sum(flop[4] for flop in flops)
    print(f"scan_chains.py: {args.level}: {len(table)} chains, {len(flops)} flops ({reset} with a reset), "
          f"longest {longest} cycles" + (f"; {len(spares)} spare flops outside the chains" if spares else ""))


if __name__ == "__main__":
    main()
