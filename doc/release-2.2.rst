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

The release run is run 19 of the table of runs: ``make signoff THREADS=8``
on a clean checkout of 527673c with an empty build folder and HOME. It built
both levels to GDS, with final DEFs equal to those of the project's own
build w4, and the hand-off views, whose check passed. The sign-off command
then failed the branch, and make stopped. The top's sign-off was run by hand
on the same build, with the same command line. The later commits change
the bench's spoilt copies, two proof files, the pending list and the
documents, not the RTL or the layout scripts.

Signed off
----------

.. list-table::
   :header-rows: 1

   * - Design
     - Verdict
     - Setup / hold (ns)
     - Failed checks
   * - ``bdc_branch``
     - SIGNOFF FAIL, 27 passed
     - +0.064 / +0.097
     - mutants (23 of 30 against 26), goals (workload power 19.07 mW
       against 18.6 mW)
   * - ``kielce_bdc``
     - **FAIL** (24 passed; electrical, bench, coverage, gatesim, mutants, levels)
     - +0.503 ns / +0.095 ns
     - see below

The branch passes the bench (seven runs, 71 s), coverage, equivalence, DRC
and LVS, IR drop and every timing check. Its survivors are mutants 6, 8,
10, 19, 22, 28 and 31 of the whole draw: 8 is release 2.1's branch mutant 8,
which SymbiYosys proves equal after reset, and 28 cannot be set (both parts
of S would pass 2^28); the other five have no test. The top's offset run
fails in the sign-off's build of the bench, while it passes through
``tb/run.sh``: the branch applied a ``WIN_OFFSET`` write that the bench
places two cycles before ``det_valid`` reaches the slice. The bench places
such writes from a fixed latency of 26 cycles after the strobe of sample
n0 + 504, and with the detector's fifth read that latency was not measured
again; which side is off by a cycle was not traced. Its electrical check
fails on four slice clock gates that drive their 10 flops through one
buffer (over the fanout limit of 8) and on the slew of ``test_mode`` at
branch 3 (1.626 ns against 1.5).

The project's checks, on build w4 (whose final DEFs are run 19's) and on
the commits after the release commit: route gates of both levels pass,
scan shift and the four-state check pass, ``make equiv-bdc_branch`` and
``make equiv-kielce_bdc`` prove both jobs, the floorplan check and its
spoilt copies pass (the channel copy among them), ``make measure`` gives
flat setup +0.205 ns and hold +0.056 ns, a skew window of 0.647 ns,
insertion 3.371 ns, hold buffers 1.200% and every budget group covered,
with the SRAM crossings at 530 against 481 tracks. ``make bench_more``
passes its 25 runs, and every spoilt copy of the RTL fails its run with
its line.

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

Open
----

- The branch's mutants and workload power, and the top's offset run,
  coverage and mutants (which need every run to pass) and electrical
  misses, all in ``signoff/pending``.
- Against release 1.1's figures: flat setup +0.205 ns (+0.275 ns), skew
  0.647 ns (0.566 ns), insertion 3.371 ns (3.360 ns).
- Review cases B8 (a false start opens a new bootstrap), B9 (the repeat sum
  with a late n0) and B10 (``GO_TIMEOUT``'s reset value) in the design
  review.
- The repeat rule separates syncs from signaling symbols only at
  ``DET_THRESHOLD`` 8 and above.
- Top mutant 28 of release 2.1's draw has no proof with release 2.2's
  lockstep (a listed miss of ``make survivor_proofs``).
- Not checked: the strict antenna deck, the SRAMs' insides, density, scan
  capture.
