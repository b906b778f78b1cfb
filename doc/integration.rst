Kielce-BDC integration notes
============================

The block goes to the chip as one hard macro, ``kielce_bdc``, with its four
hardened branch partitions (``bdc_branch``, ``u_branch0`` to ``u_branch3``,
west to east) inside. It has one clock pin, ``clk``, 125 MHz in function and
25 MHz in scan shift, and a single supply pair, VDD and VSS, on TopMetal2.
The chip places it as a block that it does not route over: the abstract
obstructs every layer from Metal1 to TopMetal2 over the whole outline.

This is the top of release 1.2, the ECO top: release 1.1's routed top
(commit 6f2f614, the top at the frozen outline with a north strip of
118.48 um, the per-branch slices with their registers at the branch pins
fixed, and the branch budgets derived from the top) with the functional ECO
of commit ff892be, which fixes the automatic window offset (review case T3).
The branches are release 1.1's, unchanged. The views and figures below come
from the release build (``make signoff`` on a clean checkout of ff892be, run
13 of the table of runs) unless a table names run 11, the release build of
1.1. The sign-off result of the release is kept with the sign-off runs and
in the README's status.

What changed for the chip in release 1.2
----------------------------------------

* Pins and the outline are unchanged: the ECO's sign-off keeps the ports,
  pin shapes, pin order and outline of release 1.1, and the pin table below
  still holds.
* The top's views are new: GDS, LEF, netlist, the Liberty view and SPEF of
  each corner (``make handoff``, in ``build/handoff/kielce_bdc``). The
  branch's views and GDS are release 1.1's.
* Timing: the ECO top's own sign-off gives setup +0.248 ns (release 1.1
  +0.498 ns) and hold +0.163 ns; flat timing over both levels gives setup
  +0.071 ns and hold +0.080 ns at the fast corner (run 11: +0.275 and
  +0.064). The clock reaches the top's flops from 2.811 to 3.465 ns (run
  11: up to 3.360 ns), so insertion is 0.1 ns longer; the port budgets at
  the block's own pins did not change.
* Scan: the top's four own chains are 30 flops longer (684, 685, 685, 685),
  14,891 flops in all; the longest chain and latency are unchanged (759
  cycles, branch chains 1 and 3).
* Function: ``WIN_OFFSET``\ k after an estimate counts from the offset that
  the branch applied at the sync (interface document, Automatic offsets).
  Software that wrote ``WIN_OFFSET``\ k during a bootstrap with automatic
  offsets on now sees the estimate replace that write.

Pins
----

The outline is 3,741.6 x 1,855.56 um (6.94 mm²). The pins sit on four edges:

* The north edge has ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, the
  control link, the result port and the 20 scan chains, on Metal2.
* The south edge has the four tuner groups, each directly below its branch,
  on Metal2.
* The west edge has ``sd_in`` and the east edge ``sd_out``, on Metal3, in the
  north strip (y = 1,734.6 to 1,851.36 um).

``clk`` is in the middle of the north edge. Bus bits are placed where the pin
placer found them short, not in bit order, so the chip must take each bit's
position from the table. The positions, layers, shapes and the order of every
bus along its edge are in the section Pins of kielce_bdc at the end of this
document, generated from the final DEF of the release build. The functions
of the ports are in the interface document.

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff/LEVEL/``,
here from the final databases of the release build. The GDS of each level is
the same file as the final GDS that the sign-off checks (written without time
stamps since d37c09c), so a DRC or LVS result of the sign-off holds for it.

