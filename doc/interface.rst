Kielce-BDC interface
====================

Kielce-BDC has one clock port, ``clk``, at both levels. Every port below is
synchronous to its rising edge. The top is ``kielce_bdc``. It contains four
copies of the branch partition ``bdc_branch`` (``u_branch0`` to ``u_branch3``,
west to east), each fed by one tuner. Widths depend on ``bdc_pkg::POINTS``
(P below), which is 2.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     - north
     - 125 MHz core clock (``core_clk``), 25 MHz in scan shift (``shift_clk``)
   * - ``rst_n``
     - 1
     - in
     - north
     - asynchronous assert, released through ``reset_sync``
   * - ``scan_en``
     - 1
     - in
     - north
     - scan shift enable, 0 in function
   * - ``test_mode``
     - 1
     - in
     - north
     - bypasses the reset synchronizer and the branch reset registers, 0 in function
   * - ``scan_in``, ``scan_out``
     - 20
     - in, out
     - north
     - bits 3:0 are the top's chains, bits 4k+7:4k+4 branch k's chains
   * - ``tunerK_valid``
     - 1
     - in
     - south
     - sample strobe of tuner K (K = 0 to 3), one cycle per sample
   * - ``tunerK_i``, ``tunerK_q``
     - 10 each
     - in
     - south
     - signed sample, taken when ``tunerK_valid`` is 1
   * - ``sd_in``
     - 129
     - in
     - west
     - soft decisions from the demodulator
   * - ``sd_out``
     - 129
     - out
     - east
     - ``sd_in`` delayed by exactly two cycles
   * - ``ctl_in_valid``, ``ctl_in_ready``
     - 1 each
     - in, out
     - north
     - word handshake from the control processor
   * - ``ctl_in_first``, ``ctl_in_last``
     - 1 each
     - in
     - north
     - first and last word of a packet
   * - ``ctl_in_data``
     - 32
     - in
     - north
     - packet word
   * - ``ctl_out_valid``, ``ctl_out_ready``
     - 1 each
     - out, in
     - north
     - word handshake to the control processor
   * - ``ctl_out_first``, ``ctl_out_last``
     - 1 each
     - out
     - north
     - first and last word of a status packet
   * - ``ctl_out_data``
     - 32
     - out
     - north
     - status packet word
   * - ``res_valid``
     - 1
     - out
     - north
     - one-cycle strobe for each decoded signaling symbol
   * - ``res_data``
     - 15
     - out
     - north
     - symbol index (14:11) and signaling bits (10:0)

A word moves on a link when ``valid`` and ``ready`` are both 1 at a rising
edge. A sender never withdraws ``valid`` or changes the word before it moves.

Tuner ports
~~~~~~~~~~~

A tuner presents one sample each time it raises ``tunerK_valid`` for one
cycle, at about 6.144 Msps (one strobe in 20 or 21 cycles on average). The
branch takes every strobe of a pattern with strobes at least 4 cycles apart
and at most 24 + L / 20 strobes (rounded down) in any L consecutive cycles.
That takes bursts such as 16 strobes 4 cycles apart or 60 strobes 14 cycles
apart between strobes 20 or 21 cycles apart. Other patterns are outside the
interface. A gap of more than 64 cycles without a strobe counts as a stopped
tuner. The branch then restarts its acquisition and does not correlate
across the gap.

Soft-decision pass-through
~~~~~~~~~~~~~~~~~~~~~~~~~~

``sd_out`` equals ``sd_in`` two rising edges earlier, through two pipeline
stations. It has no handshake and no reset. It is not affected by
``rst_n``.

Result port
~~~~~~~~~~~

``res_valid`` pulses once for each signaling symbol whose combined profile
peak clears the threshold (register ``PEAK_THRESHOLD``). ``res_data`` holds
the symbol index within the bootstrap (1 for the first signaling symbol) in
bits 14:11 and the decoded signaling bits in bits 10:0, right-aligned (see
the decoder in the plan). ``res_data`` holds its value until the next strobe.
A symbol without a peak gives no strobe. After reset ``res_valid`` is 0 and
``res_data`` is 0.

Control link
------------

Configuration and status travel as packets of 32-bit words. A packet starts
with a header word, which has ``first`` set, and ends with the word that has
``last`` set. A one-word packet has both set.

