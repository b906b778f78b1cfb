Kielce-BDC release 2.1
======================

Release 2.1 changes the top's function by metal alone. ``STATUS`` (0x007)
gains bit 9, set when ``prof_go`` starts a group without a branch that
``CTRL`` enables, and bits 8 and 9 are now cleared by writing 1 to them.
The branch, release 2.0's top and every base layer are release 2.0's: the
ECO top is release 2.0's routed top with 18 of its spare cells wired in.

The release commit is 4e26cef. ``make signoff THREADS=8`` ran on a clean
checkout of that commit from start to end, with an empty build folder and
an empty HOME (run 17 of the table of runs). It builds both levels of
release 2.0 and the ECO top, the ECO top's hand-off views, runs the sign-off
command on the branch, then on release 2.0's top and the ECO top side by
side, and the project's checks, the ECO's among them.

Signed off
----------

RESULTS

The change
----------

The RTL change is ``eco/rtl.patch``. The lockstep flags a group start
without every enabled branch (``group_partial``), and the link keeps
``STATUS`` bits 8 and 9, each set by its event and cleared by a write of 1,
with the event winning in the cycle of the clearing write. The interface
document (Top registers) gives the register and the outcome of each meeting.

``flow/eco/status_bits.tcl`` maps the change onto spare cells, and the
flow's README says how: the address part of the write decode stands beside
the address registers and meets ``write_valid`` by the control ports, bit
8's new keep term feeds the release's own o21ai in front of
``status_overwrite``, bit 9 takes a spare scan flop of the link's group,
and bit 9's read term joins the response term of the bit's read mux with
the read's qualifiers.

.. list-table::
   :header-rows: 1

   * - Spare group
     - Taken
   * - slice 1
     - 7 gates: the event gate (o21ai) and its buffer, the address decode
       (two nor2, two nand2) and its buffer
   * - peak search
     - 6 gates: the write's nor2, both clears, the read term's two nand2
       and its inverter
   * - decoder
     - 3 gates: bit 9's keep and next-state nand2, the read term's o21ai
   * - link
     - bit 8's keep nand2 (drive 2) and the scan flop of bit 9

210 spares are left (23 flops, 127 gates and the 60 ties).

Masks
-----

Metal2, Metal3, Metal4 and Metal5 and the vias Via1 to Via4 change. Metal1,
TopVia1, TopMetal1, TopVia2, TopMetal2 and every layer below Metal1 are
release 2.0's, and the sign-off's frozen check holds the base layers, the
clock tree, the ports, pins and outline, and TopMetal2 and TopVia2 (the
power grid) against release 2.0's final DEF. Each changed mask had to:
the spare cells' pins are on Metal1 and are reached by Via1 and Metal2, and
the change's nets run up to 700 um along the north strip on Metal3 to
Metal5, the layers that the router uses for such runs there. The router
routed the change's 34 nets again and moved wires of 151 neighbouring nets
on the same layers to make room (185 nets in all, ``scripts/eco_masks.py``).
Holding those neighbours as special nets and splicing the change's wiring
into the DEF was not tried.

Scan
----

The spare flop of bit 9 enters the top's chain 2 between two of its flops,
by metal: its test enable is on a scan enable net of the link and its scan
input on the Q of the flop before it. Chain 2 grows from 643 to 644 flops;
the chains hold 14,688 flops in all, and ``make scan_sim`` passes through
the changed chain on the ECO's netlist. Its reset is on a reset net of the
link.

Bench
-----

``eco/bench.patch`` adds the STATUS cases (``tb/README.rst``): clearing each
bit, an event meeting its clearing write in the same cycle and one cycle
apart, bit 9 from a stopped tuner under ``GO_TIMEOUT``, no bit 9 when every
enabled branch joins or when the missing branch is disabled, writes that
change nothing, a burst across ``STATUS``, and a reset. The sign-off allows
twelve runs, so the ECO top's bench runs them inside the ``link`` run, each
from its own reset. ``make eco_bench_bad`` shows both cases failing on
release 2.0's RTL; ``lockstep``, ``overlap`` and ``disabled`` expect bit 9 at
their end on the ECO top.

Open
----

OPEN
