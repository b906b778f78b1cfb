Functional ECO of the top for review case T3 (run 12)
=====================================================

Release 1.1 added the channel estimate's first-path delay to whatever
``WIN_OFFSET``\ k held when the estimate came, so a link write between a
branch's sync and its estimate moved the next bootstrap's windows by the
written value too. The fix keeps, in each slice, the offset that the branch
applied at the sync (``eco/rtl.patch``: two delay registers that follow the
branch's own offset register and one that takes it with ``det_valid``, 30
flops a slice) and adds the estimate to that. The branches and their views
do not change, and the top's release database is the start. Every run below
was built at eight threads in a work build of main on top of release 1.1's
final databases, whose DEFs have the release run's hashes (top
``70728646ea38…``, branch ``00ab52d7974…``). A rebuild of both levels at six
threads in the course of this work gave the same hashes.

The fault, shown first
----------------------

The ``offset`` run now has automatic offsets on and writes ``WIN_OFFSET``\ k
with link words taken in a planned cycle around each start. The writes at
cycles -2 to 3, which the interface now says the estimate replaces, are in
``eco/bench.patch``. ``make eco_t3_release`` runs that bench on release 1.1's
RTL and must fail on the T3 case:

::

    BENCH FAIL offset case: WIN_OFFSET1 reads 51, expected 60 or, after
    estimate 0, -9 (offset 0 applied at the sync, delay -1, WIN_GUARD 8,
    write of 60 over 0 at cycle -2) (cycle 224472)

Release 1.1 wrote 60 - 1 - 8 = 51, the written value plus the estimate; the
offset applied at the sync was 0, so the ECO top writes 0 - 1 - 8 = -9. With
``+verilator+error+limit+100`` each of the six writes fails its own check.
On the patched RTL the run passes (``8 timed writes, 1 applied at their
sync``).

The ECO stage
-------------

``scripts/eco_cones.py`` compares the release's synthesized netlist with that
of the patched RTL: 120 added registers, 40 registers whose cone changed
(``branch_win_offset`` of each slice), 672 gates in their cones. Three
registers of the link whose cone the second synthesis built from other
sources, though their RTL did not change, keep the layout's cone; the
equivalence check below covers them. ``flow/eco/eco.tcl`` then works on the
release's final database. The table gives the runs that decided its form.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 12 e1
     - new cells at the mean of their pins, then the legalizer with every
       start cell locked
     - 353 cells moved over 12 rows, up to 1,834 um, since few free runs in
       the north strip are as wide as a flop (16.8 um); setup -1.365 ns
       after extraction
   * - 12 e2
     - own legalization onto the nearest free run, inside the slice's
       branch span and outside the station fences
     - no cell moved by the legalizer; 8 flops of slice 2 sit up to 50 um
       beyond its branch edge
   * - 12 e3
     - repair on extracted wires with the start's cells held
     - 441 buffers on the start's own paths, which the repair reached over
       untouched nets; 1,406 cells added
   * - 12 e4
     - untouched start nets held too; start cells locked through the
       repairs
     - the repairs had moved 1,483 start cells, now none; 1,016 cells added,
       setup +0.133 ns in the flow's final timing
   * - 12 e5
     - names with the start's escaped brackets
     - the sign-off's power check had stopped on parasitics that did not
       fit the layout (``u_slice1.offset_held_d[7]`` written as a bus bit)
   * - 12 e6
     - new clock leaves for groups of up to 8 flops within 60 um, in place
       of groups cut by x alone
     - flat skew window 0.665 ns, from 0.741 ns (limit 0.7); a new leaf that
       drove 8 flops over 150 um had been 0.19 ns late
   * - 12 e7
     - no new loads on the buffer trees that feed branch inputs
     - ``rst_n`` 6.785 ns at branch 3 (a copied reset driver on its tree)
       fell to 6.195 ns, against the built -max of 6.15 ns
   * - 12 e8
     - a global route of the changed nets before the repair
     - the repair on placement estimates had read +0.5 ns where the routed
       wires gave -1.6 ns; setup +0.064 ns after the routed repair
   * - 12 e9
     - the clock branch above the reset synchronizer takes no new leaves
     - setup +0.071 ns, hold +0.154 ns (flow, final), skew window 0.654
       ns, ``rst_n`` 6.210 ns (the synchronizer's clock 0.023 ns earlier
       than in e8, its tree's wires later)

A run of e8 with flops joining old leaves up to 100 um away, where e8 takes
40, gave fewer new leaves (34) but setup -0.058 ns and ``rst_n`` 6.221 ns, so
it was not kept.

Run 12 e9 against the start (``build/kielce_bdc_eco/reports/eco_changes.rpt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added
     - 1,168: 120 flops, 672 patch gates less those the repairs took out,
       38 clock leaves, 19 reset and 30 scan enable drivers, diodes beside
       the gates that branch outputs drive, and the repairs' buffers
   * - Cells removed
     - 507, the old cones
   * - Start cells moved or resized
     - 0
   * - Nets with changed pins
     - 1,557 (the sign-off's count of rerouted nets is higher, since the
       router also moves the wires of neighbouring nets)
   * - Base layers changed
     - Metal1 and the cell layers where the new cells sit and the old ones
       stood; signal wires on Metal2 to TopMetal1 of the changed and
       neighbouring nets; the power straps on TopMetal2 stay
   * - Scan
     - each slice's 30 flops go into its own chain between two of its
       flops (chains 0 to 3 of the top, 30 longer each)

Run 13, the release build from a clean checkout of ff892be, built the same
ECO top (final DEF ``95b2120f9bfd…``) and gave SIGNOFF PASS for it (31
checks), with the sign-off's own counts of 1,151 cells added and 3,953 nets
rerouted; its figures are in the README.

Checks of the stage: ``make eco_frozen_check`` (the sign-off's frozen table
equals the change log; its self-test drops one removed cell and must fail),
``make equiv-kielce_bdc_eco`` (final netlist against the patched RTL, 2,739
registers, proved), ``make check_route-kielce_bdc_eco``. The sign-off of the
ECO top, the scan shift through the new chains and the other project checks
are in the release run (run 13 of the table of runs).

Open and not checked
--------------------

- ``rst_n`` reaches branch 3 at 6.21 ns against the 6.15 ns that the
  branches were built with; release 1.1 had 0.034 ns left. It is listed in
  ``signoff/pending``. The path runs through 40 buffers along the north
  strip, where the ECO's rerouted nets lie beside it; the ECO did not
  change its cells.
- The flat skew window (0.654 ns of 0.7) and the hold at the fast corner
  are thinner than in release 1.1.
- Not checked: the antenna ratios of the rerouted nets in the GDS with the
  stricter copy of the kit's deck; a write in the automatic offset's own
  cycle; the clamp in the bench.
