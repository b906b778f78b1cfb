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

**Release 2.5.** Release 2.5 revises the top's layout. Starts are kept apart in the top's lockstep: each start groups only its own members' profiles, and a `prof_go` does not reach a branch that another start holds, so a false start, before, during or after the real syncs and however many come, costs only its own branches' profiles (review case B8). The branch's RTL is unchanged, and its layout is release 2.3's. The release notes are in [doc/release-2.5.rst](doc/release-2.5.rst), the run record in [runs/2026-12-27-release-2.5.rst](runs/2026-12-27-release-2.5.rst), the integration notes in [doc/integration.rst](doc/integration.rst); release 2.4's are in [doc/release-2.4.rst](doc/release-2.4.rst).

The release's sign-off is run 25: `make signoff THREADS=8 SIGNOFF_JOBS=10` on a clean checkout of 10741ba with an empty build folder and HOME, which ended with exit 0 after 1 h 21 min. It built both levels to GDS (final DEFs: branch `9ff482de5e83…`, release 2.3's, and top `20a5968f23e5…`) with the hand-off views, whose check passed, signed off the branch and then the top, and ran the project's checks, which pass but for the pending SRAM crossing count. The branch gives **SIGNOFF PASS** with 29 checks passed: setup +0.071 ns, hold +0.115 ns, workload power 18.21 mW against the goal of 18.6 mW, its twelve bench runs (71 s), coverage, mutants (27 of 30 and 17 of 20), equivalence, DRC, LVS and IR drop. The top gives **SIGNOFF PASS** with 30 checks passed: setup +0.497 ns, hold +0.130 ns, its own workload power 13.70 mW against the goal of 13.8 mW (86.54 mW with its branches), its twelve bench runs (115 s), coverage, mutants (28 of 30 and 15 of 20), the gate-level runs, equivalence, DRC, LVS with the signed-off branch as a black box, levels, IR drop and electrical. The plan's SRAM crossing count stays in `signoff/pending`, and flat setup stays short of release 1.1's figure (below).

## Targets and measured results

| Target | Limit | Release 2.5 (run 25) | Release 2.4 (run 24) | From |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | branch **PASS** (29 passed); top **PASS** (30 passed) | branch **PASS** (29 passed); top **PASS** (30 passed) | sign-off |
| Setup, slow corner with OCV, both modes | met | branch +0.071 ns, top +0.497 ns; flat +0.218 ns, shift +6.340 ns | branch +0.071 ns, top +0.454 ns; flat +0.218 ns, shift +5.948 ns | sign-off slack; `make measure` |
| Flat setup against release 1.1 | at least +0.275 ns | +0.218 ns, short (open) | +0.218 ns, short (open) | `make measure` |
| Hold, slow and fast corners, both modes | met | branch +0.115 ns, top +0.130 ns; flat +0.105 ns (fast, all paths and between registers) | branch +0.115 ns, top +0.107 ns; flat +0.069 ns (fast; +0.105 ns between registers) | sign-off slack; `make measure` |
| Skew over every flop and SRAM clock pin, both levels | 0.7 ns; 0.566 ns against release 1.1 | 0.555 ns, 2.788 to 3.342 ns (meets release 1.1's 0.566 ns) | 0.560 ns, 2.804 to 3.365 ns (meets release 1.1's 0.566 ns) | `make clock_arrival` |
| Insertion delay | 5.1 ns; 3.360 ns against release 1.1 | 3.342 ns (meets release 1.1's 3.360 ns) | 3.365 ns (5 ps over release 1.1's 3.360 ns, open) | `make clock_arrival` |
| Hold buffers | under 2% of cell area | 1.998% (41,686 of 2,085,865 um²) | 1.564% (32,364 of 2,069,810 um²) | `make hold_buffers` |
| Static IR drop | 1.5% in each level | branch and top pass (sign-off ir, static) | branch and top pass (sign-off ir, static) | sign-off ir |
| Workload power | branch at most 18.6 mW, top's own at most 13.8 mW (goals) | branch 18.21 mW, top's own 13.70 mW (86.54 mW with its branches): both goals met | branch 18.21 mW, top's own 13.71 mW (86.55 mW with its branches): both goals met | sign-off power; goals |
| DRC and LVS | clean | both levels clean; the kit's SRAMs are not checked inside, density was not checked | both levels clean; the kit's SRAMs are not checked inside, density was not checked | sign-off drc, lvs |
| Equivalence | proved | both levels proved (equiv); sign-off rtl leaves 170 of 11,355 compare points of the branch (the detector's energy) and 140 of 8,287 of the top to random cycles | both levels proved (equiv); sign-off rtl leaves 170 of 11,355 compare points of the branch (the detector's energy) and 142 of 8,311 of the top to random cycles | sign-off rtl, equiv |
| Scan shift through every chain | passes | passes (20 chains, 14,926 flops; branch 4 chains, 3,074 flops) | passes (20 chains, 14,934 flops; branch 4 chains, 3,074 flops) | `make scan_sim` |
| No control output unknown after reset | passes | passes, from X and four random starts | passes, from X and four random starts | `make xcheck` |
| Capture to last profile point (bench workload) | 50,000 cycles at two points | 30,499 | 30,499 | sign-off bench (goal) |
| Die area | 6,942,800 um² (top), 1,551,400 um² (branch) | 6,942,763 um²; 1,551,350 um² | 6,942,763 um²; 1,551,350 um² | sign-off goals |
| Channels between branches | at most 25 um | 24.56 um (three) | 24.56 um (three) | `make check_floorplan-kielce_bdc` |
| Branch utilization after scan | 62% | 61.5% | 61.5% | `make utilization-bdc_branch` |
| Signals past each SRAM section | the router's tracks there: 468, 481, 481, 474 | 37, 437, 553 (open), 282 | 37, 437, 553 (open), 282 | `make sram_crossings` |
| Branch port budgets from the top's arrivals | built and confirmed | all 23 groups covered, 3.120 ns left inside the branch (`sts_valid`) | all 23 groups covered, 2.609 ns left inside the branch (`sts_valid`) | `make budgets` |
| Cells | about 112,000 | synthesized branch 22,558 (4 of them), top 13,879 | synthesized branch 22,558 (4 of them), top 13,444 | sign-off size |
| Bench, coverage, mutants | every run passes; 90%; 26 of 30, 14 of 20 | branch: 12 runs pass (71 s), coverage and mutants pass (27 of 30, 17 of 20); top: 12 runs pass (115 s), coverage passes, mutants 28 of 30 and 15 of 20 | branch: 12 runs pass (100 s), coverage and mutants pass (27 of 30, 17 of 20); top: 12 runs pass (139 s), coverage passes, mutants 27 of 30 and 14 of 20 | sign-off |

