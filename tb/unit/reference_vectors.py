#!/usr/bin/env python3
"""Vectors for the reference unit bench, computed bit for bit in integers.

Writes hex files for reference_tb.sv into build/reference/ (or --out) and
checks the constant tables written into the RTL against the same arithmetic.
"""

import argparse
import math
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bootstrap  # noqa: E402

# sequences
PN_SEED = 0x019D
PN_TAPS = 0xC003
ZC_ROOT = 137
ZC_LENGTH = 1499
HALF_BAND = 749
SIGN_SYMBOLS = 16
CHECKED_SYMBOLS = 4

# Symbol n's carriers above DC take outputs 749 n + 748 down to 749 n, so the
# upper cursor starts each pass 748 outputs ahead of the lower one.
JUMP_STEPS = HALF_BAND - 1

# exchange and stream
STEPS = 512
STREAM_POINTS = 2048

# first outputs of the generator from the seed, least significant bit first
PN_FIRST = [1, 0, 1, 1, 1, 0, 0, 1, 1, 0, 0, 0, 0, 0, 0, 0]


def pn_step(state):
    # Right-shifting register: the new bit 15 is the parity of bits 15, 14,
    # 1 and 0, and the output is bit 0 before the step.
    feedback = bin(state & PN_TAPS).count("1") & 1
    return (state >> 1) | (feedback << 15)


def pn_bits(count):
    state = PN_SEED
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        state = pn_step(state)
    return bits


def jump_rows():
    columns = []
    for c in range(16):
        state = 1 << c
        for _ in range(JUMP_STEPS):
            state = pn_step(state)
        columns.append(state)
    return [sum(((columns[c] >> b) & 1) << c for c in range(16)) for b in range(16)]


