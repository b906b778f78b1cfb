#!/usr/bin/env python3
"""Copy the top's RTL with the peak search's inputs spoilt.

With --stages N the u_peak instance's .sum_valid(sum_valid) and .sum
connections go through N more registers, declared from the top's own
declaration of the signal on .sum and reset like u_peak. With --reverse-lanes
the lanes on .sum arrive in reverse order, on time.
"""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/kielce_bdc.sv")
    spoil = parser.add_mutually_exclusive_group(required=True)
    spoil.add_argument("--stages", type=int)
    spoil.add_argument("--reverse-lanes", action="store_true")
    parser.add_argument("--out", required=True, help="patched copy, named like the original")
    args = parser.parse_args()

    text = pathlib.Path(args.rtl).read_text()
    instance = re.search(r"^\s*bdc_peak\s+u_peak\s*\((.*?)\);", text, re.S | re.M)
    if not instance:
        sys.exit(f"spoil_peak_input.py: no u_peak instance in {args.rtl}")
    ports = instance.group(1)
    # the signal on .sum: the final sum itself, or its copy widened to the
    # peak search's input
    connected = re.findall(r"\.sum\s*\(\s*(\w+)\s*\)", ports)
    if len(connected) != 1:
        sys.exit("spoil_peak_input.py: u_peak does not connect .sum to one signal")
    sum_name = connected[0]
    declaration = re.search(rf"^\s*logic\s+(\[[^;]*\])\s+{sum_name}\s*;", text, re.M)
    if not declaration:
        sys.exit(f"spoil_peak_input.py: no declaration of {sum_name} in {args.rtl}")
    reset = re.search(r"\.rst_n\s*\(\s*(\w+)\s*\)", ports)
    clock = re.search(r"\.clk\s*\(\s*(\w+)\s*\)", ports)
    if not reset or not clock:
        sys.exit("spoil_peak_input.py: u_peak has no .clk or .rst_n connection")
    if len(re.findall(r"\.sum_valid\s*\(\s*sum_valid\s*\)", ports)) != 1:
        sys.exit("spoil_peak_input.py: u_peak does not connect .sum_valid(sum_valid)")
    clk, rst_n, packed = clock.group(1), reset.group(1), declaration.group(1)

    if args.reverse_lanes:
        ports = re.sub(rf"\.sum\s*\(\s*{sum_name}\s*\)", ".sum(spoil_sum)", ports)
        added = f"""
  logic {packed} spoil_sum;

  always_comb begin
    for (int p = 0; p < $size({sum_name}); p++) spoil_sum[p] = {sum_name}[$size({sum_name}) - 1 - p];
  end
"""
        what = "lanes of sum reversed"
    else:
        if args.stages < 1:
            sys.exit("spoil_peak_input.py: --stages needs 1 or more")
        last = args.stages - 1
        ports = re.sub(r"\.sum_valid\s*\(\s*sum_valid\s*\)", f".sum_valid(spoil_valid[{last}])", ports)
        ports = re.sub(rf"\.sum\s*\(\s*{sum_name}\s*\)", f".sum(spoil_sum[{last}])", ports)
        added = f"""
  logic spoil_valid [{args.stages}];
  logic {packed} spoil_sum [{args.stages}];

  always_ff @(posedge {clk} or negedge {rst_n}) begin
    if (!{rst_n}) begin
      for (int n = 0; n < {args.stages}; n++) spoil_valid[n] <= 1'b0;
    end else begin
      spoil_valid[0] <= sum_valid;
      for (int n = 1; n < {args.stages}; n++) spoil_valid[n] <= spoil_valid[n - 1];
    end
  end

  always_ff @(posedge {clk}) begin
    spoil_sum[0] <= {sum_name};
    for (int n = 1; n < {args.stages}; n++) spoil_sum[n] <= spoil_sum[n - 1];
  end
"""
        what = f"inputs {args.stages} register(s) later"

    start, end = instance.span(1)
    patched = text[:start] + ports + text[end:]
    at = instance.start()
    patched = patched[:at] + added + patched[at:]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(patched)
    print(f"{out}: u_peak {what}")


if __name__ == "__main__":
    main()
