#!/usr/bin/env python3
# Noise estimator unit vectors

import pathlib
import random
import sys

from vector_file import vector_arguments, write_lines

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import xdn_model  # noqa: E402

HH1_WORDS = 400


def levels_text(levels):
    return " ".join(f"{value:04x}" for value in levels)


class Writer:
    def __init__(self, rng):
        self.rng = rng
        self.kept = 0x0010
        self.noise_min = 0x000A
        self.factors = [0x0010 + 3 * band for band in range(10)]
        self.lines = []
        self.tiles = 0
        self.lines.append(f"3 {self.noise_min:04x} {levels_text(self.factors)} "
                          f"{levels_text(self.levels())}")

    def levels(self):
        return xdn_model.inv_noise_levels(self.kept, self.noise_min, self.factors)

    def configure(self, noise_min=None, factors=None, mean=None):
        if noise_min is not None:
            self.noise_min = noise_min
        if factors is not None:
            self.factors = list(factors)
        if mean is not None:
            self.kept = mean
        self.lines.append(f"0 {self.noise_min:04x} {levels_text(self.factors)} "
                          f"{int(mean is not None):x} {(mean or 0):04x} {levels_text(self.levels())}")

    def tile(self, values, short=False):
        mean = xdn_model.noise_mean(values)
        if not short:
            self.kept = max(self.noise_min, mean)
        self.lines.append(f"1 {int(short):x} {mean:04x} {levels_text(self.levels())}")
        for word in range(HH1_WORDS):
            lanes = values[4 * word:4 * word + 4]
            data = sum((value & 0xFFFF) << (16 * lane) for lane, value in enumerate(lanes))
            self.lines.append(f"2 {data:016x}")
        self.tiles += 1

    def noisy(self, sigma):
        rng = self.rng
        return [max(-32768, min(32767, round(rng.gauss(0, sigma)))) for _ in range(4 * HH1_WORDS)]


def main():
    args = vector_arguments()
    rng = random.Random(args.seed)
    writer = Writer(rng)

    # Run tiles on the factors that stand at reset
    for sigma in (20, 3, 150):
        writer.tile(writer.noisy(sigma))

    # Give each band its own factor
    writer.configure(noise_min=4, factors=[16 * (band + 1) for band in range(10)])
    for sigma in (8, 60):
        writer.tile(writer.noisy(sigma))

    # Flat, saturated and short tiles
    writer.tile([0] * (4 * HH1_WORDS))
    writer.tile([-32768] * (4 * HH1_WORDS))
    writer.tile([32767] * (4 * HH1_WORDS))
    writer.tile(writer.noisy(500), short=True)
    writer.tile(writer.noisy(2))

    # Divide by zero with NOISE_MIN = 0
    writer.configure(noise_min=0)
    writer.tile([0] * (4 * HH1_WORDS))
    writer.tile(writer.noisy(1))

    # Saturate the levels and write the kept mean
    writer.configure(factors=[0xFFFF] * 10, mean=1)
    writer.tile(writer.noisy(1), short=True)
    writer.configure(noise_min=1, factors=[0] + [rng.getrandbits(16) for _ in range(9)], mean=0)
    writer.configure(mean=0x1234)
    writer.tile(writer.noisy(40))

    # Random configurations and tiles
    for _ in range(12):
        if rng.random() < 0.5:
            writer.configure(noise_min=rng.choice([0, 1, 10, rng.getrandbits(8)]),
                             factors=[rng.getrandbits(rng.choice([4, 8, 16])) for _ in range(10)],
                             mean=rng.choice([None, rng.getrandbits(16)]))
        writer.tile(writer.noisy(rng.choice([1, 5, 30, 300, 3000])), short=rng.random() < 0.2)

    path = write_lines(args.out, writer.lines)
    print(f"noise_est vectors: {writer.tiles} tiles, {path}")


if __name__ == "__main__":
    main()