Header word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - type
   * - 27:24
     - tag, returned in the response
   * - 23:16
     - count of data words (0 to 255)
   * - 15:0
     - first register address

Packets to the block
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Words
     - Action
   * - 1
     - write
     - 1 + count
     - writes the data words to ``address``, ``address + 1``, and so on
   * - 2
     - read
     - 1
     - reads count registers from ``address`` up and returns a read response

Any other type is an error. A packet is checked as it arrives. If ``last``
comes before the length that the header gives (short), or the word at that
length lacks ``last`` (long), the link sends an error packet. A short
packet's writes that arrived before the fault are kept. The words of a long
packet up to its length are carried out, a read included, after its error
packet. A word with ``first`` inside a packet ends that packet as a short one
(code 1, with its tag) and starts a new one. Words without ``first`` where a
header is due are dropped, and each run of them gives one error packet with
code 4 and tag 0. So after a long packet or an unknown type the link drops
words until the next word with ``first``. After reset the link accepts the
first word with ``first`` as a header. If no word was dropped, no error is
sent. A packet's addresses wrap from 0xFFFF to 0x0000.

A write to an address that holds no register is ignored. A read of such an
address returns 0.

Packets from the block
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Words
     - Contents
   * - 9
     - read response
     - 1 + count
     - the header repeats the read's tag, count and address, then count data words
   * - 10
     - result
     - 2
     - header with count 1 and address 0, then the word {peak bin (26:16), symbol (14:11), bits (10:0)}
   * - 14
     - error
     - 2
     - header with the offending packet's tag (0 for dropped words), then an error code

Error codes: 1 short packet, 2 long packet, 3 unknown type, 4 words dropped
after reset or after an error.

Status packets never interleave. When several wait, the order is error, read
response, result. The link holds one unsent result. A newer result replaces
it and sets bit 8 of ``STATUS``. A result counts as sent once its header is
presented on ``ctl_out_``. With result packets off (``CTRL`` bit 5 at 0) no
result is held, and ``STATUS`` bit 8 stays 0. ``ctl_in_ready`` is low while a read
response is being collected from a branch or from the top's registers of a
branch (``WIN_OFFSET``\ k, ``EST``\ k, ``DET``\ k) and while an error or read response
waits to be sent, so a read is answered before the next packet is taken. The
processor must therefore accept status words on ``ctl_out_`` without waiting
for its own packet on ``ctl_in_`` to be taken, or both sides wait for each
other.

A reset in the middle of a status packet cuts it short. The processor can
see this because the next packet starts with ``ctl_out_first``.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4B424443
     - block identifier
   * - 0x001
     - ``CTRL``
     - RW
     - 0x3F
     - 3:0 branch enable mask, 4 automatic window offsets, 5 result packets
   * - 0x002
     - ``PEAK_THRESHOLD``
     - RW
     - 64
     - 7:0 peak over mean, in sixteenths
   * - 0x003
     - ``GO_TIMEOUT``
     - RW
     - 6000
     - 15:0 time-out from a start's first ready member to ``prof_go`` in cycles,
       at most 16,384 (larger values give 16,384)
   * - 0x004
     - ``SIGNAL_BITS``
     - RW
     - 8
     - 3:0 bits per signaling symbol (1 to 11)
   * - 0x005
     - ``WIN_GUARD``
     - RW
     - 8
     - 7:0 samples that the window starts ahead of the first path
   * - 0x006
     - ``RESULT``
     - RO
     - 0
     - last result word, as in the result packet
   * - 0x007
     - ``STATUS``
     - RO, W1C 9:8
     - 0
     - 7:0 results since reset, 8 result overwritten before it was sent, 9
       group that leaves out a branch that ``CTRL`` enables
   * - 0x010 + k
     - ``WIN_OFFSET``\ k
     - RW
     - 0
     - 9:0 signed window offset of branch k in samples, -256 to 255; other
       values are outside the interface
   * - 0x014 + k
     - ``EST``\ k
     - RO
     - 0
     - 26:16 signed first-path delay, 7:0 weight of branch k
   * - 0x018 + k
     - ``DET``\ k
     - RO
     - 0
     - 27:16 coarse start, 15:0 metric of branch k
   * - 0x100 + 16k + r
     - branch k register r
     - as below
     -
     - forwarded over the branch's ``cfg_`` port

