Measurements across the levels
==============================

The sign-off times each level alone, and at the top the branch is only its
Liberty view. What happens across the branch edge, and what the two levels
add up to, we measure ourselves. Each measurement is a short script driven by
a make target in ``scripts/measure.mk``. The sessions of the router's timer
are Tcl (the document Tools in the measurements has the tool's part), and the
reading of their reports is Python. A script writes its report to
``build/LEVEL/reports/``, or to ``build/flat/`` when it covers both levels,
and prints one line a check.

.. list-table::
   :header-rows: 1

   * - Line
     - Meaning
     - Exit status
   * - ``PASS name: figure``
     - the figure is within its limit
     - 0
   * - ``FAIL name: figure``
     - the figure is past its limit
     - 1
   * - ``OPEN name: figure (pending KEY: reason)``
     - past its limit, but ``signoff/pending`` lists the key
     - 0
   * - ``ERROR name: cause``
     - the check could not run: a missing file, a section or line it cannot
       read, a crash of the session
     - 2

A check never passes on what it could not read. The keys in
``signoff/pending`` are ours when they have no colon, as for the floorplan
check, and each is named below.

Inputs
------

The targets take the finished levels, and stop with the names of the files
that are missing. Every input is a make variable, so another database can be
named on the command line.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - ``NETLIST_LEVEL``
     - ``build/LEVEL/6_final.v``
     - flat timing
   * - ``SPEF_LEVEL_CORNER``
     - ``build/LEVEL/6_final_CORNER.spef`` (``slow``, ``fast``)
     - flat timing
   * - ``LAYOUT_DEF_LEVEL``
     - ``build/LEVEL/6_final.def``
     - hold buffers
   * - ``UTIL_DEF_LEVEL``
     - ``build/LEVEL/2_2_scan_swap.def``, with ``3_3_detail_place.def`` and
       ``4_1_cts.def`` beside it
     - utilization
   * - ``CROSSING_DB``, ``CROSSING_DEF``
     - ``build/bdc_branch/5_1_global_route.odb`` and ``.def``
     - crossings
   * - ``FLAT_CLOCKS``
     - ``propagated`` (``ideal`` before the tree)
     - flat timing
   * - ``HOLD_BUFFER_PATTERN``, ``HOLD_BUFFER_LIST``
     - ``hold[0-9]+``, none
     - hold buffers

Until the final files exist, ``MEAS_INPUT=standin`` makes stand-ins from an
earlier database of each level (``MEAS_STANDIN_STAGE``, ``detail_place`` or
``cts``). They are the database's netlist, a SPEF of the placement estimate
and, for the branch, the guides of a global route run for the purpose. Their
names say so (``4_1_cts.placement_estimate.spef``,
``4_1_cts.test_route.guide``), they sit in ``build/LEVEL/meas_standin/``, and
the reports go to ``build/flat_standin_STAGE/``. They only test the scripts.
Build the levels to that stage first, because the measurements never start
the flow. For example::

    make bdc_branch abstract-bdc_branch kielce_bdc BRANCH_ABSTRACT_STAGE=detail_place
    make cts-bdc_branch cts-kielce_bdc BRANCH_ABSTRACT_STAGE=detail_place
    make MEAS_INPUT=standin MEAS_STANDIN_STAGE=cts measure

``make measure`` runs every check and ``make measure_bad`` every self-test.

Flat timing
-----------

``make flat_timing`` times the top with its four branches as one design. The
top's netlist is linked with the branch netlist under ``u_branch0`` to
``u_branch3``. Each copy reads the branch SPEF by its instance path, and the
top reads its own. The session reads ``constraints/kielce_bdc_MODE.sdc`` with
the clocks propagated. There is one session for each mode (func, shift) and
corner (slow, fast), because with several corners loaded a session mixes
their latencies. Each takes about 5 s at 144,000 cells.

The checks are setup at the slow corner and hold at both corners, in both
modes, each against 0 ns of slack. Each is judged twice: on every path, and
on the paths between registers alone. The second leaves out the top's ports.
Their budgets count from the mean clock arrival of every register in the
session, which flat means the branches' registers too. The top's own
sign-off counts from its own registers. The session also counts the drivers
without parasitics, and any is a failure, since the timing of such a net is
a guess. Tie cells are left aside, as their nets are constant.

The report lists the three worst paths of each check, then the worst setup
and hold path through each group of branch pins. The groups are the profile
into the combiner (``prof_*``), the window and register access into the
branch (``win_*``, ``cfg_*``), the tuner samples, the detector, estimate and
status outputs, the reset and the scan chains. The whole paths are in
``MODE_CORNER.paths.rpt``.

Keys: ``measure_flat_parasitics``, ``measure_flat_setup_MODE``,
``measure_flat_hold_MODE_CORNER``, the same with ``_internal`` for the paths
between registers, and ``measure_flat_boundary_GROUP`` (``prof``,
``window_config``, ``tuner``, ``results``, ``reset``, ``scan``).

Clock arrival
-------------

``make clock_arrival`` reads the arrivals of the slow func session. Every
flop and SRAM clock pin gets one line in ``build/flat/clock_arrival.rpt``
with its instance, its kind and its late arrival in ns, derate included.
Clock gates are no sinks and are left out. The arrival counts from the
clock edge that triggers the pin. For the SRAM input registers on the
wrappers' local inverted clock (kind ``flop-inverted``) that is the falling
edge at 4 ns, so their figure is a latency like the others'.

Two limits of the plan's clock tree section are checked. The skew window
(latest minus earliest arrival) must be at most 0.7 ns, and the insertion
(the latest arrival) at most 5.1 ns. The report also gives the window of
each branch's flops and SRAMs and of the top's own flops, and the arrival at
each branch clock pin, taken as its earliest load inside the branch. Keys:
``measure_clock_skew``, ``measure_clock_insertion``.

Hold-buffer area
----------------

``make hold_buffers`` reads the final DEF of both levels. A hold buffer is a
cell whose whole name matches ``HOLD_BUFFER_PATTERN``, which is how the hold
repair names the cells it adds (Tools in the measurements, Hold buffers). A file of
``LEVEL NAME`` lines can be given instead as ``HOLD_BUFFER_LIST``. The
standard-cell area counts every core cell but fill, in four branches and the
top. The hold buffers must stay under 2% of it. Key:
``measure_hold_buffer_area``.

Utilization
-----------

``make utilization-LEVEL`` takes the plan's definition: the standard-cell
area after scan insertion and before placement repair, over the core less
the macros and their halos. At the top the whole branch row is taken off,
with its halos and the channels between the branches. The database is the
scan swap's, ``2_2_scan_swap``, which is what the outline was derived from.
The limits are 62% in the branch and 68% at the top, as ceilings. The same
area after placement repair (``3_3_detail_place``) and after the clock tree
(``4_1_cts``) is printed beside it and not judged, since repair and the tree
add cells by design. Keys: ``measure_utilization_bdc_branch``,
``measure_utilization_kielce_bdc``.

Signals past the SRAMs
----------------------

``make sram_crossings`` writes the guides of the branch's global route and
counts, for each SRAM, the nets whose guides beside it cover its whole
height. A guide that lies within the SRAM's width (over it, on Metal5) is
counted apart. A section of the plan's crossing table takes the larger count
of its two SRAMs. Each section must stay within the router's capacity beside
its SRAMs, which the script counts from the DEF's Metal2 and Metal4 tracks
and the route adjustments in ``flow/branch/settings.tcl``, as the plan
derives it. The table's own estimate is printed beside it. Key:
``measure_sram_crossings``.

Port budgets
------------

``make budgets`` derives the branch's port delays from the slow and fast func
sessions into ``build/flat/bdc_branch_budgets.sdc`` and the sign-off's port
entries into ``build/flat/bdc_branch_budgets.toml``; ``make budgets_update``
copies both into ``constraints/`` and ``signoff/``, where they are committed
with their generator named in their first line. It covers every port
that is registered on both sides of the branch edge, that is every port but
``clk``, ``scan_en``, ``test_mode`` and the scan chains.

The branch's SDC counts its port delays from the mean clock arrival of its
registers (``$outside``). Let M be that mean for one branch copy, in flat
arrivals from the clock port: late for ``-max``, early for ``-min``. For an
input, with A the arrival where the path enters the branch,

    input delay = A - M.

For an output, with L the clock arrival at the top's capturing register, W
the delay from the branch's last cell on the path to that register's data
pin and S its setup (or hold) time,

    output delay, max = W + S - (L - M), and min = W - S - (L - M).

Take an input whose top register is clocked at 3.30 ns and whose data enter
the branch at 3.90 ns, in a branch whose flops have a mean arrival of
2.70 ns. The branch then sees the input 1.20 ns after its own clock. The
arrival C at the branch clock pin drops out of these sums, since A - M is
(A - C) - (M - C), the time from the branch's clock pin less the latency
inside the branch. It is reported all the same, to show where the budget
comes from.

The boundary net is counted whole on both sides, which errs on the safe
side. Each bus gets the worst value over its bits, the four copies and the
corners, ``-max`` widened by 1.68 ns and rounded up, ``-min`` by 0.23 ns and
rounded down to 10 ps; an output's ``-min`` stays at 0 or above (the plan's
clocks section gives the reason). A bit that no path passes fails the step,
but for ``det_metric[15]``, which the top leaves unloaded by design. The
check fails when a port's ``-max`` leaves the branch no time in the period
(key ``measure_port_budgets``), and when the committed budgets, which the
branch was built with, no longer cover the present top: a committed ``-max``
under the new one, or an input's committed ``-min`` over it (key
``measure_built_budgets``). The table of every bit is in
``build/flat/port_budgets.rpt``, with the top register, its clock arrival,
the branch clock pin's arrival and M.

