"""Normal equations and 8-tap solve of the fit unit, bit-exact with rtl/iqc_fit.v."""

from dataclasses import dataclass, field

import numpy as np

from .cordic import cordic
from .tone import increment

TAPS = 8
LOAD_SHIFT = 8
MATRIX_SHIFT = 10
RHS_SHIFT = 14
FRACTION = 26
COEF_SHIFT = 7
RHS_FRACTION = 30
COEF_BITS = 23
DEFAULT_PIVOT_FLOOR = 448

# Macro word map, the same in the TX and RX macros
RHS_BASE = 36


def word_address(m, n):
    """Address of upper-triangle entry (m, n), m <= n, row by row."""
    return m * TAPS - m * (m - 1) // 2 + (n - m)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def sat32(value):
    return saturate(value, 32)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_term(word):
    """(re, im) of a 48-bit {re[23:0], im[23:0]} term."""
    return signed(word >> 24, 24), signed(word, 24)


def pack_term(term):
    return ((term[0] & 0xFFFFFF) << 24) | (term[1] & 0xFFFFFF)


def pack_coefficient(value):
    return ((value[0] & 0x7FFFFF) << 23) | (value[1] & 0x7FFFFF)


def unpack_coefficient(word):
    return signed(word >> 23, 23), signed(word, 23)


def basis(freq):
    """e_d = cordic(d * inc) for d = 0..7, amplitude 32,000."""
    step = increment(freq)
    return [cordic((d * step) & 0xFFFFFFFF) for d in range(TAPS)]


