"""Self-checks of the model, each also shown to fail on a bad input."""

import sys

import numpy as np

import bootstrap
import branch
import top

FORWARD_LIMIT = 4
INVERSE_LIMIT = 8
START_ERROR = 64


# Measures shared with the case generator
def forward_error(x_re, x_im):
    fixed_re, fixed_im = branch.forward(x_re, x_im)
    reference = np.fft.fft(x_re + 1j * x_im) / 64
    return max(np.max(np.abs(fixed_re - reference.real)), np.max(np.abs(fixed_im - reference.imag)))


def inverse_error(p_re, p_im):
    fixed_re, fixed_im = branch.inverse(p_re, p_im)
    reference = np.fft.ifft(p_re + 1j * p_im) * 2048 / 1024
    return max(np.max(np.abs(fixed_re - reference.real)), np.max(np.abs(fixed_im - reference.imag)))


def decodes_back(signal_bits):
    """Every word survives shift and decode, also with the peak off by up to half a step."""
    half = 1 << (10 - signal_bits) if signal_bits <= 10 else 0
    for word in range(1 << signal_bits):
        shift = bootstrap.relative_shift(word, signal_bits)
        for error in (-half, 0, half - 1) if half else (0,):
            if top.decode((2048 - shift - error) % 2048, signal_bits) != word:
                return False
    return True


def reference_error():
    signs = bootstrap.pn_signs(1)[0]
    ideal = 256 * signs * bootstrap.zadoff_chu()
    fixed = signs * (branch.REF_COS - 1j * branch.REF_SIN)
    return np.max(np.abs(fixed - ideal))


def pn_period(seed=bootstrap.PN_SEED):
    state = seed
    for step in range(1, 1 << 16):
        feedback = (state ^ (state >> 1) ^ (state >> 14) ^ (state >> 15)) & 1
        state = (state >> 1) | (feedback << 15)
        if state == seed:
            return step
    return None


def clean_tuner(words, lead=3400, tail=2500, bootstrap_signal=None, skip=0, after=(), noise=0.05):
    samples, _ = bootstrap.bootstrap(words, 8)
    if bootstrap_signal is not None:
        samples = bootstrap_signal(samples)
    pieces = [samples[skip:]] + [bootstrap.bootstrap(more, 8)[0] for more in after]
    stream = np.concatenate([np.zeros(lead, dtype=complex)] + pieces + [np.zeros(tail, dtype=complex)])
    draw = np.random.default_rng(9).standard_normal((2, len(stream)))
    stream += noise * (draw[0] + 1j * draw[1])
    i = np.clip(np.round(stream.real * 100), -511, 511).astype(np.int64)
    q = np.clip(np.round(stream.imag * 100), -511, 511).astype(np.int64)
    return i, q, [0] * len(i)


def decoded_words(tuner, symbols, signal_bits=8):
    _, _, groups = top.run_case([tuner] * 4, top.Config(symbols=symbols, signal_bits=signal_bits))
    return [g["bits"] for g in groups if g["result"]]


def repeated_b_part(samples):
    """The plan's earlier sync, whose B repeats the start of A, so S stays high over B."""
    samples = samples.copy()
    a = samples[bootstrap.SYNC_A_START:bootstrap.SYNC_A_START + bootstrap.PART_A]
    turn = np.exp(2j * np.pi * np.arange(bootstrap.PART_B) / bootstrap.FFT_SIZE)
    samples[bootstrap.SYNC_A_START + bootstrap.PART_A:bootstrap.SYMBOL_SAMPLES] = a[:bootstrap.PART_B] * turn
    return samples


