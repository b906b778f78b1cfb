Survivor proofs after release 2.1
=================================

Release 2.1 left nine of the thirteen survivors of the sign-off's draws
resting on reading the RTL, because the equivalence checker gave no answer
on them, and the four proofs that it did give had been run by hand from
copies that were not kept. No RTL, layout script or sign-off configuration
changed in this work, so no layout was built and the release figures stand.
Every run here was on this machine on 25 December 2026.

Proofs from committed files
---------------------------

Each survivor's edit is now a patch against ``rtl/`` in ``tb/survivors/``.
``make survivor_proofs`` synthesizes each patched copy and proves it
against the RTL after an 8-cycle reset with the equivalence checker, and
``make survivor_proofs_open`` does the same for the survivors that the
checker left open with Yosys and SymbiYosys standing in. Both are in CI and
in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Time
     - Outcome
   * - p1a
     - ``make survivor_proofs``, three proofs side by side, two threads each
     - 653 s
     - fails: 7 and 28 without an answer
   * - p1b, p1c
     - the same, one proof at a time on six threads
     - 813 s, 831 s
     - fails: 28 without an answer (632 s), all others as expected
   * - p1d
     - the same on eight threads
     - 265 s
     - passes: 7, 23, 28, 91 and the two G6 gates proved equal, 21 and the
       link's error queue without reset rejected
   * - p2
     - ``make survivor_proofs_open``
     - 6.2 min
     - passes: 100, 94 and 102 proved, 96, 109 and 27 proved under stated
       assumptions, every spoilt twin fails
   * - p3
     - ``make survivor_proofs_open`` with ``weight_order``, ``pass_order``
       and the new jobs of 8 and 99
     - 7.8 min (8.1 min in a repeat from an empty folder)
     - passes: A1 and A2 proved at the branch in two jobs, so 96 and 109
       are proved outright; 8 and 99 proved; every spoilt twin fails

The checker's search depends on its thread count: 28 found no relation
between the registers at two, four or six threads (up to 1,024 s) and is
proved in 93 s at eight. The target therefore runs one proof at a time on
eight threads.

Mutants 9, 8 and 99 gave no answer from ``abc pdr`` in 600 s each at the
whole branch, and the assumption A2 of 96 and 109 (every ``last`` of the
weight unit after a ``start``) none in 1,200 s at the reference unit and
900 s at the branch. The bench's probe now checks A2 in every run: ``make
bench_more`` runs all 17 bench runs with it in 4.1 min and meets 76
``last`` strobes, none out of order, and ``make bench_order_bad`` sees it
fail on a reference unit that ends the weight with every pass::

   bench_order_bad: caught as expected (160.5 s): BENCH FAIL weight order: branch 1's weight unit sees last without a start since the last one (probe cycle 208842)

Run p3 then proved A2 in two jobs that close by k-induction over two clock
cycles once they carry the right lemmas. ``weight_order`` proves A1 and A2
at the reference unit, given that ``pass_start`` never comes while
``pass_done`` is high or a product is handed over, and ``pass_order``
proves that condition at the whole branch from the sequencer's forward state
and its ``op_finished`` flag. The lemma that closed the first job says that
the second stage holds the first half of a product only while the first
stage holds the same carrier; the earlier one allowed two final carriers in
flight, which is the trace that k-induction had found. Mutants 8 and 99
closed the same way, 8 with a count of cycles since the transform's last
start and 99 with lemmas on the sequencer's states while a sync pass is
open. The job of 8 that gave no answer had compared ``est_weight`` in every
cycle, which the mutant does change while the weight is busy. It now
compares it with ``est_valid``, as the slice takes it. Mutant 9 was not
proved: its reference unit starts a pass at the end of the load, so the two
copies' reference registers and their reads of the stored word differ for
the whole forward transform, and a proof needs a model of each copy's SRAM.

CI
--

Run ci5, ``.ci/run`` on a clean clone of 5a11657 with an empty HOME, had
every group but the proofs done after about 17 minutes. Then SymbiYosys
stayed in its poll loop for 11 minutes after writing its verdict on
``load_idle`` (PASS), with its losing engine already stopped, and again for
8 minutes after the spoilt twin of 96 had failed as expected. Such a job
would have counted as a time-out at its 900 s budget, so the run was stopped
there. Neither stall showed in the same target run alone in the work tree.
The proof script then ended a job 20 s after the verdict was written. In
run ci6 (108143e) that ended four stalls, but the spoilt twin of 94 stalled
for 9 minutes before writing any verdict, after ``abc pdr`` had found its
trace, while its second engine was being stopped, and the run was stopped
there. Every stall came after SymbiYosys stopped a job's second engine, so
each job now runs one engine, the one that proved or refuted it first when
both ran. ``make survivor_proofs_open`` then passed in 6.9 minutes with
an empty environment, as CI runs it, with no job over 12 s but 94's proof
(328 s).

