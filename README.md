# Kielce-BDC

Kielce-BDC is a four-antenna ATSC 3.0 bootstrap diversity combiner for an
automotive broadcast receiver, in IHP SG13G2 at 125 MHz. Each tuner feeds a
branch partition (`bdc_branch`, placed four times) that finds the bootstrap,
transforms each symbol and forms its cyclic-shift profile. The top
(`kielce_bdc`) weights and sums the four profiles, finds the peak, decodes
the signaling bits and returns each branch's window offset. The design has 28
SRAM macros and runs at two points a cycle through its transform, product and
combiner lanes (`bdc_pkg::POINTS = 2`).

![The block from its GDS: four branches, each with its SRAM column (blue), logic channels and cleared side channels, and the top's strip along the north edge](doc/images/kielce_bdc_layout.png)

**Release 1.2.** The release commit is ff892be; the later commits change documents, run records and pictures only. Release 1.2 keeps release 1.1's branches and replaces its top by the ECO top, a functional ECO of the routed top that fixes review case T3 (the automatic window offset now counts from the offset that the branch applied at the sync). The sign-off command gives **SIGNOFF PASS** for the branch, for release 1.1's top, which `make kielce_bdc` still builds with the same final DEF, and for the ECO top. Every project check passes but two, which stay open in `signoff/pending` with their figures and causes (below): the branch's utilization after scan, 62.2% against 62%, and `rst_n`, which reaches branch 3 of the ECO top 0.06 ns past the budget that the branches were built with. By the project's own rule the design is therefore not yet signed off in full. The release notes are in [doc/release-1.2.rst](doc/release-1.2.rst) (earlier: [doc/release-1.1.rst](doc/release-1.1.rst), [doc/release-1.0.rst](doc/release-1.0.rst)), the integration notes for the chip team in [doc/integration.rst](doc/integration.rst), the ECO's run record in [runs/2026-12-23-eco-t3.rst](runs/2026-12-23-eco-t3.rst).

## Targets and measured results

Every figure below is from one `make signoff THREADS=8` on a clean checkout
of commit ff892be (run 13 of [runs/README.rst](runs/README.rst), 79
minutes): both levels built from RTL to GDS, the ECO top on the released
top, the sign-off command on the branch, the released top and the ECO top
(excerpts in [runs/signoff/](runs/signoff/), figures in
[runs/signoff.csv](runs/signoff.csv)), and the project's own checks on the
branch and on the ECO top. The release 1.1 column for the top is from the
same run where the sign-off command gives it, and from run 11 for the
project's checks; the branch and the released top built byte-identical final
DEFs in both runs.

| Target | Limit | Release 1.2 (ECO top) | Release 1.1 | From |
|---|---|---|---|---|
| Setup, slow corner with OCV, both modes | met | branch +0.391 ns, top +0.248 ns; flat +0.071 ns (func), +5.459 ns (shift) ([flat report](runs/reports/flat_timing.txt)) | branch +0.391, top +0.498; flat +0.275, +5.594 | sign-off slack; `make measure` |
| Hold, slow and fast corners, both modes | met | branch +0.008 ns (a scan input in the transform, fast corner), top +0.163 ns; flat +0.080 ns (func and shift, fast) | +0.008, +0.163; flat +0.064 | sign-off slack; `make measure` |
| Skew over every flop and SRAM clock pin, both levels | 0.7 ns | 0.654 ns, 2.811 to 3.465 ns ([arrival report](runs/reports/clock_arrival.rpt)) | 0.566 ns | `make clock_arrival` |
| Insertion delay | 5.1 ns | 3.465 ns | 3.360 ns | `make clock_arrival` |
| Hold buffers | under 2% of cell area | 1.842% (39,730 of 2,157,011 um²) | 1.850% | `make hold_buffers` |
| Static IR drop | 1.5% in each level (3% in all) | branch 0.108%, top 0.176% (the branches' power in the top's run is from their Liberty views, an estimate) | 0.108%, 0.170% | sign-off ir |
| Router DRC, antennas, unrouted nets | 0 | 0 at both levels | 0 | `make check_route-LEVEL`, `make check_route-kielce_bdc_eco` |
| DRC and LVS | clean | clean; the kit's SRAMs are not checked inside, the branches at the top count by their own passing run, density was not checked | clean | sign-off drc, lvs |
| Equivalence, RTL to final netlist | proved | proved at both levels; the ECO top against the patched RTL | proved | sign-off equiv; `make equiv-LEVEL` in CI |
| ECO against the released top | every start cell in place, no resize | 1,151 cells added, 507 removed, 0 moved, 0 resized, 3,953 nets rerouted; clock tree, pins, outline and TopMetal2 unchanged but for the listed cells | | sign-off frozen, goals |
| Scan shift through every chain | passes | 4 branch chains (3,038 flops), 20 top chains (14,891 flops), longest 759 | 14,771 flops | `make scan_sim` |
| No control output unknown after reset | passes | passes, from X and four random starts (patched RTL) | passes | `make xcheck` |
| Capture to last profile point (bench workload) | 50,000 cycles at two points | 30,236 | 30,236 | sign-off bench (goal) |
| Die area | 6,942,800 um² (top), 1,551,400 um² (branch) | 6,942,763 um² (3,741.6 x 1,855.56 um); 1,551,350 um² (910 x 1,704.78 um) | same | sign-off goals |
| Branch utilization after scan | 62% | 62.2%, open | 62.2%, open | `make utilization-bdc_branch` |
| Top utilization after scan | 68% | 56.2% at scan insertion, the start of the ECO | 56.2% | `make utilization-kielce_bdc` |
| Signals past each SRAM section | the router's tracks there: 468, 481, 481, 474 | 24, 338, 431, 278 | same | `make sram_crossings` |
| Branch port budgets from the top's arrivals | built and confirmed | 22 of 23 groups within the built budgets; `rst_n` 6.210 ns against 6.15 ns, open; 1.790 ns left inside the branch ([budget report](runs/reports/port_budgets.txt)) | all 23, 1.884 ns | `make budgets` |
| Cells | about 112,000 | synthesized 4 x 23,368 + 16,454 = 109,926; placed 4 x 29,780 + 23,221 = 142,341 | 109,634; 141,680 | sign-off size |
| Bench | every run passes | 15 of 15 items at the top (12 runs, with the ECO's cases), 9 of 9 at the branch (6 runs) | 15, 8 | sign-off bench |
| Coverage, lines and branches | 90% | top 98.0% and 97.9%, branch 97.7% and 98.2% | 98.1%, 97.9% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | top 28 and 17, branch 28 and 18 | top 28, 17; branch 27, 18 | sign-off mutants |
| Power, workload run | reported | branch 23.8 mW each, top 122.9 mW of its own | 121.8 mW | sign-off power |

## What is open

Open items, by class:

- Plan checks of the project's own, in `signoff/pending`:
  - Branch utilization after scan is 62.2% against 62%, after the RTL
    changes that followed the freeze; three attempts are in
    [runs/2026-12-23-branch-utilization.rst](runs/2026-12-23-branch-utilization.rst).
  - On the ECO top, `rst_n` reaches branch 3 at 6.21 ns against the 6.15 ns
    that the branches were built with (release 1.1: 6.116 ns). The ECO's
    rerouted nets run beside its 40-buffer tree in the north strip; flat
    timing through the branches passes
    ([runs/2026-12-23-eco-t3.rst](runs/2026-12-23-eco-t3.rst)).
- Review case T6 (four constant bits in the combiner), and the review cases
  of the fix that no test covers (R-T3-2, 7 to 10 in
  [doc/design_review.rst](doc/design_review.rst)).
- Weaknesses of the bench: mutants 7, 25, 98, 107 and 110 at the top and 9,
  27, 97 and 99 at the branch survive, each with its reason in
  [tb/README.rst](tb/README.rst) (27 cannot be reached by any input of the
  branch); the scan bench's reset-pulse monitor; the window offset cases
  rest on a latency of 26 cycles from a start to `det_valid`, which the
  bench predicts rather than sees.
- Thin margins: the branch's hold at the fast corner is +0.008 ns on one
  scan input; the ECO top's flat skew window is 0.654 ns of 0.7 and its
  setup +0.248 ns.

Review cases T3 (the automatic offset) and T5 (two link cases) are closed by
release 1.2.

## Building and testing

The project needs the IHP SG13G2 kit (`PDK_ROOT`, default `/opt/pdk`), the
OpenROAD flow scripts' IHP platform (`FLOW_HOME`, default `/opt/orfs/flow`),
Verilator, Yosys with `read_slang`, OpenROAD, KLayout's Python module,
Python 3 with NumPy, the team's synthesis, layout, simulation and
equivalence tools (see [tools/README.rst](tools/README.rst)), and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI checks, from a clean clone, the ECO top through its route, equivalence and bench included (45 minutes on this machine while a sign-off ran beside it) |
| `make bdc_branch abstract-bdc_branch kielce_bdc` | both levels from RTL to GDS, the branch's views in between |
| `make signoff` | every level to GDS, the ECO top, the hand-off views and their check, the sign-off command on the branch, the released top and the ECO top, and the project's own checks |
| `make kielce_bdc_eco` | the ECO top of release 1.2 from release 1.1's final top ([flow/README.rst](flow/README.rst)) |
| `make eco_checks`, `make eco_t3_release`, `make eco_frozen_check` | the project's checks on the ECO top; the ECO's bench on release 1.1's RTL, which must fail; the frozen table against the ECO's change log |
| `make handoff`, `make handoff_check` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of the branch and the ECO top; fresh sessions that load and time them as the chip would |
| `make check_route-LEVEL` | the route gate on a final database (constraints, macros, supplies, routing, slack) |
| `make measure` | flat timing, clock arrivals, hold-buffer area, utilization, SRAM crossings, port budgets ([doc/measurements.rst](doc/measurements.rst)) |
| `make scan_sim`, `make xcheck` | scan shift simulation of the routed netlists; four-state reset check |
| `make bench_more` | the bench runs that the sign-off does not take, with the profile-path probe |
| `make congestion-kielce_bdc` | the top's global route with its overflow kept, the wires across the strip by bus and a picture |
| `make check_floorplan-LEVEL` | floorplan and scan targets on the placed design |
| `make equiv-LEVEL` | equivalence of the final netlist with the RTL |
| `tb/run.sh RUN` | one run of the system bench |
| `make -C model cases`, `make -C model spread` | the bench's cases from the reference model; the detector's study |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the system bench, its profile probe, the four-state output check and unit benches |
| `model/`, `tests/cases/` | the bit-accurate reference model and the cases it generates |
| `constraints/` | SDC by level and mode, the branch's derived budgets |
| `flow/` | layout scripts by level and stage ([flow/README.rst](flow/README.rst)) |
| `tools/` | everything that names the team's tools: their commands, the synthesis script and the layout hooks |
| `scripts/` | the project's own checks and the pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `eco/` | the ECO's patches of the RTL and the bench |
| `doc/` | the specification (`plan.rst`), `interface.rst`, `design_review.rst`, `integration.rst`, `measurements.rst`, the release notes |
| `runs/` | the table of runs and a record of each run that decided something |
