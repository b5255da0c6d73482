#!/usr/bin/env python3
"""Writes the testbench's case files under tests/cases/ from the reference model."""

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from iqc_model import cordic  # noqa: E402
from iqc_model import engine  # noqa: E402
from iqc_model import fit  # noqa: E402
from iqc_model.channel import ChannelParams  # noqa: E402
from iqc_model.registers import tone_freq_allowed, tone_word  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

TAPS = 8

# Loopback gain 0.45 in Q1.15. It keeps a full-amplitude tone's sums below 2**39,
# where the solver's 24-bit tone terms would clamp.
GAIN = 14746

# Band edges in bins of the 1024-sample grid: 400 MHz at 1105.92 MHz, 100 MHz at 737.28 MHz
BAND_400_A = 185
BAND_100_B = 69
GRID_EDGE = 511

# Image level of the true FIRs over the tones' band
BETA_MAX_DB = -30.0
BETA_MIN_DB = -45.0


def response(taps, bins):
    w = 2 * np.pi * np.asarray(bins, dtype=float) / 1024
    m = np.arange(len(taps))
    return np.exp(-1j * np.outer(w, m)) @ np.asarray(taps)


def true_fir(rng, band):
    """8-tap complex FIR whose response stays within the beta range over +-band bins."""
    grid = np.arange(-band, band + 1)
    while True:
        main = 0.018 * np.exp(2j * np.pi * rng.random())
        tail = 0.004 * 0.6 ** np.arange(TAPS - 1) * np.exp(2j * np.pi * rng.random(TAPS - 1))
        taps = np.concatenate(([main], tail))
        level = 20 * np.log10(np.abs(response(taps, grid)))
        if level.max() <= BETA_MAX_DB and level.min() >= BETA_MIN_DB:
            return taps


def q15(value):
    return int(round(value * 32768))


def pick_bins(rng, count, band, taken=()):
    candidates = [k for k in range(-band, band + 1) if k != 0 and k not in taken]
    return rng.choice(candidates, size=count, replace=False).tolist()


