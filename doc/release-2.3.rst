Kielce-BDC release 2.3
======================

Release 2.3 is a full-layer revision of both levels. The detector no longer
takes a muted tuner's silence after a live signal for a sync, and one
branch's false start no longer costs the other branches their groups
(review cases B4 and B8). Both levels were laid out again from the new RTL
at release 2.2's outline and pins, and the branch is now synthesized as the
best of four draws.

SIGNOFF_SUMMARY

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

OPEN_ITEMS