Writing ``WIN_OFFSET``\ k sends the value to branch k three cycles after the
word is taken. The branch applies the offset at its next sync symbol, so an
offset written during a bootstrap never moves a window inside that bootstrap.
Bits 25:16 of the branch's ``WINDOW`` register give the offset applied at the
last sync.

Automatic offsets
~~~~~~~~~~~~~~~~~

With automatic offsets on, the top writes ``WIN_OFFSET``\ k itself after each
channel estimate from branch k. The value is the offset that branch k applied
at this bootstrap's sync, plus the estimate's first-path delay, less
``WIN_GUARD``, held to -256 to 255. Where the next coarse start falls as this
one did, the next bootstrap's windows then start ``WIN_GUARD`` samples ahead
of the first path, whatever was written between the sync and the estimate. The automatic offset is written in the cycle after
the estimate's strobe reaches branch k's slice. A link write of
``WIN_OFFSET``\ k that reaches the slice in that cycle or later wins, so the
processor can always override an estimate.

Whether a link write is applied at a sync depends on the cycle in which it
reaches branch k's slice, counted from the cycle in which ``det_valid`` from
branch k reaches the slice (cycle 0). A word taken by the link in cycle T
reaches the slice in cycle T + 2 and the branch's ``win_load`` in T + 3. A
read whose header the link takes in cycle T reaches the slice in cycle T + 5
when the link is idle. Take
e as the cycle in which the estimate's strobe reaches the slice, P as the
offset before the write, W as the written value and D as the first-path
delay of the estimate. The automatic offset is written in cycle e + 1.

.. list-table::
   :header-rows: 1

   * - Write reaches the slice
     - Offset applied at this sync
     - ``WIN_OFFSET``\ k after the estimate
   * - cycle -3 or earlier (word taken at -5 or earlier)
     - W
     - W + D - ``WIN_GUARD``
   * - cycles -2 to e
     - P
     - P + D - ``WIN_GUARD``; W is replaced
   * - cycle e + 1 or later
     - P
     - W

With automatic offsets off, ``WIN_OFFSET``\ k holds W in every row. A read of
``WIN_OFFSET``\ k that reaches the slice in cycle e + 1 returns the value from
before the automatic offset.

Writes of ``CTRL`` bit 4 and of ``WIN_GUARD`` take effect for automatic offsets
three cycles after the word is taken, and the setting in force in cycle e + 1
decides, so a word taken up to cycle e - 2 counts. Automatic offsets switched
off between the detection and the estimate leave ``WIN_OFFSET``\ k as it is. Switched on in that time, they
give P + D - ``WIN_GUARD`` from the offset applied at the sync, as if they had
been on throughout. A reset between the detection and the estimate clears
``WIN_OFFSET``\ k, ``EST``\ k, ``DET``\ k and the applied offset to 0 and
restarts the branch's search, so the estimate of that bootstrap never
arrives and no automatic offset is written for it. A run start aborts the
bootstrap in progress. An estimate or profile of it that is still being
computed may be dropped; an estimate that still arrives sets the automatic
offset from that bootstrap's sync.

A read of ``EST``\ k or ``DET``\ k that reaches the slice in the cycle
when the branch's strobe loads it returns the value from before the strobe.

``STATUS`` bit 8 is set when a newer result replaces one that has not been
sent. Bit 9 is set when ``prof_go`` starts a group that leaves out a branch
that ``CTRL`` enables, which happens when ``GO_TIMEOUT`` runs out before
that branch is ready with the group's symbol index, and when the branch is
not a member of the group's start. A group of every enabled
branch leaves bit 9 alone, and so does a branch that is not enabled. Both
bits stay set until a reset, or until a write to ``STATUS`` with a 1 in the
bit clears it. A 0 in either bit, and the other bits of the word, change
nothing.

