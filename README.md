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

Open items, by class:

- Targets short of release 1.1's margins: flat setup is +0.194 ns against
  +0.275 ns. The worst path lies in each branch, from the transform's mode
  register into the butterfly; the branch built with the pins where the pin
  placer put them reached +0.393 ns, and lost it when the pins went back to
  release 1.2's places. Three attempts (the top's repair allowance, the
  top's chain ends, the branch's repair allowance, which reached +0.245 ns
  but spread the clock over 0.568 ns) are in
  [runs/2026-12-24-release-2.0.rst](runs/2026-12-24-release-2.0.rst).
- Plan checks of the project's own, in `signoff/pending`: 534 signals pass
  bank 1 and bank 2 of the branch against the plan's 481 tracks since the
  pins went back to release 1.2's places; the route closes them with no
  violation.
- The top's twelve bench runs take longer than the bench's 40 s guideline.
  With the bench's own model of the clock gate they took 62.8 s against
  94.6 s with the kit's latch, run back to back beside other runs (the
  branch's six 22.6 s against 36.8 s), and 49.9 s at best. Each of the 299
  clock gates is a trigger of its own to the simulator, and working out
  those triggers takes a third of its instructions, however idle the gates
  are ([tb/README.rst](tb/README.rst), clock gate model).
- Weaknesses of the bench: top mutants 7, 9, 23 and 28 (all) and 91, 96, 100
  and 109 (control) survive, with reasons read from the RTL in
  [tb/README.rst](tb/README.rst); 7, 23 and 91 are gate enables and reset
  terms that no run can see (review case G6, not covered); branch mutants 8
  and 27 (all), 94, 99 and 102 (control). The `restart` case now runs at
  -5.04 dB to catch top mutant 25, so no 10 dB run of a tuner's stop and
  resume is left.
- Not checked: the strict antenna deck on the GDS, the SRAMs' insides at
  DRC, density, scan capture (the gates follow their enables there), a
  metal-only change on the spare cells, the clock gates' enables with under
  1 ns of slack (review case G3). The sign-off's rtl check leaves 168 of 11,220 (branch, the detector's energy) and 143 of 8,110 (top, the weight products)
  compare points to random cycles.
- CI: not measured whole since its groups were rearranged. Two runs of
  `.ci/run` on a clean clone with an empty HOME were stopped from outside,
  after 11 and 24.5 minutes, with nothing failed. From its groups measured
  side by side beside two other sessions (load 10 to 40) it should take
  about 22 minutes, against 37 for release 2.0's pre-check
  ([runs/2026-12-24-bench-and-ci-time.rst](runs/2026-12-24-bench-and-ci-time.rst)).


## Building and testing

The project needs the IHP SG13G2 kit (`PDK_ROOT`, default `/opt/pdk`), the
OpenROAD flow scripts' IHP platform (`FLOW_HOME`, default `/opt/orfs/flow`),
Verilator, Yosys with `read_slang`, OpenROAD, KLayout's Python module,
Python 3 with NumPy, the team's synthesis, layout, simulation and
equivalence tools (see [tools/README.rst](tools/README.rst)), and the
sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI checks, from a clean clone (37 minutes for commit 085102d; about 22 minutes estimated from its groups since they were rearranged) |
| `make bdc_branch abstract-bdc_branch kielce_bdc` | both levels from RTL to GDS, the branch's views in between |
| `make signoff` | both levels to GDS, the hand-off views and their check, the sign-off command on the branch and then the top, and the project's own checks; `make signoff_excerpts` writes `runs/signoff/` from its logs |
| `make kielce_bdc_eco ECO_START=... ECO_SCOPE=...` | the ECO stage for the next functional change of a routed top, from the patch in `eco/` ([flow/README.rst](flow/README.rst)) |
| `make handoff`, `make handoff_check` | GDS, LEF, Liberty and SPEF for each corner, netlist, SDC and the spare cell list of both levels; fresh sessions that load and time them as the chip would |
| `make check_route-LEVEL` | the route gate on a final database (constraints, macros, supplies, routing, slack) |
| `make measure` | flat timing, clock arrivals, hold-buffer area, utilization, SRAM crossings, port budgets ([doc/measurements.rst](doc/measurements.rst)) |
| `make scan_sim`, `make xcheck` | scan shift simulation of the routed netlists; four-state reset check |
| `make bench_more` | the bench runs that the sign-off does not take, with the profile-path probe |
| `make bench_gate_check` | the bench's clock gate model against the kit's latch in every run |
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
| `eco/` | the patches of the next functional ECO (none open) |
| `doc/` | the specification (`plan.rst`), `interface.rst`, `design_review.rst`, `integration.rst`, `measurements.rst`, the release notes |
| `runs/` | the table of runs and a record of each run that decided something |
