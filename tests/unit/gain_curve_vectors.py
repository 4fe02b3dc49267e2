#!/usr/bin/env python3
# Gain curve unit vectors

import pathlib
import random
import sys

from vector_file import vector_arguments, write_lines

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import xdn_model  # noqa: E402


def main():
    args = vector_arguments(xdn_model.CURVE_ENTRIES)
    rng = random.Random(args.seed)
    entries = args.curve_entries
    curve = [xdn_model.CURVE_RESET] * entries
    lines = []

    def read(indexes):
        values = " ".join(f"{curve[index]:03x}" for index in indexes)
        lines.append("1 " + " ".join(f"{index:02x}" for index in indexes) + " " + values)

    def write(index, value):
        if index < entries:
            curve[index] = value
        lines.append(f"0 {index:02x} {value:03x}")

    # Read the reset values through every port
    for index in range(entries):
        read([index, entries - 1 - index, (index * 7) % entries, rng.randrange(entries)])

    # Write every entry, then read each back on every port
    for index in range(entries):
        write(index, rng.getrandbits(12))
    for index in range(entries):
        read([index, (index + 1) % entries, (index + 2) % entries, (index + 3) % entries])

    # Ignore writes past the last entry
    for index in range(entries, 128):
        write(index, rng.getrandbits(12))
    for index in range(0, entries, 4):
        read([index, index + 1, index + 2, index + 3])

    # Mix writes and reads
    for _ in range(3000):
        if rng.random() < 0.3:
            write(rng.randrange(entries), rng.getrandbits(12))
        else:
            read([rng.randrange(entries) for _ in range(4)])

    path = write_lines(args.out, lines)
    print(f"gain_curve vectors: {len(lines)} operations, {entries} entries, {path}")


if __name__ == "__main__":
    main()
