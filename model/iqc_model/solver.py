"""Per-tone solve and results entry, bit-exact with rtl/iqc_solver.v."""

SUM_BITS = 44
TERM_BITS = 24
RHO_FRACTION = 23
KAPPA_FRACTION = 16
KAPPA_MAX = 0xFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    """(value clamped to a signed width, whether it was clamped)."""
    top = (1 << (bits - 1)) - 1
    if value > top:
        return top, True
    if value < -top - 1:
        return -top - 1, True
    return value, False


class Slot:
    """One capture's 24-bit terms, power and image-to-tone ratio."""

    def __init__(self, sums):
        t_re, t_im, i_re, i_im = (signed(value, SUM_BITS) >> 16 for value in sums)
        self.sat = False
        terms = []
        for value in (t_re, t_im, i_re, i_im):
            value, clamped = saturate(value, TERM_BITS)
            terms.append(value)
            self.sat |= clamped
        self.t_re, self.t_im, self.i_re, self.i_im = terms
        self.power = self.t_re * self.t_re + self.t_im * self.t_im
        num_re = self.i_re * self.t_re - self.i_im * self.t_im
        num_im = self.i_re * self.t_im + self.i_im * self.t_re
        self.rho = (self._ratio(num_re), self._ratio(num_im))

    def _ratio(self, numerator):
        if self.power == 0:
            self.sat = True
            return 0
        value, clamped = saturate((numerator << RHO_FRACTION) // self.power, TERM_BITS)
        self.sat |= clamped
        return value


def kappa_of(power0, power1):
    """min * 2**16 // max, capped at 0xFFFF; 0 when both powers are 0."""
    low, high = min(power0, power1), max(power0, power1)
    if high == 0:
        return 0
    return min((low << KAPPA_FRACTION) // high, KAPPA_MAX)


def decide(sums0, sums1, cond_thresh):
    """(kappa, need_third) after slot 1."""
    kappa = kappa_of(Slot(sums0).power, Slot(sums1).power)
    return kappa, kappa < (cond_thresh & 0xFFFF)


def combine(rho0, rho1, rho2):
    """(b_tx, b_rx, sat) from two ratios, or three when rho2 is given."""
    if rho2 is None:
        tx = ((rho0[0] - rho1[0]) >> 1, (rho0[1] - rho1[1]) >> 1)
        rx = ((rho0[0] + rho1[0]) >> 1, (rho0[1] + rho1[1]) >> 1)
        raw = tx + rx
    else:
        # s = rho0 - rho1 - j*rho2, t = rho0 + rho1 + rho2
        s_re = rho0[0] - rho1[0] + rho2[1]
        s_im = rho0[1] - rho1[1] - rho2[0]
        t_re = rho0[0] + rho1[0] + rho2[0]
        t_im = rho0[1] + rho1[1] + rho2[1]
        # b_tx = (3s + j*t) >>> 3, b_rx = (-j*s + 3t) >>> 3
        raw = ((3 * s_re - t_im) >> 3, (3 * s_im + t_re) >> 3,
               (s_im + 3 * t_re) >> 3, (3 * t_im - s_re) >> 3)
    values = []
    sat = False
    for value in raw:
        value, clamped = saturate(value, TERM_BITS)
        values.append(value)
        sat |= clamped
    return (values[0], values[1]), (values[2], values[3]), sat


def solve(sums0, sums1, sums2=None):
    """(b_tx, b_rx, rho0, rho1, rho2) of a tone; rho2 is None without a third capture."""
    slots = [Slot(sums0), Slot(sums1)]
    if sums2 is not None:
        slots.append(Slot(sums2))
    rho2 = slots[2].rho if sums2 is not None else None
    b_tx, b_rx, _ = combine(slots[0].rho, slots[1].rho, rho2)
    return b_tx, b_rx, slots[0].rho, slots[1].rho, rho2


def field(value, bits, shift):
    return (value & ((1 << bits) - 1)) << shift


def result(sums, freq, chain, deferred, cond_thresh):
    """(kappa, need_third, entry) of a tone from its two or three slots' sums.

    sums is a list of (T_re, T_im, I_re, I_im) tuples; a third element is used
    only when the decision asks for it.
    """
    slots = [Slot(sums[0]), Slot(sums[1])]
    kappa = kappa_of(slots[0].power, slots[1].power)
    need_third = kappa < (cond_thresh & 0xFFFF)
    if need_third:
        if len(sums) < 3:
            raise ValueError("the decision asks for a third capture")
        slots.append(Slot(sums[2]))
    rho2 = slots[2].rho if need_third else (0, 0)
    b_tx, b_rx, sat = combine(slots[0].rho, slots[1].rho, rho2 if need_third else None)
    sat |= any(slot.sat for slot in slots)
    entry = (field(b_tx[0], 24, 0) | field(b_tx[1], 24, 24)
             | field(b_rx[0], 24, 48) | field(b_rx[1], 24, 72)
             | field(slots[0].rho[0] >> 8, 16, 96) | field(slots[0].rho[1] >> 8, 16, 112)
             | field(slots[1].rho[0] >> 8, 16, 128) | field(slots[1].rho[1] >> 8, 16, 144)
             | field(rho2[0] >> 8, 16, 160) | field(rho2[1] >> 8, 16, 176)
             | field(kappa, 16, 192)
             | 1 << 208
             | int(need_third) << 209
             | int(bool(deferred) and need_third) << 210
             | int(sat) << 211
             | field(chain, 2, 212)
             | field(freq, 20, 224))
    return kappa, need_third, entry


def entry_terms(entry):
    """(b_tx, b_rx) as 48-bit {re, im} words, the form the fit update takes."""
    mask = 0xFFFFFF
    b_tx = (entry & mask) << 24 | (entry >> 24 & mask)
    b_rx = (entry >> 48 & mask) << 24 | (entry >> 72 & mask)
    return b_tx, b_rx