To take the budgets, ``constraints/bdc_branch_ports.sdc`` sources the file
in place of its fixed 4.8 ns split, keeping that split for the scan chains.
Note that the port entry in ``signoff/bdc_branch.toml`` still asks for
4.8 ns outside every port, which every generated ``-max`` is below, and for
no input ``-min`` above 0.

Self-tests
----------

Each check is run once on a spoilt copy of its input
(``scripts/measure_spoil.py``) and must fail on the line that covers it.

.. list-table::
   :header-rows: 1

   * - Target
     - Spoilt copy
     - Expected
   * - ``flat_timing_bad``
     - setup WNS of the slow func summary set to -9.876 ns, then one path of
       the fast func port file cut short
     - ``FAIL setup func slow``, then ``ERROR`` with exit 2
   * - ``clock_arrival_bad``
     - one SRAM clock pin arriving at 987.654 ns
     - ``FAIL clock insertion: 987.654 ns``
   * - ``budgets_bad``
     - no late path through ``win_load`` of any branch
     - ``ERROR`` naming ``win_load``
   * - ``hold_buffers_bad``
     - every cell of the top's DEF named as a hold buffer
     - ``FAIL hold buffer area``
   * - ``utilization_bad``
     - every cell of the top's DEF placed twice
     - ``FAIL utilization kielce_bdc``
   * - ``sram_crossings_bad``
     - 300 more nets beside ring 0
     - ``FAIL crossings ring 0``

