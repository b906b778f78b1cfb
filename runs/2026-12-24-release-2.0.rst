Release 2.0: clock gating, area recovery and spare cells (runs 14 and 15)
========================================================================

Release 2.0 takes release 1.2's window offset fix into the RTL, puts the
registers that hold their value in most cycles behind clock gates at both
levels, trims the combiner to the 17 bits that profile points use (review
case T6), adds spare cells to the top and rebuilds both levels at release
1.2's outline and pins. Every work run below (run 14, w1 to w17) was built
in a work build of main at four to eight threads; builds of the same inputs
at four, six and eight threads gave the same figures to the last digit
(w13 at four and at eight threads). Run 15 is the release run.

Baseline: release 1.2 on this machine
-------------------------------------

``make signoff THREADS=7`` on a clean checkout of 48ccfa6 rebuilt release
1.2's final DEFs with the release's hashes (branch ``00ab52d7974…``, ECO top
``95b2120f9bfd…``) and gave the branch's workload power, 23.76 mW, as in the
release. The lock check now fails there, because the bench is locked with
the ECO's cases. The ECO top's power came from ``signoff run
signoff/kielce_bdc_eco.toml --only power`` in the same build: 122.92 mW, of
which the four branches count with 23.76 mW each, so the top's own share is
27.88 mW. ``scripts/power_breakdown.py`` splits both by group and unit
(``runs/reports/power_1.2_*.txt``).

.. list-table::
   :header-rows: 1

   * - Level
     - Clock network
     - Registers
     - Logic
     - SRAMs
     - Total (mW)
   * - branch
     - 6.70
     - 13.48
     - 2.65
     - 0.94
     - 23.76
   * - top's own
     - 6.12
     - 16.78
     - 4.98
     -
     - 27.88

Registers were most of both: about 4.8 uW a flop at the workload's activity,
most of it the clock pin's, whether the flop took a new value or not.

Work runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - w1
     - folded RTL (the ECO's slice in ``rtl/``), top rebuilt against
       release 1.2's branch
     - flat setup -0.178 ns on ``u_slice3.valid_pipe[1]`` to ``scan_out[2]``
       (920 um of wire on sg13g2_buf_1), skew window 0.684 ns, insertion
       3.486 ns: the top's flops 0.5 ns after the branches' mean
   * - w2
     - the top's delay chain aims at the middle of the branch view's
       earliest and latest registers instead of its latest
     - skew window 0.456 ns, insertion 3.232 ns, 1,371 top hold cells
       against 1,656
   * - w3
     - spare cells; top chains walk out and back from the middle ports
     - skew window 0.445 ns, insertion 3.258 ns; flat setup +0.116 ns on
       ``ctl_in`` paths with two hold delay cells
   * - w4
     - the top's clock gates, against release 1.2's branch
     - skew window 0.786 ns, hold buffers 3.1%: the top's tree built in one
       run left the gated branches up to 0.98 ns from the rest
   * - w5
     - the branch's clock gates, SRAM address, write data and read data
       registers gated too
     - global route 1,574 overflowing gcells against 1,500 allowed (release
       1.2: 388); the reference unit's estimate moved into transform half
       0's channel
   * - w6
     - gated clock nets are clock nets to the global placer
     - 1,313 gcells; the detailed route cleared them, setup -0.322 ns with
       the SRAM clock pins 0.36 ns apart
   * - w7
     - branch trees behind the gates, then behind the inverted clocks, then
       from the port
     - sinks spread 1.62 ns: the SRAM wrappers' inverted branches came late
   * - w8
     - branch trees behind the gates, then the whole tree
     - 0.180 ns at the tree stage, but 0.601 ns after the route with the
       SRAM pins 0.49 ns apart; setup -0.121 ns, 1,390 gcells
   * - w9
     - SRAM registers back on the free clock (read data per review case
       G1, address and write data as this trial showed)
     - 553 gcells, branch setup +0.408 ns, skew 0.394 ns
   * - w10
     - the top's trees behind the gates first, then its own
     - top flops within 0.143 ns at the tree stage against 0.979 ns
   * - w11
     - both levels with every gate
     - top setup -0.082 ns (slice 2's magnitude stage, 1.38 ns slew on a
       440 um net); without the gated nets as clock nets to the placer
       -0.092 ns and 2,484 top hold cells against 1,961
   * - w12
     - the top's repairs may spend area for timing
       (``repair_area_allowance``)
     - top setup +0.026 ns
   * - w13
     - the top's tree may spend skew on purpose (limit 0.3 ns)
     - flat setup +0.231 ns, skew 0.436 ns, insertion 3.415 ns, hold buffers
       1.897%
   * - w14
     - the trunk of buf_16 in segments up to 450 um, the delay chain 0.1 ns
       early, hold margin 0.12 ns; branch budgets derived again
     - flat setup +0.309 ns, skew 0.477 ns, insertion 3.271 ns, hold buffers
       1.530%; with the new budgets the branch came out with its tree at
       2.01 ns and the top's flops spread 0.575 ns
   * - w15
     - top chains end on the flop with a reset nearest their scan output;
       a buffer below each gate of ten flops or fewer
     - flat setup +0.364 ns, hold +0.100 ns, skew 0.489 ns, insertion
       2.923 ns, hold buffers 1.612%; branch sign-off without the bench
       checks: 24 checks passed, 17.96 mW
   * - w16
     - pins back at release 1.2's places (the pin placer had moved 135
       branch and 441 top pins)
     - skew 0.717 ns, setup +0.082 ns: with the tree's skew limit of 0.3 ns
       the top's flops spread over 0.68 ns; branch setup +0.226 ns
   * - w17
     - the top's skew limit 0.2 ns with 0.1 ns on purpose (0.15 with none
       gave hold +0.060 ns); the branch's repairs with the area allowance
       as a third attempt at its setup
     - 0.2 ns: flat setup +0.226 ns, hold +0.100 ns, skew 0.552 ns,
       insertion 3.092 ns, hold buffers 1.474%. With the branch's allowance
       +0.245 ns but skew 0.568 ns, so it is not in the design

