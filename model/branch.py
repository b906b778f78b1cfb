"""Branch: detector, windows, transform, reference unit and estimates, bit for bit."""

import numpy as np

import bootstrap

RING_SAMPLES = 3072
LAG = 2048
SUM_LENGTH = 520
CHECK_DELAY = 504
METRIC_SHIFT = 8
REGION_LIMIT = 520
ZERO_LIMIT = 64
STOP_GAP = 64
HALF = 1024
STAGES = 10
CYCLES_PER_SAMPLE = 125.0 / 6.144

# Cycles from a window's last strobe to its profile in the banks (load,
# forward, exchange and inverse at P = 2); the detector rearms then.
PROFILE_CYCLES = 23600
REARM_SAMPLES = round(PROFILE_CYCLES / CYCLES_PER_SAMPLE)


# Fixed-point arithmetic
def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def round_half_up(value):
    return np.floor(np.asarray(value) + 0.5).astype(np.int64)


def complex_multiply(a_re, a_im, b_re, b_im):
    return a_re * b_re - a_im * b_im, a_re * b_im + a_im * b_re


# Twiddles W(k) = round(16384 cos) - j round(16384 sin), over 2,048
_angle = 2 * np.pi * np.arange(LAG) / LAG
TWIDDLE_RE = round_half_up(16384 * np.cos(_angle))
TWIDDLE_IM = -round_half_up(16384 * np.sin(_angle))

BITREV = np.array([int(format(r, "010b")[::-1], 2) for r in range(HALF)])


# Detector
def magnitude(re, im):
    """max + min / 2 of |Re| and |Im| in units of 256, within 12% of the modulus at any phase.

    A negative part is complemented bit by bit rather than negated.
    """
    a = np.where(re < 0, ~re, re) >> METRIC_SHIFT
    b = np.where(im < 0, ~im, im) >> METRIC_SHIFT
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def raise_bar(bar):
    """The bar after one more sample: 1 + 1/1,024 + 1/4,096 times, rounded down in each part."""
    return bar + (bar >> 10) + (bar >> 12)


