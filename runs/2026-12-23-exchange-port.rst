One-carrier exchange port and a smaller branch
==============================================

The placement run of 2026-12-22 left two faults in the branch. Its global
route overflowed on 24,289 track edges beside the SRAM column, and its cells
after scan filled 75.3% of the free area of a 910 x 1,650 um outline, so the
outline could not be derived at 62% inside the 7 mm² die.

Cause
-----

The congestion report put the worst edges in the side channels at the
heights of banks 1 to 3. The exchange port between the transform (channels B
and C) and the reference unit (north band) was 128 bits of carriers north
and 128 bits of products south. The reference unit takes one carrier a cycle
in any case, so three quarters of those wires only carried data early.

Fix
---

The port now carries one 32-bit carrier north and one 32-bit product south a
cycle. The lane select sits beside the transform's read registers, and each
transform half collects products into its own write words, so the reference
unit's 128-bit product register went. During the exchange the carriers use
the stream wires, which are idle then.

For area we then took out registers that only delayed data: the stream
register ahead of the port register, a second status register, five window
registers of the sequencer, and three of the four partial-product registers
of each butterfly. The reference product lane now takes two cycles a carrier
on four multipliers. cfg_wdata is 8 bits at both levels, since no register
takes more.

Each step was built with ``make BUILD=build/rtl THREADS=4 floorplan-bdc_branch
detail_place-bdc_branch congestion-bdc_branch`` and checked with the unit
benches and all ten system runs.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells
     - Flops
     - Area after scan (um²)
     - Overflow
     - Profile (cycles)
   * - before (RTL of 448c340)
     - 25,403
     - 3,494
     - 430,024
     - 24,289
     - 28,096
   * - one-carrier port
     - 25,194
     - 3,472
     - 427,886
     - 18,700
     - 27,848
   * - stream register out, product in two cycles
     - 23,878
     - 3,338
     - 406,231
     - 10,758
     - 29,175
   * - butterfly, sequencer and port registers (commit c3b7710)
     - 23,184
     - 3,029
     - 383,755
     - 5,855
     - 29,175

Repeat placements of one RTL moved the overflow by about 10%. The last
figure comes from a floorplan whose side channels beside banks 1 and 2 were
already kept clear of logic, so it is not a controlled comparison with the
rows above it. Placement after repair met timing at every step (WNS 0.000 ns,
hold +0.205 ns at the slow corner, ideal clocks).

What is left
------------

Counted in full, about 265 signals pass banks 1 and 2, within the plan's
allowance of 290 but above the 200 we aimed at. The control and twiddle
wires to the far half (74) and Re(dW) between the halves (16) were missing
from the first crossing table. A copy of the twiddle table in each half
would save 32 of them for about 1,000 to 1,500 um²; we have not made it.

Not run in this step: equivalence, mutants and the model's own check (no
arithmetic that the model mirrors changed).