# Figures read from gr-atsc3, bootstrap generator (the bootstrap of major
# version 0, minor version 0, with three signaling symbols of 8 bits)
GR_PN_FIRST_32 = 0x5B1D019D
GR_PN_OUTPUT = {(1, 0): 749, (1, 748): 1497, (1, 750): 1497, (1, 1498): 749, (3, 0): 2247, (3, 1000): 2745}
GR_SHIFT = {0x00: 4, 0x01: 12, 0x80: 2044, 0x24: 452, 0xA5: 1588, 0x90: 1796, 0xE1: 1524, 0xC0: 1028}
GR_WORDS = [0x90, 0xE1, 0xC0]
GR_SAMPLES = {0: -0.998471 + 0.457155j, 1000: 1.159282 + 0.484668j, 2600: -0.362345 + 0.719873j,
              3500: 0.356036 - 1.011762j, 5000: -1.634958 - 0.080250j, 12287: 0.661509 + 0.021576j}
GR_SAMPLE_ERROR = 2e-6


def b_phases(samples, symbol):
    """Phase of B over the A samples that it repeats, at n = 0 and 503, in 2,048ths of a turn."""
    base = bootstrap.SYMBOL_SAMPLES * symbol
    if symbol == 0:
        b_start = base + bootstrap.SYNC_A_START + bootstrap.PART_A
        a_start = base + bootstrap.SYNC_A_START + bootstrap.FFT_SIZE - bootstrap.PART_B
    else:
        b_start = base
        a_start = base + bootstrap.SIGNALING_A_START + bootstrap.FFT_SIZE - bootstrap.PART_C
    turns = [np.angle(samples[b_start + n] / samples[a_start + n]) / (2 * np.pi) for n in (0, 503)]
    return [round(t * 2048) % 2048 for t in turns]


def last_symbol_sign(samples, shifts, symbol):
    signs = bootstrap.pn_signs(symbol + 1)
    a = bootstrap.a_part(bootstrap.carriers(signs[symbol]), shifts[symbol])
    start = bootstrap.SYMBOL_SAMPLES * symbol + (bootstrap.SYNC_A_START if symbol == 0 else bootstrap.SIGNALING_A_START)
    return int(np.sign(np.real(np.vdot(a, samples[start:start + bootstrap.PART_A]))))


def transmitter_checks(checks, label=""):
    """Compare the model's bootstrap with the figures read from the independent transmitter."""
    bits = bootstrap.pn_bits(32)
    word = sum(int(b) << t for t, b in enumerate(bits))
    results = [word == GR_PN_FIRST_32]
    checks.expect(results[-1], f"{label}PN outputs 0 to 31 are {word:#010x}")

    outputs = {key: int(bootstrap.pn_output(*key)) for key in GR_PN_OUTPUT}
    results.append(outputs == GR_PN_OUTPUT)
    checks.expect(results[-1], f"{label}carriers of symbols 1 and 3 take the mirrored PN outputs {outputs}")

    shifts = {word: bootstrap.relative_shift(word, 8) for word in GR_SHIFT}
    results.append(shifts == GR_SHIFT)
    checks.expect(results[-1], f"{label}relative shift R of eight words {list(shifts.values())}")

    samples, absolute = bootstrap.bootstrap(GR_WORDS, 8)
    phases = b_phases(samples, 0) + b_phases(samples, 2)
    results.append(phases == [520, 1023, 520, 17])
    checks.expect(results[-1], f"{label}B turns by {phases} 2,048ths at n = 0 and 503 (sync, signaling)")

    signs = [last_symbol_sign(samples, absolute, n) for n in range(4)]
    results.append(signs == [1, 1, 1, -1])
    checks.expect(results[-1], f"{label}symbol signs {signs}, the last one inverted")

    error = max(abs(samples[t] - value) for t, value in GR_SAMPLES.items())
    results.append(error <= GR_SAMPLE_ERROR)
    checks.expect(results[-1], f"{label}six samples of the bootstrap within {error:.1e} of the transmitter's")
    return all(results)


# Lockstep scenes, in cycles
SYMBOL_CYCLES = 62500


def scene_events(branches, det, first_capture, symbols, bootstrap_index=0):
    events = []
    for k in branches:
        events.append((det, 2, "det", k, bootstrap_index, None))
        for j in range(1, symbols + 1):
            capture = first_capture + SYMBOL_CYCLES * (j - 1)
            events.append((capture, 3, "capture", k, bootstrap_index, j))
            events.append((capture + branch.PROFILE_CYCLES, 4, "ready", k, bootstrap_index, j))
    return events