class Detector:
    """Running sums and the candidate rule over one tuner's samples."""

    def __init__(self, i, q, run_starts, threshold=8):
        self.threshold = threshold
        self.late_checks = 0
        self.decided = None
        self.decisions = []
        length = len(i)
        self.run_of = np.zeros(length, dtype=np.int64)
        for start in run_starts:
            self.run_of[start:] = start

        lagged = np.arange(length) - LAG
        valid = lagged >= self.run_of
        i_lag = np.where(valid, i[np.maximum(lagged, 0)], 0)
        q_lag = np.where(valid, q[np.maximum(lagged, 0)], 0)
        product_re = i * i_lag + q * q_lag
        product_im = q * i_lag - i * q_lag
        energy = i * i + q * q

        self.sum_re = self._running(product_re)
        self.sum_im = self._running(product_im)
        self.energy = self._running(energy)
        self.metric = magnitude(self.sum_re, self.sum_im)
        self.zeros = self._running(((i == 0) & (q == 0)).astype(np.int64))

        # Signs of the products at lag 504, summed from a candidate on: each
        # part of a term is -1, 0 or 1 from the sign bits of I and Q, and the
        # term is 0 where either sample is a zero sample.
        repeated = np.arange(length) - CHECK_DELAY
        i_repeat = np.where(repeated >= 0, i[np.maximum(repeated, 0)], 0)
        q_repeat = np.where(repeated >= 0, q[np.maximum(repeated, 0)], 0)
        sign_i, sign_q = i < 0, q < 0
        sign_i_repeat, sign_q_repeat = i_repeat < 0, q_repeat < 0
        agree_ii = (sign_i == sign_i_repeat).astype(np.int64)
        agree_qq = (sign_q == sign_q_repeat).astype(np.int64)
        agree_qi = (sign_q == sign_i_repeat).astype(np.int64)
        agree_iq = (sign_i == sign_q_repeat).astype(np.int64)
        counted = ((i != 0) | (q != 0)) & ((i_repeat != 0) | (q_repeat != 0))
        self.repeat_re = np.cumsum(np.where(counted, agree_ii + agree_qq - 1, 0))
        self.repeat_im = np.cumsum(np.where(counted, agree_qi - agree_iq, 0))
        self.ready = np.arange(length) - self.run_of >= LAG + SUM_LENGTH - 1

    def _running(self, terms):
        # Terms before the run's first sample are zero, so each run gets its own sums.
        out = np.zeros(len(terms), dtype=np.int64)
        starts = sorted(set(self.run_of.tolist())) + [len(terms)]
        for begin, end in zip(starts[:-1], starts[1:]):
            total = np.cumsum(terms[begin:end])
            shifted = np.concatenate([np.zeros(SUM_LENGTH, dtype=np.int64), total])[:end - begin]
            out[begin:end] = total - shifted
        return out

    def rule(self, n):
        # Silence must never start a region: a window of zeros has M = E = 0,
        # and one that is mostly zeros weighs a few products against their
        # own energy, so Z must stay below 64.
        return ((16 << METRIC_SHIFT) * self.metric[n] >= self.threshold * self.energy[n] and self.metric[n] > 0
                and self.zeros[n] < ZERO_LIMIT)

    def repeat_metric(self, n0):
        """M_R at n0 + 504 of the sign sums of x[m] x[m-504]* over m = n0 + 1 .. n0 + 504."""
        check = n0 + CHECK_DELAY
        re = self.repeat_re[check] - self.repeat_re[n0]
        im = self.repeat_im[check] - self.repeat_im[n0]
        a = np.where(re < 0, ~re, re)
        b = np.where(im < 0, ~im, im)
        return int(np.maximum(a, b) + (np.minimum(a, b) >> 1))

    def repeat_rule(self, n0):
        # a share of T / 48 of the 504 terms
        metric = self.repeat_metric(n0)
        return 2 * metric >= 21 * self.threshold and metric > 0

    def passes_check(self, n0):
        # 504 samples on, the window holds only 16 products of C and the end
        # of A, so the correlation must have fallen by then. Every A/321
        # symbol falls there, and only the sync symbol's B repeats the 504
        # samples before it.
        return not self.rule(n0 + CHECK_DELAY) and self.repeat_rule(n0)

    def search(self, first):
        """Scan from sample first; return (n0 or None, rejected n0 list)."""
        rejects = []
        state = "search"
        begin = bar = candidate = 0
        for n in range(first, len(self.metric)):
            if not self.ready[n]:
                state = "search"
                continue

            if state == "region":
                if n - begin >= REGION_LIMIT:
                    state = "check"
                else:
                    # A later sample takes over only if it beats a bar that
                    # grows from M[n0] faster than the plateau over B and
                    # slower than the ramp up to the end of A.
                    bar = raise_bar(bar)
                    if self.metric[n] > bar:
                        bar = self.metric[n]
                        candidate = n

            # The check sample may lie inside the region; its values are kept
            # and the decision falls on the sample after the region.
            if state == "check":
                check = candidate + CHECK_DELAY
                if n >= check:
                    self.late_checks += n > check
                    passed = self.passes_check(candidate)
                    self.decisions.append((n, candidate, passed))
                    if passed:
                        self.decided = n
                        return candidate, rejects
                    rejects.append(candidate)
                    state = "search"
                continue

            if state == "search" and self.rule(n):
                begin = n
                bar = self.metric[n]
                candidate = n
                state = "region"
        return None, rejects

    def report(self, n0):
        return n0 % RING_SAMPLES, min(int(self.metric[n0]) >> (15 - METRIC_SHIFT), 0xFFFF)


# Transform
def _stage(re, im, stage, inverse, scaled):
    span = 512 >> stage
    re = re.reshape(-1, 2, span)
    im = im.reshape(-1, 2, span)
    a_re, a_im = re[:, 0, :], im[:, 0, :]
    b_re, b_im = re[:, 1, :], im[:, 1, :]
    out_re = np.empty_like(re)
    out_im = np.empty_like(im)
    if not scaled:
        out_re[:, 0, :] = a_re + b_re
        out_im[:, 0, :] = a_im + b_im
        out_re[:, 1, :] = a_re - b_re
        out_im[:, 1, :] = a_im - b_im
        return out_re.reshape(-1), out_im.reshape(-1)

    exponent = np.arange(span) * (1 << stage) * 2
    w_re = TWIDDLE_RE[exponent]
    w_im = -TWIDDLE_IM[exponent] if inverse else TWIDDLE_IM[exponent]
    out_re[:, 0, :] = saturate((a_re + b_re + 1) >> 1, 16)
    out_im[:, 0, :] = saturate((a_im + b_im + 1) >> 1, 16)
    p_re, p_im = complex_multiply(a_re - b_re, a_im - b_im, w_re, w_im)
    out_re[:, 1, :] = saturate(round_shift(p_re, 15), 16)
    out_im[:, 1, :] = saturate(round_shift(p_im, 15), 16)
    return out_re.reshape(-1), out_im.reshape(-1)


