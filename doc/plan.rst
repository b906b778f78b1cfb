Kielce-BDC plan and specification
=================================

Kielce-BDC takes one broadcast signal from four tuners, finds the ATSC 3.0
bootstrap in each branch, and combines the four cyclic-shift profiles into
one decision per bootstrap symbol. It runs on one clock of 125 MHz in IHP
SG13G2. Each tuner feeds a branch partition (``bdc_branch``, placed four
times). The top (``kielce_bdc``) weights and sums the branches' profiles,
finds the peak, decodes the signaling bits and returns each branch's window
offset. Ports, packets and registers are in the interface document.

The bootstrap
-------------

The figures below come from ATSC A/321, System Discovery and Signaling,
section 5 (bootstrap signal structure) and its subsections on the
frequency-domain sequence and the cyclic shift.

A bootstrap symbol has 3,072 samples at 6.144 Msps. Its useful part A is
2,048 samples, and part C repeats the last 520 samples of A. The sync symbol,
the first of a bootstrap, is laid out C-A-B, and its part B repeats the last
504 samples of A shifted up by one carrier spacing (3 kHz). Every signaling
symbol after it is laid out B-C-A, and its part B repeats the first 504
samples of C (samples 1,528 to 2,031 of A) shifted down by one carrier
spacing. So A starts 520 samples into the sync symbol and 1,024 samples into
a signaling symbol, and the A part of the first signaling symbol starts
3,576 samples after that of the sync symbol. The last symbol of a bootstrap
is inverted.

A is the inverse transform of 2,048 carriers, of which 1,499 are active
(carriers -749 to +749 around DC). Carrier m (m = -749 to 749, sequence index
i = m + 749) carries ZC(i) · c_n(i), where ZC(i) = exp(-jπ q i (i + 1) / 1,499)
with root q = 137, and c_n(i) = 1 - 2 p is a sign from a 16-bit PN
generator. Its register r0 to r15 starts at 0x019D (r_k is bit k), its output
is r0, and each step shifts towards r0 while r15 takes r0 ⊕ r1 ⊕ r14 ⊕ r15
(polynomial x^16 + x^15 + x^14 + x + 1). The generator is initialized once
per bootstrap and runs on from symbol to symbol. Symbol n (0 for the sync
symbol) takes outputs 749 n to 749 n + 748: index i below 749 takes output
749 n + i, and index i above 749 takes output 749 n + 1,498 - i, so carriers
-m and +m share one sign. The DC carrier (i = 749) is left at zero.

A signaling symbol carries b signaling bits (``SIGNAL_BITS``) in its relative
cyclic shift R, an 11-bit number. Its top b bits are the number x whose Gray
code x ⊕ (x >> 1) is the signaling bits, the next bit is 1 (half a step) and
the bits below are 0. Each signaling symbol's A is advanced cyclically by the
running sum of R over the bootstrap, so its sample t is sample
(t + ΣR) mod 2,048 of the unshifted A. For example, b = 8 and the bits 0x0E1
give x = 0x0BE and R = 0x5F4.

Carrier m is bin m of the 2,048-point transform for m >= 0 and bin
2,048 + m for m < 0. Those are the active bins 1 to 749 and 1,299 to 2,047.

Word lengths
------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - tuner sample
     - 10-bit signed I and Q
   * - transform point (banks)
     - 16-bit signed I and Q, one 32-bit half-word, two points a bank word
   * - stored carrier (reference SRAM)
     - 10-bit signed I and Q, three carriers a word
   * - twiddle
     - 16-bit signed, 16,384 is 1.0
   * - reference value R
     - 10-bit signed, 256 is 1.0
   * - profile point (``prof_data``)
     - 17 significant bits of I and Q, sign-extended to 20
   * - combined magnitude
     - 25 bits per lane, 27 bits in the sum

Rounding is ``(v + 2^(s-1)) >>> s`` (half up), and saturation holds a value
to the format's two's-complement range. Every arithmetic rule below is
exact, and the reference model repeats it bit for bit.

Branch data flow
----------------

The branch runs one bootstrap as a sequence of windows. Each unit of the
branch has one job in it, and the sequencer in ``branch_control`` starts
them in turn.

1. The ring (``branch_ring``) writes each tuner sample into two 512x64 SRAMs,
   three samples a word, 3,072 samples in all. Sample ``s`` of the ring
   (0 to 3,071, the write position modulo 3,072) is lane ``s mod 3`` of word
   ``s / 3``. Even words are in ring SRAM 0, odd words in ring SRAM 1. Lane 0
   is bits 19:0, I in the upper ten bits. The write position counts every
   sample since reset and goes on across a run start.
2. The detector (``branch_detector``) correlates each sample with the one
   2,048 samples earlier and finds the end of an A part, where C meets its
   copy. It confirms 504 samples later that the correlation has fallen and
   that B repeats the end of A, which only the sync symbol has, and reports
   the coarse start.
3. The sequencer places the sync window (A of the sync symbol) from the
   coarse start and the window offset, and the ring reads it out as sample
   pairs to the transform. The following windows are 3,576 and then 3,072
   samples later.
4. The transform (``branch_transform``) runs the forward 2,048-point
   transform in place in its four banks.
5. The reference unit (``branch_reference``) takes the carriers. On the sync
   symbol it forms the channel estimate against the reference. On later
   symbols it forms the differential product. It writes the result back to
   the banks through the transform's exchange pass.
6. The transform runs the inverse transform. On the sync symbol its output
   goes to the reference unit, which finds the first path. On a signaling
   symbol it is the profile, which streams to the top on ``prof_go``.

Detector
~~~~~~~~

For each written sample x[n] the detector forms, with exact integers,

* p[n] = x[n] · conj(x[n - 2048]) (complex, 21 bits per part),
* e[n] = I[n]^2 + Q[n]^2 (20 bits, 2^19 at (-512, -512)),
* S[n] = p[n - 519] + ... + p[n] and E[n] = e[n - 519] + ... + e[n], kept as
  running sums (add the new term, subtract the term 520 samples older),
* a and b, the parts Re S[n] and Im S[n] with a negative part complemented
  bit by bit (v becomes -v - 1), shifted right by 8,
* M[n] = max(a, b) + (min(a, b) >> 1) (22 bits),
* Z[n], the number of zero samples (I and Q both 0) among x[n - 519] to
  x[n], kept as a running count like E,
* from the sample after the candidate n0 on (below), the repeat sum R[n] of
  the signs of x[m] · conj(x[m - 504]), m = n0 + 1 to n. With s the sign bit
  of a part and agree(u, v) = 1 when u = v, else 0, the term of m has the
  real part agree(s(I[m]), s(I[m - 504])) + agree(s(Q[m]), s(Q[m - 504])) - 1
  and the imaginary part agree(s(Q[m]), s(I[m - 504])) - agree(s(I[m]),
  s(Q[m - 504])), each -1, 0 or 1 (10-bit sums). The term is 0 where x[m]
  or x[m - 504] is a zero sample,
* M_R[n] = max(a, b) + (min(a, b) >> 1), with a and b the parts of R, a
  negative part complemented and nothing shifted.

Terms whose samples were written before the current run began count as
zero, and their SRAM words are never read. A run begins at reset and again
when the tuner resumes after a stop (a gap of more than 64 cycles). The
detector stays quiet until 2,048 + 520 samples of the run are written.

M is within 12% of |S| / 256 at any phase of S. The complement stands in
for a negation so that no carry is needed, and it makes a negative part at
most one unit smaller.

