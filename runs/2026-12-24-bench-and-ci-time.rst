Bench and CI time after release 2.0
====================================

Release 2.0's CI pre-check took 37 minutes on a clean clone, against an aim
of 30, and the top's bench runs took 71 s in its sign-off, against the bench's
guideline of 40 s. Every figure here was taken on this machine while two
other sessions ran sign-offs, mutants and equivalence jobs on it, so each
comes with the load average of the time.

Bench
-----

The clock gates were the cause. With the kit's latch as the cell model,
Verilator evaluated the enable logic of all 299 gates in its clock region
twice per edge, and ``callgrind`` put 69% of the ``workload`` run's 32.8
billion instructions there. The bench now takes its own model of the cell,
which takes the enable at the rising edge, and ``make bench_gate_check``
shows it equal to the latch at every rising edge of the 16 runs. The
details and the three attempts are in the bench notes (``tb/README.rst``,
clock gate model).

.. list-table::
   :header-rows: 1

   * - ``signoff run ... --only design,bench -j 4``, back to back, load 10 to 20
     - Branch (6 runs)
     - Top (12 runs)
   * - The kit's latch
     - 36.8 s
     - 94.6 s
   * - The bench's model
     - 22.6 s
     - 62.8 s

The same sign-off's gate-level runs passed with the model, 12 of 12 items at
the branch and 24 of 24 at the top, and the sign-off notes ``simulated by
the project's own models: sg13g2_slgcp_1``. Coverage and the mutants'
verdicts did not change: branch 28 of 30 and 17 of 20, top 26 of 30 and 16
of 20, lines and branches as before. The top stays over 40 s.

CI
--

The old ``ci`` ran the benches, coverage and mutants of both levels beside
the layout, and only then the checks on the layout in three groups. Measured
apart (load 12 to 28):

.. list-table::
   :header-rows: 1

   * - Part
     - Time
   * - ``ci-bench-kielce_bdc``, the kit's latch, 4 threads
     - 27.3 min (bench 7.1 min, mostly building it; mutants 20 min)
   * - ``ci-bench-bdc_branch``, the kit's latch, 4 threads
     - 15.9 min
   * - layout of both levels from RTL (release 2.0's build)
     - about 4 min
   * - ``ci-checks-layout``, ``ci-checks-equiv``
     - 1.9 and 1.3 min
   * - the old ``ci-checks-sim``
     - 15.4 min, five bench builds among them

The benches' 27 minutes and the simulations' 15 that followed them made up
most of the 37. Now five groups start together: each level's bench,
coverage and mutants, two groups of simulations that need no layout, and the
layout followed by its checks in groups of their own (``CI_BUILT_GROUPS``,
which the top's ECO stage can join). The top's mutants get 8 threads, and
``bench_late_bad`` runs on ``bench_more``'s build.

Two runs of ``.ci/run`` on a clean clone with an empty HOME were stopped from
outside, every process of the run at once with no failure before it, after
11 and 24.5 minutes. In the second (load 30 to 40) the layout of both levels
took 12.7 minutes and its checks were done at 16.3 minutes. The four other
groups were then measured side by side in the work tree (load 10 to 25),
and that run was stopped the same way at 16.5 minutes:

.. list-table::
   :header-rows: 1

   * - Group
     - Finished, or where it was when stopped
   * - ``ci-sim-spoilt``
     - done at 10.0 min
   * - ``ci-sim-rtl``
     - at 16.3 min, 13 of the 16 clock gate check runs done (the last three
       take about half a minute)
   * - ``ci-bench-kielce_bdc``, 8 threads
     - coverage done at 3.4 min, 41 of about 53 mutants done at 16.5 min
   * - ``ci-bench-bdc_branch``, 4 threads
     - coverage done at 8.7 min, 33 of about 52 mutants done at 16.5 min

At those rates the top's bench ends at about 20 minutes and the branch's at
about 21, so the whole ``.ci/run`` should take about 22 minutes with this
load, the branch's mutants last. That is an estimate from parts: no
``.ci/run`` of this arrangement ran to its end, and none ran with the
locked limits beside the clone, so the lock check was not applicable there.
