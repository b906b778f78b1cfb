"""Top: lockstep, combiner, peak search, decoder and window offsets."""

import itertools

import numpy as np

import branch

BRANCHES = 4
BINS = 2048
CYCLES_PER_SAMPLE = branch.CYCLES_PER_SAMPLE
TIMEOUT_LIMIT = 16384
GO_HOLD = 2048
# The lockstep's rules, as switches that the model's checks turn off to see
# their scenes fail: each start forms its own groups (else a closing start
# replaces every earlier one), and a prof_go does not reach a branch that
# another start holds.
SEPARATE_STARTS = True
HOLD_OTHER_STARTS = True
GROUP_MARGIN = 400
PROFILE_MARGIN = 2000


class Config:
    def __init__(self, symbols=3, signal_bits=8, enable=0xF, peak_threshold=64,
                 win_guard=8, auto_offsets=True, det_threshold=8, go_timeout=6000,
                 written_offsets=None, release=0, enable_writes=None):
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
        # CTRL enable masks written later, by the sample of tuner 0 they follow
        self.enable_writes = enable_writes or []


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
    # The profile peaks at -R, and the half step below the bits drops out.
    width = min(signal_bits, 11)
    x = ((BINS - peak_bin) % BINS) >> (11 - width)
    return x ^ (x >> 1)


# Window offsets
def next_offset(register, delay, guard):
    return min(255, max(-256, register + delay - guard))


def ready_cycle(pauses, sample):
    """Strobe cycle of a sample, counted from the first strobe, pause fields included."""
    return sample * CYCLES_PER_SAMPLE + sum(pauses[:sample + 1])


def outcome(profiles, weights, config):
    combined = combine(profiles, weights)
    peak_value, peak_bin, total = peak(combined)
    return {"combined": combined, "peak": peak_value, "bin": peak_bin, "total": total,
            "ratio": peak_value * BINS / total if total else 0.0,
            "result": clears_threshold(peak_value, total, config.peak_threshold),
            "bits": decode(peak_bin, config.signal_bits)}


# Lockstep
def branch_events(k, tuner, records, release, delay=0.0, profile_delay=0.0):
    """Timed events of one branch: (cycle, order, kind, branch, bootstrap, symbol)."""
    pauses = tuner[2]

    def cycle(sample):
        return ready_cycle(pauses, sample - release)

    events = []
    for n, idle in enumerate(pauses):
        if n > 0 and idle > branch.STOP_GAP:
            events.append((cycle(n + release) + delay, 1, "run", k, None, None))
    for b, record in enumerate(records):
        events.append((cycle(record["decided"]) + delay, 2, "det", k, b, None))
        for j, sample in enumerate(record["captures"], start=1):
            events.append((cycle(sample) + delay, 3, "capture", k, b, j))
            ready = cycle(sample) + delay + branch.PROFILE_CYCLES + profile_delay
            events.append((ready, 4, "ready", k, b, j))
    return events


def lockstep(events, config, enable_writes):
    """Groups that prof_go starts, in order: (cycle, members {branch: bootstrap}, symbol, discarded).

    A start takes one of four tags when its window closes, and each start
    forms its groups from its own enabled members. One time-out runs at a
    time; while it runs, a start whose enabled members are all ready with one
    symbol index goes at once. A prof_go reaches the group's branches and
    every branch that no other start holds, and each branch that it reaches
    gives up its waiting profile. A group whose symbol index is not above
    the last one of its start is discarded.
    """
    events = sorted(events + [(cycle, 0, "enable", None, mask, None) for cycle, mask in enable_writes],
                    key=lambda event: event[:2])
    enable = config.enable
    member = [False] * BRANCHES
    tag = [0] * BRANCHES
    last_group = {}
    start = None
    waiting = [None] * BRANCHES
    timeout = None
    hold_until = 0.0
    groups = []

    def enabled(k):
        return (enable >> k) & 1

    def ready_of(s):
        return {k: waiting[k] for k in range(BRANCHES)
                if waiting[k] is not None and enabled(k) and member[k] and tag[k] == s}

    def start_members(s):
        return [k for k in range(BRANCHES) if member[k] and tag[k] == s and enabled(k)]

    def first_group(s):
        """The group of the start's lowest ready member's symbol index, and whether it is whole."""
        ready = ready_of(s)
        if not ready:
            return None, {}, False
        symbol = ready[min(ready)][1]
        group = {k: profile[0] for k, profile in ready.items() if profile[1] == symbol}
        return symbol, group, sorted(group) == start_members(s)

    def go(now, s, symbol, group):
        nonlocal timeout, hold_until
        discarded = s in last_group and symbol <= last_group[s]
        groups.append((now, group, symbol, discarded))
        if not discarded:
            last_group[s] = symbol
        for k in range(BRANCHES):
            held = HOLD_OTHER_STARTS and member[k] and enabled(k) and tag[k] != s
            if k in group or not held:
                waiting[k] = None
        if timeout is not None and timeout[2] == s:
            timeout = None
        hold_until = now + GO_HOLD

    def close(now):
        nonlocal start
        joined = start[2]
        start = None
        if not SEPARATE_STARTS:
            for k in range(BRANCHES):
                member[k] = False
        used = {tag[k] for k in range(BRANCHES) if member[k]}
        new = min(s for s in range(BRANCHES) if s not in used)
        for k in joined:
            member[k] = True
            tag[k] = new
        last_group.pop(new, None)

    def wait_group():
        s, symbol = timeout[2], timeout[3]
        return {k: profile[0] for k, profile in ready_of(s).items() if profile[1] == symbol}

    def evaluate(now):
        nonlocal timeout
        if timeout is not None and not wait_group():
            timeout = None
        if now < hold_until:
            return
        if timeout is not None:
            group = wait_group()
            if sorted(group) == start_members(timeout[2]) or now >= timeout[0] + timeout[1]:
                go(now, timeout[2], timeout[3], group)
                return
        for s in range(BRANCHES):
            if timeout is not None and timeout[2] == s:
                continue
            symbol, group, whole = first_group(s)
            if whole:
                go(now, s, symbol, group)
                return
        if timeout is None:
            for s in range(BRANCHES):
                symbol, group, whole = first_group(s)
                if group:
                    timeout = (now, min(config.go_timeout, TIMEOUT_LIMIT), s, symbol)
                    return

    position = 0
    while True:
        upcoming = events[position][0] if position < len(events) else None
        expiry = timeout[0] + timeout[1] if timeout is not None else None
        if expiry is not None and expiry < hold_until:
            expiry = hold_until
        wake = hold_until if hold_until > 0 else None
        closing = start[0] + start[1] if start is not None else None
        internal = min((t for t in (expiry, wake, closing) if t is not None), default=None)
        if internal is not None and (upcoming is None or internal < upcoming):
            if internal == closing:
                close(closing)
            if internal == wake:
                hold_until = 0.0
            evaluate(internal)
            continue
        if upcoming is None:
            break

        # Every event of one cycle takes effect before the lockstep looks.
        while position < len(events) and events[position][0] == upcoming:
            _, _, kind, k, b, j = events[position]
            position += 1
            if kind == "enable":
                enable = b
            elif kind == "run":
                waiting[k] = None
            elif kind == "det":
                waiting[k] = None
                member[k] = False
                if start is not None:
                    start[2].add(k)
                elif enabled(k):
                    start = (upcoming, min(config.go_timeout, TIMEOUT_LIMIT), {k})
            elif kind == "capture":
                if j > 1:
                    waiting[k] = None
            elif kind == "ready":
                waiting[k] = (b, j, upcoming)
        evaluate(upcoming)
    return groups


