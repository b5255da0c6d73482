"""Reference model: channel, per-case fits, true FIR recovery and the committed case files."""

import sys
from pathlib import Path

import numpy as np
import pytest

MODEL = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(MODEL))

import gen_cases  # noqa: E402
from iqc_model import engine, fit, registers  # noqa: E402
from iqc_model.channel import LO_0, LO_45, LO_90, ChannelParams, channel_sample  # noqa: E402

# Integer channel against floating point, per part: four floor shifts and the
# 23170/32768 approximation of cos 45 stay within 6 LSB
CHANNEL_TOLERANCE = 6

# Model taps against a floating loaded least-squares fit of the same betas, in LSBs of
# the Q1.22 coefficient word (2**-14 of full scale)
FIT_TOLERANCE = 256

# Fitted FIR against the true FIR: response at the tone frequencies, response over
# the tones' span, and each tap, all in linear units of full scale
RESPONSE_AT_TONES = 1e-3
RESPONSE_IN_BAND = 5e-3
TAP_TOLERANCE = 1e-2

PIVOT_RATIO = fit.DEFAULT_PIVOT_FLOOR / 256


@pytest.fixture(scope="module")
def runs():
    result = {}
    for builder in gen_cases.BUILDERS:
        case, build = builder()
        result[case.name] = (case, build, engine.run(case))
    return result


def float_channel(params, lo_phase, x):
    scale = 2.0 ** -15
    b_tx = complex(params.btx_re, params.btx_im) * scale
    b_rx = complex(params.brx_re, params.brx_im) * scale
    rotation = {LO_0: 1, LO_90: 1j, LO_45: np.exp(1j * np.pi / 4)}[lo_phase]
    y = x + b_tx * np.conj(x)
    z = y * rotation
    w = z + b_rx * np.conj(z)
    out = w * params.gain(lo_phase) * scale
    return np.clip(out.real, -32768, 32767) + 1j * np.clip(out.imag, -32768, 32767)


@pytest.mark.parametrize("lo_phase", [LO_0, LO_90, LO_45])
def test_channel_against_float(lo_phase):
    rng = np.random.default_rng(7 + lo_phase)
    worst = 0
    for _ in range(20):
        fields = rng.integers(-3000, 3000, size=4).tolist()
        gains = rng.integers(8000, 32768, size=3).tolist()
        params = ChannelParams(*fields, *gains)
        x_re = rng.integers(-32768, 32768, size=200)
        x_im = rng.integers(-32768, 32768, size=200)
        out_re, out_im = channel_sample(params, lo_phase, x_re, x_im)
        expected = float_channel(params, lo_phase, x_re + 1j * x_im)
        worst = max(worst, np.abs(out_re - expected.real).max(),
                    np.abs(out_im - expected.imag).max())
    assert worst <= CHANNEL_TOLERANCE


def test_channel_scalar_equals_array():
    params = ChannelParams(812, -377, -145, 990, 30000, 9000, 21000)
    samples = [(31000, -32768), (-5, 7), (0, 32767), (-32768, -32768)]
    for lo_phase in (LO_0, LO_90, LO_45):
        arrays = channel_sample(params, lo_phase, np.array([s[0] for s in samples]),
                                np.array([s[1] for s in samples]))
        for index, sample in enumerate(samples):
            assert channel_sample(params, lo_phase, *sample) == \
                (arrays[0][index], arrays[1][index])


def test_channel_word_round_trip():
    params = ChannelParams(-1, 32767, -32768, 5, 14746, 3686, 1)
    assert ChannelParams.from_word(params.word()) == params
    assert params.word() >> 96 == 0xFFFF


def float_normal(freqs, betas):
    """Loaded normal equations of the exact basis: (matrix, rhs, load)."""
    w = 2 * np.pi * np.array(freqs, dtype=float) / 2.0 ** 20
    basis = np.exp(-1j * np.outer(w, np.arange(gen_cases.TAPS)))
    gram = basis.conj().T @ basis
    load = gram[0, 0].real / 256
    rhs = basis.conj().T @ np.asarray(betas)
    return gram + load * np.eye(gen_cases.TAPS), rhs, load


def model_taps(coefficients, system):
    return np.array([complex(*fit.unpack_coefficient(pair[system])) for pair in coefficients])


def chain_betas(chain_result, system):
    terms = [tone.b_tx if system == 0 else tone.b_rx for tone in chain_result.tones]
    return np.array([complex(*fit.unpack_term(term)) for term in terms]) / 2.0 ** 23


