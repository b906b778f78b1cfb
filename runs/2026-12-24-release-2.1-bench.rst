Release 2.1: the bench completed, and run 18
============================================

Release 2.1 was first declared on 4e26cef with run 17, with the bench of
release 2.0 plus the two STATUS runs. The bench was then completed on the
same RTL and layout: the survivors of the release draw were studied and
given to the equivalence checker, the 10 dB stop and resume case came back,
the reset run starts from a random power-up state, the bench got its own
model of the kit's clock gate, and the STATUS cases got the four meetings
that they had left out. CI was regrouped around the layout. None of this
changes a cell or a wire: run 18 built the final DEFs of all three levels
again, byte for byte those of run 17 (branch ``da9e72b2a39a…``, release
2.0's top ``7f95d0392a97…``, ECO top ``fa9f67361890…``).

CI runs
-------

Each ran ``.ci/run`` on a clean clone with an empty HOME and an empty
build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Time
   * - ci1
     - 93f9fa9
     - failed: ``make eco_bench`` stopped at once, because its copy of
       ``tb/`` had no ``tb/models/`` since the bench took its own clock gate
       model (``tb/run.sh: no file tb/models/sg13g2_slgcp_1.sv``). Every
       other group passed, the ECO stage with its route gate and equivalence
       among them.
     - 17.8 min
   * - ci2
     - 60e605e (the copy takes ``tb/models/``)
     - passed; the top's twelve runs took 63 s in the sign-off's note, the
       branch's seven under 40 s (no note). A STATUS case study with four
       threads ran beside it.
     - 18.3 min (1,095 s)
   * - ci3
     - 019043b (the release commit's checks, ``eco_bench_spoilt`` as a sixth
       group)
     - passed, every spoilt copy caught with its line; top runs 67 s
     - 22.8 min (1,368 s)
   * - ci4
     - 05c97e3 (``eco_bench`` and ``eco_bench_bad`` in the ECO's group)
     - passed; top runs 66 s
     - 16.2 min (972 s)

ci2 is the first whole CI of the new groups. Release 2.0's was 37 minutes.
The groups now overlap: the layout of both levels is done in 5.2 minutes
and the ECO top's GDS 40 s later, the sign-off's bench, coverage and mutants
end at 15.2 (branch) and 16.0 minutes (top), and the group with
``bench_depth_bad``, ``bench_gate_check_bad``, ``eco_bench`` and
``eco_bench_bad`` ends last, at 18.3 minutes (from the build folder's file
times). After ci2 the spoilt copies of the ECO's RTL
(``eco_bench_spoilt``, three builds side by side) joined as a sixth group,
and in ci3 the group with ``eco_bench`` and ``eco_bench_bad`` ended last
again, 8 minutes after the mutants. In ci4 those two run side by side in the
ECO's group after its spoilt copies, and the top's mutants end last. ci3 and
ci4 ran alone on the machine.

STATUS cases
------------

Three cases close the four gaps that the release notes listed: a write that
clears one bit in the cycle of the other bit's event (``status_cross``),
the cycle of bit 8 against ``res_valid`` (``status_edge``), and a group that
leaves out a ready branch which ``CTRL`` disables, then a reset with bit 8
set (``status_masked``). They run inside ``status_group`` and
``status_result``, which the ECO top's bench runs inside ``link``, so the
sign-off still sees twelve runs. Five spoilt copies of the patched RTL in
``eco/spoil/`` (``make eco_bench_spoilt``) fail each case with its own line.
Reading the interface against the RTL found no difference, and the
interface now says two things that it only implied (``doc/interface.rst``).
Details and lines are in the bench notes (``tb/README.rst``, STATUS cases of
the ECO).

Run 18
------

``make signoff THREADS=8`` ran on a clean checkout of 5e3560f with an
empty build folder and an empty HOME, from start to end, and exited 0 after
124.7 minutes (7,483 s), with no other run on the machine. The layout of
all three levels and the hand-off views took 6 minutes, the branch's
sign-off 23 (21:18 to 21:41), and release 2.0's top and the ECO top then ran
side by side with four threads each: 50 minutes for the top and 79 for the
ECO top, whose mutants alone took 4,733 s. The project's checks took the
last 17 minutes.

.. code-block:: text

   SIGNOFF PASS bdc_branch: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kielce_bdc: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS kielce_bdc_eco: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17 (4e26cef)
     - Run 18 (5e3560f)
   * - Branch bench, runs and time
     - 6 runs, 26 s
     - 7 runs (``resume`` added), 33.1 s
   * - Release 2.0's top bench
     - 71 s
     - 69.9 s (``restart`` carries ``resume``)
   * - ECO top bench
     - 102 s
     - 91.0 s, with the three new STATUS cases
   * - Mutants, branch / top / ECO top (all, control)
     - 28 and 17 / 26 and 16 / 26 and 16
     - the same, with the same survivors
   * - Coverage, ECO top (lines, branches)
     - 98.2% / 98.0%
     - 98.2% / 98.0% (2,548 of 2,595; 1,361 of 1,389)
   * - Sign-off slack, every level
     - as release 2.0; ECO top +0.364 / +0.114 ns
     - the same
   * - Flat timing with the ECO top (setup, hold)
     - +0.194 / +0.096 ns
     - the same

The project's checks after the sign-off passed: the route gates of both
levels, scan shift (14,687 flops, and 14,688 on the ECO top), the four-state
reset check, ``make measure`` with the SRAM crossings of bank 1 and bank 2
open in ``signoff/pending`` (534 against 481), ``make
equiv-kielce_bdc_eco`` (both jobs), ``make eco_bench_bad`` (both runs
caught with their lines), ``make eco_checks`` and ``make
eco_bench_spoilt`` (all five spoilt copies caught, each with its line, for
example ``status_masked: after a reset with bit 8 set: register 00000007
reads 00000100, expected 00000000``). Unlike run 17, no stage of either
level ran again after the sign-off.

Flat hold with the ECO top is +0.096 ns, at the fast corner from
``sd_in[104]`` into the west station's register, against +0.115 ns with
release 2.0's top. Run 17 gave the same figure, which its notes had
given as release 2.0's. Every net of the path is the same in both final
DEFs; the input's launch counts from the mean clock arrival at the
registers, which the flat session of the ECO top puts 19 ps earlier
(0.989 ns against 1.008 ns).

Not checked or left open
------------------------

- The cause of run 17's rebuild after its sign-off was not found. Content
  stamps now keep the stamp that they replace (``STAMP.old``).
- Why the mean clock arrival of the flat session moves by 19 ps with the
  ECO top was not traced.
- The bench's runs at both tops stay over 40 s.
- The STATUS cases run no reset with both bits set at once.
