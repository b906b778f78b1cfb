"""Transmitted bootstrap of ATSC A/321: sequences, carriers, symbols and the signaling shift."""

import numpy as np

# Figures from ATSC A/321, System Discovery and Signaling, section 5 (bootstrap
# signal structure, frequency-domain sequence, cyclic shift)
ZC_ROOT = 137
ZC_LENGTH = 1499
PN_SEED = 0x019D

FFT_SIZE = 2048
SYMBOL_SAMPLES = 3072
PART_A = 2048
PART_B = 504
PART_C = 520
HALF_BAND = 749
SYNC_A_START = PART_C
SIGNALING_A_START = PART_B + PART_C
SYNC_TO_FIRST = SYMBOL_SAMPLES + SIGNALING_A_START - SYNC_A_START


# PN generator
#
# The state r[15:0] starts at the seed, so r[0] is the seed's LSB. Output t is
# r[0] of the state after t steps (output 0 is the seed's LSB). One step forms
# f = r[0] ^ r[1] ^ r[14] ^ r[15] and shifts right: r = {f, r[15:1]}. The output
# then obeys s[t + 16] = s[t + 15] ^ s[t + 14] ^ s[t + 1] ^ s[t], which is the
# polynomial x^16 + x^15 + x^14 + x + 1.
def pn_bits(count, seed=PN_SEED):
    state = seed & 0xFFFF
    bits = np.empty(count, dtype=np.int64)
    for t in range(count):
        bits[t] = state & 1
        feedback = (state ^ (state >> 1) ^ (state >> 14) ^ (state >> 15)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def pn_output(symbol, i):
    """Generator output that gives the sign of sequence index i in a symbol (-1 for DC).

    A symbol takes 749 outputs. They run up the indices below DC and back
    down from the top, so carriers -m and +m share one sign.
    """
    i = np.asarray(i)
    mirrored = np.where(i < HALF_BAND, i, ZC_LENGTH - 1 - i)
    return np.where(i == HALF_BAND, -1, HALF_BAND * symbol + mirrored)


def pn_signs(symbols, seed=PN_SEED):
    """Sign c_n(i) = 1 - 2 p for symbols 0 .. symbols - 1, shape (symbols, 1499); DC gets +1."""
    outputs = [pn_output(n, np.arange(ZC_LENGTH)) for n in range(symbols)]
    bits = pn_bits(max(int(output.max()) for output in outputs) + 1, seed)
    signs = np.ones((symbols, ZC_LENGTH), dtype=np.int64)
    for n, output in enumerate(outputs):
        active = output >= 0
        signs[n, active] = 1 - 2 * bits[output[active]]
    return signs


def zadoff_chu():
    i = np.arange(ZC_LENGTH, dtype=np.int64)
    u = (ZC_ROOT * (i * (i + 1) // 2)) % ZC_LENGTH
    return np.exp(-2j * np.pi * u / ZC_LENGTH)


# Carrier map
def bin_of_index(i):
    """Transform bin of sequence index i (carrier m = i - 749)."""
    return (np.asarray(i) - HALF_BAND) % FFT_SIZE


def index_of_bin(k):
    """Sequence index of bin k, or -1 where the bin is not active."""
    k = np.asarray(k)
    index = np.where(k <= HALF_BAND, k + HALF_BAND, k - (FFT_SIZE - HALF_BAND))
    active = ((k >= 1) & (k <= HALF_BAND)) | (k >= FFT_SIZE - HALF_BAND)
    return np.where(active, index, -1)


def carriers(signs):
    """Frequency-domain symbol from one row of PN signs; the DC carrier stays zero."""
    values = zadoff_chu() * signs
    values[HALF_BAND] = 0
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    spectrum[bin_of_index(np.arange(ZC_LENGTH))] = values
    return spectrum


# Signaling shift
def gray_encode(bits):
    return bits ^ (bits >> 1)


def gray_decode(code, width):
    bits = 0
    for i in range(width - 1, -1, -1):
        above = (bits >> (i + 1)) & 1
        bits |= (((code >> i) & 1) ^ above) << i
    return bits


def relative_shift(bits, signal_bits):
    """R of a symbol: the bits' Gray decoding on top, then the half step."""
    shift = gray_decode(bits, signal_bits) << (11 - signal_bits)
    if signal_bits < 11:
        shift |= 1 << (10 - signal_bits)
    return shift


# Time-domain symbols
def a_part(spectrum, shift):
    """Unit-power A part, advanced cyclically by shift samples."""
    base = np.fft.ifft(spectrum) * FFT_SIZE / np.sqrt(ZC_LENGTH - 1)
    return np.roll(base, -shift)


def sync_b(a):
    n = np.arange(PART_B)
    return a[FFT_SIZE - PART_B:] * np.exp(2j * np.pi * (n + PART_C) / FFT_SIZE)


def signaling_b(a):
    n = np.arange(PART_B)
    return a[FFT_SIZE - PART_C:FFT_SIZE - PART_C + PART_B] * np.exp(-2j * np.pi * (n - PART_C) / FFT_SIZE)


def sync_symbol(a):
    return np.concatenate([a[-PART_C:], a, sync_b(a)])


def signaling_symbol(a):
    return np.concatenate([signaling_b(a), a[-PART_C:], a])


def bootstrap(bit_words, signal_bits, seed=PN_SEED):
    """Float bootstrap of one sync and len(bit_words) signaling symbols.

    Returns the samples and the absolute shift of each symbol.
    """
    symbols = len(bit_words) + 1
    signs = pn_signs(symbols, seed)
    shifts = [0]
    for bits in bit_words:
        shifts.append((shifts[-1] + relative_shift(bits, signal_bits)) % FFT_SIZE)

    pieces = []
    for n in range(symbols):
        a = a_part(carriers(signs[n]), shifts[n])
        if n == symbols - 1:
            a = -a
        pieces.append(sync_symbol(a) if n == 0 else signaling_symbol(a))
    return np.concatenate(pieces), shifts


def a_end(symbol):
    """Offset of the last A sample of a symbol from the start of its bootstrap."""
    if symbol == 0:
        return SYNC_A_START + PART_A - 1
    return SYMBOL_SAMPLES * symbol + SIGNALING_A_START + PART_A - 1