def _halves_to_bins(halves):
    out_re = np.zeros(LAG, dtype=np.int64)
    out_im = np.zeros(LAG, dtype=np.int64)
    for h, (re, im) in enumerate(halves):
        out_re[2 * BITREV + h] = re
        out_im[2 * BITREV + h] = im
    return out_re, out_im


def forward(sample_re, sample_im):
    """X of a 2,048-sample window (10-bit parts), scaled by 1 / 64."""
    a_re, b_re = sample_re[:HALF] * 16, sample_re[HALF:] * 16
    a_im, b_im = sample_im[:HALF] * 16, sample_im[HALF:] * 16
    k = np.arange(HALF)
    p_re, p_im = complex_multiply(a_re - b_re, a_im - b_im, TWIDDLE_RE[k], TWIDDLE_IM[k])
    halves = [(a_re + b_re, a_im + b_im),
              (saturate(round_shift(p_re, 14), 16), saturate(round_shift(p_im, 14), 16))]

    for h in range(2):
        re, im = halves[h]
        for stage in range(STAGES):
            re, im = _stage(re, im, stage, inverse=False, scaled=True)
        halves[h] = (re, im)
    return _halves_to_bins(halves)


def inverse(value_re, value_im):
    """y of 2,048 values P (exchange stage included), scaled by 1 / 1,024; 17-bit output."""
    k = np.arange(HALF)
    low_re, high_re = value_re[:HALF], value_re[HALF:]
    low_im, high_im = value_im[:HALF], value_im[HALF:]
    p_re, p_im = complex_multiply(low_re - high_re, low_im - high_im, TWIDDLE_RE[k], -TWIDDLE_IM[k])
    halves = [(saturate((low_re + high_re + 1) >> 1, 16), saturate((low_im + high_im + 1) >> 1, 16)),
              (saturate(round_shift(p_re, 15), 16), saturate(round_shift(p_im, 15), 16))]

    for h in range(2):
        re, im = halves[h]
        for stage in range(STAGES):
            re, im = _stage(re, im, stage, inverse=True, scaled=stage < STAGES - 1)
        halves[h] = (re, im)
    return _halves_to_bins(halves)


