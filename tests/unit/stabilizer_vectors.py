#!/usr/bin/env python3
# Stabilizer unit vectors

import pathlib
import random
import sys

from vector_file import idle_gap, vector_arguments, write_lines

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import xdn_model  # noqa: E402

# Register settings: reset values, gain 2.02 with a dark offset, gain 1 with a large dark offset
SWEEPS = [
    {"GAIN": 0x1000, "OFFSET": 0x00000600, "SCALE": 0x8000},
    {"GAIN": 0x2052, "OFFSET": -1386368, "SCALE": 0x3F5E},
    {"GAIN": 0x1000, "OFFSET": -2048000, "SCALE": 0x8000},
]

# Corner settings, with a few pixels each
CORNERS = [
    {"GAIN": 0x0800, "OFFSET": 0x00000600, "SCALE": 0xFFFF},
    {"GAIN": 0xFFFF, "OFFSET": 0x7FFFFFFF, "SCALE": 0xFFFF},
    {"GAIN": 0xFFFF, "OFFSET": -0x80000000, "SCALE": 0x0001},
    {"GAIN": 0x0000, "OFFSET": 0x00000000, "SCALE": 0x8000},
    {"GAIN": 0x0001, "OFFSET": -1, "SCALE": 0x4000},
    {"GAIN": 0x3B33, "OFFSET": -4000000, "SCALE": 0x22A3},
]

CORNER_PIXELS = [0, 1, 2, 15, 16, 255, 256, 4095, 32767, 32768, 65534, 65535]


def config_line(regs):
    offset = regs["OFFSET"] & 0xFFFFFFFF
    return f"0 {regs['GAIN']:04x} {offset:08x} {regs['SCALE']:04x}"


def pixel_line(rng, regs, x, start, idle_share):
    gap = idle_gap(rng, idle_share)
    passes = rng.getrandbits(1)
    bypass = rng.getrandbits(1)
    z = xdn_model.stabilize(x, regs)
    return f"1 {gap:x} {x:04x} {start:x} {passes:x} {bypass:x} {z:04x}"


def main():
    args = vector_arguments()
    rng = random.Random(args.seed)
    lines = []

    # Sweep every count at each setting
    for regs in SWEEPS:
        lines.append(config_line(regs))
        for x in range(65536):
            lines.append(pixel_line(rng, regs, x, int(x % 6400 == 0), 0.02))

    # Try corner settings with corner and random counts
    for regs in CORNERS:
        lines.append(config_line(regs))
        counts = CORNER_PIXELS + [rng.getrandbits(16) for _ in range(200)]
        for x in counts:
            lines.append(pixel_line(rng, regs, x, rng.getrandbits(1), 0.3))

    # Try random settings
    for _ in range(40):
        regs = {
            "GAIN": rng.getrandbits(16),
            "OFFSET": rng.getrandbits(32) - (1 << 31),
            "SCALE": rng.getrandbits(16),
        }
        lines.append(config_line(regs))
        for _ in range(200):
            lines.append(pixel_line(rng, regs, rng.getrandbits(16), rng.getrandbits(1), 0.3))

    path = write_lines(args.out, lines)
    pixels = sum(1 for line in lines if line.startswith("1 "))
    print(f"stabilizer vectors: {pixels} pixels, {len(lines) - pixels} settings, {path}")


if __name__ == "__main__":
    main()
