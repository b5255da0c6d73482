"""Vectors of the CORDIC, tone generator and correlator unit benches, from the reference model."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from iqc_model import correlator, tone  # noqa: E402
from iqc_model.cordic import cordic  # noqa: E402


def write_cordic(folder, generator):
    phases = [i << 22 for i in range(1024)] + [generator.getrandbits(32) for _ in range(20000)]
    phases += [0x1FFFFF00, 0x20000000, 0x5FFFFFFF, 0x9FFFFF00, 0xDFFFFFFF, 0xFFFFFFFF, 0x7FFFFF00]
    with open(folder / "cordic_phase.hex", "w") as phase_file, \
            open(folder / "cordic_expect.hex", "w") as expect_file:
        for phase in phases:
            cos, sin = cordic(phase)
            phase_file.write(f"{phase:08x}\n")
            expect_file.write(f"{cos & 0xFFFF:04x}{sin & 0xFFFF:04x}\n")


# (F, A, samples): grid bins at both ends, an off-grid word, -fs/2, zero amplitude, short tones
TONES = ((1024, 255, 1100), (3 * 1024, 200, 1030), (-5 * 1024, 128, 1025), (511 * 1024, 255, 1024),
         (-511 * 1024, 1, 1040), (100 * 1024, 97, 1024), (12345, 255, 300), (-0x80000, 255, 64),
         (7 * 1024, 0, 40), (2 * 1024, 255, 1), (9 * 1024, 180, 2))


def write_tones(folder):
    with open(folder / "tone_cases.hex", "w") as case_file, \
            open(folder / "tone_expect.hex", "w") as expect_file:
        for freq, amplitude, count in TONES:
            case_file.write(f"{freq & 0xFFFFF:05x}{amplitude:02x}{count:05x}\n")
            for sample in tone.tone_samples(freq, amplitude, count):
                expect_file.write(f"{tone.tone_word(sample):08x}\n")


def periodic(freq, amplitude, v_start, image):
    period = tone.tone_samples(freq, amplitude, 1024)
    samples = []
    for j in range(1024):
        x_re, x_im = period[(v_start + j) % 1024]
        samples.append((x_re + ((image[0] * x_re + image[1] * x_im) >> 15),
                        x_im + ((image[1] * x_re - image[0] * x_im) >> 15)))
    return samples


def write_slots(folder, generator):
    slots = []
    starts = ((3 * 1024, 0), (3 * 1024, 357), (3 * 1024, 1023), (-5 * 1024, 1), (511 * 1024, 512),
              (-511 * 1024, 77), (100 * 1024, 999))
    for index, (freq, v_start) in enumerate(starts):
        image = (300 - 50 * index, 17 * index - 60)
        slots.append((index % 2, index % 3, v_start, freq, periodic(freq, 255 - index, v_start, image)))

    # Full-scale random samples and off-grid words: the sums still follow the model exactly
    for index in range(5):
        samples = [(generator.randint(-32768, 32767), generator.randint(-32768, 32767)) for _ in range(1024)]
        samples[0] = (-32768, -32768)
        freq = generator.choice([12345, -70001, 0x7FFFF, -0x80000, 1024])
        slots.append((index % 2, (index + 1) % 3, generator.randint(0, 1023), freq, samples))
    slots.append((1, 2, 256, 1024, [(-32768, -32768)] * 1024))

    with open(folder / "slot_cases.hex", "w") as case_file, \
            open(folder / "slot_sums.hex", "w") as sums_file, \
            open(folder / "slot_words.hex", "w") as word_file:
        for set_index, slot, v_start, freq, samples in slots:
            case_file.write(f"{set_index:x}{slot:x}{v_start:03x}{freq & 0xFFFFF:05x}\n")
            for value in correlator.correlate(samples, freq, v_start):
                sums_file.write(f"{value & ((1 << 44) - 1):011x}\n")
            for word in range(512):
                high = tone.tone_word(samples[2 * word])
                low = tone.tone_word(samples[2 * word + 1])
                word_file.write(f"{(high << 32) | low:016x}\n")


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    generator = random.Random(5)
    write_cordic(folder, generator)
    write_tones(folder)
    write_slots(folder, generator)


if __name__ == "__main__":
    main()
