Kielce-BDC release 2.3
======================

Release 2.3 is a full-layer revision of both levels. The detector no longer
takes a muted tuner's silence after a live signal for a sync, and one
branch's false start no longer costs the other branches their groups
(review cases B4 and B8). Both levels were laid out again from the new RTL
at release 2.2's outline and pins, and the branch is now synthesized as the
best of four draws.

The release's sign-off is run 23 of the table of runs: ``make signoff
THREADS=8`` on a clean checkout of d68a02f with an empty build folder and
HOME. It built both levels to GDS and the hand-off views, whose check
passed, signed off the branch and then the top, and ran the project's
checks. Its final DEFs are those of the first release run, 22, which had
run the top's sign-off beside the branch's and so gave the top no single
PASS line.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup / hold (ns)
     - Notes
   * - ``bdc_branch``
     - SIGNOFF PASS, 29 passed
     - +0.071 / +0.115
     - workload power 18.21 mW against the goal of 18.6 mW; mutants 27 of
       30 and 17 of 20
   * - ``kielce_bdc``
     - SIGNOFF PASS, 30 passed
     - +0.516 / +0.078
     - its own workload power 13.63 mW against the goal of 13.8 mW (86.47
       mW with its branches); mutants 27 of 30 and 14 of 20

The branch passes every check: its twelve bench runs (79 s), coverage,
mutants, the gate-level runs, equivalence, DRC, LVS, IR drop, electrical
and the goals. The top passes every check too, its twelve bench runs (106
s), DRC and LVS with the signed-off branch as a black box, levels and the
goals among them. The branch's draw leaves survivors 8, 10 and 28 (all) and
94, 99 and 102 (control), the same as release 2.2's. The top's draw leaves 8, 10 and 27
(all) and 90, 91, 94, 95, 100 and 109 (control); survivor 8 is the lockstep's
hold gate with its test enable inverted, and the new draw's survivors have
no proofs.

The project's checks on run 23's build: the route gates of both levels
pass, scan shift and the four-state check pass, and ``make measure`` gives
flat setup +0.218 ns and hold +0.102 ns (fast), a skew window of 0.596 ns,
insertion 3.322 ns, hold buffers 1.665%, branch utilization 61.5% and every
budget group covered, with the SRAM crossings at 553 against 481 tracks
(pending). The survivor proofs pass, with top mutant 28's listed open.

What changed
------------

- Detector. The rule also needs fewer than 64 zero samples (I and Q both 0)
  in its 520-sample window, and a term of the repeat sum whose sample or
  repeated sample is zero counts nothing (plan, Detector). A window that is
  mostly silence makes no start, and zeros compared with zeros no longer
  pass the repeat rule. A live signal gives the same sums as in release
  2.2, and no case's expected results changed.
- Lockstep. A ``det_valid`` takes its branch out of the current bootstrap
  and opens or joins a new start, whose window lasts ``GO_TIMEOUT`` cycles.
  When it closes, its branches become the members, unless it holds one
  enabled branch alone while the current bootstrap is in progress (131,072
  cycles from its promotion and from each of its groups) with an enabled
  member left. Such a start is dropped, so one branch's false start costs
  only that branch's profiles (interface, Profile lockstep). A branch that
  alone finds the next bootstrap within 131,072 cycles of the last group,
  while the others miss it, likewise loses that bootstrap's profiles.
- Documents. The plan gives the start error of a run that starts inside a
  sync symbol (n0 up to 520 (1 - T / 16) samples after the end of A, 260 at
  T = 8) and the first-path range that follows from it.
- Tests. The model's cases ``retune`` (live signal, 5,000 zero samples, then
  a bootstrap), ``falsestart`` and ``earlystart``; the branch's sign-off
  bench runs ``retune`` as its twelfth run, and the top's ``lockstep`` run
  goes on with the false-start cases. Each fails on release 2.2's RTL, and
  spoilt copies that undo each mend fail them (``make bench_mend_spoilt``,
  sets ``silence`` and ``lone``). The bench's hold probe follows the
  members of the current bootstrap only.
- Synthesis. The branch takes the best of four draws (``tools/README.rst``),
  since its area moves by about 2% with the draw and its outline leaves it
  at most 62% utilization.

Open
----

- The plan's SRAM crossing count (553 against 481 tracks past banks 1 and
  2), in ``signoff/pending``; flat setup +0.218 ns and skew 0.596 ns stay
  short of release 1.1's +0.275 ns and 0.566 ns.
- Review cases B9 and B10. ``GO_TIMEOUT`` is now also the window in which
  the branches' starts join, so the processor must set it for their spread.
- A branch that alone finds a bootstrap within 131,072 cycles of the last
  group of the one before, while the other members miss it, loses that
  bootstrap's profiles. A false start within ``GO_TIMEOUT`` cycles ahead of
  the real syncs joins them.
- ``M > 0`` in the rule matters only at ``DET_THRESHOLD`` 0 with fewer than
  64 zero samples in the window, and no run covers it alone. The
  zero-sample repeat terms are caught alone only by the detector's unit
  bench.
- The top's new survivors have no proofs; top mutant 28's proof of release
  2.1's draw stays open.
- Both levels' bench runs stay over the 40 s guideline (79 s branch, 106 s
  top in run 23).
- Not checked: the strict antenna deck, the SRAMs' insides at DRC, density,
  scan capture, the clock gates' enables with under 1 ns of slack.
