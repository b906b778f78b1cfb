Release 2.4: a false start ahead of a bootstrap (runs w6, w7, d1, 24)
=====================================================================

Release 2.4 mends the part of review case B8 that release 2.3 left: a
false start that a branch takes in frame data ahead of a bootstrap. The
change is in the top's lockstep, so the top was laid out again, and the
branch, whose layout is release 2.3's, was signed off again with the new
bench. This record covers the work runs w6 and w7 (eight threads, the
project's own build folder), the partial sign-off d1, the release run 24
on a clean checkout and the CI check ci17.

A false start ahead of a bootstrap
----------------------------------

In release 2.3 the first start to close became the current bootstrap, and a
later start that held one enabled branch alone while the current bootstrap
was in progress was dropped. A start in frame data ahead of the bootstrap
therefore became current, and when a single branch took the real sync
while it was in progress, that start was dropped and the bootstrap gave no
result. The model's new case ``falseahead`` (``CTRL`` 0x33,
``DET_THRESHOLD`` 2, frame data and an A/321 bootstrap of 0x032, 0x0D2 and
0x0F6 whose sync's A ends at sample 14,567) has branch 1 accept a sync in
the frame data and branch 0 the real one. On release 2.3's RTL:

::

    BENCH FAIL falseahead: 0 results, expected 3 (cycle 546136)

The lockstep cannot tell a false start from a real one when it closes, but
the bootstrap's results can. A start that closes while the current
bootstrap is in progress with an enabled member left now waits until one
of its branches is ready with a profile, outside the 2,048 cycles after a
``prof_go``, when the last group's result is known. It replaces the current
bootstrap unless that has given a result (``res_valid``) in the last
131,072 cycles, and is dropped otherwise. A false start ahead of a bootstrap
has no result, so the real start replaces it. A branch that misses the sync
and takes signaling symbol 1 for one (``falsestart``) is ready about two
symbols after the sync, after the bootstrap's first result, and is
dropped as before. The rule needs an 18-bit count of the time since the last
result, the waiting start's mask and one bit that marks the last group as
the current bootstrap's.

A first version counted the time from the ``prof_go`` of the group that gave
the result, by loading the hold-off count at ``res_valid``. The survivor
proof of top mutant 7 (the hold gate's test enable inverted, which keeps the
hold-off count running while the lockstep is idle) then gave no answer in
426 s, since with ``res_valid`` a free input of the lockstep that count
became visible. The released RTL counts from ``res_valid`` itself, mutant
7's proof passes again in 25 s, and the model adds the 1,130 cycles from
``prof_go`` to ``res_valid``.

``earlystart`` changes its expected groups: tuner 3, 600 samples ahead of
the others, opens a start alone that becomes current, its first group gives
a result before the others' first profile is ready, and their start is
dropped. Release 2.3 let their start of three branches replace it. The bits
and peak bins of the three results are unchanged, and every group now holds
branch 3 alone. The interface lists this with the processor's other
consequences.

Layout
------

The top's synthesis gives 13,444 cells (13,214 in release 2.3). The branch's RTL did not
change, and both work runs rebuilt its layout to the same final DEF as
release 2.3 (``9ff482de5e83…``).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Top's final DEF
     - Flow setup / hold (ns)
     - Sign-off slack, setup / hold (ns)
   * - w6
     - 83f131e, results counted from the group's ``prof_go``
     - ``77f3c909a3da…``
     - +0.319 / +0.095
     - +0.457 / +0.123
   * - w7
     - 49ec9ca, results counted from ``res_valid``
     - ``99a16ed6f95b…``
     - +0.306 / +0.115
     - +0.454 / +0.107

On w7, ``make measure`` gave flat setup +0.218 ns (the branch's path, as in
release 2.3), flat hold +0.069 ns (fast; +0.105 ns between registers), a
skew window of 0.560 ns, insertion 3.365 ns, hold buffers 1.564%, branch
utilization 61.5% and every budget group covered, with 553 signals past
banks 1 and 2 against 481 tracks (pending). The skew window now meets
release 1.1's 0.566 ns, and the insertion delay is 5 ps over release 1.1's
3.360 ns.

The partial sign-off d1 (``signoff run signoff/kielce_bdc.toml -j 6 --only
lock,design,bench,coverage,mutants`` on a clean clone of 49ec9ca, before the
new cases) passed its bench (121 s of runs), coverage and mutants, with the
same survivors as release 2.3's draw: 8, 10 and 27 (all) and 90, 91, 94,
95, 100 and 109 (control).

Release run 24
--------------

Run 24 is the release's sign-off: ``make signoff THREADS=8`` on a clean
checkout of c6792af with an empty build folder and HOME. A first start
without ``PDK_ROOT`` in the environment stopped at once in the branch's
synthesis, whose script reads the kit's folder from it. The Makefile now
exports its defaults (c8205af), and run 24 was started again with
``PDK_ROOT`` and ``FLOW_HOME`` set. It built both levels to GDS with the
final DEFs of w7 (``9ff482de5e83…`` and ``99a16ed6f95b…``) and the hand-off
views, whose check passed, signed off the branch (about 130 minutes, beside
ci17) and then the top (138 minutes), and ran the project's checks.

::

    SIGNOFF PASS bdc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: ... power_mw=18.21 period_ns=8 setup_slack_ns=0.071123 hold_slack_ns=0.1147 ...
    PASS  mutants      3 of 3 items passed, 8142 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... synth_cells=13444 ... power_mw=86.551 period_ns=8 setup_slack_ns=0.45362 hold_slack_ns=0.10661 ... top_own_power_mw=13.711
    SIGNOFF PASS kielce_bdc: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (run 23)
     - Release 2.4 (run 24)
   * - top setup / hold (sign-off, ns)
     - +0.516 / +0.078
     - +0.454 / +0.107
   * - top's own workload power (goal 13.8 mW)
     - 13.633 mW
     - 13.711 mW
   * - top's synthesized cells
     - 13,214
     - 13,444
   * - top's bench runs
     - 106 s
     - 139 s
   * - flat hold, fast (all paths / between registers, ns)
     - +0.102
     - +0.069 / +0.105
   * - skew window / insertion (ns)
     - 0.596 / 3.322
     - 0.560 / 3.365

The branch's figures are run 23's: setup +0.071 ns, hold +0.115 ns, 18.21
mW, mutants 27 of 30 and 17 of 20, bench runs 100 s (79 s). The project's
checks on run 24's build gave the figures of w7: the route gates, scan
shift (20 chains, 14,934 flops; branch 4 chains, 3,074 flops) and the
four-state check pass, and ``make measure`` gives the figures above with
553 signals past banks 1 and 2 (pending). The survivor proofs ran last (below).

CI check ci17
-------------

ci17 ran ``.ci/run`` on a clean clone of a5fd8bd with an empty HOME,
beside run 24, and failed after 147 minutes on one spoilt-copy check:

::

    bench_mend_spoilt-membership-stale: FAIL, the spoilt input was not caught (exit code 0, 1 pass lines, no line matching '^BENCH FAIL result symbol 1 bits 36, expected bits 165')

The copy lets groups take ready profiles whatever their bootstrap. In
``stale``'s part with the second sync lost, the second start now closes
just after ``CTRL`` enables branch 3, which is still a member of the first
bootstrap, so the start waits, and branch 3's old profile forms a group of
the first bootstrap that repeats its symbol 1 and is discarded, with or
without the rule. On the same copy (ci17's build), ``falseahead`` fails with
``falseahead: 1 results, expected 3 (cycle 546136)``, so that run now
catches the copy, and ``stale`` stays as a listed miss that must pass on it
(5496d4a). ``make bench_mend_spoilt-zero`` with the new table passed in
ci17's build, and the sets that ci17 had not started after the failure
(``fall``, ``ahead``, ``pn_order``, ``decoder`` and the mutant set) then passed in ci17's build (``make -j5 bench_mend_spoilt-fall
bench_mend_spoilt-ahead bench_mend_spoilt-pn_order bench_mend_spoilt-decoder
bench_mutant_spoilt``, 47 minutes).
Every other group of ci17 passed: both levels' bench, coverage and mutants,
the layout and its checks, equivalence, scan shift, the four-state check,
``make bench_more``, the status copies and the survivor proofs (top
mutant 28 open as listed).

Not run or open
---------------

- A false start less than ``GO_TIMEOUT`` cycles ahead of the real syncs
  still opens the start that they join. A bootstrap whose groups give no
  result for 131,072 cycles gives way to a waiting start, which may be
  false.
- The bench cannot see a group's members, so ``earlystart``'s members are
  checked only by the model. ``falseahead4`` was not run on release 2.3's
  RTL, since the run stops at ``falseahead``'s failure, and its false
  start's third group, which only release 2.3's rule forms, sits at a
  peak/mean of 63.87 against the threshold of 64.
- CI on the landed commit has not been run whole after 5496d4a: ci17
  failed before it, and the checks it had not run were run apart.
- Flat setup and the insertion delay stay short of release 1.1's figures,
  and the SRAM crossing count stays pending.

Survivor proofs of run 24
-------------------------

The survivor proofs, the last step of run 24, passed: every mutant that
is expected equal is proved equal and every one expected to differ is
rejected, with top mutant 28 open as listed (no answer within its 300 s
budget), and the proofs of ``make survivor_proofs_open`` and the product
bound with its spoilt input behaved as expected. Run 24 ended with exit 0
after 4 h 54 min.
