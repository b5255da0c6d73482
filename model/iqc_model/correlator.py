"""Correlator sums of one capture, bit-exact with rtl/iqc_correlator.v."""

from .cordic import cordic
from .tone import SAMPLES, increment

ACCUMULATOR_BITS = 44


def reference(freq, v_start):
    """Reference (cos, sin) of the capture's samples, v_start taken mod 1024 as the RTL gets it."""
    step = increment(freq)
    phase = ((v_start & 0x3FF) * step) & 0xFFFFFFFF
    values = []
    for _ in range(SAMPLES):
        values.append(cordic(phase))
        phase = (phase + step) & 0xFFFFFFFF
    return values


def correlate(samples, freq, v_start):
    """(T_re, T_im, I_re, I_im) of 1,024 (re, im) samples, the first one at index v_start."""
    if len(samples) != SAMPLES:
        raise ValueError(f"a capture holds {SAMPLES} samples, got {len(samples)}")
    t_re = t_im = i_re = i_im = 0
    for (x_re, x_im), (cos, sin) in zip(samples, reference(freq, v_start)):
        p1 = x_re * cos
        p2 = x_im * sin
        p3 = x_im * cos
        p4 = x_re * sin
        t_re += p1 + p2
        t_im += p3 - p4
        i_re += p1 - p2
        i_im += p3 + p4
    limit = 1 << (ACCUMULATOR_BITS - 1)
    for value in (t_re, t_im, i_re, i_im):
        if not -limit <= value < limit:
            raise OverflowError(f"correlator sum {value} does not fit {ACCUMULATOR_BITS} bits")
    return t_re, t_im, i_re, i_im
