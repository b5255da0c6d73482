"""Sine and cosine of a 32-bit phase, bit-exact with rtl/iqc_cordic.v."""

import numpy as np

ITERATIONS = 16
GUARD_BITS = 4
XY_BITS = 20
Z_BITS = 22
OUT_BITS = 16

# Gain-compensated start vector: round(32000 * 2**GUARD_BITS / K16), K16 = 1.6467602578654548
X_INIT = 310914

# round(atan(2**-i) / (2*pi) * 2**24), in units of 2**-24 turn
ATAN_TABLE = (2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
              10430, 5215, 2608, 1304, 652, 326, 163, 81)

# Register stages from the edge that samples in_phase to the output registers
LATENCY = 8

_START = ((X_INIT, 0), (0, X_INIT), (-X_INIT, 0), (0, -X_INIT))


def _check(value, bits, name):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")


def fold(phase):
    """Quadrant and residual angle (22-bit signed, 2**-24 turn) of a phase."""
    top = (phase >> 8) & 0xFFFFFF
    quadrant = ((top >> 22) + ((top >> 21) & 1)) & 3
    z = top & 0x3FFFFF
    if z & 0x200000:
        z -= 0x400000
    return quadrant, z


def cordic(phase):
    """(cos, sin) of phase * 2*pi / 2**32, 16-bit signed, amplitude about 32,000."""
    quadrant, z = fold(phase)
    x, y = _START[quadrant]
    for i in range(ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        _check(x, XY_BITS, "x")
        _check(y, XY_BITS, "y")
        _check(z, Z_BITS, "z")
    half = 1 << (GUARD_BITS - 1)
    return (x + half) >> GUARD_BITS, (y + half) >> GUARD_BITS


def cordic_array(phases):
    """cordic() over an array of phases; raises OverflowError like cordic()."""
    phases = np.asarray(phases, dtype=np.int64)
    top = (phases >> 8) & 0xFFFFFF
    quadrant = ((top >> 22) + ((top >> 21) & 1)) & 3
    z = top & 0x3FFFFF
    z = np.where(z & 0x200000, z - 0x400000, z)
    x = np.choose(quadrant, [X_INIT, 0, -X_INIT, 0]).astype(np.int64)
    y = np.choose(quadrant, [0, X_INIT, 0, -X_INIT]).astype(np.int64)
    for i in range(ITERATIONS):
        up = z >= 0
        x_shift = x >> i
        y_shift = y >> i
        x, y = np.where(up, x - y_shift, x + y_shift), np.where(up, y + x_shift, y - x_shift)
        z = np.where(up, z - ATAN_TABLE[i], z + ATAN_TABLE[i])
        for value, bits, name in ((x, XY_BITS, "x"), (y, XY_BITS, "y"), (z, Z_BITS, "z")):
            if value.size:
                _check(int(value.min()), bits, name)
                _check(int(value.max()), bits, name)
    half = 1 << (GUARD_BITS - 1)
    return (x + half) >> GUARD_BITS, (y + half) >> GUARD_BITS
