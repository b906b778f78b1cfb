Release 2.5: separate starts in the lockstep (runs w8, w9, 25)
==============================================================

Release 2.5 mends what release 2.4 left of review case B8. The change is in
the top's lockstep, so the top was laid out again, and the branch, whose
layout is release 2.3's, was signed off again with the new bench. This
record covers the work runs w8 and w9 (eight threads, the project's own
build folder), the release run 25 on a clean checkout and the CI check
ci18.

Cause
-----

Release 2.4 kept one current bootstrap and at most one waiting start, and
decided which of them kept the branches' profiles by which start came first
and whether the current bootstrap had given a result in the last 131,072
cycles. That cannot tell a false start from a real one. Three cases with
legal input lost every result of the real bootstrap: a false start's lone
group that cleared ``PEAK_THRESHOLD`` kept the bootstrap (``falsepeak``), a
second false start that closed while the real start waited took its place
(``falsetwice``), and a real bootstrap whose first symbols stayed below the
threshold gave way to a waiting false start (``fade``, with ``GO_TIMEOUT``
16,000). A false start's ``prof_go`` also streamed away a waiting real
member's profile, since every branch streamed on every ``prof_go``
(``heldprofile``).

Fix
---

Starts are kept apart. Each branch carries a member bit and a 2-bit tag
that names its start, and a closing start takes the lowest free tag. Each
start forms its groups from its own enabled members and keeps the discard
rule to itself (a group whose index is not above its start's last is
discarded). One time-out runs at a time, and while it runs a start whose
enabled members are all ready goes at once. ``prof_go`` reaches only the
group's branches and the branches that no other start holds, through a
stream mask that goes with the group mask through the hops. The waiting
start, the 18-bit count since the last result and the ``group_result``
input are gone. The model's lockstep follows the same rule, and its scenes
check each new case with the rule switched off.

The first version (49ec440) cleared a held slice's weighted beat after
``prof_go``. The bench's profile probe then failed ``falseahead4``, where
branches 1 to 3 sat out a group of branch 0:

::

    BENCH FAIL profile path: beat 0 of stream 8 sums to 10527 13188, which no group of weights gives (magnitudes 11 0 0 0 / 16 0 0 0)

A pair sum loads only when one of its two inputs is valid, so a pair whose
two branches both sat out kept its last sum, which the final sum added to
every beat. Each pair sum now takes a beat only with its own valid
(cf1da27), and the slice's clear is gone.

On release 2.4's RTL (its five changed files in a copy of the tree, with
the new bench and cases, and Verilator's error limit raised) each case of
``ownstarts`` fails:

::

    falsepeak: 1 results, expected 4 (cycle 403733)
    falsetwice: 0 results, expected 3 (cycle 789857)
    fade: 0 results, expected 1 (cycle 1163923)
    result symbol 2 bits 180, expected symbol 3 bits 217 (cycle 1448369)   (heldprofile)

The spoilt copy whose stream mask is all ones passes the first three and
fails ``heldprofile`` with ``result symbol 3 bits 217, expected symbol 1
bits 200 (cycle 1443089)``.

Other cases changed with the rule. ``timeout`` stops tuner 3 after its
sync, so that branch 3 is a member without profiles and the groups wait for
the time-out again. ``earlystart`` gives each symbol from both starts.
``offset`` takes ``GO_TIMEOUT`` 8,000, since its branch 2 decided the
second sync 5,717 cycles after branch 0, within the model's timing margin of
the 6,000-cycle window, where a start of its own would repeat symbol 1.
``stale`` and ``stale4`` expect ``STATUS`` bit 9 from the discarded group of
branch 3's old profile.

Bench build
-----------

The sign-off builds the bench with its own command at ``-O1``, and the
bench's main block, with every run's tasks inlined, came out as one
function that took the compiler about 26 minutes, in the bench check and in
every mutant. Each run is now a process of its own (10741ba). The largest
generated file fell from 12 MB to 2.9 MB, the sign-off's command line built
the bench in 52 s, and the 25 runs compared printed the same lines as before
but for the ``$finish`` line number. A first start of run 25 on 5f173d8,
before this change, was stopped in the branch's sign-off after its bench
check had taken 2,694 s.

Layout
------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Top's cells
     - Top's final DEF
     - Flow setup / hold (ns)
     - Sign-off slack, setup / hold (ns); top's own power
   * - w8
     - 49ec440, the slice's clear
     - 13,840
     - not kept
     - +0.120 / +0.106
     - +0.171 / +0.104; 13.443 mW
   * - w9
     - cf1da27, pair sums with their valids
     - 13,883
     - ``20a5968f23e5…``
     - +0.366 / +0.122
     - +0.497 / +0.130; 13.701 mW