.. list-table::
   :header-rows: 1

   * - In one cycle
     - Bit 8 or 9 after the edge
   * - the bit's event
     - 1
   * - a write of 1 to the bit, no event
     - 0
   * - a write of 1 to the bit and its event
     - 1, the event wins
   * - a write of 0 to the bit
     - unchanged
   * - a burst write whose words cover ``STATUS``
     - as a single write of the word that lands on 0x007
   * - reset (``rst_n`` low)
     - 0, also against an event

Bit 9 is set at the edge that raises ``prof_go``, and bit 8 at the edge at
which the newer result is taken. The link takes a result at the rising edge
at which its ``res_valid`` is 1. A clearing write taken at that edge leaves
bit 8 set, and one taken at the next edge clears it. Each bit follows the table on its own. A write that clears
one bit in the cycle of the other bit's event therefore clears the first and
sets the second.

A write of a register that a running symbol uses (``SIGNAL_BITS``,
``PEAK_THRESHOLD``, ``CTRL``) takes effect for the next profile whose
``prof_go`` is raised after the write. A read and a write of one register in
consecutive packets are carried out in arrival order.

Branch registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - r
     - Name
     - Access
     - Reset
     - Contents
   * - 0
     - ``SYMBOLS``
     - RW
     - 3
     - 3:0 signaling symbols per bootstrap (1 to 15)
   * - 1
     - ``DET_THRESHOLD``
     - RW
     - 8
     - 7:0 correlation over energy, in sixteenths
   * - 2
     - ``STATE``
     - RO
     - 0
     - 3:0 sequencer state, 0 while the detector searches (other codes are
       for diagnosis and free), 7:4 index of the symbol in work (0 the sync
       symbol), 15:8 bootstraps acquired, 23:16 false starts rejected (both
       counts wrap at 256)
   * - 3
     - ``WINDOW``
     - RO
     - 0
     - 11:0 ring position of the sync window's first sample, 25:16 offset in use

``DET_THRESHOLD`` takes effect at once while the branch searches. ``SYMBOLS``
is taken when a sync is accepted, so a write during a bootstrap applies to the
next one.

Branch ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Edge
     - Function
   * - ``clk``
     - 1
     - in
     - north, middle
     - clock
   * - ``rst_n``
     - 1
     - in
     - north
     - synchronized reset, registered once inside
   * - ``scan_en``, ``test_mode``
     - 1 each
     - in
     - north
     - as at the top
   * - ``scan_in``, ``scan_out``
     - 4 each
     - in, out
     - north
     - four scan chains
   * - ``tuner_valid``, ``tuner_i``, ``tuner_q``
     - 1, 10, 10
     - in
     - south
     - tuner samples
   * - ``prof_ready``
     - 1
     - out
     - north
     - a profile waits for ``prof_go``
   * - ``prof_symbol``
     - 4
     - out
     - north
     - symbol index of the waiting profile
   * - ``prof_go``
     - 1
     - in
     - north
     - start the profile stream (one-cycle pulse)
   * - ``prof_valid``
     - 1
     - out
     - north
     - a beat of the profile stream
   * - ``prof_data``
     - 40 P
     - out
     - north
     - P profile points per beat
   * - ``det_valid``, ``det_start``, ``det_metric``
     - 1, 12, 16
     - out
     - north
     - an accepted sync start: ring position and metric
   * - ``est_valid``, ``est_weight``, ``est_delay``
     - 1, 8, 11
     - out
     - north
     - estimates from the sync symbol
   * - ``win_load``, ``win_offset``
     - 1, 10
     - in
     - north
     - new window offset (signed samples)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - 1, 1, 3, 8
     - in
     - north
     - register access
   * - ``sts_valid``, ``sts_rdata``
     - 1, 32
     - out
     - north
     - read data, three cycles after a read's ``cfg_valid``

Every branch port but ``clk`` and the scan and test ports is registered
inside the branch, and the top registers its side too. ``win_offset`` goes
straight into the sequencer's offset register, loaded at the edge that ends
a cycle with ``win_load`` high, and the sequencer takes the held offset into
use at the edge before ``det_valid`` rises. The top's automatic offset
follows both timings, so a branch that adds a register on ``win_load`` needs
the slice to match.

Profile lockstep
~~~~~~~~~~~~~~~~

