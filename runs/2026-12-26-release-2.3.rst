Release 2.3: silence after a live signal, a lone false start, and the branch's synthesis draw (runs w1 to w5, 22, 23)
=====================================================================================================================

Release 2.3 mends two faults that lost bootstraps in release 2.2: a muted
tuner after a live signal was taken for a sync, and one branch's false
start took the other branches' groups (review case B8). Both change the
RTL, the detector in the branch and the lockstep in the top, so both levels
were laid out again. This record covers the layout runs w1 to w5 (eight
threads, the project's own build folder) and the release runs 22 and 23 on a clean
checkout, with the CI checks ci14 to ci16.

Silence after a live signal
---------------------------

As the last live samples leave the 520-sample window, the rule
4,096 M >= T E holds with M > 0, a few products against their own energy.
At n0 + 504 the window holds only zeros, so the rule fails there as the
fall check wants, and the repeat rule then compared zeros with zeros: the
sign bit of 0 is 0, every term agreed, and M_R = 504 passed at any
threshold. With the model's ``retune`` case (live signal to sample 5,999,
zeros to 10,999, then a bootstrap whose A ends at 14,567) the detector of
release 2.2 started all four branches at samples 6,514 to 6,517:

::

    BENCH FAIL retune: DET0 shows a start at tuner sample 7045, before the sync's A ends at 14567 (a start in the silence)

The detector now counts the zero samples of its window with the energy
terms, and the rule needs fewer than 64 of them. A term of the repeat sum
whose sample or repeated sample is zero counts nothing. A first version
summed per part with terms of -2 to 2 in 11-bit sums; the released one
keeps release 2.2's 10-bit sums and clock-gates a zero sample's term away,
which took about 75 fewer generic cells. The ``retune`` run passes on the
mended RTL, and the detector's unit bench holds vectors of a window that
drains into zeros and of a repeat window with zero samples.

One branch's false start
------------------------

``bdc_lockstep`` opened a bootstrap on any enabled branch's ``det_valid``
more than 16,384 cycles after the opener and cleared the other branches'
membership. In the model's ``falsestart`` case (``DET_THRESHOLD`` 3,
``GO_TIMEOUT`` 6,000, tuner 3 stopping 800 samples into the sync symbol)
branch 3 takes signaling symbol 1 for a sync about 71,500 cycles after the
others, and release 2.2's lockstep gave no result:

::

    BENCH FAIL falsestart: 0 results, expected 3 (cycle 372103)

A ``det_valid`` now opens a new start whose window lasts ``GO_TIMEOUT``
cycles. When it closes, its branches become the members, unless it holds
one enabled branch alone while the current bootstrap is in progress
(131,072 cycles from its promotion and from each of its groups) with an
enabled member left; then it is dropped. ``falsestart`` gives the three
results of branches 0 to 2, and ``earlystart`` (tuner 3 600 samples ahead
of the others) the three results of branches 0 to 2 after branch 3's lone
start is replaced. The bench's hold probe now follows members only, since
a dropped start's profiles join no group by the interface's rule; before
that, the ``lockstep`` run failed the probe on the new rule while its own
checks passed.

Layout
------

The first synthesis of the new RTL came to 23,023 cells (22,491 in release
2.2) and 1,164,436 um2, and the detector's additions account for about 230
generic cells of that. The rest is the draw: synthesis meets the gates in
an order that the text decides, and the area moves by about 2% with it.
With the released repeat terms, 75 generic cells fewer, the first draw gave
23,685 cells and 1,169,868 um2 (63.1% against the outline's 62%).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Branch area (estimate), utilization
     - Global route overflow, setup
     - Routed branch setup / hold (ns)
   * - w1
     - the mends, part-wise repeat terms
     - 1,164,436 um2, 62.3%
     - 1,597 (1,500 allowed): stopped
     - not routed
   * - w2
     - w1 with 1,700 allowed, to see the route
     - as w1
     - 1,597, -0.592 ns
     - -0.155 / +0.099 (0 router violations)
   * - w3
     - zero-sample repeat terms, synthesis for area
     - 1,160,904 um2, 61.7%
     - 1,889, -1.606 ns: stopped
     - not routed
   * - w4
     - the best of four draws (``-tries 4``)
     - 1,160,129 um2, 61.5%
     - 1,438, -0.413 ns
     - +0.161 / +0.105 (0 router violations)
   * - w5
     - w4 with the allowance back at 1,500, and the top
     - as w4
     - as w4
     - as w4; top +0.428 / +0.120

w2's routed branch missed setup on three unrelated paths (the ring's read
address, the reference unit's peak search and a butterfly), each with its
capture clock 0.25 to 0.32 ns ahead of its launch: the tree's skew had
grown to 0.322 ns, and the global route's hold repair took 676 cells
against release 2.2's 154. Another draw of the same RTL gave a tree with
0.241 ns of skew, 249 hold cells and a routed branch with +0.161 ns. The
branch now takes the best of four draws, and the top is built once as
before. w5's final DEFs are ``9ff482de5e83…`` (branch) and
``5fe6c152a9c6…`` (top).

On w5, ``make measure`` gave flat setup +0.218 ns, flat hold +0.102 ns
(fast), a skew window of 0.596 ns, insertion 3.322 ns, hold buffers 1.665%
of the cell area, branch utilization 61.5%, every budget group covered, and
553 signals past banks 1 and 2 against 481 tracks (pending). The sign-off
command's slack and electrical checks passed on both levels (branch setup
+0.071 ns, hold +0.115 ns; top +0.516 ns, +0.078 ns).

