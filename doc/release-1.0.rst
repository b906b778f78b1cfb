Kielce-BDC release 1.0
======================

Release 1.0 hands ``kielce_bdc`` to chip integration: the top with its four
hardened ``bdc_branch`` partitions, at the frozen outline of 3,741.6 x
1,855.56 um in IHP SG13G2, 125 MHz. The design is commit 670930f; the
commits after it change documents and the hint synthesis of the
equivalence check, which CI runs and the sign-off does not read. ``make signoff THREADS=8`` on a
clean checkout of that commit builds both levels from RTL to GDS, the
hand-off views and their check, runs the sign-off command at both levels
and the project's own checks. Its figures are in the README's table.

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
     - +0.379 / +0.115
     - 0.113%
     - 97.7% / 98.2%
     - 26 of 30 / 18 of 20
   * - ``kielce_bdc``
     - 30 passed
     - +0.429 / +0.171
     - 0.124%
     - 98.1% / 97.9%
     - 27 of 30 / 16 of 20

DRC and LVS are clean at both levels, the equivalence of each final netlist
with its RTL is proved, and both locked goals hold: the die is 6,942,763 um²
(limit 6,942,800) and the profile takes 30,236 cycles of the bench's
workload (limit 50,000). Two of the project's own checks stay open (below),
so by the project's rule the design is not signed off in full.

The project's own checks on the same build: flat timing across both levels
at both corners and in both modes, the arrival report of every flop and SRAM
clock pin with its skew and insertion, hold-buffer area, the scan shift
simulation through every chain of the routed netlists, the four-state reset
check, and the hand-off check, in which fresh sessions load and time the
top's LEF and Liberty views and its netlist with SPEF as the chip would.

What changed since the first full pass
--------------------------------------

* The detector takes a fixed region with a growing bar and accepts a start
  only if its rule holds again over B; the model study gives no signaling
  symbol accepted in 1,960 late-start streams and a start within -61 to +55
  samples. The first-path search starts 128 samples early.
* The top holds a slice above each branch, and only narrow registered buses
  run along its strip; the combiner's magnitude and weight take one stage
  each. The top routes at the derived strip of 118.48 um, so the die meets
  its locked goal (6,942,763 um² against 6,942,800).
* The branch is laid out against port budgets derived from the top's
  arrivals, with a margin of 0.23 ns; its synthesis keeps the fixed split.
* The bench waits the requirement's 50,000 cycles before it judges silence,
  checks every profile beat at the peak search (5 cycles, at most 9), and
  has runs for a reset released during the sync symbol and for each end of
  the first-path range.

Open
----

These stand in ``signoff/pending`` with their figures:

* Branch utilization after scan insertion is 62.2% against the plan's 62%
  (``measure_utilization_bdc_branch``), after the detector's check, the
  stream select copies and synthesis's spread between runs; the outline
  stays as frozen.
* The branch's built port budgets do not cover the top laid out around it on
  7 groups, by up to 1.85 ns on ``cfg_addr`` (``measure_built_budgets``),
  because the slices' port registers move between layouts of the same top;
  flat timing passes with them.

Known weaknesses, not listed as misses:

* Review case T3: with automatic offsets on, a ``WIN_OFFSET``\ k written
  between a branch's sync and its estimate is added to the estimate; T5
  (two link cases without a stated outcome) and T6 (four constant bits in
  the combiner) stay open as well (``doc/design_review.rst``).
* Mutants that the bench does not kill at the top: 7, 24, 25, 98, 106, 107
  and 110 in the last draw; 25 is caught by the profile probe, which the
  sign-off's bench does not run.
* The scan bench's reset-pulse monitor does not see a pulse behind the
  routed reset buffer tree (the content check catches it instead).
* The branch closes with little margin; several post-freeze rebuilds showed
  that its placement moves more than its changes (the closure record).

Not checked
-----------

The kit's SRAMs are not checked inside by DRC, density is left to the chip,
and the top's IR drop takes the branches' power from their Liberty views (an
estimate). The fast SRAM view is characterized at -55 C, not at the fast
corner's -40 C. Scan capture is not simulated and there are no test
patterns.
