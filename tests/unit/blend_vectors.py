#!/usr/bin/env python3
# Blend unit vectors

import pathlib
import random
import sys

from vector_file import idle_gap, vector_arguments, write_lines

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import xdn_model  # noqa: E402

LEVEL_BANDS = {1: [0, 1, 2], 2: [3, 4, 5], 3: [6]}


def signed16(value):
    return value - 65536 if value >= 32768 else value


def clamp16(value):
    return min(max(value, -32768), 32767)


class Writer:
    def __init__(self, rng, entries):
        self.rng = rng
        self.entries = entries
        self.curve = [4095] * entries
        self.noise = [4096] * 10
        self.lines = []
        self.words = 0

    def set_noise(self, noise):
        self.noise = list(noise)
        self.lines.append("0 " + " ".join(f"{value:04x}" for value in self.noise))

    def write_curve(self, index, value):
        if index < self.entries:
            self.curve[index] = value
        self.lines.append(f"2 {index:02x} {value:03x}")

    def word(self, cur, ref, level, band, bypass, idle_share=0.3):
        rng = self.rng
        out = []
        for lane in range(4):
            lane_band = 6 + lane if level == 3 else band
            if bypass:
                out.append(cur[lane])
            else:
                out.append(xdn_model.blend_coef(cur[lane], ref[lane], lane_band, self.noise,
                                                self.curve))
        pack = lambda values: sum((value & 0xFFFF) << (16 * lane) for lane, value in enumerate(values))
        gap = idle_gap(rng, idle_share)
        address = rng.getrandbits(11)
        passes = rng.getrandbits(1)
        self.lines.append(f"1 {gap:x} {pack(cur):016x} {pack(ref):016x} {band:x} {level:x} "
                          f"{bypass:x} {address:03x} {passes:x} {pack(out):016x}")
        self.words += 1

    def random_word(self, spread, bypass_share=0.2):
        rng = self.rng
        level = rng.choice([1, 1, 1, 2, 3])
        band = rng.choice(LEVEL_BANDS[level])
        ref = [rng.randint(-32768, 32767) for _ in range(4)]
        if spread is None:
            cur = [rng.randint(-32768, 32767) for _ in range(4)]
        else:
            cur = [clamp16(value + rng.randint(-spread, spread)) for value in ref]
        bypass = int(rng.random() < bypass_share)
        self.word(cur, ref, level, band, bypass)


def main():
    args = vector_arguments(64)
    rng = random.Random(args.seed)
    entries = args.curve_entries
    writer = Writer(rng, entries)

    # Run words on the reset curve
    writer.set_noise([4096] * 10)
    for _ in range(300):
        writer.random_word(rng.choice([8, 200, None]))

    # Load a falling curve and distinct levels per band
    for index in range(entries):
        writer.write_curve(index, max(0, 4095 - index * (4096 // entries)))
    writer.set_noise([4096 * (band + 1) // 3 for band in range(10)])
    for _ in range(2000):
        writer.random_word(rng.choice([4, 30, 300, None]))

    # Try extreme coefficients
    extremes = [-32768, -32767, -1, 0, 1, 32766, 32767]
    for noise in ([0] * 10, [65535] * 10, [1] * 10):
        writer.set_noise(noise)
        for _ in range(200):
            cur = [rng.choice(extremes) for _ in range(4)]
            ref = [rng.choice(extremes) for _ in range(4)]
            level = rng.choice([1, 2, 3])
            writer.word(cur, ref, level, rng.choice(LEVEL_BANDS[level]), int(rng.random() < 0.2))

    # Set the curve ends to 0 and 4095, and write past the last entry
    writer.write_curve(0, 0)
    writer.write_curve(entries - 1, 4095)
    writer.write_curve(1, 4095)
    if entries < 128:
        writer.write_curve(entries, 0)
        writer.write_curve(127, 0)
    writer.set_noise([rng.getrandbits(16) for _ in range(10)])
    for _ in range(500):
        writer.random_word(rng.choice([1, 50, None]))

    # Mix random curve writes and levels
    for _ in range(20):
        for _ in range(rng.randint(1, 12)):
            writer.write_curve(rng.randrange(128 if rng.random() < 0.1 else entries),
                               rng.getrandbits(12))
        writer.set_noise([rng.choice([rng.getrandbits(16), rng.getrandbits(13), 4096])
                          for _ in range(10)])
        for _ in range(200):
            writer.random_word(rng.choice([2, 40, 500, None]))

    # Send words back to back
    for _ in range(1000):
        writer.random_word(rng.choice([16, None]), bypass_share=0.5)
        writer.lines[-1] = "1 0" + writer.lines[-1][3:]

    path = write_lines(args.out, writer.lines)
    print(f"blend vectors: {writer.words} words, {entries} curve entries, {path}")


if __name__ == "__main__":
    main()