# Reference unit
def _reference_table():
    i = np.arange(bootstrap.ZC_LENGTH, dtype=np.int64)
    u = (bootstrap.ZC_ROOT * (i * (i + 1) // 2)) % bootstrap.ZC_LENGTH
    f = (u * 2798 + 2048) >> 12
    phase = 2 * np.pi * f / 1024
    return round_half_up(256 * np.cos(phase)), round_half_up(256 * np.sin(phase))


REF_COS, REF_SIN = _reference_table()
BIN_INDEX = bootstrap.index_of_bin(np.arange(LAG))
ACTIVE = BIN_INDEX >= 0
ACTIVE_BINS = np.nonzero(ACTIVE)[0]
PAIR_EVEN = np.array([k for k in range(0, LAG, 2) if ACTIVE[k] and ACTIVE[k + 1]])


class ReferenceUnit:
    MAX_SYMBOLS = 16

    def __init__(self):
        self.signs = bootstrap.pn_signs(self.MAX_SYMBOLS)
        self.stored_re = None
        self.stored_im = None
        self.stored_sign = None

    def _store(self, x_re, x_im, sign):
        self.stored_re = saturate(x_re, 10)
        self.stored_im = saturate(x_im, 10)
        self.stored_sign = sign

    def sync(self, x_re, x_im):
        """Channel estimate H on the sync symbol; inactive bins return 0."""
        index = BIN_INDEX[ACTIVE_BINS]
        sign = self.signs[0][index]
        cos, sin = REF_COS[index], REF_SIN[index]
        xr, xi = x_re[ACTIVE_BINS], x_im[ACTIVE_BINS]

        h_re = np.zeros(LAG, dtype=np.int64)
        h_im = np.zeros(LAG, dtype=np.int64)
        h_re[ACTIVE_BINS] = saturate(round_shift(sign * (xr * cos - xi * sin), 8), 16)
        h_im[ACTIVE_BINS] = saturate(round_shift(sign * (xi * cos + xr * sin), 8), 16)
        self._store(xr, xi, sign)
        return h_re, h_im

    def signaling(self, x_re, x_im, symbol):
        """Differential product P on signaling symbol n = symbol."""
        index = BIN_INDEX[ACTIVE_BINS]
        sign = self.signs[symbol][index]
        xr, xi = x_re[ACTIVE_BINS], x_im[ACTIVE_BINS]
        sr, si = self.stored_re, self.stored_im
        both = sign * self.stored_sign

        p_re = np.zeros(LAG, dtype=np.int64)
        p_im = np.zeros(LAG, dtype=np.int64)
        p_re[ACTIVE_BINS] = saturate(round_shift(both * (xr * sr + xi * si), 2), 16)
        p_im[ACTIVE_BINS] = saturate(round_shift(both * (xi * sr - xr * si), 2), 16)
        self._store(xr, xi, sign)
        return p_re, p_im


def weight(h_re, h_im):
    total = int(np.sum(np.abs(h_re[ACTIVE_BINS]) + np.abs(h_im[ACTIVE_BINS])))
    rough = int(np.sum(np.abs(h_re[PAIR_EVEN + 1] - h_re[PAIR_EVEN])
                       + np.abs(h_im[PAIR_EVEN + 1] - h_im[PAIR_EVEN])))
    return min(255, (16 * total) // (rough + 1)), total, rough


EARLIEST_PATH = 128
SCAN_ORDER = np.concatenate([np.arange(LAG - EARLIEST_PATH, LAG), np.arange(0, LAG - EARLIEST_PATH)])


def first_path(y_re, y_im):
    g = np.abs(y_re) + np.abs(y_im)
    largest = g.max()
    t = int(next(t for t in SCAN_ORDER if 4 * g[t] >= largest))
    return t - LAG if t >= HALF else t


# Branch
class Branch:
    """One tuner's branch over a whole case, driven bootstrap by bootstrap."""

    def __init__(self, i, q, pauses, symbols=3, threshold=8, rearm_delay=REARM_SAMPLES):
        self.i = np.asarray(i, dtype=np.int64)
        self.q = np.asarray(q, dtype=np.int64)
        self.symbols = symbols
        self.rearm_delay = rearm_delay
        run_starts = [0] + [n for n, idle in enumerate(pauses) if idle > STOP_GAP and n > 0]
        self.run_starts = run_starts
        self.detector = Detector(self.i, self.q, run_starts, threshold)
        self.reference = ReferenceUnit()
        self.held_offset = 0
        self.first = 0
        self.rejects_before_first = None

    def window(self, start):
        if start < 0 or start + LAG > len(self.i):
            return None
        return self.i[start:start + LAG], self.q[start:start + LAG]

    def win_load(self, offset):
        self.held_offset = offset

    def next_bootstrap(self, on_estimate):
        """Acquire and process the next bootstrap; None once the samples run out."""
        n0, rejects = self.detector.search(self.first)
        if self.rejects_before_first is None:
            self.rejects_before_first = len(rejects)
        if n0 is None:
            return None

        start, metric = self.detector.report(n0)
        offset = self.held_offset
        record = {"n0": n0, "decided": self.detector.decided, "start": start, "metric": metric, "offset": offset,
                  "rejects": rejects, "captures": [], "profiles": [], "products": []}

        # A run start after the decision aborts the bootstrap. A window whose
        # profile is not done by then is lost with every later one, and the
        # search goes on from the run start.
        abort = next((n for n in self.run_starts if n > self.detector.decided), None)

        def aborted(capture):
            return abort is not None and capture + self.rearm_delay > abort

        sync_start = n0 - (LAG - 1) + offset
        if aborted(sync_start + LAG - 1):
            self.first = abort
            return record
        # A window that the samples never complete leaves the branch waiting for good.
        sync = self.window(sync_start)
        if sync is None:
            self.first = len(self.i)
            return record
        record["sync_capture"] = sync_start + LAG - 1
        x_re, x_im = forward(*sync)
        h_re, h_im = self.reference.sync(x_re, x_im)
        record["weight"], record["s_sum"], record["n_sum"] = weight(h_re, h_im)
        record["delay"] = first_path(*inverse(h_re, h_im))
        on_estimate(record["weight"], record["delay"])

        last_capture = sync_start + LAG - 1
        for j in range(1, self.symbols + 1):
            start_j = sync_start + bootstrap.SYNC_TO_FIRST + RING_SAMPLES * (j - 1)
            if aborted(start_j + LAG - 1):
                self.first = abort
                return record
            samples = self.window(start_j)
            if samples is None:
                self.first = len(self.i)
                return record
            x_re, x_im = forward(*samples)
            p_re, p_im = self.reference.signaling(x_re, x_im, j)
            y_re, y_im = inverse(p_re, p_im)
            last_capture = start_j + LAG - 1
            record["captures"].append(last_capture)
            record["profiles"].append((y_re, y_im))
            record["products"].append((p_re, p_im))

        self.first = last_capture + 1 + self.rearm_delay
        return record