def enable_cycles(tuners, config):
    pauses = tuners[0][2]
    return [(ready_cycle(pauses, sample - config.release), mask) for sample, mask in config.enable_writes]


def group_outcomes(tuners, records, config, delays=(0.0,) * BRANCHES, profile_delay=0.0):
    events = []
    for k in range(BRANCHES):
        events += branch_events(k, tuners[k], records[k], config.release, delays[k], profile_delay)
    groups = []
    for cycle, members, symbol, discarded in lockstep(events, config, enable_cycles(tuners, config)):
        group = {"cycle": cycle, "symbol": symbol, "members": sorted(members), "records": members,
                 "discarded": discarded}
        group["weights"] = [records[k][b]["weight"] for k, b in sorted(members.items())]
        if not discarded:
            group.update(outcome([records[k][b]["profiles"][symbol - 1] for k, b in sorted(members.items())],
                                 [records[k][b]["weight"] for k, b in sorted(members.items())], config))
        groups.append(group)
    return groups


def group_summary(groups):
    return [(g["symbol"], tuple(sorted(g["records"].items())), g["discarded"],
             g.get("result"), g.get("bits"), g.get("bin")) for g in groups]


def result_summary(groups):
    return [(g["symbol"], g["result"], g["bits"], g["bin"]) for g in groups if not g["discarded"]]


def run_case(tuners, config, rearm_delay=branch.REARM_SAMPLES):
    """Run every branch over its tuner samples, then the lockstep and the combiner.

    tuners: list of (i, q, pauses) per branch. Sample numbers in the records
    count from the start of the tuner files, also when the reset is released
    later.
    """
    release = config.release
    if release:
        tuners = [(i[release:], q[release:], pauses[release:]) for i, q, pauses in tuners]
    registers = [0] * BRANCHES
    branches = []
    records = []
    for k, (i, q, pauses) in enumerate(tuners):
        unit = branch.Branch(i, q, pauses, config.symbols, config.det_threshold, rearm_delay)
        branch_records = []

        def on_estimate(weight, delay, k=k, unit=unit):
            if config.auto_offsets:
                registers[k] = next_offset(registers[k], delay, config.win_guard)
                unit.win_load(registers[k])
            elif k in config.written_offsets and registers[k] != config.written_offsets[k]:
                registers[k] = config.written_offsets[k]
                unit.win_load(registers[k])

        while True:
            record = unit.next_bootstrap(on_estimate)
            if record is None:
                break
            if release:
                record["n0"] += release
                record["decided"] += release
                record["captures"] = [sample + release for sample in record["captures"]]
                record["rejects"] = [sample + release for sample in record["rejects"]]
            branch_records.append(record)
        branches.append(unit)
        records.append(branch_records)

    # Timing of the design is known to a few hundred cycles, so every branch
    # is moved by half of GROUP_MARGIN either way, and the profiles by
    # PROFILE_MARGIN against the detections and CTRL writes, and every such
    # grouping must give the same results.
    full = [(i, q, pauses) for i, q, pauses in tuners]
    groups = group_outcomes(full, records, config)
    robust = True
    steady = True
    for moves in itertools.product((-GROUP_MARGIN / 2, 0, GROUP_MARGIN / 2), repeat=BRANCHES):
        for profile_delay in (-PROFILE_MARGIN, 0, PROFILE_MARGIN):
            other = group_outcomes(full, records, config, moves, profile_delay)
            robust &= result_summary(other) == result_summary(groups)
            steady &= group_summary(other) == group_summary(groups)
    for g in groups:
        g["robust"] = robust
        g["steady"] = steady
    return branches, records, groups