def divide(numerator, pivot, shift=FRACTION):
    """floor(numerator * 2**shift / pivot), saturated to 32 bits; pivot > 0."""
    return sat32((numerator << shift) // pivot)


def multiply_subtract(start, factor, value, conjugate):
    """floor((start * 2**26 - factor * value) / 2**26) per part, exact products.

    With conjugate set the product is conj(factor) * value.
    """
    f_re, f_im = factor
    v_re, v_im = value
    if conjugate:
        p_re = f_re * v_re + f_im * v_im
        p_im = f_re * v_im - f_im * v_re
    else:
        p_re = f_re * v_re - f_im * v_im
        p_im = f_re * v_im + f_im * v_re
    return (sat32(((start[0] << FRACTION) - p_re) >> FRACTION),
            sat32(((start[1] << FRACTION) - p_im) >> FRACTION))


@dataclass
class Fit:
    """One chain's normal equations: row 0 of G and the TX and RX right-hand sides."""
    row: list = field(default_factory=lambda: [(0, 0)] * TAPS)
    rhs: list = field(default_factory=lambda: [[(0, 0)] * TAPS, [(0, 0)] * TAPS])
    tones: int = 0
    pivots: list = field(default_factory=list)
    failed_pivot: int = -1

    def clear(self):
        self.row = [(0, 0)] * TAPS
        self.rhs = [[(0, 0)] * TAPS, [(0, 0)] * TAPS]
        self.tones = 0

    def update(self, b_tx, b_rx, freq):
        """Engine-facing form of accumulate(); terms are (re, im) or packed 48-bit words."""
        accumulate(self, freq, b_tx, b_rx)

    def solve(self, pivot_floor=DEFAULT_PIVOT_FLOOR):
        """(failed, (tx_words, rx_words)); the words are None on a failed solve."""
        words = solve(self, pivot_floor)
        if words is None:
            return True, None
        return False, words


def accumulate(state, freq, b_tx, b_rx):
    """Add one tone: G row 0 += conj(e_d), rhs[d] += round((e_d * beta) >> 14)."""
    terms = []
    for term in (b_tx, b_rx):
        terms.append(unpack_term(term) if isinstance(term, int) else tuple(term))
    for d, (cos, sin) in enumerate(basis(freq)):
        re, im = state.row[d]
        state.row[d] = (sat32(re + cos), sat32(im - sin))
        for system, (beta_re, beta_im) in enumerate(terms):
            prod_re = cos * beta_re - sin * beta_im
            prod_im = cos * beta_im + sin * beta_re
            half = 1 << (RHS_SHIFT - 1)
            re, im = state.rhs[system][d]
            state.rhs[system][d] = (sat32(re + ((prod_re + half) >> RHS_SHIFT)),
                                    sat32(im + ((prod_im + half) >> RHS_SHIFT)))
    state.tones += 1


def loaded_matrix(state):
    """The loaded 8x8 matrix as {(m, n): (re, im)} for m <= n, and the load."""
    load = sat32(state.row[0][0] << MATRIX_SHIFT) >> LOAD_SHIFT
    matrix = {}
    for n in range(TAPS):
        re = sat32(state.row[n][0] << MATRIX_SHIFT)
        im = sat32(state.row[n][1] << MATRIX_SHIFT)
        if n == 0:
            re, im = sat32(re + load), 0
        for m in range(TAPS - n):
            matrix[(m, m + n)] = (re, im)
    return matrix, load


def solve(state, pivot_floor=DEFAULT_PIVOT_FLOOR):
    """Coefficient words ([8 TX], [8 RX], 46-bit each), or None when a pivot fails.

    The equations are emptied. The pivots and the index of a failing one are
    left in state.pivots and state.failed_pivot.
    """
    matrix, load = loaded_matrix(state)
    threshold = sat32(((pivot_floor & 0xFFFFFFFF) * load + 255) >> LOAD_SHIFT)
    y = [list(state.rhs[0]), list(state.rhs[1])]
    # The solve works in place, so the equations are used up either way.
    state.row = [(0, 0)] * TAPS
    state.rhs = [[(0, 0)] * TAPS, [(0, 0)] * TAPS]
    state.tones = 0
    state.pivots = []
    state.failed_pivot = -1

    # Factor and forward
    for k in range(TAPS):
        pivot = matrix[(k, k)][0]
        state.pivots.append(pivot)
        if pivot <= 0 or pivot < threshold:
            state.failed_pivot = k
            return None
        for i in range(k + 1, TAPS):
            a = matrix[(k, i)]
            u = (divide(a[0], pivot), divide(a[1], pivot))
            for j in range(i, TAPS):
                new = multiply_subtract(matrix[(i, j)], u, matrix[(k, j)], True)
                if j == i:
                    new = (new[0], 0)
                matrix[(i, j)] = new
            for system in range(2):
                y[system][i] = multiply_subtract(y[system][i], u, y[system][k], True)
            matrix[(k, i)] = u
        for system in range(2):
            re, im = y[system][k]
            y[system][k] = (divide(re, pivot, RHS_FRACTION),
                            divide(im, pivot, RHS_FRACTION))

    # Back substitution
    for i in range(TAPS - 2, -1, -1):
        for system in range(2):
            acc_re = y[system][i][0] << FRACTION
            acc_im = y[system][i][1] << FRACTION
            for j in range(i + 1, TAPS):
                u_re, u_im = matrix[(i, j)]
                h_re, h_im = y[system][j]
                acc_re -= u_re * h_re - u_im * h_im
                acc_im -= u_re * h_im + u_im * h_re
            y[system][i] = (sat32(acc_re >> FRACTION), sat32(acc_im >> FRACTION))

    words = []
    for system in range(2):
        words.append([pack_coefficient((saturate(re >> COEF_SHIFT, COEF_BITS),
                                        saturate(im >> COEF_SHIFT, COEF_BITS)))
                      for re, im in y[system]])
    return words


# Floating-point references, in coefficient LSBs (Q1.22)

COEF_SCALE = 2.0 ** (RHS_FRACTION - COEF_SHIFT)


def float_same_system(state):
    """Solve of the same loaded integer system in double precision, coefficient LSBs."""
    matrix, _ = loaded_matrix(state)
    full = np.zeros((TAPS, TAPS), dtype=complex)
    for (m, n), (re, im) in matrix.items():
        full[m, n] = complex(re, im)
        full[n, m] = complex(re, -im)
    result = []
    for system in range(2):
        rhs = np.array([complex(re, im) for re, im in state.rhs[system]])
        result.append(np.linalg.solve(full, rhs) * COEF_SCALE)
    return result


def float_fit(freqs, betas):
    """Loaded least-squares fit with the exact basis, coefficient LSBs.

    betas is a list of (re, im) terms in Q1.23 for one system.
    """
    w = 2 * np.pi * np.array([signed(f, 20) for f in freqs], dtype=float) / 2.0 ** 20
    d = np.arange(TAPS)
    e = np.exp(1j * np.outer(w, d))
    beta = np.array([complex(re, im) for re, im in betas]) / 2.0 ** 23
    gram = e.T @ e.conj()
    gram += np.eye(TAPS) * (len(freqs) / 2.0 ** LOAD_SHIFT)
    rhs = e.T @ beta
    return np.linalg.solve(gram, rhs) * 2.0 ** (COEF_BITS - 1)


def float_lstsq(freqs, betas):
    """Unloaded least-squares fit with the exact basis, coefficient LSBs."""
    w = 2 * np.pi * np.array([signed(f, 20) for f in freqs], dtype=float) / 2.0 ** 20
    basis_matrix = np.exp(-1j * np.outer(w, np.arange(TAPS)))
    beta = np.array([complex(re, im) for re, im in betas]) / 2.0 ** 23
    solution = np.linalg.lstsq(basis_matrix, beta, rcond=None)[0]
    return solution * 2.0 ** (COEF_BITS - 1)
