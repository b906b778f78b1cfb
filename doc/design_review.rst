Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, working concrete cases through it. A second reading added cases R1 to R5.
Each row gives the failing case, its severity, the fix now in the
specification, and the bench run, script or flow run that covers it. Bench
runs are those of ``tb/kielce_bdc_tb.sv`` (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A window that moves between two symbols leaves a phase ramp in the
       product and moves that branch's peak, so the sum can decode the
       neighbouring code.
     - serious
     - Offsets take effect only at the branch's next sync symbol.
     - bench ``offset``
   * - O2
     - An offset sent back through the top arrives after the sync window it
       should place, so symbol 0 is captured with a stale offset.
     - serious
     - The branch places the sync window from its own coarse start and reads
       it from the ring afterwards.
     - bench ``acquire``, ``workload``
   * - O3
     - Forming the product in place and then storing the carriers stores
       products, and 400 cycles do not fit one read and one write per three
       carriers.
     - serious
     - One exchange pass reads the stored carrier and writes the new one in
       its place (about 1,000 cycles).
     - bench ``workload`` (three signaling symbols against the model)
   * - O4
     - A coherent sum cancels when the tuners' frequencies differ (1 kHz
       turns a branch's peak by 180 degrees between symbols).
     - serious
     - Magnitude per branch before the weighted sum.
     - bench ``workload`` (a different offset per tuner)
   * - L1
     - The first symbol and the first 2,048 samples read SRAM words that
       nothing wrote, which are unknown in four-state simulation.
     - serious
     - No profile on the sync symbol. The detector waits for 2,568 samples
       of the run and counts older terms as zero without reading them.
     - bench ``restart``, four-state reset simulation
   * - L2
     - The branch's reset register, a scan flop, would clear the branch's
       chains during shift.
     - serious
     - ``test_mode`` is a branch port and bypasses the reset register.
     - scan shift simulation (``make scan_sim``) through every chain of
       the routed netlists of both levels
   * - L3
     - A reset after a header leaves the processor sending the rest of the
       packet, which the link takes as a header.
     - serious
     - Packets carry ``first`` and ``last``. After reset or an error the
       link drops words up to the next ``first``.
     - bench ``link``
   * - L4
     - At more than about 120 samples of skew, branches apply a new offset at
       different symbols.
     - serious
     - As O1.
     - bench ``offset`` (256 samples of skew)
   * - L5
     - With every branch disabled ``prof_go`` repeats and every bin ties.
     - moderate
     - ``prof_go`` needs one enabled branch. A result needs a peak over the
       threshold, ties take the lowest bin, and offsets are left alone
       without an estimate.
     - bench ``disabled``, ``noise``
   * - B1
     - The branch's north-south wiring past the SRAM column overflows the
       side channels at P = 4 (about 456, then 320 signals against 290).
     - serious
     - Two transform halves that exchange no points after the load stage,
       crossings tabled per section, and the first global route checks them.
     - crossing table in the plan; ``make sram_crossings`` on the final
       route of release 2.0 (run 16): 29 to 316 signals beside five of the
       seven SRAMs, and 534 beside bank 1 and bank 2 against the plan's 481
       tracks, listed in ``signoff/pending``. The detailed route closes
       them with no violation (the branch's sign-off routing and drc checks
       in run 16).
   * - B2
     - The outline left out the halos and exceeded 7 mm² with them.
     - serious
     - Halos of 5 um and 10 um at the pin edge are subtracted, and the
       outline is derived at RTL freeze.
     - utilization check script
   * - B3
     - The skew parts added up to 0.80 ns against 0.70 ns.
     - moderate
     - One window for every sink, 0.66 ns before the derate.
     - arrival report and skew script (``make clock_arrival``)
   * - B4
     - 21,500 cells may not hold P = 4 without a full-adder cell.
     - moderate
     - Cells counted per unit from the lanes and at the first synthesis.
     - first synthesis, cell table in the plan
   * - F1
     - The kit has no falling-edge flop.
     - note
     - The SRAM input register is a rising-edge flop on a local inverted
       clock, one ``clock_inverter`` per SRAM.
     - the branch's sign-off slack check in run 16 (release 2.0), which
       times hold at the slow, typical and fast corners: on the 519 input
       pins of the seven SRAMs at least +3.22 ns (slow) and +3.70 ns (fast),
       and into their input registers on the inverted clock at least
       +0.795 ns and +0.280 ns at a data pin (+0.137 ns at a scan data pin,
       fast)
   * - R1
     - The PN generator runs on from symbol to symbol, so the product keeps
       a pseudo-random sign per carrier and a real broadcast gives no peak.
     - serious
     - The reference unit multiplies each product by the signs of both
       symbols, generated per symbol as A/321 maps them (749 outputs a
       symbol, mirrored about DC; case B2 below). The model builds the
       stimulus from A/321 section 5, and ``check_model.py`` compares it
       with figures read from the gr-atsc3 bootstrap generator.
     - bench ``workload`` and ``a321``; the reference unit bench reads the
       sign of every carrier of symbols 0 to 3
   * - R2
     - C stands before A in every symbol, so a branch that starts during the
       sync symbol takes the first signaling symbol as sync and places the
       next window 504 samples late.
     - serious
     - A start is accepted only where, 504 samples after n0, the lag-2,048
       correlation has fallen and the signs of the lag-504 products repeat,
       which only the sync symbol's B after A gives (case B1 below).
       Otherwise the detector rearms.
     - bench ``latestart`` (and ``syncreset``, outside the sign-off's runs).
       The detector's study (plan, detector) takes no signaling symbol in
       560 late starts at seed 7 and one in 1,400 at seed 11, and 465 of
       840 at ``DET_THRESHOLD`` 3; case B8 below keeps such a start from
       costing the other branches.
   * - R3
     - A late coarse start is common to both symbols of each product, so the
       top cannot see it and never corrects the window.
     - serious
     - On the sync symbol the branch transforms its channel estimate back,
       finds the first path and reports its delay on ``est_``. The top
       derives ``win_`` from it.
     - bench ``workload`` (``EST`` registers against the model). The search
       sees no path earlier than -256 samples, which a late coarse start can
       exceed (see R2).
   * - R4
     - Dropping up to the next ``last`` after reset discards the first good
       packet, and after a short packet the next one.
     - moderate
     - Both link directions carry ``first``. The receiver drops only up to
       the next ``first`` and reports an error only if it dropped words.
     - bench ``link``
   * - R5
     - Profiles grouped by readiness alone can give two results for one
       symbol when a branch starts falsely.
     - moderate
     - ``prof_symbol`` goes with ``prof_ready``. A group holds the branches
       with the first ready branch's symbol index, and a group that repeats
       the last index within a bootstrap is discarded.
     - bench ``lockstep``

Review of the exchange port and the outline
-------------------------------------------

After the RTL freeze, a reviewer who had no part in the design read two
changed parts of the plan against the requirements: the one-carrier exchange
port and the outline. The rates, lane counts, the single stall case of the
handshake, the crossing counts and the profile time of the exchange port
were recomputed and held, so the port has no row. The outline rows are
below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The die is 7.21 mm², and the plan put the miss on the top's strip,
       while 0.205 of the 0.211 mm² over come from the branch growing from
       1,650 to 1,704.78 um.
     - serious
     - None in this pass. The plan now names the cause and the two ways
       back (about 6% fewer branch cells, or narrower wires into the link
       for a thinner strip). The miss stays listed.
     - ``signoff/pending`` (``kielce_bdc:goals:die_area_um2``), the top's
       sign-off goals
   * - X2
     - The derived branch is 1,704.78 um, not the 1,687.8 um that 62% of the
       die's area less the column gives.
     - moderate
     - The plan now says that the free area counts from the core, inside
       the core margins, as the utilization definition does.
     - branch floorplan report, ``make utilization-bdc_branch``
   * - X3
     - The claim that the branch cannot give up height is not shown: 460
       overflowing gcells at 63.3% lie within the 318 to 640 seen at 62%.
     - moderate
     - The claim is withdrawn. Neither 63.3% nor 65% went through the
       detailed route.
     - not covered
   * - X4
     - The two track counts given for the top's strip (901 at 118.48 um, 555
       at 133.6 um) cannot be one cut.
     - minor
     - The plan now says they are different cuts of two runs, and that the
       first needs at least about 153 um of strip at full use.
     - run record of the first full pass
   * - X5
     - The profile time rose by 1,079 cycles where the two-cycle product
       lane alone would cost about 1,500, and the inverse transform's 9,270
       cycles sit below ten stages of 1,024.
     - minor
     - None yet; the bench's measured 29,175 cycles stand, within the
       50,000 of the requirement.
     - bench ``workload`` (``FIGURE profile_cycles``)


Review of the top's slices and the derived strip
------------------------------------------------

The top's per-branch slices, the hops, the shorter combiner and the north
strip of 118.48 um change the top's architecture, so a reviewer who had no
part in them read the changed plan and the interface document against the
requirements, without the RTL or the runs. The profile depth (5 cycles to
the peak search's input, all four beats meeting in the pair sums in one
cycle), the register latencies of 3, 4 and 8 cycles, the single responder on
the ORed response bus, a reset in the middle of a request in a hop, the
lockstep time-out against 256 samples of skew, a branch disabled in the
middle of a bootstrap, the profile time and the skew budget were recomputed
and held.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The plan gave no port budgets and no reference for them. Counted
       from ``clk``, an output launched by a flop clocked 3.8 ns late cannot
       meet 4.4 ns of output delay (``ctl_out_``) or 4.0 ns (``sd_out``),
       and input hold is unbounded.
     - serious
     - The plan now tables the budgets, counted from the mean clock arrival
       at the registers, with a minimum delay of 0 ns on every port; the
       integration notes give the chip the latency to match.
     - sign-off sdc, clocks and slack at the top; ``make handoff_check``
   * - T2
     - ``prof_ready`` stays high for about six cycles after ``prof_go`` while
       the go passes the hops, so the lockstep could start a second group
       from it.
     - moderate
     - None needed in the RTL: the lockstep takes no group for 2,048 cycles
       after a ``prof_go``. The plan now says so.
     - bench ``workload`` and ``lockstep`` (no extra result, result count)
   * - T3
     - With automatic offsets on, a ``WIN_OFFSET``\ k written between a
       branch's sync and its estimate is added to the estimate, so the next
       bootstrap's windows stand neither where the processor nor where the
       estimate put them.
     - moderate
     - Fixed in release 1.2 by a functional ECO of the top
       (``eco/rtl.patch``): the slice keeps the offset that the branch
       applied at the sync and adds the estimate to it. The interface
       states the outcome for each write cycle.
     - ``offset`` run with ``eco/bench.patch`` (writes at cycles -2 to 3,
       fails on release 1.1 in ``make eco_t3_release``); the ECO top's
       sign-off bench
   * - T4
     - The interface gave no outcome where a link write and an automatic
       offset meet at one slice register, where a read meets the estimate's
       strobe, and for the three cycles that the slices' copies of
       ``CTRL`` bit 4 and ``WIN_GUARD`` lag the link.
     - moderate
     - The interface now states each: the link's value wins in the same
       cycle, a read in the strobe's cycle returns the old value, and the
       copies take effect three cycles after the word is taken.
     - link unit bench (write against automatic offset in one cycle,
       latencies); the other two cases are not tested
   * - T5
     - A processor that takes status words only after its own packet was
       taken deadlocks against a waiting error; a read header without
       ``last`` and the pacing of back-to-back accesses of one branch have
       no stated outcome.
     - minor
     - The interface asks the processor to accept status words without
       waiting for its own packet. A read header without ``last`` gives an
       error packet (code 2, the read's tag), then the read response, and
       a following word without ``first`` is dropped and reported once
       (code 4). Back-to-back accesses of one branch are answered in
       order: the next word is taken 4 cycles after a remote write's data
       word and 2 cycles after a read response's last word. Neither loses
       a word or deadlocks, so the RTL stays.
     - bench ``link`` (framing errors, both cases with exact pacing)
   * - T6
     - The combiner's stages carry 4 bits that are always zero (profile
       points fit 17 bits), about 150 flops in the strip.
     - minor
     - The slice keeps 17 bits of each part, and the stages, pair sums and
       peak search are sized from that (magnitude 17 bits, weighted 25, sum
       27, total 38). Synthesis of the top has 168 fewer registers.
     - system bench, profile probe (every sum of the workload runs)
   * - T7
     - Figures that did not recompute: the combiner's registers are a
       tenth of the strip, not a fifth; the south strip is 15.12 um plus
       margin and halo; the free area was not broken down.
     - minor
     - Corrected in the plan.
     - plan, Floorplan
   * - T8
     - The plan had no horizontal track budget for the 118.48 um strip.
     - minor
     - The plan now derives it (about 480 tracks) and gives the route's
       own count at the worst cut.
     - ``make congestion-kielce_bdc``, run record of the derived strip


Review of the automatic window offset fix
-----------------------------------------

A reviewer who had no part in the fix read the requirements, the
interface's new text and the patch, and worked each case through the
patched RTL cycle by cycle, then checked the hand results in a unit bench of
the slice and the branch's sequencer (137 cases: none differ on the patched
slice, 69 differ on release 1.1's, each by the T3 fault). Cycle 0 is the
cycle in which ``det_valid`` reaches the slice and e the cycle of the
estimate's strobe there. The interface text was corrected where the rows
below say so.

.. list-table::
   :header-rows: 1
   :widths: 8 34 8 28 22

   * - Id
     - Case
     - Severity
     - Outcome found
     - Covered by
   * - R-T3-1
     - A link write of ``WIN_OFFSET``\ k reaching the slice in cycles -8
       to e + 5, automatic offsets on and off.
     - none
     - Applied at the sync exactly for cycle -3 and earlier, in the
       branch's offset in use and in the slice's copy alike. From -2 to e
       the estimate replaces W, from e + 1 W stays.
     - ``offset`` run: writes at -3 and +1 in the bench, -2 to 3 in
       ``eco/bench.patch``
   * - R-T3-2
     - A write in the estimate strobe's own cycle e.
     - minor
     - Replaced by the automatic offset. The table's rows now run to e and
       from e + 1.
     - not covered (the bench sees the estimate only through reads)
   * - R-T3-3
     - The table counted cycles at the slice without tying them to the
       link.
     - moderate
     - A word taken in cycle T reaches the slice in T + 2. The interface
       now says so.
     - ``offset`` run (words taken in exactly the planned cycle)
   * - R-T3-4
     - The slice's copy of the branch's offset register relies on two
       branch port timings that were not written down.
     - moderate
     - Both hold in the released branch. The interface now states them
       under the branch ports.
     - ``offset`` run, the -3/-2 pair in ``eco/bench.patch``; no bound
       assertion
   * - R-T3-5
     - ``CTRL`` bit 4 or ``WIN_GUARD`` written between detection and
       estimate.
     - minor
     - The setting in force in cycle e + 1 decides, so a word taken at
       e - 2 still counts. The interface now says so.
     - ``offset`` run (switched off and on in one branch each);
       ``WIN_GUARD`` not covered
   * - R-T3-6
     - A reset between detection and estimate; the branch leaves reset one
       cycle after the slice.
     - none
     - Everything clears and the search restarts. No link write reaches
       the slice before the branch is out of reset.
     - ``offset`` run (reset on a stream of zeros)
   * - R-T3-7
     - Two writes in the window, the clamp at -256 and 255, link values
       outside that range.
     - none
     - Agrees. Only the automatic offset is clamped.
     - not covered at the clamp
   * - R-T3-8
     - A ``det_valid`` that the sequencer ignores, an estimate without a
       detection.
     - none
     - Neither occurs, by reading the RTL.
     - not covered
   * - R-T3-9
     - An estimate that still arrives after a run start has aborted its
       bootstrap.
     - minor
     - It sets the automatic offset from that bootstrap's sync. The
       interface now says so.
     - not covered (by reading only)
   * - R-T3-10
     - A read of ``WIN_OFFSET``\ k in the automatic offset's cycle.
     - minor
     - It returns the value from before. The interface now says so.
     - not covered
   * - R-T3-11
     - The encoding of the ``EST`` delay field.
     - minor
     - The slice reads it as signed, from before the patch. The register
       table now says signed.
     - not covered beyond a delay of 1,023
   * - R-T3-12
     - "The next windows start ``WIN_GUARD`` samples ahead of the first
       path."
     - minor
     - Holds only without the clamp and where the next coarse start falls
       as this one did. The sentence now says so.
     - none


Review of the clock gating
--------------------------

A reviewer who had no part in the change worked concrete cases through the
plan's clock gating section and the list of gated groups of both levels,
with the gate's figures from the kit's slow Liberty, the last layout's clock
reports and a static timing run of the last routed branch with its slow
parasitics. These held and have no row: a reset that asserts or releases
while a gate is closed, the profile's alignment and the four equal valids
(the profile probe already fails a run where they differ), the lockstep's
enables, the half cycle of the SRAM request into its gate (1.674 ns of slack
today at the worst SRAM, about 0.8 ns after the gate), glitches on the
inverted clock, the read word held through writes (the macro writes through
only with its read enable high) and the first read after reset.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The read data register of an SRAM shares one buffer with the macro's
       clock pin. Behind a gate and one buffer for its 64 flops it arrives
       about 0.45 ns after that pin (about 1.4 ns driven by the gate alone,
       near the gate's 0.3 pF limit), beyond the branch's 0.35 ns window.
       The clock tree script would also give that buffer pins of two nets.
     - major
     - The read data registers stay on the SRAM's own leaf, ungated, and
       the clock tree script keeps its one buffer for the macro, those
       registers and the clock inverter. The address and write data
       registers stay ungated too (plan, Clock gating).
     - branch clock sink report at the final stage; sign-off clocks
   * - G2
     - The new flat targets (0.566 ns window, 3.360 ns insertion) have no
       margin, release 1.2 stands at 0.654 and 3.465 ns, and the branch's
       own window is 0.414 ns against 0.35. The clock tree section neither
       budgets the gate nor places it. A top group gated where its flops
       hang today comes about 0.45 ns after the top's latest flops (3.360 ns
       in release 1.1).
     - major
     - Each level builds the trees behind its gates first and then its
       own tree, which counts each gated subtree into its balance; the top's
       flops aim at the middle of the branch's earliest and latest registers
       instead of its latest.
     - ``make clock_arrival`` (flat window and insertion) in the release
       run
   * - G3
     - The enable budget of 5.98 ns takes 0.45 ns of clock to output
       (0.683 ns measured at the transform's request register), 0.31 ns of
       latch setup (up to 0.373 ns at the stated slews) and no derate on the
       clock paths. About 5.6 ns is left. The SRAM request had a whole half
       cycle at its own flop's clock before, not 1.98 ns.
     - minor
     - The table now gives 5.61 ns and the SRAM sentence is gone with the
       SRAM gate. Gate enables are timed by the flow and the sign-off
       (clock gating checks in slack); no list of enables under 1 ns was
       made.
     - sign-off slack (gating checks)
   * - G4
     - Both modes hold ``scan_en`` constant, so its switch from shift to
       capture at the gates is never timed. The floorplan check looks at the
       test enable of scan flops only, so a gate with its test enable tied
       low passes it, and the shift simulation fails only if that gate's
       enable happens to be low.
     - minor
     - The floorplan check fails on a gate whose test enable is off
       ``scan_en``, with a spoilt copy that must fail; the plan says why the
       switch is not timed.
     - ``make check_floorplan-LEVEL``, ``make check_floorplan_bad-kielce_bdc``
   * - G5
     - Spare scan flops outside the chains, with tied inputs, fail the
       floorplan check (scan flops on no chain, and with their test enable
       off ``scan_en``) and break full scan.
     - major
     - The spare flops stay out of the chains with their test enable tied
       low, and the floorplan check and the scan shift tables take them by
       name (``spare_*``) and fail on one in a chain. They hold no function,
       so full scan of the function's flops stands. A spare flop that a
       metal-only change takes (release 2.1's ``STATUS`` bit 9) joins a
       chain by metal, and the scan tables then fail if it is in none.
     - ``make check_floorplan-kielce_bdc``, ``make scan_sim``
   * - G6
     - A wrong enable is seen in the data only where the gate replaced a
       multiplexer. For the free-running groups (slice capture, magnitude,
       weight, pair and final sums, peak totals, tuner port registers) an
       enable tied high gives release 1.2's logic, which passes every run,
       so that mutant survives.
     - minor
     - None. An enable tied high loads the group in cycles whose contents
       no output takes, so it changes power only.
     - no run can see it: the group's next stage takes it only with its
       valid, which the gate's own enable follows, and the four branches
       stream in step. The equivalence checker proved the top equal with
       the slice capture gate or the peak search's pair gate tied high,
       after an 8-cycle reset (``make survivor_proofs`` repeats both). For
       the magnitude and pair-sum gates it gave
       no answer, and for the weight gate it found a difference only where
       the branches, which are boxes in that proof, stream out of step. The
       tuner port registers were read only (System bench, Mutants).
   * - G7
     - Groups of 8 to 10 flops (slice weight and guard, link threshold and
       guard, window offset, peak carry, sequence index) leave gated nets of
       ten registers or fewer, which the tree builder has left without a
       tree and sign-off then fails.
     - minor
     - Each level now builds a tree on every gated net by name before its
       own tree.
     - sign-off clocks

Faults of the bootstrap, the detector and the lockstep (release 2.2)
--------------------------------------------------------------------

After release 2.1 the cases B1 to B9 were worked through the design with
A/321's bootstrap and the interface's strobe and lockstep rules. Release 2.2
mends B1 to B7, and releases 2.3 to 2.5 mend B8 and the rest of B4, in the
RTL, the plan and the interface. A reader who had no
part in the mends then worked cases through the changed sections of the
plan and the interface against the requirements and A/321, and found B8 to
B11 and the gaps that the plan and interface now close (the automatic
offset's base, the region's kept results, the width of e[n], the decoder's
tolerance). Each mend has a spoilt copy of the RTL that undoes it, and the
run named below fails on that copy (``make bench_mend_spoilt``).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - An A/321 bootstrap, sync C-A-B with B from the end of A shifted up,
       is never detected: the check wanted the rule to hold again at
       n0 + 504, where the plan's B repeated the start of A.
     - serious
     - At n0 + 504 the lag-2,048 rule must fail and the lag-504 repeat
       rule must hold.
     - bench ``a321`` (three results at 35 dB with every register at its
       reset value)
   * - B2
     - With A/321's PN signs no symbol gives a result: sign c_n(i) was
       output 1,499 n + i of the generator.
     - serious
     - 749 outputs a symbol, mirrored about DC, with the upper cursor
       stepping back.
     - reference unit bench (every carrier of symbols 0 to 3); bench
       ``a321``
   * - B3
     - With A/321's shift every symbol decodes to wrong bits.
     - serious
     - Bits are the Gray code of ((2,048 - d) mod 2,048) >> (11 - b).
     - decoder unit bench (every bin at every ``SIGNAL_BITS``); bench
       ``a321``
   * - B4
     - A muted tuner's zero samples are accepted as a sync, and the
       bootstrap after them is lost. From the start of a run M = E = 0
       meets the rule. After a live signal the rule holds with a few
       products against their own energy as the last of them leave the
       window, and at n0 + 504 zeros compared with zeros pass the repeat
       rule.
     - serious
     - The rule also needs M > 0 and fewer than 64 zero samples in its
       window, and a zero sample adds nothing to the repeat sum.
     - bench ``mute`` and ``retune``
   * - B5
     - Strobe bursts inside the interface (16 strobes 4 cycles apart, 60
       strobes 14 cycles apart) wrap the detector's 3-bit queue and move
       or lose the start for the rest of the run.
     - serious
     - A 5-bit queue with exact read arithmetic, and a strobe bound in the
       interface (at most 24 + L / 20 strobes in L cycles).
     - bench ``burst``; every run's tuner driver holds the bound
   * - B6
     - A disabled or late branch holds its last profile out of its search,
       misses the next sync, and its stale profile is later reported as
       the next bootstrap's result.
     - serious
     - The detector searches again once the last profile is ready; a new
       sync drops it; the top groups a profile only with those of its own
       start, and a group whose index is not above its start's last is
       discarded.
     - bench ``stale`` and ``stale4``
   * - B7
     - A ``GO_TIMEOUT`` above about 37,000 cycles with one enabled tuner
       silent loses every result but the last: each branch drops its
       profile at its next capture before the time-out.
     - moderate
     - The time-out is at most 16,384 cycles, less than a profile is held.
     - bench ``timeout``; the bench's profile probe checks in every run
       that no ready profile of an enabled member is dropped by a capture
   * - B8
     - A branch that misses a sync and then takes a signaling symbol as one
       sends ``det_valid`` more than 16,384 cycles after the opener, which
       opens a new bootstrap: the good branches' later profiles then join
       no group, and the lone branch's groups report wrong bits. A false
       start in frame data ahead of a bootstrap, a second false start, or
       a false start's lone group that clears ``PEAK_THRESHOLD`` takes the
       place of the real start, and so does a false start while the real
       bootstrap's symbols stay below the threshold. A false start up to
       ``GO_TIMEOUT`` cycles before the real syncs opens the start that
       they join.
     - serious
     - Starts are kept apart. Each start groups only its own members'
       profiles, ``prof_go`` does not reach an enabled member of another
       start, and the discard rule applies within each start, so a false
       start costs only its own branches' profiles and its own groups may
       give results. A false start less than ``GO_TIMEOUT`` cycles ahead of
       the real syncs still joins their start (open).
     - bench ``falsestart``, ``falseahead`` and ``ownstarts``
   * - B9
     - A late n0 lets the next symbol's C, which repeats its B from
       n0 + 505 on, into the repeat sum: with n0 64 samples late a
       signaling symbol passes the repeat rule in 12% of trials at 30 dB.
     - moderate
     - None yet. Summing 440 terms instead of 504 cures it, but lost the
       sync of ``restart`` at -5.5 dB in the model. The study's late starts
       put n0 at most 19 samples late.
     - open
   * - B10
     - ``GO_TIMEOUT``'s reset value of 6,000 cycles is shorter than the
       spread of the branches' captures that the plan allows (256 samples
       of skew and a start error of 64 either way, 7,812 cycles), so a
       late branch is left out of every group.
     - moderate
     - None in the RTL: the processor sets ``GO_TIMEOUT`` for its tuners'
       skew. The interface's register table gives the reset value.
     - open
   * - B11
     - The decoder's tolerance was given as half a step either side; a
       peak exactly half a step below 2,048 - R decodes to the next code.
     - minor
     - The plan states the tolerance as it is.
     - decoder unit bench (every bin)

