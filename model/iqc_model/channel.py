"""Loopback channel of the testbench front end, in exact integers."""

from dataclasses import dataclass

import numpy as np

LB_DELAY = 6

LO_0 = 0
LO_90 = 1
LO_45 = 2

COS_45 = 23170


def sat16(value):
    if isinstance(value, np.ndarray):
        return np.clip(value, -32768, 32767)
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass(frozen=True)
class ChannelParams:
    """Q1.15 integers of one chain at one tone."""

    btx_re: int = 0
    btx_im: int = 0
    brx_re: int = 0
    brx_im: int = 0
    gain0: int = 32767
    gain90: int = 32767
    gain45: int = 32767

    def fields(self):
        return (self.btx_re, self.btx_im, self.brx_re, self.brx_im,
                self.gain0, self.gain90, self.gain45)

    def word(self):
        """112-bit channel.hex word, btx_re in the top 16 bits."""
        word = 0
        for field in self.fields():
            word = (word << 16) | (field & 0xFFFF)
        return word

    @classmethod
    def from_word(cls, word):
        fields = [signed16(word >> (16 * (6 - i))) for i in range(7)]
        return cls(*fields)

    def gain(self, lo_phase):
        return (self.gain0, self.gain90, self.gain45)[lo_phase]


def image_add(b_re, b_im, x_re, x_im):
    # x + b*conj(x), b in Q1.15
    out_re = x_re + ((b_re * x_re + b_im * x_im) >> 15)
    out_im = x_im + ((b_im * x_re - b_re * x_im) >> 15)
    return out_re, out_im


def lo_rotate(lo_phase, y_re, y_im):
    if lo_phase == LO_0:
        return y_re, y_im
    if lo_phase == LO_90:
        return -y_im, y_re
    if lo_phase == LO_45:
        return ((y_re - y_im) * COS_45) >> 15, ((y_re + y_im) * COS_45) >> 15
    raise ValueError(f"LO phase code {lo_phase}")


def channel_sample(params, lo_phase, x_re, x_im):
    """Tone sample through the TX image, the LO shift, the RX image and the gain.

    Takes Python ints or int64 arrays; every product fits in 40 bits.
    """
    y_re, y_im = image_add(params.btx_re, params.btx_im, x_re, x_im)
    z_re, z_im = lo_rotate(lo_phase, y_re, y_im)
    w_re, w_im = image_add(params.brx_re, params.brx_im, z_re, z_im)
    gain = params.gain(lo_phase)
    return sat16((w_re * gain) >> 15), sat16((w_im * gain) >> 15)


def channel_samples(params, lo_phase, samples):
    """List of (re, im) tone samples to the list of loopback samples."""
    x_re = np.array([sample[0] for sample in samples], dtype=np.int64)
    x_im = np.array([sample[1] for sample in samples], dtype=np.int64)
    out_re, out_im = channel_sample(params, lo_phase, x_re, x_im)
    return list(zip(out_re.tolist(), out_im.tolist()))
