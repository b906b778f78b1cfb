include = ["signoff/bdc_branch.limits.toml", "signoff/bdc_branch_budgets.toml"]
design = "designs/bdc_branch.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/bdc_branch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bdc_branch_shift.sdc"]

# scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# The port budgets, with the ports' driver and load, are generated from the
# top's arrivals into signoff/bdc_branch_budgets.toml beside the budget SDC.

[files]
synth = "build/bdc_branch/1_synth.v"
def = "build/bdc_branch/6_final.def"
gds = "build/bdc_branch/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The metric port carries M[n0] >> 7 of a 22-bit M, 15 bits in a 16-bit field,
# as the specification's detector section defines it, so its top bit is always 0.
[[allow]]
what = "constant_output"
names = ["det_metric[15]"]
reason = "det_metric is M[n0] >> 7 of a 22-bit M, 15 bits in a 16-bit field, by the specification"

# The bench's own model of the kit's clock gate takes the enable at the
# rising edge, which the kit's latch holds there, and keeps the enable
# logic out of Verilator's clock evaluation (make bench_gate_check).
[sim]
models = ["tb/models/sg13g2_slgcp_1.sv"]

# The clock gate's latch sets when its gated clock rises against the free
# clock in simulation, so it is simulated as written.
[[mutants.keep]]
module = "clock_gate"
reason = "a kit clock-gate cell behind its wrapper; its latch timing is its function in simulation"

# Workload power reached with the clock gates of release 2.0 (18.3 mW, 23%
# below release 1.2's 23.76 mW), kept as a bound for later work with 0.3 mW
# for layout-to-layout spread.
[[goal]]
figure = "power_mw"
max = 18.6
