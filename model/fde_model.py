# Andkhoy-FDE reference model

import math

POINTS = 256
HISTORY = 64
NEW_CHIPS = POINTS - HISTORY
PASSES = 8
CARRIERS = 2
CHIP_BITS = 12
SAMPLE_BITS = 16
WEIGHT_SHIFT = 14


# Fixed-point helpers

def saturate(value, bits=SAMPLE_BITS):
    limit = 1 << (bits - 1)
    return max(-limit, min(limit - 1, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


def check_range(value, bits, what):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise ValueError(f"{what} {value} does not fit {bits} bits")


# Twiddles

def twiddle(e):
    angle = 2 * math.pi * e / POINTS
    wr = math.floor(math.cos(angle) * 32768 + 0.5)
    wi = math.floor(-math.sin(angle) * 32768 + 0.5)
    return saturate(wr), saturate(wi)


TWIDDLES = [twiddle(e) for e in range(POINTS // 2)]


# Butterfly

def butterfly(a, b, e, inverse, halve):
    """Conjugate the twiddle of an inverse pass by the signs of the product terms.

    The stored value is never negated, so the conjugate of wi = -32768 (e = 64)
    acts as +32768 exactly.
    """
    sums = (a[0] + b[0], a[1] + b[1])
    if halve:
        sums = ((sums[0] + 1) >> 1, (sums[1] + 1) >> 1)

    dr = a[0] - b[0]
    di = a[1] - b[1]
    wr, wi = TWIDDLES[e]
    if inverse:
        products = (dr * wr + di * wi, di * wr - dr * wi)
    else:
        products = (dr * wr - di * wi, dr * wi + di * wr)

    shift = 16 if halve else 15
    total = (saturate(sums[0]), saturate(sums[1]))
    difference = tuple(saturate(round_shift(p, shift)) for p in products)
    return total, difference


# Passes

def forward_exponent(q, span):
    return (q % span) * (128 // span)


def inverse_exponent(q, span):
    return (bitrev8(q) % (128 // span)) * span


def run_pass(x, span, exponent, inverse, halve):
    result = list(x)
    for q in range(POINTS):
        if q & span:
            continue
        e = exponent(q, span)
        result[q], result[q + span] = butterfly(x[q], x[q + span], e, inverse, halve)
    return result


def forward_pass(x, s):
    return run_pass(x, 128 >> (s - 1), forward_exponent, False, s % 2 == 0)


def inverse_pass(x, s, exponent=inverse_exponent):
    """Take exponent(q, span) as a parameter so that a test can try another rule."""
    return run_pass(x, 1 << (s - 1), exponent, True, s % 2 == 0)


def fft_forward(x):
    for s in range(1, PASSES + 1):
        x = forward_pass(x, s)
    return x


def fft_inverse(spectrum, exponent=inverse_exponent):
    for s in range(1, PASSES + 1):
        spectrum = inverse_pass(spectrum, s, exponent)
    return spectrum


# Weighting

def complex_product(w, x):
    return w[0] * x[0] - w[1] * x[1], w[0] * x[1] + w[1] * x[0]


def weight_bin(x0, x1, w0, w1):
    p0 = complex_product(w0, x0)
    p1 = complex_product(w1, x1)
    return tuple(saturate(round_shift(a + b, WEIGHT_SHIFT)) for a, b in zip(p0, p1))


def weight_pass(spectrum0, spectrum1, weights):
    """Weight two spectra in position order; position p takes the weights of bin bitrev8(p)."""
    streams = ([], [])
    for p in range(POINTS):
        rows = weights[bitrev8(p)]
        for stream, (w0, w1) in zip(streams, rows):
            stream.append(weight_bin(spectrum0[p], spectrum1[p], w0, w1))
    return streams


def equalize_block(ant0, ant1, weights):
    streams = weight_pass(fft_forward(ant0), fft_forward(ant1), weights)
    return tuple(fft_inverse(stream)[HISTORY:] for stream in streams)


# Port words

def to_field(value, bits):
    check_range(value, bits, "value")
    return value & ((1 << bits) - 1)


def from_field(word, bits):
    word &= (1 << bits) - 1
    return word - (1 << bits) if word >> (bits - 1) else word


def pack_pair(pair, bits):
    return to_field(pair[0], bits) | to_field(pair[1], bits) << bits


def unpack_pair(word, bits):
    return from_field(word, bits), from_field(word >> bits, bits)


def pack_chip_in(ant0, ant1):
    return pack_pair(ant0, CHIP_BITS) | pack_pair(ant1, CHIP_BITS) << 2 * CHIP_BITS


def unpack_chip_in(word):
    return unpack_pair(word, CHIP_BITS), unpack_pair(word >> 2 * CHIP_BITS, CHIP_BITS)


def pack_word(even, odd):
    return pack_pair(even, SAMPLE_BITS) | pack_pair(odd, SAMPLE_BITS) << 32


def unpack_word(word):
    return unpack_pair(word, SAMPLE_BITS), unpack_pair(word >> 32, SAMPLE_BITS)


def pack_chip_out(s0, s1):
    return pack_word(s0, s1)


def unpack_chip_out(word):
    return unpack_word(word)


def pack_weight(w00, w01, w10, w11):
    return pack_word(w00, w01) | pack_word(w10, w11) << 64


def unpack_weight(word):
    return unpack_word(word) + unpack_word(word >> 64)


# Block-level streaming model

class Equalizer:
    def __init__(self):
        self.reset()

    def reset(self):
        """Model eq_rst_n, which also leaves every weight undefined until it is set again."""
        self.history = [None] * CARRIERS
        self.fresh = [[] for _ in range(CARRIERS)]
        self.weights = [[None] * POINTS for _ in range(CARRIERS)]

    def set_weight(self, carrier, bin, w00, w01, w10, w11):
        for weight in (w00, w01, w10, w11):
            for part in weight:
                check_range(part, SAMPLE_BITS, "weight part")
        self.weights[carrier][bin] = ((tuple(w00), tuple(w01)), (tuple(w10), tuple(w11)))

    def write_weight(self, address, data):
        self.set_weight(address >> 8, address & 0xFF, *unpack_weight(data))

    def collect_chip(self, carrier, ant0, ant1):
        """Take one chip; at the 192nd new chip return the block as (ant0 chips, ant1 chips).

        A block that the hardware drops is simply never passed to equalize(). Its
        chips still form the next block's history, as the ring keeps them.
        """
        for part in (*ant0, *ant1):
            check_range(part, CHIP_BITS, "chip part")
        fresh = self.fresh[carrier]
        fresh.append((tuple(ant0), tuple(ant1)))
        if len(fresh) < NEW_CHIPS:
            return None

        history = self.history[carrier] or [((0, 0), (0, 0))] * HISTORY
        chips = history + fresh
        self.history[carrier] = chips[NEW_CHIPS:]
        self.fresh[carrier] = []
        return [chip[0] for chip in chips], [chip[1] for chip in chips]

    def equalize(self, carrier, block):
        """Equalize a block with the carrier's weights as they stand now."""
        weights = self.weights[carrier]
        if None in weights:
            missing = weights.index(None)
            raise ValueError(f"carrier {carrier} bin {missing} has no weight since reset")
        stream0, stream1 = equalize_block(block[0], block[1], weights)
        return list(zip(stream0, stream1))

    def push_chip(self, carrier, ant0, ant1):
        """Return the block's output at its 192nd new chip, with the weights of that moment.

        The hardware takes the weights when the block's weighting pass starts. Use
        collect_chip() and equalize() where a test must choose that moment.
        """
        block = self.collect_chip(carrier, ant0, ant1)
        if block is None:
            return None
        return self.equalize(carrier, block)
