Top at the derived north strip
==============================

The frozen outline puts the top's own logic in a north strip of 118.48 um
(68% of the free area after scan), which gives a die of 3,741.6 x 1,855.56 um.
Run 4 could not route it and kept the plan's 188 um. This record starts from
the global route at the derived strip and follows the attempts to route it.

Starting point: the frozen RTL at 118.48 um
-------------------------------------------

``make OUTLINE_UTILIZATION_kielce_bdc=68 congestion-kielce_bdc`` on the RTL
freeze (commit 0fb11d5, branch of run 4) routes the placed top after its
clock tree, keeps the overflow, and counts the nets with a horizontal guide
across cut lines of the strip every 10 um, followed back through buffers to
the register, port or branch pin that drives them
(``runs/reports/strip_crossings_derived_before.txt``). The global route ends
with 3,191 overflowing gcell edges, the tightest at 151% near (2,150, 1,830)
um, and the router counts 901 tracks where 1,091 nets must cross the edge of
the middle region.

.. image:: ../doc/images/kielce_bdc_congestion_derived_before.png
   :width: 100%

The worst cut lies east of the middle, at x = 2,150 um, with 663 nets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Bus
   * - 129
     - soft-decision bus, west station to east station
   * - 98
     - the link's transmit logic, spread along the strip
   * - 55
     - sum chain, pair sum of branches 2 and 3 to the final sum
   * - 42
     - branch 2's profile bus, to its combiner slice
   * - 27, 23, 17, 17, 10, 8, 6
     - status read data, estimate delay, window offset, first-path delay,
       detector metric and start held in the link, weights, all per branch
   * - 22, 15, 13
     - ``ctl_in_data``, the link's address register, the result port

Two causes stand out. Per-branch buses run from each branch's pins to the
link in the middle and back (about 130 nets at this cut), and the top's cells
fill the strip: after the tree they take 387,561 um² against the strip's
442,855 um², about 85%, so the placer raised its target density to 0.98
and the link's own logic spread over more than 1 mm.

Ruled out: fewer TopMetal1 straps
---------------------------------

The stacked vias from each TopMetal1 pair down to the rails block Metal3 and
Metal5, the strip's only horizontal layers, in one gcell column of every 78
um. With a third of the pairs (four a branch, the IR drop being 0.11% of
its 1.5%), the overflowing edges fell only from 3,191 to 2,991 and the
tightest gcell from 151% to 148%. The pairs stay at twelve a branch.

Attempt 1: per-branch slices and a shorter combiner
---------------------------------------------------

The RTL change puts everything that serves one branch in a slice above it
and leaves only narrow registered buses along the strip (commit 69b292d),
and the combiner's magnitude and weight take one stage each (commit
9b7700f), which takes 720 flops out of the strip. The top's cells after scan
fell from 348,392 to 293,788 um² (56.4% of the free area). Run at the
derived strip with the run 4 branch, then with the branch of the closure
record, at eight threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Attempt 1
   * - overflowing gcell edges, analysis route after the tree
     - 3,191
     - 144
   * - tightest gcell
     - 151%
     - 122%
   * - nets across the worst cut
     - 663 (x = 2,150 um)
     - 522 (x = 2,190 um)
   * - flow's global route overflow, closed by the detailed route
     - not reached
     - 165 edges, 0 router violations
   * - final setup / hold (slow / fast), the flow's own report
     - not reached
     - +0.400 / +0.095 ns
   * - die
     - 3,741.6 x 1,855.56 um
     - 3,741.6 x 1,855.56 um (6,942,763 um²)

The worst cut now holds the soft-decision bus (129), the east pair sum to the
final sum (56), branch 2's profile and detector buses to its slice, which
the placer put east of its branch (40 and 27), the link's transmit logic
(33) and the response hop (32) (``runs/reports/strip_crossings_derived_after.txt``).
The remaining overflow lies in a few columns east of the middle:

.. image:: ../doc/images/kielce_bdc_congestion_derived_after.png
   :width: 100%

The slices stand above their branches by their connections alone, apart
from slices 1 and 2, which the middle logic pushes outwards by up to 500
um; no fence was needed for the route. This is the first of the attempts
that the plan allows, and it met the frozen outline, so no second was run.