The rule is 4,096 M[n] >= T E[n], M[n] > 0 and Z[n] < 64, with T from
``DET_THRESHOLD`` (reset 8), so that T / 16 is the share of E that 256 M must
reach. A muted tuner's zero samples never hold the rule: a window of them
gives M = E = 0, and a window that is mostly silence, where a few products
are weighed against their own energy, has Z of 64 or more. The repeat sum
counts nothing for a zero sample, so silence never passes the repeat rule
either. At the 100 LSB rms of the model's tuner a live window holds no zero
sample in practice. A candidate region
starts at the first n where the rule holds and takes that sample and the
519 after it, whatever the rule does meanwhile. The region's first sample
is the first candidate n0, with a bar B = M[n0]. At every later sample of
the region the bar grows first, B = B + (B >> 10) + (B >> 12), and if
M[n] > B, then n becomes n0 and B = M[n].

At n0 + 504 the window of S covers n0 - 15 to n0 + 504, and R holds the 504
products of the samples after n0 with those 504 samples earlier. The start
is accepted if the rule fails there and the repeat rule holds there:
2 M_R >= 21 T and M_R > 0, that is M_R at least T / 48 of the 504 terms.
If n0 + 504 lies inside the
region, the results of both rules at that sample are kept and the decision
is taken at the first sample after the region; otherwise it is taken at
n0 + 504. A later n0 in the region starts R and the kept results anew.
A rejected candidate is dropped and the search for a region resumes with
the next sample. An accepted start raises ``det_valid`` with ``det_start``
= n0 modulo 3,072 (ring position) and ``det_metric`` = M[n0] >> 7
(15 bits, so the port's bit 15 is 0). The detector is then quiet until the sequencer searches again
(branch outputs, below).

Why the bar. In every symbol the products p[n] are in phase over the 520
samples that end with A, where the end of A meets its copy C 2,048 samples
earlier, so S ramps up by about one term a sample and falls as fast after the
end of A. With M[n0] about 520 terms, the ramp raises M by M[n0] / 520 a
sample on average. The bar grows by 1.22 / 1,024 of itself, 0.63 M[n0] / 520
a sample, which the ramp clears, so the last candidate of the region is the
end of the ramp, and noise on the top of the ramp does not move n0 later. The
bar grows from itself rather than from M[n0] so that it needs no register for
M[n0] beyond the 15 bits of ``det_metric``.

Why the check. With n0 at the end of A, the window at n0 + 504 holds only the
16 products at its start that pair C with the end of A. The 504 samples after
them (B of the sync symbol, B of the next signaling symbol, or the frame) do
not repeat the samples 2,048 before them, so M has fallen to about 16 / 520
of M[n0] plus noise, far below the rule. A signal that stays correlated at a
lag of 2,048 for 1,024 samples or more, such as a tone or a constant, keeps
the rule at n0 + 504 and is rejected. Only the sync symbol has B after A, and
its B repeats the last 504 samples of A shifted up by one carrier spacing, so
R pairs each sample of B with its source. Their products turn by 2π / 2,048
a sample, 88.6° over B, so a plain sum keeps sin(x) / x = 0.90 of the
in-phase sum (x = 0.773). After a signaling symbol's A the next symbol's B or
the frame follows, which repeats nothing 504 samples earlier, and after the
last symbol of a bootstrap noise or the frame does the same, so the repeat
rule rejects those. R sums signs only: the full products took a second
multiplier and 1,700 cells, and the branch's global route then overflowed,
while the signs need a few gates and no energy to compare with. The region's
fixed length keeps n0 at the end of A: a region that closed where the rule
first failed could leave n0 early on the ramp. R needs the signs of
x[n - 504], a fifth read of the ring for each sample, so a sample takes
about 17 cycles.

The model's study (``make -C model spread``, that is
``python3 model/detector_spread.py``) draws every stream through the model
channel, with two or three paths within 40 samples, a tuner delay of 0 to
256 samples and a frequency offset of -300 to 300 Hz in steps of 100 Hz.
Each point has streams of three kinds: one bootstrap after a quiet lead-in,
a stream that starts half-way into a sync symbol and goes on with a whole
bootstrap (a late start, whose first candidates are signaling symbols), and
one bootstrap followed by noise alone, searched from where the detector
searches again. The repeat share below is 2 M_R / 21, which the repeat rule
compares with T.

.. list-table::
   :header-rows: 1

   * - Run (T = 8 unless given)
     - Streams of each kind
     - n0 less the end of A, quiet lead-in / late start
     - Late starts that took a signaling symbol
     - Bootstraps missed
     - Starts in the noise after a bootstrap
   * - ``detector_spread.py`` (seed 7, 10 and 30 dB)
     - 560
     - -17 to +13 / -50 to +12
     - 0
     - 0
     - 0 of 280 at each SNR
   * - ``--trials 100 --seed 11``
     - 1,400
     - -19 to +18 / -52 to +19
     - 1
     - 0
     - 0 of 700 at each SNR
   * - ``--snr 15 20 25 --seed 13``
     - 840
     - -18 to +17 / -49 to +13
     - 1
     - 0
     - 0 of 280 at each SNR
   * - ``--snr -5 10 30 --threshold 3 --seed 17``
     - 840
     - -296 to +55 / -259 to +268
     - 465
     - 2
     - 0, 59 and 55 of 280

The figures are from these four runs of the model with the rule of this
section. At T = 8 every accepted sync gave a repeat share of 27.5 or more,
and the rejected signaling symbols and noise at most 7.62 (seed 7). The two
signaling symbols that passed gave 8.29 (seed 11) and exactly 8.00
(seed 13), so the bar of 8 sits at the top of their spread: about one late
start in a thousand takes a signaling symbol. A
higher bar (T / 32 or T / 24 of the terms) lost the sync of ``restart``
at -5.68 dB, where the repeat share of a sync is no higher than that of
noise, so at T = 3 and below the repeat rule separates little. We take the
start error as -64 to +64 samples for a run that holds a whole sync symbol.
A run that starts r samples into a sync symbol, in its C, evaluates its
first sample r samples after the end of A, where only 520 - r products of
the window pair A with C, and the region keeps that first sample. Since M
can be 12% above |S| / 256, the rule can hold there for r up to
520 (1 - T / 17.9) on a clean single path. The window's other r products are
unrelated, and their sum adds about the root of r terms (23 at r = 520) to
|S| either way, while a channel's later paths add their own pairs. So for
T = 3 and above n0 lies up to 520 (1 - T / 17.9) + 64 samples after the end
of the first path's A: 352 at T = 8, 497 at T = 3 and 235 at T = 12. At
T = 1 and 2 the unrelated products of a window alone can meet the rule, so a
run that starts late in C can take a start anywhere after it. The study's
``--restarts 1 2 3 4 8 12 15 --snr 0 10 30 --trials 1000 --seed 19``, in
which every run restarts at a random r in C, found n0 at most +478 at T = 3,
+445 at T = 4, +302 at T = 8, +171 at T = 12 and +96 at T = 15, and at T = 1
and 2 starts up to the 1,024 samples after the end of A that it looks at. An
early n0 only moves the sync window into C, and the first-path search below
takes a late one.

Windows
~~~~~~~

