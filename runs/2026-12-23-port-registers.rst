Port registers at the branch pins and the branch budgets
========================================================

In the release the branch's budgets, derived from one layout of the top
with the 0.23 ns reserve, fell short of the top laid out around the branch
built with them on 7 groups, by up to 1.85 ns on ``cfg_addr`` (run 9).

Cause
-----

Tracing the worst bits in the release's top showed that the delay was not
in the slices' registers, which stood right above their pins, but in what
the repair put between them. ``u_slice1.branch_cfg_addr[1]`` drives both the
branch pin and the next flop's scan input, and the repair buffered that net
through ``load_slew4969``, which the legalizer had put at (941, 1432) um, in
the channel between branches 0 and 1 and 300 um below the strip. 115 cells
stood in those channels, several 1,500 um from their nets, including a
level of the clock tree, and 18 slice and hop registers had gone to the
south strip. The capture side moved for another reason. ``sts_valid`` and
``det_valid`` reach their registers through five or six gates and the hold
buffers of the data bits that share those registers, so the top's hold
repair sets their delay.

Fix
---

p1 places the top's registers at the branch pins before global placement
(``flow/top/port_registers.tcl``): the register that drives each input pin
and those up to two gates behind each output pin, 765 in all, in the first
16 rows above the pins, each within 120 um of its pins' mean position, and
fixes them. The worst landed 62.6 um away. p2 then widens each ``-max``
budget by 1.68 ns, the reserve and the largest move that p1 showed against
the release (1.45 ns on ``det_valid`` and ``rst_n``), keeps 0.23 ns on
``-min``, derives the budgets from p1's top, and builds the branch and the
top again.

.. list-table::
   :header-rows: 1

   * - Run
     - Branch
     - Top
     - Built budgets
     - Flat setup, hold (ns)
     - Hold buffers
   * - release (run 7)
     - release
     - release
     - 7 groups short, up to 1.85 ns (``cfg_addr``)
     - +0.237, +0.092
     - 1.40%
   * - 9 p1
     - release
     - port registers fixed
     - 3 short: ``tuner_q`` 0.46 ns, ``rst_n`` 0.25 ns, ``det_valid`` 0.51 ns
     - +0.237, +0.058
     - 1.55%
   * - 9 p2
     - release RTL on p1's budgets with 1.68 ns
     - port registers fixed
     - all 23 groups covered
     - +0.275, +0.064
     - 1.85%

In p1 the input groups fell to 0.85 to 0.87 ns (``cfg_addr`` from 3.24 ns),
and only the south pins (tuner), the reset and the capture side's valid
bits stayed above the built budgets. In p2 the branch closed in the flow at
+0.275 ns setup and +0.118 ns hold, the top at +0.368 ns and +0.154 ns.
Two groups moved again between p1 and p2: ``rst_n`` from 4.470 to 6.116 ns
and ``sts_valid`` from 4.637 to 5.293 ns. Both stay inside the built
budgets (6.15 and 6.32 ns), ``rst_n`` by only 0.03 ns, so the reset net's
buffering is the first thing to watch when the top changes.

::

  PASS built budgets: the branch's budgets in constraints/bdc_branch_budgets.sdc cover the top's present arrivals on all 23 groups
  PASS port budgets: every registered port has a budget; the least time left inside the branch is 1.884 ns of 8 (rst_n input -max 6.116 ns)

The fixed registers cost hold buffers, because the capture registers now sit
next to the branch's output registers: the top's hold cells went from 1,349
to 1,641 in p1 and 1,611 in p2. 93 cells still stand in the channels below the strip (the
repair's buffers on long nets and the south strip's clock), but no slice or
hop register. The tuner registers in the south strip were not fixed. Both
runs were built in a second work tree from the release's databases, at
eight threads. The release runs of this design are runs 10 and 11, which built the same
final DEFs from clean checkouts.