A branch raises ``prof_ready`` with ``prof_symbol`` when its profile is in
its transform banks. It holds both until the beat after ``prof_go``. The
beat after it sees ``prof_go`` (two cycles after the top raises it, with the
registers on both sides), every branch starts a stream of 2,048 / P beats
(1,024 at P = 2) with ``prof_valid`` high. Beat b carries points P b to
P b + P - 1: point p of the beat in bits 40p+39:40p, I in the upper 20 bits,
Q in the lower. A branch that is not ready when ``prof_go`` comes streams as
many beats of zeros and keeps working. A branch that is ready streams its
profile on every ``prof_go`` that reaches it, whether or not it is in the
group, and then no longer has it.

A branch drops a waiting profile and lowers ``prof_ready`` when it captures
its next window. The profile of a bootstrap's last symbol waits while the
branch searches for the next sync (``STATE`` 3:0 at 0), and the branch drops
it when it accepts a sync or when a run start comes.

The top tells one bootstrap from the next by ``det_valid``. A ``det_valid``
takes its branch out of its start at once. A ``det_valid`` from an enabled
branch opens a new start unless one is open. The new start stays open for
``GO_TIMEOUT`` cycles (at most 16,384, taken at its opening), and every
branch whose ``det_valid`` comes while it is open joins it, the opening cycle
included. When the start closes, its branches become its members. Starts
that are in progress together are kept apart, at most four of them: each
start groups only its own members' profiles, and it ends when its last
member leaves it. A profile of a branch that belongs to no start joins no
group.

Within a start, the top raises ``prof_go`` when every enabled member of the
start is ready with the same symbol index as its lowest-numbered ready
enabled member, or when the time-out since that member was found ready has
passed. The time-out is ``GO_TIMEOUT`` cycles, at most 16,384, taken when it
starts, so a ``GO_TIMEOUT`` write while it runs applies to the next one. One
time-out runs at a time. While it runs, another start whose enabled members
are all ready with one symbol index goes at once, and a start with only some
of them ready waits for the next time-out. If every profile with the
time-out's symbol index is dropped before ``prof_go``, the time-out stops. A
disabled branch starts no time-out, and with the mask at 0 nothing starts.
After a ``prof_go`` no group starts for 2,048 cycles.

Only the start's enabled members that are ready with that symbol index are
combined. Other branches get weight zero. ``prof_go`` reaches the group's
branches and every branch that is not an enabled member of another start,
all in the same cycle, so a member of another start keeps its ready profile
for its own start's group. A group whose symbol index is not above that of
its start's last group is streamed and discarded, so one symbol gives at
most one result in each start.

A false start therefore costs only its own branches' profiles, whether it
comes before, during or after the real syncs and however many come, and its
own groups may give results, with symbol indices counted from its false
sync. The rule has three consequences that the processor should know:

* A branch whose ``det_valid`` comes more than ``GO_TIMEOUT`` cycles after
  the start's opening opens a start of its own, whose groups give the same
  symbols' results again. ``GO_TIMEOUT`` must cover the spread of the
  branches' sync decisions and their tuners' skew.
* A false start less than ``GO_TIMEOUT`` cycles ahead of the real syncs opens
  the start that they join, so its profiles join the groups of their symbol
  index, with its branch's weight.
* A result may come from a false start. Its symbol index and bits say
  nothing of the bootstrap on air.

Register access to a branch
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cfg_valid`` for one cycle with ``cfg_write`` writes ``cfg_wdata`` to
register ``cfg_addr``. Without ``cfg_write`` it reads, and ``sts_valid``
pulses three cycles later with the value. The top issues at most one access
every four cycles to a branch.

Reset
-----

``rst_n`` must be held low for at least 8 cycles of ``clk``. That covers the
two-stage synchronizer, the branch reset register and one spare cycle, and
every register that holds control state has an asynchronous reset. The
datapath registers and SRAM contents are not cleared. Nothing that drives a
control output is computed from them before they are written.

During reset and in the first cycle after it, every output is 0 except
``sd_out``, which keeps passing ``sd_in``. ``ctl_in_ready`` is 0 during reset
and rises within four cycles after release. From then on the first word
with ``first`` is taken as a header. A tuner strobe is taken from the third
rising edge of ``clk`` after ``rst_n`` rises, and none before. A reset of a branch alone is not possible: the
branches are reset with the top.
