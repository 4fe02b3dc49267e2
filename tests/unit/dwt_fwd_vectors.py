#!/usr/bin/env python3
"""Write the forward wavelet engine's unit vectors from the reference model."""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

import xdn_model as model  # noqa: E402

WINDOW = model.WINDOW
FULL_SCALE = 8191

# Gap modes understood by the testbench
GAP_NONE = 0
GAP_RANDOM = 1
GAP_BURST = 2
GAP_HEAVY = 3
GAP_ROW_END = 4
GAP_SINGLE = 5
GAP_ROWS = 6
GAP_PAIR = 7
KINDS = ('random', 'flat', 'full', 'zero', 'checker', 'rows', 'columns', 'extreme', 'ramp')


def window_pixels(kind, rng):
    if kind == 'random':
        return [[rng.randrange(FULL_SCALE + 1) for _ in range(WINDOW)] for _ in range(WINDOW)]
    if kind == 'flat':
        level = rng.randrange(FULL_SCALE + 1)
        return [[level] * WINDOW for _ in range(WINDOW)]
    if kind == 'full':
        return [[FULL_SCALE] * WINDOW for _ in range(WINDOW)]
    if kind == 'zero':
        return [[0] * WINDOW for _ in range(WINDOW)]
    if kind == 'checker':
        return [[FULL_SCALE * ((row + column) & 1) for column in range(WINDOW)] for row in range(WINDOW)]
    if kind == 'rows':
        return [[FULL_SCALE * (row & 1)] * WINDOW for row in range(WINDOW)]
    if kind == 'columns':
        return [[FULL_SCALE * (column & 1) for column in range(WINDOW)] for _ in range(WINDOW)]
    if kind == 'extreme':
        return [[rng.choice((0, FULL_SCALE)) for _ in range(WINDOW)] for _ in range(WINDOW)]
    if kind == 'ramp':
        return [[min(FULL_SCALE, 53 * row + 47 * column) for column in range(WINDOW)]
                for row in range(WINDOW)]
    raise ValueError(kind)


def level_samples(rng):
    choices = (-32768, 32767, -32767, 32766)
    return [[rng.choice(choices) if rng.random() < 0.6 else rng.randrange(-32768, 32768)
             for _ in range(40)] for _ in range(40)]


def write_lines(path, lines):
    path.write_text(''.join(line + '\n' for line in lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True, type=pathlib.Path)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--stress', type=int, default=0, help='extra windows with random gaps')
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Plan the windows: kind, pass, bypass, gap mode, idle cycles before, reset after pixel
    plan = [
        ('random', 0, 1, GAP_NONE, 0, 0),
        ('random', 1, 0, GAP_NONE, 0, 0),
        ('full', 0, 1, GAP_RANDOM, 0, 0),
        ('zero', 1, 1, GAP_NONE, 0, 0),
        ('flat', 0, 1, GAP_BURST, 17, 0),
        ('checker', 1, 0, GAP_NONE, 0, 0),
        ('extreme', 0, 1, GAP_HEAVY, 0, 0),
        ('rows', 1, 0, GAP_ROW_END, 0, 0),
        ('columns', 0, 1, GAP_SINGLE, 0, 0),
        ('random', 1, 0, GAP_RANDOM, 250, 3000),
        ('ramp', 1, 0, GAP_NONE, 5, 0),
        ('random', 0, 1, GAP_ROW_END, 0, 0),
        ('random', 1, 0, GAP_SINGLE, 0, 0),
        ('extreme', 0, 1, GAP_NONE, 0, 0),
        ('random', 1, 1, GAP_ROWS, 0, 0),
        ('checker', 0, 1, GAP_PAIR, 0, 0),
    ]
    for _ in range(arguments.stress):
        gap_mode = rng.choice((GAP_NONE, GAP_RANDOM, GAP_BURST, GAP_HEAVY, GAP_ROW_END, GAP_SINGLE,
                               GAP_ROWS, GAP_PAIR))
        idle = rng.choice((0, 0, 0, 1, 2, 7, 40))
        plan.append((rng.choice(KINDS), rng.randrange(2), rng.randrange(2), gap_mode, idle, 0))

    pixel_lines = []
    window_lines = []
    expected_lines = []
    for kind, pass_bit, bypass_bit, gap_mode, idle, reset_after in plan:
        pixels = window_pixels(kind, rng)
        words = model.bands_to_words(model.fwd_dwt(pixels))
        assert sorted(words) == list(range(1600))
        pixel_lines += ['%04x' % value for row in pixels for value in row]
        window_lines.append('%02x%04x%04x%x%x' % (gap_mode, idle, reset_after, bypass_bit, pass_bit))
        expected_lines += ['%016x' % words[address] for address in range(1600)]
    write_lines(arguments.out / 'pixels.hex', pixel_lines)
    write_lines(arguments.out / 'windows.hex', window_lines)
    write_lines(arguments.out / 'expected.hex', expected_lines)

    # Drive one saturating level on its own with 16-bit extremes
    level_count = 3
    sample_lines = []
    position_lines = []
    clamped = 0
    for _ in range(level_count):
        samples = level_samples(rng)
        ll, hl, lh, hh = model.fwd_level(samples)
        sample_lines += ['%04x' % (value & 0xFFFF) for row in samples for value in row]
        for row in range(20):
            for column in range(20):
                lanes = [ll[row][column], hl[row][column], lh[row][column], hh[row][column]]
                clamped += sum(1 for value in lanes if value in (-32768, 32767))
                position_lines.append('%016x' % model.pack(lanes))
    write_lines(arguments.out / 'level_samples.hex', sample_lines)
    write_lines(arguments.out / 'level_positions.hex', position_lines)

    (arguments.out / 'vectors.args').write_text(
        '+windows=%d +level_windows=%d\n' % (len(plan), level_count))
    print('vectors: %d windows, %d words, %d level windows with %d clamped outputs'
          % (len(plan), len(expected_lines), level_count, clamped))


if __name__ == '__main__':
    main()
