Kielce-BDC release 2.2
======================

Release 2.2 is a full-layer revision of both levels. It finds and decodes
the bootstrap as ATSC A/321, System Discovery and Signaling, section 5,
sends it, and it mends the detector and the profile lockstep where strobe
bursts, a muted tuner, a disabled branch or a long ``GO_TIMEOUT`` led them
astray. Release 2.1's ``STATUS`` change is now in the RTL, and the channels
between the branches are 24.56 um wide. Both levels were laid out again
from the new RTL at release 2.0's outline and pins, but for the tuner ports,
which follow their branches.

The release's sign-off is run 20 of the table of runs, on a clean checkout
with an empty build folder and HOME. It built both levels to GDS and the
hand-off views, whose check passed, and ran the steps of ``make signoff
THREADS=8``: the branch at a509b1f and, after a fast-forward to e020d4b that
changed the bench, the pending list and the plan but no layout input, the
top and the project's checks. The first release run, run 19, had failed the
top's electrical check and the bench's offset run; the fixes are in the
top's layout scripts and in the bench, and the branch's layout is unchanged.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup / hold (ns)
     - Open checks
   * - ``bdc_branch``
     - SIGNOFF OPEN, 28 passed (run 21)
     - +0.064 / +0.097
     - goals (workload power 19.07 mW against 18.6 mW)
   * - ``kielce_bdc``
     - SIGNOFF OPEN, 29 passed (run 20)
     - +0.317 / +0.130
     - levels (the branch is not signed off)

The branch passes the bench, coverage, equivalence, DRC and LVS, IR drop and
every timing check. With the eleven runs of the present bench (``stale4``,
``abort``, ``lategroup`` and ``echo`` added) its draw catches 27 of 30 and
17 of 20 mutants, so mutants are off the pending list. Run 21 (``make
bdc_branch`` and ``make signoff-bdc_branch THREADS=8`` on a clean checkout of
a39bec3) rebuilt the same branch DEF and signed it off with those runs:
SIGNOFF OPEN with 28 checks passed and only the workload power open. In run
20, with the eight runs of a509b1f, the draw had caught 24 of 30. The
survivors are 8 (release 2.1's branch mutant 8, which SymbiYosys proves
equal after reset), 28 (it cannot be set, since both parts of S would pass
2^28) and 10, which by reading of the RTL changes no output. The top passes every check
but levels: its twelve runs, coverage (97.6% and 97.7%), 27 of 30 and 14 of
20 mutants, the gate-level runs, its electrical check, DRC, LVS, IR drop and
goals (its own power 13.22 mW against 13.8 mW).

The project's checks on run 20's build: route gates of both levels pass,
scan shift and the four-state check pass, ``make measure`` gives flat setup
+0.205 ns and hold +0.105 ns, a skew window of 0.631 ns, insertion 3.352 ns,
hold buffers 1.096% and every budget group covered, with the SRAM crossings
at 530 against 481 tracks. In CI check ci12 ``make bench_more`` passes its
28 runs, and every spoilt copy of the RTL fails its run with its line.

Function
--------

The interface and the plan describe the repaired design. In short:

- Bootstrap. Part B of the sync symbol repeats the end of A shifted up by
  one carrier spacing, part B of a signaling symbol the start of C shifted
  down; the last symbol is inverted. Symbol n takes PN outputs 749 n to
  749 n + 748, mirrored about DC. The top bits of the relative shift hold
  the number whose Gray code is the signaling bits, with a half step below
  them.
- Detector. The rule also needs M > 0, so zero samples never start a
  region. At n0 + 504 the lag-2,048 rule must fail, and the signs of the
  lag-504 products since n0 must repeat (the sync symbol's B after A),
  which rejects signaling symbols, the quiet after a bootstrap and
  plateaus. The queue of samples waiting for the detector holds 31, and the
  interface bounds the strobes (at least 4 cycles apart, at most
  24 + L / 20 in any L cycles).
- Sequencer. Once the last symbol's profile is ready the detector searches
  again while the profile waits; a new sync or a run start drops it.
- Lockstep. A sync start from an enabled branch opens a bootstrap, and only
  profiles of branches whose syncs came within 16,384 cycles of it join its
  groups. The time-out is at most 16,384 cycles, less than any profile is
  held.
- Decoder. The bits are the Gray code of ((2,048 - d) mod 2,048) >> (11 - b).
- ``STATUS`` bit 9 and the clearing writes of bits 8 and 9, as in release
  2.1.

Layout
------

The top's floorplan snaps the branch pitch down to 934.56 um, so each
channel is 24.56 um wide, and the side margins grow to keep the frozen die
of 3,741.6 x 1,855.56 um. The floorplan check now measures every channel.
The tuner ports move with their branches, by +0.96, +0.48, 0 and -0.48 um
for branches 0 to 3; every other pin keeps its place. In the branch, the
rounding registers of the butterflies get a buffer on their clock leaves
(useful skew), and every input port keeps its buffer through the repairs.
In the top, a clock gate's net gets one buffer below the gate only up to 8
flops, the fanout limit, and ``test_mode`` and ``scan_en``, constant in
every mode, are released for one repair pass so that their long nets get
repeaters (``u_branch3/test_mode`` had reached 1.626 ns against 1.5).

Open
----

- The branch's workload power (19.07 mW against the goal of 18.6 mW), and
  with it the top's levels check, in ``signoff/pending``.
- Against release 1.1's figures: flat setup +0.205 ns (+0.275 ns) and skew
  0.631 ns (0.566 ns).
- Review cases B8 (a false start opens a new bootstrap), B9 (the repeat sum
  with a late n0) and B10 (``GO_TIMEOUT``'s reset value) in the design
  review.
- The repeat rule separates syncs from signaling symbols only at
  ``DET_THRESHOLD`` 8 and above.
- Branch mutant 10 has no run that fails on it and no proof; the ``abort``
  run hits one cycle of the design's latency and reads a ``STATE`` code
  that the interface leaves free.
- Top mutant 28 of release 2.1's draw has no proof with release 2.2's
  lockstep (a listed miss of ``make survivor_proofs``).
- Not checked: the strict antenna deck, the SRAMs' insides, density, scan
  capture.