def timeout_scene():
    """Branches 0 to 3 take the sync, branch 3 gives no profile, four symbols, GO_TIMEOUT 65,535: cycles of
    each prof_go."""
    config = top.Config(symbols=4, go_timeout=65535)
    events = scene_events([0, 1, 2], 0, 100000, 4) + [(0, 2, "det", 3, 0, None)]
    groups = top.lockstep(events, config, [])
    return [(cycle - 100000 - SYMBOL_CYCLES * (symbol - 1) - branch.PROFILE_CYCLES, sorted(members), symbol)
            for cycle, members, symbol, discarded in groups if not discarded]


def stale_scene(go_timeout=6000):
    """Branch 3 disabled and 5,000 cycles late in one bootstrap, enabled before its next sync."""
    config = top.Config(symbols=1, enable=0x7, go_timeout=go_timeout)
    second = 300000
    events = scene_events([0, 1, 2], 0, 70000, 1) + scene_events([3], 5000, 75000, 1)
    events += scene_events([0, 1, 2], second, second + 70000, 1, 1) + scene_events([3], second + 5000,
                                                                                  second + 75000, 1, 1)
    groups = top.lockstep(events, config, [(second + 4000, 0xF)])
    return [(sorted(members.items()), symbol) for _, members, symbol, discarded in groups if not discarded]


def scene_groups(events, config):
    groups = top.lockstep(events, config, [])
    return [(sorted(members.items()), symbol) for _, members, symbol, discarded in groups if not discarded]


def groups_of(groups, record):
    """The groups that hold one branch's bootstrap, (branch, bootstrap)."""
    return [g for g in groups if record in g[0]]


def false_start_scene(false_det=120000):
    """Branches 0 to 2 take the sync at 0, branch 3 misses it and takes a signaling symbol later."""
    events = scene_events([0, 1, 2], 0, 70000, 3) + scene_events([3], false_det, false_det + 70000, 3)
    return scene_groups(events, top.Config(symbols=3))


def early_start_scene():
    """Branch 3 alone 12,000 cycles ahead of the others' sync, 6,000 cycles of GO_TIMEOUT."""
    events = scene_events([3], 0, 58000, 3) + scene_events([0, 1, 2], 12000, 70000, 3, 1)
    return scene_groups(events, top.Config(symbols=3))


def false_ahead_scene(false_branches, lead, enable):
    """The false start's branches take a sync in frame data lead cycles ahead of branch 0's real one."""
    events = scene_events(false_branches, 0, 58000, 3) + scene_events([0], lead, lead + 70000, 3, 1)
    return scene_groups(events, top.Config(symbols=3, enable=enable))


def later_false_scene():
    """Branch 1's false start ahead of branch 0's real one, then branch 2's false start after it closes,
    before branch 0's first profile; branch 3 disabled."""
    events = (scene_events([1], 0, 58000, 3) + scene_events([0], 69000, 139000, 3, 1)
              + scene_events([2], 141000, 211000, 3, 2))
    return scene_groups(events, top.Config(symbols=3, enable=0x7))


def fade_scene():
    """Branches 0 to 2 take the sync, branch 3 a false one about two symbols later, GO_TIMEOUT 16,000:
    every prof_go with its cycle."""
    events = scene_events([0, 1, 2], 0, 70000, 3) + scene_events([3], 135000, 205000, 3)
    groups = top.lockstep(events, top.Config(symbols=3, go_timeout=16000), [])
    return [(cycle, sorted(members.items()), symbol) for cycle, members, symbol, discarded in groups
            if not discarded]


