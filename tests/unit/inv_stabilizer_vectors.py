#!/usr/bin/env python3
# Inverse stabilizer unit vectors

import pathlib
import random
import sys

from vector_file import idle_gap, vector_arguments, write_lines

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import xdn_model  # noqa: E402


def detector(gain, offset, scale):
    return {
        "INV_SCALE": min(0xFFFFFFFF, (1 << 42) // scale),
        "INV_GAIN": min(0xFFFF, round((1 << 27) / gain)),
        "OFFSET": offset,
    }


# Register settings: reset values, gain 2.02 and gain 3.7 with dark offsets
SWEEPS = [
    {"INV_SCALE": 0x08000000, "INV_GAIN": 0x8000, "OFFSET": 0x00000600},
    detector(0x2052, -1386368, 0x3F5E),
    detector(0x3B33, -2300000, 0x2298),
]

CORNERS = [
    {"INV_SCALE": 0xFFFFFFFF, "INV_GAIN": 0xFFFF, "OFFSET": -0x80000000},
    {"INV_SCALE": 0xFFFFFFFF, "INV_GAIN": 0xFFFF, "OFFSET": 0x7FFFFFFF},
    {"INV_SCALE": 0x00000000, "INV_GAIN": 0x8000, "OFFSET": -0x80000000},
    {"INV_SCALE": 0x00000001, "INV_GAIN": 0x0001, "OFFSET": 0x00000000},
    {"INV_SCALE": 0x10000000, "INV_GAIN": 0x4000, "OFFSET": -256},
    {"INV_SCALE": 0x7FFFFFFF, "INV_GAIN": 0x8000, "OFFSET": 255},
    {"INV_SCALE": 0xD0000000, "INV_GAIN": 0xFFFF, "OFFSET": -1024},
]

CORNER_VALUES = [-32768, -32767, -1, 0, 1, 2, 15, 16, 8191, 8192, 16382, 16383, 16384, 32767]


def config_line(regs):
    return (f"0 {regs['INV_SCALE']:08x} {regs['INV_GAIN']:04x} "
            f"{regs['OFFSET'] & 0xFFFFFFFF:08x}")


def value_line(rng, regs, z, idle_share):
    gap = idle_gap(rng, idle_share)
    last = int(rng.random() < 0.01)
    x = xdn_model.inv_stabilize(z, regs)
    return f"1 {gap:x} {z & 0xFFFF:04x} {last:x} {x:04x}"


def main():
    args = vector_arguments()
    rng = random.Random(args.seed)
    lines = []

    # Sweep every input value at each setting
    for regs in SWEEPS:
        lines.append(config_line(regs))
        for z in range(-32768, 32768):
            lines.append(value_line(rng, regs, z, 0.02))

    # Try corner settings
    for regs in CORNERS:
        lines.append(config_line(regs))
        for z in CORNER_VALUES + [rng.randint(-32768, 32767) for _ in range(200)]:
            lines.append(value_line(rng, regs, z, 0.3))

    # Try random settings
    for _ in range(40):
        regs = {
            "INV_SCALE": rng.choice([rng.getrandbits(32), rng.getrandbits(28)]),
            "INV_GAIN": rng.getrandbits(16),
            "OFFSET": rng.getrandbits(32) - (1 << 31),
        }
        lines.append(config_line(regs))
        for _ in range(200):
            lines.append(value_line(rng, regs, rng.choice([rng.randint(-32768, 32767),
                                                           rng.randint(-64, 16447)]), 0.3))

    path = write_lines(args.out, lines)
    values = sum(1 for line in lines if line.startswith("1 "))
    print(f"inv_stabilizer vectors: {values} values, {len(lines) - values} settings, {path}")


if __name__ == "__main__":
    main()
