Release 2.2: the A/321 bootstrap, the detector and the lockstep (runs w1 to w4 and 19)
======================================================================================

Release 2.1 never detected a bootstrap as A/321 sends it, took a wrong PN
sign on half the carriers and decoded every shift to wrong bits, because
the plan had described the bootstrap otherwise. A muted tuner was taken as
a sync, strobe bursts inside the interface wrapped the detector's queue, a
branch with a waiting last profile stopped searching, and a ``GO_TIMEOUT``
above about 37,000 cycles lost results. The channels between the branches
were 25.04 um wide. Release 2.2 mends all of them in the RTL and the
floorplan and lays out both levels again. Every run below was built with
eight threads from the project's own build folder; run 19 is the release
run on a clean checkout.

Detector check
--------------

The first repair (run w1) accepted a start where the lag-2,048 rule fails
504 samples after n0. The model's study then showed that every A/321
symbol passes that check: a stream that starts inside a bootstrap took
signaling symbol 1 as its sync in all 560 late starts, and above about
15 dB the quiet after a bootstrap gave a start (277 of 280 streams at
30 dB), since the detector now searches again about 1,160 samples after the
last capture. Only the sync symbol has B after A, so the check also needs B
to repeat the 504 samples before it.

Run w2 summed the full products x[n] x[n-504]* on a second multiplier. The
branch grew from 21,947 to 23,647 synthesized cells and its global route
overflowed on 5,767 gcells against the 1,500 allowed, so the run stopped
there. Run w3 sums only the signs of the products (22,491 cells), and the
global route overflowed on 1,261 gcells. Its routed branch missed setup by
0.074 ns (TNS -0.285 ns), on the butterfly of transform half 0:

::

    Startpoint: u_transform.g_half[0].twiddle_imag[2]$_DFF_P_
    Endpoint: u_transform.g_half[0].u_butterfly.g_half_rate.rounded[14]$_DFF_P_
      1.970   clock network delay (propagated)      launch
      1.805   clock network delay (propagated)      capture
     -0.074   slack (VIOLATED)

The global route's repair had stopped at the same endpoint ("Unable to
repair all setup violations"), and the tree clocked the rounding registers
0.165 ns ahead of the twiddle registers. Run w4 puts a buffer on each of the
nine leaf nets of the rounding registers after the tree; the paths out of
those registers had 0.28 ns, and the ones into them 0.54 ns of hold.

A wider bar for the repeat rule (T / 32 or T / 24 of the terms instead of
T / 48) and a sum over 440 terms instead of 504 were tried in the model
only: each lost the sync of the ``restart`` case at -5.5 to -5.7 dB, so
neither is in the design (review cases B9 and the study in the plan).

Port buffer
-----------

The sign-off of w1's branch failed ``electrical``:
``fail port_buffers: 1 ports meet logic with no buffer or pad between:
rst_n``. The global route's setup repair had taken out the port buffer of
``rst_n`` on the recovery path into ``reset_hold``. The global route now
looks at every input again after its repairs, and the routed repair keeps
port buffers. From w4 on the check passes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Branch setup / hold (flow, ns)
     - Top setup / hold (flow, ns)
     - Branch overflow
   * - w1
     - fall check, M > 0, queue, rearm, PN, decoder, lockstep, channels
     - +0.107 / +0.124
     - +0.207 / +0.126
     - under 1,500
   * - w2
     - repeat rule on full products
     - stopped at global route
     - not built
     - 5,767
   * - w3
     - repeat rule on signs
     - -0.074 / +0.098
     - +0.331 / +0.129
     - 1,261
   * - w4
     - buffer on the rounding registers' clock
     - +0.101 / +0.105
     - +0.308 / +0.123
     - 1,147

The sign-off command on w4, without the bench groups (they waited for the
bench's new runs), passed 20 checks at the branch (setup +0.064 ns, hold
+0.097 ns). ``make measure`` on w4 gave flat setup +0.205 ns, flat hold
+0.056 ns at the fast corner, a skew window of 0.647 ns, insertion
3.371 ns, hold buffers 1.200% of the cell area, branch utilization 61.3%,
and 530 signals past bank 1 and bank 2 against 481 tracks (open as
before). On w1 the same gave a skew window of 0.432 ns and hold buffers of
1.834%.

Release run 19
--------------

``make signoff THREADS=8`` on a clean checkout of 527673c with an empty
build folder and HOME, on a machine that was also running bench copies and
a CI check (killed at 17:06 to free it). Both levels were built in about 6
minutes of tool time, with final DEFs equal to w4's (branch
``489459137efa…``, top ``e8c4149a91c7…``), and the hand-off views passed
their check. The branch's sign-off took 104 minutes and failed:

::

    FAIL  mutants      2 of 3 items passed, 6207 s
            fail all: 76.667 % (at least 85), 23 of 30 caught
    FAIL  goals        1 of 2 items passed, 0 s
            fail power_mw: 19.071 (at most 18.6)
    SIGNOFF FAIL bdc_branch (not signed off): 27 passed; failed: mutants, goals

make stopped there. The top's sign-off was then started by hand on the
same build with the same command line (``signoff run signoff/kielce_bdc.toml
-j 12 --record``): SIGNOFF FAIL kielce_bdc, with 24 checks passed and electrical, bench, coverage, gatesim, mutants, levels failed.

::

    FAIL  electrical   11 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 4 pins over; worst u_slice0._0006__buffer5077/X 10 (at most 8)
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_branch3/test_mode 1.626 ns (at most 1.5)
    FAIL  bench        14 of 15 items passed
            fail run/test=offset: BENCH FAIL offset case: branch 3 WINDOW reads 003c0434 after start 0,
            expected 000003f8 (offset 0 applied, write of 60 over 0 at cycle -2)

The fanout comes from the top's cts stage, which puts one buffer below a
clock gate whose net has up to ``gated_net_buffer_limit`` (10) loads;
four slice gates have 10 flops. The offset run passes through
``tb/run.sh`` (``make bench_more``) and fails in the sign-off's build of
the same bench; the bench places the write from a fixed 26-cycle latency
after the strobe of sample n0 + 504, which the detector's fifth read may
have moved by a cycle. Neither was mended in release 2.2: each would need a
new layout of the top or a bench change and a sign-off run that no longer
fitted in the release's time. All of them stand in ``signoff/pending``.

Not run after run 19's stop on its own checkout: the route gates, scan
shift, four-state check, measurements and proofs of ``make signoff``. They
ran on build w4, whose final DEFs equal run 19's (figures above), and
``make survivor_proofs_open`` on the commits after the release commit,
where the patch of branch mutant 27 was taken again for the detector's new
lines and the proof of branch mutant 99 got two lemmas for the last
profile that now waits in the search state.

