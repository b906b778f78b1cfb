"""Where the detector puts n0 against the true end of A, and where it takes a start that is no sync."""

import argparse

import numpy as np

import bootstrap
import branch
import channel

LEAD = 3400
FREQUENCIES = range(-300, 301, 100)
NOISE_THRESHOLDS = (2, 3, 8)


def received(rng, samples, frequency, snr_db, lead=LEAD, tail=2500):
    delay = int(rng.integers(0, 257))
    stream = np.concatenate([np.zeros(lead, dtype=complex), samples, np.zeros(tail, dtype=complex)])
    paths = channel.multipath(rng, int(rng.integers(2, 4)))
    length = len(stream) + delay
    signal = channel.tuner_signal(stream, length, delay, paths, frequency, snr_db, rng)
    reference = slice(lead + delay, lead + delay + len(samples)) if len(samples) else slice(0, length)
    return channel.quantize(signal, reference), delay


def sync_error(rng, frequency, snr_db, threshold):
    words = [int(w) for w in rng.integers(0, 256, 1)]
    samples, _ = bootstrap.bootstrap(words, 8)
    (i, q), delay = received(rng, samples, frequency, snr_db)
    n0, _ = branch.Detector(i, q, [0], threshold).search(0)
    return None if n0 is None else n0 - (LEAD + delay + bootstrap.a_end(0))


def check_shares(detector, shares, sync_end=None):
    """256 M / E and 2 M_R / 21 at n0 + 504 of every decision, accepted and rejected.

    A start is accepted where the first share stays below T / 16 and the
    second reaches T. With sync_end given, an accepted start away from the
    sync goes under "signaling".
    """
    for _, candidate, passed in detector.decisions:
        check = candidate + branch.CHECK_DELAY
        energy = max(int(detector.energy[check]), 1)
        kind = passed
        if passed and sync_end is not None and abs(candidate - sync_end) > bootstrap.PART_B + bootstrap.PART_C:
            kind = "signaling"
        shares.setdefault(kind, []).append((256 * int(detector.metric[check]) / energy,
                                            2 * detector.repeat_metric(candidate) / 21))


def share_text(values):
    if not values:
        return "none"
    main = [m for m, _ in values]
    repeat = [r for _, r in values]
    return (f"{len(values)}, M / E {min(main):.3f} to {max(main):.3f}, "
            f"2 M_R / 21 {min(repeat):.2f} to {max(repeat):.2f}")


def late_start_outcome(rng, frequency, snr_db, threshold, shares):
    """First accepted start of a stream that begins half-way into a sync symbol."""
    skip = bootstrap.SYMBOL_SAMPLES // 2
    first, _ = bootstrap.bootstrap([int(w) for w in rng.integers(0, 256, 3)], 8)
    second, _ = bootstrap.bootstrap([int(w) for w in rng.integers(0, 256, 3)], 8)
    samples = np.concatenate([first[skip:], second])
    (i, q), delay = received(rng, samples, frequency, snr_db, lead=0)
    detector = branch.Detector(i, q, [0], threshold)
    n0, _ = detector.search(0)
    sync_end = len(first) - skip + delay + bootstrap.a_end(0)
    check_shares(detector, shares, sync_end)
    if n0 is None:
        return "none", None
    if abs(n0 - sync_end) <= bootstrap.PART_B + bootstrap.PART_C:
        return "sync", n0 - sync_end
    return "signaling", None


def quiet_after(rng, frequency, snr_db, threshold, shares, quiet=4000):
    """Starts that the rearmed detector takes in the noise after a bootstrap, and where."""
    words = [int(w) for w in rng.integers(0, 256, 3)]
    samples, _ = bootstrap.bootstrap(words, 8)
    (i, q), delay = received(rng, samples, frequency, snr_db, tail=quiet)
    end = LEAD + delay + len(samples)
    detector = branch.Detector(i, q, [0], threshold)
    starts = []
    first = end + branch.REARM_SAMPLES
    while True:
        n0, _ = detector.search(first)
        if n0 is None:
            check_shares(detector, shares)
            return starts
        starts.append(n0 - end)
        first = detector.decided + 1


def noise_starts(rng, threshold, length=1000000):
    """Starts that the detector takes in noise alone, from its first sample on."""
    (i, q), _ = received(rng, np.zeros(0, dtype=complex), 0.0, 0.0, lead=length, tail=0)
    detector = branch.Detector(i, q, [0], threshold)
    count = 0
    first = 0
    while True:
        n0, _ = detector.search(first)
        if n0 is None:
            return count, len(i)
        count += 1
        first = detector.decided + 1


