"""Tone generator samples, bit-exact with rtl/iqc_tone_gen.v."""

from .cordic import cordic

SAMPLES = 1024


def increment(freq):
    """Phase step of frequency word F (20-bit signed): sign_extend(F) << 12, mod 2**32."""
    signed = ((freq & 0xFFFFF) ^ 0x80000) - 0x80000
    return (signed << 12) & 0xFFFFFFFF


def scale(value, amplitude):
    return (value * amplitude) >> 8


def tone_sample(freq, amplitude, n):
    """(I, Q) of tone sample n, n = 0 being the first sample after the strobe."""
    cos, sin = cordic((n * increment(freq)) & 0xFFFFFFFF)
    return scale(cos, amplitude & 0xFF), scale(sin, amplitude & 0xFF)


def tone_samples(freq, amplitude, count, first=0):
    return [tone_sample(freq, amplitude, n) for n in range(first, first + count)]


def tone_period(freq, amplitude):
    """The first 1,024 samples, one period for a frequency word on the grid."""
    return tone_samples(freq, amplitude, SAMPLES)


def tone_word(sample):
    """tone_data value {I[15:0], Q[15:0]} of an (I, Q) sample."""
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)
