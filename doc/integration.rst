Kielce-BDC integration notes
============================

The block goes to the chip as one hard macro, ``kielce_bdc``, with its four
hardened branch partitions (``bdc_branch``, ``u_branch0`` to ``u_branch3``,
west to east) inside. It has one clock pin, ``clk``, 125 MHz in function and
25 MHz in scan shift, and a single supply pair, VDD and VSS, on TopMetal2.
The chip places it as a block that it does not route over: the abstract
obstructs every layer from Metal1 to TopMetal2 over the whole outline.

This is release 2.5: the top rebuilt from new RTL at release 2.2's
outline, floorplan and pins, with release 2.3's branch layout inside. The
sign-off result and the figures of the release run are in the README and in
``doc/release-2.5.rst``. The figures in the sections below are release
2.0's (``make signoff`` on a clean checkout of 76dff3f, run 16 of the table
of runs) unless a section names a later release; releases 2.2's to 2.5's
own figures for the clock, the budgets and flat timing are in their release
notes.

What changes for the chip in release 2.5
----------------------------------------

* Function: starts are kept apart. Each start groups only its own members'
  profiles, so a false start, before, during or after the real syncs,
  costs only its own branches' profiles, and its own groups may give
  results (interface, Profile lockstep). The waiting start of release 2.4
  and its 131,072-cycle rule are gone. A branch whose sync comes more than
  ``GO_TIMEOUT`` cycles after the start's opening gives the same symbols'
  results again from a start of its own, so the processor sets
  ``GO_TIMEOUT`` for the spread of its tuners' sync decisions.
* Pins, outline and supply pins: as in release 2.2.
* Masks: every layer of the top changes, since the top was laid out again.
  The branch's layout is release 2.3's (the same final DEF).
* Views: the top's views are new, and the branch's are written again from
  the same layout (``make handoff``).

What changed for the chip in release 2.4
----------------------------------------

* Function: a false start that a branch takes in frame data ahead of a
  bootstrap no longer takes the bootstrap that another branch finds.
* Masks and views: the top's, as in release 2.5.

What changed for the chip in release 2.3
----------------------------------------

* Function: a muted tuner's silence after a live signal no longer gives a
  sync, and one branch's false start no longer costs the other branches
  their groups. The interface's section on the profile lockstep gives the
  rule: a branch's start joins a new start whose window is ``GO_TIMEOUT``
  cycles, so the processor sets ``GO_TIMEOUT`` for the spread of its
  tuners' sync starts, as it did for the groups.
* Pins, outline and supply pins: as in release 2.2.
* Masks: every layer changes, since both levels were laid out again.
* Views: every view is new (``make handoff``).

What changed for the chip in release 2.2
----------------------------------------

* Function: the block finds and decodes the bootstrap as ATSC A/321,
  System Discovery and Signaling, section 5, sends it. The interface
  document gives the repaired rules: the strobe patterns that a tuner
  port takes (at least 4 cycles apart, at most 24 + L / 20 strobes in any
  L cycles), when a branch searches again, how the top tells bootstraps
  apart, and ``GO_TIMEOUT`` at most 16,384 cycles. ``STATUS`` bit 9 (a
  group that leaves out a branch that ``CTRL`` enables) and the clearing
  writes of bits 8 and 9 are in the RTL, as release 2.1 added them.
* Pins: the tuner ports follow their branches, whose pitch is now
  934.56 um: branch 0's move by +0.96 um, branch 1's by +0.48 um, branch
  3's by -0.48 um, and branch 2's stay. Every other pin, the outline of
  3,741.6 x 1,855.56 um and the supply pins are release 2.0's. The pin
  table at the end of ``doc/pins.rst`` is the release build's.
* Masks: every layer changes, since both levels were laid out again.
* Views: every view is new (``make handoff``).

What changed for the chip in release 2.0
----------------------------------------

* Pins and the outline are unchanged: both levels place every signal pin
  where release 1.2's layouts had it (``flow/*/pins_released.txt``), and a
  comparison of the final DEFs with release 1.2's found no pin moved at
  either level. The pin table below still holds.
* All views are new, at both levels: GDS, LEF, netlist, the Liberty view and
  SPEF of each corner (``make handoff``, in ``build/handoff/LEVEL``).
