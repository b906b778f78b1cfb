Kielce-BDC release 1.1
======================

Release 1.1 hands ``kielce_bdc`` to chip integration again, with the same
RTL, outline and ports as release 1.0 and a new layout of both levels. The
design is commit 6f2f614, and commit f702895 adds bench checks only. ``make
signoff THREADS=8`` on a clean checkout of f702895 (run 11) builds both
levels from RTL to GDS, the hand-off views and their check, runs the sign-off
command at both levels and the project's own checks. Its figures are in the
README's table.

Signed off
----------

The sign-off command gives SIGNOFF PASS at both levels in that run:

.. list-table::
   :header-rows: 1

   * - Level
     - Checks
     - Setup / hold (ns)
     - IR drop
     - Coverage, lines / branches
     - Mutants, all / control
   * - ``bdc_branch``
     - 29 passed
     - +0.391 / +0.008
     - 0.108%
     - 97.7% / 98.2%
     - 27 of 30 / 18 of 20
   * - ``kielce_bdc``
     - 30 passed
     - +0.498 / +0.163
     - 0.170%
     - 98.1% / 97.9%
     - 28 of 30 / 17 of 20

DRC and LVS are clean at both levels, the equivalence of each final netlist
with its RTL is proved, and both locked goals hold: the die is 6,942,763 um²
(limit 6,942,800) and the profile takes 30,236 cycles of the bench's
workload (limit 50,000). One of the project's own checks stays open (below),
so by the project's rule the design is not signed off in full.

What changed since release 1.0
------------------------------

* The top's registers at the branch pins (765) are placed in the rows above
  their pins before global placement and stay fixed. In release 1.0 some of
  them, or the repair's buffers in front of them, stood in the channels
  between the branches or in the south strip.
* The branch's port budgets widen ``-max`` by 1.68 ns and ``-min`` by
  0.23 ns, and were derived again from the top with the fixed registers.
  The branch built against them is covered on all 23 groups by the top laid
  out around it, which closes the open item of release 1.0.
* The bench swaps tuner files in ``offset`` and ``overlap`` and runs
  ``acquire`` at the branch level too, which catches three more mutants.
* Flat timing moved from +0.237 to +0.275 ns setup and from +0.092 to
  +0.064 ns hold. Hold buffers rose from 1.40% to 1.85% of the cell area, and
  the skew over every sink from 0.487 to 0.566 ns, because the top's capture
  registers now stand next to the branch pins.

Open
----

This stands in ``signoff/pending`` with its figures:

* Branch utilization after scan insertion is 62.2% against the plan's 62%
  (``measure_utilization_bdc_branch``). Three attempts are recorded in
  ``runs/2026-12-23-branch-utilization.rst``. The one that reached 61.4%
  missed setup by 0.189 ns and crowded transform half 0's channel, so the
  outline and the RTL stay as in release 1.0.

Known weaknesses, not listed as misses:

* The branch's hold at the fast corner is +0.008 ns on one scan input of the
  transform, and the top's ``rst_n`` arrives 0.03 ns inside the branch's
  budget.
* Review cases T3, T5 and T6 stay open (``doc/design_review.rst``).
* Mutant survivors that the bench does not catch, with the reason for each,
  are in ``tb/README.rst``.
