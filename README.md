# Kielce-BDC

Kielce-BDC is a four-antenna ATSC 3.0 bootstrap diversity combiner for an
automotive broadcast receiver, in IHP SG13G2 at 125 MHz. Each tuner feeds a
branch partition (`bdc_branch`, placed four times) that finds the bootstrap,
transforms each symbol and forms its cyclic-shift profile. The top
(`kielce_bdc`) weights and sums the four profiles, finds the peak, decodes
the signaling bits and returns each branch's window offset. The design has 28
SRAM macros and runs at two points a cycle through its transform, product and
combiner lanes (`bdc_pkg::POINTS = 2`).

![The routed top: four branches in a row, the top's logic strip along the north edge](doc/images/kielce_bdc_routed.png)

**Status: not signed off.** Both levels reach GDS. The branch gives SIGNOFF
PASS and the top SIGNOFF OPEN: every check passes but two locked goals, the
die area (3% over the die plan's 7 mm²) and the profile time of the locked
goal at four points a cycle. These and the project's own misses stand in
`signoff/pending`; excerpts of both runs are in [runs/signoff/](runs/signoff/). RTL is frozen at
42f5458 (see the plan's section on the RTL freeze and outline).

## Targets and measured results

Figures are from run 4 of [runs/README.rst](runs/README.rst): the RTL freeze,
built by commit 068851c with `make THREADS=8 bdc_branch abstract-bdc_branch
kielce_bdc`, the sign-off command (`make signoff` does the same), and
`make measure` on the final databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner with OCV, both modes | met | branch +0.077 ns, top +0.539 ns; flat +0.037 ns (func), +7.478 ns (shift) ([flat report](runs/reports/flat_timing.txt)) | sign-off slack; `make measure` |
| Hold, slow and fast corners, both modes | met | branch +0.118 ns, top +0.119 ns; flat +0.021 ns (func, fast), +0.019 ns (shift, fast) | sign-off slack; `make measure` |
| Skew over every flop and SRAM clock pin, both levels | 0.7 ns | 0.423 ns ([arrival report](runs/reports/clock_arrival.rpt)) | `make clock_arrival` |
| Insertion delay | 5.1 ns | 3.622 ns | `make clock_arrival` |
| Hold buffers | under 2% of cell area | 1.288% | `make hold_buffers` |
| Static IR drop | 1.5% in each level (3% in all) | branch 0.11%, top 0.11% (the branches' power in the top's run is from their Liberty views, an estimate) | sign-off ir |
| Router DRC, antennas, unrouted nets | 0 | 0 at both levels | `make check_route-LEVEL` |
| DRC and LVS | clean | clean at both levels; the kit's SRAMs are not checked inside, the branches at the top count by their own passing run, density was not checked | sign-off drc, lvs |
| Equivalence, RTL to final netlist | proved | proved at both levels | `make equiv-LEVEL`, sign-off equiv |
| Scan shift through every chain | passes | 4 branch chains, 20 top chains (15,538 flops) pass | `make scan_sim` |
| No control output unknown after reset | passes | passes, from X and four random starts | `make xcheck` |
| Capture to last profile point (bench workload) | 26,000 cycles in the locked goal; 50,000 at two points in the requirements | 29,175 | sign-off bench |
| Die area | 7,000,000 um² | 7,211,485 um² (3,741.6 x 1,927.38 um) | top floorplan |
| Branch utilization, plan's definition | 62% | 61.8% at scan insertion, 67.4% after placement repair | branch floorplan; `make utilization-bdc_branch` |
| Top utilization | 68% | 47.8% (the derived 68% strip did not route) | `make utilization-kielce_bdc` |
| Signals past each SRAM section | 290 | 25, 353, 457, 292 | `make sram_crossings` |
| Cells | about 112,000 placed | synthesized 4 x 23,184 + 17,413 = 110,149 | synthesis reports |
| Bench | every run passes | 12 of 12 at the top, 4 of 4 through the branch | sign-off bench |
| Coverage, lines and branches | 90% | top 98.2% and 97.9%, branch 97.7% and 98.2% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | top 27 and 17, branch 27 and 18 (ring in the draw) | sign-off mutants |

## Building and testing

The project needs the IHP SG13G2 kit (`PDK_ROOT`, default `/opt/pdk`), the
OpenROAD flow scripts' IHP platform (`FLOW_HOME`, default `/opt/orfs/flow`),
Verilator, Yosys with `read_slang`, OpenROAD, Python 3 with NumPy, the team's
synthesis, layout, simulation and equivalence tools (see
[tools/README.rst](tools/README.rst)), and the sign-off command `signoff`,
which is the project's sign-off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI checks, from a clean clone (21 minutes on this machine) |
| `make bdc_branch abstract-bdc_branch kielce_bdc` | both levels from RTL to GDS, the branch's views in between |
| `make signoff` | every level to GDS, the sign-off command at both levels, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of both levels |
| `make check_route-LEVEL` | the route gate on a final database (constraints, macros, supplies, routing, slack) |
| `make measure` | flat timing, clock arrivals, hold-buffer area, utilization, SRAM crossings, port budgets ([doc/measurements.rst](doc/measurements.rst)) |
| `make scan_sim`, `make xcheck` | scan shift simulation of the routed netlists; four-state reset check |
| `make check_floorplan-LEVEL` | floorplan and scan targets on the placed design |
| `make equiv-LEVEL` | equivalence of the final netlist with the RTL |
| `tb/run.sh RUN` | one run of the system bench |
| `make -C model cases` | regenerates the bench's cases from the reference model |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the system bench, the four-state output check and unit benches |
| `model/`, `tests/cases/` | the bit-accurate reference model and the cases it generates |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level and stage ([flow/README.rst](flow/README.rst)) |
| `tools/` | the tools' commands and the synthesis script |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | the specification (`plan.rst`), `interface.rst`, `design_review.rst` |
| `runs/` | the table of runs and a record of each run that decided something |
