Runs
====

One row a run that reached a stage, newest last. Timing is at the slow corner
in ``func`` with ideal clocks. Overflow is the global route's count of
overflowing track edges. Area is standard cells after synthesis, without the
SRAM macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
   * - 1, P = 4, 62% outline (910 x 2,782 um)
     - bdc_branch
     - detailed placement, global route
     - 0.000 (-0.532 at global placement)
     - 0.000
     - +0.225
     - 26,199
     - not routed
     - about 820,000
   * - 2, P = 2, 910 x 1,650 um, RTL of 448c340
     - bdc_branch
     - detailed placement, global route
     - 0.000 (-2.176 at global placement)
     - 0.000
     - +0.191
     - 24,289
     - not routed
     - 379,308
   * - 2, P = 2, die 3,741.6 x 1,870.7 um, RTL of 448c340
     - kielce_bdc
     - detailed placement
     - 0.000
     - 0.000
     - +0.313
     - not run
     - not routed
     - about 390,000

   * - 3, one-carrier port, RTL of c3b7710, 910 x 1,650 um
     - bdc_branch
     - detailed placement, global route
     - 0.000
     - 0.000
     - +0.205
     - 5,855
     - not routed
     - 339,788
   * - 4, RTL freeze 42f5458, 910 x 1,704.78 um, commit 068851c
     - bdc_branch
     - GDS, sign-off PASS
     - +0.037 (sign-off +0.077)
     - 0.000
     - +0.118 (fast)
     - 512 gcells, closed by the detailed route
     - 0
     - 339,788 (446,096 routed)
   * - 4, die 3,741.6 x 1,927.38 um, north strip 188 um, commit 068851c
     - kielce_bdc
     - GDS, sign-off OPEN (two listed goals)
     - +0.447
     - 0.000
     - +0.098 (fast)
     - 5 edges, closed by the detailed route
     - 0
     - 298,278
   * - 5, frozen RTL at the derived strip (118.48 um), commit 0fb11d5
     - kielce_bdc
     - global route (analysis, overflow kept)
     - not reached
     - not reached
     - not reached
     - 3,191 edges
     - not routed
     - 298,721
   * - 5, attempt 1: slices and shorter combiner, 118.48 um
     - kielce_bdc
     - GDS
     - +0.400
     - 0.000
     - +0.095 (fast)
     - 144 edges (analysis), 165 in the flow, closed by the detailed route
     - 0
     - 255,772
   * - 6 b1, budgets of run 4 with margin, frozen RTL
     - bdc_branch
     - GDS
     - -2.474
     - -140.887
     - +0.215
     - routed
     - 0
     - not recorded
   * - 6 r5a, new detector, slew limit 1.0 ns
     - bdc_branch
     - global route
     - -4.937 (global route)
     - -723.979
     - +0.108
     - 11,624 gcells, stopped
     - not routed
     - 340,854
   * - 6 r5c, search input register, slew limit 1.5 ns
     - bdc_branch
     - global route
     - -0.959 (global route)
     - -54.752
     - -0.024
     - 4,111 gcells, stopped
     - not routed
     - not recorded
   * - 6 g3, select copy for each half, routed repair at 0.4 ns
     - bdc_branch
     - GDS
     - +0.013
     - 0.000
     - +0.092 (fast)
     - routed
     - 0
     - not recorded
   * - 6 t5, synthesis on the fixed split, budgets of the derived strip
     - bdc_branch
     - GDS
     - -0.019
     - -0.033
     - +0.111 (fast)
     - routed
     - 0
     - 342,013
   * - 6 t7, routed repair on the slow corner's wire capacitance
     - bdc_branch
     - GDS
     - +0.058
     - 0.000
     - +0.112 (fast)
     - routed
     - 0
     - 342,013
   * - 6 t11, t7 on budgets of the top built around it (commit f076076)
     - bdc_branch, kielce_bdc
     - GDS, flat timing
     - branch +0.058, top +0.306, flat +0.237
     - 0.000
     - flat +0.092 (fast)
     - routed at both levels
     - 0 at both levels
     - 342,013 and 255,772
   * - 7, release: make signoff on a clean checkout of 670930f
     - bdc_branch, kielce_bdc
     - GDS, sign-off PASS at both levels
     - sign-off: branch +0.379, top +0.429; flat +0.237
     - 0.000
     - sign-off: branch +0.115, top +0.171; flat +0.092 (fast)
     - routed at both levels
     - 0 at both levels
     - 342,013 and 255,772
   * - 8 u3b, ring banks on one data register, best of eight draws, run 9's budgets
     - bdc_branch
     - GDS, flat timing
     - -0.189
     - -1.319
     - +0.100 (fast); flat -0.019 (fast)
     - 1,425 gcells, closed by the detailed route
     - 0
     - 337,851
   * - 9 p1, release branch, top with its port registers fixed
     - kielce_bdc
     - GDS, flat timing
     - top +0.339, flat +0.237
     - 0.000
     - top +0.152 (fast), flat +0.058 (fast)
     - routed
     - 0
     - 255,772
   * - 9 p2, release RTL on p1's budgets (-max margin 1.68 ns), top again
     - bdc_branch, kielce_bdc
     - GDS, flat timing
     - branch +0.275, top +0.368, flat +0.275
     - 0.000
     - flat +0.064 (fast)
     - routed at both levels
     - 0 at both levels
     - 342,013 and 254,817
   * - 10, make signoff on a clean checkout of 6f2f614 (the design of release 1.1)
     - bdc_branch, kielce_bdc
     - GDS, sign-off PASS at both levels
     - sign-off: branch +0.391, top +0.498; flat +0.275
     - 0.000
     - sign-off: branch +0.008, top +0.163; flat +0.064 (fast)
     - routed at both levels
     - 0 at both levels
     - 342,013 and 254,817
   * - 11, release 1.1: make signoff on a clean checkout of f702895 (10 with the new bench)
     - bdc_branch, kielce_bdc
     - GDS, sign-off PASS at both levels
     - as run 10
     - 0.000
     - as run 10
     - routed at both levels
     - 0 at both levels
     - 342,013 and 254,817
   * - 12 e1 to e9, functional ECO of the top on run 11's final database (``2026-12-23-eco-t3.rst``)
     - kielce_bdc_eco
     - GDS; e1 to e8 decided the stage's form, e9 is the design of ff892be
     - flow, final: e1 -1.365, e4 +0.133, e8 +0.064, e9 +0.071
     - e1 -25.1, then 0.000
     - flow, fast: +0.153 to +0.155
     - 1,815 edges in the incremental route (e4), none left to the router
     - 0
     - 1,016 to 1,406 cells added, 507 removed
   * - 13, release 1.2: make signoff on a clean checkout of ff892be
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS, sign-off PASS for all three
     - sign-off: branch +0.391, top +0.498, ECO top +0.248; flat (ECO top) +0.071
     - 0.000
     - sign-off: branch +0.008, top +0.163, ECO top +0.163; flat +0.080 (fast)
     - routed
     - 0
     - 342,013 and 254,817; ECO top 1,151 cells added, 507 removed
   * - 14 w1 to w17, release 2.0's RTL and flow (``2026-12-24-release-2.0.rst``)
     - bdc_branch, kielce_bdc
     - GDS; w1 to w17 decided the RTL's SRAM gating, the trees behind the
       gates, the top's trunk, chain and repair, the pins; w17 is the design
       of the release
     - flat: w1 -0.178, w11 -0.082 (top), w13 +0.231, w15 +0.364, w16
       +0.082, w17 +0.226
     - 0.000 from w12 on
     - flat, fast: +0.086 to +0.121, w17 +0.100
     - branch w5 1,574 gcells (stopped), w8 1,390, w9 on 553; routed
     - 0
     - 373,021 and 264,171 after scan (w17)
   * - 15, first release run: make signoff on a clean checkout of 569a977
     - bdc_branch
     - GDS of w17 again; branch sign-off FAIL (electrical: scan enable slew,
       no buffer at ``rst_n``), stopped there
     - branch sign-off +0.3; flat +0.226 (w17)
     - 0.000
     - flat +0.100 (fast, w17)
     - routed
     - 0
     - 373,021 and 264,171 after scan
   * - 16, release 2.0: make signoff on a clean checkout of 76dff3f, moved
       to 11304e4 (a pending row alone) before the top's sign-off
     - bdc_branch, kielce_bdc
     - GDS, sign-off PASS at both levels
     - sign-off: branch +0.292, top +0.442; flat +0.194
     - 0.000
     - sign-off: branch +0.127, top +0.112; flat +0.115 (fast)
     - routed
     - 0
     - 373,021 and 263,975 after scan
   * - e1 to e8, release 2.1's metal-only ECO on run 16's top
       (``2026-12-24-release-2.1.rst``)
     - kielce_bdc_eco
     - routed; e6 equivalence found the read term's qualifiers missing; e8
       is the design of the release
     - flow: e1 -2.884, e2 -3.581, e3 -1.700, e4 +0.182, e5 +0.240, e6
       +0.172, e8 +0.183; sign-off (e6, partial) +0.371
     - e1 -5.789, e2 -28.829, then 0.000
     - flow +0.305 (slow), +0.114 (fast) in every run
     - routed incrementally, 0
     - 0
     - no cell added, removed, moved or resized; 18 spares taken
   * - 17, release 2.1: make signoff on a clean checkout of 4e26cef
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS, sign-off PASS for all three (29, 30 and 31 passed)
     - sign-off: branch +0.292, top +0.442, ECO top +0.364; flat +0.194 (both tops)
     - 0.000
     - sign-off: branch +0.127, top +0.112, ECO top +0.114; flat +0.115 (fast, release 2.0's top), +0.096 (fast, ECO top)
     - routed
     - 0
     - as run 16; the ECO top changes no cell
   * - ci1, CI on a clean clone of 93f9fa9
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS; failed at ``make eco_bench`` (its bench copy had no clock gate model), 17.8 min
     - as run 17
     - 0.000
     - as run 17
     - routed
     - 0
     - as run 16
   * - ci2, CI on a clean clone of 60e605e
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS, CI passed in 18.3 min
     - as run 17
     - 0.000
     - as run 17
     - routed
     - 0
     - as run 16
   * - 18, release 2.1: make signoff on a clean checkout of 5e3560f
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS (final DEFs equal to run 17's), sign-off PASS for all three (29, 30 and 31 passed)
     - sign-off: branch +0.292, top +0.442, ECO top +0.364; flat +0.194 (both tops)
     - 0.000
     - sign-off: branch +0.127, top +0.112, ECO top +0.114; flat +0.115 (fast, release 2.0's top), +0.096 (fast, ECO top)
     - routed
     - 0
     - as run 16; the ECO top changes no cell
   * - ci3, CI on a clean clone of 019043b
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS, CI passed in 22.8 min
     - as run 17
     - 0.000
     - as run 17
     - routed
     - 0
     - as run 16
   * - ci4, CI on a clean clone of 05c97e3
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS, CI passed in 16.2 min
     - as run 17
     - 0.000
     - as run 17
     - routed
     - 0
     - as run 16
   * - ci5, CI on a clean clone of 5a11657
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS, CI stopped at 33 min: survivor proofs stalled
     - as run 17
     - 0.000
     - as run 17
     - routed
     - 0
     - as run 16
   * - ci6, CI on a clean clone of 108143e
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS, CI stopped at about 25 min: survivor proofs stalled
     - as run 17
     - 0.000
     - as run 17
     - routed
     - 0
     - as run 16
   * - ci7, CI on a clean clone of ba6bd2e
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS, CI passed in 18.1 min
     - as run 17
     - 0.000
     - as run 17
     - routed
     - 0
     - as run 16
   * - ci8, CI on a clean clone of 27fad97
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS, CI failed at 22.4 min: bench time-outs in spoilt copies' builds
     - as run 17
     - 0.000
     - as run 17
     - routed
     - 0
     - as run 16
   * - ci9, CI on a clean clone of f72a7ee
     - bdc_branch, kielce_bdc, kielce_bdc_eco
     - GDS, CI passed in 24.3 min
     - as run 17
     - 0.000
     - as run 17
     - routed
     - 0
     - as run 16
   * - w1, release 2.2's RTL with the fall check
     - bdc_branch, kielce_bdc
     - GDS; branch sign-off without the bench failed electrical (``rst_n`` port buffer)
     - flow: branch +0.107, top +0.207
     - 0.000
     - flow: branch +0.124, top +0.126
     - under 1,500 (branch)
     - 0
     - branch 1,151,733 (21,947 cells)
   * - w2, repeat rule on full products
     - bdc_branch
     - global route, stopped
     - not timed
     - not timed
     - not timed
     - 5,767 (branch, 1,500 allowed)
     - not routed
     - branch 1,172,527 (23,647 cells)
   * - w3, repeat rule on signs
     - bdc_branch, kielce_bdc
     - GDS
     - flow: branch -0.074, top +0.331
     - -0.285 (branch)
     - flow: branch +0.098, top +0.129
     - 1,261 (branch)
     - 0
     - branch 1,158,964 (22,491 cells)
   * - w4, buffer on the rounding registers' clock
     - bdc_branch, kielce_bdc
     - GDS; sign-off without the bench: branch 20 passed; flat timing
     - sign-off: branch +0.064; flat +0.205
     - 0.000
     - sign-off: branch +0.097; flat +0.056 (fast)
     - 1,147 (branch)
     - 0
     - as w3
   * - 19, release 2.2: make signoff on a clean checkout of 527673c
     - bdc_branch, kielce_bdc
     - GDS (final DEFs equal to w4's); branch sign-off FAIL (27 passed; mutants, goals); top sign-off run by hand after it, top sign-off SIGNOFF FAIL kielce_bdc (electrical, bench, coverage, gatesim, mutants, levels)
     - sign-off: branch +0.064, top +0.503 ns
     - 0.000
     - sign-off: branch +0.097, top +0.095 ns
     - 1,147 (branch)
     - 0
     - as w3
   * - ci10, CI with make -k on a clean clone of 2ddeefa
     - bdc_branch, kielce_bdc
     - GDS; CI failed on the offset run (``bench_more``, ``bench_gate_check``), every other target passed
     - as run 19
     - 0.000
     - as run 19
     - as run 19
     - 0
     - as w3
   * - w5 to w8, the top's gated-net buffer limit and the test nets' repeaters
     - kielce_bdc
     - GDS; w8: sign-off timing, placement, routing and antenna groups pass, electrical with it
     - flow: +0.340, +0.259, +0.322, +0.342; w8 sign-off +0.317
     - 0.000
     - flow (fast): +0.131, +0.131, +0.136, +0.129; w8 sign-off +0.130
     - routed
     - 0
     - as w3
   * - ci11, CI on a clean clone of 91bd218
     - bdc_branch, kielce_bdc
     - GDS, CI passed in 63 min
     - as w8
     - 0.000
     - as w8
     - routed
     - 0
     - as w3
   * - 20, release 2.2: the steps of make signoff on a clean checkout of a509b1f (branch), fast-forwarded to e020d4b (top and project checks)
     - bdc_branch, kielce_bdc
     - GDS (final DEFs: branch as run 19, top as w8); branch SIGNOFF OPEN (27 passed; mutants 24 of 30, goals); top SIGNOFF OPEN (29 passed; levels)
     - sign-off: branch +0.064, top +0.317 ns; flat +0.205
     - 0.000
     - sign-off: branch +0.097, top +0.130 ns; flat +0.105 (fast)
     - 1,147 (branch)
     - 0
     - as w3
   * - ci12, CI on a clean clone of 0e69b94
     - bdc_branch, kielce_bdc
     - GDS, CI passed in about 70 min; the branch's draw with eleven runs: 27 of 30, 17 of 20
     - as run 20
     - 0.000
     - as run 20
     - routed
     - 0
     - as w3
   * - 21, make bdc_branch and make signoff-bdc_branch on a clean checkout of a39bec3
     - bdc_branch
     - GDS (final DEF as run 19); SIGNOFF OPEN (28 passed; goals); mutants 27 of 30 and 17 of 20
     - sign-off +0.064
     - 0.000
     - sign-off +0.097
     - 1,147
     - 0
     - as w3
   * - ci13, CI on a clean clone of cdb2d30, beside run 21
     - bdc_branch, kielce_bdc
     - GDS, CI passed in about 78 min
     - as run 20
     - 0.000
     - as run 20
     - routed
     - 0
     - as w3
   * - w1 (release 2.3), the detector's silence rule and the lockstep's new starts
     - bdc_branch
     - global route, stopped (1,597 overflowing gcells, 1,500 allowed)
     - not routed
     - not routed
     - not routed
     - 1,597
     - not routed
     - 1,164,436 (estimate, with SRAMs); utilization 62.3%
   * - w2 (release 2.3), w1 with 1,700 allowed
     - bdc_branch
     - GDS
     - -0.155 (flow)
     - -2.350
     - +0.099 (fast)
     - 1,597
     - 0
     - as w1
   * - w3 (release 2.3), zero-sample repeat terms, synthesis for area
     - bdc_branch
     - global route, stopped (1,889)
     - -1.606 at global route
     - -35.109
     - +0.038 (fast)
     - 1,889
     - not routed
     - 1,160,904 (estimate); 61.7%
   * - w4 and w5 (release 2.3), the best of four synthesis draws; w5 with 1,500 allowed and the top
     - bdc_branch, kielce_bdc
     - GDS; sign-off slack and electrical pass on both levels; make measure passes but for the pending SRAM crossings
     - flow: branch +0.161, top +0.428; sign-off: branch +0.071, top +0.516; flat +0.218
     - 0.000
     - flow (fast): branch +0.105, top +0.120; sign-off: +0.115, +0.078; flat +0.102
     - 1,438 (branch)
     - 0
     - 1,160,129 (estimate); 61.5%
   * - ci14, CI on a clean clone of 2267578, beside run 22
     - bdc_branch, kielce_bdc
     - GDS; exit 2 after 97.5 min: a stale survivor patch and six 1,800 s time-outs under load; the failed groups passed again at ffe03f6
     - as w5
     - 0.000
     - as w5
     - 1,438 (branch)
     - 0
     - as w4
   * - 22, release 2.3: the steps of make signoff on a clean checkout of 2f19061 (layout), 8151faa (sign-off) and ffe03f6 (project checks)
     - bdc_branch, kielce_bdc
     - GDS (final DEFs as w5); branch SIGNOFF PASS (29 passed); top: every check that ended passes, LVS and levels in a second run after the branch's, DRC not ended at landing
     - sign-off: branch +0.071, top +0.516; flat +0.218
     - 0.000
     - sign-off: branch +0.115, top +0.078; flat +0.102 (fast)
     - 1,438 (branch)
     - 0
     - as w4
   * - 23, release 2.3: make signoff on a clean checkout of d68a02f, empty build folder and HOME
     - bdc_branch, kielce_bdc
     - GDS (final DEFs as w5 and 22); branch SIGNOFF PASS (29 passed), then top SIGNOFF PASS (30 passed); the project's checks pass but for the pending SRAM crossings
     - sign-off: branch +0.071, top +0.516; flat +0.218
     - 0.000
     - sign-off: branch +0.115, top +0.078; flat +0.102 (fast)
     - 1,438 (branch)
     - 0
     - as w4
   * - ci15, CI on a clean clone of d68a02f, beside run 23
     - bdc_branch, kielce_bdc
     - GDS; exit 0 in 94 min
     - as w5
     - 0.000
     - as w5
     - 1,438 (branch)
     - 0
     - as w4
   * - ci16, CI on a clean clone of b758af3, alone
     - bdc_branch, kielce_bdc
     - GDS; exit 0 in 96 min (bench time-out 3,600 s)
     - as w5
     - 0.000
     - as w5
     - 1,438 (branch)
     - 0
     - as w4
   * - w6, release 2.4: the lockstep's waiting start (RTL of 83f131e), eight threads
     - bdc_branch, kielce_bdc
     - GDS (branch's final DEF as release 2.3's); sign-off slack and electrical pass on the top
     - top +0.319 (sign-off +0.457)
     - 0.000
     - top +0.095 (sign-off +0.123)
     - 1,438 (branch)
     - 0
     - as w4
   * - w7, release 2.4: results counted from res_valid (RTL of 49ec9ca), eight threads
     - bdc_branch, kielce_bdc
     - GDS (top's final DEF 99a16ed6f95b); sign-off slack and electrical pass on the top; make measure
     - top +0.306 (sign-off +0.454); flat +0.218
     - 0.000
     - top +0.115 (sign-off +0.107); flat +0.069 (fast)
     - 1,438 (branch)
     - 0
     - as w4
   * - d1, signoff --only lock,design,bench,coverage,mutants on the top, clean clone of 49ec9ca
     - kielce_bdc
     - bench, coverage and mutants pass (27 of 30, 14 of 20)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - 24, release 2.4: make signoff on a clean checkout of c6792af, empty build folder and HOME
     - bdc_branch, kielce_bdc
     - GDS (final DEFs as w7); branch SIGNOFF PASS (29 passed), then top SIGNOFF PASS (30 passed); the project's checks pass but for the pending SRAM crossings; exit 0 in 4 h 54 min
     - sign-off: branch +0.071, top +0.454; flat +0.218
     - 0.000
     - sign-off: branch +0.115, top +0.107; flat +0.069 (fast)
     - 1,438 (branch)
     - 0
     - as w4
   * - ci17, CI on a clean clone of a5fd8bd, beside run 24
     - bdc_branch, kielce_bdc
     - GDS; exit 2 after 147 min (the membership copy not caught by stale; mended in 5496d4a, the rest run apart)
     - as w7
     - 0.000
     - as w7
     - 1,438 (branch)
     - 0
     - as w4
   * - w8, release 2.5: separate starts, the slice's clear (RTL of 49ec440), eight threads
     - kielce_bdc
     - GDS; sign-off slack, electrical, power, parasitics and corners pass on the top
     - top +0.120 (sign-off +0.171)
     - 0.000
     - top +0.106 (sign-off +0.104)
     - 1,438 (branch)
     - 0
     - as w4
   * - w9, release 2.5: pair sums with their valids (RTL of cf1da27), eight threads
     - kielce_bdc
     - GDS (top's final DEF 20a5968f23e5); sign-off slack, electrical and power pass on the top
     - top +0.366 (sign-off +0.497)
     - 0.000
     - top +0.122 (sign-off +0.130)
     - 1,438 (branch)
     - 0
     - as w4
   * - 25, release 2.5: make signoff THREADS=8 SIGNOFF_JOBS=10 on a clean checkout of 10741ba, empty build folder and HOME
     - bdc_branch, kielce_bdc
     - GDS (final DEFs as w9, branch as release 2.3); branch SIGNOFF PASS (29 passed), then top SIGNOFF PASS (30 passed); the project's checks pass but for the pending SRAM crossings; exit 0 in 1 h 21 min
     - sign-off: branch +0.071, top +0.497; flat +0.218
     - 0.000
     - sign-off: branch +0.115, top +0.130; flat +0.105 (fast)
     - 1,438 (branch)
     - 0
     - as w4
   * - ci18, CI on a clean clone of 9caf46d, beside run 25's checks
     - bdc_branch, kielce_bdc
     - GDS; exit 0 in 43 min
     - as w9
     - 0.000
     - as w9
     - 1,438 (branch)
     - 0
     - as w4

Records: ``2026-12-22-first-synthesis-p4.rst`` (run 1, the sizing decision),
``2026-12-22-placement-p2.rst`` (run 2), ``2026-12-23-exchange-port.rst``
(run 3), ``2026-12-23-first-full-pass.rst`` (run 4, with the derived
north strip that did not route), ``2026-12-23-top-derived-strip.rst`` (run
5), ``2026-12-23-branch-closure.rst`` (run 6), ``2026-12-23-branch-utilization.rst``
(run 8, with the synthesis-only attempts that reached no layout) and
``2026-12-23-port-registers.rst`` (run 9), ``2026-12-23-eco-t3.rst``
(run 12), ``2026-12-24-release-2.0.rst`` (runs 14 to 16) and
``2026-12-24-release-2.1.rst`` (runs e1 to e8 and 17) and
``2026-12-24-release-2.1-bench.rst`` (runs ci1 to ci4 and 18). Runs 5 and 6 were built
in a second work tree at eight threads (six for two runs that the branch
record names); run 6 t11 is the design of commit f076076, and run 7 built
the same final DEFs from a clean checkout of 670930f. Runs 9 p2, 10 and 11
built byte-identical final DEFs of both levels; run 11 differs from run 10
only in the bench, so only its bench, coverage and mutant figures are new
(top mutants 28 of 30 and 17 of 20, branch 27 of 30 and 18 of 20). Run 13 built the final DEFs of run 11 again for both levels (top
``70728646ea38…``, branch ``00ab52d7974…``) and the ECO top of run 12 e9
(``95b2120f9bfd…``). ``signoff.csv`` is written by
``signoff run --record`` (``make signoff``) and holds the figures of the
last recorded sign-off of each level.

``2026-12-24-bench-and-ci-time.rst`` records the run time of the bench and of
CI after release 2.0, with no new layout.
``2026-12-25-release-2.2.rst`` records runs w1 to w4 and 19 of release 2.2.
``2026-12-25-release-2.2-closure.rst`` records runs ci10, w5 to w8, ci11, 20,
ci12, 21 and ci13.
``2026-12-26-release-2.3.rst`` records runs w1 to w5, ci14, 22, 23, ci15 and
ci16 of release 2.3.
``2026-12-26-release-2.4.rst`` records runs w6, w7, d1, 24 and ci17 of
release 2.4.
``2026-12-27-bench-build-and-ci-time.rst`` records the build time of the
bench and the CI schedule after release 2.4, with no new layout.
``2026-12-27-release-2.5.rst`` records runs w8, w9, 25 and ci18 of release 2.5.
``2026-12-25-survivor-proofs.rst`` records the survivor proofs, the bench's
check of the weight unit's strobe order, the ECO bench's ``status_both``
and runs ci5 to ci9, with no new layout.