* Timing: flat timing over both levels gives setup +0.194 ns (slow, in the
  branch's butterfly) and hold +0.115 ns (fast); the clock reaches every
  flop and SRAM pin from 2.631 to 3.126 ns (skew window 0.495 ns, release
  1.2 0.654 ns, release 1.1 0.566 ns). The top's clock trunk is faster, so
  the clock reaches the branches 0.15 ns sooner than in release 1.2.
* Power: the workload takes 86.5 mW with its four branches (release 1.2
  122.9 mW); see Power.
* Scan: the top's four own chains are 642, 643, 643 and 643 flops and each
  branch's four 757, 757, 757 and 758, 14,687 flops in all; the longest
  chain is 758 flops. The top's 24 spare flops are outside the chains.
* Spare cells: seven groups of spare gates and scan flops in the top's north
  strip (``build/handoff/kielce_bdc/kielce_bdc_spares.txt``), for
  metal-only changes.
* Function: as release 1.2. ``WIN_OFFSET``\ k after an estimate counts from
  the offset that the branch applied at the sync (interface document,
  Automatic offsets).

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
four branch clock pins, which the edge reaches 0.86 to 0.99 ns after ``clk``,
and, through a delay chain of six buffers, the top's own tree. From the pin
the latency is (clock arrival report of the release build, run 16, flat
timing at the slow corner, late, with the 5% derate):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ns)
     - Latest (ns)
     - Mean (ns)
   * - top's own flops
     - 2,571
     - 2.631
     - 2.982
     - 2.845
   * - top's spare flops
     - 24
     - 2.879
     - 2.964
     - 2.915
   * - branch flops, SRAM input registers and SRAMs, four branches
     - 12,144
     - 2.659
     - 3.126
     - 2.813
   * - every sink
     - 14,739
     - 2.631
     - 3.126
     - 2.819

The SRAM input registers count from the falling edge, on which they take
their data. The skew over every sink is 0.495 ns against the plan's 0.7 ns
(release 1.1 0.566 ns), and the insertion 3.126 ns against 5.1 ns. The slow
Liberty view gives the pin a clock tree path of 2.267 ns (earliest) to
2.936 ns (latest) for a rising edge at zero input slew, which is what the
chip's timing takes as the block's insertion delay.

What the chip's tree must give the pin:

* The chip's registers that face the block must see their clock at the time
  of the budgets' reference register (next section), the mean arrival of
  the rising-edge registers of both levels: 2.81 ns late and 2.49 ns early
  after the edge reaches ``clk`` at the slow corner, and 1.00 ns early and
  1.15 ns late at the fast corner (run 16). The block's own registers lie
  within 0.18 ns before to 0.31 ns after that time at the slow corner. The
  budgets already carry the 0.24 ns of setup uncertainty.
* A chip that balances its tree to the Liberty's clock tree path instead
  clocks its registers about 0.55 ns before the reference at the slow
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

The budgets of release 2.0 were derived again from the gated top laid out
around the gated branch (run 14 w14, ``make budgets_update``), since the
top's faster trunk and delay chain bring the clock sooner. Their ``-max``
runs from 2.34 ns (``cfg_addr``) to 6.77 ns (``rst_n``) on the inputs and
from 2.97 ns (``det_valid``) to 6.25 ns (``sts_valid``) on the outputs, and
the inputs' ``-min`` goes down to -0.08 ns. Synthesis does not read them
(see Views). Measured on the release's top, built around the branch made
with them (run 16), every group is covered, and the least time left inside
the branch is 3.338 ns (``rst_n``, which arrives at 4.662 ns).

The flat timing of both levels, propagated clocks on the final netlists and
extracted parasitics, passes with these budgets (run 16):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - +0.194
     - +0.305
   * - func, fast
     - +2.180
     - +0.115
   * - shift, slow
     - +7.404
     - +0.305
   * - shift, fast
     - +14.961
     - +0.115

The worst setup path lies inside each branch, from the transform's mode
register into the butterfly. Hold buffers (cells named ``hold*``) take
1.558% of the standard-cell area of the top and four branches, under the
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