class CaseBuilder:
    """Tone table and channel of one case, from its own seed."""

    def __init__(self, seed, band):
        self.rng = np.random.default_rng(seed)
        self.band = band
        self.fir = {}

    def tones(self, count):
        """64 valid entries at distinct bins, the first count of them within the band."""
        head = pick_bins(self.rng, count, self.band)
        tail = pick_bins(self.rng, engine.TABLE_ENTRIES - count, GRID_EDGE, head)
        amplitudes = self.rng.integers(128, 256, size=engine.TABLE_ENTRIES)
        return [(k * 1024, int(a)) for k, a in zip(head + tail, amplitudes)]

    def channel(self, tones, gains=None):
        """Channel integers of every chain and entry, from a TX and an RX FIR per chain."""
        gains = gains or {}
        table = {}
        for chain in range(engine.CHAINS):
            fir_tx = true_fir(self.rng, self.band)
            fir_rx = true_fir(self.rng, self.band)
            self.fir[chain] = (fir_tx, fir_rx)
            bins = [freq // 1024 for freq, _ in tones]
            beta_tx = response(fir_tx, bins)
            beta_rx = response(fir_rx, bins)
            for index in range(engine.TABLE_ENTRIES):
                gain0, gain90, gain45 = gains.get((chain, index), (GAIN, GAIN, GAIN))
                table[(chain, index)] = ChannelParams(
                    q15(beta_tx[index].real), q15(beta_tx[index].imag),
                    q15(beta_rx[index].real), q15(beta_rx[index].imag),
                    gain0, gain90, gain45)
        return table


def make_case(*args, **settings):
    return engine.Case(*args, pivot_floor=fit.DEFAULT_PIVOT_FLOOR, **settings)


def case_workload():
    build = CaseBuilder(101, BAND_400_A)
    tones = build.tones(16)
    case = make_case("workload", 16, 0x5, tones, build.channel(tones), guard_a=8192)
    return case, build


def third_gains(chain, indices):
    return {(chain, index): (GAIN, GAIN // 4, GAIN) for index in indices}


def case_third():
    build = CaseBuilder(102, BAND_400_A)
    tones = build.tones(8)
    channel = build.channel(tones, third_gains(1, (2, 5)))
    case = make_case("third", 8, 0x2, tones, channel, guard_a=8192)
    return case, build


def case_deferred():
    build = CaseBuilder(102, BAND_400_A)
    tones = build.tones(8)
    channel = build.channel(tones, third_gains(1, (2, 5)))
    case = make_case("deferred", 8, 0x2, tones, channel, guard_a=3200)
    return case, build


def case_modeswitch():
    build = CaseBuilder(104, BAND_400_A)
    tones = build.tones(8)
    case = make_case("modeswitch", 8, 0x3, tones, build.channel(tones),
                     settle_a=64, settle_b=48)
    return case, build


def case_tones64():
    build = CaseBuilder(105, GRID_EDGE)
    tones = build.tones(64)
    case = make_case("tones64", 64, 0x8, tones, build.channel(tones))
    return case, build


def case_samefreq():
    build = CaseBuilder(106, BAND_400_A)
    freq = 37 * 1024
    amplitudes = build.rng.integers(128, 256, size=engine.TABLE_ENTRIES)
    tones = [(freq, int(a)) for a in amplitudes]
    case = make_case("samefreq", 64, 0x1, tones, build.channel(tones))
    return case, build


def case_band100():
    build = CaseBuilder(107, BAND_100_B)
    tones = build.tones(16)
    case = make_case("band100", 16, 0x4, tones, build.channel(tones), rate=1)
    return case, build


def case_minimal():
    build = CaseBuilder(108, BAND_400_A)
    tones = build.tones(8)
    case = make_case("minimal", 8, 0x1, tones, build.channel(tones))
    return case, build


BUILDERS = [case_workload, case_third, case_deferred, case_modeswitch, case_tones64,
            case_samefreq, case_band100, case_minimal]


NOTES = {
    "workload": (
        "Sustained sweep on chains 0 and 2 (mask 0x5), 16 tones a chain over the 400 MHz "
        "band at rate A, amplitudes 128 to 255, equal gains at every LO phase so no tone "
        "takes a third capture. The image terms come from an 8-tap TX and an 8-tap RX FIR "
        "per chain at -30 to -45 dBc. SETTLE_A is 64 and GUARD_A 8192. Expected: no fit "
        "failure, no third capture, no deferral, coefficients for chains 0 and 2, and the "
        "results table of chain 2."),
    "third": (
        "Chain 1, 8 tones at rate A. Tones 2 and 5 have gain90 at a quarter of gain0, so "
        "their conditioning figure is near 0x1000, below COND_THRESH (0x8000), and they take "
        "the 45-degree capture. GUARD_A is 8192, so the third capture fits in the same guard "
        "period. Expected: 2 third captures, no deferral, no fit failure."),
    "deferred": (
        "The channel and tones of the third case with GUARD_A at 3200, which leaves room "
        "for the first two captures but not the third, so tones 2 and 5 take their "
        "45-degree capture after the next strobe. Expected: 2 third captures, both deferred, "
        "no fit failure. The results equal the third case apart from the DEFERRED flags."),
    "modeswitch": (
        "Chains 0 and 1, 8 tones each, starting at rate A with SETTLE_A 64 and SETTLE_B 48, "
        "for rate requests at random points under traffic. A switch restarts the run from "
        "its first chain and tone with cleared normal equations, and no tone here takes a "
        "third capture, so the expected end state of a run with switches equals that of the "
        "same run without them. Expected: no fit failure, no third capture, no deferral. "
        "A switch applied after the done event clears the coefficient valid bits."),
    "tones64": (
        "Chain 3 with the full table of 64 tones at distinct frequencies over the whole "
        "grid (bins -511 to 511) at rate A. Expected: no fit failure, no third capture, no "
        "deferral."),
    "samefreq": (
        "Chain 0 with 64 entries that all hold frequency word 37*1024, so the normal "
        "matrix has rank one. Expected: FIT_FAIL for chain 0 (STATUS fit-fail bits 0x1), no "
        "coefficient write, and a full results table of 64 entries."),
    "band100": (
        "Chain 2, 16 tones within bins -69 to 69 (the 100 MHz carrier plan at 737.28 MHz) "
        "at rate B with SETTLE_B 48 and GUARD_B 6144. Expected: no fit failure, no third "
        "capture, no deferral."),
    "minimal": (
        "Chain 0 with exactly 8 tones, the smallest count that START accepts, at rate A. "
        "Expected: no fit failure, no third capture, no deferral."),
}


# Expected STATUS fit-fail bits, third captures and deferrals of each case
EXPECTED = {
    "workload": (0x0, 0, 0),
    "third": (0x0, 2, 0),
    "deferred": (0x0, 2, 2),
    "modeswitch": (0x0, 0, 0),
    "tones64": (0x0, 0, 0),
    "samefreq": (0x1, 0, 0),
    "band100": (0x0, 0, 0),
    "minimal": (0x0, 0, 0),
}

SAT_BIT = 211


def check_case(case, outcome):
    """The case does what its notes say, or the generator stops."""
    for freq, _ in case.tones:
        assert tone_freq_allowed(freq), f"{case.name}: tone word {freq} is refused"
    flags = (outcome.fit_fail_bits, outcome.third_count, outcome.deferred_count)
    assert flags == EXPECTED[case.name], f"{case.name}: flags {flags}"
    for chain in outcome.chains.values():
        for tone in chain.tones:
            assert not tone.entry >> SAT_BIT & 1, f"{case.name}: a solver term clamps"
    if case.name == "modeswitch":
        other = engine.run(case, rate=1 - case.rate)
        assert case_files(case, other) == case_files(case, outcome), \
            "modeswitch: the end state depends on the rate"


def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(case, outcome):
    params = [0] * 16
    params[0:9] = [case.tone_count, case.chain_mask, case.settle_a, case.settle_b,
                   case.guard_a, case.guard_b, case.cond_thresh, case.pivot_floor, case.rate]
    params[9] = outcome.fit_fail_bits
    params[10] = outcome.third_count
    params[11] = outcome.deferred_count

    channel = [case.channel_params(index // 64, index % 64).word() for index in range(256)]

    coef = [0] * 32
    for chain, result in outcome.chains.items():
        if result.coefficients is None:
            continue
        for tap, (tx, rx) in enumerate(result.coefficients):
            coef[chain * 8 + tap] = (tx << 46) | rx

    return {
        "params.hex": hex_lines(params, 8),
        "tones.hex": hex_lines([tone_word(f, a) for f, a in case.tones], 7),
        "channel.hex": hex_lines(channel, 28),
        "results.hex": hex_lines(outcome.results_table, 64),
        "coef.hex": hex_lines(coef, 23),
        "notes.txt": NOTES[case.name] + "\n",
    }


def cordic_grid():
    words = []
    for index in range(1024):
        cos, sin = cordic.cordic(index << 22)
        words.append(((cos & 0xFFFF) << 16) | (sin & 0xFFFF))
    return hex_lines(words, 8)


def main():
    cases = Path(sys.argv[1]) if len(sys.argv) > 1 else CASES
    cases.mkdir(parents=True, exist_ok=True)
    (cases / "cordic_grid.hex").write_text(cordic_grid())
    for builder in BUILDERS:
        case, _ = builder()
        outcome = engine.run(case)
        check_case(case, outcome)
        folder = cases / case.name
        folder.mkdir(exist_ok=True)
        for name, text in case_files(case, outcome).items():
            (folder / name).write_text(text)
        print(f"{case.name}: fit_fail 0x{outcome.fit_fail_bits:x} "
              f"third {outcome.third_count} deferred {outcome.deferred_count}")


if __name__ == "__main__":
    main()