.. list-table::
   :header-rows: 1
   :widths: 14 26 30 30

   * - View
     - File
     - Written from
     - Read by the chip
   * - GDS
     - ``kielce_bdc.gds``
     - final DEF, with the kit's cell and SRAM layouts and the branch's own
       GDS under each branch
     - stream-in as the cell ``kielce_bdc``
   * - LEF
     - ``kielce_bdc.lef``
     - final database, an abstract with bloated obstructions
     - with the kit's technology LEF, as a ``CLASS BLOCK`` macro
   * - Liberty
     - ``kielce_bdc_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - final database and the corner's SPEF, clocks propagated, mode func,
       the branches by their own views
     - one a corner, with the kit's libraries of that corner
   * - netlist
     - ``kielce_bdc.v``
     - final database, without fill cells or supply pins; the branches are
       instances of ``bdc_branch``
     - chip LVS and gate simulation, with ``bdc_branch.v``
   * - SPEF
     - ``kielce_bdc_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - one extraction of the final database; slow and fast scale its
       capacitance by 1.12 and 0.88
     - flat timing of the block with its netlist
   * - SDC
     - ``kielce_bdc_func.sdc``, ``_shift.sdc``, ``_ports.sdc``
     - copies of the project's constraints
     - the block's own budgets, for hierarchical timing

The branch folder holds the same set for ``bdc_branch``. Its LEF and Liberty
are the views that the top was built with, written from the branch's final
database (``BRANCH_ABSTRACT_STAGE`` is ``final``). The chip needs them only
to link the top's netlist. Its SDC copies differ from the top's in two ways.
The branch's ``bdc_branch_func.sdc`` and ``_shift.sdc`` read
``bdc_branch_ports.sdc``, which now also sources
``constraints/bdc_branch_budgets.sdc``, the budgets derived from the top (see
Port budgets). ``bdc_branch_synth.sdc`` is the one that synthesis of the
branch reads, with the first plan's fixed split on every port. The layout
stages read the func and shift SDCs.

Every view comes from the final stage, as the sign-off does. Two of them
still differ from what the sign-off times:

* The Liberty and SPEF views rest on the flow's own extraction, one nominal
  extraction with the capacitance scaled per corner, while the sign-off
  extracts the DEF itself. The netlist with the SPEF gives the top +0.171 ns
  of setup slack at the slow corner and +0.163 ns of hold slack at the fast
  one (hand-off check of the release build), the same as the flow's final
  report. The sign-off's own figures come from its report.