The sync window's first sample is w0 = n0 - 2,047 + offset, where offset is
the window offset in effect (signed, -256 to 255). An offset that arrives on
``win_`` is held and takes effect at the next accepted start. Signaling
window j (j = 1 to ``SYMBOLS``) starts at w0 + 3,576 + 3,072 (j - 1). A
window is captured once its last sample w + 2,047 is written to the SRAM.
The ring then reads it out as 1,024 pairs (x[w + k], x[w + k + 1,024]),
k = 0 to 1,023 in order, to the transform's load port. Tuner writes have
priority over reads, and the detector's reads over the window's.

With offset 0 a path whose A ends at n0 starts at w0, so it is at t = 0 in
the first-path search. A late n0 (see the detector) puts the end of the
sync window into B and the first path at a negative t. The
automatic offset then moves the next bootstrap's windows back onto the first
path, at most 128 + ``WIN_GUARD`` samples, within the offset's range; the
windows of the bootstrap in progress stay where its sync put them.

Transform
~~~~~~~~~

The transform works in two halves of 1,024 points. Half 0 holds banks 0 and
1, half 1 banks 2 and 3. Every butterfly is radix 2, and the rules are
written in index space: where a point sits in the banks does not change the
arithmetic.

Load (first stage of the forward transform). For k = 0 to 1,023, with the
pair (a, b) = (x[w + k], x[w + k + 1,024]) each as 16-bit values x · 16:

* half 0, input k: a + b,
* half 1, input k: sat16(((a - b) · W(k) + 2^13) >>> 14),

where W(k) = round(16,384 cos(2πk / 2,048)) - j round(16,384 sin(2πk /
2,048)). The complex product of u and W is (u_I W_I - u_Q W_Q) + j (u_I W_Q
+ u_Q W_I).

Forward stages. Each half then runs a 1,024-point decimation-in-frequency
transform: ten stages, stage s (0 to 9) with span h = 512 >> s. For each
pair (n, n + h) in a block of 2h starting at a multiple of 2h, with
e = (n mod 2h) · 2^s · 2 (an exponent of W over 2,048):

* out[n] = sat16((a + b + 1) >>> 1),
* out[n + h] = sat16(((a - b) · W(e) + 2^14) >>> 15).

Half h's output index r then holds X[2 bitrev10(r) + h], where bitrev10
reverses ten bits, and X is the 2,048-point transform of the window scaled by
1 / 64 (16 for the input, 1 / 1,024 for ten scaled stages).

Exchange. For k = 2j and 2j + 1 (j = 0 to 511) the exchange pass offers the
four carriers X[2j], X[2j + 1,024] (both from half 0) and X[2j + 1],
X[2j + 1,025] (from half 1) to the reference unit as one step, lanes 0 to 3
in that order, and takes back a value P for each lane. It then applies the
first stage of the inverse transform, conjugate twiddle, scaled:

* half 0, input k: sat16((P[k] + P[k + 1,024] + 1) >>> 1),
* half 1, input k: sat16(((P[k] - P[k + 1,024]) · conj W(k) + 2^14) >>> 15),

for both k = 2j and k = 2j + 1. Steps go in order of j. The reference unit
may hold a step back with ``ready``.

Inverse stages. Each half runs the ten decimation-in-frequency stages as
above with conj W(e). Stages 0 to 8 are scaled as in the forward transform.
Stage 9 (span 1, twiddle 1) is unscaled: out[n] = a + b and out[n + 1] =
a - b, 17 bits. Half h's output index r then holds y[2 bitrev10(r) + h],
where y is the inverse transform (the sum with exp(+j2πkt / 2,048)) of P
scaled by 1 / 1,024.

Stream. The stream port gives y[t] in order of t, P points a beat
(t = P b to P b + P - 1), 2,048 / P beats without a gap once started.