def held_profile_scene():
    """Branch 0 of the real start {0, 2} is ready 500 cycles before branch 1's lone false start goes, and
    branch 2 4,500 cycles after it."""
    events = (scene_events([1], 0, 58000, 3) + scene_events([0], 12000, 57500, 3, 1)
              + scene_events([2], 12000, 62500, 3, 1))
    return scene_groups(events, top.Config(symbols=3))


# Checks
class Checks:
    def __init__(self, quiet=False, silent=False):
        self.quiet = quiet
        self.silent = silent
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if not self.silent and not (condition and self.quiet):
            print(f"{'pass' if condition else 'FAIL'}  {message}")
        if condition:
            self.passed += 1
        else:
            self.failed += 1


def earlier_repeat_sums(detector, i, q):
    """The repeat sums of release 2.2, in which a zero sample's term counts like any other."""
    i_repeat = np.concatenate([np.zeros(branch.CHECK_DELAY, dtype=np.int64), i[:-branch.CHECK_DELAY]])
    q_repeat = np.concatenate([np.zeros(branch.CHECK_DELAY, dtype=np.int64), q[:-branch.CHECK_DELAY]])
    sign_i, sign_q, sign_i_repeat, sign_q_repeat = i < 0, q < 0, i_repeat < 0, q_repeat < 0
    detector.repeat_re = np.cumsum((sign_i == sign_i_repeat).astype(np.int64)
                                   + (sign_q == sign_q_repeat).astype(np.int64) - 1)
    detector.repeat_im = np.cumsum((sign_q == sign_i_repeat).astype(np.int64)
                                   - (sign_i == sign_q_repeat).astype(np.int64))