* The Liberty views are written in func alone. ``scan_in``, ``scan_en`` and
  ``test_mode`` have no timing arcs, since the top's func SDC makes
  ``scan_in`` a false path (the branch's SDC keeps that path for its timing
  views, the top's does not). The shift timing of the scan ports is
  therefore not in the views.

The SDC files source ``constraints/*.sdc`` and the sign-off's helper
``/opt/signoff/sdc.tcl`` by path. They must be read from the project's root
on a machine that has the sign-off command, or the chip must give the budgets
below in its own constraints.

Clocks and modes
----------------

The chip drives ``clk`` at 8.0 ns in function, with ``scan_en`` and
``test_mode`` at 0, and at 40.0 ns in shift, with both at 1. The modes,
uncertainty and derates are in the plan's section on clocks, modes, reset and
scan.

The block's tree starts at one buffer behind the pin. It runs a trunk to the
four branch clock pins, which the edge reaches 1.10 ns after ``clk``, and,
through a delay chain of twelve buffers, the top's own tree. From the pin the
latency is (clock arrival report of the release build, run 11, flat timing
at the slow corner, late, with the 5% derate):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
   * - top's own flops
     - 2,619
     - 3.136
     - 3.360
     - 3.306
   * - branch flops, SRAM input registers and SRAMs, four branches
     - 12,180
     - 2.795
     - 3.214
     - 2.952
   * - every sink
     - 14,799
     - 2.795
     - 3.360
     - 3.015

The SRAM input registers count from the falling edge, on which they take
their data. The skew over every sink is 0.566 ns against the plan's 0.7 ns,
and the insertion 3.360 ns against 5.1 ns. The slow Liberty view gives the
pin a clock tree path of 2.432 ns (earliest) to 3.063 ns (latest) for a
rising edge at zero input slew, which is what the chip's timing takes as the
block's insertion delay.

What the chip's tree must give the pin:

* The chip's registers that face the block must see their clock at the time
  of the budgets' reference register (next section), 3.30 ns late and
  2.92 ns early after the edge reaches ``clk`` at the slow corner, and
  1.20 ns early at the fast corner (run 11; the late arrival at the fast
  corner was not measured for this release). The block's own registers lie
  within 0.17 ns before to 0.06 ns after that time at the slow corner. The
  budgets already carry the 0.24 ns of setup uncertainty.
* A chip that balances its tree to the Liberty's clock tree path instead
  clocks its registers about 0.87 ns before the reference at the slow
  corner, which the inputs' budgets do not allow for (see Hand-off check).
* The pin is one buffer input (0.038 pF in the slow view) and was timed with
  the port driven by ``sg13g2_buf_4``. A softer edge adds its delay to every
  figure here.

Port budgets
------------

Each budget is the time that the block leaves outside it, from the chip's
register to the pin for an input and from the pin to the chip's register,
setup included, for an output. It counts from the mean clock arrival at the
block's registers, not from the ``clk`` pin. The SDC takes that time at one
of the top's own registers near their mean arrival, picked when the tree is
built. In the release build that is ``u_slice0.prof_data[21]``, at the
arrivals given above. Every ``-min`` is 0, so an input must not change before
the reference's early arrival plus the hold uncertainty of 0.05 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input, max (ns)
     - Output, max (ns)
   * - ``tuner*``
     - 3.6
     -
   * - ``sd_in``, ``sd_out``
     - 4.0
     - 4.0
   * - control link (``ctl_*``)
     - 4.4
     - 4.4
   * - ``res_valid``, ``res_data``
     -
     - 3.2
   * - ``scan_in``, ``scan_out``
     - 4.0
     - 4.0

``rst_n`` has no budget against the clock. Its wire is bounded to 8.0 ns in
func and 20.0 ns in shift. Its release is not checked for removal, because
in func it passes the two stages of ``reset_sync`` and in shift the tester
holds it high.

Branch budgets
~~~~~~~~~~~~~~

These concern the block's own build, not the chip. The branch's ports are
budgeted from the top's own clock arrivals and wires at the branch pins.
``make budgets`` takes them from the flat timing of both levels, the latest
delay over a group's bits and the four branches for ``-max`` and the earliest
for ``-min``, ``-max`` widened by 1.68 ns and ``-min`` by the clock plan's
reserve of 0.23 ns (the plan's clocks section derives both), and writes
``constraints/bdc_branch_budgets.sdc``. An output's ``-min`` is held at 0 or
above, because the top pads the hold of its capture registers on its own
side. Each delay counts from the mean arrival of the branch's registers.

The budgets of the release were derived from the top laid out with its port
registers fixed, around the branch of release 1.0 (run 9 p1, ``make
budgets``). Their ``-max`` runs from 2.53 ns (``cfg_write``) to 6.15 ns
(``rst_n``) on the inputs and from 2.77 ns (``prof_valid``) to 6.32 ns
(``sts_valid``) on the outputs, so ``sts_valid`` keeps 1.68 ns inside the
branch. Synthesis does not read them (see Views). Measured on the top built
around the branch made with them (run 11), every group is covered. The
closest is ``rst_n``, which arrives at 6.116 ns against its 6.15 ns, so the
top's reset buffering is the first thing to check when the top changes.

The flat timing of both levels, propagated clocks on the final netlists and
extracted parasitics, passes with these budgets (run 11):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.275
     - +0.255
   * - func, fast
     - +2.238
     - +0.064
   * - shift, slow
     - +5.594
     - +0.255
   * - shift, fast
     - +14.231
     - +0.064

The worst setup path lies inside each branch, from the transform's read
registers into the first-path search. Hold buffers (cells named ``hold*``)
take 1.85% of the standard-cell area of the top and four branches, under the
limit of 2% that ``make measure`` checks.

Hand-off check
--------------

``make handoff_check`` reads the views in ``build/handoff`` (or
``HANDOFF_CHECK_DIR``) in fresh sessions of the layout tool, one for each
corner and view, with ``scripts/handoff_load.tcl``:

* The abstract session reads the technology and cell LEF,
  ``kielce_bdc.lef``, the kit's Liberty and ``kielce_bdc_CORNER.lib``. A
  stand-in chip puts each pin of the block on a port of the same name, and
  the block's func SDC is read on those ports with ideal clocks. This is the
  block as the chip sees it.
* The netlist session links ``kielce_bdc.v`` with the branch's LEF and
  Liberty, and reads the top's SPEF of the corner with propagated clocks, as
  at sign-off.

It stops on a missing view, on a cell in use that has no Liberty cell, and on
a pin that the LEF and the Liberty do not both have. It failed as it should
on copies of the views of run 4 without ``kielce_bdc_fast.lib``, with
``res_valid`` renamed in the top's slow Liberty, with ``prof_go`` renamed in
the branch's typical Liberty, and with the branch's slow Liberty cell
renamed. It prints the slacks and does not judge them.

On the views of the release build every session loaded and linked (474
signal pins in the top's LEF and Liberty, 226 in the branch's, 55 cell types
in use in the top's netlist, each with Liberty) and timed. The worst slack of
each group of ports, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, abstract (ns)
     - Setup, netlist (ns)
     - Hold, abstract (ns)
     - Hold, netlist (ns)
   * - ``tuner*`` in
     - 2.949
     - 2.176
     - 0.398
     - 0.285
   * - ``sd_in``
     - 1.824
     - 1.051
     - 0.319
     - 0.202
   * - control link in
     - 1.145
     - 0.372
     - 0.326
     - 0.214
   * - ``sd_out``
     - 1.309
     - 1.369
     - 0.482
     - 0.258
   * - control link out
     - 1.726
     - 1.787
     - 0.348
     - 0.138
   * - ``res_valid``, ``res_data``
     - 2.102
     - 2.116
     - 0.348
     - 0.139
   * - ``scan_out`` (in func)
     - 1.410
     - 1.189
     - 0.431
     - 0.206

Every group also has positive slack at the typical corner. The netlist figures
are the block's margin, counted from the reference of the budgets. The
control link's inputs keep the least, 0.372 ns, on ``ctl_in_data[0]`` into
``u_link.ctrl[0]``, so the chip must meet the 4.4 ns of that budget in
full. At the fast corner the control link's and the results' outputs keep
the least hold, 0.138 ns and 0.139 ns.

The abstract shows 0.77 ns more on every input group because the timing tool
sets the block's pin ahead of the chip's registers by the Liberty's clock
tree path (2.432 ns at capture), earlier than the budgets' reference
(3.30 ns late). A chip that balances its tree to that clock tree path
therefore has less margin on the inputs than its own timing shows, and
should keep the netlist figures. ``rst_n`` shows 10.152 ns under the abstract
and 4.005 ns in the netlist, at the slow corner, against its 8.0 ns bound.

Power
-----

The supply enters only at the ends of the top's TopMetal2 straps on the west
and east edges, where the chip's grid must join them. The straps run across
the die, VDD and VSS alternating, 10 um wide at a pitch of 100 um for each
net, 19 of VDD and 18 of VSS at the frozen outline. Below them the top has
TopMetal1 straps of 2.2 um, in pairs 2.2 um apart, twelve pairs to each
branch pitch of 935.04 um, and Metal1 rails of 0.44 um. Each branch is fed
over its TopMetal1 supply pins from the top's TopMetal2 straps. The strap
positions are in the section on supply straps at the end. Two narrower
straps (5 um, near the south edge) stop 1.92 um short of both edges and
cannot be joined there. The final checks of both levels in the release build
find no fault in the supply pins or the grid.

The IR limits split the 3% rail budget between the levels, 1.5% in the
branch and 1.5% in the top. The release build's sign-off gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release build
   * - static IR drop, branch
     - 1.5%
     - 0.108% (1.30 mV, branch sign-off)
   * - static IR drop, top
     - 1.5%
     - 0.170% (2.04 mV, top sign-off), an estimate
   * - power of the workload run, one branch
     -
     - 23.8 mW (branch sign-off)
   * - power of the workload run, top
     -
     - 121.8 mW (top sign-off), without the branches

The top's run takes the branches' power only as their Liberty views state
it, and those views hold no power tables. So the top's figure leaves out the
branches' current through the top's grid, and its IR drop is an estimate.
The same holds for the release.

Scan
----

There are 20 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Bits 3:0
are the top's own, and bits 4k+7:4k+4 are branch k's four chains, passed
straight through the top. The lengths below come from the scan stitch
reports of the release build (``reports/scan_chains.txt`` of the branch and
of the ECO top), 14,891 flops in all.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Flops
     - Falling-edge flops at the head
     - Latency (cycles)
   * - 0 to 3
     - the top's own
     - 684, 685, 685, 685
     - 0
     - 684, 685, 685, 685
   * - 4k+4
     - branch k, chain 0
     - 759
     - 120
     - 758
   * - 4k+5
     - branch k, chain 1
     - 760
     - 158
     - 759
   * - 4k+6
     - branch k, chain 2
     - 759
     - 136
     - 758
   * - 4k+7
     - branch k, chain 3
     - 760
     - 114
     - 759

Each branch chain starts with the SRAM input registers, which take their
data on the falling edge of ``clk``. The first flop therefore takes
``scan_in`` half a cycle after the tester's rising edge, and the chain's
latency is one cycle less than its flop count. The top's chains have no
falling-edge flops, and each ends on a tuner port register with a reset
(``tuner_valid_port[k]``), so every top ``scan_out`` is 0 during reset. The
latencies follow that rule, which ``make scan_sim`` confirmed on the routed
netlists of the release build (``SCAN PASS 20 chains, 14891 flops, 867 shift
cycles, longest latency 759`` at the ECO top, ``SCAN PASS 4 chains, 3038
flops`` in the branch).

The test program must:

* Hold ``test_mode`` and ``scan_en`` at 1 and shift at 40 ns.
* Hold ``rst_n`` at 1 through the shift. With ``test_mode`` at 1 it drives
  the reset of every flop, the synchronizer and the branch reset registers
  included, and pulling it low clears every flop that has a reset.
* Change ``scan_in`` after the rising edge and keep it until after the
  falling edge, since the branch chains take it on the falling edge. The
  bench drives it 5 ns after the rising edge and reads ``scan_out`` 5 ns
  before the next one.
* Count each chain's latency from the table, and pad the shorter chains to
  the longest, 759 cycles (branch chains 1 and 3).

Only the shift was simulated, and only in run 4. Capture was not, and no test
patterns exist.

Reset
-----

``rst_n`` is active low and asynchronous, and must stay low for at least 8
cycles of ``clk``. During reset and in the first cycle after it every output
is 0, except ``sd_out``, which keeps passing ``sd_in`` two cycles late.
``ctl_in_ready`` rises within four cycles after release, and the tuner ports
take samples from the fourth cycle after release. The datapath and SRAM
contents are not cleared, and no control output depends on them before they
are written again. The branches are reset only with the top. The chip may
release ``rst_n`` at any time relative to ``clk``, since the release passes
through the block's own synchronizer. The interface document has the rest.

Not checked
-----------

* The kit's SRAMs were not checked inside at DRC. At the top the branches
  count by their own passing run.
* Density was not checked, and no metal fill was drawn. Both are left to the
  chip.
* The top's power and IR drop rest on the branches' Liberty views, which hold
  no power, so both are estimates.
* The kit's fast SRAM view is characterized at -55 C, the cells' at -40 C.
  Every fast-corner figure that passes an SRAM, inside the branches and so
  in the branch's fast view, is an estimate.
* The scan ports have no arcs in the Liberty views, so their shift timing
  rests on the sign-off's own shift timing of each level and on the flat
  timing of run 11 in shift, not on the views.
* Scan capture was never simulated, and no test patterns were made.
* The ECO top's ``rst_n`` arrives at branch 3 0.06 ns past the budget that
  the branches were built with (6.21 ns against 6.15 ns). Flat timing
  through the branches passes with 1.79 ns left inside, and the hand-off
  views time it as built, but the budget contract of Branch budgets no
  longer holds for this one input.
* The hand-off check times one stand-in chip with ideal clocks and prints
  slacks without a limit. A group of ports that lost every path would print
  ``no path`` and not stop the check. It does not check the GDS against the
  LEF, which the sign-off's checks of each level cover.

.. include:: pins.rst
