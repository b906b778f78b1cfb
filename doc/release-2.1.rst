Kielce-BDC release 2.1
======================

Release 2.1 changes the top's function by metal alone. ``STATUS`` (0x007)
gains bit 9, set when ``prof_go`` starts a group that leaves out a branch
that ``CTRL`` enables, and bits 8 and 9 are now cleared by writing 1 to them.
The branch, release 2.0's top and every base layer are release 2.0's: the
ECO top is release 2.0's routed top with 18 of its spare cells wired in.

The release commit is 5e3560f. ``make signoff THREADS=8`` ran on a clean
checkout of that commit from start to end, with an empty build folder and
an empty HOME (run 18 of the table of runs). It builds both levels of
release 2.0 and the ECO top, the ECO top's hand-off views, runs the sign-off
command on the branch, then on release 2.0's top and the ECO top side by
side, and the project's checks, the ECO's among them.

Release 2.1 was first declared on 4e26cef with run 17. The commits since
then change the bench, CI and the notes, not the RTL or the layout scripts,
and run 18 built final DEFs of all three levels identical to run 17's. The
bench now holds the STATUS meetings that run 17 left unchecked, a 10 dB stop
and resume case, resets from a random power-up state and its own model of
the kit's clock gate.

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
     - Power (mW)
   * - ``bdc_branch``
     - SIGNOFF PASS, 29 passed
     - +0.292 / +0.127
     - 0.103%
     - 97.7% / 98.1%
     - 28 of 30 / 17 of 20
     - 18.30
   * - ``kielce_bdc`` (release 2.0)
     - SIGNOFF PASS, 30 passed
     - +0.442 / +0.112
     - 0.113%
     - 98.1% / 97.9%
     - 26 of 30 / 16 of 20
     - 86.53 with its branches, 13.31 of its own
   * - ``kielce_bdc_eco`` (release 2.1)
     - SIGNOFF PASS, 31 passed
     - +0.364 / +0.114
     - 0.113%
     - 98.2% / 98.0%
     - 26 of 30 / 16 of 20
     - 86.54 with its branches, 13.32 of its own

The figures are run 18's, and equal run 17's. The branch and release 2.0's
top give release 2.0's figures again, from the same sources. The ECO top's frozen check passes all 8 items against
release 2.0's final DEF (base layers, clock tree, ports, pins, pin order,
outline, TopMetal2, TopVia2), and its goals hold: no cell added, removed,
moved or resized, and the top's own power at most 13.8 mW. Its equiv check
proves the final netlist against the patched RTL's synthesis, and its rtl
check the synthesis against the patched RTL, but for 142 of 8,113 compare
points (the weight products) that rest on 20,000 random cycles.

The project's checks in the same run: route gates of both levels pass; scan
shift passes on release 2.0's levels (20 chains, 14,687 flops) and on the ECO
top (14,688 flops, chain 2 at 644, longest latency 757); the four-state
reset check passes from X and four random starts; ``make measure`` gives
release 2.0's figures (flat setup +0.194 ns, hold +0.115 ns, utilization
60.1% and 50.6%, all 23 budget groups covered) with the SRAM crossings of
bank 1 and bank 2 open in ``signoff/pending`` (534 against 481 tracks);
``make equiv-kielce_bdc_eco``, ``make eco_bench_bad``, ``make eco_checks``
(route gate, flat timing with the ECO top, scan shift and the four-state
check on the patched RTL) and ``make eco_bench_spoilt`` pass. Both
equivalence jobs prove equal, both STATUS cases fail on release 2.0's RTL
with their expected lines, each spoilt copy fails with its own line, and the
ECO top's scan shift runs 14,688 flops. Flat timing with the ECO top gives
setup +0.194 ns and hold +0.096 ns at the fast corner, on the input path
from ``sd_in[104]`` into the west station's register, where release 2.0's
top has +0.115 ns. Every net of that path is the same in both final DEFs;
the port's launch is 19 ps earlier in the flat session of the ECO top
(0.989 ns against 1.008 ns). The launch counts from the register whose
clock arrival, midway between early and late, lies nearest the mean, and
the hold check takes that register's early arrival. In the ECO top the
clock port's net carries 0.06 fF more, 9,973 of the 12,663 clock pins
arrive up to 1 ps later, and the mean moves by 0.07 ps, so the nearest
register became ``u_link.u_tx.job_tag[0]`` (0.990 to 1.161 ns) in place of
a branch register (1.008 to 1.142 ns). The 19 ps are a change of
reference, not of any path.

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
from its own reset. Since run 17 they also check a write that clears one
bit in the cycle of the other bit's event, the cycle of bit 8 against
``res_valid``, groups that leave out a ready branch which ``CTRL``
disables, and a reset with bit 8 set. ``make eco_bench_bad`` shows both
cases failing on release 2.0's RTL, and ``make eco_bench_spoilt`` shows five
spoilt copies of the patched RTL each failing with its own line. After the
release, ``status_both`` joined the cases: a reset with both bits set.
``lockstep``, ``overlap`` and ``disabled`` expect bit 9 at their end on the
ECO top.

Open
----

Open items, by class:

- Survivors of the draws: top mutants 7, 9, 23, 28, 91, 96, 100 and 109,
  branch mutants 8, 27, 94, 99 and 102. No stimulus within the interface
  shows them at the top's ports (reasons in ``tb/README.rst``). The
  equivalence checker proved 7, 23, 28 and 91 and gave no answer for the
  other nine. After the release, SymbiYosys proved 100, 94, 102, 8 and 99,
  proved 96 and 109 under assumptions A1 and A2, which are themselves
  proved at the branch, and 27 under a stated bound, so only 9 rests on
  reading (``make survivor_proofs``, ``make survivor_proofs_open``). Review
  case G6 can be seen by no run.
- The bench's runs take 91.0 s at the ECO top and 69.9 s at release 2.0's
  top in run 18 (33.1 s at the branch), over the 40 s guideline. The bench's
  clock gate model took the top from 91 s to 49.9 s before the 10 dB resume
  case joined ``restart``, and the rest is the cost of 299 gated clocks in
  the simulator.
- 151 neighbouring nets moved on Metal2 to Metal5; holding them was not
  tried.
- As release 2.0: flat setup +0.194 ns against +0.275 ns; the SRAM crossing
  count of bank 1 and bank 2 (534 against 481) in ``signoff/pending``.
- Not checked: the strict antenna deck on the GDS, the SRAMs' insides at
  DRC, density, scan capture, the clock gates' enables with under 1 ns of
  slack.
