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

Open after g3: the branch's cells after scan are 384,646 um² of 620,333
um², 62.006% against the plan's 62%, because of the detector's check (+452
um² after synthesis), the select copies and synthesis's own spread between
runs (about 1,000 um² with the same RTL and another budget file).
