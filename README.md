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

**Release 2.2.** Release 2.2 is a full-layer revision of both levels. The block now finds and decodes the bootstrap as ATSC A/321, System Discovery and Signaling, section 5, sends it (release 2.1 detected none: the plan had described part B, the PN signs and the shift otherwise), and it mends the detector and the profile lockstep where a muted tuner, strobe bursts inside the interface, a disabled or late branch or a long `GO_TIMEOUT` led them astray. Release 2.1's `STATUS` change is in the RTL, and the channels between the branches are 24.56 um wide. The release notes are in [doc/release-2.2.rst](doc/release-2.2.rst), the run record in [runs/2026-12-25-release-2.2.rst](runs/2026-12-25-release-2.2.rst), the integration notes in [doc/integration.rst](doc/integration.rst).

`make signoff THREADS=8` ran on a clean checkout of 527673c with an empty build folder and HOME (run 19). It built both levels to GDS, with final DEFs equal to those of the project's own build w4, and the hand-off views, and the sign-off command then gave **SIGNOFF FAIL** for the branch: 27 checks pass, but 23 of 30 mutants are caught against 26, and the workload power is 19.07 mW against the goal of 18.6 mW. make stopped there, and the top's sign-off was run by hand on the same build: SIGNOFF FAIL kielce_bdc, with 24 checks passed and electrical, bench, coverage, gatesim, mutants, levels failed. Every miss of both levels stands in `signoff/pending`, so the design is not signed off. The top's timing passes (setup +0.503 ns, hold +0.095 ns), as do its DRC, LVS, equivalence, IR drop and goals (its own power 13.23 mW against 13.8 mW).

## Targets and measured results

