"""Synthetic tape read-back signal for the Kankakee-VTR cases."""

import math
import random

SYMBOLS = 512
PREAMBLE = 16
POSTAMBLE = 48


def random_bits(seed, count=PREAMBLE + SYMBOLS + POSTAMBLE):
    generator = random.Random(seed)
    return [generator.getrandbits(1) for _ in range(count)]


def pulse(t, rolloff):
    """Raised-cosine pulse, one at t = 0 and zero at every other whole symbol."""
    if t == 0.0:
        return 1.0
    edge = 2.0 * rolloff * t
    if abs(abs(edge) - 1.0) < 1e-9:
        return math.pi / 4.0 * math.sin(math.pi / (2.0 * rolloff)) / (math.pi / (2.0 * rolloff))
    return math.sin(math.pi * t) / (math.pi * t) * math.cos(math.pi * rolloff * t) / (1.0 - edge * edge)


def render(bits, rate, offset, count, levels=(-64, 0, 64), noise=0.0, seed=0,
           rolloff=0.25, span=16):
    """Samples x[0] to x[count-1] of the 1+D read-back of bits.

    bits[i] is the bit of symbol i - PREAMBLE, whose ideal sampling instant is
    at sample position offset + (i - PREAMBLE) * rate.
    """
    amplitudes = [levels[bits[i] + (bits[i - 1] if i else 0)] for i in range(len(bits))]
    generator = random.Random(seed ^ 0x5EED)
    samples = []
    for n in range(count):
        t = (n - offset) / rate + PREAMBLE
        centre = math.floor(t)
        value = 0.0
        for i in range(max(0, centre - span), min(len(bits), centre + span + 1)):
            value += amplitudes[i] * pulse(t - i, rolloff)
        if noise:
            value += generator.gauss(0.0, noise)
        samples.append(max(-128, min(127, math.floor(value + 0.5))))
    return samples


def pack_beats(samples):
    """Four samples a beat, the earliest in bits 7:0."""
    if len(samples) % 4:
        raise ValueError("sample count must be a multiple of four")
    return [sum((samples[4 * w + n] & 0xFF) << (8 * n) for n in range(4))
            for w in range(len(samples) // 4)]