Run ci7, ``.ci/run`` on a clean clone of ba6bd2e with an empty HOME,
passed in 18.1 minutes (1,088 s): the lock check, both benches with
coverage and mutants, the layout of both levels and the ECO top with their
checks, ``bench_more`` with the probe in all 17 runs, ``bench_order_bad``,
``make survivor_proofs`` (307 s) and ``make survivor_proofs_open``, with
every proof and every spoilt twin as expected.

STATUS reset with both bits set
-------------------------------

The ECO bench gained ``status_both`` in the ``status_group`` run (and so in
``link``): ``load_partial``'s case with ``ctl_out_ready`` low and no write,
so that after the third result both bits read 1, then a 10-cycle reset that
must clear both. ``make eco_bench`` passes with it on the patched RTL. The
``reset`` spoilt copy (no reset of bit 8) now has a set of its own and fails
in both of its runs::

   eco_bench_spoilt-reset-status_result: caught as expected (646.3 s): BENCH FAIL status_masked: after a reset with bit 8 set: register 00000007 reads 00000100, expected 00000000 (cycle 697550)
   eco_bench_spoilt-reset-status_group: caught as expected (27.3 s): BENCH FAIL status_both: after a reset with both bits set: register 00000007 reads 00000100, expected 00000000 (cycle 1525808)

Run so_eco5 is the ECO top's sign-off on this bench, ``signoff run
signoff/kielce_bdc_eco.toml -j 6 --only design,bench,coverage,mutants,gatesim``
in the work tree after ``make eco_sources``, while CI run ci8 ran beside
it. Every item passed::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        15 of 15 items passed, 1495 s
           note: the runs took 104 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 1536 s
   PASS  gatesim      24 of 24 items passed, 2456 s
   PASS  mutants      3 of 3 items passed, 3066 s

Coverage is 98.2% of lines and 98.0% of branches and the mutants 26 of 30
and 16 of 20, as in run 18, with the same survivors.

Run ci8, ``.ci/run`` on a clean clone of 27fad97, failed after 22 minutes:
the four spoilt ECO copies, building side by side while so_eco5 ran its
gate-level runs beside CI (load up to 26), each ran out of the 900 s that a
bench run was given before its Verilator build ended. The first run in a
build folder counts its build, so bench runs now time out at 1,800 s.

Run ci9, ``.ci/run`` on a clean clone of f72a7ee with an empty HOME and
nothing else running, passed in 24.3 minutes (1,456 s). The ECO's group
ended last: its four spoilt copies built side by side and were caught in
737 to 774 s, each with its line (``status_both`` among them), and then
``eco_bench`` and ``eco_bench_bad`` took another 11 minutes.

Flat hold with the ECO top
--------------------------

Run 18's flat hold at the fast corner is +0.096 ns with the ECO top against
+0.115 ns with release 2.0's, on the same input path from ``sd_in[104]``,
whose launch starts 19 ps earlier. From the two sessions' arrival lists
(``build/flat*/func_fast.arrivals`` of run 18) the cause is the reference
of the port budgets. The SDC takes the register whose clock arrival,
midway between early and late, lies nearest the mean, and the hold check
counts from that register's early arrival. In the ECO top the clock port's
net carries 0.06 fF more, 9,973 of the 12,663 listed clock pins arrive up
to 1 ps later, and the mean moves from 1.07513 to 1.07520 ns. The nearest
register moved from ``u_branch0/u_transform.g_half[1].u_bank0.rdata[29]``
(1.008 to 1.142 ns) to ``u_link.u_tx.job_tag[0]`` (0.990 to 1.161 ns). No
path or clock pin moved by more than 1 ps.

Not done
--------

- 9 still rests on reading, and 27 on a term count read from the
  detector's schedule.
- The proofs of 100 and 102 compare no output while the reset is low.
- The spoilt twins show that the proofs' environment produces traces for
  about 20 steps. No cover check shows that the deep proofs (94) are not
  over-constrained beyond that.
