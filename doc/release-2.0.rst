Kielce-BDC release 2.0
======================

Release 2.0 is the next netlist revision of both levels after release 1.2's
ECO. The window offset fix of release 1.2 (review case T3) is now in the RTL
and the bench. Registers that keep their value in most cycles are clocked
through clock gates at both levels, the combiner carries the 17 bits that
profile points use (review case T6), and the top holds spare cells for
metal-only changes. Both levels are rebuilt from the new RTL at release
1.2's outline, floorplan and pins, and the branch's port budgets are derived
again from the new top.

The release commit is 11304e4. ``make signoff THREADS=8`` on a clean
checkout of 76dff3f, moved to 11304e4 before the top's sign-off (11304e4 only
adds a row to ``signoff/pending``), is run 16 of the table of runs. It builds
both levels and their
hand-off views, runs the sign-off command on the branch and then the top,
and the project's checks across both levels.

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
   * - ``kielce_bdc``
     - SIGNOFF PASS, 30 passed
     - +0.442 / +0.112
     - 0.113%
     - 98.1% / 97.9%
     - 26 of 30 / 16 of 20
     - 86.53 with its branches, 13.31 of its own

The project's checks across both levels after the sign-off (``make
check_route-LEVEL scan_sim xcheck measure``): route gates of both levels pass, scan shift passes (20 chains, 14,687 flops, longest latency 757), the four-state reset check passes from X and four random starts, and ``make measure`` passes but for the SRAM crossings of bank 1 and bank 2, listed (534 signals against 481 tracks). Flat timing: setup +0.194 ns (func, slow), hold +0.115 ns (fast), skew window 0.495 ns (2.631 to 3.126 ns), insertion 3.126 ns, hold buffers 1.558%; all 23 branch budget groups covered.

Power and area
--------------

The workload power comes from the sign-off's power check. The top's run
counts each branch with its own run's power, so the top's own figure is the
total less the four branches. Both figures are goals of the sign-off
configurations now, so that later work cannot give them back.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 (mW)
     - Release 2.0 (mW)
     - Change
   * - ``bdc_branch``, each
     - 23.76
     - 18.30
     - -23%
   * - ``kielce_bdc``, own logic
     - 27.88
     - 13.31
     - -52%
   * - ``kielce_bdc`` with its four branches
     - 122.92
     - 86.53
     - -30%

In the branch the registers went from 13.48 to 9.18 mW and the clock
network from 6.70 to 5.65 mW; the transform, whose SRAM wrappers stay on
the free clock, is unchanged at 6.3 mW. In the top the slices went from
1.77 to 0.21 mW each, the peak search from 1.73 to 0.50 mW, the link from
1.37 to 0.52 mW and the clock network from 6.12 to 3.15 mW. The stations,
which carry ``sd_in`` in every cycle, and the repair buffers on that bus are
most of what is left. The breakdowns are in ``runs/reports/power_*.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells, 1.2 / 2.0
     - Registers
     - Cell area after scan (um²)
     - Utilization after scan
   * - ``bdc_branch``
     - 23,375 / 21,919
     - 3,038 / 3,029
     - 386,110 / 373,021
     - 62.2% / 60.1% (plan 62%)
   * - ``kielce_bdc``, own cells
     - 16,458 / 13,052
     - 2,739 / 2,571
     - 293,109 / 263,975
     - 56.2% / 50.7% (plan 68%)

What changed
------------

* RTL: the slice keeps the offset that its branch applied at the sync (the
  ECO of release 1.2); 133 clock gates (64 in each branch, 71 in the top,
  each on a ``clock_gate`` wrapper with its test enable on ``scan_en``)
  replace the enable multiplexers of the groups in the plan's section Clock
  gating; the combiner, pair sums and peak search carry 17, 25, 26, 27 and
  38 bits (T6); no registers for the SRAM data bits that the ring and the
  reference store never use.
* Bench: the locked bench with the ECO's offset cases; the ``restart`` case
  now runs at -5.04 dB with a peak threshold just under its first symbol,
  which catches top mutant 25 (``tb/README.rst``).
* Layout: both levels build the trees behind the clock gates before their
  own trees; the top's trunk is buf_16 in segments up to 450 um; the top's
  delay chain aims at the middle of the branch's registers; the top's
  repairs may spend area for timing; the top's scan chains walk out and back
  and end on the flop nearest their output; pins come from release 1.2's
  layouts (``flow/*/pins_released.txt``).
* Spare cells: seven groups in the top's north strip, 228 cells (24 scan
  flops, 144 gates, 60 tie cells, 3,364 um²), fixed before global
  placement, outside the scan chains.
* The ECO top of release 1.2 is out of the sign-off, CI and hand-off;
  ``flow/eco/`` stays as the ECO stage for the next change (``eco/``).
  Release 1.2 is rebuilt from its release commit, ff892be.

Open
----

Open items, by class:

- Targets short of release 1.1's margins: flat setup is +0.194 ns against
  +0.275 ns. The worst path lies in each branch, from the transform's mode
  register into the butterfly; the branch built with the pins where the pin
  placer put them reached +0.393 ns, and lost it when the pins went back to
  release 1.2's places. Three attempts (the top's repair allowance, the
  top's chain ends, the branch's repair allowance, which reached +0.245 ns
  but spread the clock over 0.568 ns) are in
  ``runs/2026-12-24-release-2.0.rst``.
- Plan checks of the project's own, in ``signoff/pending``: 534 signals pass
  bank 1 and bank 2 of the branch against the plan's 481 tracks since the
  pins went back to release 1.2's places; the route closes them with no
  violation.
- The bench's twelve runs take longer than the bench's 40 s guideline
  (71 s at the top and 26 s at the branch in the release run, on a machine shared with CI): each clock
  gate is a clock of its own to the simulator, and the workload run alone
  went from 4.7 to 6.5 s on a quiet machine.
- Weaknesses of the bench: top mutants 7, 9, 23 and 28 (all) and 91, 96, 100
  and 109 (control) survive, with reasons read from the RTL in
  ``tb/README.rst``; 7, 23 and 91 are gate enables and reset
  terms that no run can see (review case G6, not covered); branch mutants 8
  and 27 (all), 94, 99 and 102 (control). The ``restart`` case now runs at
  -5.04 dB to catch top mutant 25, so no 10 dB run of a tuner's stop and
  resume is left.
- Not checked: the strict antenna deck on the GDS, the SRAMs' insides at
  DRC, density, scan capture (the gates follow their enables there), a
  metal-only change on the spare cells, the clock gates' enables with under
  1 ns of slack (review case G3). The sign-off's rtl check leaves 168 of 11,220 (branch, the detector's energy) and 143 of 8,110 (top, the weight products)
  compare points to random cycles.
- CI: the pre-check of the release's last commit on a clean clone took
  37 minutes (EXIT 0, commit 085102d, while other runs shared the machine for its first half), against an aim of 30.

