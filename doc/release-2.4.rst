Kielce-BDC release 2.4
======================

Release 2.4 revises the top's layout. A false start that a branch takes in
frame data ahead of a bootstrap no longer takes the bootstrap that another
branch finds (review case B8). The lockstep in the top changed, so the top
was laid out again. The branch's RTL is unchanged and its layout is release
2.3's (final DEF ``9ff482de5e83…``), signed off again with the new bench.

The release's sign-off is run 24 of the table of runs: ``make signoff
THREADS=8`` on a clean checkout of c6792af with an empty build folder and
HOME. It built both levels to GDS (final DEFs: branch ``9ff482de5e83…``,
top ``99a16ed6f95b…``) and the hand-off views, whose check passed, signed
off the branch and then the top, and ran the project's checks.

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
     - +0.454 / +0.107
     - its own workload power 13.71 mW against the goal of 13.8 mW (86.55
       mW with its branches); mutants 27 of 30 and 14 of 20

The branch passes every check, its twelve bench runs (100 s) among them,
with the survivors of release 2.3's draw: 8, 10 and 28 (all) and 94, 99 and
102 (control). The top passes every check too, its twelve bench runs (139 s), DRC
and LVS with the signed-off branch as a black box, levels and the goals
among them, with the survivors of release 2.3's draw: 8, 10 and 27 (all)
and 90, 91, 94, 95, 100 and 109 (control). Survivor 8 is the lockstep's
hold gate with its test enable inverted.

The project's checks on the release DEFs: the route gates of both levels pass, scan shift and
the four-state check pass, and ``make measure`` gives flat setup +0.218 ns
and hold +0.069 ns (fast; +0.105 ns between registers), a skew window of
0.560 ns, insertion 3.365 ns, hold buffers 1.564%, branch utilization
61.5% and every budget group covered, with the SRAM crossings at 553
against 481 tracks (pending).

What changed
------------

- Lockstep. A start that closes while the current bootstrap is in progress
  with an enabled member left no longer replaces the bootstrap or is
  dropped at once. It waits until one of its enabled branches is ready with
  a profile, outside the 2,048 cycles that follow a ``prof_go``, and then
  replaces the current bootstrap unless that has an enabled member left and
  has given a result (``res_valid``) in the last 131,072 cycles (interface,
  Profile lockstep). A start in frame data ahead of a bootstrap gives no
  result, so the real start replaces it, whether one branch or several took
  either. Release 2.3's case, a branch that misses the sync and takes
  signaling symbol 1 for one, is still dropped, since the bootstrap has
  given its first result by then. The next bootstrap's lone finder now
  replaces the bootstrap before it when more than about 1,600 samples of
  frame lie between them.
- Processor. A tuner more than ``GO_TIMEOUT`` cycles ahead of the others
  keeps the bootstrap alone once its first group gives a result, where
  release 2.3 let the others' start of two or more branches replace it, so
  ``GO_TIMEOUT`` must cover the tuners' skew. A bootstrap that gives no
  result for 131,072 cycles gives way to a waiting start.
- Documents. The plan's Detector section gives the start error of a run
  that restarts in a sync symbol's C with M up to 12% above |S| / 256 and
  the window's noise allowed for: n0 up to 520 (1 - T / 17.9) + 64 samples
  after the end of the first path's A for T of 3 and above (352 at T = 8),
  and anywhere after it at T = 1 and 2. The first-path range follows it.
  The model's study takes ``--restarts`` for these runs.
- Tests. The model's cases ``falseahead`` (``CTRL`` 0x33, branch 1 takes a
  sync in frame data 2,000 to 6,000 samples ahead of the real one, which
  branch 0 takes alone) and ``falseahead4`` (``CTRL`` 0x3F, branches 1 to 3
  take the false sync together), both at ``DET_THRESHOLD`` 2. The top's
  ``lockstep`` run takes them after ``earlystart``. ``falseahead`` fails on
  release 2.3's RTL (``falseahead: 0 results, expected 3``), and the spoilt
  copy that decides a closing start at once, as release 2.3 did, fails it
  (``make bench_mend_spoilt``, set ``ahead``). ``earlystart`` now expects
  branch 3 alone in every group.

Open
----

- The plan's SRAM crossing count (553 against 481 tracks past banks 1 and
  2), in ``signoff/pending``. Flat setup +0.218 ns and the insertion delay
  of 3.365 ns stay short of release 1.1's +0.275 ns and 3.360 ns. The skew
  window, 0.560 ns, now meets release 1.1's 0.566 ns.
- Review cases B9 and B10. A false start less than ``GO_TIMEOUT`` cycles
  ahead of the real syncs still opens the start that they join. A bootstrap
  whose groups give no result for 131,072 cycles gives way to a waiting
  start, which may be a false one.
- The bench cannot see a group's members, so ``earlystart``'s members are
  checked only by the model. ``falseahead4`` was not run on release 2.3's
  RTL, since the run stops at ``falseahead``'s failure.
- The spoilt copy ``membership`` is no longer caught by ``stale``, which
  stays as a listed miss, and is caught by ``falseahead`` instead.
- ``M > 0`` alone is covered only at ``DET_THRESHOLD`` 0, and the
  zero-sample repeat terms alone only by the detector's unit bench.
- The top's survivors of releases 2.2 to 2.4 have no proofs; top mutant
  28's proof of release 2.1's draw stays open.
- Both levels' bench runs stay over the 40 s guideline.
- Not checked: the strict antenna deck, the SRAMs' insides at DRC, density,
  scan capture, the clock gates' enables with under 1 ns of slack.
