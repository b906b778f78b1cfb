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

**Release 2.2.** Release 2.2 is a full-layer revision of both levels. The block now finds and decodes the bootstrap as ATSC A/321, System Discovery and Signaling, section 5, sends it (release 2.1 detected none: the plan had described part B, the PN signs and the shift otherwise), and it mends the detector and the profile lockstep where a muted tuner, strobe bursts inside the interface, a disabled or late branch or a long `GO_TIMEOUT` led them astray. Release 2.1's `STATUS` change is in the RTL, and the channels between the branches are 24.56 um wide. The release notes are in [doc/release-2.2.rst](doc/release-2.2.rst), the run records in [runs/2026-12-25-release-2.2.rst](runs/2026-12-25-release-2.2.rst) and [runs/2026-12-25-release-2.2-closure.rst](runs/2026-12-25-release-2.2-closure.rst), the integration notes in [doc/integration.rst](doc/integration.rst).

The release's sign-off is run 20, on a clean checkout with an empty build folder and HOME. Both levels were built to GDS (final DEFs: branch `489459137efa…`, as in release 2.2's first run 19; top `606d6c0144fd…`) with the hand-off views, and the steps of `make signoff THREADS=8` ran at a509b1f for the branch and, after a fast-forward to e020d4b that changed the bench, the pending list and the plan but no layout input, for the top and the project's checks. The top gives **SIGNOFF OPEN** with 29 checks passed: its only open check is levels, since the branch is not signed off. The branch gave **SIGNOFF OPEN** with 27 checks passed: its workload power is 19.07 mW against the goal of 18.6 mW, and its draw caught 24 of 30 mutants with the eight runs of that commit. Run 21, `make bdc_branch` and `make signoff-bdc_branch THREADS=8` on a clean checkout of a39bec3 with the eleven runs of the present bench, rebuilt the same branch DEF and gave **SIGNOFF OPEN** with 28 checks passed: the draw catches 27 of 30 and 17 of 20 mutants, and only the workload power is open. The open items stand in `signoff/pending`, so the design is not signed off. The top's timing passes (setup +0.317 ns, hold +0.130 ns), as do its DRC, LVS, equivalence, IR drop, electrical check and goals (its own power 13.22 mW against 13.8 mW).

## Targets and measured results

| Target | Limit | Release 2.2 (runs 20 and 21) | Release 2.0 (run 16) | From |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | branch **OPEN** (run 21: 28 passed; goals); top **OPEN** (29 passed; levels) | branch and top PASS (29, 30) | sign-off |
| Setup, slow corner with OCV, both modes | met | branch +0.064 ns, top +0.317 ns; flat +0.205 ns, shift +7.303 ns | branch +0.292, top +0.442; flat +0.194 | sign-off slack; `make measure` |
| Flat setup against release 1.1 | at least +0.275 ns | +0.205 ns, short (open) | +0.194 | `make measure` |
| Hold, slow and fast corners, both modes | met | branch +0.097 ns, top +0.130 ns; flat +0.105 ns (fast) | +0.127, +0.112; flat +0.115 | sign-off slack; `make measure` |
| Skew over every flop and SRAM clock pin, both levels | 0.7 ns; 0.566 ns against release 1.1 | 0.631 ns, 2.721 to 3.352 ns (over release 1.1's 0.566, open) | 0.495 ns | `make clock_arrival` |
| Insertion delay | 5.1 ns; 3.360 ns against release 1.1 | 3.352 ns | 3.126 ns | `make clock_arrival` |
| Hold buffers | under 2% of cell area | 1.096% (22,881 of 2,087,879 um²) | 1.558% | `make hold_buffers` |
| Static IR drop | 1.5% in each level | branch passes (sign-off ir); top passes | branch 0.103%, top 0.113% | sign-off ir |
| Workload power | branch at most 18.6 mW, top's own at most 13.8 mW (goals) | branch 19.07 mW (open); top's own 13.22 mW (89.50 mW with its branches) | 18.30; 13.31 (86.53 with its branches) | sign-off power; goals |
| DRC and LVS | clean | branch clean; top clean; the kit's SRAMs are not checked inside, density was not checked | clean | sign-off drc, lvs |
| Equivalence | proved | sign-off equiv proves the branch's final netlist; sign-off rtl leaves 168 of 11,322 compare points of the branch (the detector's energy) to random cycles; top proved (equiv), rtl passes | as now | sign-off rtl, equiv |
| Scan shift through every chain | passes | passes | passes | `make scan_sim` |
| No control output unknown after reset | passes | passes, from X and four random starts | passes | `make xcheck` |
| Capture to last profile point (bench workload) | 50,000 cycles at two points | 30,499 | 30,236 | sign-off bench (goal) |
| Die area | 6,942,800 um² (top), 1,551,400 um² (branch) | 6,942,763 um²; 1,551,350 um² | same | sign-off goals |
| Channels between branches | at most 25 um | 24.56 um (three) | 25.04 um | `make check_floorplan-kielce_bdc` |
| Branch utilization after scan | 62% | 61.3% (380,487 of 620,333 um²) | 60.1% | `make utilization-bdc_branch` |
| Signals past each SRAM section | the router's tracks there: 468, 481, 481, 474 | 41, 395, 530 (open), 249 | 29, 316, 534, 248 | `make sram_crossings` |
| Branch port budgets from the top's arrivals | built and confirmed | all 23 groups covered, 3.093 ns left inside the branch (`rst_n`) | all 23, 3.338 ns | `make budgets` |
| Cells | about 112,000 | synthesized branch 22,484 (4 of them), top 13139 | 4 x 21,919 + 13,052 | sign-off size |
| Bench, coverage, mutants | every run passes; 90%; 26 of 30, 14 of 20 | branch (run 21): 11 runs pass (75 s), coverage 98.4/98.4%, mutants 27 of 30 and 17 of 20 (run 20 with eight runs: 24 of 30); top: 12 runs pass (89 s), coverage 97.6/97.7%, mutants 27 of 30 and 14 of 20; `make bench_more`: 28 runs pass (ci12) | top 12 runs, 98.1/97.9%, 26 and 16; branch 28 and 17 | sign-off |

## What is open

- Sign-off: the branch's workload power (19.07 mW against the project's goal of 18.6 mW; release 2.0 gave 18.30 mW), in `signoff/pending`, and with it the top's levels check.
- Against release 1.1's figures: flat setup +0.205 ns (+0.275 ns) and skew 0.631 ns (0.566 ns). The plan's SRAM crossing count, 530 against 481 tracks, stays in `signoff/pending`.
- Review cases (doc/design_review.rst): B8, a branch's false start opens a new bootstrap and takes over the groups (serious, rare, no fix yet); B9, a late n0 lets the next symbol's C into the repeat sum; B10, `GO_TIMEOUT`'s reset value is shorter than the capture spread that the plan allows.
- The repeat rule separates signaling symbols from syncs only at `DET_THRESHOLD` 8 and above: at 8 two late starts in 2,240 took a signaling symbol in the model's study, at 3 (the `weak` and `restart` cases) 465 of 840.
- Branch mutant 10 survives with no run that fails on it; by reading of the RTL it changes no output, and no proof was run. The `abort` run, which catches branch mutant 6, hits one cycle of the design's latency and checks a `STATE` code that the interface leaves free.
- The survivor proofs of release 2.1's draw still run: top mutant 28's proof gave no answer with release 2.2's lockstep and is a listed miss in `tb/survivors/survivors.toml`; the other proofs pass. Release 2.2's own survivors have no proofs yet.
- Both levels' bench runs stay over the bench's 40 s guideline (branch 75 s, top 89 s).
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
