Branch utilization against the outline
======================================

The branch's cells after scan take 386,110 um² of its 620,333 um² of free
area in the release, 62.24% against the plan's 62%. Going under the line
needs about 1,500 um² less, 0.4% of the cells. We made three attempts at
it (run 8). None is in the design, which stays at the release's RTL and
synthesis script.

Synthesis figures are the tool's own report (cells, area with the seven
SRAMs at 822,932 um², worst slack by its estimate of the layout). The
utilization is ``make utilization-bdc_branch`` on the scan-swapped DEF.
All runs at eight threads on the release's port budgets unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells, area without SRAMs (um²)
     - Estimate's slack (ns)
     - Layout
   * - release
     - frozen text, effort high, one draw
     - 23,375, 342,013
     - -1.294
     - 62.2%, routed, sign-off PASS
   * - 8 u1
     - highest effort
     - the same netlist
     - -1.294
     - not run
   * - 8 u1
     - best of four draws
     - 23,399, 341,918
     - -1.474
     - not run
   * - 8 u1
     - area as the goal
     - 24,426, 350,054
     - -1.394
     - not run
   * - 8 u2
     - one data register for both ring banks, unused data bits not registered
     - 23,871, 343,927 (69 flops fewer)
     - -0.957
     - global route 1,726 gcells over (1,500 allowed), stopped
   * - 8 u3
     - u2 and the best of eight draws
     - 23,258, 337,851
     - -1.284
     - 61.4%; routed, setup +0.206 ns on the release budgets
   * - 8 u3b
     - u3 on the budgets of run 9
     - the same netlist
     - -1.284
     - 61.4%; setup -0.189 ns, bank 1 and bank 2 passed by 526 signals

u1 tried the synthesis tool's own search on the frozen text. Its highest
effort builds the same netlist as high, the best of four draws saves 95 um²,
and area as the goal comes out 8,041 um² larger. None of it reaches 1,500.

u2 went at registers that hold nothing. The two ring macros face channel A
and are written with the same word, yet each wrapper registered it on the
falling edge, and the ring and the reference store also registered the 4
and 1 data bits that are always 0. The wrappers took a ``DATA_BITS``
parameter and a shared-data option, which removed 69 flops (about 4,400 um²
after scan). The ring's unit bench passed in both simulators (three seeds
each). But the text change drew the whole netlist anew: it came out
1,914 um² larger with 496 more cells, and the branch's global route stopped
with 1,726 overflowing gcells.

u3 kept u2's text and had synthesis keep the best of eight draws by its
estimate. That reached 61.4% (380,946 um²), placed 68.3%, and routed with
the release budgets at +0.206 ns in the flow's final timing, but with 1,440
overflowing gcells before the detailed route against the release's 381. On
the wider budgets of run 9 the same netlist placed differently. The global
route read -1.503 ns and the routed repair left -0.189 ns (TNS -1.319 ns),
from a transform read register on an SRAM leaf, clocked 0.43 ns late, into
the first-path search. The crowding sat in transform half 0's channel
(gcells at x 763 to 777 um, y 684 to 800 um), and the route passed bank 1
and bank 2 with 526 signals against the 481 tracks there. Flat hold at the
fast corner was -0.019 ns.

::

  FAIL setup func slow: WNS -0.189 ns, TNS -5.278 ns, 76 failing endpoints
  FAIL crossings bank 1 and bank 2: 526 signals beside the column, allowance 481 tracks
  PASS utilization bdc_branch: 61.4%, limit 62%

The branch sits within about 1% of its routing and timing limits at this
outline, and the area moves by more than the 0.4% needed with every draw,
so the miss stays listed as ``measure_utilization_bdc_branch`` with the
release's 62.2%. Not tried: removing the SRAM input registers, which the
plan keeps for the macros' 1.05 ns hold, and a second outline, which the
frozen die does not allow.
