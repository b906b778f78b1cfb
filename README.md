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

**Release 2.1.** Release 2.1 changes the top's function by metal alone, on release 2.0's routed top: `STATUS` gains bit 9 (a group that leaves out a branch that `CTRL` enables), and bits 8 and 9 are cleared by writing 1 to them. The branch and every base layer are release 2.0's; 18 of the top's spare cells carry the change, and Metal2 to Metal5 with Via1 to Via4 change. The release commit is 5e3560f, and one `make signoff THREADS=8` ran on a clean checkout of it from start to end (run 18, 125 minutes). It was first declared on 4e26cef with run 17; the commits between complete the bench (the survivors' study, a 10 dB stop and resume case, resets from a random start, the bench's clock gate model, the STATUS meetings that run 17 left out) and regroup CI, and run 18 built final DEFs of all three levels identical to run 17's. The sign-off command gives **SIGNOFF PASS** for the branch (29 checks), release 2.0's top (30) and the ECO top (31, its frozen table and zero-cell goals met), and the project's checks pass but for what release 2.0 left open (flat setup +0.194 ns against +0.275 ns, and the plan's SRAM crossing count in `signoff/pending`). By the project's own rule the design is therefore not signed off in full. The release notes are in [doc/release-2.1.rst](doc/release-2.1.rst), the run records in [runs/2026-12-24-release-2.1.rst](runs/2026-12-24-release-2.1.rst) (run 17) and [runs/2026-12-24-release-2.1-bench.rst](runs/2026-12-24-release-2.1-bench.rst) (run 18), the integration notes for the chip team in [doc/integration.rst](doc/integration.rst).

| Target | Limit | Release 2.1 (run 18; run 17 the same but where given) | Release 2.0 (run 16) | From |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS at every level | **SIGNOFF PASS**: branch 29 passed, release 2.0's top 30, ECO top 31 | branch and top PASS (29, 30) | sign-off |
| Frozen against release 2.0's top | base layers, clock tree, ports, pins, pin order, outline, TopMetal2 and TopVia2 kept; no cell added, removed, moved or resized | frozen 8 of 8 items, 0 changes each; cells added, removed, moved and resized 0 (goals) | | sign-off frozen, goals |
| Setup, slow corner with OCV | met | ECO top +0.364 ns; branch +0.292, release 2.0's top +0.442; flat with the ECO top +0.194 ns | branch +0.292, top +0.442; flat +0.194 | sign-off slack; `make eco_checks` |
| Hold | met | ECO top +0.114 ns; branch +0.127, release 2.0's top +0.112; flat with the ECO top +0.096 ns (fast, `sd_in[104]` into the west station), +0.116 ns between registers | +0.127, +0.112; flat +0.115 | sign-off slack; `make eco_checks` |
| Static IR drop | 1.5% in each level | ECO top 0.113% (1.35 mV) | top 0.113% | sign-off ir |
| Workload power of the top's own logic | at most 13.8 mW (goal) | ECO top 13.32 mW (86.54 mW with its branches) | 13.31 (86.53) | sign-off power, goals |
| Equivalence | proved | ECO netlist against the patched RTL: `make equiv-kielce_bdc_eco` proved (both jobs); sign-off equiv and rtl on the ECO top pass (rtl: 142 of 8,113 points on random cycles) | | `make equiv-kielce_bdc_eco`, sign-off |
| Bench, coverage, mutants (ECO top) | every run passes; 90%; 26 of 30, 14 of 20 | 12 runs pass (the STATUS cases inside `link`), 91.0 s of runs (run 17: 102 s, without three of the cases); coverage 98.2% / 98.0%; mutants 26 of 30, 16 of 20; branch 7 runs in 33.1 s, release 2.0's top 69.9 s | top 12 runs, 98.1/97.9%, 26 and 16 | sign-off |
| Scan shift | passes | ECO top 20 chains, 14,688 flops, chain 2 at 644 (`make eco_checks`, SCAN PASS, longest latency 757) | 14,687 flops | `make eco_checks` |
| Spare cells | | 18 taken, 210 left | 228 | change log |

