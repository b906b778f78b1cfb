Kielce-BDC release 2.5
======================

Release 2.5 revises the top's layout. Starts are kept apart in the top's
lockstep, so a false start costs only its own branches' profiles, whether
it comes before, during or after the real syncs and however many come
(review case B8). The branch's RTL is unchanged and its layout is release
2.3's (final DEF ``9ff482de5e83…``), signed off again with the new bench.

The release's sign-off is run 25 of the table of runs: ``make signoff
THREADS=8 SIGNOFF_JOBS=10`` on a clean checkout of 5f173d8 with an empty
build folder and HOME. It built both levels to GDS (final DEFs: branch
``@BRANCH_DEF@``, top ``@TOP_DEF@``) and the hand-off views, whose check
passed, signed off the branch and then the top, and ran the project's
checks.

Signed off
----------

@SIGNED@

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
  group goes while a real member waits with its profile). @OLD_RTL@
  ``timeout`` now stops tuner 3 after its sync, so its groups wait for the
  time-out again, ``earlystart`` expects each symbol from both starts, and
  ``offset`` takes ``GO_TIMEOUT`` 8,000 for its tuners' skew. The spoilt
  copies ``separate_starts`` and ``held_profiles`` undo the two new rules.
- Bench build. The bench's program file is compiled without optimization
  and every other file on its own, which takes a build from about 27
  minutes to about 1.5, and CI runs in four groups.

Open
----

@OPEN@
