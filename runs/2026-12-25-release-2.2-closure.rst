Release 2.2: the top's electrical misses, the bench's offset latency and the branch's survivors (runs w5 to w8, 20, 21, ci10 to ci13)
=====================================================================================================================================

Release 2.2's run 19 failed the top's electrical check and its bench's
offset run, and with that run the top's coverage, mutants and gate-level
runs, which need every run to pass. The branch caught 23 of its 30 drawn
mutants against 26. CI on the release commits failed on the same offset run,
in ``make bench_more`` and ``make bench_gate_check`` (run ci10 repeated it
with ``make -k`` on a clean clone of 2ddeefa, and every other CI target
passed). This record covers the mends, the top's layout
runs w5 to w8 (eight threads, the project's own build folder), the sign-off
runs 20 and 21 on clean checkouts and the CI checks ci10 to ci13.

Offset run
----------

With the repeat rule the detector reads the ring a fifth time a sample, and
``det_valid`` now reaches the slice 27 cycles after the strobe of sample
n0 + 504, not 26. A probe of the bench showed 27 at every start of the
offset run. The bench places its timed ``WIN_OFFSET`` writes from that
latency, so with 26 its write "two cycles before the start" came three
cycles before it, where the interface applies it. The bench now uses 27,
and the RTL was not changed. The offset run passes through ``tb/run.sh``
(904 s with its build) and in the sign-off's bench.

Top's electrical check
----------------------

Two faults, both in the top's layout scripts.

- Fanout. The top's tree stage puts one buffer below each clock gate whose
  net has at most ``gated_net_buffer_limit`` loads. At 10, the four slices'
  gates of 10 flops got one buffer driving 10 pins, over the libraries'
  fanout limit of 8. The limit is now 8, and nets of 9 or 10 flops get a
  tree.
- Slew of ``test_mode`` at branch 3. ``test_mode`` and ``scan_en`` are
  constant in both modes, so no repair sees a slew on the nets behind their
  port buffers. After the tree one ``sg13g2_buf_4`` drove ``test_mode`` of
  branches 2 and 3 over 1.9 mm of wire. The sign-off's slow parasitics gave
  0.486 ns at the buffer and 1.632 ns at ``u_branch3/test_mode``, where the
  placement estimate read 0.886 ns. A repair with ``-case_ports`` at the
  global route did not help, since that option buffers only the port's own
  net. The detail-place stage now lifts the case analysis of both ports for
  one repair pass with half of the slew limit kept in hand, and sets it
  again.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup / hold slow / hold fast (ns), flow
     - Hold cells
     - ``u_branch3/test_mode``, estimate (ns)
   * - w4 (run 19)
     - release 2.2
     - +0.308 / +0.371 / +0.123
     - 1,116 (3.59%)
     - 0.886 (1.626 in sign-off)
   * - w5
     - fanout limit 8, ``repair_design -case_ports`` at global route
     - +0.340 / +0.405 / +0.131
     - 1,044 (2.84%)
     - 0.886
   * - w6
     - fanout limit 8, ``-case_ports -slew_margin 50`` at detail place
     - +0.259 / +0.394 / +0.131
     - 1,223 (3.71%)
     - about 0.89
   * - w7
     - fanout limit 8, ``-case_ports -slew_margin 45`` at global route
     - +0.322 / +0.424 / +0.136
     - 1,215 (3.33%)
     - 0.886
   * - w8
     - fanout limit 8, case analysis of ``test_mode`` and ``scan_en``
       lifted for one repair at detail place with a slew margin of 50%
     - +0.342 / +0.318 / +0.129
     - 1,084 (2.96%)
     - 0.327

On w8 the sign-off command's timing, placement, routing and antenna groups
passed (``--only timing,placement,routing,antenna``): setup +0.317 ns, hold
+0.130 ns, and the electrical check with no item failed.
``make measure`` on w8: flat setup +0.205 ns, flat hold +0.105 ns at the
fast corner, a skew window of 0.631 ns, insertion 3.352 ns, hold buffers
1.096% of the cell area, and every budget group covered; the SRAM crossings
are unchanged (530 against 481 tracks, open).

Branch survivors
----------------

Each of the branch draw's five survivors without a test (6, 10, 19, 22 and
31) was run against all 23 runs of the bench, with the sign-off's mutated
bench of run 19. Only ``stale4`` catches one of them: mutant 19, one bit of
the reference search's magnitude, reads ``000003f7`` for ``000003f6`` in
register 0x11. ``stale4`` joins the branch's sign-off runs.

