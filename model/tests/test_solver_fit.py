"""Per-tone solver and fit reference functions."""

import numpy as np
import pytest

from iqc_model import fit, solver

# Tolerances of the fit, in coefficient LSBs (Q1.22) or as a share of the largest tap
SAME_SYSTEM_SPREAD_LSB = 16
SAME_SYSTEM_BAND100_LSB = 32
EXACT_BASIS_SHARE = 2.0 ** -9

BAND100_BINS = 69


def sums(t_re, t_im, i_re, i_im):
    return tuple(value & ((1 << 44) - 1) for value in (t_re, t_im, i_re, i_im))


def entry_field(entry, low, bits, signed=False):
    value = entry >> low & ((1 << bits) - 1)
    if signed and value >> (bits - 1):
        value -= 1 << bits
    return value


def test_image_at_minus_60_dbc():
    # Tone 2**22 in T24 at 0 and 90 degrees; b_tx = 8,388 (0.001, -60 dBc), b_rx = 4,194 (1 + j)
    slot0 = sums(1 << 38, 0, 6291 << 16, 2097 << 16)
    slot1 = sums(0, 1 << 38, 2097 << 16, 2097 << 16)
    kappa, third, entry = solver.result([slot0, slot1], 0x19000, 2, False, 0x8000)
    assert kappa == 0xFFFF and not third
    assert entry_field(entry, 0, 24, True) == 8388
    assert entry_field(entry, 24, 24, True) == 0
    assert entry_field(entry, 48, 24, True) == 4194
    assert entry_field(entry, 72, 24, True) == 4194
    assert entry_field(entry, 96, 16, True) == 49       # rho0.re = 12,582
    assert entry_field(entry, 112, 16, True) == 16      # rho0.im = 4,194
    assert entry_field(entry, 128, 16, True) == -17     # rho1.re = -4,194, floor
    assert entry_field(entry, 144, 16, True) == 16
    assert entry_field(entry, 160, 32) == 0
    assert entry_field(entry, 192, 16) == 0xFFFF
    assert entry_field(entry, 208, 4) == 0b0001         # VALID only
    assert entry_field(entry, 212, 2) == 2
    assert entry_field(entry, 224, 20) == 0x19000
    assert entry >> 244 == 0 and entry_field(entry, 214, 10) == 0
    assert solver.entry_terms(entry) == (8388 << 24, (4194 << 24) | 4194)


def test_saturating_tone():
    # T24 of slot 0 clamps to 2**23 - 1 and I24 to -2**23, so rho0.re = floor(-2**46 / (2**23 - 1))
    # clamps to -2**23. kappa = floor(2**56 / (2**23 - 1)**2) = 1,024 asks for slot 2.
    slot0 = sums(1 << 40, 0, -(1 << 40), 0)
    slot1 = sums(1 << 36, 0, 0, 0)
    slot2 = sums(1 << 36, 1 << 36, 0, 0)
    kappa, third = solver.decide(slot0, slot1, 0x8000)
    assert (kappa, third) == (1024, True)
    kappa, third, entry = solver.result([slot0, slot1, slot2], 0x400, 1, True, 0x8000)
    assert entry_field(entry, 96, 16, True) == -(1 << 15)
    assert entry_field(entry, 192, 16) == 1024
    assert entry_field(entry, 208, 4) == 0b1111         # VALID, THREE, DEFERRED, SAT
    # s = (-2**23, 0), t = (-2**23, 0): b_tx.re = -3 * 2**20, b_rx.re = -2**22 - 2**20... floors exact
    assert entry_field(entry, 0, 24, True) == (3 * -(1 << 23)) >> 3
    assert entry_field(entry, 24, 24, True) == -(1 << 23) >> 3
    assert entry_field(entry, 48, 24, True) == (3 * -(1 << 23)) >> 3
    assert entry_field(entry, 72, 24, True) == (1 << 23) >> 3


def test_zero_tone_sets_sat():
    kappa, third, entry = solver.result([sums(0, 0, 5, 5), sums(0, 0, 0, 0), sums(0, 0, 0, 0)],
                                        0x400, 0, False, 1)
    assert kappa == 0 and third
    assert entry_field(entry, 211, 1) == 1
    assert entry_field(entry, 0, 96) == 0


