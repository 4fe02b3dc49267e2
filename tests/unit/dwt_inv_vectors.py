#!/usr/bin/env python3
# Inverse engine vectors

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import xdn_model as model  # noqa: E402

SIZES = dict(zip(model.BANDS, (40, 40, 40, 20, 20, 20, 10, 10, 10, 10)))
KINDS = ("window", "full_range", "structured", "mixed")


def random_bands(rng, low, high):
    return {name: [[rng.randint(low, high) for _ in range(size)] for _ in range(size)]
            for name, size in SIZES.items()}


def random_window(rng):
    return [[rng.randrange(8192) for _ in range(model.WINDOW)] for _ in range(model.WINDOW)]


def structured_window(rng):
    # Step edge, ramp and a checkerboard of the extremes
    edge = rng.randrange(20, 60)
    window = []
    for row in range(model.WINDOW):
        line = []
        for column in range(model.WINDOW):
            if row < 16:
                line.append(0 if (row + column) % 2 else 8191)
            elif column < edge:
                line.append(200 + 40 * row)
            else:
                line.append(8191 - 3 * column)
        window.append(line)
    return window


def mixed_bands(rng):
    # Mostly small values with saturating outliers
    bands = random_bands(rng, -4096, 4095)
    for rows in bands.values():
        for row in rows:
            for column in range(len(row)):
                if rng.random() < 0.05:
                    row[column] = rng.choice((-32768, 32767, rng.randint(-32768, 32767)))
    return bands


def make_bands(kind, rng):
    if kind == "window":
        return model.fwd_dwt(random_window(rng))
    if kind == "full_range":
        return random_bands(rng, -32768, 32767)
    if kind == "structured":
        return model.fwd_dwt(structured_window(rng))
    return mixed_bands(rng)


def main():
    parser = argparse.ArgumentParser(description="Write inverse engine vectors")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=5)
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    words_lines = []
    pixel_lines = []

    # Build each tile and its expected output
    for tile in range(args.tiles):
        kind = KINDS[tile % len(KINDS)]
        bands = make_bands(kind, rng)
        words = model.bands_to_words(bands)
        words_lines += ["%016x" % words[address] for address in range(1600)]
        pixels = model.crop(model.inv_dwt(bands))
        pixel_lines += ["%04x" % (value & 0xFFFF) for row in pixels for value in row]
        print(f"tile {tile}: {kind}")

    (out / "words.hex").write_text("\n".join(words_lines) + "\n")
    (out / "pixels.hex").write_text("\n".join(pixel_lines) + "\n")
    (out / "tiles.txt").write_text(f"{args.tiles}\n")
    print(f"wrote {args.tiles} tiles to {out}")


if __name__ == "__main__":
    main()
