Kielce-BDC release 2.5
======================

Release 2.5 revises the top's layout. Starts are kept apart in the top's
lockstep, so a false start costs only its own branches' profiles, whether
it comes before, during or after the real syncs and however many come
(review case B8). The branch's RTL is unchanged and its layout is release
2.3's (final DEF ``9ff482de5e83…``), signed off again with the new bench.

The release's sign-off is run 25 of the table of runs: ``make signoff
THREADS=8 SIGNOFF_JOBS=10`` on a clean checkout of 10741ba with an empty
build folder and HOME. It built both levels to GDS (final DEFs: branch
``9ff482de5e83…``, top ``20a5968f23e5…``) and the hand-off views, whose
check passed, signed off the branch and then the top, and ran the
project's checks.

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
     - +0.497 / +0.130
     - its own workload power 13.70 mW against the goal of 13.8 mW (86.54
       mW with its branches); mutants 28 of 30 and 15 of 20

The branch passes every check, its twelve bench runs (71 s) among them,
with the survivors of release 2.3's draw: 8, 10 and 28 (all) and 94, 99 and
102 (control). The top passes every check too, its twelve bench runs (115
s), DRC and LVS with the signed-off branch as a black box, levels and the
goals among them. Its draw leaves 8 and 10 (all) and 90, 91, 94, 95 and 100
(control). Survivor 8 is the lockstep's hold gate with its test enable
inverted, the mutation whose proof ``make survivor_proofs`` runs as top
mutant 7, and 91 the enable of slice 2's weight gate without its reset
term, the mutation of top mutant 91's proof.

The project's checks on the release DEFs: the route gates of both levels
pass, scan shift (20 chains, 14,926 flops; branch 4 chains, 3,074 flops)
and the four-state check pass, and ``make measure`` gives flat setup +0.218
ns and hold +0.105 ns (fast), a skew window of 0.555 ns, insertion 3.342
ns, hold buffers 1.998%, branch utilization 61.5% and every budget group
covered, with the SRAM crossings at 553 against 481 tracks (pending).
The survivor proofs pass, with top mutant 28 open as listed: top mutant
7, the mutation of survivor 8, proved equal in 881 s beside a CI check on a
busy machine, where its budget is now 1,800 s, and 91 in seconds.

What changed
------------

- Lockstep. Each branch carries a member bit and a tag that names its
  start. A start takes a free tag when its window closes, and a branch's
  next ``det_valid`` takes it out of its start. Each start forms its groups
  from its own enabled members and keeps the discard rule to itself: a
  group whose symbol index is not above its start's last is discarded. One
  time-out runs at a time, and while it runs a start whose enabled members
  are all ready goes at once. ``prof_go`` no longer reaches an enabled
  member of another start, which keeps its ready profile, and the pair sums
  take each beat only with its own valid, so a branch that does not stream
  adds nothing. Release 2.4's waiting start, its count of the time since
  the last result and its current-bootstrap rule are gone.
- Processor. A false start's own groups may give results, with symbol
  indices counted from its false sync. A branch whose sync comes more than
  ``GO_TIMEOUT`` cycles after the start's opening gives the same symbols'
  results again from a start of its own, so ``GO_TIMEOUT`` must cover the
  spread of the branches' sync decisions (review case B10). ``STATUS`` bit 9
  also marks a group that leaves out an enabled branch of another start.
- Documents. The interface's Profile lockstep section, the plan's Lockstep
  and Combiner sections, review cases B6 and B8 and the model's notes give
  the new rule. The plan derives the longest wait of a held profile, 34,816
  cycles against at least 37,260 that a profile is held.
- Tests. The bench's run ``ownstarts`` takes four new model cases, each
  from its own reset, and the sign-off's ``lockstep`` run takes them after
  the falseahead cases: ``falsepeak`` (a false start's lone group clears
  ``PEAK_THRESHOLD`` before the real start's first profile), ``falsetwice``
  (a second false start closes while the real start of one branch waits),
  ``fade`` (``GO_TIMEOUT`` 16,000, symbol 1's A faded, a false start of the
  branch that missed the sync) and ``heldprofile`` (a false start's lone
  group goes while a real member waits with its profile). On release 2.4's
  RTL each of them fails (``falsepeak: 1 results, expected 4``,
  ``falsetwice: 0 results, expected 3``, ``fade: 0 results, expected 1``,
  and a missing result in ``heldprofile``).
  ``timeout`` now stops tuner 3 after its sync, so its groups wait for the
  time-out again, ``earlystart`` expects each symbol from both starts, and
  ``offset`` takes ``GO_TIMEOUT`` 8,000 for its tuners' skew. The spoilt
  copies ``separate_starts`` and ``held_profiles`` undo the two new rules.
- Bench build. Each run of the bench is a process of its own, so that no
  generated file holds every run's code, and ``tb/run.sh`` compiles every
  file on its own. A build takes about a minute and a half in ``tb/run.sh``
  (27 minutes before) and 52 s with the sign-off's command line, which took
  each level's sign-off from over two hours to under half an hour. CI runs
  in four groups.

Open
----

- The plan's SRAM crossing count (553 against 481 tracks past banks 1 and
  2), in ``signoff/pending``. Flat setup +0.218 ns stays short of release
  1.1's +0.275 ns. The skew window (0.555 ns) and the insertion delay
  (3.342 ns) now meet release 1.1's figures. Hold buffers take 1.998% of the
  cell area, just under the 2% limit.
- Review cases B9 and B10. A false start less than ``GO_TIMEOUT`` cycles
  ahead of the real syncs still opens the start that they join. A branch
  whose sync comes more than ``GO_TIMEOUT`` cycles after the start's
  opening gives the same symbols' results again from a start of its own.
- The bench cannot see a group's members, so members that do not change a
  result are checked only by the model.
- ``M > 0`` alone is covered only at ``DET_THRESHOLD`` 0, and the
  zero-sample repeat terms alone only by the detector's unit bench.
- The top's survivors 10, 90, 94, 95 and 100 of release 2.5's draw have no
  proofs of their own; top mutant 28's proof of release 2.1's draw stays
  open.
- Both levels' bench runs stay over the 40 s guideline (71 s and 115 s).
- Not checked: the strict antenna deck, the SRAMs' insides at DRC, density,
  scan capture, the clock gates' enables with under 1 ns of slack.
- CI ran whole on 9caf46d (ci18, exit 0 in 43 minutes), not on the later
  commits of records and notes.