**Release 2.0.** The release commit is 11304e4; the later commits change documents, run records and pictures only. Release 2.0 rebuilds both levels from new RTL at release 1.2's outline, floorplan and pins: release 1.2's window offset fix is in the RTL, registers that keep their value in most cycles are clocked through clock gates (the branch's workload power is 23% lower, the top's own 52%), the combiner carries the 17 bits that profile points use, and the top holds 228 spare cells for metal-only changes. The sign-off command gives **SIGNOFF PASS** for the branch (29 checks) and for the top (30 checks) in the release run, with the locked bench (`signoff lock` passes). The power goals of both levels are in their sign-off configurations. Every project check passes but one plan check that stays open in `signoff/pending`, the signals past two SRAMs of the branch (534 against the plan's 481 tracks), and flat setup is +0.194 ns against the +0.275 ns of release 1.1. By the project's own rule the design is therefore not signed off in full. The release notes are in [doc/release-2.0.rst](doc/release-2.0.rst) (earlier: [doc/release-1.2.rst](doc/release-1.2.rst), [doc/release-1.1.rst](doc/release-1.1.rst), [doc/release-1.0.rst](doc/release-1.0.rst)), the integration notes for the chip team in [doc/integration.rst](doc/integration.rst), the run record in [runs/2026-12-24-release-2.0.rst](runs/2026-12-24-release-2.0.rst). Release 1.2 (the ECO top on release 1.1's branches) is rebuilt from its release commit, ff892be, with `make signoff`.

## Targets and measured results

Every release 2.0 figure below is from one `make signoff THREADS=8` on a clean
checkout of commit 76dff3f, moved to 11304e4 (which only adds a row to
`signoff/pending`) before the top's sign-off (run 16 of
[runs/README.rst](runs/README.rst), 49 minutes): both levels built from RTL to GDS, the hand-off views, the
sign-off command on the branch and then the top (excerpts in
[runs/signoff/](runs/signoff/), figures in [runs/signoff.csv](runs/signoff.csv)),
and the project's own checks across both levels. The release 1.2 column is
from its release run (run 13), for the ECO top where the two tops differ.

| Target | Limit | Release 2.0 | Release 1.2 | From |
|---|---|---|---|---|
| Setup, slow corner with OCV, both modes | met | branch +0.292 ns, top +0.442 ns; flat +0.194 ns (func, inside the branch's butterfly), +7.404 ns (shift) ([flat report](runs/reports/flat_timing.txt)) | branch +0.391, top +0.248; flat +0.071, +5.459 | sign-off slack; `make measure` |
| Flat setup against release 1.1 | at least +0.275 ns | +0.194 ns, short (below) | +0.071 | `make measure` |
| Hold, slow and fast corners, both modes | met | branch +0.127 ns, top +0.112 ns; flat +0.115 ns (fast) | +0.008, +0.163; flat +0.080 | sign-off slack; `make measure` |
| Skew over every flop and SRAM clock pin, both levels | 0.7 ns; 0.566 ns against release 1.1 | 0.495 ns, 2.631 to 3.126 ns ([arrival report](runs/reports/clock_arrival.rpt)) | 0.654 ns | `make clock_arrival` |
| Insertion delay | 5.1 ns; 3.360 ns against release 1.1 | 3.126 ns | 3.465 ns | `make clock_arrival` |
| Hold buffers | under 2% of cell area; 1.850% against release 1.1 | 1.558% (32,532 of 2,087,843 um²) | 1.842% | `make hold_buffers` |
| Static IR drop | 1.5% in each level (3% in all) | branch 0.103% (1.23 mV), top 0.113% (1.35 mV) | branch 0.108%, top 0.176% | sign-off ir |
| Workload power | 10% below release 1.2 in the branch and in the top's own logic | branch 18.30 mW (-23%), top's own 13.31 mW (-52%), with its branches 86.53 mW | 23.76, 27.88, 122.92 mW | sign-off power; goals |
| Router DRC, antennas, unrouted nets | 0 | 0 at both levels | 0 | `make check_route-LEVEL` |
| DRC and LVS | clean | clean; the kit's SRAMs are not checked inside, the branches at the top count by their own passing run, density was not checked | clean | sign-off drc, lvs |
| Equivalence | proved | sign-off rtl (RTL to synthesized netlist): proved at both levels but for 168 of 11,220 compare points of the branch (the detector's energy) and 143 of 8,110 of the top (the weight products), which rest on 20,000 random cycles; sign-off equiv (synthesized to final netlist): proved at both levels; `make equiv-LEVEL` (RTL to final netlist, two jobs) in CI | rtl left 174 (branch) and 176 (top) points to random cycles | sign-off rtl, equiv; `make equiv-LEVEL` |
| Scan shift through every chain | passes | 4 branch chains (3,029 flops), 20 top chains (14,687 flops), longest 758; 24 spare flops outside the chains | 14,891 flops, longest 759 | `make scan_sim` |
| No control output unknown after reset | passes | passes, from X and four random starts | passes | `make xcheck` |
| Capture to last profile point (bench workload) | 50,000 cycles at two points | 30,236 | 30,236 | sign-off bench (goal) |
| Die area | 6,942,800 um² (top), 1,551,400 um² (branch) | 6,942,763 um² (3,741.6 x 1,855.56 um); 1,551,350 um² (910 x 1,704.78 um) | same | sign-off goals |
| Pins | as released | every signal pin of both levels where release 1.2 had it | | DEF comparison |
| Branch utilization after scan | 62% | 60.1% (373,021 of 620,333 um²) | 62.2%, open | `make utilization-bdc_branch` |
| Top utilization after scan | 68% | 50.6% of the function's cells, spares apart | 56.2% | `make utilization-kielce_bdc` |
| Signals past each SRAM section | the router's tracks there: 468, 481, 481, 474 | 29, 316, 534 (open, below), 248 | 24, 338, 431, 278 | `make sram_crossings` |
| Branch port budgets from the top's arrivals | built and confirmed | all 23 groups within the budgets derived from this top, 3.338 ns left inside the branch ([budget report](runs/reports/port_budgets.txt)) | 22 of 23, `rst_n` open | `make budgets` |
| Cells | about 112,000 | synthesized 4 x 21,919 + 13,052 = 100,728; placed 4 x 28,447 + 20,279 = 134,067; spares 228 apart | 109,926; 142,341 | sign-off size |
| Bench | every run passes | 15 of 15 items at the top (12 runs), 9 of 9 at the branch (6 runs) | 15, 9 | sign-off bench |
| Coverage, lines and branches | 90% | top 98.1% and 97.9%, branch 97.7% and 98.1% | top 98.0%, 97.9%; branch 97.7%, 98.2% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | top 26 and 16, branch 28 and 17 | top 28, 17; branch 28, 18 | sign-off mutants |

Area by level: the branch's synthesized cells fell from 23,375 to 21,919
and its cells after scan from 386,110 to 373,021 um²; the top's own from
16,458 to 13,052 cells and from 293,109 to 263,975 um² after scan. The
synthesis's area by unit is in the release notes.

## What is open

Open items of release 2.1, by class:

- Survivors of the sign-off's draws: top mutants 7, 9, 23 and 28 (all) and
  91, 96, 100 and 109 (control), branch mutants 8 and 27 (all) and 94, 99
  and 102 (control). No stimulus within the interface shows them at the
  top's ports, and [tb/README.rst](tb/README.rst) gives the reason for each.
  The equivalence checker proved 7, 23, 28 and 91 equal to the RTL after
  the 8-cycle reset (`make survivor_proofs`) and gave no answer for the
  other nine. Of those, SymbiYosys proved 100, 94, 102, 8 and 99, proved
  96 and 109 under assumptions A1 and A2, which are themselves proved at
  the branch, and 27 under a stated bound, so only 9 rests on reading the
  RTL (`make survivor_proofs_open`). The
  reset-term survivors passed the minimum
  reset from random start states and in mid-traffic. Review case G6 (a
  gate enable tied high in a free-running group) can be seen by no run, for
  the reason in the review table.
- The top's twelve bench runs take 91.0 s at the ECO top and 69.9 s at
  release 2.0's top in run 18, which ran the two side by side, over the
  bench's 40 s guideline (the branch's seven took 33.1 s). Each of the 299
  clock gates is a trigger of its own to the simulator. The bench's own
  model of the gate took the top's runs from 91 s to 49.9 s in the bench
  notes' measurements, before the 10 dB resume case joined `restart`; the
  three attempts and their figures are in [tb/README.rst](tb/README.rst)
  (clock gate model, run time). Only fewer gates in the frozen RTL, or
  other simulator options than the sign-off's, would lower it further.
- Masks: the router moved wires of 151 neighbouring nets on Metal2 to
  Metal5 to make room for the change's 34 nets; holding them as special
  nets was not tried, so four metal and four via masks change.
- As release 2.0: flat setup +0.194 ns against +0.275 ns (in the branch's
  butterfly); the plan's count of signals past bank 1 and bank 2 of the
  branch, 534 against 481 tracks, in `signoff/pending`.
- Not checked: the strict antenna deck on the GDS, the SRAMs' insides at
  DRC, density, scan capture, the clock gates' enables with under 1 ns of
  slack (review case G3). The sign-off's rtl check leaves 168 of 11,220
  (branch) and 142 of 8,113 (ECO top) compare points to random cycles.
- Run 17's checks after the sign-off rebuilt both levels from synthesis
  although no input was seen to change, and the cause was not found. Run 18
  did not repeat it. Content stamps now keep the stamp that they replace
  (`STAMP.old`), so a repeat names the changed input.

Open items of release 2.0 are in [doc/release-2.0.rst](doc/release-2.0.rst).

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
| `.ci/run` | the test command: everything CI checks, from a clean clone (24.3 minutes for commit f72a7ee, run ci9 of [runs/2026-12-25-survivor-proofs.rst](runs/2026-12-25-survivor-proofs.rst)) |
| `make bdc_branch abstract-bdc_branch kielce_bdc` | both levels from RTL to GDS, the branch's views in between |
| `make signoff` | both levels and the ECO top to GDS, the hand-off views and their check, the sign-off command on the branch, then on release 2.0's top and the ECO top, and the project's own checks, the survivor proofs among them; `make signoff_excerpts` writes `runs/signoff/` from its logs |
| `make kielce_bdc_eco` | the metal-only ECO top of release 2.1 on release 2.0's routed top, from the patches in `eco/` ([flow/README.rst](flow/README.rst)) |
| `make eco_bench`, `make eco_bench_bad`, `make eco_bench_spoilt` | the STATUS cases on the patched RTL, on release 2.0's RTL (each must fail) and on spoilt copies of the patched RTL (each must fail with its line) |
| `make equiv-kielce_bdc_eco`, `make eco_checks` | equivalence of the ECO's netlist with the patched RTL; its route gate, measurements with flat timing, scan shift and four-state reset check |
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
| `eco/` | the patches of release 2.1's metal-only ECO and the spoilt copies that its bench must catch |
| `doc/` | the specification (`plan.rst`), `interface.rst`, `design_review.rst`, `integration.rst`, `measurements.rst`, the release notes |
| `runs/` | the table of runs and a record of each run that decided something |
