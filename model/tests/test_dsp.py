"""CORDIC, tone generator and correlator reference functions."""

import math
import random

import numpy as np
import pytest

from iqc_model import correlator, cordic, tone

AMPLITUDE = 32000

# Worst error of either output against AMPLITUDE * cos or sin of the exact 32-bit phase,
# in output LSBs. The model reaches 1.84 over all 2**24 inputs that differ in bits 31:8.
ERROR_BOUND = 1.9

GRID_BINS = (1, 2, 3, -5, 64, 100, -256, 511, -511)


def test_cordic_known_values():
    assert cordic.cordic(0) == (32000, 0)
    assert cordic.cordic(0x40000000) == (1, 32001)
    assert cordic.cordic(0x80000000) == (-32000, 1)
    assert cordic.cordic(0x20000000) == (22627, 22628)


def test_cordic_array_matches_scalar():
    generator = random.Random(7)
    phases = [generator.getrandbits(32) for _ in range(3000)] + [i << 22 for i in range(1024)]
    cos, sin = cordic.cordic_array(phases)
    for index, phase in enumerate(phases):
        assert (int(cos[index]), int(sin[index])) == cordic.cordic(phase)


def test_cordic_error_and_widths_every_input():
    worst = 0.0
    chunk = 1 << 20
    for start in range(0, 1 << 24, chunk):
        top = np.arange(start, start + chunk, dtype=np.int64)
        # bits 7:0 are ignored, so the worst case of each input is at 0 or 0xFF
        for low in (0, 0xFF):
            phases = (top << 8) | low
            cos, sin = cordic.cordic_array(phases)
            angle = 2 * np.pi * phases / 2.0**32
            worst = max(worst,
                        float(np.abs(cos - AMPLITUDE * np.cos(angle)).max()),
                        float(np.abs(sin - AMPLITUDE * np.sin(angle)).max()))
    assert worst < ERROR_BOUND
    assert worst > 1.0


def test_cordic_outputs_stay_in_16_bits():
    cos, sin = cordic.cordic_array(np.arange(0, 1 << 24, 7, dtype=np.int64) << 8)
    assert max(int(cos.max()), int(sin.max())) <= 32001
    assert min(int(cos.min()), int(sin.min())) >= -32001


def test_cordic_width_check_fires():
    saved = cordic.X_INIT
    cordic._START = tuple((x * 2, y * 2) for x, y in cordic._START)
    try:
        with pytest.raises(OverflowError):
            cordic.cordic(0x10000000)
    finally:
        cordic._START = ((saved, 0), (0, saved), (-saved, 0), (0, -saved))


def test_increment():
    assert tone.increment(1024) == 0x00400000
    assert tone.increment(-1024) == 0xFFC00000
    assert tone.increment(0xFFC00) == 0xFFC00000
    assert tone.increment(-0x80000) == 0x80000000


def test_tone_scaling():
    assert tone.tone_sample(1024, 255, 0) == ((32000 * 255) >> 8, 0)
    assert tone.tone_sample(1024, 0, 5) == (0, 0)
    # floor, not truncation toward zero
    assert tone.scale(-1, 1) == -1


@pytest.mark.parametrize("amplitude", (1, 128, 255))
@pytest.mark.parametrize("bin_index", GRID_BINS)
def test_tone_is_periodic_in_1024(bin_index, amplitude):
    freq = bin_index * 1024
    samples = tone.tone_samples(freq, amplitude, 2048)
    assert samples[:1024] == samples[1024:]


def test_tone_off_grid_is_not_periodic():
    samples = tone.tone_samples(1024 + 1, 255, 2048)
    assert samples[:1024] != samples[1024:]


def periodic_capture(freq, amplitude, v_start, image):
    """1,024 samples of the tone plus image * conj(tone), starting at index v_start."""
    period = tone.tone_samples(freq, amplitude, 1024)
    image_re, image_im = image
    stream = []
    for x_re, x_im in period:
        stream.append((x_re + ((image_re * x_re + image_im * x_im) >> 15),
                       x_im + ((image_im * x_re - image_re * x_im) >> 15)))
    return [stream[(v_start + j) % 1024] for j in range(1024)]


@pytest.mark.parametrize("bin_index", (1, 3, -5, 100, 511, -511))
def test_correlator_sums_do_not_depend_on_start(bin_index):
    freq = bin_index * 1024
    reference_sums = correlator.correlate(periodic_capture(freq, 200, 0, (330, -120)), freq, 0)
    for v_start in (1, 2, 357, 511, 512, 1000, 1023, 1024 + 77, 5 * 1024 + 3):
        samples = periodic_capture(freq, 200, v_start, (330, -120))
        assert correlator.correlate(samples, freq, v_start) == reference_sums


def test_correlator_sums_depend_on_start_off_grid():
    freq = 3 * 1024 + 17
    first = correlator.correlate(periodic_capture(freq, 200, 0, (0, 0)), freq, 0)
    second = correlator.correlate(periodic_capture(freq, 200, 357, (0, 0)), freq, 357)
    assert first != second


def test_correlator_measures_tone_and_image():
    freq = 7 * 1024
    image = (328, 0)
    t_re, t_im, i_re, i_im = correlator.correlate(periodic_capture(freq, 255, 0, image), freq, 0)
    expected_tone = 1024 * AMPLITUDE * (AMPLITUDE * 255 // 256)
    assert abs(t_re - expected_tone) < expected_tone * 1e-3
    assert abs(t_im) < expected_tone * 1e-3
    # image at 328 / 32768 of the tone
    assert abs(i_re / t_re - image[0] / 32768) < 1e-4
    assert abs(i_im / t_re) < 1e-4


def test_correlator_rejects_short_capture():
    with pytest.raises(ValueError):
        correlator.correlate([(0, 0)] * 1023, 1024, 0)
