# The ECO top of release 2.1: the top's own limits, on release 2.0's routed
# top with the spare cells wired by the metal-only change (flow/eco.mk)
include = "signoff/kielce_bdc.limits.toml"
design = "build/kielce_bdc_eco/kielce_bdc_eco.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/kielce_bdc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kielce_bdc_shift.sdc"]

# scan is stitched in the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets of the scan ports in both modes, and of the functional ports in
# shift, where the SDC keeps the func budgets so that the same paths are held.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "tuner*"
modes = ["shift"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "sd_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# The patched RTL's synthesis is the reference of equiv; the layout is
# release 2.0's with new metal.
[files]
synth = "build/kielce_bdc_eco/1_synth.v"
def = "build/kielce_bdc_eco/6_final.def"
gds = "build/kielce_bdc_eco/6_final.gds"

# Metal only: the cells, fillers, clock tree, ports, pins and outline of
# release 2.0's final top, and its power grid on TopMetal2 and TopVia2.
[frozen]
start = "build/kielce_bdc/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["TopMetal2", "TopVia2"]

# memories inside the branches
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# hardened branch partition
[[macro]]
name = "bdc_branch"
lef = "build/bdc_branch/views/bdc_branch.lef"
gds = "build/bdc_branch/6_final.gds"
lib = { slow = "build/bdc_branch/views/bdc_branch_slow.lib", typical = "build/bdc_branch/views/bdc_branch_typical.lib", fast = "build/bdc_branch/views/bdc_branch_fast.lib" }

# rst_n asserts asynchronously and is released through the two stages of
# reset_sync, in func; test_mode takes the raw reset in shift.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1", "u_reset_sync.stage2"]
modes = ["func"]
reason = "asynchronous assert, release through the two stages of reset_sync"

# In func the scan inputs are false paths, so they count as asynchronous.
# They reach only the branches' scan-data pins, which no flop selects while
# scan_en is held at 0: the equivalence of each level's final netlist with
# its RTL, in which scan_in drives nothing, is proved with scan_en at 0.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_branch*.scan_in"]
modes = ["func"]
reason = "scan data, selected only in shift; in func no register depends on it (equivalence with scan_en at 0)"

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

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The top's own workload power reached with the clock gates of release 2.0
# (13.4 mW, 52% below release 1.2's 27.88 mW), kept as a bound for later
# work with 0.4 mW for layout-to-layout spread. The sign-off counts each branch with its own run's power as a macro,
# so the top's own share is the total less the macros'.
[[goal]]
figure = "top_own_power_mw"
value = "power_mw - macro_power_mw"
max = 13.8