def test_two_capture_matches_model_terms():
    generator = np.random.default_rng(3)
    for _ in range(200):
        slot = [sums(*(int(v) for v in generator.integers(-(1 << 40), 1 << 40, 4))) for _ in range(3)]
        kappa, third, entry = solver.result(slot, 0x1000, 3, False, 0x8000)
        b_tx, b_rx, rho0, rho1, rho2 = solver.solve(slot[0], slot[1], slot[2] if third else None)
        assert entry_field(entry, 0, 24, True) == b_tx[0]
        assert entry_field(entry, 72, 24, True) == b_rx[1]
        assert entry_field(entry, 96, 16, True) == rho0[0] >> 8
        assert entry_field(entry, 209, 1) == third


def tap_response(freqs, taps):
    w = 2 * np.pi * np.array(freqs) / 2.0 ** 20
    values = np.exp(-1j * np.outer(w, np.arange(8))) @ taps
    return [(int(round(v.real * 2 ** 23)), int(round(v.imag * 2 ** 23))) for v in values]


def spread_bins(generator, count, limit):
    """count distinct nonzero bins, one drawn from each of count equal parts of [-limit, limit]."""
    edges = np.linspace(-limit, limit, count + 1)
    bins = []
    for low, high in zip(edges[:-1], edges[1:]):
        choices = [k for k in range(int(np.ceil(low)), int(np.floor(high)) + 1)
                   if k and k not in bins]
        bins.append(int(generator.choice(choices)))
    return bins


def run_fit(freqs, generator, scale=0.02):
    taps = [(generator.normal(size=8) + 1j * generator.normal(size=8)) * scale for _ in range(2)]
    betas = [tap_response(freqs, t) for t in taps]
    state = fit.Fit()
    for index, freq in enumerate(freqs):
        fit.accumulate(state, freq, betas[0][index], betas[1][index])
    return state, betas


def coefficients(words):
    return np.array([complex(*fit.unpack_coefficient(word)) for word in words])


def test_identical_tones_fail():
    state = fit.Fit()
    for _ in range(64):
        fit.accumulate(state, 37 * 1024, (8388, -4194), (1000, 2000))
    assert fit.solve(state, fit.DEFAULT_PIVOT_FLOOR) is None
    assert state.failed_pivot == 2


@pytest.mark.parametrize("count", [8, 12, 16, 32, 64])
def test_spread_sweep_matches_float(count):
    generator = np.random.default_rng(count)
    for _ in range(4):
        freqs = [k * 1024 for k in spread_bins(generator, count, 511)]
        state, betas = run_fit(freqs, generator)
        same = fit.float_same_system(state)
        words = fit.solve(state, fit.DEFAULT_PIVOT_FLOOR)
        assert words is not None
        for system in range(2):
            got = coefficients(words[system])
            assert np.max(np.abs(got - same[system])) <= SAME_SYSTEM_SPREAD_LSB
            exact = fit.float_fit(freqs, betas[system])
            assert np.max(np.abs(got - exact)) <= EXACT_BASIS_SHARE * np.max(np.abs(exact))


@pytest.mark.parametrize("count", [8, 12, 16, 32, 64])
def test_band100_sweep_matches_same_system(count):
    generator = np.random.default_rng(100 + count)
    for _ in range(4):
        freqs = [k * 1024 for k in spread_bins(generator, count, BAND100_BINS)]
        state, _ = run_fit(freqs, generator)
        same = fit.float_same_system(state)
        words = fit.solve(state, fit.DEFAULT_PIVOT_FLOOR)
        assert words is not None
        for system in range(2):
            got = coefficients(words[system])
            assert np.max(np.abs(got - same[system])) <= SAME_SYSTEM_BAND100_LSB


def test_empty_fit_fails():
    assert fit.solve(fit.Fit(), 0) is None


def test_solve_empties_the_equations():
    generator = np.random.default_rng(9)
    state, _ = run_fit([k * 1024 for k in spread_bins(generator, 8, 511)], generator)
    assert fit.solve(state) is not None
    assert state.tones == 0 and fit.solve(state) is None


def test_engine_interface():
    state = fit.Fit()
    for k in range(-500, 500, 100):
        state.update(0x000100_FFFF00, (5 << 24) | 7, k * 1024 + 1024 * (k == 0))
    failed, words = state.solve(fit.DEFAULT_PIVOT_FLOOR)
    assert not failed and len(words[0]) == 8 and len(words[1]) == 8
