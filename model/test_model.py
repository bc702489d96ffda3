# Reference model tests

import math

import numpy as np
import pytest

from model import fde_model as fde

POSITION_BIN = [fde.bitrev8(p) for p in range(256)]
ONE = (16384, 0)
ZERO = (0, 0)
IDENTITY = [((ONE, ZERO), (ZERO, ONE))] * 256
SWAP = [((ZERO, ONE), (ONE, ZERO))] * 256


# Helpers

def to_complex(samples):
    return np.array([complex(i, q) for i, q in samples])


def random_samples(seed, low, high, count=256):
    values = np.random.default_rng(seed).integers(low, high, (count, 2))
    return [(int(i), int(q)) for i, q in values]


def qpsk(seed, amplitude):
    signs = np.random.default_rng(seed).choice([-1, 1], (256, 2))
    return [(int(i) * amplitude, int(q) * amplitude) for i, q in signs]


def tone(bin, amplitude, phase=0.0):
    angles = [2 * math.pi * bin * n / 256 + phase for n in range(256)]
    return [(round(amplitude * math.cos(a)), round(amplitude * math.sin(a))) for a in angles]


# Bound on the 2-norm, over 256 outputs, of one transform's error against the
# exact DFT scaled by 1/16. A pass rounds each part by at most 1/2, which adds
# at most 8 (differences only) or 11.3 (halving pass, every sample). Each later
# pass scales an error by sqrt(2), or by 1/sqrt(2) when it halves, so rounding
# adds up to 4 * 11.3 + 4 * 8 / sqrt(2) = 68. The twiddle error of at most
# 2^-15 adds norm / 4096 over the eight passes, and 1% covers the second order.
def error_bound(norm):
    return 1.01 * (68 + norm / 4096)


def error_norm(samples, reference):
    return np.linalg.norm(to_complex(samples) - reference)


@pytest.fixture
def clips(monkeypatch):
    seen = []
    exact = fde.saturate

    def record(value, bits=16):
        result = exact(value, bits)
        if result != value:
            seen.append(value)
        return result

    monkeypatch.setattr(fde, "saturate", record)
    return seen


# Twiddles

def test_twiddle_rom():
    assert fde.twiddle(0) == (32767, 0)
    assert fde.twiddle(32) == (23170, -23170)
    assert fde.twiddle(64) == (0, -32768)
    assert fde.twiddle(96) == (-23170, -23170)

    # Keep every value clear of a rounding tie so that no math library can flip it
    for e in range(128):
        exact = 32768 * np.exp(-2j * np.pi * e / 256)
        for stored, part in zip(fde.twiddle(e), (exact.real, exact.imag)):
            assert abs(part % 1 - 0.5) > 1e-3
            assert abs(stored - part) < 0.5 or (e == 0 and stored == 32767)


# Transforms against the DFT

def test_forward_matches_dft(clips):
    x = random_samples(1, -2048, 2048)
    reference = np.fft.fft(to_complex(x)) / 16
    spectrum = fde.fft_forward(x)
    assert error_norm(spectrum, reference[POSITION_BIN]) < error_bound(np.linalg.norm(reference))
    assert not clips


def test_inverse_matches_dft(clips):
    spectrum = random_samples(2, -8192, 8192)
    natural = np.zeros(256, complex)
    natural[POSITION_BIN] = to_complex(spectrum)
    reference = np.fft.ifft(natural) * 16
    result = fde.fft_inverse(spectrum)
    assert error_norm(result, reference) < error_bound(np.linalg.norm(natural))
    assert not clips


