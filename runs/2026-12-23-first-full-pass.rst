First full pass: both levels to GDS and sign-off
================================================

Both levels were taken from the RTL of 42f5458 (the RTL freeze) through the
clock tree, routing, fill, extraction and GDS with
``make THREADS=8 bdc_branch abstract-bdc_branch kielce_bdc`` (commit 068851c),
then through the sign-off command and the project's own checks. Each level's
flow takes about a minute and a half of wall time on this machine; detailed
routing took 22 s in the branch and 10 s at the top.

Branch
------

The first routable branch needed three changes, each from the global
route's congestion report and the guides of the nets that overflowed.

- Units had spread over several SRAM sections, so that many crossings were
  the placer's own (at banks 1 and 2, 128 of 400 nets were half 1's
  internal nets). Fences by section made it worse every time (36,000 to
  53,000 overflowing tracks), because the placer closes a region to every
  other cell and packed the sections to 85 to 95%. Instead the rows beside
  the SRAM stacks are cut, so that the side channels there carry only
  wires, and the global route holds back 0.05 of Metal2 in them and 0.1
  elsewhere.
- The outline derived at 62% (910 x 1,704.78 um) gave the cells room.
  At 63.3% the global route overflowed on 460 gcells and at 65% on 1,224.
- The detailed route starts from up to 1,500 congested gcells. It closed
  from 640 in 17 s and from 512 in 22 s, with no router violation.

With no setup margin in the repairs the final stage missed by 0.252 ns, on
a product wire from the reference unit to half 0's butterfly, past two SRAM
stacks:

::

    4  0.312  1.956  1.538  5.258 ^ rebuffer8030/X (sg13g2_buf_1)
    ...
                                -0.252   slack (VIOLATED)

A 0.3 ns margin at the tree, at global route and on the extracted wires
closed it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Other
   * - global route
     - met
     - met
     - 598 congested gcells before repair, 512 after; 164 hold buffers
   * - detailed route
     -
     -
     - 0 router violations, 0 antenna violations, 0 unrouted nets
   * - final (extracted)
     - +0.037
     - +0.262 / +0.118
     - insertion 2.550 ns, skew 0.359 ns over 3,036 sinks (slow, late derate)

``signoff run signoff/bdc_branch.toml -j 6 --record`` gave **SIGNOFF PASS**
(28 passed): setup slack 0.077 ns, hold 0.118 ns, 23.9 mW, 446,096 um² of
cells, 2.04 m of wire. An earlier whole run on the same flow had failed on
the detector metric's constant top bit (structure), on the bench in the gate
simulation (chains that ended on flops without reset, so scan_out was not 0
in reset) and on the mutant bars; the allowance, the chain end and the
bench's new runs answered them.

Top
---

The north strip derived at 68% (118.48 um, die 6.94 mm²) did not route:
global route stopped with 1,165 nets across an edge of 901 tracks east of
the die's middle, and at 133.6 um, the tallest strip inside 7 mm², with 682
nets across 555. The strip went back to the plan's 188 um, and the die is
3,741.6 x 1,927.38 um (7.21 mm²), 3% over the die plan. Global route then
left 5 overflowing edges and the detailed route none.

The top's tree is a mirrored trunk to the four branch clock pins, which
arrive within 0.011 ns of each other, and a delay chain that puts the top's
flops at the branch's internal latency. Final timing: setup +0.447 ns at the
slow corner, hold +0.098 ns at the fast corner, in both modes.

``signoff run signoff/kielce_bdc.toml -j 8 --record`` gave **SIGNOFF OPEN**
(29 passed): every check passes, and the two goals that fail are listed, the
die area (7,211,485 um²) and the profile time of the locked goal at four
points (29,175 cycles). Setup slack 0.539 ns, hold 0.119 ns, 126 mW with
the branches' power from their views, IR drop 0.11%. A first whole run
failed on crossings (the reset and the scan inputs, now listed with their
reasons) and on LVS, because the branch GDS carried a new time stamp after
the branch's own run; the GDS is now written without one.

Its first final stage missed setup by 0.052 ns on ``ctl_in_data`` into
branch 3's ``cfg_wdata`` register, 1 mm from the port; repair on the
extracted wires, as in the branch, closed it.

Across the levels
-----------------

``make measure`` on the final netlists and SPEF (one layout tool session a mode
and corner):

.. list-table::
   :header-rows: 1

   * - Measurement
     - Limit
     - Result
   * - flat setup, slow, func
     - 0
     - +0.037 ns
   * - flat hold, slow / fast, func
     - 0
     - +0.229 / +0.021 ns
   * - flat hold, fast, shift
     - 0
     - +0.019 ns
   * - skew window over every flop and SRAM clock pin
     - 0.7 ns
     - 0.423 ns (3.199 to 3.622 ns)
   * - insertion
     - 5.1 ns
     - 3.622 ns
   * - hold buffers over the standard cells of all levels
     - under 2%
     - 1.288%
   * - branch utilization after placement repair
     - 62%
     - 67.4% (61.8% at scan insertion)
   * - signals past ring 1 and bank 0, banks 1 and 2, bank 3 and reference
     - 290
     - 353, 457, 292

The scan shift simulation passed on the routed netlists at both levels
(``make scan_sim``), and so did the four-state reset check (``make xcheck``).

Not done in this pass: the branch is still built against its fixed 4.8 ns
port split, not the budgets derived from the top's arrivals, which give it
more time on every port (``branch_budgets_unused``).