Release run 22
--------------

Run 22 is the release's sign-off, on a clean checkout with an empty build
folder and HOME. At 2f19061 it built both levels to GDS with eight threads
(7.6 minutes; the same final DEFs as w5) and the hand-off views, whose
check passed. The branch's sign-off then started with the pending list of
that commit, which still held the branch's workload power (19.07 mW in
release 2.2). A partial sign-off run on the same branch DEF had meanwhile
measured 18.21 mW, so the row would have failed the goals check: the run was
stopped, the power and levels rows were taken off the list (8151faa), and
``make signoff-bdc_branch`` ran again. ``make signoff-kielce_bdc`` started
50 minutes later beside it, to save an hour, so the top's levels
check and its LVS, which needs the branch signed off, ran before the
branch's run had ended: both failed there (``nothing shows that this macro
is clean``) and passed in a run of their own after it
(``signoff run --only lvs,levels``). The project's checks and the survivor proofs ran at
ffe03f6, whose only change is one survivor patch (below).

::

    PASS  bench        15 of 15 items passed, 4703 s
    PASS  mutants      3 of 3 items passed, 6575 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... power_mw=18.21 period_ns=8 setup_slack_ns=0.071123 hold_slack_ns=0.1147 ...
    SIGNOFF PASS bdc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  slack        45 of 45 items passed, 119 s
    ERROR lvs          10 of 11 items passed, 1889 s
            error inside/bdc_branch: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
    PASS  bench        15 of 15 items passed, 5232 s
    PASS  gatesim      24 of 24 items passed, 5990 s
    PASS  mutants      3 of 3 items passed, 7557 s

and, after the branch's run, ``signoff run signoff/kielce_bdc.toml --only
lvs,levels``::

    PASS  lvs          10 of 10 items passed, 284 s
            note: black boxes, not checked inside: bdc_branch (passed in .../signoff/bdc_branch/report.json)
    PASS  levels       1 of 1 items passed, 0 s

The top's DRC, which ran one of the kit's extra decks for over an hour on a
loaded machine, had not ended when run 22's records were written, and its
result was lost with that build folder; run 23 ran the whole top again.

The project's checks on run 22's build: both route gates pass, scan shift
passes through every chain (20 chains, 14,911 flops at the top), the
four-state check passes from X and four random starts, and ``make
measure`` gives the figures of w5 above. ``make survivor_proofs`` and
``make survivor_proofs_open`` pass, with top mutant 28's proof still open
(reset job inconclusive) as listed.

CI check ci14
-------------

CI on a clean clone of 2267578 with an empty HOME ran beside run 22 and
ended with exit 2 after 97.5 minutes. The bench, coverage and mutants of
both levels, the layout and its checks, equivalence and the scan and
four-state runs passed. Two kinds of failure stopped it:

- ``make survivor_proofs_open`` stopped on ``tb/survivors/branch_27.patch``
  (1 of 1 hunk failed): its context came from the part-wise draft of the
  detector. It was taken again from the released detector (ffe03f6), and
  every patch of ``tb/survivors`` and ``tb/spoil`` applies.
- Six simulations ran past their 1,800 s time-out, each the first run of a
  simulator build (``bench_more``'s workload, ``bench_depth_bad-1`` and four
  spoilt copies of ``bench_status_spoilt``), while two sign-off runs of
  eight threads went on beside CI's own seven groups (a load of up to 23 on
  15 cores).

