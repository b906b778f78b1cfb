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
    """Every word survives shift and decode, also off by up to half a step."""
    half = 1 << (10 - signal_bits) if signal_bits <= 10 else 0
    for word in range(1 << signal_bits):
        shift = bootstrap.relative_shift(word, signal_bits)
        for error in (-half, 0, half - 1) if half else (0,):
            if top.decode((shift + error) % 2048, signal_bits) != word:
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


def clean_tuner(words, lead=3400, tail=2500, bootstrap_signal=None):
    samples, _ = bootstrap.bootstrap(words, 8)
    if bootstrap_signal is not None:
        samples = bootstrap_signal(samples)
    stream = np.concatenate([np.zeros(lead, dtype=complex), samples, np.zeros(tail, dtype=complex)])
    noise = np.random.default_rng(9).standard_normal((2, len(stream)))
    stream += 0.05 * (noise[0] + 1j * noise[1])
    i = np.clip(np.round(stream.real * 100), -511, 511).astype(np.int64)
    q = np.clip(np.round(stream.imag * 100), -511, 511).astype(np.int64)
    return i, q, [0] * len(i)


def decoded_words(tuner, symbols, signal_bits=8):
    _, _, groups = top.run_case([tuner] * 4, top.Config(symbols=symbols, signal_bits=signal_bits))
    return [g["bits"] for g in groups if g["result"]]


def without_b_part(samples):
    samples = samples.copy()
    noise = np.random.default_rng(3).standard_normal((2, bootstrap.PART_B)) / np.sqrt(2)
    samples[bootstrap.SYNC_A_START + bootstrap.PART_A:bootstrap.SYMBOL_SAMPLES] = noise[0] + 1j * noise[1]
    return samples


# Checks
class Checks:
    def __init__(self, quiet=False):
        self.quiet = quiet
        self.passed = 0
        self.failed = 0

    def expect(self, condition, message):
        if not (condition and self.quiet):
            print(f"{'pass' if condition else 'FAIL'}  {message}")
        if condition:
            self.passed += 1
        else:
            self.failed += 1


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
    checks.expect(period is not None and period >= 1499 * 16, "PN period covers sixteen symbols")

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

    tuner = clean_tuner(words, bootstrap_signal=without_b_part)
    n0, rejects = branch.Detector(tuner[0], tuner[1], [0]).search(0)
    first = rejects[0] if rejects else n0
    checks.expect(bool(rejects) and abs(first - a_end) <= bootstrap.PART_B,
                  f"a sync symbol without its B part is rejected (first candidate {first}, A end {a_end})")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
