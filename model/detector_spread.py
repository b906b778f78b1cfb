"""Where the detector puts n0 against the true end of A, and how often it takes a signaling symbol."""

import argparse

import numpy as np

import bootstrap
import branch
import channel

LEAD = 3400
FREQUENCIES = range(-300, 301, 100)


def received(rng, samples, frequency, snr_db, lead=LEAD, tail=2500):
    delay = int(rng.integers(0, 257))
    stream = np.concatenate([np.zeros(lead, dtype=complex), samples, np.zeros(tail, dtype=complex)])
    paths = channel.multipath(rng, int(rng.integers(2, 4)))
    length = len(stream) + delay
    signal = channel.tuner_signal(stream, length, delay, paths, frequency, snr_db, rng)
    return channel.quantize(signal, slice(lead + delay, lead + delay + len(samples))), delay


def sync_error(rng, frequency, snr_db):
    words = [int(w) for w in rng.integers(0, 256, 1)]
    samples, _ = bootstrap.bootstrap(words, 8)
    (i, q), delay = received(rng, samples, frequency, snr_db)
    n0, _ = branch.Detector(i, q, [0]).search(0)
    return None if n0 is None else n0 - (LEAD + delay + bootstrap.a_end(0))


def check_shares(detector):
    """256 M / E at n0 + 504 of every decision, accepted and rejected, which the rule compares with T / 16."""
    shares = {True: [], False: []}
    for _, candidate, passed in detector.decisions:
        check = candidate + branch.CHECK_DELAY
        shares[passed].append(256 * detector.metric[check] / max(detector.energy[check], 1))
    return shares


def late_start_outcome(rng, frequency, snr_db, shares):
    """First accepted start of a stream that begins half-way into a sync symbol."""
    skip = bootstrap.SYMBOL_SAMPLES // 2
    first, _ = bootstrap.bootstrap([int(w) for w in rng.integers(0, 256, 3)], 8)
    second, _ = bootstrap.bootstrap([int(w) for w in rng.integers(0, 256, 3)], 8)
    samples = np.concatenate([first[skip:], second])
    (i, q), delay = received(rng, samples, frequency, snr_db, lead=0)
    detector = branch.Detector(i, q, [0])
    n0, rejects = detector.search(0)
    for passed, values in check_shares(detector).items():
        shares[passed] += values
    sync_end = len(first) - skip + delay + bootstrap.a_end(0)
    if n0 is None:
        return "none", None
    if abs(n0 - sync_end) <= bootstrap.PART_B + bootstrap.PART_C:
        return "sync", n0 - sync_end
    return "signaling", None


def plateau_rise():
    """Largest rise of each magnitude over B, noise-free, as a share of M[n0] / 520 a sample.

    S after the end of A by k samples holds 520 - k products of C against the
    end of A and k turning products of B, at every phase of S.
    """
    a = bootstrap.a_part(bootstrap.carriers(bootstrap.pn_signs(1)[0]), 0)
    power = np.abs(a) ** 2
    k = np.arange(bootstrap.PART_B + 1)
    tail = np.concatenate([np.cumsum(power[::-1])[::-1], [0.0]])[bootstrap.PART_A - bootstrap.PART_C + k]
    turned = np.concatenate([[0], np.cumsum(power[:bootstrap.PART_B] * np.exp(2j * np.pi * k[:-1] / bootstrap.FFT_SIZE))])
    rise = {}
    for phase in np.linspace(0, np.pi / 2, 91):
        total = (tail + turned) * np.exp(1j * phase)
        x, y = np.abs(total.real), np.abs(total.imag)
        for name, value in (("max + min / 2", np.maximum(x, y) + np.minimum(x, y) / 2), ("|Re| + |Im|", x + y)):
            level = value[0] / branch.SUM_LENGTH
            for span in (100, 200):
                slope = np.max(value[span:] - value[:-span]) / span / level
                rise[name, span] = max(rise.get((name, span), -1.0), slope)
    return rise


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=40, help="streams of each kind per frequency and SNR")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--snr", type=float, nargs="+", default=[10.0, 30.0])
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    errors = []
    outcomes = []
    missed = 0
    shares = {True: [], False: []}
    print("SNR    frequency   n0 - A end: min  median  max   missed   late start: sync  signaling  none")
    for snr_db in args.snr:
        for frequency in FREQUENCIES:
            sync = [sync_error(rng, frequency, snr_db) for _ in range(args.trials)]
            late = [late_start_outcome(rng, frequency, snr_db, shares) for _ in range(args.trials)]
            found = [e for e in sync if e is not None] + [e for kind, e in late if kind == "sync"]
            kinds = [kind for kind, _ in late]
            errors += found
            outcomes += kinds
            missed += sync.count(None) + kinds.count("none")
            print(f"{snr_db:4.0f} dB {frequency:+6d} Hz   {min(found):+15d} {int(np.median(found)):+7d}"
                  f" {max(found):+5d} {sync.count(None):8d} {kinds.count('sync'):18d}"
                  f" {kinds.count('signaling'):10d} {kinds.count('none'):5d}")

    trials = len(args.snr) * len(FREQUENCIES) * args.trials
    print(f"{trials} streams of each kind: start error {min(errors):+d} to {max(errors):+d} samples, "
          f"{outcomes.count('signaling')} signaling symbols accepted, {missed} bootstraps missed")
    print(f"256 M / E at n0 + 504 in the late-start streams: accepted {min(shares[True]):.2f} or more, "
          f"rejected {max(shares[False]):.2f} or less (median {np.median(shares[False]):.2f})")
    for (name, span), slope in sorted(plateau_rise().items()):
        print(f"rise over B of {name} in {span} samples, worst phase: {slope:.2f} M[n0] / 520 a sample")


if __name__ == "__main__":
    main()
