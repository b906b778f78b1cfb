Kielce-BDC integration notes
============================

The block goes to the chip as one hard macro, ``kielce_bdc``, with its four
hardened branch partitions (``bdc_branch``, ``u_branch0`` to ``u_branch3``,
west to east) inside. It has one clock pin, ``clk``, 125 MHz in function and
25 MHz in scan shift, and a single supply pair, VDD and VSS, on TopMetal2.
The chip places it as a block that it does not route over: the abstract
obstructs every layer from Metal1 to TopMetal2 over the whole outline.

The figures below come from run 4 of the table of runs (RTL freeze 42f5458,
layout built by commit 068851c) unless a row names another run. The top's
north strip is being cut from 188 um to 118.48 um, so the die height, the
north pins, the supply straps and every timing figure will change. The pin
and strap tables are generated from the final DEF (see the last section), and
the hand-off check prints its figures again on every new set of views. The
block is not yet signed off: the sign-off gives SIGNOFF OPEN on the die area
and the profile time goal (the README's status).

Pins
----

The outline of run 4 is 3,741.6 x 1,927.38 um. The pins sit on four edges:

* The north edge has ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, the
  control link, the result port and the 20 scan chains, on Metal2.
* The south edge has the four tuner groups, each directly below its branch,
  on Metal2.
* The west edge has ``sd_in`` and the east edge ``sd_out``, on Metal3, at the
  height of the north strip.

``clk`` is in the middle of the north edge. Bus bits are placed where the pin
placer found them short, not in bit order, so the chip must take each bit's
position from the table. The positions, layers, shapes and the order of every
bus along its edge are in the section Pins of kielce_bdc at the end of this
document, generated from the final DEF. The functions of the ports are in the
interface document.

Views
-----

``make handoff`` writes the views of both levels to ``build/handoff/LEVEL/``.
For run 4 they were made from the final databases of run 4. The GDS of both
levels is the file that the sign-off checked (written without time stamps
since d37c09c), so a DRC or LVS result of the sign-off holds for it.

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
are the views that the top was built and signed off with, written from the
branch's final database (``BRANCH_ABSTRACT_STAGE`` is ``final``). The chip
needs them only to link the top's netlist.

Every view comes from the final stage, as the sign-off does. Two of them
still differ from what the sign-off timed:

* The Liberty and SPEF views rest on the flow's own extraction, one nominal
  extraction with the capacitance scaled per corner, while the sign-off
  extracts the DEF itself. So the netlist with the SPEF gives the top +0.447 ns
  of setup slack at the slow corner, as the flow's final report does, where
  the sign-off gives +0.539 ns.
* The Liberty views are written in func alone. ``scan_in``, ``scan_en`` and
  ``test_mode`` have no timing arcs, since the top's func SDC makes
  ``scan_in`` a false path (the branch's SDC keeps that path for its timing
  views, the top's does not). The shift timing of the scan ports is
  therefore not in the views.

The SDC files source ``constraints/kielce_bdc_ports.sdc`` and the sign-off's
helper ``/opt/signoff/sdc.tcl`` by path. They must be read from the project's
root on a machine that has the sign-off command, or the chip must give the
budgets below in its own constraints.

Clocks and modes
----------------

The chip drives ``clk`` at 8.0 ns in function, with ``scan_en`` and
``test_mode`` at 0, and at 40.0 ns in shift, with both at 1. The modes,
uncertainty and derates are in the plan's section on clocks, modes, reset and
scan.

The block's tree starts at one buffer behind the pin. It runs a trunk to the
four branch clock pins and, through a delay chain, the top's own tree, so that
the top's flops arrive with the branches' registers. From the pin the latency
is (clock arrival report of run 4, flat timing at the slow corner, late, with
the 5% derate):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
   * - top's own flops
     - 3,422
     - 3.487
     - 3.622
     - 3.580
   * - branch flops, SRAM input registers and SRAMs, four branches
     - 12,144
     - 3.199
     - 3.570
     - 3.338
   * - every sink
     - 15,566
     - 3.199
     - 3.622
     - 3.391

The SRAM input registers count from the falling edge, on which they take
their data. The slow Liberty view gives the pin a clock tree path of 2.854 ns
(earliest) to 3.302 ns (latest) for a rising edge at zero input slew, which is
what the chip's timing takes as the block's insertion delay.

What the chip's tree must give the pin:

* The chip's registers that face the block must see their clock at the time
  of the block's own registers, about 3.2 to 3.6 ns after the edge reaches
  ``clk`` at the slow corner, within the 0.24 ns of setup uncertainty that
  the budgets already carry. The block's port budgets count from there (next
  section).
* The pin is one buffer input (0.045 pF in the slow view) and was timed with
  the port driven by ``sg13g2_buf_4``. A softer edge adds its delay to every
  figure here.
* The skew inside the block is 0.423 ns against its own limit of 0.7 ns (run
  4). It lies between the earliest and latest figures above.

Port budgets
------------

Each budget is the time that the block leaves outside it, from the chip's
register to the pin for an input and from the pin to the chip's register,
setup included, for an output. It counts from the clock at the top register
nearest the mean arrival of the top's own registers, which the SDC picks when
the tree is built. In run 4 that is ``det_metric_low[48]``, at 3.57 ns late
and 3.16 ns early after ``clk`` at the slow corner. Every ``-min`` is 0, so an
input must not change before the reference's early arrival plus the hold
uncertainty of 0.05 ns.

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

Inside the block the branch has budgets of its own, taken from the top's
arrivals in the flat timing of run 4 and written to
``constraints/bdc_branch_budgets.sdc`` by ``make budgets``, each widened by
the clock plan's reserve of 0.23 ns. They count from the mean arrival of each
branch's registers, and the branch's port SDC now reads them in place of the
fixed split of 4.8 ns outside every port, with which the branch of run 4 was
built. Their ``-max`` runs from 1.28 ns (``prof_go``) to 4.70 ns (``rst_n``)
on the inputs and from 1.56 ns (``det_valid``) to 3.98 ns (``est_delay``) on
the outputs. These budgets concern the block's own build, not the chip.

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
on copies of the views without ``kielce_bdc_fast.lib``, with ``res_valid``
renamed in the top's slow Liberty, with ``prof_go`` renamed in the branch's
typical Liberty, and with the branch's slow Liberty cell renamed.

On the views of run 4 every session loaded and linked (474 signal pins in
the top's LEF and Liberty, 226 in the branch's) and timed. The worst slack
of each group of ports, setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, abstract (ns)
     - Setup, netlist (ns)
     - Hold, abstract (ns)
     - Hold, netlist (ns)
   * - ``tuner*`` in
     - 3.076
     - 2.502
     - 0.251
     - 0.126
   * - ``sd_in``
     - 2.016
     - 1.441
     - 0.235
     - 0.106
   * - control link in
     - 1.021
     - 0.447
     - 0.222
     - 0.098
   * - ``sd_out``
     - 1.595
     - 1.626
     - 0.444
     - 0.324
   * - control link out
     - 2.270
     - 2.314
     - 0.256
     - 0.141
   * - ``res_valid``, ``res_data``
     - 3.372
     - 3.415
     - 0.250
     - 0.135
   * - ``scan_out`` (in func)
     - 1.654
     - 1.389
     - 0.324
     - 0.209

The netlist figures are the block's margin, counted from the reference of
the budgets. The abstract shows up to 0.57 ns more on the inputs because the
timing tool sets the block's pin ahead of the chip's registers by the
Liberty's clock tree path (2.854 ns at capture), earlier than the budgets'
reference (3.57 ns late). A chip that balances its tree to that clock tree
path therefore has less margin on the inputs than its own timing shows, and
should keep the netlist figures. ``rst_n`` shows 10.435 ns under the abstract
and 3.846 ns in the netlist, at the slow corner, against its 8.0 ns bound.

Power
-----

The supply enters only at the ends of the top's TopMetal2 straps on the west
and east edges, where the chip's grid must join them. The straps run across
the die, VDD and VSS alternating, 10 um wide at a pitch of 100 um for each
net. Below them the top has TopMetal1 straps of 2.2 um, in pairs 2.2 um
apart, twelve pairs to each branch pitch of 935.04 um, and Metal1 rails of
0.44 um. Each branch is
fed over its TopMetal1 supply pins from the top's TopMetal2 straps. The strap
positions are in the section on supply straps at the end. Two narrower
straps (5 um, near the south edge) stop 1.92 um short of both edges and
cannot be joined there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Run 4
   * - static IR drop, branch
     - 1.5%
     - 0.11% (branch sign-off)
   * - static IR drop, top
     - 1.5%
     - 0.11% (top sign-off), an estimate
   * - power of the workload run, one branch
     -
     - 23.92 mW (branch sign-off)
   * - power of the workload run, top
     -
     - 126.38 mW (top sign-off), without the branches

The IR limits split the 3% rail budget between the levels. The top's run
takes the branches' power only as their Liberty views state it, and those
views hold no power tables. So the top's figure leaves out the branches'
current through the top's grid, and its IR drop is an estimate. The top and
four branches at their own figures come to about 222 mW, an estimate from
two runs rather than one.

Scan
----

There are 20 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Bits 3:0
are the top's own, and bits 4k+7:4k+4 are branch k's four chains, passed
straight through the top. The lengths and latencies below come from the scan
stitch reports of the final databases of run 4 and from ``make scan_sim``,
which shifted every chain of the routed netlists (``SCAN PASS 20 chains,
15538 flops, 964 shift cycles, longest latency 856`` at the top).

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Flops
     - Falling-edge flops at the head
     - Latency (cycles)
   * - 0 to 3
     - the top's own
     - 855, 856, 855, 856
     - 0
     - 855, 856, 855, 856
   * - 4k+4
     - branch k, chain 0
     - 757
     - 116
     - 756
   * - 4k+5
     - branch k, chain 1
     - 757
     - 153
     - 756
   * - 4k+6
     - branch k, chain 2
     - 757
     - 134
     - 756
   * - 4k+7
     - branch k, chain 3
     - 758
     - 125
     - 757

Each branch chain starts with the SRAM input registers, which take their
data on the falling edge of ``clk``. The first flop therefore takes
``scan_in`` half a cycle after the tester's rising edge, and the chain's
latency is one cycle less than its flop count. The top's chains have no
falling-edge flops, and each ends on a flop with a reset, so every
``scan_out`` is 0 during reset.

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
  the longest, 856 cycles in run 4.

Only the shift was simulated. Capture was not, and no test patterns exist.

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
  rests on the sign-off's own shift timing of each level, not on the views.
* Scan capture was not simulated, and no test patterns were made.
* The hand-off check times one stand-in chip with ideal clocks. It does not
  check the GDS against the LEF, which the sign-off's checks of each level
  cover.

.. include:: pins.rst