@pytest.mark.parametrize("name", [builder.__name__[5:] for builder in gen_cases.BUILDERS])
def test_fit_against_float_least_squares(runs, name):
    case, _, outcome = runs[name]
    freqs = [freq for freq, _ in case.tones[:case.tone_count]]
    for chain, chain_result in outcome.chains.items():
        matrix, _, load = float_normal(freqs, chain_betas(chain_result, 0))
        pivots = np.diag(np.linalg.cholesky(matrix)).real ** 2
        assert chain_result.fit_fail == (pivots.min() < PIVOT_RATIO * load), \
            f"{name} chain {chain}: pivots/load {pivots / load}"
        if chain_result.fit_fail:
            continue
        for system in (0, 1):
            _, rhs, _ = float_normal(freqs, chain_betas(chain_result, system))
            expected = np.linalg.solve(matrix, rhs) * 2.0 ** 22
            error = np.abs(model_taps(chain_result.coefficients, system) - expected).max()
            assert error <= FIT_TOLERANCE, f"{name} chain {chain} system {system}: {error}"


@pytest.mark.parametrize("name", ["workload", "band100"])
def test_true_fir_recovered(runs, name):
    case, build, outcome = runs[name]
    bins = [freq // 1024 for freq, _ in case.tones[:case.tone_count]]
    span = np.arange(min(bins), max(bins) + 1)
    for chain, chain_result in outcome.chains.items():
        assert not chain_result.fit_fail
        for system in (0, 1):
            taps = model_taps(chain_result.coefficients, system) / 2.0 ** 22
            true = build.fir[chain][system]
            at_tones = np.abs(gen_cases.response(taps, bins) - gen_cases.response(true, bins))
            in_band = np.abs(gen_cases.response(taps, span) - gen_cases.response(true, span))
            assert at_tones.max() <= RESPONSE_AT_TONES
            assert in_band.max() <= RESPONSE_IN_BAND
            assert np.abs(taps - true).max() <= TAP_TOLERANCE


def test_samefreq_fails(runs):
    _, _, outcome = runs["samefreq"]
    assert outcome.fit_fail_bits == 0x1
    assert outcome.chains[0].coefficients is None


def test_deferred_differs_from_third_in_flag_only(runs):
    third = runs["third"][2].results_table
    deferred = runs["deferred"][2].results_table
    flag = 1 << 210
    for index, (a, b) in enumerate(zip(third, deferred)):
        assert a | (b & flag) == b
        assert bool(b & flag) == (index in (2, 5))


def test_third_entries(runs):
    case, _, outcome = runs["third"]
    for index, entry in enumerate(outcome.results_table[:case.tone_count]):
        three = bool(entry >> 209 & 1)
        assert three == (index in (2, 5))
        assert (entry >> 160 & 0xFFFFFFFF != 0) == three
        assert entry >> 208 & 1 == 1
        assert entry >> 212 & 3 == 1
        assert registers.signed20(entry >> 224) == case.tones[index][0]


def test_committed_cases_match_generator(runs):
    cases = MODEL.parent / "tests" / "cases"
    assert (cases / "cordic_grid.hex").read_text() == gen_cases.cordic_grid()
    for name, (case, _, outcome) in runs.items():
        for file_name, text in gen_cases.case_files(case, outcome).items():
            path = cases / name / file_name
            assert path.read_text() == text, f"{path} is stale: run model/gen_cases.py"


def test_case_check_catches_wrong_flags(runs):
    case, _, outcome = runs["minimal"]
    outcome.third_count += 1
    try:
        with pytest.raises(AssertionError):
            gen_cases.check_case(case, outcome)
    finally:
        outcome.third_count -= 1


def test_guard_margin():
    settle = 64
    boundary = engine.slot1_end(settle) + engine.D_DECIDE + settle + engine.SAMPLES
    assert engine.fits_guard(settle, boundary)
    assert not engine.fits_guard(settle, boundary - 1)
    case = engine.Case("edge", 8, 1, [], {}, guard_a=boundary + 100)
    with pytest.raises(ValueError):
        engine.check_guard_margin(case)
    case.guard_a = boundary + engine.GUARD_MARGIN
    engine.check_guard_margin(case)


def test_tone_write_rule():
    for freq in (1024, -1024, 511 * 1024, -511 * 1024):
        assert registers.tone_freq_allowed(freq)
    for freq in (0, 1, 1023, 1025, -(1 << 19), 1 << 19):
        assert not registers.tone_freq_allowed(freq)
    assert registers.access_response(0x400, True, wdata=registers.tone_word(0, 200)) == "ERROR"
    assert registers.access_response(0x4FC, True, wdata=registers.tone_word(-2048, 9)) == "OKAY"


def test_start_refusals():
    for count in (0, 1, 7, 65, 127):
        assert registers.start_outcome(False, count, 0x1) == "refused"
    assert registers.start_outcome(False, 8, 0x0) == "refused"
    assert registers.start_outcome(False, 8, 0x1) == "started"
    assert registers.start_outcome(False, 64, 0xF) == "started"
    assert registers.start_outcome(True, 8, 0x1) == "ignored"
    assert registers.start_outcome(False, 8, 0x1, dp_reset=True) == "refused"
