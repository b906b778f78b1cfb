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

**Release 1.1.** The design is commit 6f2f614, and f702895 adds bench checks; the later commits change documents and run records only. The sign-off command gives **SIGNOFF PASS** at both levels, and every project check passes but one, which stays open in `signoff/pending` with its figure and cause (below): the branch's utilization after scan, 62.2% against 62%, after three attempts. By the project's own rule the design is therefore not yet signed off in full. The release notes are in
[doc/release-1.1.rst](doc/release-1.1.rst) (and, for the first release,
[doc/release-1.0.rst](doc/release-1.0.rst)), the integration notes for the
chip team in [doc/integration.rst](doc/integration.rst).

## Targets and measured results

Every figure below is from one `make signoff THREADS=8` on a clean checkout
of commit f702895, the design of the release with its bench: both levels
built from RTL to GDS, the sign-off command on each (excerpts in
[runs/signoff/](runs/signoff/), figures in
[runs/signoff.csv](runs/signoff.csv)), and the project's own checks. It is
run 11 of [runs/README.rst](runs/README.rst). Run 10 (6f2f614, the bench
before f702895) and run 9 p2 built the same final DEFs.

| Target | Limit | Measured | From |
|---|---|---|---|
| Setup, slow corner with OCV, both modes | met | branch +0.391 ns, top +0.498 ns; flat +0.275 ns (func), +5.594 ns (shift) ([flat report](runs/reports/flat_timing.txt)) | sign-off slack; `make measure` |
| Hold, slow and fast corners, both modes | met | branch +0.008 ns (a scan input in the transform, fast corner), top +0.163 ns; flat +0.064 ns (func and shift, fast) | sign-off slack; `make measure` |
| Skew over every flop and SRAM clock pin, both levels | 0.7 ns | 0.566 ns, 2.795 to 3.360 ns ([arrival report](runs/reports/clock_arrival.rpt)) | `make clock_arrival` |
| Insertion delay | 5.1 ns | 3.360 ns | `make clock_arrival` |
| Hold buffers | under 2% of cell area | 1.850% (39,657 of 2,144,057 um²) | `make hold_buffers` |
| Static IR drop | 1.5% in each level (3% in all) | branch 0.108%, top 0.170% (the branches' power in the top's run is from their Liberty views, an estimate) | sign-off ir |
| Router DRC, antennas, unrouted nets | 0 | 0 at both levels | `make check_route-LEVEL` |
| DRC and LVS | clean | clean at both levels; the kit's SRAMs are not checked inside, the branches at the top count by their own passing run, density was not checked | sign-off drc, lvs |
| Equivalence, RTL to final netlist | proved | proved at both levels | sign-off equiv; `make equiv-LEVEL` in CI |
| Scan shift through every chain | passes | 4 branch chains (3,038 flops), 20 top chains (14,771 flops), longest 759 | `make scan_sim` |
| No control output unknown after reset | passes | passes, from X and four random starts | `make xcheck` |
| Capture to last profile point (bench workload) | 50,000 cycles at two points | 30,236 | sign-off bench (goal) |
| Profile value, branch output register to peak search | 9 cycles | 5 on every beat of the bench's profile runs | `make bench_more` (profile probe) |
| Die area | 6,942,800 um² (top), 1,551,400 um² (branch) | 6,942,763 um² (3,741.6 x 1,855.56 um); 1,551,350 um² (910 x 1,704.78 um) | sign-off goals |
| Branch utilization after scan (placed, after the tree) | 62% | 62.2% (69.2%, 71.2%), open after three attempts | `make utilization-bdc_branch` |
| Top utilization after scan (placed, after the tree) | 68% | 56.2% (61.9%, 64.4%) | `make utilization-kielce_bdc` |
| Signals past each SRAM section | the router's tracks there: 468, 481, 481, 474 | 24, 338, 431, 278 | `make sram_crossings` |
| Branch port budgets from the top's arrivals | built and confirmed | `-max` widened by 1.68 ns, `-min` by 0.23 ns; all 23 groups cover the top laid out around the branch; at least 1.884 ns inside the branch (`rst_n`) ([budget report](runs/reports/port_budgets.txt)) | `make budgets` |
| Cells | about 112,000 | synthesized 4 x 23,368 + 16,162 = 109,634; placed 4 x 29,780 + 22,560 = 141,680 | sign-off size |
| Bench | every run passes | 15 of 15 items at the top (12 runs), 8 of 8 at the branch (5 runs through the top); 4 more runs with the probe | sign-off bench; `make bench_more` |
| Coverage, lines and branches | 90% | top 98.1% and 97.9%, branch 97.7% and 98.2% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | top 28 and 17, branch 27 and 18 | sign-off mutants |
| Power, workload run | reported | branch 23.8 mW each, top 121.8 mW of its own | sign-off power |

## What is open

Open items, by class:

- Plan check of the project's own, in `signoff/pending`: branch utilization
  after scan is 62.2% against 62%, after the RTL changes that followed the
  freeze. Three attempts to go under it (synthesis's own search; one data
  register for both ring banks and none for unused data bits; that with the
  best of eight synthesis draws) are in
  [runs/2026-12-23-branch-utilization.rst](runs/2026-12-23-branch-utilization.rst).
  The last reached 61.4% but missed setup by 0.189 ns and crowded the
  transform's channel, so none is in the design.
- Review cases T3, T5 and T6 of the top's change ([doc/design_review.rst](doc/design_review.rst)):
  an automatic offset computed from a `WIN_OFFSET` written in the middle of a
  bootstrap, two link cases without a stated outcome, and four constant bits
  in the combiner.
- Weaknesses of the bench: mutants 7, 25, 98, 107 and 110 at the top and 9,
  11, 27, 97 and 99 at the branch survive the sign-off's bench, each with its
  reason in [tb/README.rst](tb/README.rst) (25 is caught by the profile
  probe, which the sign-off's bench cannot run); the scan bench's
  reset-pulse monitor does not see a pulse behind the routed reset tree.
- Thin margins of this release: the branch's hold at the fast corner is
  +0.008 ns on one scan input, and the top's `rst_n` arrives 0.03 ns inside
  the branch's budget.

The built port budgets, open in release 1.0, are closed by fixing the top's
registers at the branch pins and by the wider `-max` margin
([runs/2026-12-23-port-registers.rst](runs/2026-12-23-port-registers.rst)).

## Building and testing

The project needs the IHP SG13G2 kit (`PDK_ROOT`, default `/opt/pdk`), the
OpenROAD flow scripts' IHP platform (`FLOW_HOME`, default `/opt/orfs/flow`),
Verilator, Yosys with `read_slang`, OpenROAD, KLayout's Python module,
Python 3 with NumPy, the team's synthesis, layout, simulation and
equivalence tools (see [tools/README.rst](tools/README.rst)), and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI checks, from a clean clone (29 minutes on this machine) |
| `make bdc_branch abstract-bdc_branch kielce_bdc` | both levels from RTL to GDS, the branch's views in between |
| `make signoff` | every level to GDS, the hand-off views and their check, the sign-off command at both levels, and the project's own checks |
| `make handoff`, `make handoff_check` | GDS, LEF, Liberty and SPEF for each corner, netlist and SDC of both levels; fresh sessions that load and time them as the chip would |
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
| `doc/` | the specification (`plan.rst`), `interface.rst`, `design_review.rst`, `integration.rst`, `measurements.rst`, the release notes |
| `runs/` | the table of runs and a record of each run that decided something |