The memory layout, the scheduling and the pipeline are the transform's own.
At P = 2 each half does one butterfly every two cycles, and its budget is
10,500 cycles for each transform. The load follows the ring's read-out, about
1,200 cycles. The exchange follows the reference unit, which forms one
product every two cycles (3,001 cycles for the 1,498 carriers of a pass in
the reference unit's bench, with the transform always ready).

Exchange port
~~~~~~~~~~~~~

The port between the transform and the reference unit moves one carrier and
one product at a time. The transform holds a step in the read register of
its bank, and the reference unit takes the active lanes in order, at most one
every two cycles. While the exchange runs, the stream wires carry one carrier
of each half, lane
2h + ``carrier_high`` on point h, and the transform keeps its own copy of
``carrier_high``, which is bit 0 of the reference unit's next lane. The step
moves with its last lane. Each product goes back with its lane, and a lane
that does not come back is zero. ``product_end`` marks the product that
completes its point (lanes 0 and 1 make point 2j, lanes 2 and 3 point
2j + 1), and each point issues as soon as it is complete. A first product
that waits for its partner is held in lane 1 of the write word of the bank
that the previous step did not write, so it needs no register of its own.
Every step returns a lane 2 or 3. A step without lane 0 or 1 issues point 2j
as zeros with its first product, and if that product also completes point
2j + 1, ``product_ready`` is low for the next cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - From
     - Function
   * - ``carrier_valid``, ``carrier_ready``
     - 1 each
     - transform, reference unit
     - step handshake, taken with the step's last active lane
   * - ``carrier_high``
     - 1
     - reference unit
     - bit 0 of the next lane, registered by the transform
   * - ``stream_data``
     - 68
     - transform
     - in the exchange, the carrier of half h in bits 34h+31:34h
   * - ``product_valid``, ``product_ready``
     - 1 each
     - reference unit, transform
     - product handshake
   * - ``product_lane``, ``product_end``
     - 2, 1
     - reference unit
     - lane of the product, and whether it completes its point
   * - ``product_data``
     - 32
     - reference unit
     - P, real part in the upper 16 bits

Reference unit
~~~~~~~~~~~~~~

The reference unit sees the carriers of each exchange step. Lane k is active
when k is an active bin (1 to 749 or 1,299 to 2,047). For an inactive lane
it returns P = 0 and stores nothing.

Each active carrier has a sequence index i (i = k + 749 for k <= 749, and
i = k - 1,299 for k >= 1,299) and, in symbol n of the bootstrap, the PN sign
c_n(i) of the bootstrap section. The unit keeps two generator cursors, so
that both follow the exchange's rising bins. The lower cursor serves i = 0 to
748 (bins 1,299 to 2,047) forwards from output 749 n, and the upper cursor
serves i = 750 to 1,498 (bins 1 to 749) backwards from output 749 n + 748. At
each pass start the lower cursor goes on from where it stopped, and the upper
one jumps 748 outputs ahead of it through a fixed GF(2) matrix.

On the sync symbol (n = 0) it forms the reference R(i) = c_0(i) (C - jS),
where C and S are round(256 cos φ) and round(256 sin φ) at the phase
φ = 2π f / 1,024, with f = (u · 2,798 + 2,048) >> 12 and
u = 137 i (i + 1) / 2 mod 1,499. It returns the channel estimate
H(k) = sat16((X(k) · conj R(i) + 2^7) >>> 8), and stores
X_s(k) = sat10(X(k)) with c_0(i) in the reference SRAM.

On signaling symbol n it reads the stored carrier and its sign, returns
P(k) = sat16((X(k) · conj X_s,prev(k) · c_n(i) c_{n-1}(i) + 2) >>> 2), and
stores the new carrier and sign in the same place. The signs make the
product free of the PN pattern, so only the cyclic shift is left.

The reference SRAM holds three carriers a word (21 bits each: 10-bit I,
10-bit Q, the sign) in the order in which the exchange meets active
carriers, 500 words. One pass reads and writes each word once.

Estimates. On the sync symbol the unit also sums S = Σ (|H_I| + |H_Q|) over
the active carriers and N = Σ (|H_I(2j+1) - H_I(2j)| + |H_Q(2j+1) -
H_Q(2j)|) over the pairs whose two carriers are both active. The weight is
``est_weight`` = min(255, floor(16 S / (N + 1))). After the inverse transform
of H, the unit scans the stream twice: first for the largest
g[t] = |y_I[t]| + |y_Q[t]|, then for the first t, in the order 1,920 to
2,047 and then 0 to 1,919, where 4 g[t] >= the largest. ``est_delay`` is
that t as a signed 11-bit value (t - 2,048 for t >= 1,024). ``est_valid``
pulses when both are known.

First-path range. The scan sees a first path from 128 samples before t = 0
(t = 1,920, a delay of -128) to 1,919 samples after it, and a path between
t = 1,024 and 1,919 is reported as t - 2,048. In a
run that holds the whole sync symbol the detector puts n0 at most 64 samples
after the end of A of the path that it locks on, and that path may follow
the first path by the channel's delay spread of 40 samples. A first path
therefore lies at no more than 104 samples before t = 0, and the scan starts
128 samples early to leave a margin. A run that starts inside a sync symbol
can put n0 up to 352 samples after the end of the first path's A at T = 8
(497 at T = 3, and at T = 1 and 2 anywhere after it, see the detector), and
that first path then lies as far before t = 0. The scan reaches such a path last and reports
it as t - 2,048, unless a later path lies within 128 samples before t = 0,
which is then reported in its place. The automatic offset that follows is
held to -256, so it moves the next bootstrap's windows back by at most 256
samples, inside C. An early start moves the first path to a positive t, which the scan
reaches after the negative ones. A first path more than 128 samples ahead
of t = 0 (t = 1,919 and below) comes last in the scan, so the path after it
is reported. The cases ``pathearly`` and ``pathlate`` put a first path at
t = 1,920 and t = 1,919.

Branch outputs
~~~~~~~~~~~~~~

Once a signaling symbol's profile is in the banks, the branch raises
``prof_ready`` with ``prof_symbol`` = j. ``prof_data`` carries each point's
17-bit y_I and y_Q sign-extended to 20 bits.

Once the profile of the last signaling symbol is ready (with a ``SYMBOLS``
of 0, which is outside the interface, once the sync symbol's scans end), the
sequencer returns to its search
state and the detector searches again while the profile waits. That symbol's
correlation has fallen by then: it ends 520 samples after the end of A, the
capture comes at most 255 samples (the largest offset) after the end of A,
and the profile is ready about 23,700 cycles, over 1,100 samples, after the
capture. A new sync drops the waiting profile, since the load of the sync
window overwrites the banks; a ``prof_go`` in the same cycle still streams it,
and the load then waits for the stream. With ``SYMBOLS`` smaller than the
bootstrap's signaling symbols, the detector searches during the rest of the
bootstrap, where the repeat rule rejects the signaling symbols.

Top data flow
-------------

Branch slices
~~~~~~~~~~~~~

Everything that serves one branch sits in its slice (``bdc_branch_slice``,
``u_slice0`` to ``u_slice3``), placed in the strip above that branch: the
port registers to and from the branch, the magnitude and weight stages of its
profile, and the registers ``WIN_OFFSET``\ k, ``EST``\ k and ``DET``\ k with
the automatic offset. The estimate and sync start registers load straight
from the branch's held outputs in the cycle of its strobe, so they are also
the capture registers of those ports. Only narrow buses run along the strip,
each registered once in a hop (``bdc_hop``, ``u_hop_west`` and
``u_hop_east``) above the channel between branches 0 and 1 or 2 and 3, so
that no wire spans more than about one branch width (935 um) in a cycle:

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Direction
   * - request (valid, write, branch, register, data)
     - 1, 1, 2, 4, 10
     - link to hop to both slices of the hop
   * - response (valid, data), ORed in the hop and in the link
     - 1, 32
     - slices to hop to link
   * - ``prof_go`` and the group mask
     - 1, 2 per hop
     - lockstep to hop to slices
   * - ``prof_ready``, ``prof_symbol``, ``det_valid``
     - 1, 4, 1 per branch
     - slices to hop to lockstep
   * - weighted beat and its valid
     - 58, 1 per branch
     - slices to pair sums

The link sends every access of a branch register, of ``WIN_OFFSET``\ k, ``EST``\ k
and ``DET``\ k as a request, and a read waits for its response. The
response to a branch register comes back 8 cycles after the fetch, and one
from a slice register 4 cycles after (the link's unit bench checks both).
Writes of ``CTRL`` and ``WIN_GUARD`` also go out to every slice, which
keeps its own copy of the automatic offset bit and the guard. The link keeps
both registers whole for read-back, and the enable mask of ``CTRL`` serves
the lockstep in the middle.

Lockstep
~~~~~~~~

``bdc_lockstep`` raises ``prof_go`` as the interface document describes and
sends it with the group mask and the stream mask through the hops. The
time-out, and with it the window of a new start, is ``GO_TIMEOUT`` and at
most 16,384 cycles. The processor sets it for the spread of its branches'
sync starts, the tuners' skew and the start error of 64 samples either way,
at most 384 · 21 = 8,064 cycles for a skew of 256 samples. The window closes
long before the next bootstrap, whose sync comes at least two symbols (about
125,000 cycles) later.

Each branch has a member bit and a 2-bit tag that names its start. A
closing start takes the lowest tag that no remaining member holds. Its
opener has left its earlier start, so at most three tags are held then and
one is always free. Each tag keeps the symbol index of its last group for
the discard rule, and a new start clears it. A ``det_valid`` clears its
branch's member bit, which is how a start ends. Groups are formed for each
tag from its own members, and one 16-bit time-out counter serves them all.
A start with some but not all of its enabled members ready holds its
profiles while another start's time-out runs. Such a start has at least two
enabled members, so at most two of them wait at once, and the second one's
group goes at most 16,384 + 2,048 + 16,384 = 34,816 cycles after its first
profile is ready. A start whose enabled members are all ready goes at once,
outside the hold-off. The stream mask keeps ``prof_go`` from the branches
that are enabled members of another start. Such a slice does not stream and
keeps its last weighted beat, so the pair sums take each beat with its own
valid.

The time-out must end before a branch drops a ready profile
at its next capture. That capture comes 3,072 samples after the last, which
take at least 20 · (3,072 - 24) = 60,960 cycles within the interface's strobe
bound, and the profile is ready about 23,700 cycles after its capture (the
bench's workload run gives 30,236 cycles from capture to result, the stream
of 1,030 cycles and the group's wait included). A profile is therefore held
at least 60,960 - 23,700 = 37,260 cycles, and the wait of at most 34,816
cycles above, with the six cycles of registers between the branch and the
lockstep, starts its group in time. The bench's profile probe checks in every run that no ready
profile of an enabled member is dropped by a capture. After a ``prof_go`` it takes
no new group for 2,048 cycles, twice the stream's length, so the ``prof_ready``
that the branches still show for the few cycles that ``prof_go`` and their
first beat take to pass the hops never starts a second group, and the group
settings that the peak search and decoder read stay valid until the result. Each slice passes ``prof_go``
to its branch unless the stream mask holds it back, and takes as weight its
branch's last ``est_weight``, or zero if the branch is not in the group.
``prof_go`` goes through the same three registers (lockstep, hop, slice) to
every branch that it reaches.

Combiner
~~~~~~~~

For each lane (one per point of a beat) and each branch b the combiner forms
the magnitude m = max(|I|, |Q|) + (min(|I|, |Q|) >> 1) (17 bits) and the
weighted value m · w_b (25 bits), where w_b is the branch's last
``est_weight``, or 0 if the branch is out of the group. The pair sums
(``bdc_pair_sum``, ``u_pair_west`` and ``u_pair_east``) above the channels
add branches 0 and 1, and 2 and 3, and the final sum (``u_sum``) in the
middle adds both (27 bits). The slice keeps only the 17 bits of each part
that the branch drives. A part is then at most 2^16 in size, so m stays
below 1.5 · 2^16 and m · w_b below 2^25, and the total of a profile fits
38 bits. The peak search's input stays 31 bits wide, with its top four bits
at zero. The pipeline from the branch output register is:
capture in the slice (1), magnitude (2), weight (3), pair sum (4), final
sum (5), peak compare (6), so a value reaches the peak search's input
register 5 cycles after it leaves the branch. The magnitude and the weight
take one stage each, because their 720 registers would otherwise take about
46,000 um², a tenth of the north strip at the derived outline.

The capture, both stages, the pair sums and the peak search's lane peaks and
totals are clocked through ``clock_gate`` wrappers enabled by their stage's
valid, so they hold still between profiles. Every branch that ``prof_go`` reaches
streams, zeros if it has no profile, so the streaming slices' valids rise
and fall together and a value held in one slice is never added to a valid
beat of another. The pair sums take each beat with its own valid, so a slice
that ``prof_go`` does not reach adds nothing.

Peak search
~~~~~~~~~~~

``bdc_peak`` keeps the largest combined value over the 2,048 bins and its
bin, taking the lowest bin on a tie, and the total of all bins. A result is
reported when the peak is not zero and 16 · 2,048 · peak >=
``PEAK_THRESHOLD`` · total, that is when the peak is at least
``PEAK_THRESHOLD`` / 16 times the mean. An all-zero profile (every branch in
the group with weight zero) gives no result.

Decoder
~~~~~~~

A relative shift R puts the peak of the inverse transform of the products
at bin d = 2,048 - R. With b = ``SIGNAL_BITS`` (above 11 taken as 11), the
step count is x = ((2,048 - d) mod 2,048) >> (11 - b), and the signaling bits
are its Gray code x ⊕ (x >> 1). The half step in R lets the division
truncate: a peak from half a step above 2,048 - R down to one bin less than
half a step below it decodes to the same bits. With b = 11 R has no half
step, and only the peak at 2,048 - R itself decodes right.

Window offsets
~~~~~~~~~~~~~~

With automatic offsets on (``CTRL`` bit 4), when ``est_valid`` comes from
branch k its slice sets ``WIN_OFFSET``\ k to min(255, max(-256,
P + ``est_delay`` - ``WIN_GUARD``)), P the offset that branch k applied at
this bootstrap's sync, and sends it on that
branch's ``win_`` port. The ``WIN_OFFSET``\ k register drives the port.

Throughput
~~~~~~~~~~

From the capture of a signaling window to the last profile beat, at P = 2
(unit bench figures of the transform and the reference unit): load 1,030,
forward 10,300, exchange about 3,000, inverse 9,270, stream 1,030, about
24,600 cycles, plus the wait for the latest branch (at most 256 samples,
5,210 cycles), about 29,800 in all against the requirement of 50,000 at
P = 2. The bench's workload run measures it.

Sizing decision
~~~~~~~~~~~~~~~

The first synthesis of the branch at P = 4 gave 59,081 cells, of which the
transform was 18,181 and the reference unit 32,463, against the plan's
21,500. Its standard cells needed a branch about 2,780 um tall at 62%
utilization, far beyond the 1,650 um that the die plan allows. POINTS is
therefore 2, the transform does one butterfly every two cycles in each half on
two multipliers (10,553 cells against 19,601), and the reference unit forms
one product a cycle. The record in ``runs/`` has the figures.

The branch placed at P = 2 still had 430,024 um² of cells after scan, so we
cut it to 385,000 um² or less. The reference unit now forms a product in two
cycles on four multipliers, which costs about 1,500 cycles of the exchange
and leaves the profile well inside the requirement (29,175 cycles in the
bench's workload run, against 28,096 before). Each butterfly registers
Re(d W) from bit 15 up instead of four partial products, the stream leaves
the read registers without a register of its own, and the exchange port
lost the 128-bit product word. The synthesis of the branch
(``make synth-bdc_branch``) gives, after this change:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area with macros (um²)
   * - branch top
     - 1,559
     - 153
     - 20,733
   * - ``u_control``
     - 762
     - 141
     - 12,785
   * - ``u_detector``
     - 2,753
     - 277
     - 36,533
   * - ``u_reference``
     - 6,470
     - 699
     - 239,108
   * - ``u_ring``
     - 1,703
     - 525
     - 336,805
   * - ``u_transform``
     - 9,937
     - 1,241
     - 516,756
   * - branch total
     - 23,184
     - 3,029
     - 1,162,720

The floorplan counts 339,788 um² of cells and 3,029 flops, 383,755 um² after
the scan swap at 14.5 um² a flop.

Clocks, modes, reset and scan
-----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``core_clk`` on ``clk``
     - 8.0 ns
     - 0
     - 0
   * - ``shift``
     - ``shift_clk`` on ``clk``
     - 40.0 ns
     - 1
     - 1

Uncertainty is 0.24 ns for setup and 0.05 ns for hold in both modes, and
every cell and net carries a 5% derate, early and late. Nothing in the block
is asynchronous to ``clk`` except ``rst_n`` at the top.

The top's port budgets hold in ``func``, and ``shift`` keeps them so that the
same paths are held. Each delay counts from the mean clock arrival at the
block's registers, not from the ``clk`` pin, so the insertion delay of the
block's tree does not come out of the budget; the chip's tree is expected to
clock the tuners, the demodulator and the control processor with the same
latency (the integration notes give it). Every port has a minimum delay of
0 ns, a driver of sg13g2_buf_4 and a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Budget
   * - ``tuner0_`` to ``tuner3_``
     - in
     - 3.6 ns
   * - ``sd_in``, ``sd_out``
     - in, out
     - 4.0 ns
   * - ``ctl_in_``, ``ctl_out_``
     - in and out
     - 4.4 ns
   * - ``res_``
     - out
     - 3.2 ns

The branch's port budgets are derived from the top's own clock arrivals and
wires at the branch pins (``make budgets`` on the flat timing of both
levels), the latest delay over the port's bits and the four branches for
``-max`` and the earliest for ``-min``. Each ``-min`` is widened by 0.23 ns,
the clock plan's reserve, for later changes at the top. Each ``-max`` is
widened by 1.68 ns, the reserve and the largest move of a group's latest
arrival that we saw between two layouts of the same top (1.45 ns, for
``det_valid`` and ``rst_n``), since the top's hold repair on the capture
registers' data inputs and its buffering of the one reset net move those
arrivals from layout to layout. This costs the branch little, because its
ports are registered next to their pins. An output's ``-min`` stays at
0 or above, because the top meets hold into its capture registers on its own
side, where its repair times the branch's view; otherwise both levels would
pad the same path. Synthesis of the branch takes the first plan's fixed split
instead (4.8 ns outside, 3.2 ns inside), so that the synthesized netlist does
not move when the budgets are derived again; layout and sign-off take the
derived budgets. Under those budgets the ports with the least time inside the
branch are ``rst_n`` (6.77 ns outside) and ``sts_valid`` (6.25 ns outside).

The top's ``rst_n`` asserts asynchronously and is released through the
two-stage ``reset_sync``. Each branch registers the synchronized reset once
more and uses that register as the asynchronous reset of its own flops. In
``shift``, ``test_mode`` selects the port ``rst_n`` in both places, so the
tester holds every reset inactive and the chains shift. The minimum length of
``rst_n`` is 8 cycles: two for the synchronizer, one for the branch register,
and margin. Every control register is cleared by then, and the datapath and
SRAM contents are never read before they are written again.

Scan uses mux-D flops (``sg13g2_sdfrbpq_1``), swapped in after the floorplan
and stitched by location after global placement. Each branch has four chains
and the top four of its own. The SRAM input registers, clocked by the local
inverted clock, come first in each chain, so no chain passes from a
rising-edge flop to one clocked half a cycle later. Clock gates are
``clock_gate`` wrappers (``sg13g2_slgcp_1``) with their test enable on
``scan_en``. No chain ends on the first stage of ``reset_sync``.

Clock gating
------------

Most of the branch's registers take a new value only with a tuner sample,
which comes about one cycle in twenty, or during the exchange and the
transform, and the top's combiner, peak search and link work only while
profiles or control words pass. Such a register group gets a ``clock_gate``
(``sg13g2_slgcp_1``, a latch and an AND) whose enable is the group's load
condition. The gate is the hold: the flops behind it lose their enable
multiplexer, so the gate costs no area from two flops up and a wrong enable
is seen in the data. The gate's test enable is ``scan_en``, so every gate is
open in ``shift``. In capture (``scan_en`` low, ``test_mode`` high) the gates
follow their enables, as in ``func``. Resets stay asynchronous at the flops,
so a reset clears a group whose gate is closed. The gate of a group with a
reset also opens while the reset is asserted, because a simulation that
starts with the reset already low sees no falling edge, and its registers
would otherwise keep their start values. Valid bits, state machines,
counters that clear and the registers of the reset path stay on the free
clock.

The aim is a workload power at least 10% below release 1.2's in the branch
(23.76 mW) and in the top's own logic (27.88 mW of the top's 122.92 mW; the
sign-off counts each branch with its own run's figure). In release 1.2
registers took 57% of the branch's power and 60% of the top's own, about
4.8 uW a flop at the workload's activity, most of it at the clock pin
whether the flop took a new value or not (``runs/reports/power_1.2_*.txt``).

A group has at least 8 flops. A gate (30.8 um²) replaces one
``sg13g2_mux2_1`` (18.1 um²) a bit, but its own clock pin switches every
cycle like about two flops, and each gate is one more branch of the tree.
Free-running pipeline registers that carry data only with a valid have no
multiplexer to save, and are gated only in groups of 16 or more with a valid
that is high in under a tenth of the cycles.

The enable must reach the gate's latch before the rising edge at the gate's
clock pin, which comes earlier than the clock at the group's flops by the
gate's own delay and the tree below it. At the slow corner:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 8.00
   * - setup uncertainty
     - -0.24
   * - latch setup at the gate (slews up to 0.5 ns)
     - -0.37
   * - gate's clock pin ahead of its flops (gate 0.40, one buffer level 0.30)
     - -0.70
   * - clock to output of the launching flop (0.68 ns at the transform's
       request register in the last layout)
     - -0.68
   * - 5% derate on the data path and on both clock paths
     - -0.40
   * - left for the enable's logic and wires
     - 5.61

Every enable therefore starts at registers and passes a few gates (a
compare of up to 27 bits at most, about 2 ns), and the gate stands next to
its group, so a group at the far end of the branch takes its enable from a
register near it. An enable from a top input port (the tuner sample
registers) has the port's 4.4 ns inside less the same items, about 2.0 ns,
and its gate stands at the port registers in the south strip.

The SRAM wrappers' registers stay on the free clock. Their read data
registers share one buffer with the macro's clock pin, so that the read path
starts and ends on the same edge, and a gate there would put them about
0.45 ns after the macro. A trial gated the address and write data registers
by the request on the local inverted clock. Its gate and subtree, behind the
inverter, made the tree delay each SRAM's whole local branch to match, and
the branch's global route overflowed 1,390 gcells against 553 without it;
after the route the SRAM clock pins spread over 0.49 ns and setup missed by
0.12 ns, against +0.41 ns without the gate (run record of release 2.0).

``scan_en`` is held constant in both modes, so its change from shift to
capture at the gates is not timed. The tester changes it with the shift
clock, whose 40 ns period leaves the gates' latches a whole cycle to settle
before the capture edge. The floorplan check confirms that every gate's test
enable is on ``scan_en``.

Each level builds a tree behind every gate by name before its own tree
(see Clock tree). In the top, gated clock nets of eight flops or fewer
(the libraries' fanout limit) also get one buffer below the gate, since the
tree builder leaves such a net
without a tree, and the gate's weak output then came out up to 0.1 ns later
after the route than the tree had estimated.

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Gated groups
     - Enable
   * - branch
     - ring
     - sample packing lanes, write and detector read cursors, read data,
       held words of the window read-out
     - tuner sample valid, read grants and returns
   * - branch
     - detector
     - energy and correlation sums, new and delayed samples, read position,
       scale, threshold and best candidate
     - a step issued to that sum, a sample returned, the evaluation
   * - branch
     - reference unit
     - product operands and results, sequence generators, store word buffer,
       estimate and search registers
     - issue and write strobes of the exchange, start and step of the
       estimate and search
   * - branch
     - transform control; branch ports
     - bank write address; tuner sample and profile point registers
     - bank access; the tuner valid and the profile stream's valid
   * - top
     - slices
     - profile capture, magnitude and weight stages, estimate and detection
       registers, window offset, weight, guard, request and response
       registers
     - the branch's and the slice's profile valids, the branch's estimate
       and detection valids, link writes, ``go``
   * - top
     - combiner and peak search
     - pair sums, final sum, lane peaks, totals
     - the stage's valid
   * - top
     - lockstep, decoder, link
     - group settings and timers, code and result, settings, receive and
       send registers
     - ``go`` and the wait, the peak's and the code's valids, link writes,
       headers and reads
   * - top
     - tuner ports
     - the four tuner sample registers
     - ``tuner``\ k\ ``_valid``

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Use
     - Orientation
     - Faces
   * - ring 0
     - ``sram_512x64``
     - even ring words
     - MX, pins up
     - channel A
   * - ring 1
     - ``sram_512x64``
     - odd ring words
     - R0, pins down
     - channel A
   * - bank 0
     - ``sram_256x64``
     - transform half 0
     - MX, pins up
     - channel B
   * - bank 1
     - ``sram_256x64``
     - transform half 0
     - R0, pins down
     - channel B
   * - bank 2
     - ``sram_256x64``
     - transform half 1
     - MX, pins up
     - channel C
   * - bank 3
     - ``sram_256x64``
     - transform half 1
     - R0, pins down
     - channel C
   * - reference
     - ``sram_512x64``
     - stored carriers
     - MX, pins up
     - north band

The macros are RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um) and
RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um). Their bit masks are
tied high, the BIST inputs low and ``A_DLY`` high. A read takes 6.4 to 6.6 ns
(512x64) and 5.2 ns (256x64) at the slow corner, and the address and data
hold times are up to 1.05 ns. The wrappers therefore take every input on the
falling edge, from a rising-edge scan flop on a local inverted clock, which
leaves about 4 ns of hold margin and needs no hold buffers at the macro. Read
data goes straight into a rising-edge register at the pin edge. The SRAM's
clock pin and that register's clock gate hang off the same leaf of the tree.

The wrappers clock their address and data registers only in a cycle with a
request, and the read-data register only at the edge after a read. The macro
changes ``A_DOUT`` only on a read and holds it through writes and idle
cycles, so the read-data register holds the same word as one loaded every
cycle. The transform's exchange and the reference store count on that, since
they keep a word in it for several cycles.

Floorplan
---------

Branch
~~~~~~

The seven SRAMs stand in one column, centred, with logic channels between
the pairs that face each other. From south to north: the south band (tuner
input registers), ring 0, channel A (ring, detector and the transform's load
stage), ring 1 and bank 0, channel B (transform half 0), bank 1 and bank 2,
channel C (transform half 1), bank 3 and the reference SRAM, and the north
band (reference unit, sequencer, registers and the output registers). SRAMs
whose pinless edges meet are stacked with only their halos between them.
Halos are 5 um on a pinless edge and 10 um on the pin edge, so the column
with its halos is 794.48 um wide and 1,049.14 + 7 x 15 = 1,154.14 um tall.
The side channels beside the column carry the clock trunk, the scan chains and
every signal that passes an SRAM.

The branch's ``tuner_`` pins are on its south edge and all other pins on the
north edge, with ``clk`` in the middle and the profile lanes in lane order.

Utilization is the standard-cell area after scan insertion, before the clock
tree, over the core area less the macros and their halos. For a branch of
width W and height H that free area is W H - 794.48 x 1,154.14 um². At the
plan's largest branch (910 x 1,650 um) it is 584,600 um², which holds
362,400 um² of cells at 62%. The outline is set at RTL freeze from the
synthesized area after scan.

Top
~~~

The four branches stand in a row on the south side, west to east, 25 um
apart, above a strip of 15.12 um (four rows) for the tuner port buffers,
which with the core margin and the branch halo puts the branches 23.94 um
above the die's south edge. Each tuner
port group sits directly below its branch's tuner pins. The north strip,
118.48 um at the frozen outline, holds the top's own logic. It carries only
Metal3 and Metal5 for horizontal wires, since the branches below block
Metal1 to Metal5 and TopMetal1 runs vertically, so whatever serves one
branch stands directly above it: its slice, over the branch's output pins.
The hops and the pair sums stand above the channels between branches 0 and
1 and between 2 and 3. The final sum, peak search, decoder, lockstep and
link stand in the middle, under the ``ctl_``, ``res_`` and ``clk`` ports.
Only the sum chain, the ``sd_`` bus with its two stations, the request and
response path through the hops, the lockstep's few event bits, scan and the
clock trunk run along the strip. The two stations stand at about a quarter
and three quarters of the width, level with the ``sd_`` ports, so that the
segment from each port is short and the middle segment gets the whole
cycle. The stations are fenced. The top's registers at each branch's pins
(765 in all, the registers that drive an input pin and those up to two gates
behind an output pin) are placed before global placement in the first 16
rows above their pins, each within 120 um of the mean position of its pins,
and stay fixed. Left to the placer, some of them, or the repair's buffers
between them and the pin, landed in the channels between the branches or in
the south strip, and a port's delay moved by up to 1.85 ns between two
layouts of the same top. The rest of the slices, hops and sums find their
places by their connections to those registers and to each other.

The top's cells take 293,109 um² after scan, 56.2% of the free area of
521,189 um² in the release (56.4% in the first attempt): the north strip (3,737.76 x 118.48 um, 442,850 um²), the south
strip and the two side margins of 13.44 um, less the branch row with its
halos and channels. The south strip and the side margins hold little of it,
so the north strip itself runs at about 75% after the clock tree.

The strip's horizontal wires have Metal3 and Metal5, 282 tracks each at
the 0.42 um pitch across 118.48 um, of which the global route keeps 0.8 and
0.9 after its adjustments, about 480 in all. Along the strip run the
soft-decision bus (129 wires), the sum chain (61 from each pair sum), the
request and response path (18 and 33), ``prof_go`` and the event bits
(about 15), the scan chains of the branches that the strip passes, and the
local wires of the cells that the strip holds. The route counts the nets
across each cut line (``make congestion-kielce_bdc``, the run record of
the derived strip): the worst cut east of the middle held 663 nets with the
frozen RTL and 522 after the slices, where 480 tracks and the cells' own
short wires on Metal2 and Metal4 leave the detailed route closing the rest. The magnitude and weight of
the combiner take one stage each for that reason (see the combiner), which
saves 720 flops, about 46,000 um² after scan.

Spare cells
~~~~~~~~~~~

The top keeps groups of spare scan flops and gates for metal-only changes.
The last functional change (release 1.2's window offset fix) added 30 flops
and about 250 cells to each slice, which needs new base layers anyway; a
metal-only fix is smaller, typically a wrong condition, a missing qualifier
on an enable, an inverted select or a one-bit register, a few flops and a
dozen gates. Each group covers one such fix with room for a second. A group
beside each slice and one beside the link, which holds the register map,
carry the full mix; the peak search and the decoder, small and stable units,
carry half of it. The stations hold only the ``sd_`` pipeline and get none.
The branches get none.

.. list-table::
   :header-rows: 1

   * - Mix
     - Flops
     - Gates
     - Area
   * - full (slices 0 to 3, link)
     - 4 ``sg13g2_sdfrbpq_1``
     - 24: nand2 and nor2 at drives 1 and 2, two each; inv_1, inv_2,
       buf_2, mux2, xor2, a21oi and o21ai, two each; and2 and or2, one each
     - 562.5 um² with 10 tie cells
   * - half (peak search, decoder)
     - 2 ``sg13g2_sdfrbpq_1``
     - 12: nand2, nor2 and inv_2, two each; buf_2, mux2, xor2, a21oi, o21ai
       and and2, one each
     - 275.8 um² with 5 tie cells

The seven groups hold 228 cells (24 flops, 144 gates, 60 ties), 3,364 um²,
about 0.9% of the top's cell area. Each stands in three rows of the north
strip at half fill, north of the port registers, the trunk and the delay
chain: a slice's group over the middle of that slice's port registers, the
peak search's, the decoder's and the link's by the ``res_`` pins, where those
units are placed. They are placed and fixed before global placement, so the
placer works around them. Inputs are tied (a flop's ``RESET_B`` high and
``D``, ``SCD`` and ``SCE`` low), outputs are open, and each group has its own
tie cells. The spare flops stay out of the scan chains, with their test
enable tied low, since they hold no function. Their clock pins are on
``clk``, so the tree gives them leaves like any flop, and no check sees an
unclocked register. Every project check that counts cells, and the
README, counts the spares apart from the function's cells.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 42f5458. Later RTL changes need a reason from a
report, a review or a failing test. These came after the freeze:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - detector: a fixed region with a growing bar, the check over B
     - the model study: a signaling symbol accepted as sync in 61 of 280
       streams, and the start up to 313 samples late
   * - first-path search from -128 samples
     - the start error of up to 64 samples that the new detector leaves
   * - the top's slices above the branches, hops above the channels
     - the top's global route at the derived strip (per-branch buses to the
       middle, 3,191 overflowing gcell edges)
   * - the combiner's magnitude and weight in one stage each
     - the top's cells filled about 85% of the derived strip
   * - one stream select copy for each transform half
     - the branch's worst path, into the first-path search
   * - clock gates in place of the enable multiplexers of the ring, detector,
       reference unit and transform control, gated tuner sample and profile
       point registers, no registers for unused SRAM data bits
     - the branch's cells after scan at 62.2% of its free area, above the
       plan's 62%

With them the branch's cells after scan are 386,110 um², 62.2% of its free
area, against the 61.8% of the freeze; the outline stays as frozen. Three
attempts to get under 62% (synthesis's own search, one data register for
both ring banks with no register for the unused data bits, and that with the
best of eight synthesis draws) are in the run record of run 8. The last
reached 61.4%, but its netlist crowded transform half 0's channel and missed
setup by 0.189 ns, so none of them is in the design.

The clock gates took the synthesized cells from 341,916 to 328,723 um², and
with the scan flops' 14.5 um² each about 372,800 um² after scan, 60.1% of the
free area (synthesis's unit report; the layout's own figure for this RTL is
not yet measured).

The outline was derived from that RTL as the plan asks, from the cells after
scan (the floorplan reports of both levels, ``make OUTLINE_UTILIZATION_bdc_branch=62
OUTLINE_UTILIZATION_kielce_bdc=68 floorplan-kielce_bdc``):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after scan (um²)
     - Free area at the target (um²)
     - Outline
   * - ``bdc_branch``
     - 339,788 + 43,967 = 383,755
     - 618,960 at 62%, plus the column with its halos (916,941)
     - 910 x 1,704.78 um, 61.8%
   * - ``kielce_bdc``
     - 298,278 + 49,729 = 348,007
     - 511,775 at 68%
     - north strip 118.48 um, die 3,741.6 x 1,855.56 um (6.94 mm²), 66.8%

The free area counts from the core, which lies 1.92 um inside the die on
the west and east and 3.78 um on the south and north, so at 62% the die is
1,704.78 um tall rather than the 1,687.8 um that the die's own area would
give.

The branch outline is fixed in ``flow/branch/settings.tcl``. The branch grew
beyond the die plan: its 383,755 um² need 1,704.78 um at 62%, against the
1,650 um of the die plan, and those 54.78 um across the die take 0.205 mm².
The die stays inside 7 mm² only because the top's strip is thinner than the
plan's 188 um.

At first the strip could not route. With the frozen RTL the
strip derived at 68% (118.48 um) left the top's global route with 3,191
overflowing gcell edges: per-branch buses ran from each branch to the link in
the middle, and the top's cells filled about 85% of the strip. The strip was
therefore the plan's 188 um in the first full pass, and the die 3,741.6 x
1,927.38 um (7.21 mm²). After the top's per-branch slices and the
combiner's shorter pipeline (both RTL changes after freeze, with the global
route's report as their reason), the top routes at 118.48 um with no router
violation, and the die is 3,741.6 x 1,855.56 um (6.94 mm²), the frozen
outline. The runs are recorded in ``runs/2026-12-23-top-derived-strip.rst``.

Wiring past the SRAMs
~~~~~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4 and TopMetal1 carries the branch's grid,
so a signal that passes an SRAM uses the side channels, about 126 um in all
or 480 tracks of Metal2 and Metal4. The first plan allowed 60% of them,
290 signals. The count
below comes from the widths of the units' interfaces at P = 2, with the
ring, the detector and the transform's load stage in channel A and the
transform's control and twiddle table in channel C beside half 1. It also
takes in what the first count left out: the control and twiddle that reach
half 0, and the real part of d W that butterfly 0 forms for half 1 in the
load and the exchange. It is to be confirmed by the global route.

.. list-table::
   :header-rows: 1

   * - Section
     - Signals
     - Count at P = 2
   * - ring 0
     - tuner sample and strobe, reset, scan
     - about 30
   * - ring 1 and bank 0
     - load data and strobe (42), sequencer and detector to the north band
       (67)
     - about 110
   * - bank 1 and bank 2
     - load data and strobe (42), control to half 0 (42), twiddle (32),
       Re(d W) to half 1 (16), sequencer and detector (67), stream and
       carriers of half 0 (34), products (32)
     - about 265
   * - bank 3 and reference
     - stream and carriers (68), products with lane, end and handshake (37),
       carrier handshake and lane and the stream strobe (4), sequencer to
       the transform (6), sequencer and detector (67)
     - about 182

The exchange port used to move four lanes a step each way, 128 carrier and
128 product signals beside the stream. With one product at a time and the
carriers on the stream wires, the data of the port and the stream pass bank
1 and bank 2 on 66 signals instead of 226, and bank 3 and the reference on
100 instead of 324. Bank 1 and bank 2 stay the busiest section, since the transform's
control, twiddle and load data reach the half on the far side of it and the
sequencer and detector pass it on their way north.

The routed branch carries more than the table (353, 457 and 292 signals past
the three upper sections in run 4), and still routes with no violation,
because the side channels beside those SRAMs hold no rows and carry only
wires. The allowance is therefore the router's own capacity there: every
Metal2 and Metal4 track between the die edge and the SRAM, on both sides,
less the router's adjustment on that layer (0.05 on Metal2 in a cleared
channel, 0.1 otherwise). At the frozen outline that is 468 tracks beside ring
0, 481 beside ring 1 and banks 0 to 3, and 474 beside the reference SRAM,
where the east channel keeps its rows. ``make sram_crossings`` derives it
from the routed DEF's tracks and the branch's layout settings, so that a
change of either moves it.

Clock tree
----------

The skew target covers every flop and SRAM clock pin of both levels: 0.7 ns
in the specification, and 0.566 ns for release 2.0, which must give nothing
back against release 1.1. Insertion is at most 5.1 ns, and 3.36 ns for
release 2.0. The clock gates sit inside both levels' trees, so each level
first builds a tree behind every gate and then its own tree from the clock
input, which counts each gated subtree's delay into its balance. Built in
one run, the gated subtrees came up to 0.98 ns apart from the rest (top) and
spread the branch's sinks over 0.55 ns.

.. list-table::
   :header-rows: 1

   * - Part
     - Plan
     - Release 2.0 work layout, slow corner with derates
   * - branch, pin to sinks
     - the builder's tree with the gated subtrees in it, every sink
       including SRAM pins within 0.40 ns
     - 1.65 to 2.01 ns, SRAM pins within 0.19 ns
   * - top, port to the four branch clock pins
     - our own trunk along the north strip, buf_16 every 450 um at most,
       pins within 0.02 ns of each other
     - 0.84 to 0.95 ns
   * - top's own flops
     - behind a delay chain that puts their mean at the branch pins plus
       the middle of the branch view's earliest and latest registers, 0.1 ns
       early for what the route adds; gated nets of ten flops or fewer get
       a buffer below the gate
     - 2.14 to 2.92 ns
   * - reserve
     - 0.08 ns of the 0.566 ns
     -

The local inverted clocks of the SRAM input registers are balanced with the
rest of the branch's sinks. ``make clock_arrival`` measures the flat window
and insertion over both levels; the release's figures are in the README.

Power grid
----------

The branch has Metal1 rails, Metal5 straps across the SRAMs joined to their
Metal4 supply straps (VDD!, VDDARRAY! and VSS!), and TopMetal1 straps that are
its power pins. The top runs TopMetal2 straps across the whole die, joined to
the branches' TopMetal1 pins and to its own TopMetal1 and Metal5 straps. The
static drop limit of 3% is split: 1.5% in the branch, fed over its pins, and
1.5% in the top, fed only at the TopMetal2 strap ends on the west and east
edges, where the chip's grid joins.
