"""Vectors of the solver and fit unit benches, from the reference model."""

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from iqc_model import fit, solver  # noqa: E402

SUM_MASK = (1 << 44) - 1


def random_slot(generator):
    if generator.random() < 0.15:
        corners = (-(1 << 43), (1 << 43) - 1, 0, 1 << 39, -(1 << 39), (1 << 39) - 1)
        return tuple(generator.choice(corners) for _ in range(4))
    bits = generator.choice((36, 38, 39, 40))
    tone = [generator.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1) for _ in range(2)]
    ratio = generator.choice((1e-3, 1e-2, 0.3, 1.5))
    return (tone[0], tone[1], int(tone[0] * ratio * generator.uniform(-1, 1)),
            int(tone[1] * ratio * generator.uniform(-1, 1)))


def write_solver(folder, generator, count):
    # Hand-worked tones first: a -60 dBc image, a saturating tone, a zero tone
    fixed = [[(1 << 38, 0, 6291 << 16, 2097 << 16), (0, 1 << 38, 2097 << 16, 2097 << 16), (0, 0, 0, 0)],
             [(1 << 40, 0, -(1 << 40), 0), (1 << 36, 0, 0, 0), (1 << 36, 1 << 36, 0, 0)],
             [(0, 0, 5, 5), (0, 0, 0, 0), (0, 0, 0, 0)]]
    with open(folder / "solver_tones.txt", "w") as out:
        for index in range(count):
            slots = fixed[index] if index < len(fixed) else [random_slot(generator) for _ in range(3)]
            if index % 5 == 4:
                slots[1] = tuple(value >> generator.randint(1, 6) for value in slots[1][:2]) + slots[1][2:]
            chain = generator.randint(0, 3)
            freq = generator.getrandbits(20)
            deferred = generator.randint(0, 1)
            thresh = generator.choice((0, 0x8000, 0xFFFF, generator.getrandbits(16)))
            kappa, third, entry = solver.result(slots, freq, chain, deferred, thresh)
            sums = " ".join(f"{value & SUM_MASK:011x}" for slot in slots for value in slot)
            out.write(f"{chain:x} {freq:05x} {deferred:x} {thresh:04x} {sums} "
                      f"{kappa:04x} {int(third):x} {entry:064x}\n")


def tap_response(freqs, taps):
    w = 2 * np.pi * np.array(freqs) / 2.0 ** 20
    values = np.exp(-1j * np.outer(w, np.arange(8))) @ taps
    limit = (1 << 23) - 1
    return [(max(-limit - 1, min(limit, int(round(v.real * 2 ** 23)))),
             max(-limit - 1, min(limit, int(round(v.imag * 2 ** 23))))) for v in values]


def sweep(generator, numbers, kind):
    """Frequency words and TX and RX terms of one chain's sweep."""
    if kind == "same":
        bins = [generator.choice([k for k in range(-511, 512) if k])] * 64
    elif kind == "band100":
        bins = generator.sample([k for k in range(-69, 70) if k], generator.choice((8, 16, 32, 64)))
    else:
        bins = generator.sample([k for k in range(-511, 512) if k], generator.choice((8, 12, 24, 64)))
    freqs = [(k * 1024) & 0xFFFFF for k in bins]
    if kind == "raw":
        freqs = [generator.getrandbits(20) for _ in freqs]
        terms = [[(generator.randint(-(1 << 23), (1 << 23) - 1), generator.randint(-(1 << 23), (1 << 23) - 1))
                  for _ in freqs] for _ in range(2)]
        return freqs, terms
    scale = generator.choice((0.001, 0.02, 0.3))
    taps = [(numbers.normal(size=8) + 1j * numbers.normal(size=8)) * scale for _ in range(2)]
    return freqs, [tap_response(freqs, t) for t in taps]


def write_fit(folder, generator, numbers, kinds):
    lines = []
    for kind in kinds:
        freqs, terms = sweep(generator, numbers, "spread" if kind.startswith("abort") else kind)
        state = fit.Fit()
        lines.append("C")
        for index, freq in enumerate(freqs):
            fit.accumulate(state, freq, terms[0][index], terms[1][index])
            lines.append(f"U {freq:05x} {fit.pack_term(terms[0][index]):012x} {fit.pack_term(terms[1][index]):012x}")
        if kind == "abort_update":
            lines.append(f"X {generator.randint(1, 990)} {freqs[0]:05x} {fit.pack_term(terms[0][0]):012x} "
                         f"{fit.pack_term(terms[1][0]):012x}")
            continue
        chain = generator.randint(0, 3)
        floor = generator.choice((fit.DEFAULT_PIVOT_FLOOR,) * 4 + (0, 16, 0xFFFFFFFF))
        if kind in ("same", "band100") or kind.startswith("abort"):
            floor = fit.DEFAULT_PIVOT_FLOOR
        words = fit.solve(state, floor)
        if kind == "abort_solve":
            # before the lock request, or just after it
            cycle = generator.choice((generator.randint(1, 12400), generator.randint(12505, 12520)))
            lines.append(f"Y {cycle} {chain:x} " + " ".join(f"{words[0][m]:012x} {words[1][m]:012x}" for m in range(8)))
        elif words is None:
            lines.append(f"S {chain:x} {floor:08x} 1")
        else:
            lines.append(f"S {chain:x} {floor:08x} 0 " + " ".join(f"{words[0][m]:012x} {words[1][m]:012x}"
                                                              for m in range(8)))
    lines.append("E")
    (folder / "fit_ops.txt").write_text("\n".join(lines) + "\n")


def main():
    folder = Path(sys.argv[1] if len(sys.argv) > 1 else ".")
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(seed)
    write_solver(folder, generator, 300)
    write_fit(folder, generator, np.random.default_rng(seed),
              ("spread", "same", "band100", "raw", "abort_update", "spread", "abort_solve", "band100",
               "abort_solve", "spread"))


if __name__ == "__main__":
    main()
