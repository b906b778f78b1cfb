First synthesis and placement at four points a cycle
====================================================

We synthesized the branch at ``POINTS = 4`` with every unit at full size and
placed it, to count cells for the sizing decision. Synthesis at 8.0 ns, slow
corner, registers kept under their own names (``make bdc_branch`` with
``OUTLINE_UTILIZATION_bdc_branch=62``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area with macros (um²)
   * - branch top
     - 542
     - 295
     - 16,607
   * - ``u_control``
     - 1,169
     - 242
     - 20,289
   * - ``u_detector``
     - 3,761
     - 717
     - 63,573
   * - ``u_reference``
     - 32,463
     - 3,856
     - 610,049
   * - ``u_ring``
     - 2,965
     - 896
     - 362,511
   * - ``u_transform``
     - 18,181
     - 1,923
     - 623,994
   * - total
     - 59,081
     - 7,922
     -

The plan's outline of 910 x 1,650 um would have been at 179% utilization, and
global placement stopped because the cells did not fit the rows. With the height derived from 62% the
branch came to 910 x 2,782 um, which makes a die of about 10.6 mm² against the
die plan's 7 mm². On that scratch outline placement met timing (WNS 0.000 ns
after repair at placement; -0.532 ns after global placement, in the
transform's butterfly), and the first global route overflowed by 26,199
tracks, mostly vertical Metal2 beside the SRAM column.

The cause is arithmetic area: the reference unit had four complex product
lanes and deep queues, and the transform ran a full-rate butterfly in each
half. We set ``POINTS = 2`` (the plan's lower bound), halved the transform's
multipliers, cut the reference unit to one product lane, and trimmed the
ring's and detector's queues. The transform alone went from 19,601 to 10,553
cells in its unit synthesis. The figures of the rebuilt branch are in the
next record.
