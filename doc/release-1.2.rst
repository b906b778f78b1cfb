Kielce-BDC release 1.2
======================

Release 1.2 hands chip integration a new top, the ECO top, with the same
branches, outline, pins and views of the branches as release 1.1. It fixes
review case T3: with automatic window offsets on, a ``WIN_OFFSET``\ k
written between a branch's sync and its estimate was added to the estimate.
The top now counts the automatic offset from the offset that the branch
applied at the sync, as ``doc/interface.rst`` (section Automatic offsets)
states for every write cycle. The fix is a functional ECO of release 1.1's
routed top: ``rtl/`` and the release's stages are unchanged, and ``make
kielce_bdc`` still builds release 1.1's top with the same final DEF.

The release commit is ff892be. ``make signoff THREADS=8`` on a clean
checkout of it (run 13 of the table of runs, 79 minutes) builds both levels,
the ECO top and the hand-off views of the ECO top, runs the sign-off command
on the branch, the released top and the ECO top, and the project's checks on
the branch and on the ECO top.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Design
     - Checks
     - Setup / hold (ns)
     - IR drop
     - Coverage, lines / branches
     - Mutants, all / control
   * - ``bdc_branch``
     - SIGNOFF PASS, 29 passed
     - +0.391 / +0.008
     - 0.108%
     - 97.7% / 98.2%
     - 28 of 30 / 18 of 20
   * - ``kielce_bdc``, release 1.1
     - SIGNOFF PASS, 30 passed
     - +0.498 / +0.163
     - 0.170%
     - 98.1% / 97.9%
     - 28 of 30 / 17 of 20
   * - ``kielce_bdc_eco``, release 1.2
     - SIGNOFF PASS, 31 passed
     - +0.248 / +0.163
     - 0.176%
     - 98.0% / 97.9%
     - 28 of 30 / 17 of 20

The ECO top's sign-off also passes its frozen table (every start cell in
place, no start cell resized, the clock tree, pins, outline and the
TopMetal2 straps unchanged, with the 507 removed cells and the 158 new clock
tree cells as its exceptions) and its goals for the ECO's size: 1,151 cells
added (at most 1,300), 507 removed (550), none moved or resized, 3,953 nets
rerouted (4,500). Its final netlist is proved equal to the patched RTL, and
its bench runs the window offset cases that fail on release 1.1 (``make
eco_t3_release``).

What changed
------------

* ``eco/rtl.patch``: each slice keeps the offset that its branch applied at
  the sync (30 flops a slice) and adds the estimate to it.
* ``eco/bench.patch`` and the ``offset`` run: writes of ``WIN_OFFSET``\ k
  timed to cycles -3 to +3 around each start, automatic offsets switched off
  and on between detection and estimate, a reset between them. The ``link``
  run gained the two cases of review case T5.
* The ECO stage (``flow/eco/eco.tcl``), its sign-off configuration
  (``signoff/kielce_bdc_eco.toml``) and its run record
  (``runs/2026-12-23-eco-t3.rst``).
* The branch's bench has a seventh run, ``weak``, a bootstrap at -5 dB with
  the peak threshold just under both symbols, which catches branch mutant
  11. Mutant 27 cannot be caught by any input the branch can get
  (``tb/README.rst``).
* The top's four own scan chains are 30 flops longer (684, 685, 685, 685);
  the longest chain is still a branch chain of 760 flops.

Open
----

* ``rst_n`` reaches branch 3 at 6.21 ns, 0.06 ns past the -max of 6.15 ns
  that the branches were built with (pending ``measure_built_budgets``).
  Flat timing through the branches passes, with 1.79 ns left inside.
* Branch utilization after scan, 62.2% against 62%, as in release 1.1.
* Thinner margins: the ECO top's setup +0.248 ns (release 1.1 +0.498), the
  flat skew window 0.654 ns of 0.7 (0.566), the flat hold +0.080 ns at the
  fast corner.
* Review case T6 and the bench weaknesses of ``tb/README.rst``.