Run 15, the first release run
-----------------------------

``make signoff THREADS=8`` on a clean checkout of 569a977 built the final
DEFs of w17 again (branch ``4e912ab91865…``, top ``80b05acf0ae0…``) and
stopped at the branch's sign-off, 28 checks passed and one failed:

::

    FAIL  electrical   16 of 19 items passed
      fail slew/func/slow_1p08V_125C: 9 pins over; worst
        u_ring.g_pack[2].u_lane_gate.u_cell/SCE 3.053 ns (at most 2.507)
      fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The global placement's own repair had buffered ``scan_en`` before the tree
builder moved the clock gates, and a drive-1 buffer was left driving a
ring gate's test enable 1.3 mm away over 2,082 um of wire, with seven flops
beside it. The same repair had taken out the buffer of ``rst_n``. The
branch's mutants (28 of 30, 17 of 20), coverage and bench passed in this run;
the RTL did not change after it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change at the branch's global route
     - Sign-off electrical and slack of the branch
   * - w18
     - a buffer at every input port whose net reaches logic (the check took
       the hold repair's delay cells and the input diodes for logic at
       first, and buffered every input)
     - not judged; the first version moved the transform's paths
   * - w19
     - that, and every buffer and inverter of the scan enable's tree
       resized to drive 4 (633 cells)
     - electrical pass, setup -0.149 ns on the transform's mode register
   * - w20
     - only the cells whose net spans over 400 um, to drive 8 (32 cells)
     - electrical pass, setup -0.018 ns on the same path
   * - w21
     - a buffer beside each far load (59)
     - setup +0.231 ns, but the far buffers' inputs stayed on the weak
       drivers: 10 pins over the slew limit
   * - w22
     - the far loads of each net behind one buffer beside its driver (36
       buffers, 59 loads), ``rst_n``'s buffer
     - electrical clean, setup +0.292 ns, hold +0.127 ns: commit e81c981

Run 16, the release run
-----------------------

``make signoff THREADS=8`` on a clean checkout of 76dff3f, with an empty
build folder, 49 minutes. Its checkout moved to 11304e4 during the branch's
sign-off: that commit adds only the pending row of the SRAM crossings, which
the first measurement of this build showed (534 signals past bank 1 and
bank 2 against 481 tracks, as in w16 and w17), so the top's sign-off and the
project's checks ran on 11304e4. The layouts did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Run 16
   * - branch sign-off
     - PASS, 29; +0.391 / +0.008 ns
     - PASS, 29; +0.292 / +0.127 ns
   * - top sign-off
     - PASS, 31 (ECO top); +0.248 / +0.163 ns
     - PASS, 30; +0.442 / +0.112 ns
   * - workload power, branch / top's own
     - 23.76 / 27.88 mW
     - 18.30 / 13.31 mW
   * - flat setup / hold
     - +0.071 / +0.080 ns
     - +0.194 / +0.115 ns
   * - skew window / insertion
     - 0.654 / 3.465 ns
     - 0.495 / 3.126 ns
   * - hold buffers
     - 1.842%
     - 1.558%
   * - branch utilization after scan
     - 62.2%
     - 60.1%
   * - mutants, top / branch
     - 28, 17 / 28, 18
     - 26, 16 / 28, 17

The sign-off excerpts are in ``runs/signoff/``, the flat timing, clock
arrival and budget reports in ``runs/reports/`` (from this build), and the
power by group and unit in ``runs/reports/power_2.0_*.txt``. Not checked in
this run: the strict antenna deck, density, scan capture and a metal-only
change on the spares.
