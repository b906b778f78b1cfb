#!/usr/bin/env python3
"""Copy the clock gate's model with the enable taken at the falling edge.

The copy keeps the check against the kit's latch, so make bench_gate_check_bad
can see that the check catches a model that samples at the wrong time. The
copy takes the rising edge's own value until the first falling edge, so that
the check has to find the fault in traffic rather than at the first edge.
"""
import argparse
import pathlib
import sys

SAMPLE = "    GCLK = GATE | SCE;\n"
EDGE = "  always @(posedge CLK) begin\n"
FALLING = """  logic at_fall;
  logic fallen = 1'b0;

  always @(negedge CLK) begin
    at_fall <= GATE | SCE;
    fallen <= 1'b1;
  end

"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", default="tb/models/sg13g2_slgcp_1.sv")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = pathlib.Path(args.model).read_text()
    if text.count(SAMPLE) != 1 or text.count(EDGE) != 1:
        sys.exit(f"spoil_gate_model.py: no single rising-edge sample in {args.model}")
    text = text.replace(SAMPLE, "    GCLK = fallen ? at_fall : GATE | SCE;\n")
    text = text.replace(EDGE, FALLING + EDGE)
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    main()