def main():
    checks = Checks()
    rng = np.random.default_rng(17)

    # PN generator
    bits = bootstrap.pn_bits(1000)
    seed_bits = [(bootstrap.PN_SEED >> t) & 1 for t in range(16)]
    checks.expect(bits[:16].tolist() == seed_bits, "PN outputs 0 to 15 are the seed, LSB first")
    recurrence = all(bits[t + 16] == bits[t + 15] ^ bits[t + 14] ^ bits[t + 1] ^ bits[t] for t in range(900))
    checks.expect(recurrence, "PN output obeys x^16 + x^15 + x^14 + x + 1")
    period = pn_period()
    print(f"      PN state period from the seed: {period}")
    checks.expect(period is not None and period >= bootstrap.HALF_BAND * 16, "PN period covers sixteen symbols")

    # Independent transmitter
    transmitter_checks(checks)
    real_output = bootstrap.pn_output
    bootstrap.pn_output = lambda symbol, i: np.where(np.asarray(i) == 749, -1, 1499 * symbol + np.asarray(i))
    caught = not transmitter_checks(Checks(silent=True))
    bootstrap.pn_output = real_output
    checks.expect(caught, "the plan's earlier PN order, 1,499 outputs a symbol, is caught")
    real_part = bootstrap.a_part
    bootstrap.a_part = lambda spectrum, shift: real_part(spectrum, -shift)
    caught = not transmitter_checks(Checks(silent=True))
    bootstrap.a_part = real_part
    checks.expect(caught, "a shift in the other direction is caught")

    # Transform against numpy
    worst_forward = worst_inverse = 0.0
    for _ in range(20):
        x_re = np.clip(np.round(rng.standard_normal(2048) * 100), -511, 511).astype(np.int64)
        x_im = np.clip(np.round(rng.standard_normal(2048) * 100), -511, 511).astype(np.int64)
        worst_forward = max(worst_forward, forward_error(x_re, x_im))
        p_re = np.clip(np.round(rng.standard_normal(2048) * 3000), -32768, 32767).astype(np.int64)
        p_im = np.clip(np.round(rng.standard_normal(2048) * 3000), -32768, 32767).astype(np.int64)
        worst_inverse = max(worst_inverse, inverse_error(p_re, p_im))
    checks.expect(worst_forward <= FORWARD_LIMIT, f"forward transform within {worst_forward:.2f} LSB of NumPy")
    checks.expect(worst_inverse <= INVERSE_LIMIT, f"inverse transform within {worst_inverse:.2f} LSB of NumPy")

    saved = branch.TWIDDLE_RE.copy()
    branch.TWIDDLE_RE[300] = -branch.TWIDDLE_RE[300]
    bad = forward_error(x_re, x_im)
    branch.TWIDDLE_RE[:] = saved
    checks.expect(bad > FORWARD_LIMIT, f"a wrong twiddle shows as {bad:.1f} LSB against NumPy's forward FFT")
    branch.TWIDDLE_RE[700] = -branch.TWIDDLE_RE[700]
    bad = inverse_error(p_re, p_im)
    branch.TWIDDLE_RE[:] = saved
    checks.expect(bad > INVERSE_LIMIT, f"a wrong twiddle shows as {bad:.1f} LSB against NumPy's inverse FFT")

    # Reference values
    error = reference_error()
    checks.expect(error <= 2.0, f"reference R within {error:.2f} of 256 c ZC")

    # Decoder
    for signal_bits in range(1, 12):
        checks.expect(decodes_back(signal_bits), f"decoder inverts the shift for {signal_bits} bits")
    real_decode = top.decode
    top.decode = lambda peak_bin, signal_bits: real_decode(peak_bin, signal_bits) ^ (peak_bin == 8)
    checks.expect(not decodes_back(8), "a decoder fault at one bin is caught")
    top.decode = real_decode

    # Lockstep
    wanted = [(16384, [0, 1, 2], j) for j in range(1, 5)]
    checks.expect(timeout_scene() == wanted, "with GO_TIMEOUT 65,535 and a member that gives no profile every "
                                             "symbol goes 16,384 cycles after its first profile")
    real_limit = top.TIMEOUT_LIMIT
    top.TIMEOUT_LIMIT = 1 << 20
    groups = timeout_scene()
    top.TIMEOUT_LIMIT = real_limit
    checks.expect(len(groups) == 1, f"without the limit of 16,384 cycles only {len(groups)} of 4 symbols go")
    wanted = [([(0, 0), (1, 0), (2, 0)], 1), ([(0, 1), (1, 1), (2, 1), (3, 1)], 1)]
    checks.expect(stale_scene() == wanted, "a late, disabled branch's profile never joins, and the branch joins "
                                           "the next bootstrap once enabled")
    real_limit = top.TIMEOUT_LIMIT
    top.TIMEOUT_LIMIT = 1 << 30
    groups = stale_scene(go_timeout=1 << 30)
    top.TIMEOUT_LIMIT = real_limit
    checks.expect(groups != wanted, f"with a new start that stays open past the next sync the scene gives {groups}")

    wanted = [([(0, 0), (1, 0), (2, 0)], j) for j in range(1, 4)]
    for false_det in (20000, 120000, 190000):
        groups = groups_of(false_start_scene(false_det), (0, 0))
        checks.expect(groups == wanted, f"a lone false start {false_det:,} cycles after the sync costs only its "
                                        f"own branch")
    top.SEPARATE_STARTS = False
    groups = groups_of(false_start_scene(), (0, 0))
    top.SEPARATE_STARTS = True
    checks.expect(groups != wanted, f"when a closing start replaces the earlier one the scene gives {groups}")
    scene = early_start_scene()
    wanted = [([(0, 1), (1, 1), (2, 1)], j) for j in range(1, 4)]
    checks.expect(groups_of(scene, (0, 1)) == wanted and groups_of(scene, (3, 0)) == [([(3, 0)], j) for j in
                                                                                      range(1, 4)],
                  "a lone start 12,000 cycles ahead of the sync and the start of branches 0 to 2 each give their "
                  "own three groups")
    wanted = [([(0, 1)], j) for j in range(1, 4)]
    for false_branches, enable in (([1], 0x3), ([1, 2, 3], 0xF)):
        for lead in (44000, 80000, 122000):
            groups = groups_of(false_ahead_scene(false_branches, lead, enable), (0, 1))
            checks.expect(groups == wanted, f"a false start of branches {false_branches} {lead:,} cycles ahead "
                                            f"of branch 0's sync leaves branch 0 its three groups")
    groups = groups_of(later_false_scene(), (0, 1))
    checks.expect(groups == wanted, "a second false start that closes before branch 0's first profile leaves "
                                    "branch 0 its three groups")
    top.SEPARATE_STARTS = False
    groups = groups_of(later_false_scene(), (0, 1))
    top.SEPARATE_STARTS = True
    checks.expect(groups != wanted, f"when a closing start replaces the earlier one branch 0 gets {groups}")
    last_ready = 70000 + 2 * SYMBOL_CYCLES + branch.PROFILE_CYCLES
    groups = [g for g in fade_scene() if (0, 0) in g[1]]
    wanted = [([(0, 0), (1, 0), (2, 0)], j) for j in range(1, 4)]
    checks.expect([g[1:] for g in groups] == wanted and groups[-1][0] == last_ready,
                  "with GO_TIMEOUT 16,000 and branch 3 in a false start of its own, the start of branches 0 to 2 "
                  "gives its three groups, each when its three profiles are ready")
    top.SEPARATE_STARTS = False
    groups = [g[1:] for g in fade_scene() if (0, 0) in g[1]]
    top.SEPARATE_STARTS = True
    checks.expect(groups != wanted, f"when a closing start replaces the earlier one the scene gives {groups}")
    wanted = [([(0, 1), (2, 1)], j) for j in range(1, 4)]
    groups = groups_of(held_profile_scene(), (2, 1))
    checks.expect(groups == wanted, "a lone false start's prof_go leaves the ready profile of a member of the "
                                    "waiting real start")
    top.HOLD_OTHER_STARTS = False
    groups = groups_of(held_profile_scene(), (2, 1))
    top.HOLD_OTHER_STARTS = True
    checks.expect(groups != wanted, f"when every branch streams on every prof_go the scene gives {groups}")

    # Detector and the whole chain on a clean signal
    words = [17, 200, 96]
    tuner = clean_tuner(words)
    detector = branch.Detector(tuner[0], tuner[1], [0])
    n0, rejects = detector.search(0)
    a_end = 3400 + bootstrap.a_end(0)
    checks.expect(n0 is not None and abs(n0 - a_end) <= START_ERROR and not rejects,
                  f"detector accepts the sync symbol (n0 - A end = {None if n0 is None else n0 - a_end})")
    checks.expect(decoded_words(tuner, 3) == words, "clean bootstrap decodes to the sent words")
    checks.expect(decoded_words(tuner, 3, signal_bits=7) != words, "a wrong SIGNAL_BITS is caught")

    real_check = branch.Detector.passes_check
    branch.Detector.passes_check = lambda self, n0: self.rule(n0 + branch.CHECK_DELAY)
    n0, rejects = branch.Detector(tuner[0], tuner[1], [0]).search(0)
    branch.Detector.passes_check = real_check
    first = rejects[0] if rejects else n0
    checks.expect(bool(rejects) and abs(first - a_end) <= START_ERROR,
                  f"the earlier check, which wanted the rule again at n0 + 504, rejects the A/321 sync "
                  f"(first candidate {first}, A end {a_end})")

    # Without the repeat rule every A/321 symbol passes, so a stream that
    # starts inside a bootstrap takes signaling symbol 1, and the quiet after
    # a bootstrap gives a start.
    skip = bootstrap.SYMBOL_SAMPLES // 2
    late = clean_tuner(words, lead=0, skip=skip, after=[[5, 6, 7]])
    late_end = bootstrap.bootstrap(words, 8)[0].size - skip + bootstrap.a_end(0)
    n0, rejects = branch.Detector(late[0], late[1], [0]).search(0)
    checks.expect(n0 is not None and abs(n0 - late_end) <= START_ERROR and len(rejects) == len(words),
                  f"a stream that starts in a sync symbol rejects its {len(words)} signaling symbols and takes "
                  f"the next sync (n0 - A end = {None if n0 is None else n0 - late_end}, {len(rejects)} rejected)")
    quiet_start = 3400 + bootstrap.bootstrap(words, 8)[0].size + branch.REARM_SAMPLES
    quiet = clean_tuner(words, tail=4000, noise=0.01)
    n0, _ = branch.Detector(quiet[0], quiet[1], [0]).search(quiet_start)
    checks.expect(n0 is None, f"the quiet after a bootstrap gives no start (start at {n0})")

    branch.Detector.passes_check = lambda self, n0: not self.rule(n0 + branch.CHECK_DELAY)
    n0, _ = branch.Detector(late[0], late[1], [0]).search(0)
    quiet_n0, _ = branch.Detector(quiet[0], quiet[1], [0]).search(quiet_start)
    branch.Detector.passes_check = real_check
    checks.expect(n0 is not None and n0 < late_end - bootstrap.SYMBOL_SAMPLES,
                  f"without the repeat rule the late stream takes a signaling symbol (n0 {n0})")
    checks.expect(quiet_n0 is not None, f"without the repeat rule the quiet after a bootstrap gives a start "
                                        f"at {quiet_n0}")

    tuner = clean_tuner(words, bootstrap_signal=repeated_b_part)
    n0, rejects = branch.Detector(tuner[0], tuner[1], [0]).search(0)
    first = rejects[0] if rejects else n0
    checks.expect(bool(rejects) and abs(first - a_end) <= bootstrap.PART_B,
                  f"a sync whose B repeats the start of A is rejected (first candidate {first}, A end {a_end})")

    muted = np.zeros((2, 6000), dtype=np.int64)
    muted[:, 5000:] = np.random.default_rng(5).integers(-100, 101, (2, 1000))
    detector = branch.Detector(muted[0], muted[1], [0])
    n0, rejects = detector.search(0)
    checks.expect(n0 is None and not detector.decisions, "zero samples, then noise, never start a region")
    real_rule = branch.Detector.rule
    branch.Detector.rule = lambda self, n: (16 << 8) * self.metric[n] >= self.threshold * self.energy[n]
    detector = branch.Detector(muted[0], muted[1], [0])
    detector.search(0)
    branch.Detector.rule = real_rule
    checks.expect(bool(detector.decisions), f"without M > 0 the zeros start a region "
                                            f"({len(detector.decisions)} decisions)")

    # A retune: live noise, 5,000 zero samples, then noise again. The window
    # that the last live samples leave holds the rule on a few products, so
    # without Z < 64 a region starts there. The present repeat sums reject
    # it, and with the earlier ones, where a zero sample's sign bits agree
    # with each other, the start is accepted.
    retune = np.random.default_rng(6).integers(-100, 101, (2, 12000))
    retune[:, 6000:11000] = 0
    detector = branch.Detector(retune[0], retune[1], [0])
    n0, _ = detector.search(0)
    checks.expect(n0 is None and not detector.decisions, "live samples, then zeros, then noise, never start a region")
    branch.Detector.rule = lambda self, n: ((16 << 8) * self.metric[n] >= self.threshold * self.energy[n]
                                            and self.metric[n] > 0)
    detector = branch.Detector(retune[0], retune[1], [0])
    detector.search(0)
    silent = [candidate for _, candidate, _ in detector.decisions if 6000 <= candidate < 11000]
    checks.expect(bool(silent), f"without Z < 64 the last live samples start a region ({silent})")
    n0 = detector.search(0)[0]
    checks.expect(n0 is None, f"without Z < 64 the repeat sums reject the regions in the zeros (start {n0})")
    detector = branch.Detector(retune[0], retune[1], [0])
    earlier_repeat_sums(detector, retune[0], retune[1])
    n0, _ = detector.search(0)
    branch.Detector.rule = real_rule
    checks.expect(n0 is not None and 6000 <= n0 < 11000,
                  f"without Z < 64 and with the repeat sums of release 2.2 the retune gives a start in the zeros ({n0})")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
