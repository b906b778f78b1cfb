#!/usr/bin/env python3
"""Stimulus and expected events for the detector bench.

Builds synthetic C-A-B / B-C-A signals laid out as in A/321, runs the coarse
detector rule on them with exact integers, and writes one folder per run with
the samples (and the idle cycles and arm level of each), the det and reject
events the bench must see and M_R at every check at n0 + 504. Where a run
stays armed, the events and every M_R must equal the reference model's.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import bootstrap as model_bootstrap  # noqa: E402
import branch as model_branch  # noqa: E402
import channel as model_channel  # noqa: E402

SYMBOL = 3072
PART_A = 2048
PART_B = 504
PART_C = 520
GAP_LIMIT = 64
RING = 3072


def quantize(signal, rms):
    scale = rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    i = np.clip(np.round(signal.real * scale), -512, 511).astype(int)
    q = np.clip(np.round(signal.imag * scale), -512, 511).astype(int)
    return i, q


def useful_part(rng):
    return (rng.standard_normal(PART_A) + 1j * rng.standard_normal(PART_A)) / np.sqrt(2)


def sync_symbol(a):
    k = np.arange(PART_B)
    b = a[PART_A - PART_B:] * np.exp(2j * np.pi * (k + PART_C) / PART_A)
    return np.concatenate([a[-PART_C:], a, b])


def signaling_symbol(a):
    k = np.arange(PART_B)
    b = a[PART_A - PART_C:PART_A - PART_C + PART_B] * np.exp(-2j * np.pi * (k - PART_C) / PART_A)
    return np.concatenate([b, a[-PART_C:], a])


def bootstrap(rng, signaling):
    parts = [sync_symbol(useful_part(rng))]
    parts += [signaling_symbol(useful_part(rng)) for _ in range(signaling)]
    return np.concatenate(parts) * np.exp(2j * np.pi * rng.random())


def noise(rng, length):
    return (rng.standard_normal(length) + 1j * rng.standard_normal(length)) / np.sqrt(2)


def magnitude(value):
    # ones' complement of a negative part
    return ~value if value < 0 else value


def approximate(a, b):
    return max(a, b) + (min(a, b) >> 1)


def wrap(value, bits):
    return (value + (1 << (bits - 1))) % (1 << bits) - (1 << (bits - 1))


def sign_terms(i, q, n, m):
    """Real and imaginary parts of the sign term of x[n] x[m]*, each -1, 0 or 1, and 0 for a zero sample."""
    if (i[n] == 0 and q[n] == 0) or (i[m] == 0 and q[m] == 0):
        return 0, 0
    sign_i, sign_q = i[n] < 0, q[n] < 0
    sign_i_repeat, sign_q_repeat = i[m] < 0, q[m] < 0
    real = int(sign_i == sign_i_repeat) + int(sign_q == sign_q_repeat) - 1
    imag = int(sign_q == sign_i_repeat) - int(sign_i == sign_q_repeat)
    return real, imag


def raise_bar(bar):
    return bar + (bar >> 10) + (bar >> 12)


def detect(i, q, idle, arm, threshold):
    """The coarse detector rule, sample by sample, in exact integers.

    Returns a list of events (kind, sample index, start, metric, whether
    the check sample n0 + 504 was taken inside the region) and a list of
    the checks at n0 + 504 (sample index, M_R). A window with 64 or more
    zero samples never holds the rule. At n0 + 504 the lag-2,048 rule must
    fail and the repeat rule, on the signs of x[m] x[m - 504]* summed since
    the candidate, must hold."""
    events = []
    checks = []
    inside = False
    run = 0
    sum_real = 0
    sum_imag = 0
    energy = 0
    zeros = 0
    repeat_real = 0
    repeat_imag = 0
    state = "search"
    best = 0
    best_pos = 0
    bar = 0
    length = 0
    since = 0
    check_passed = False

    def decide(passed, n):
        nonlocal state
        if passed:
            events.append(("det", n, best_pos, best >> 7, inside))
            state = "done"
        else:
            events.append(("reject", n, 0, 0, inside))
            state = "search"

    for n in range(len(i)):
        if n == 0 or idle[n] > GAP_LIMIT:
            run = n
            sum_real = sum_imag = energy = zeros = 0
            state = "search"
        k = n - run
        if k >= PART_A:
            m = n - PART_A
            sum_real += i[n] * i[m] + q[n] * q[m]
            sum_imag += q[n] * i[m] - i[n] * q[m]
            energy += i[n] * i[n] + q[n] * q[n]
            zeros += int(i[n] == 0 and q[n] == 0)
        if k >= PART_A + PART_C:
            o = n - PART_C
            m = o - PART_A
            sum_real -= i[o] * i[m] + q[o] * q[m]
            sum_imag -= q[o] * i[m] - i[o] * q[m]
            energy -= i[o] * i[o] + q[o] * q[o]
            zeros -= int(i[o] == 0 and q[o] == 0)
        if not arm[n]:
            state = "search"
            continue
        if k < PART_A + PART_C - 1:
            continue

        # repeat sums from the sample after the candidate, in 10-bit registers
        if state in ("region", "check"):
            real, imag = sign_terms(i, q, n, n - PART_B)
            repeat_real = wrap(repeat_real + real, 10)
            repeat_imag = wrap(repeat_imag + imag, 10)

        # S in units of 256, the sign sums as they are
        metric = approximate(magnitude(sum_real) >> 8, magnitude(sum_imag) >> 8)
        repeat_metric = approximate(magnitude(repeat_real), magnitude(repeat_imag))
        rule = 4096 * metric >= threshold * energy and metric > 0 and zeros < 64
        repeat_rule = 2 * repeat_metric >= 21 * threshold and repeat_metric > 0
        passed = not rule and repeat_rule
        if state == "search":
            if rule:
                repeat_real = repeat_imag = 0
                best = metric
                best_pos = n % RING
                bar = metric
                length = 1
                since = 0
                state = "region"
        elif state == "region":
            following = since + 1
            if length == PART_C:
                inside = following > PART_B
                if following == PART_B:
                    checks.append((n, repeat_metric))
                    decide(passed, n)
                elif following > PART_B:
                    decide(check_passed, n)
                else:
                    since = following
                    state = "check"
            else:
                length += 1
                bar = raise_bar(bar)
                if metric > bar:
                    repeat_real = repeat_imag = 0
                    best = metric
                    best_pos = n % RING
                    bar = metric
                    since = 0
                else:
                    since = following
                    if following == PART_B:
                        checks.append((n, repeat_metric))
                        check_passed = passed
        elif state == "check":
            inside = False
            since += 1
            if since == PART_B:
                checks.append((n, repeat_metric))
                decide(passed, n)
    return events, checks


def spacing(rng, count, jitter):
    if jitter:
        return rng.integers(11, 28, size=count)
    return 19 + rng.integers(0, 2, size=count)


def long_bursts(rng, count, first, second):
    """The interface's longest bursts: 16 strobes 4 cycles apart from sample
    first, and 60 strobes 14 cycles apart from sample second."""
    idle = spacing(rng, count, False)
    idle[first + 1:first + 16] = 3
    idle[second + 1:second + 60] = 13
    return idle


def bursts(rng, count, starts):
    """Regular spacing with bursts of strobes 4 cycles apart, the closest the
    tuner port allows, starting at the given samples and every 23 samples."""
    idle = spacing(rng, count, False)
    for start in list(starts) + list(range(100, count, 23)):
        idle[start:start + 3] = 3
    return idle


def model_events(i, q, idle, threshold):
    """The same events from the reference model, for a run that stays armed."""
    starts = [0] + [n for n in range(1, len(i)) if idle[n] > GAP_LIMIT]
    detector = model_branch.Detector(np.asarray(i, dtype=np.int64), np.asarray(q, dtype=np.int64),
                                     starts, threshold)
    events = []
    first = 0
    while first < len(i):
        n0, _ = detector.search(first)
        for n, candidate, passed in detector.decisions[len(events):]:
            if passed:
                start, metric = detector.report(candidate)
                events.append(("det", n, start, metric))
            else:
                events.append(("reject", n, 0, 0))
        if n0 is None:
            break
        # after a start the detector waits for the next run
        first = next((s for s in starts if s > detector.decided), len(i))
    return events, detector


def write_run(folder, name, i, q, idle, arm, threshold):
    path = folder / name
    path.mkdir(parents=True, exist_ok=True)
    events, checks = detect(i, q, idle, arm, threshold)
    if all(arm):
        model, detector = model_events(i, q, idle, threshold)
        if model != [event[:4] for event in events]:
            raise SystemExit(f"{name}: the model's events differ: {model}")
        for n, repeat_metric in checks:
            if detector.repeat_metric(n - PART_B) != repeat_metric:
                raise SystemExit(f"{name}: M_R at sample {n} is {repeat_metric}, "
                                 f"the model's {detector.repeat_metric(n - PART_B)}")
    with open(path / "samples.txt", "w") as out:
        out.write(f"{threshold} {len(i)}\n")
        for n in range(len(i)):
            word = ((int(i[n]) & 0x3FF) << 10) | (int(q[n]) & 0x3FF)
            out.write(f"{word:05x} {int(idle[n])} {int(arm[n])}\n")
    with open(path / "expected.txt", "w") as out:
        out.write(f"{len(events)}\n")
        for kind, n, start, metric, _ in events:
            out.write(f"{kind} {n} {start} {metric}\n")
    with open(path / "checks.txt", "w") as out:
        out.write(f"{len(checks)}\n")
        for n, repeat_metric in checks:
            out.write(f"{n} {repeat_metric}\n")
    accepted = sum(1 for e in events if e[0] == "det")
    print(f"{name}: {len(i)} samples, threshold {threshold}, "
          f"{accepted} det, {len(events) - accepted} reject, M_R at n0 + 504 "
          + (", ".join(str(check[1]) for check in checks) or "none")
          + f" (21 T / 2 = {21 * threshold / 2:g})")
    for kind, n, start, metric, inside in events:
        print(f"  {kind} at sample {n}" + (f" start {start} metric {metric}" if kind == "det" else "")
              + (" (check taken inside the region)" if inside else ""))
    return events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/branch/detector")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    folder = pathlib.Path(args.out)
    rng = np.random.default_rng(args.seed)

    def signal_with_noise(pieces, snr_db=10.0):
        clean = np.concatenate(pieces)
        noisy = clean + noise(rng, len(clean)) * 10 ** (-snr_db / 20)
        return quantize(noisy, 100.0)

    # two bootstraps; the detector is disarmed for a while between them
    lead = noise(rng, 3300) * 0.3
    first = bootstrap(rng, 3)
    gap = noise(rng, 2500) * 0.3
    second = bootstrap(rng, 1)
    tail = noise(rng, 600) * 0.3
    i, q = signal_with_noise([lead, first, gap, second, tail])
    count = len(i)
    idle = spacing(rng, count, False)
    arm = np.ones(count, dtype=int)
    rearm = len(lead) + len(first) + 400
    arm[rearm:rearm + 150] = 0
    write_run(folder, "two_bootstraps", i, q, idle, arm, 8)

    # starts in the middle of a sync symbol, so the first A end is a signaling
    # symbol's and must be rejected; a tuner stop restarts the run later on
    partial = bootstrap(rng, 3)[1500:]
    gap = noise(rng, 3000) * 0.3
    complete = bootstrap(rng, 2)
    stop_gap = noise(rng, 3400) * 0.3
    again = bootstrap(rng, 1)
    tail = noise(rng, 600) * 0.3
    i, q = signal_with_noise([partial, gap, complete, stop_gap, again, tail])
    count = len(i)
    idle = spacing(rng, count, False)
    stop = len(partial) + len(gap) + len(complete) + 500
    idle[stop] = 200
    arm = np.ones(count, dtype=int)
    write_run(folder, "late_start", i, q, idle, arm, 8)

    # arm dropped in the middle of a candidate region, then raised again
    lead = noise(rng, 3300) * 0.3
    first = bootstrap(rng, 1)
    tail = noise(rng, 600) * 0.3
    i, q = signal_with_noise([lead, first, tail])
    count = len(i)
    idle = spacing(rng, count, False)
    arm = np.ones(count, dtype=int)
    drop = len(lead) + PART_C + PART_A - 100
    arm[drop:drop + 40] = 0
    write_run(folder, "arm_drop", i, q, idle, arm, 8)

    # irregular strobes between 12 and 28 cycles apart, another threshold
    lead = noise(rng, 3300) * 0.3
    first = bootstrap(rng, 2)
    tail = noise(rng, 600) * 0.3
    i, q = signal_with_noise([lead, first, tail], snr_db=20.0)
    count = len(i)
    idle = spacing(rng, count, True)
    arm = np.ones(count, dtype=int)
    write_run(folder, "jitter", i, q, idle, arm, 12)

    # full-scale words: the sums reach their largest values, and the rule
    # holds for the whole region, so the check falls inside it
    count = 3400
    i = np.full(count, -512)
    q = np.full(count, -512)
    idle = spacing(rng, count, False)
    arm = np.ones(count, dtype=int)
    write_run(folder, "full_scale", i, q, idle, arm, 16)

    # a repeat that ends just after the detector fills: the largest metric
    # comes first and the rule fails well before n0 + 504 inside the region,
    # but the noise after it does not repeat at lag 504, so the stored check
    # rejects the candidate at the region's end
    count = 3600
    repeat = quantize(noise(rng, PART_A), 100.0)
    i, q = quantize(noise(rng, count), 100.0)
    i[:PART_A] = repeat[0]
    q[:PART_A] = repeat[1]
    i[PART_A:PART_A + PART_C + 5] = repeat[0][:PART_C + 5]
    q[PART_A:PART_A + PART_C + 5] = repeat[1][:PART_C + 5]
    idle = spacing(rng, count, False)
    arm = np.ones(count, dtype=int)
    write_run(folder, "check_in_region", i, q, idle, arm, 8)

    # A constant block of 16s and its repeat, then 16s of alternating sign.
    # Every term is 256, M counts the repeated terms in the window less the
    # alternating sum, and E is 520 terms, so with T = 8 the rule at
    # n0 + 504 = 3,071 holds exactly for a repeat of 764 samples, which is
    # rejected. With 763 it fails by one term while it still holds at
    # n0 + 503, and the repeat rule passes, so the start is accepted. The
    # region runs to 3,087, so every check is stored.
    for name, repeat in (("equal_check", 764), ("check_edge", 763)):
        count = 3300
        i = np.full(count, 16)
        q = np.zeros(count, dtype=int)
        tail = np.arange(PART_A + repeat, count)
        i[tail] = np.where(tail % 2 == 0, 16, -16)
        idle = spacing(rng, count, False)
        arm = np.ones(count, dtype=int)
        write_run(folder, name, i, q, idle, arm, 8)

    # The same layout in 16 + 16j, so that the alternating tail flips both
    # sign bits. A zero part counts as positive, so with 16s alone the tail
    # would not cancel in the sign sums. Against the constant x[m - 504] a
    # term is then 1 or -1, the real sum counts the 84 constant samples after
    # n0 less the alternating sum (0 over an even tail), and M_R = 84 meets
    # 2 M_R = 21 T exactly at T = 8 (accepted). In repeat_short the sample
    # n0 + 1 has its Q part negated, so its real term is 0 and its imaginary
    # term -1, which the complement makes 0: M_R = 83 (rejected). The main
    # rule at n0 + 504 fails by far in both.
    for name, short in (("repeat_equal", False), ("repeat_short", True)):
        count = 3300
        i = np.full(count, 16)
        q = np.full(count, 16)
        tail = np.arange(PART_A + 604, count)
        i[tail] = np.where(tail % 2 == 0, 16, -16)
        q[tail] = i[tail]
        if short:
            q[PART_A + PART_C] = -16
        idle = spacing(rng, count, False)
        arm = np.ones(count, dtype=int)
        write_run(folder, name, i, q, idle, arm, 8)

    # A strong block followed by weak words. M / E is 16 and then falls
    # slowly towards 13.3, so the rule fails at n0 + 504. Every sign repeats
    # there, but M_R = 504 is far below 21 T / 2 = 2,415, so the candidate
    # is rejected. Above T = 48 no start can pass the repeat rule.
    count = 3700
    i = np.zeros(count, dtype=int)
    q = np.zeros(count, dtype=int)
    i[:PART_A] = 400
    i[PART_A:PART_A + 700] = 25
    i[PART_A + 700:] = 30
    idle = spacing(rng, count, False)
    arm = np.ones(count, dtype=int)
    write_run(folder, "high_threshold", i, q, idle, arm, 230)

    # repeat_equal with two zero samples, x[n0 + 53] and x[n0 + 37 - 504].
    # Their terms would add 1 each against the constant, as a zero sample's
    # sign bits are those of a positive one, but they count nothing, so
    # M_R = 82 and the start is rejected.
    count = 3300
    i = np.full(count, 16)
    q = np.full(count, 16)
    tail = np.arange(PART_A + 604, count)
    i[tail] = np.where(tail % 2 == 0, 16, -16)
    q[tail] = i[tail]
    for zero in (PART_A + PART_C + 52, PART_A + PART_C + 36 - PART_B):
        i[zero] = q[zero] = 0
    idle = spacing(rng, count, False)
    arm = np.ones(count, dtype=int)
    write_run(folder, "repeat_zero", i, q, idle, arm, 8)

    # bursts at the interface's closest spacing, in steady state and around
    # the first evaluated sample, so the detector starts samples whose reads
    # are all back
    lead = noise(rng, 3300) * 0.3
    first = bootstrap(rng, 1)
    tail = noise(rng, 600) * 0.3
    i, q = signal_with_noise([lead, first, tail])
    count = len(i)
    idle = bursts(rng, count, (PART_A + PART_C - 3, PART_A + PART_C - 1))
    arm = np.ones(count, dtype=int)
    write_run(folder, "bursts", i, q, idle, arm, 8)

    # the interface's two long bursts about 1,000 samples before the sync
    # symbol, while the detector runs, and a third inside the sync's region
    lead = noise(rng, 3300) * 0.3
    first = bootstrap(rng, 1)
    tail = noise(rng, 600) * 0.3
    i, q = signal_with_noise([lead, first, tail])
    count = len(i)
    idle = long_bursts(rng, count, len(lead) - 1000, len(lead) - 700)
    idle[len(lead) + PART_C + PART_A - 260:len(lead) + PART_C + PART_A - 245] = 3
    arm = np.ones(count, dtype=int)
    write_run(folder, "long_bursts", i, q, idle, arm, 8)

    # a muted tuner: zero samples, then noise and a bootstrap; M = E = 0 in
    # the zeros is no start
    lead = noise(rng, 1000) * 0.3
    first = bootstrap(rng, 1)
    tail = noise(rng, 600) * 0.3
    i, q = signal_with_noise([lead, first, tail])
    i = np.concatenate([np.zeros(5000, dtype=int), i])
    q = np.concatenate([np.zeros(5000, dtype=int), q])
    count = len(i)
    idle = spacing(rng, count, False)
    arm = np.ones(count, dtype=int)
    write_run(folder, "muted", i, q, idle, arm, 8)

    # A retune: live noise, 5,000 zero samples, then noise and a bootstrap.
    # The last live sample equals its partner 2,048 samples back, so the
    # window that holds it alone meets M / E of the rule. Z < 64 keeps that
    # window from starting a region, and its repeat sums, which count nothing
    # for a zero sample, would reject it.
    live = noise(rng, 4000)
    lead = noise(rng, 1000) * 0.3
    first = bootstrap(rng, 1)
    tail = noise(rng, 600) * 0.3
    live_i, live_q = quantize(live, 100.0)
    live_i[-1], live_q[-1] = live_i[-1 - PART_A], live_q[-1 - PART_A]
    i, q = signal_with_noise([lead, first, tail])
    i = np.concatenate([live_i, np.zeros(5000, dtype=int), i])
    q = np.concatenate([live_q, np.zeros(5000, dtype=int), q])
    count = len(i)
    idle = spacing(rng, count, False)
    arm = np.ones(count, dtype=int)
    write_run(folder, "retune", i, q, idle, arm, 8)

    # the model's own signal: a stream that starts half-way into a sync
    # symbol, then a whole bootstrap, through a channel of the system cases
    skip = model_bootstrap.SYMBOL_SAMPLES // 2
    words = [int(w) for w in rng.integers(0, 256, 2)]
    partial, _ = model_bootstrap.bootstrap(words, 8)
    complete, _ = model_bootstrap.bootstrap(words, 8)
    stream = np.concatenate([partial[skip:], complete, np.zeros(600)])
    paths = model_channel.multipath(rng, 3)
    signal = model_channel.tuner_signal(stream, len(stream), 0, paths, float(rng.uniform(-300, 300)), 10.0, rng)
    i, q = model_channel.quantize(signal, slice(len(partial) - skip, len(stream) - 600))
    count = len(i)
    idle = spacing(rng, count, True)
    arm = np.ones(count, dtype=int)
    write_run(folder, "model_stream", i, q, idle, arm, 8)

    # threshold 0 makes every evaluated sample start or extend a region
    count = 4200
    i, q = quantize(noise(rng, count), 100.0)
    idle = spacing(rng, count, False)
    arm = np.ones(count, dtype=int)
    write_run(folder, "threshold_zero", i, q, idle, arm, 0)


if __name__ == "__main__":
    main()