For 6, 22 and 31 the bench got runs of their own (tb/README.rst, Sequencer
and first-path runs): ``abort`` places a run start in the one cycle in which
branch 0 launches its sync's exchange, ``lategroup`` has disabled branch 0
stream its profile while it captures its next window (reached only through
``CTRL``, since time-outs, skew and strobe patterns leave a gap of about
14,000 cycles), and ``echo`` puts an echo on the two points of the channel
estimate that the stream wires hold around the second scan. Each fails on
a spoilt copy of the RTL that carries its mutant in branch 0 (``make
bench_mutant_spoilt``, in CI) and passes on the RTL, and the three join the
branch's list, which now has eleven runs. Mutant 10 cannot change an
output: the extra carrier that it walks never issues, since every exchange
starts after a ``pass_start`` that reloads the walk. That rests on reading
the RTL, and no proof was run. ``abort`` depends on one cycle of the
design's latency and checks a ``STATE`` code that the interface leaves
free, so it stays a weak test.

Release run 20
--------------

Run 20 took the steps of ``make signoff THREADS=8`` on a clean checkout of
a509b1f with an empty build folder and HOME: both levels to GDS (final DEFs
branch ``489459137efa…``, as in run 19, and top ``606d6c0144fd…``, as w8),
the hand-off views and their check, and the branch's sign-off. The bench
runs and the pending list changed while the branch's sign-off ran, so the
checkout was then fast-forwarded to e020d4b, which changes no layout input,
for the top's sign-off and the project's checks.

::

    OPEN  mutants      2 of 3 items passed, 4629 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
    OPEN  goals        1 of 2 items passed, 0 s
            fail power_mw: 19.071 (at most 18.6)
    SIGNOFF OPEN bdc_branch (not signed off): 27 passed; open: mutants, goals

    PASS  slack        45 of 45 items passed, 92 s
    PASS  bench        15 of 15 items passed, 2613 s
    PASS  coverage     3 of 3 items passed, 2656 s
    PASS  mutants      3 of 3 items passed, 4523 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF OPEN kielce_bdc (not signed off): 29 passed; open: levels

The top's figures: setup +0.317 ns, hold +0.130 ns, power 89.50 mW (its own
13.22 mW), coverage 97.6% and 97.7%, mutants 27 of 30 and 14 of 20.

The route gates of both levels, scan shift through every chain, the
four-state check and ``make measure`` passed on run 20's build, with the
figures of w8 and the SRAM crossings open as before (530 against 481
tracks).

CI
--

CI check ci11 on a clean clone of 91bd218 (the bench's mend, the top's
layout fixes and the pending rows that they close) passed in 63 minutes.
CI check ci12 on a clean clone of 0e69b94, with the branch's eleven runs and
without the branch's mutants row, passed in about 70 minutes. Its sign-off
bench group gave the branch 11 of 11 runs (65 s), coverage 98.4% of lines
and branches, and 27 of 30 and 17 of 20 mutants, with survivors 8, 10 and 28
of the whole draw. ``make bench_more`` passed its 28 runs and ``make
bench_mutant_spoilt`` its three.

Branch run 21
-------------

Run 21 took ``make bdc_branch`` and ``make signoff-bdc_branch THREADS=8`` on
a clean checkout of a39bec3 with an empty build folder and HOME, with the
branch's eleven runs. It rebuilt the branch's final DEF ``489459137efa…``,
and the sign-off passed everything but the workload power.

::

    PASS  bench        14 of 14 items passed, 2666 s
    PASS  coverage     3 of 3 items passed, 3468 s
    PASS  gatesim      22 of 22 items passed, 4465 s
    PASS  mutants      3 of 3 items passed, 4874 s
    OPEN  goals        1 of 2 items passed, 0 s
            fail power_mw: 19.071 (at most 18.6)
    SIGNOFF OPEN bdc_branch (not signed off): 28 passed; open: goals

The draw caught 27 of 30 and 17 of 20 (survivors 8, 10 and 28, and 94, 99
and 102 of the control draw), coverage was 98.4% and 98.4%, and the runs
took 75 s. CI check ci13 on a clean clone of cdb2d30 (the documents and records of run 20), with an empty HOME, ran beside it and passed in about 78 minutes.

Not run: the strict antenna deck.