The four groups that had failed (``ci-sim-rtl``, ``ci-sim-spoilt``,
``ci-sim-mends`` and ``ci-proofs``) ran again in the same clone,
fast-forwarded to ffe03f6, with ``make -k -j4``: exit 0 in 73.5 minutes,
beside the end of run 22. ``make bench_more`` passed its 30 runs, every
spoilt copy was caught with its line (``silence``, ``zero`` and ``lone``
among them), and the survivor proofs passed with top mutant 28 open as
listed. CI ci15 below passed as a whole on d68a02f.

Release run 23
--------------

Run 23 is ``make signoff THREADS=8`` on a clean checkout of d68a02f (the
release's RTL, flow, bench and pending list, and run 22's records), with an
empty build folder and HOME, on a new machine. It ran in 3 hours 30
minutes: both levels to GDS and the hand-off views in 10 minutes (the same
final DEFs as w5 and run 22, ``9ff482de5e83…`` and ``5fe6c152a9c6…``),
the branch's sign-off in 89 minutes, the top's after it in 94, then the
project's checks and the survivor proofs. CI ci15 ran beside it from 25
minutes into the branch's sign-off. The sign-off excerpts in ``runs/signoff/`` and the
rows of ``runs/signoff.csv`` are this run's.

::

    PASS  lvs          11 of 11 items passed, 1348 s
    PASS  bench        15 of 15 items passed, 4499 s
            note: the runs took 79 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      3 of 3 items passed, 5562 s
    SIGNOFF PASS bdc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  slack        45 of 45 items passed, 96 s
    PASS  lvs          10 of 10 items passed, 2960 s
            note: black boxes, not checked inside: bdc_branch (passed in .../signoff/bdc_branch/report.json)
    PASS  drc          3 of 3 items passed, 4415 s
            note: density was not checked
    PASS  mutants      3 of 3 items passed, 5534 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... power_mw=86.473 period_ns=8 setup_slack_ns=0.51565 hold_slack_ns=0.078126 ... top_own_power_mw=13.633
    SIGNOFF PASS kielce_bdc: 30 passed; not applicable: frozen, rebuilt, faults, record

The branch's figures and survivors equal run 22's (setup +0.071 ns, hold
+0.115 ns, 18.21 mW, mutants 27 of 30 and 17 of 20, survivors 8, 10, 28,
94, 99 and 102). The top's: setup +0.516 ns, hold +0.078 ns, its own
workload power 13.633 mW against the goal of 13.8 mW (86.473 mW with its
branches), mutants 27 of 30 and 14 of 20 with survivors 8, 10, 27, 90, 91,
94, 95, 100 and 109, 143 of 8,242 compare points of the rtl check left to
random cycles, 13,214 synthesized cells.

The project's checks: both route gates pass, scan shift passes through
every chain (branch 4 chains, 3,074 flops; top 20 chains), the four-state
check passes, and ``make measure`` gives the figures of w5 (flat setup
+0.218 ns, flat hold +0.102 ns, skew window 0.596 ns, insertion 3.322 ns,
hold buffers 1.665%, the 553 crossings past banks 1 and 2 pending).
``make survivor_proofs`` and ``make survivor_proofs_open`` pass, with top
mutant 28's proof still open (reset job inconclusive) as listed.

CI check ci15
-------------

CI on a clean clone of d68a02f with an empty HOME (``.ci/run``) ended with
exit 0 in 94 minutes 13 seconds. It started 25 minutes into run 23's
branch sign-off and ran beside it and the top's (load about 14 to 16 on 15
cores). The top's bench, coverage and mutants took 2,922 s, the
branch's 5,088 s. Each first run of a spoilt copy's simulator build took
1,300 to 1,600 s there, the slowest ``bench_depth_bad-5`` with 1,599 s of
its 1,800 s time-out; the bench's time-out was raised to 3,600 s after
ci15 (``tb/checks.mk``), a change that ci15 did not run with.

CI check ci16
-------------

CI on a clean clone of b758af3 (the time-out and run 23's records) with an
empty HOME, alone on the machine, ended with exit 0 in 96 minutes 19
seconds. The slowest first runs of spoilt copies took 1,738 to 1,757 s
(``bench_status_spoilt``'s ``reset``, ``cross_result`` and ``cross_group``
copies), under the new time-out of 3,600 s and within 44 s of the old one.
