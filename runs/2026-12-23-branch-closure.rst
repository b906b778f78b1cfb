Branch closure after the post-freeze changes
============================================

After the freeze the branch took four changes: its port budgets from the
top's arrivals, the detector's new region and check, the first-path range,
and later the stream select copies. Each rebuild of the branch moved its
placement more than the change itself would explain, and the branch, which
run 4 had closed at +0.037 ns with 95% of the side channels' tracks in use,
failed in several ways before it closed again. All runs at eight threads
unless noted, on the derived top strip's branch budgets or run 4's.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Final setup (ns)
     - After scan
   * - b1
     - budgets of run 4 with the 0.23 ns margin, frozen RTL
     - routed
     - -2.474
     - 61.7%
   * - b2
     - b1 and a slew limit of 1.0 ns
     - routed
     - +0.035
     - 61.7%
   * - r5a
     - b2 and the new detector
     - 11,624 gcells over
     - not reached
     - 62.1%
   * - r5b
     - r5a with the slew limit at 1.5 ns
     - routed
     - -0.031
     - 62.1%
   * - r5c
     - r5b and a register at the first-path search's input
     - 4,111 gcells over
     - not reached
     - 62.5%
   * - r5d, r5e
     - r5c with no Metal2 and Metal4 adjustment in the cleared channels;
       r5c without the slew limit
     - 3,846 and 4,735 gcells over
     - not reached
     - 62.5%
   * - f1, f2 (six threads)
     - r5e with the detector fenced in channel A, exclusive and inclusive
     - 13.5% and 14.2% of the die over
     - not reached
     - 62.5%
   * - g1 (six threads)
     - r5b, with one stream select register for each transform half in
       place of the search's input register
     - routed
     - -0.022
     - 62.0%
   * - g3
     - g1 at eight threads, the routed repair aiming at 0.4 ns
     - routed
     - +0.013
     - 62.0% (62.006)

b1: a weak xnor2_1 drove a 0.17 pF net past the SRAM stacks at 2.2 ns of
slew, which the kit's limit of 2.5 ns allows, on a path from a bank's read
register into the first-path search:

::

     2    0.174    2.223    1.970    8.994 ^ u_branch3/u_reference.u_search._0787_/Y (sg13g2_xnor2_1)
    ...
                                    -2.474   slack (VIOLATED)

A slew limit in the branch's constraints makes the repair buffer such a
gate. At 1.0 ns it added about 4.7 points of cells by the clock tree (74.3%
after the tree against 69.6% in run 4), and with the detector's change the
route overflowed; at 1.5 ns it routed.

r5b missed on three paths from the transform control's stream bank select
into the search, whose first 0.8 ns went to buffering that one register out
to the final butterflies of both halves. A register at the search's input
took those paths out, but every layout with it overflowed, in the side
channels and over the middle channels, with the detector spread along the
west edge; neither freeing the channels' last tracks nor fencing the
detector in channel A, where the plan puts it, helped. One copy of the
select for each half, two flops, fixed the path without the register.

g1 then missed on one butterfly path, which the repair on the routed
database had seen at +0.287 ns on the nominal extraction; the slow
corner's 12% more capacitance gave -0.022 ns. The routed repair now aims at
0.4 ns, and g3 ends at +0.013 ns.

g3 was built on run 4's budgets, whose outputs' -min (down to -1.25 ns)
made the branch pad every output for a hold that the top pads on its own
side: 1,033 hold buffers a branch and 2.77% of the cell area in all. The
generator now keeps an output's -min at 0 or above (0.95% with the same
layouts). Each new budget file also moved the synthesized branch, by up to
6,000 um² with the same RTL (t4: 63.1% after scan), so synthesis now takes
the first plan's fixed split, and only the layout stages read the budgets.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Final setup (ns)
     - After scan
   * - t5
     - synthesis on the fixed split, budgets from the derived strip's top
     - routed
     - -0.019
     - 62.2%
   * - t6
     - t5 with the routed repair's extra rounds
     - routed
     - -0.020
     - 62.2%
   * - t7
     - t5 with the routed repair seeing the slow corner's wire capacitance
     - routed
     - +0.058
     - 62.2%
   * - t11
     - t7 on budgets derived again from the top built around t7
     - routed
     - +0.058 (flat +0.237)
     - 62.2%

t5 and t6 missed on the product wire past two SRAM stacks: the repair on the
routed database, which extracts with the rules' nominal capacitance, saw it
at +0.318 ns and stopped, while the slow corner's 12% more capacitance gave
-0.019 ns. With the repair told to put 12% on the wire capacitance near its
target (t7) it closed at +0.058 ns.

The budgets do not settle: each top laid out around a new branch asks for
up to 1.85 ns more on some groups (``cfg_addr``), because the placer moves
the slices' port registers between layouts, so the budgets that t11 was built
with fall short of its own top on 7 groups (``make budgets``, listed as
``measure_built_budgets``). Flat timing across both levels passes with them.

Open: the branch's cells after scan are 386,110 um² of 620,333 um², 62.2%
against the plan's 62%, from the detector's check (+452 um² after
synthesis), the select copies and synthesis's spread between runs (listed
as ``measure_utilization_bdc_branch``).