On the views of the release build (run 16) every session loaded and linked
(474 signal pins in the top's LEF and Liberty, 226 in the branch's, 56 cell
types in use in the top's netlist, each with Liberty) and timed. The worst
slack of each group of ports, setup at the slow corner and hold at the fast
one:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, abstract (ns)
     - Setup, netlist (ns)
     - Hold, abstract (ns)
     - Hold, netlist (ns)
   * - ``tuner*`` in
     - 2.343
     - 1.860
     - 0.386
     - 0.203
   * - ``sd_in``
     - 1.764
     - 1.282
     - 0.311
     - 0.128
   * - control link in
     - 0.809
     - 0.326
     - 0.355
     - 0.172
   * - ``sd_out``
     - 1.634
     - 1.266
     - 0.494
     - 0.366
   * - control link out
     - 2.307
     - 1.966
     - 0.281
     - 0.153
   * - ``res_valid``, ``res_data``
     - 2.811
     - 2.414
     - 0.300
     - 0.161
   * - ``scan_out`` (in func)
     - 1.977
     - 1.496
     - 0.306
     - 0.166

Every group also has positive slack at the typical corner. The netlist figures
are the block's margin, counted from the reference of the budgets. The
control link's inputs keep the least, 0.326 ns, into
``u_link.u_tx.job_tag[1]``, so the chip must meet the 4.4 ns of that budget
in full. At the fast corner the control link's outputs and ``sd_in`` keep
the least hold, 0.153 ns and 0.128 ns. The tuners' worst setup in the
netlist ends on the gate of a tuner sample register group
(``g_tuner[3].u_sample_gate``), whose enable is the tuner's ``valid`` port.

The abstract shows about 0.48 ns more on every input group because the
timing tool sets the block's pin ahead of the chip's registers by the
Liberty's clock tree path (2.267 ns at capture), earlier than the budgets'
reference (2.81 ns late). A chip that balances its tree to that clock tree
path therefore has less margin on the inputs than its own timing shows, and
should keep the netlist figures. ``rst_n`` shows 9.841 ns under the abstract
and 4.541 ns in the netlist, at the slow corner, against its 8.0 ns bound.

Power
-----

The supply enters only at the ends of the top's TopMetal2 straps on the west
and east edges, where the chip's grid must join them. The straps run across
the die, VDD and VSS alternating, 10 um wide at a pitch of 100 um for each
net, 19 of VDD and 18 of VSS at the frozen outline. Below them the top has
TopMetal1 straps of 2.2 um, in pairs 2.2 um apart, twelve pairs to each
branch pitch of 934.56 um, and Metal1 rails of 0.44 um. Each branch is fed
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
     - 0.103% (1.23 mV) (branch sign-off)
   * - static IR drop, top
     - 1.5%
     - 0.113% (1.35 mV) (top sign-off)
   * - power of the workload run, one branch
     -
     - 18.3 mW (branch sign-off; release 1.2 23.8 mW)
   * - power of the workload run, top with its branches
     -
     - 86.5 mW (top sign-off; release 1.2 122.9 mW)
   * - the top's own share
     -
     - 13.3 mW (the top's figure less four branches; release 1.2 27.9 mW)

The top's sign-off counts each branch with the power of the branch's own
sign-off run (its note says so), so the top's figure is the whole block's,
and its static drop is computed at that power, with the branches' current
drawn at their supply pins. The top's own share is its figure less four
branch figures. Release 1.2's notes gave 122.9 mW as the top's own and said
that the branches' current was left out; both statements were wrong by the
same note.

Scan
----

There are 20 chains, each from ``scan_in[k]`` to ``scan_out[k]``. Bits 3:0
are the top's own, and bits 4k+7:4k+4 are branch k's four chains, passed
straight through the top. The lengths below come from the scan stitch
reports of the release build (``reports/scan_chains.txt`` of the branch and
of the top), 14,687 flops in all. The top's 24 spare flops are in no chain.

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Flops
     - Falling-edge flops at the head
     - Latency (cycles)
   * - 0 to 3
     - the top's own
     - 642, 643, 643, 643
     - 0
     - 642, 643, 643, 643
   * - 4k+4
     - branch k, chain 0
     - 757
     - 94
     - 756
   * - 4k+5
     - branch k, chain 1
     - 757
     - 194
     - 756
   * - 4k+6
     - branch k, chain 2
     - 757
     - 122
     - 756
   * - 4k+7
     - branch k, chain 3
     - 758
     - 109
     - 757

Each branch chain starts with the SRAM input registers, which take their
data on the falling edge of ``clk``. The first flop therefore takes
``scan_in`` half a cycle after the tester's rising edge, and the chain's
latency is one cycle less than its flop count. The top's chains have no
falling-edge flops, and each ends on the flop with a reset nearest its
scan output, so every top ``scan_out`` is 0 during reset. The latencies
follow that rule, which ``make scan_sim`` confirmed on the routed netlists
of the release build (``SCAN PASS 20 chains, 14687 flops, 865 shift cycles, longest latency 757`` at the top, ``SCAN PASS 4 chains, 3029 flops`` in the branch).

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
  the longest, 757 cycles (chain 3 of each branch).

Only the shift was simulated. Capture was not, and no test patterns exist.
In capture (``scan_en`` low, ``test_mode`` high) the clock gates follow their
functional enables, so a pattern must set up each gate's enable like any
other data.

Reset
-----

``rst_n`` is active low and asynchronous, and must stay low for at least 8
cycles of ``clk``. During reset and in the first cycle after it every output
is 0, except ``sd_out``, which keeps passing ``sd_in`` two cycles late.
``ctl_in_ready`` rises within four cycles after release, and a tuner strobe
is taken from the third rising edge of ``clk`` after ``rst_n`` rises. The datapath and SRAM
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
* The top's power and IR drop count each branch with its own sign-off
  run's power at its supply pins, not cell by cell inside it.
* The kit's fast SRAM view is characterized at -55 C, the cells' at -40 C.
  Every fast-corner figure that passes an SRAM, inside the branches and so
  in the branch's fast view, is an estimate.
* The scan ports have no arcs in the Liberty views, so their shift timing
  rests on the sign-off's own shift timing of each level and on the flat
  timing of run 16 in shift, not on the views.
* Scan capture was never simulated, and no test patterns were made.
* The spare cells were not used in any metal-only change; how far a change
  can reach from each group is in the plan (Spare cells).
* The hand-off check times one stand-in chip with ideal clocks and prints
  slacks without a limit. A group of ports that lost every path would print
  ``no path`` and not stop the check. It does not check the GDS against the
  LEF, which the sign-off's checks of each level cover.

.. include:: pins.rst