| Target | Limit | Release 2.2 (run 19; flat figures from w4, whose final DEFs are run 19's) | Release 2.0 (run 16) | From |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | branch **FAIL** (27 passed; mutants, goals); top **FAIL** (24 passed; electrical, bench, coverage, gatesim, mutants, levels) | branch and top PASS (29, 30) | sign-off |
| Setup, slow corner with OCV, both modes | met | branch +0.064 ns, top +0.503 ns; flat +0.205 ns, shift +7.066 ns | branch +0.292, top +0.442; flat +0.194 | sign-off slack; `make measure` |
| Flat setup against release 1.1 | at least +0.275 ns | +0.205 ns, short (open) | +0.194 | `make measure` |
| Hold, slow and fast corners, both modes | met | branch +0.097 ns, top +0.095 ns; flat +0.056 ns (fast) | +0.127, +0.112; flat +0.115 | sign-off slack; `make measure` |
| Skew over every flop and SRAM clock pin, both levels | 0.7 ns; 0.566 ns against release 1.1 | 0.647 ns, 2.724 to 3.371 ns (over release 1.1's 0.566, open) | 0.495 ns | `make clock_arrival` |
| Insertion delay | 5.1 ns; 3.360 ns against release 1.1 | 3.371 ns (over release 1.1's 3.360, open) | 3.126 ns | `make clock_arrival` |
| Hold buffers | under 2% of cell area | 1.200% (25,088 of 2,091,027 um²) | 1.558% | `make hold_buffers` |
| Static IR drop | 1.5% in each level | branch passes (sign-off ir); top passes | branch 0.103%, top 0.113% | sign-off ir |
| Workload power | branch at most 18.6 mW, top's own at most 13.8 mW (goals) | branch 19.07 mW (open); top's own 13.23 mW (89.51 mW with its branches) | 18.30; 13.31 (86.53 with its branches) | sign-off power; goals |
| DRC and LVS | clean | branch clean; top clean; the kit's SRAMs are not checked inside, density was not checked | clean | sign-off drc, lvs |
| Equivalence | proved | sign-off equiv proves the branch's final netlist; sign-off rtl leaves 168 of 11,322 compare points of the branch (the detector's energy) to random cycles; top proved (equiv), rtl passes | as now | sign-off rtl, equiv |
| Scan shift through every chain | passes | passes (`make scan_sim` on w4) | passes | `make scan_sim` |
| No control output unknown after reset | passes | passes, from X and four random starts (w4) | passes | `make xcheck` |
| Capture to last profile point (bench workload) | 50,000 cycles at two points | 30,499 | 30,236 | sign-off bench (goal) |
| Die area | 6,942,800 um² (top), 1,551,400 um² (branch) | 6,942,763 um²; 1,551,350 um² | same | sign-off goals |
| Channels between branches | at most 25 um | 24.56 um (three) | 25.04 um | `make check_floorplan-kielce_bdc` |
| Branch utilization after scan | 62% | 61.3% (380,487 of 620,333 um²) | 60.1% | `make utilization-bdc_branch` |
| Signals past each SRAM section | the router's tracks there: 468, 481, 481, 474 | 41, 395, 530 (open), 249 | 29, 316, 534, 248 | `make sram_crossings` |
| Branch port budgets from the top's arrivals | built and confirmed | all 23 groups covered, 2.672 ns left inside the branch (`rst_n`) | all 23, 3.338 ns | `make budgets` |
| Cells | about 112,000 | synthesized branch 22,484 (4 of them), top 13139 | 4 x 21,919 + 13,052 | sign-off size |
| Bench, coverage, mutants | every run passes; 90%; 26 of 30, 14 of 20 | branch: 7 runs pass (71 s), coverage passes, mutants 23 of 30 (open); top: 11 of 12 runs pass (115 s), offset fails in the sign-off's build and passes through `tb/run.sh`, so coverage and mutants are not measured (open); `make bench_more`: 25 runs pass | top 12 runs, 98.1/97.9%, 26 and 16; branch 28 and 17 | sign-off |

## What is open

- Sign-off: the branch's mutants (23 of 30; survivors 8 and 28 are equal to the RTL, 6, 10, 19, 22 and 31 have no test) and its workload power (19.07 mW against 18.6 mW), both in `signoff/pending`. The top: electrical, bench, coverage, gatesim, mutants, levels (the offset run fails in the sign-off's build of the bench, and coverage and mutants need every run to pass; four slice clock gates drive 10 flops through one buffer, over the fanout limit of 8, and test_mode reaches branch 3 with 1.626 ns of slew), in `signoff/pending`.
- Against release 1.1's figures: flat setup +0.205 ns (+0.275 ns), skew 0.647 ns (0.566 ns), insertion 3.371 ns (3.360 ns). The plan's SRAM crossing count, 530 against 481 tracks, stays in `signoff/pending`.
- Review cases (doc/design_review.rst): B8, a branch's false start opens a new bootstrap and takes over the groups (serious, rare, no fix yet); B9, a late n0 lets the next symbol's C into the repeat sum; B10, `GO_TIMEOUT`'s reset value is shorter than the capture spread that the plan allows.
- The repeat rule separates signaling symbols from syncs only at `DET_THRESHOLD` 8 and above: at 8 two late starts in 2,240 took a signaling symbol in the model's study, at 3 (the `weak` and `restart` cases) 465 of 840.
- The survivor proofs of release 2.1's draw still run: top mutant 28's proof gave no answer with release 2.2's lockstep and is a listed miss in `tb/survivors/survivors.toml`; the other proofs pass. Release 2.2's own survivors have no proofs yet.
- The top's twelve bench runs stay over the bench's 40 s guideline (the branch's seven took 71 s in run 19, with the machine busy).
- Run 19's `make signoff` stopped at the branch's sign-off; its route gates, scan shift, four-state check, measurements and proofs were run on build w4, whose final DEFs are run 19's, and on the later commits.
- Not checked: the strict antenna deck on the GDS, the SRAMs' insides at DRC, density, scan capture, the clock gates' enables with under 1 ns of slack (review case G3).

Open items of release 2.0 and 2.1 are in [doc/release-2.0.rst](doc/release-2.0.rst) and [doc/release-2.1.rst](doc/release-2.1.rst).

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
| `.ci/run` | the test command: everything CI checks, from a clean clone (24.3 minutes for release 2.1's commit f72a7ee, run ci9 of [runs/2026-12-25-survivor-proofs.rst](runs/2026-12-25-survivor-proofs.rst); release 2.2 adds the spoilt copies of the RTL) |
| `make bdc_branch abstract-bdc_branch kielce_bdc` | both levels from RTL to GDS, the branch's views in between |
| `make signoff` | both levels to GDS, the hand-off views and their check, the sign-off command on the branch and then on the top, and the project's own checks, the survivor proofs among them; `make signoff_excerpts` writes `runs/signoff/` from its logs |
| `make bench_mend_spoilt`, `make bench_status_spoilt` | spoilt copies of the RTL, each undoing one mend of release 2.2 or spoiling the `STATUS` bits, on which the named run must fail with its line |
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
