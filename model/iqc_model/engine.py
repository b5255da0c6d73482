"""Run-level reference model: chains, tones, captures, decisions and fits."""

from dataclasses import dataclass, field

from . import correlator
from . import fit
from . import solver
from . import tone
from .channel import LB_DELAY, LO_0, LO_45, LO_90, ChannelParams, channel_samples

SAMPLES = 1024
D_DECIDE = 1280

# Slot 1 ends 2*(SETTLE + 1024) - 2 edges after the strobe edge when SETTLE covers
# the 19 edges from the strobe to the first loopback sample, so the loopback delay
# is hidden in the settle time and the constant below is negative.
SCHEDULE_CONSTANT = -8

# Cases keep GUARD this far from the fits boundary, so a few cycles of pipeline
# difference between this schedule and the sequencer's never change a decision.
GUARD_MARGIN = 256

CHAINS = 4
TABLE_ENTRIES = 64

# Second capture start for the start-independence check
OTHER_START = 357


@dataclass
class Case:
    name: str
    tone_count: int
    chain_mask: int
    tones: list
    channel: dict
    settle_a: int = 64
    settle_b: int = 48
    guard_a: int = 8192
    guard_b: int = 6144
    cond_thresh: int = 0x8000
    pivot_floor: int = 16
    rate: int = 0

    def settle(self, rate=None):
        rate = self.rate if rate is None else rate
        return self.settle_b if rate else self.settle_a

    def guard(self, rate=None):
        rate = self.rate if rate is None else rate
        return self.guard_b if rate else self.guard_a

    def chains(self):
        return [chain for chain in range(CHAINS) if self.chain_mask >> chain & 1]

    def channel_params(self, chain, index):
        return self.channel.get((chain, index), ChannelParams())


@dataclass
class ToneResult:
    entry: int
    kappa: int
    third: bool
    deferred: bool
    b_tx: int  # {re[23:0], im[23:0]}
    b_rx: int


@dataclass
class ChainResult:
    tones: list
    fit_fail: bool
    coefficients: list  # eight (tx, rx) 46-bit words, None on a failed fit
    normal: object = None


@dataclass
class RunResult:
    chains: dict = field(default_factory=dict)
    results_table: list = field(default_factory=lambda: [0] * TABLE_ENTRIES)
    fit_fail_bits: int = 0
    third_count: int = 0
    deferred_count: int = 0


def slot1_end(settle):
    return LB_DELAY + 2 * (settle + SAMPLES) + SCHEDULE_CONSTANT


def fits_guard(settle, guard):
    """Whether the third capture fits before the guard ends (decided after slot 1)."""
    return slot1_end(settle) + D_DECIDE + settle + SAMPLES <= guard


def guard_distance(settle, guard):
    return guard - (slot1_end(settle) + D_DECIDE + settle + SAMPLES)


def check_guard_margin(case):
    """Every guard window holds the first two captures and keeps off the fits boundary."""
    for rate in (0, 1):
        settle = case.settle(rate)
        guard = case.guard(rate)
        distance = guard_distance(settle, guard)
        if abs(distance) < GUARD_MARGIN:
            raise ValueError(f"{case.name}: guard {guard} at rate {rate} "
                             f"is {distance} cycles from the fits boundary")
        if guard < slot1_end(settle) + GUARD_MARGIN:
            raise ValueError(f"{case.name}: guard {guard} at rate {rate} "
                             f"cuts into slot 1")


def capture_sums(samples, freq, params, lo_phase):
    loopback = channel_samples(params, lo_phase, samples)
    sums = correlator.correlate(loopback, freq, 0)
    # The stream is periodic in v, so a capture starting anywhere gives the same sums.
    shifted = loopback[OTHER_START:] + loopback[:OTHER_START]
    if correlator.correlate(shifted, freq, OTHER_START) != sums:
        raise AssertionError(f"correlator sums depend on v_start at F={freq}")
    return sums


def run_tone(case, chain, index, settle, guard):
    freq, amplitude = case.tones[index]
    params = case.channel_params(chain, index)
    samples = tone.tone_period(freq, amplitude)
    sums = [capture_sums(samples, freq, params, LO_0),
            capture_sums(samples, freq, params, LO_90)]
    _, third = solver.decide(sums[0], sums[1], case.cond_thresh)
    deferred = False
    if third:
        deferred = not fits_guard(settle, guard)
        sums.append(capture_sums(samples, freq, params, LO_45))
    kappa, _, entry = solver.result(sums, freq, chain, deferred, case.cond_thresh)
    b_tx, b_rx = solver.entry_terms(entry)
    return ToneResult(entry, kappa, third, deferred, b_tx, b_rx)


def run_chain(case, chain, settle, guard):
    normal = fit.Fit()
    tones = []
    for index in range(case.tone_count):
        result = run_tone(case, chain, index, settle, guard)
        normal.update(result.b_tx, result.b_rx, case.tones[index][0])
        tones.append(result)
    failed, words = normal.solve(case.pivot_floor)
    coefficients = None if failed else list(zip(words[0], words[1]))
    return ChainResult(tones, failed, coefficients, normal)


def run(case, rate=None):
    """Expected end state of one run, at the case's rate unless another is given."""
    check_guard_margin(case)
    settle = case.settle(rate)
    guard = case.guard(rate)
    outcome = RunResult()
    for chain in case.chains():
        chain_result = run_chain(case, chain, settle, guard)
        outcome.chains[chain] = chain_result
        if chain_result.fit_fail:
            outcome.fit_fail_bits |= 1 << chain
    last = outcome.chains[case.chains()[-1]]
    for index, result in enumerate(last.tones):
        outcome.results_table[index] = result.entry
    outcome.third_count = sum(result.third for result in last.tones)
    outcome.deferred_count = sum(result.deferred for result in last.tones)
    return outcome