def plan_exponent(q, span):
    return (fde.bitrev8(q) % span) * (128 // span)


def bin_one_error(exponent):
    spectrum = [ZERO] * 256
    spectrum[128] = (16000, 0)
    expected = 1000 * np.exp(2j * np.pi * np.arange(256) / 256)
    result = fde.fft_inverse(spectrum, exponent)
    return error_norm(result, expected), error_bound(16000)


def test_inverse_exponent_rotates_bin_one():
    error, bound = bin_one_error(fde.inverse_exponent)
    assert error < bound


def test_plan_exponent_is_detected():
    error, bound = bin_one_error(plan_exponent)
    assert error > 100 * bound


# Butterfly corners

def test_conjugate_of_twiddle_64():
    assert fde.butterfly((16376, 0), (-16376, 0), 64, True, False) == ((0, 0), (0, 32752))
    assert fde.butterfly((0, 16376), (0, -16376), 64, True, False) == ((0, 0), (-32752, 0))
    assert fde.butterfly((16384, 0), (-16384, 0), 64, True, False) == ((0, 0), (0, 32767))
    assert fde.butterfly((16376, 0), (-16376, 0), 64, False, False) == ((0, 0), (0, -32752))


def test_butterfly_rounding_and_saturation():
    assert fde.butterfly((3, -3), (0, 0), 0, False, True) == ((2, -1), (1, -1))
    assert fde.butterfly((32767, -32768), (1, -1), 0, False, False)[0] == (32767, -32768)
    assert fde.butterfly((32767, 0), (32767, 0), 0, False, True)[0] == (32767, 0)
    assert fde.butterfly((32767, 0), (-32768, 0), 0, False, False)[1] == (32767, 0)


# Identity weights

CHAINS = {
    "random_qpsk": (qpsk(3, 1024), qpsk(4, 1024)),
    "full_scale_dc": ([(2047, -2048)] * 256, [(-2048, 2047)] * 256),
    "full_scale_tone": (tone(5, 2047), tone(77, 2047, 0.3)),
    "full_scale_qpsk": (qpsk(5, 2047), qpsk(6, 2047)),
}


@pytest.mark.parametrize("name", CHAINS)
def test_identity_returns_input(name, clips):
    ant0, ant1 = CHAINS[name]
    stream0, stream1 = fde.equalize_block(ant0, ant1, IDENTITY)
    for stream, chips in ((stream0, ant0), (stream1, ant1)):
        reference = to_complex(chips[64:])
        assert error_norm(stream, reference) < 2 * error_bound(np.linalg.norm(to_complex(chips)))
    assert not clips


def test_swap_crosses_streams():
    ant0, ant1 = CHAINS["random_qpsk"]
    stream0, stream1 = fde.equalize_block(ant0, ant1, SWAP)
    bound = 2 * error_bound(np.linalg.norm(to_complex(ant0)))
    assert error_norm(stream0, to_complex(ant1[64:])) < bound
    assert error_norm(stream1, to_complex(ant0[64:])) < bound


def test_weights_follow_natural_bin():
    wanted = tone(3, 1000)
    mixed = [(a[0] + b[0], a[1] + b[1]) for a, b in zip(wanted, tone(40, 1000))]
    weights = [((ZERO, ZERO), (ZERO, ZERO))] * 256
    weights[3] = ((ONE, ZERO), (ZERO, ZERO))
    stream0, stream1 = fde.equalize_block(mixed, mixed, weights)
    bound = 2 * error_bound(np.linalg.norm(to_complex(mixed)))
    assert error_norm(stream0, to_complex(wanted[64:])) < bound
    assert stream1 == [ZERO] * 192


# Weight rounding and saturation

@pytest.mark.parametrize("x0, x1, w0, w1, expected", [
    ((8192, 0), ZERO, (1, 0), ZERO, (1, 0)),
    ((-8192, 0), ZERO, (1, 0), ZERO, (0, 0)),
    ((-8193, 0), ZERO, (1, 0), ZERO, (-1, 0)),
    ((8191, 8192), ZERO, (1, 0), ZERO, (0, 1)),
    ((8192, 0), (8192, 0), (1, 0), (1, 0), (1, 0)),
    ((8192, 0), (0, 8192), (0, 1), (1, 0), (0, 1)),
    ((-32768, 12345), (32767, -1), ONE, ZERO, (-32768, 12345)),
])
def test_weight_rounding(x0, x1, w0, w1, expected):
    assert fde.weight_bin(x0, x1, w0, w1) == expected


@pytest.mark.parametrize("x0, x1, w0, w1, expected", [
    ((32767, 0), (32767, 0), (32767, 0), (32767, 0), (32767, 0)),
    ((32767, 0), (32767, 0), (-32768, 0), (-32768, 0), (-32768, 0)),
    ((0, -32768), ZERO, (0, -32768), ZERO, (-32768, 0)),
    ((-32768, -32768), ZERO, (-32768, -32768), ZERO, (0, 32767)),
    ((16384, 0), (-16384, 0), (32767, 0), (32767, 0), (0, 0)),
])
def test_weight_saturation(x0, x1, w0, w1, expected):
    assert fde.weight_bin(x0, x1, w0, w1) == expected


# Streaming model

def load_identity(equalizer):
    for carrier in range(2):
        for bin in range(256):
            equalizer.set_weight(carrier, bin, ONE, ZERO, ZERO, ONE)


def push_block(equalizer, carrier, ant0, ant1):
    results = [equalizer.push_chip(carrier, a, b) for a, b in zip(ant0, ant1)]
    assert results[:-1] == [None] * 191
    return results[-1]


def test_streaming_keeps_history():
    equalizer = fde.Equalizer()
    load_identity(equalizer)
    ant0 = random_samples(7, -2048, 2048, 576)
    ant1 = random_samples(8, -2048, 2048, 576)
    padded0 = [ZERO] * 64 + ant0
    padded1 = [ZERO] * 64 + ant1
    for block in range(3):
        new = slice(192 * block, 192 * block + 192)
        output = push_block(equalizer, 1, ant0[new], ant1[new])
        window = slice(192 * block, 192 * block + 256)
        expected = fde.equalize_block(padded0[window], padded1[window], IDENTITY)
        assert output == list(zip(*expected))


def test_reset_restarts_history_and_weights():
    equalizer = fde.Equalizer()
    load_identity(equalizer)
    ant0, ant1 = CHAINS["full_scale_qpsk"]
    first = push_block(equalizer, 0, ant0[:192], ant1[:192])
    push_block(equalizer, 0, ant0[64:], ant1[64:])

    equalizer.reset()
    block = [equalizer.collect_chip(0, a, b) for a, b in zip(ant0[:192], ant1[:192])][-1]
    with pytest.raises(ValueError):
        equalizer.equalize(0, block)
    load_identity(equalizer)
    assert equalizer.equalize(0, block) == first


# Port words

def test_port_packing():
    assert fde.pack_chip_in((-1, 1), (2047, -2048)) == 0x800_7FF_001_FFF
    assert fde.unpack_chip_in(0x800_7FF_001_FFF) == ((-1, 1), (2047, -2048))
    assert fde.unpack_chip_out(0x8000_7FFF_0001_FFFF) == ((-1, 1), (32767, -32768))
    assert fde.pack_chip_out((-1, 1), (32767, -32768)) == 0x8000_7FFF_0001_FFFF

    word = fde.pack_weight((1, 2), (3, 4), (5, 6), (-1, -32768))
    assert word == 0x8000_FFFF_0006_0005_0004_0003_0002_0001
    assert fde.unpack_weight(word) == ((1, 2), (3, 4), (5, 6), (-1, -32768))
    with pytest.raises(ValueError):
        fde.pack_chip_in((2048, 0), ZERO)


def test_weight_port_address():
    equalizer = fde.Equalizer()
    equalizer.write_weight(0x1_05, fde.pack_weight(ONE, (1, 2), (3, 4), ONE))
    assert equalizer.weights[1][5] == ((ONE, (1, 2)), ((3, 4), ONE))
    assert equalizer.weights[0][5] is None