All six met their expected failure on the stand-ins from the clock tree
stage (run below).

Last figures
------------

From ``make signoff THREADS=8`` on a clean checkout of 76dff3f, moved to
11304e4 before the top's sign-off, the release of 2.0 (run 16 in
``runs/README.rst``), whose ``make measure`` ran on the final netlists and
extracted SPEF of both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - parasitics
     - every driver
     - 0 drivers without parasitics
   * - setup, func, slow (every path and between registers)
     - 0 ns
     - +0.194 ns
   * - hold, func, slow / fast, every path
     - 0 ns
     - +0.305 / +0.115 ns
   * - setup, shift, slow / hold, shift, fast
     - 0 ns
     - +7.404 / +0.115 ns
   * - clock skew window
     - 0.7 ns
     - 0.495 ns, 2.631 to 3.126 ns
   * - clock insertion
     - 5.1 ns
     - 3.126 ns
   * - hold-buffer area
     - under 2%
     - 1.558% (32,532 of 2,087,843 um²)
   * - branch utilization after scan
     - 62%
     - 60.1%
   * - top utilization after scan
     - 68%
     - 50.6%, spares apart
   * - signals past ring 0, ring 1 and bank 0, bank 1 and bank 2, bank 3
       and reference
     - the router's tracks there: 468, 481, 481, 474
     - 29, 316, 534, 248; the third is listed as ``measure_sram_crossings``
   * - port budgets, least time left inside the branch
     - above 0 ns
     - 3.338 ns (``rst_n``, ``-max`` 4.662 ns)
   * - the branch's built budgets against the present top
     - every group covered
     - all 23 groups covered

The branch is built against ``constraints/bdc_branch_budgets.sdc``, derived
from the gated top of run 14 w14 with the margins above.

Known weaknesses
----------------

* Hold buffers are found by name. A repair that names them otherwise, or
  sizes cells up instead of adding them, is not seen.
* The arrival at a branch clock pin is its earliest load inside the branch,
  which after the tree is the branch's root buffer.
* The crossings count guides, which are a gcell wide. A net whose guide
  overlaps the SRAM's edge counts as beside it.
* The top's port paths are timed in the flat session against the mean of
  every register of both levels, not the top's own. Their slack there
  differs from the top's sign-off by the difference of those means.