def restart_error(rng, frequency, snr_db, threshold):
    """n0 less the end of A for a run that restarts r samples into the sync symbol, or None."""
    samples, _ = bootstrap.bootstrap([int(w) for w in rng.integers(0, 256, 3)], 8)
    (i, q), delay = received(rng, samples, frequency, snr_db)
    restart = LEAD + delay + int(rng.integers(0, bootstrap.PART_C))
    detector = branch.Detector(i, q, [0, restart], threshold)
    n0, _ = detector.search(restart)
    sync_end = LEAD + delay + bootstrap.a_end(0)
    if n0 is None or abs(n0 - sync_end) > bootstrap.PART_B + bootstrap.PART_C:
        return None
    return n0 - sync_end


def restart_study(rng, thresholds, snrs, trials):
    """Latest n0 of runs that restart inside the sync symbol's C, against the plan's bound."""
    print("DET_THRESHOLD  SNR    accepted  n0 - A end: max   bound")
    for threshold in thresholds:
        bound = bootstrap.PART_C * (1 - threshold / 17.9) + 40
        for snr_db in snrs:
            errors = [restart_error(rng, int(rng.choice(FREQUENCIES)), snr_db, threshold) for _ in range(trials)]
            found = [e for e in errors if e is not None]
            latest = f"{max(found):+d}" if found else "none"
            print(f"{threshold:13d} {snr_db:4.0f} dB {len(found):5d} of {trials} {latest:>10s} {bound:7.0f}")


def span(values):
    return f"{min(values):+d} to {max(values):+d}" if values else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=40, help="streams of each kind per frequency and SNR")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--snr", type=float, nargs="+", default=[10.0, 30.0])
    parser.add_argument("--threshold", type=int, default=8, help="DET_THRESHOLD of the bootstrap streams")
    parser.add_argument("--restarts", type=int, nargs="+", metavar="T",
                        help="only runs that restart inside the sync symbol's C, at these DET_THRESHOLD values")
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)
    if args.restarts:
        restart_study(rng, args.restarts, args.snr, args.trials)
        return

    errors = []
    late_errors = []
    outcomes = []
    missed = 0
    shares = {True: [], False: []}
    quiet_shares = {True: [], False: []}
    quiet = {}
    print("SNR    frequency   n0 - A end: min  median  max   missed   late start: sync  signaling  none"
          "   quiet after: streams with a start")
    for snr_db in args.snr:
        quiet[snr_db] = [0, 0, []]
        for frequency in FREQUENCIES:
            sync = [sync_error(rng, frequency, snr_db, args.threshold) for _ in range(args.trials)]
            late = [late_start_outcome(rng, frequency, snr_db, args.threshold, shares) for _ in range(args.trials)]
            after = [quiet_after(rng, frequency, snr_db, args.threshold, quiet_shares) for _ in range(args.trials)]
            found = [e for e in sync if e is not None] + [e for kind, e in late if kind == "sync"]
            kinds = [kind for kind, _ in late]
            errors += [e for e in sync if e is not None]
            late_errors += [e for kind, e in late if kind == "sync"]
            outcomes += kinds
            missed += sync.count(None) + kinds.count("none")
            hit = sum(1 for starts in after if starts)
            quiet[snr_db][0] += hit
            quiet[snr_db][1] += len(after)
            quiet[snr_db][2] += [s for starts in after for s in starts]
            print(f"{snr_db:4.0f} dB {frequency:+6d} Hz   {min(found):+15d} {int(np.median(found)):+7d}"
                  f" {max(found):+5d} {sync.count(None):8d} {kinds.count('sync'):18d}"
                  f" {kinds.count('signaling'):10d} {kinds.count('none'):5d} {hit:22d}")

    trials = len(args.snr) * len(FREQUENCIES) * args.trials
    print(f"{trials} streams of each kind: start error {span(errors)} samples after a quiet lead-in and "
          f"{span(late_errors)} in the late-start streams, "
          f"{outcomes.count('signaling')} late starts took a signaling symbol, {missed} bootstraps missed")
    print("256 M / E and 2 M_R / 21 at n0 + 504, decisions:")
    print(f"  late-start streams, accepted at the sync {share_text(shares[True])}")
    print(f"  late-start streams, accepted at a signaling symbol {share_text(shares.get('signaling', []))}")
    print(f"  late-start streams, rejected {share_text(shares[False])}")
    print(f"  noise after a bootstrap, accepted {share_text(quiet_shares[True])}")
    print(f"  noise after a bootstrap, rejected {share_text(quiet_shares[False])}")
    for snr_db, (hit, count, starts) in quiet.items():
        where = f", {min(starts)} to {max(starts)} samples after the bootstrap" if starts else ""
        print(f"{snr_db:.0f} dB: {hit} of {count} streams took a start in the 4,000 samples of noise after "
              f"the bootstrap ({len(starts)} starts{where})")
    for threshold in NOISE_THRESHOLDS:
        count, length = noise_starts(rng, threshold)
        print(f"noise alone, DET_THRESHOLD {threshold}: {count} starts in {length} samples")


if __name__ == "__main__":
    main()
