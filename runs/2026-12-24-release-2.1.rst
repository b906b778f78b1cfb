Release 2.1: metal-only ECO of the top
======================================

The change (``STATUS`` bit 9 and the clearing write of bits 8 and 9,
``eco/rtl.patch``) was mapped by hand onto release 2.0's spare cells in
``flow/eco/status_bits.tcl`` and built with ``make kielce_bdc_eco
THREADS=8`` on release 2.0's routed top, which make had built from the same
checkout (the build of run 16, unchanged since). Each run below is the eco
and final stages, about 20 s together; timing is the final stage's report
(slow corner, ``func``, extracted wires, no OCV).

Runs e1 to e5: where the gates stand
------------------------------------

The first map (e1) put the write decode of ``STATUS`` on the spares of
slice 1's group, west of the link's logic, and the rest east by the control
ports. The decode started from ``u_link._283_`` (``!(write_valid &&
address[15:4] == 0)``), so the late input from ``ctl_in_first`` (4.4 ns
port budget) went through three spare gates and 570 um of wire before the
clear of each bit. The bit-9 event gate (an o21ai beside the lockstep)
drove 650 um alone.

.. code-block:: text

   e1  func_slow setup -2.884 ns, 4 endpoints; max slew 3.055 ns on spare_slice1_o21ai_0/Y (limit 2.507)
       ctl_in_first -> remap4878 -> u_link._283_ -> spare nor2 -> o21ai -> nor2 (1.790 ns, 0.179 pF) -> ... -> status_overwrite/D

e2 split the decode: the address part (settled early) stays by the address
registers, ends in a spare buffer, and meets ``write_valid``
(``remap4878``, the or2 that gives ``!write_valid``) in one nor2 by the
control ports. The event gate got a buffer too. e2 still failed
(-3.581 ns, slews up to 3.43 ns) because the query handed the o21ai to a
nand2 of the decode first, and the event gate went to slice 0's group,
900 um west. e3 took the event gate first and made a stand-in gate (an
a21oi or o21ai used as a nand2) count 100 um farther, so that it is left
for its own function: -1.700 ns on one endpoint, where the bit-8 keep gate
had gone west to slice 1. e4 put that gate by the control ports
(+0.182 ns) and e5 gave it the nand2_2 of the link's group, since it drives
340 um back to ``u_link._379_`` (+0.240 ns).

Run e6: the read mux, and equivalence
-------------------------------------

e5 added bit 9 to the read data by an and2 behind the bit's RESULT term
(``u_link.u_tx._0613_``), which also cost that term 0.5 ns (-0.204 ns at
``ctl_out_data[9]``), so e6 moved it to the response term (pin C of the
bit's nand4, 2.9 ns of slack in release 2.0). ``make
equiv-kielce_bdc_eco`` then failed:

.. code-block:: text

   layout: the designs differ at ctl_out_data[9] in frame 12; suspect cell spare_peak_and2_0 (sg13g2_and2_1)

The read select of register 7 (``_0107_``) is the address decode alone.
The RESULT term's select (``_0023_``) also carries the read's qualifiers
(``_0016_``, and ``_0022_`` with ``ctl_out_ready``). The term now takes
both qualifiers: nand2 (bit, select), nand2 (qualifiers), o21ai with the
response term, and an inverter into pin C (+0.172 ns). The layout job
then stopped as inconclusive, because the spare flop does not pair by name
with ``u_link.status_partial``; the change log now names the register that
each spare flop stands for, and the equivalence job pairs them. Both jobs
proved equal, the RTL job in 2 s and the layout job in 1 s.

Runs e7 and e8: the metal layers
--------------------------------

``scripts/eco_masks.py`` compares the final DEF with release 2.0's. After
e6, 45 nets had lost their wires, and 185 nets had changed wires on Metal2
to Metal5. e7 held the change's nets to Metal2 and Metal3: the router then
moved more wires on Metal2 and Metal3 and still changed Metal4 and Metal5,
since the start's nets that only gained a load had lost their old wires on
those layers too. e8 dropped the layer setting and kept the wires of start
nets that only gain loads: 34 nets routed again, setup +0.183 ns, hold
unchanged (+0.305 ns slow, +0.114 ns fast).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Nets routed again
     - Nets with changed wires
     - Layers that change
   * - e6
     - +0.172
     - 45
     - 185
     - Metal2 to Metal5, Via1 to Via4
   * - e7 (change on Metal2 and Metal3)
     - +0.174
     - 51
     - not counted (169 and 184 on Metal2 and Metal3 alone)
     - Metal2 to Metal5, Via1 to Via4
   * - e8
     - +0.183
     - 34
     - 185
     - Metal2 to Metal5, Via1 to Via4

The other wires that change are neighbours that the detailed router moved
to make room; holding them as special nets and splicing the change's
wiring into the DEF was not tried.

Partial sign-off of e6
----------------------

``signoff run signoff/kielce_bdc_eco.toml -j 4 --only frozen,placement,
macros,grid,routing,antenna,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,equiv,rtl,structure,crossings``: 18 passed, setup
+0.371 ns, hold +0.117 ns, frozen 8 of 8 (base layers, clock tree, ports,
pins, pin order, outline, TopMetal2 and TopVia2). The bench, mutants, power,
IR, DRC and LVS were left to the release run. ``make eco_checks`` passed
on e8:
route gate, flat timing (setup +0.194 ns in the branch's butterfly, as
release 2.0), scan shift through 20 chains and 14,688 flops, and the
four-state check on the patched RTL.

Run 17: release 2.1
-------------------

``make signoff THREADS=8`` on a clean checkout of 4e26cef, with an empty
build folder and an empty HOME, from start to end. It built both levels of
release 2.0 and the ECO top, the ECO top's hand-off views and their check,
signed off the branch, then release 2.0's top and the ECO top side by side
with four threads each, and ran the project's checks. Other work shared the
machine for most of the run (load up to 39 on 15 cores), which slowed the
sign-off runs: the ECO top's took about 75 minutes against 25 for a top in run 16.

.. code-block:: text

   SIGNOFF PASS bdc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kielce_bdc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS kielce_bdc_eco: 31 passed; not applicable: rebuilt, faults, record
   kielce_bdc_eco figures: setup_slack_ns=0.36378 hold_slack_ns=0.11353 power_mw=86.543 top_own_power_mw=13.324 synth_cells=13069
   frozen: base_layers, clock_tree, ports, pins, pin_order, outline, layer/TopMetal2, layer/TopVia2: 0 changes each
   mutants (ECO top): all 26 of 30 caught, control 16 of 20

The branch and release 2.0's top gave run 16's figures again.

The final stages of release 2.0's top and of the ECO top ran again during
the project's checks after the sign-off (their content stamps saw a changed
input, which was not traced in this run). The ECO's DEF that they wrote is
byte-identical to the one that run e8 built in the development tree; the
DEF that the sign-off read was overwritten and was not compared. The
stamp's cause is listed as open.
