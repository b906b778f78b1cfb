Release 2.3: silence after a live signal, a lone false start, and the branch's synthesis draw (runs w1 to w5, 22)
=================================================================================================================

Release 2.3 mends two faults that lost bootstraps in release 2.2: a muted
tuner after a live signal was taken for a sync, and one branch's false
start took the other branches' groups (review case B8). Both change the
RTL, the detector in the branch and the lockstep in the top, so both levels
were laid out again. This record covers the layout runs w1 to w5 (eight
threads, the project's own build folder) and the release run 22 on a clean
checkout.

Silence after a live signal
---------------------------

As the last live samples leave the 520-sample window, the rule
4,096 M >= T E holds with M > 0, a few products against their own energy.
At n0 + 504 the window holds only zeros, so the rule fails there as the
fall check wants, and the repeat rule then compared zeros with zeros: the
sign bit of 0 is 0, every term agreed, and M_R = 504 passed at any
threshold. With the model's ``retune`` case (live signal to sample 5,999,
zeros to 10,999, then a bootstrap whose A ends at 14,567) the detector of
release 2.2 started all four branches at samples 6,514 to 6,517:

::

    BENCH FAIL retune: DET0 shows a start at tuner sample 7045, before the sync's A ends at 14567 (a start in the silence)

The detector now counts the zero samples of its window with the energy
terms, and the rule needs fewer than 64 of them. A term of the repeat sum
whose sample or repeated sample is zero counts nothing. A first version
summed per part with terms of -2 to 2 in 11-bit sums; the released one
keeps release 2.2's 10-bit sums and clock-gates a zero sample's term away,
which took about 75 fewer generic cells. The ``retune`` run passes on the
mended RTL, and the detector's unit bench holds vectors of a window that
drains into zeros and of a repeat window with zero samples.

One branch's false start
------------------------

``bdc_lockstep`` opened a bootstrap on any enabled branch's ``det_valid``
more than 16,384 cycles after the opener and cleared the other branches'
membership. In the model's ``falsestart`` case (``DET_THRESHOLD`` 3,
``GO_TIMEOUT`` 6,000, tuner 3 stopping 800 samples into the sync symbol)
branch 3 takes signaling symbol 1 for a sync about 71,500 cycles after the
others, and release 2.2's lockstep gave no result:

::

    BENCH FAIL falsestart: 0 results, expected 3 (cycle 372103)

A ``det_valid`` now opens a new start whose window lasts ``GO_TIMEOUT``
cycles. When it closes, its branches become the members, unless it holds
one enabled branch alone while the current bootstrap is in progress
(131,072 cycles from its promotion and from each of its groups) with an
enabled member left; then it is dropped. ``falsestart`` gives the three
results of branches 0 to 2, and ``earlystart`` (tuner 3 600 samples ahead
of the others) the three results of branches 0 to 2 after branch 3's lone
start is replaced. The bench's hold probe now follows members only, since
a dropped start's profiles join no group by the interface's rule; before
that, the ``lockstep`` run failed the probe on the new rule while its own
checks passed.

Layout
------

The first synthesis of the new RTL came to 23,023 cells (22,491 in release
2.2) and 1,164,436 um2, and the detector's additions account for about 230
generic cells of that. The rest is the draw: synthesis meets the gates in
an order that the text decides, and the area moves by about 2% with it.
With the released repeat terms, 75 generic cells fewer, the first draw gave
23,685 cells and 1,169,868 um2 (63.1% against the outline's 62%).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Branch area (estimate), utilization
     - Global route overflow, setup
     - Routed branch setup / hold (ns)
   * - w1
     - the mends, part-wise repeat terms
     - 1,164,436 um2, 62.3%
     - 1,597 (1,500 allowed): stopped
     - not routed
   * - w2
     - w1 with 1,700 allowed, to see the route
     - as w1
     - 1,597, -0.592 ns
     - -0.155 / +0.099 (0 router violations)
   * - w3
     - zero-sample repeat terms, synthesis for area
     - 1,160,904 um2, 61.7%
     - 1,889, -1.606 ns: stopped
     - not routed
   * - w4
     - the best of four draws (``-tries 4``)
     - 1,160,129 um2, 61.5%
     - 1,438, -0.413 ns
     - +0.161 / +0.105 (0 router violations)
   * - w5
     - w4 with the allowance back at 1,500, and the top
     - as w4
     - as w4
     - as w4; top +0.428 / +0.120

w2's routed branch missed setup on three unrelated paths (the ring's read
address, the reference unit's peak search and a butterfly), each with its
capture clock 0.25 to 0.32 ns ahead of its launch: the tree's skew had
grown to 0.322 ns, and the global route's hold repair took 676 cells
against release 2.2's 154. Another draw of the same RTL gave a tree with
0.241 ns of skew, 249 hold cells and a routed branch with +0.161 ns. The
branch now takes the best of four draws, and the top is built once as
before. w5's final DEFs are ``9ff482de5e83…`` (branch) and
``5fe6c152a9c6…`` (top).

On w5, ``make measure`` gave flat setup +0.218 ns, flat hold +0.102 ns
(fast), a skew window of 0.596 ns, insertion 3.322 ns, hold buffers 1.665%
of the cell area, branch utilization 61.5%, every budget group covered, and
553 signals past banks 1 and 2 against 481 tracks (pending). The sign-off
command's slack and electrical checks passed on both levels (branch setup
+0.071 ns, hold +0.115 ns; top +0.516 ns, +0.078 ns).