w8 and w9 ran ``signoff run signoff/kielce_bdc.toml --only`` with slack,
electrical and power (w8 also parasitics and corners), which passed. The
branch's RTL did not change, and run 25 built its layout to the same final
DEF as release 2.3 (``9ff482de5e83…``).

Release run 25
--------------

Run 25 is the release's sign-off: ``make signoff THREADS=8
SIGNOFF_JOBS=10`` on a clean checkout of 10741ba with an empty build folder
and HOME, ``PDK_ROOT`` and ``FLOW_HOME`` set. It built both levels to GDS
in about six minutes, with the final DEFs of w9 (``9ff482de5e83…`` and
``20a5968f23e5…``) and the hand-off views, whose check passed, signed off
the branch (24 minutes) and then the top (26 minutes), and ran the
project's checks.

::

    PASS  mutants      3 of 3 items passed, 1430 s
    SIGNOFF PASS bdc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  bench        15 of 15 items passed, 261 s
            note: the runs took 115 s in all; over 40 s makes gatesim and mutants slow
    PASS  mutants      3 of 3 items passed, 1275 s
    figures: ... synth_cells=13879 ... power_mw=86.541 period_ns=8 setup_slack_ns=0.49672 hold_slack_ns=0.12967 ... top_own_power_mw=13.701
    SIGNOFF PASS kielce_bdc: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4 (run 24)
     - Release 2.5 (run 25)
   * - top setup / hold (sign-off, ns)
     - +0.454 / +0.107
     - +0.497 / +0.130
   * - top's own workload power (goal 13.8 mW)
     - 13.711 mW
     - 13.701 mW
   * - top's synthesized cells
     - 13,444
     - 13,879
   * - top's mutants, all / control
     - 27 of 30 / 14 of 20
     - 28 of 30 / 15 of 20
   * - bench runs, branch / top
     - 100 s / 139 s
     - 71 s / 115 s
   * - mutant check, branch / top
     - not kept / 8,142 s
     - 1,430 s / 1,275 s
   * - flat hold, fast (all paths / between registers, ns)
     - +0.069 / +0.105
     - +0.105 / +0.105
   * - skew window / insertion (ns)
     - 0.560 / 3.365
     - 0.555 / 3.342
   * - hold buffers
     - 1.564%
     - 1.998%

The branch's survivors are release 2.3's (8, 10 and 28; 94, 99 and 102).
The top's are 8 and 10 (all) and 90, 91, 94, 95 and 100 (control). The
project's checks: the route gates of both levels pass, scan shift (20
chains, 14,926 flops; branch 4 chains, 3,074 flops) and the four-state check
pass, and ``make measure`` gives flat setup +0.218 ns (the branch's path, as
before), the figures above, branch utilization 61.5%, every budget group
covered (3.120 ns left inside the branch at ``sts_valid``) and 553 signals
past banks 1 and 2 (pending). The top's hold cells grew to 1,313, which
takes the hold buffers to 1.998% of the cell area, just under the limit of
2%.

Survivor proofs of run 25
-------------------------

The survivor proofs, the last step of run 25, ran beside the CI check ci18
at a load of about 25 on 15 cores. Every mutant expected equal was proved
equal and every one expected to differ was rejected, with top mutant 28
open as listed (no answer in 261 s of its 300 s budget). Top mutant 7, the
lockstep's hold gate with its test enable inverted and the mutation of
survivor 8 of this draw, took 881 s, past its old budget of 600 s, which is
now 1,800 s. The proofs of ``make survivor_proofs_open`` behaved as
expected. Run 25 ended with exit 0 after 1 h 21 min.

CI check ci18
-------------

ci18 ran ``.ci/run`` on a clean clone of 9caf46d, whose code, bench and
cases are the release's, with an empty HOME, beside the project's checks
and survivor proofs of run 25 (a load of up to about 28 on 15 cores). It
passed in 43 minutes (exit 0): both levels' sign-off bench, coverage and
mutants, the simulation pool with every spoilt copy and spoilt input caught
by its line (35 of them), ``make bench_more`` and the gate check, the layout
and its checks, equivalence, scan shift and the survivor proofs, top mutant
7 in 768 s and 28 open as listed (no answer in 245 s). CI on the landed
commit, which adds only records and notes to 9caf46d, has not been run.

Not run or open
---------------

- A false start less than ``GO_TIMEOUT`` cycles ahead of the real syncs
  still opens the start that they join.
- A branch whose sync comes more than ``GO_TIMEOUT`` cycles after the
  start's opening gives the same symbols' results again (review case B10).
- Flat setup +0.218 ns stays short of release 1.1's +0.275 ns, and the SRAM
  crossing count stays pending. Hold buffers are at 1.998% of the cell
  area, against the limit of 2%.
- The top's survivors 10, 90, 94, 95 and 100 have no proofs of their own.