def zc_phase(i):
    return (ZC_ROOT * (i * (i + 1) // 2)) % ZC_LENGTH


def zc_index(u):
    return (u * 2798 + 2048) >> 12


def quarter_table():
    return [round(256 * math.sin(2 * math.pi * q / 1024)) for q in range(256)]


def cos_sin_direct(f):
    phase = 2 * math.pi * f / 1024
    return round(256 * math.cos(phase)), round(256 * math.sin(phase))


def cos_sin_table(f, table):
    # T(256) is not in the table; T(255) rounds to the same value
    quadrant, offset = f >> 8, f & 255
    rising, falling = table[offset], table[255 if offset == 0 else 256 - offset]
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


def sat(value, bits):
    low, high = -(1 << (bits - 1)), (1 << (bits - 1)) - 1
    return min(high, max(low, value))


def lane_bins(j):
    return [2 * j, 2 * j + 1024, 2 * j + 1, 2 * j + 1025]


def active(k):
    return 1 <= k <= 749 or 1299 <= k <= 2047


def sequence_index(k):
    return k + 749 if k <= 749 else k - 1299


def pack_points(points, bits):
    word = 0
    mask = (1 << bits) - 1
    for index, (re_part, im_part) in enumerate(points):
        word |= (((re_part & mask) << bits) | (im_part & mask)) << (2 * bits * index)
    return word


class Model:
    """Reference unit state across passes: PN signs, reference and stored carriers."""

    def __init__(self):
        self.signs = bootstrap.pn_signs(SIGN_SYMBOLS)
        self.table = quarter_table()
        self.stored = {}

    def sign(self, symbol, k):
        return int(self.signs[symbol][sequence_index(k)])

    def reference(self, k):
        cosine, sine = cos_sin_table(zc_index(zc_phase(sequence_index(k))), self.table)
        return cosine, -sine

    def estimate(self, k, carrier):
        x_re, x_im = carrier
        c_now = self.sign(0, k)
        r_re, r_im = self.reference(k)
        r_re, r_im = c_now * r_re, c_now * r_im
        # X times conj(R)
        v_re = x_re * r_re + x_im * r_im
        v_im = x_im * r_re - x_re * r_im
        return sat((v_re + 128) >> 8, 16), sat((v_im + 128) >> 8, 16)

    def run_pass(self, symbol, carriers):
        products = {}
        for k in range(2048):
            x_re, x_im = carriers[k]
            if not active(k):
                products[k] = (0, 0)
                continue
            c_now = self.sign(symbol, k)
            if symbol == 0:
                products[k] = self.estimate(k, carriers[k])
            else:
                s_re, s_im, c_prev = self.stored[k]
                v_re = (x_re * s_re + x_im * s_im) * c_now * c_prev
                v_im = (x_im * s_re - x_re * s_im) * c_now * c_prev
                products[k] = (sat((v_re + 2) >> 2, 16), sat((v_im + 2) >> 2, 16))
            self.stored[k] = (sat(x_re, 10), sat(x_im, 10), c_now)
        return products


def estimates(h):
    total = sum(abs(h[k][0]) + abs(h[k][1]) for k in range(2048) if active(k))
    spread = 0
    for k in range(0, 2048, 2):
        if active(k) and active(k + 1):
            spread += abs(h[k + 1][0] - h[k][0]) + abs(h[k + 1][1] - h[k][1])
    weight = min(255, (16 * total) // (spread + 1))
    return total, spread, weight


EARLIEST = 128


def first_path(stream):
    magnitude = [abs(i) + abs(q) for i, q in stream]
    peak = max(magnitude)
    for t in list(range(2048 - EARLIEST, 2048)) + list(range(0, 2048 - EARLIEST)):
        if 4 * magnitude[t] >= peak:
            return t, peak
    raise AssertionError("no point reaches a quarter of the peak")


def quotient(h):
    total, spread, _ = estimates(h)
    return (16 * total) // (spread + 1), (16 * total) // (spread + 2)


TUNE_BIN = 100


def tune(model, carriers, goal):
    # Move one carrier until the weight division meets a case that the
    # random cases miss: a quotient of 256 to 383, whose bit 7 is clear, or
    # one that N + 2 in place of N + 1 would change.
    h = {k: model.estimate(k, carriers[k]) if active(k) else (0, 0) for k in range(2048)}
    for value in range(0, 32768, 3):
        h[TUNE_BIN] = model.estimate(TUNE_BIN, (value, value // 3))
        low, high = quotient(h)
        if goal == "overflow" and 256 <= low <= 383:
            carriers[TUNE_BIN] = (value, value // 3)
            return
        if goal == "crossing" and low < 255 and low != high:
            carriers[TUNE_BIN] = (value, value // 3)
            return
    raise AssertionError(f"no carrier value meets the goal {goal}")


def reference_carriers(model):
    # The reference itself on every active carrier: the sync pass's estimate
    # is then c0 |R|^2 and each later product c_n c_(n-1) |R|^2, so the sign
    # of every carrier shows in the real part.
    return [model.reference(k) if active(k) else (0, 0) for k in range(2048)]


def channel(rng, taps):
    gains = []
    for _ in range(taps):
        gains.append(complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(2 * taps))
    delays = sorted(rng.sample(range(0, 40), taps))
    return [(g, d) for g, d in zip(gains, delays)]


def symbol_carriers(rng, model, symbol, paths, level, noise, shift, wild):
    carriers = []
    for k in range(2048):
        if rng.random() < wild or not active(k):
            carriers.append((rng.randint(-32768, 32767), rng.randint(-32768, 32767)))
            continue
        i = sequence_index(k)
        phase = -math.pi * ZC_ROOT * i * (i + 1) / ZC_LENGTH
        sent = complex(math.cos(phase), math.sin(phase)) * model.sign(symbol, k)
        m = k if k < 1024 else k - 2048
        gain = sum(g * complex(math.cos(-2 * math.pi * m * d / 2048),
                               math.sin(-2 * math.pi * m * d / 2048)) for g, d in paths)
        turn = complex(math.cos(-2 * math.pi * m * shift / 2048), math.sin(-2 * math.pi * m * shift / 2048))
        value = level * gain * sent * turn + complex(rng.gauss(0, noise), rng.gauss(0, noise))
        carriers.append((sat(round(value.real), 16), sat(round(value.imag), 16)))
    return carriers


def profile(rng, noise, paths):
    stream = [(rng.randint(-noise, noise), rng.randint(-noise, noise)) for _ in range(STREAM_POINTS)]
    for t, value in paths:
        stream[t] = value
    return stream


CASES = [
    # passes, stall, scans during the sync pass, channel taps, level, noise,
    # wild share, profile
    {"passes": 3, "stall": 0, "taps": 3, "level": 300, "noise": 40, "wild": 0.0,
     "profile": (500, [(1980, (3000, -1200)), (1981, (-2000, 400)), (5, (-9000, 7000)), (40, (6000, 100))])},
    {"passes": 4, "stall": 1, "taps": 1, "level": 250, "noise": 0, "wild": 0.0,
     "profile": (300, [(1930, (2000, 1000)), (20, (3000, 1000)), (21, (5000, 1000)), (22, (4000, 0)),
                       (100, (-12000, 4000))])},
    {"passes": 2, "stall": 1, "taps": 2, "level": 30000, "noise": 3000, "wild": 0.3,
     "profile": (40000, [(1920, (-65536, 65535)), (2047, (-65536, -65536)), (1923, (65535, 65535))])},
    {"passes": 1, "stall": 0, "taps": 1, "level": 250, "noise": 0, "wild": 0.0, "tune": "overflow",
     "profile": (100, [(0, (20000, 0)), (1000, (0, 30000)), (1919, (-9000, 0))])},
    {"passes": 1, "stall": 1, "taps": 2, "level": 250, "noise": 60, "wild": 0.0, "tune": "crossing",
     "profile": (100, [(2047, (-2, -7499)), (600, (30000, 1)), (1920, (6000, 0))])},
    {"passes": 2, "stall": 1, "overlap": 1, "taps": 2, "level": 400, "noise": 20, "wild": 0.0,
     "profile": (200, [(30, (-4000, -3000)), (1990, (1500, -250)), (1000, (-200, 9000))])},
    {"passes": 4, "stall": 0, "signs": 1, "taps": 1, "level": 0, "noise": 0, "wild": 0.0,
     "profile": (100, [(7, (20000, 0))])},
]


def write_hex(path, words, digits):
    path.write_text("".join(f"{w:0{digits}x}\n" for w in words))


def build(out, seed):
    rng = random.Random(seed)
    out.mkdir(parents=True, exist_ok=True)
    manifest = []
    summary = []
    model = Model()
    for number, case in enumerate(CASES):
        paths = channel(rng, case["taps"])
        shifts = [0] + [rng.randrange(2048) for _ in range(case["passes"] - 1)]
        for symbol in range(case["passes"]):
            if case.get("signs"):
                carriers = reference_carriers(model)
            else:
                carriers = symbol_carriers(rng, model, symbol, paths, case["level"], case["noise"],
                                           shifts[symbol], case["wild"])
            if symbol == 0 and "tune" in case:
                tune(model, carriers, case["tune"])
            products = model.run_pass(symbol, carriers)
            if symbol == 0:
                total, spread, weight = estimates(products)
            steps_in = [pack_points([carriers[k] for k in lane_bins(j)], 16) for j in range(STEPS)]
            steps_out = [pack_points([products[k] for k in lane_bins(j)], 16) for j in range(STEPS)]
            write_hex(out / f"case{number}_pass{symbol}_carriers.hex", steps_in, 32)
            write_hex(out / f"case{number}_pass{symbol}_products.hex", steps_out, 32)
        noise, paths_t = case["profile"]
        stream = profile(rng, noise, paths_t)
        delay, peak = first_path(stream)
        points = [pack_points([point], 17) for point in stream]
        write_hex(out / f"case{number}_stream.hex", points, 9)
        manifest.append((case["passes"] << 12) | (case.get("signs", 0) << 10) | (case.get("overlap", 0) << 9)
                        | (case["stall"] << 8) | weight)
        manifest.append(delay)
        summary.append(f"case {number}: passes {case['passes']} stall {case['stall']} "
                       f"S {total} N {spread} weight {weight} peak {peak} delay {delay} "
                       f"({delay - 2048 if delay >= 1024 else delay})")
    write_hex(out / "cases.hex", manifest, 4)
    signs = [int(model.sign(symbol, k) < 0) if active(k) else 0 for symbol in range(CHECKED_SYMBOLS) for k in range(2048)]
    write_hex(out / "signs.hex", signs, 1)
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


def check_tables():
    failures = 0
    table = quarter_table()
    for f in range(1024):
        if cos_sin_table(f, table) != cos_sin_direct(f):
            print(f"table identity fails at f = {f}")
            failures += 1

    zc_text = (ROOT / "rtl" / "reference_zc.sv").read_text()
    entries = {int(q): int(value) for q, value in re.findall(r"8'd(\d+)\s*:\s*sine\s*=\s*9'd(\d+);", zc_text)}
    if sorted(entries) != list(range(256)):
        print(f"sine table in the RTL has {len(entries)} entries, expected 256")
        failures += 1
    for q, value in entries.items():
        if q < 256 and value != table[q]:
            print(f"sine table entry {q}: RTL {value}, expected {table[q]}")
            failures += 1

    if pn_bits(16) != PN_FIRST:
        print(f"first PN outputs {pn_bits(16)}, expected {PN_FIRST}")
        failures += 1
    model_bits = [int(b) for b in bootstrap.pn_bits(ZC_LENGTH * 16)]
    if pn_bits(ZC_LENGTH * 16) != model_bits:
        print("PN outputs differ from the reference model's generator")
        failures += 1

    # symbol n: index i below DC takes output 749 n + i, index i above it
    # output 749 n + 1,498 - i
    bits = pn_bits(HALF_BAND * SIGN_SYMBOLS)
    model_signs = bootstrap.pn_signs(SIGN_SYMBOLS)
    for symbol in range(SIGN_SYMBOLS):
        for i in range(ZC_LENGTH):
            if i == HALF_BAND:
                continue
            output = HALF_BAND * symbol + (i if i < HALF_BAND else ZC_LENGTH - 1 - i)
            if model_signs[symbol][i] != 1 - 2 * bits[output]:
                print(f"model's sign of index {i} in symbol {symbol} is not that of output {output}")
                failures += 1

    pn_text = (ROOT / "rtl" / "reference_pn.sv").read_text()
    rows = {int(b): int(v, 16) for b, v in re.findall(r"4'd(\d+)\s*:\s*jump_row\s*=\s*16'h([0-9a-fA-F]+);", pn_text)}
    expected = jump_rows()
    if sorted(rows) != list(range(16)):
        print(f"jump matrix in the RTL has {len(rows)} rows, expected 16")
        failures += 1
    for b, value in rows.items():
        if b < 16 and value != expected[b]:
            print(f"jump row {b}: RTL {value:04x}, expected {expected[b]:04x}")
            failures += 1

    state = PN_SEED
    for _ in range(JUMP_STEPS):
        state = pn_step(state)
    jumped = sum((bin(PN_SEED & expected[b]).count("1") & 1) << b for b in range(16))
    if jumped != state:
        print("jump matrix does not match 750 steps of the register")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "reference")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--print-tables", action="store_true",
                        help="print the sine table and jump rows in RTL form")
    args = parser.parse_args()

    if args.print_tables:
        table = quarter_table()
        for q in range(256):
            print(f"      8'd{q}: sine = 9'd{table[q]};")
        for b, value in enumerate(jump_rows()):
            print(f"      4'd{b}: jump_row = 16'h{value:04x};")
        return 0

    # The vectors are written either way, so that the benches still show
    # what a wrong table does.
    failures = check_tables()
    build(args.out, args.seed)
    if failures:
        print(f"TABLE CHECK FAILED ({failures})")
        return 1
    print("tables match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
