Runs
====

One row a run that reached a stage, newest last. Timing is at the slow corner
in ``func`` with ideal clocks. Overflow is the global route's count of
overflowing track edges. Area is standard cells after synthesis, without the
SRAM macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
   * - 1, P = 4, 62% outline (910 x 2,782 um)
     - bdc_branch
     - detailed placement, global route
     - 0.000 (-0.532 at global placement)
     - 0.000
     - +0.225
     - 26,199
     - not routed
     - about 820,000
   * - 2, P = 2, 910 x 1,650 um, RTL of 448c340
     - bdc_branch
     - detailed placement, global route
     - 0.000 (-2.176 at global placement)
     - 0.000
     - +0.191
     - 24,289
     - not routed
     - 379,308
   * - 2, P = 2, die 3,741.6 x 1,870.7 um, RTL of 448c340
     - kielce_bdc
     - detailed placement
     - 0.000
     - 0.000
     - +0.313
     - not run
     - not routed
     - about 390,000

   * - 3, one-carrier port, RTL of c3b7710, 910 x 1,650 um
     - bdc_branch
     - detailed placement, global route
     - 0.000
     - 0.000
     - +0.205
     - 5,855
     - not routed
     - 339,788
   * - 4, RTL freeze 42f5458, 910 x 1,704.78 um, commit 068851c
     - bdc_branch
     - GDS, sign-off PASS
     - +0.037 (sign-off +0.077)
     - 0.000
     - +0.118 (fast)
     - 512 gcells, closed by the detailed route
     - 0
     - 339,788 (446,096 routed)
   * - 4, die 3,741.6 x 1,927.38 um, north strip 188 um, commit 068851c
     - kielce_bdc
     - GDS, sign-off OPEN (two listed goals)
     - +0.447
     - 0.000
     - +0.098 (fast)
     - 5 edges, closed by the detailed route
     - 0
     - 298,278

Records: ``2026-12-22-first-synthesis-p4.rst`` (run 1, the sizing decision),
``2026-12-22-placement-p2.rst`` (run 2), ``2026-12-23-exchange-port.rst``
(run 3) and ``2026-12-23-first-full-pass.rst`` (run 4, with the derived
north strip that did not route). ``signoff.csv`` is written by
``signoff run --record`` (``make signoff``) and holds the figures of the
last recorded sign-off of each level.
