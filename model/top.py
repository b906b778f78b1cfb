"""Top: lockstep groups, combiner, peak search, decoder and window offsets."""

import numpy as np

import bootstrap
from branch import Branch

BRANCHES = 4
BINS = 2048
CYCLES_PER_SAMPLE = 125.0 / 6.144
GROUP_MARGIN = 400


class Config:
    def __init__(self, symbols=3, signal_bits=8, enable=0xF, peak_threshold=64,
                 win_guard=8, auto_offsets=True, det_threshold=8, go_timeout=6000,
                 written_offsets=None, release=0):
        self.symbols = symbols
        self.signal_bits = signal_bits
        self.enable = enable
        self.peak_threshold = peak_threshold
        self.win_guard = win_guard
        self.auto_offsets = auto_offsets
        # offsets that the processor writes during the first bootstrap
        self.written_offsets = written_offsets or {}
        self.det_threshold = det_threshold
        self.go_timeout = go_timeout
        # tuner sample at which the block leaves reset; earlier samples are lost
        self.release = release


# Combiner
def magnitude(re, im):
    a = np.abs(re)
    b = np.abs(im)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def combine(profiles, weights):
    """Weighted magnitude sum; profiles and weights per branch, weight 0 if out of the group."""
    total = np.zeros(BINS, dtype=np.int64)
    for (re, im), w in zip(profiles, weights):
        total += magnitude(re, im) * w
    return total


# Peak search
def peak(combined):
    bin_ = int(np.argmax(combined))
    return int(combined[bin_]), bin_, int(np.sum(combined))


def clears_threshold(peak_value, total, threshold):
    return peak_value > 0 and 16 * BINS * peak_value >= threshold * total


# Decoder
def decode(peak_bin, signal_bits):
    # With 11 bits the half-step offset 2^(10 - b) is one half, which the shift drops.
    offset = (1 << (10 - signal_bits)) if signal_bits <= 10 else 0
    code = ((peak_bin + offset) >> (11 - signal_bits)) % (1 << signal_bits)
    return bootstrap.gray_decode(code, signal_bits)


# Window offsets
def next_offset(register, delay, guard):
    return min(255, max(-256, register + delay - guard))


def ready_cycle(pauses, sample):
    """Strobe cycle of a sample, counted from the first strobe, pause fields included."""
    return sample * CYCLES_PER_SAMPLE + sum(pauses[:sample + 1])


def form_group(candidates, timeout):
    """Members of the group that the first ready branch opens.

    candidates: {branch: ready cycle}. Every branch shares the same processing
    latency after its capture, so the capture strobes order the ready times. The
    branches within GROUP_MARGIN cycles of the time-out edge are returned too.
    """
    first = min(candidates.values())
    edge = first + timeout
    members = sorted(k for k, cycle in candidates.items() if cycle <= edge)
    marginal = sorted(k for k, cycle in candidates.items() if abs(cycle - edge) < GROUP_MARGIN)
    return members, marginal


def outcome(profiles, weights, config):
    combined = combine(profiles, weights)
    peak_value, peak_bin, total = peak(combined)
    return {"combined": combined, "peak": peak_value, "bin": peak_bin, "total": total,
            "ratio": peak_value * BINS / total if total else 0.0,
            "result": clears_threshold(peak_value, total, config.peak_threshold),
            "bits": decode(peak_bin, config.signal_bits)}


def run_case(tuners, config, rearm_delay=0):
    """Run every branch over its tuner samples and combine the groups.

    tuners: list of (i, q, pauses) per branch. Group g of symbol j is formed from
    bootstrap g of every enabled branch that is ready within the time-out.
    Sample numbers in the records count from the start of the tuner files, also
    when the reset is released later.
    """
    release = config.release
    if release:
        tuners = [(i[release:], q[release:], pauses[release:]) for i, q, pauses in tuners]
    registers = [0] * BRANCHES
    branches = []
    records = []
    for k, (i, q, pauses) in enumerate(tuners):
        branch = Branch(i, q, pauses, config.symbols, config.det_threshold, rearm_delay)
        branch_records = []

        def on_estimate(weight, delay, k=k, branch=branch):
            if config.auto_offsets:
                registers[k] = next_offset(registers[k], delay, config.win_guard)
                branch.win_load(registers[k])
            elif k in config.written_offsets and registers[k] != config.written_offsets[k]:
                registers[k] = config.written_offsets[k]
                branch.win_load(registers[k])

        while True:
            record = branch.next_bootstrap(on_estimate)
            if record is None:
                break
            if release:
                record["n0"] += release
                record["decided"] += release
                record["captures"] = [sample + release for sample in record["captures"]]
            branch_records.append(record)
        branches.append(branch)
        records.append(branch_records)

    groups = []
    count = max((len(r) for r in records), default=0)
    for g in range(count):
        for j in range(1, config.symbols + 1):
            candidates = {}
            for k in range(BRANCHES):
                if not (config.enable >> k) & 1:
                    continue
                if g >= len(records[k]) or len(records[k][g]["profiles"]) < j:
                    continue
                pauses = tuners[k][2]
                candidates[k] = ready_cycle(pauses, records[k][g]["captures"][j - 1])
            if not candidates:
                continue
            members, marginal = form_group(candidates, config.go_timeout)
            chosen = outcome([records[k][g]["profiles"][j - 1] for k in members],
                             [records[k][g]["weight"] for k in members], config)

            # A branch close to the time-out edge may fall on either side of it in
            # the design, so every such membership has to give the same result.
            robust = True
            for mask in range(1 << len(marginal)):
                other = [k for k in members if k not in marginal]
                other += [k for n, k in enumerate(marginal) if (mask >> n) & 1]
                if not other:
                    continue
                alternative = outcome([records[k][g]["profiles"][j - 1] for k in sorted(other)],
                                      [records[k][g]["weight"] for k in sorted(other)], config)
                if (alternative["result"], alternative["bits"], alternative["bin"]) != \
                        (chosen["result"], chosen["bits"], chosen["bin"]):
                    robust = False

            chosen.update({
                "bootstrap": g, "symbol": j, "members": members,
                "weights": [records[k][g]["weight"] for k in members],
                "candidates": sorted(candidates), "marginal": marginal, "robust": robust,
                "ready": candidates,
                "skew": max(candidates.values()) - min(candidates.values()),
            })
            groups.append(chosen)
    return branches, records, groups