## What is open

- Against release 1.1's figures: flat setup +0.218 ns (+0.275 ns); the skew window, 0.555 ns, and the insertion delay, 3.342 ns, now meet its 0.566 ns and 3.360 ns. Hold buffers take 1.998% of the cell area, just under the 2% limit, since the top's hold cells grew to 1,313. The plan's SRAM crossing count, 553 against 481 tracks, stays in `signoff/pending`.
- Review cases (doc/design_review.rst): B9, a late n0 lets the next symbol's C into the repeat sum; B10, `GO_TIMEOUT`'s reset value is shorter than the capture spread that the plan allows. `GO_TIMEOUT` is also the window in which the branches' sync starts join, and a branch whose sync comes more than `GO_TIMEOUT` cycles after the start's opening opens a start of its own, whose groups give the same symbols' results again, so the processor must set it for that spread (the `offset` case takes 8,000 cycles for its tuners' skew).
- A false start less than `GO_TIMEOUT` cycles ahead of the real syncs still opens the start that they join, so its profiles join the groups of their symbol index with its branch's weight (review case B8, interface, Profile lockstep). A false start's own groups may give results, which say nothing of the bootstrap on air. The bench cannot see which branches a group holds, so the members of a group whose results do not change with them are checked only through the model.
- The repeat rule separates signaling symbols from syncs only at `DET_THRESHOLD` 8 and above: at 8 two late starts in 2,800 took a signaling symbol in the model's study (one at a repeat share of exactly 8.00), at 3 (the `weak` and `restart` cases) 465 of 840. At `DET_THRESHOLD` 1 and 2 a run that starts late in a sync symbol's C can take a start anywhere after it (plan, Detector).
- `M > 0` in the detector's rule now matters only at `DET_THRESHOLD` 0 with fewer than 64 zero samples in the window, and no run covers that alone; the spoilt copy `zero` undoes it together with `Z < 64`. The zero-sample repeat terms are caught alone only by the detector's unit bench (`repeat_zero`), not by a system run.
- The branch's draw leaves survivors 8, 10 and 28 (all) and 94, 99 and 102 (control), as in release 2.2: 8, 94, 99 and 102 have proofs that pass (`make survivor_proofs_open`), 28 cannot be set, since both parts of S would pass 2^28, and 10 changes no output by reading of the RTL, with no proof run.
- The top's draw of release 2.5 leaves 8 and 10 (all) and 90, 91, 94, 95 and 100 (control). Survivors 8 and 91 carry the mutations of release 2.1's top mutants 7 and 91, whose proofs pass (top mutant 7's in 881 s on a busy machine, within its budget of 1,800 s); the others have no proofs. Top mutant 28's proof gives no answer within its budget with the lockstep of releases 2.2 to 2.5 and is a listed miss in `tb/survivors/survivors.toml`; the other proofs pass.
- Both levels' bench runs stay over the bench's 40 s guideline (71 s and 115 s in run 25).
- Not checked: the strict antenna deck on the GDS, the SRAMs' insides at DRC, density, scan capture, the clock gates' enables with under 1 ns of slack (review case G3). `make bench_mend_spoilt` ran whole in CI's simulation pool (`make ci-sim`) on 37238de, before the runs became processes of their own, and its lockstep sets again set by set on the merged bench.

Open items of releases 2.0 to 2.4 are in [doc/release-2.0.rst](doc/release-2.0.rst), [doc/release-2.1.rst](doc/release-2.1.rst), [doc/release-2.2.rst](doc/release-2.2.rst), [doc/release-2.3.rst](doc/release-2.3.rst) and [doc/release-2.4.rst](doc/release-2.4.rst).

## Building and testing

The project needs the IHP SG13G2 kit (`PDK_ROOT`, default `/opt/pdk`), the
OpenROAD flow scripts' IHP platform (`FLOW_HOME`, default `/opt/orfs/flow`),
Verilator, Yosys with `read_slang`, OpenROAD, KLayout's Python module,
Python 3 with NumPy, SymbiYosys with Yices and ABC, the team's synthesis,
layout, simulation and
equivalence tools (see [tools/README.rst](tools/README.rst)), and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI checks, from a clean clone (24.3 minutes for release 2.1's commit f72a7ee, run ci9 of [runs/2026-12-25-survivor-proofs.rst](runs/2026-12-25-survivor-proofs.rst); release 2.2 adds the spoilt copies of the RTL; ci16, a clean clone of release 2.3's b758af3, passed in 96 minutes alone; ci17, a clean clone of release 2.4's a5fd8bd beside run 24, failed after 147 minutes on one spoilt-copy check, which 5496d4a mends, and the checks that it had not started then passed in its build, see [runs/2026-12-26-release-2.4.rst](runs/2026-12-26-release-2.4.rst)). The bench's simulator build, of which CI makes 19, took 27 minutes and now takes about a minute and a half, and CI runs four groups side by side: each level's sign-off bench, coverage and mutants at eight threads, the simulations that need no layout in three lanes, and the layout with its checks and then the survivor proofs ([Bench build and CI time after release 2.4](runs/2026-12-27-bench-build-and-ci-time.rst)). ci18, a clean clone of release 2.5's 9caf46d with an empty HOME, passed in 43 minutes beside the last part of run 25 ([runs/2026-12-27-release-2.5.rst](runs/2026-12-27-release-2.5.rst)) |
| `make bdc_branch abstract-bdc_branch kielce_bdc` | both levels from RTL to GDS, the branch's views in between |
| `make signoff` | both levels to GDS, the hand-off views and their check, the sign-off command on the branch and then on the top, and the project's own checks, the survivor proofs among them; `make signoff_excerpts` writes `runs/signoff/` from its logs |
| `make bench_mend_spoilt`, `make bench_status_spoilt` | spoilt copies of the RTL, each undoing one mend of releases 2.2 to 2.5 or spoiling the `STATUS` bits, on which the named run must fail with its line |
| `make handoff`, `make handoff_check` | GDS, LEF, Liberty and SPEF for each corner, netlist, SDC and the spare cell list of both levels; fresh sessions that load and time them as the chip would |
| `make check_route-LEVEL` | the route gate on a final database (constraints, macros, supplies, routing, slack) |
| `make measure` | flat timing, clock arrivals, hold-buffer area, utilization, SRAM crossings, port budgets ([doc/measurements.rst](doc/measurements.rst)) |
| `make scan_sim`, `make xcheck` | scan shift simulation of the routed netlists; four-state reset check |
| `make bench_more` | every bench run, those that the sign-off does not take among them, with the probe of the profile path and of the weight unit's strobe order |
| `make bench_gate_check` | the bench's clock gate model against the kit's latch in every run |
| `make survivor_proofs`, `make survivor_proofs_open` | proofs that the sign-off draw's surviving mutants are equal to the RTL after reset, with the equivalence checker and with SymbiYosys, each with inputs that must fail ([tb/README.rst](tb/README.rst), Survivors of the release draw) |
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
| `eco/` | the patches of release 2.1's metal-only ECO, out of the build since release 2.2 (they run at commit bb954ea) |
| `doc/` | the specification (`plan.rst`), `interface.rst`, `design_review.rst`, `integration.rst`, `measurements.rst`, the release notes |
| `runs/` | the table of runs and a record of each run that decided something |
