# Chilcotin-XDN test case generator

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xdn_model as model

CASE_ROOT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                         'tests', 'cases')
RESET = 'reset'
RESET_LINE = '40000'
END_LINE = '80000'
WINDOW = model.WINDOW


# Register settings

def detector(a, c):
    gain = min(0xFFFF, round(a * 4096))
    scale = min(0xFFFF, round(2 / a * 16384))
    offset = round(c * 4096) & 0xFFFFFFFF
    inv_scale = (1 << 42) // scale
    inv_gain = min(0xFFFF, round((1 << 27) / gain))
    return {0x000: gain, 0x001: offset & 0xFFFF, 0x002: offset >> 16, 0x003: scale,
            0x004: inv_scale & 0xFFFF, 0x005: inv_scale >> 16, 0x006: inv_gain}


def anscombe_offset(a, dark, read_noise):
    return 3 / 8 * a * a + read_noise * read_noise - a * dark


def smooth_curve(first, last=4095):
    return [round(first + (last - first) * (1 - math.cos(math.pi * i / (model.CURVE_ENTRIES - 1))) / 2)
            for i in range(model.CURVE_ENTRIES)]


# Beats

def config_beats(start, values):
    beats = [(1, 0 if values else 1, 0x1000 | start)]
    for number, value in enumerate(values):
        beats.append((1, 1 if number == len(values) - 1 else 0, value & 0xFFFF))
    return beats


def setup_beats(a=1.0, dark=0.0, read_noise=2.0, noise_min=10, factors=None, curve=None):
    values = detector(a, anscombe_offset(a, dark, read_noise))
    beats = config_beats(0x000, [values[address] for address in range(7)] + [noise_min])
    beats += config_beats(0x010, factors or [8] * 10)
    beats += config_beats(0x100, curve or smooth_curve(300))
    return beats


def header_beats(index, no_ref=False):
    return [(1, 0, 0x2000 | (1 if no_ref else 0)), (1, 1, index & 0xFFFF)]


def window_beats(pixels, count=None, last=True):
    count = len(pixels) if count is None else count
    chosen = [pixels[i % len(pixels)] for i in range(count)]
    beats = [(0, 0, value) for value in chosen]
    if beats and last:
        beats[-1] = (0, 1, beats[-1][2])
    return beats


def tile_beats(index, ref, cur, no_ref=False):
    return header_beats(index, no_ref) + window_beats(ref) + window_beats(cur)


# Synthetic scenes

def clean_scene(frame, left=0, top=0, level=3000):
    pixels = []
    disc_x = 40 + 3 * frame
    for row in range(WINDOW):
        y = top + row
        for column in range(WINDOW):
            x = left + column
            value = level * (1 + 0.4 * math.sin(x / 23.0) * math.cos(y / 31.0))
            value += 0.3 * level * (x + y) / 160
            vessel = abs(y - 30 - 0.25 * x - 2 * math.sin(frame / 2))
            if vessel < 4:
                value *= 0.55
            if (x - disc_x) ** 2 + (y - 50) ** 2 < 12 ** 2:
                value *= 0.7
            pixels.append(value)
    return pixels


def noisy(pixels, rng, a=1.0, read_noise=2.0, scale=1.0):
    result = []
    for value in pixels:
        sigma = math.sqrt(max(a * value, 0) + read_noise * read_noise) * scale
        result.append(max(0, min(65535, round(value + rng.gauss(0, sigma)))))
    return result


def flat(value):
    return [value] * model.WINDOW_PIXELS


def edge_scene(left_value, right_value, edge=40):
    return [left_value if column < edge else right_value
            for row in range(WINDOW) for column in range(WINDOW)]


def ramp_scene(top_value=65535):
    return [min(65535, round(top_value * (column + 0.5 * row) / 100))
            for row in range(WINDOW) for column in range(WINDOW)]


def dark_scene(rng):
    pixels = []
    for row in range(WINDOW):
        for column in range(WINDOW):
            if column < 30:
                pixels.append(rng.randrange(0, 160))
            elif column < 55:
                pixels.append(max(0, round(900 + rng.gauss(0, 45))))
            else:
                pixels.append(max(0, round(6000 + 3000 * math.sin(row / 9.0) + rng.gauss(0, 110))))
    return pixels


def scene_tile(rng, index, frame, no_ref=False, left=0, top=0, level=3000):
    clean = clean_scene(frame, left, top, level)
    cur = noisy(clean, rng)
    reference = clean_scene(max(frame - 1, 0), left, top, level)
    ref = noisy(reference, rng, scale=0.25)
    return tile_beats(index, ref, cur, no_ref)


# Cases

def case_workload():
    rng = random.Random(1)
    beats = setup_beats()
    for frame in range(6):
        beats += scene_tile(rng, 0x100 + frame, frame, no_ref=frame == 0)
    return beats


def case_backpressure():
    rng = random.Random(2)
    beats = setup_beats(a=1.37, read_noise=3.0)
    beats += scene_tile(rng, 0x0A01, 0, no_ref=True, left=100, top=40, level=1200)
    beats += scene_tile(rng, 0x0A02, 3, left=400, top=300, level=9000)
    beats += config_beats(0x010, [16] * 10) + config_beats(0x100, smooth_curve(800, 3900))
    beats += scene_tile(rng, 0x0A03, 5, left=700, top=100, level=20000)
    beats += scene_tile(rng, 0x0A04, 2, no_ref=True, left=40, top=900, level=400)
    return beats


def case_extremes():
    rng = random.Random(3)
    beats = setup_beats()
    beats += tile_beats(0x0E01, flat(1000), flat(1000))
    ramp = ramp_scene()
    beats += tile_beats(0x0E02, noisy(ramp, rng, scale=0.25), noisy(ramp, rng))
    beats += tile_beats(0x0E03, flat(0), flat(0))
    beats += setup_beats(a=2.0, dark=200.0, read_noise=8.0)
    beats += tile_beats(0x0E04, dark_scene(rng), dark_scene(rng))
    beats += tile_beats(0x0E05, flat(65535), flat(65535))
    beats += config_beats(0x000, [0x0800])
    clean = clean_scene(1, 300, 300, 5000)
    beats += tile_beats(0x0E06, noisy(clean, rng, scale=0.25), noisy(clean, rng))
    return beats


def good_tile(rng, index, frame=1):
    return scene_tile(rng, index, frame, left=8 * index % 512, top=16)


def case_framing():
    rng = random.Random(4)
    beats = setup_beats()
    clean = clean_scene(2, 200, 200)
    ref = noisy(clean, rng, scale=0.25)
    cur = noisy(clean, rng)
    beats += header_beats(0x0F01) + window_beats(ref, 6399) + window_beats(cur)
    beats += good_tile(rng, 0x0F02)
    beats += header_beats(0x0F03) + window_beats(ref, 6401) + window_beats(cur)
    beats += good_tile(rng, 0x0F04)
    beats += header_beats(0x0F05) + window_beats(ref, last=False) + window_beats(cur)
    beats += good_tile(rng, 0x0F06)
    return beats


def case_framing_cut():
    rng = random.Random(5)
    beats = setup_beats()
    clean = clean_scene(3, 500, 100)
    ref = noisy(clean, rng, scale=0.25)
    cur = noisy(clean, rng)
    beats += header_beats(0x0C01) + window_beats(ref) + window_beats(cur, 3000, last=False)
    beats += good_tile(rng, 0x0C02)
    beats += header_beats(0x0C03) + window_beats(ref)
    beats += good_tile(rng, 0x0C04)
    beats += [(0, 0, 1234), (0, 0, 4321), (0, 1, 999)]
    beats += good_tile(rng, 0x0C05)
    return beats


def case_framing_header():
    rng = random.Random(6)
    beats = setup_beats()
    clean = clean_scene(4, 50, 600)
    ref = noisy(clean, rng, scale=0.25)
    cur = noisy(clean, rng)
    beats += [(1, 1, 0x2000)] + window_beats(ref) + window_beats(cur)
    beats += good_tile(rng, 0x0D02)
    beats += [(1, 0, 0x2000), (1, 0, 0x0D03), (1, 1, 0x5555)]
    beats += window_beats(ref) + window_beats(cur)
    beats += good_tile(rng, 0x0D04)
    beats += [(1, 0, 0x7ABC), (1, 0, 0x1234), (1, 1, 0x2001)]
    beats += good_tile(rng, 0x0D05)
    return beats


def case_first_frame():
    rng = random.Random(7)
    beats = setup_beats()
    beats += scene_tile(rng, 0x0001, 0, no_ref=True, left=0, top=0)
    beats += scene_tile(rng, 0x0002, 0, no_ref=True, left=64, top=0)
    beats += scene_tile(rng, 0x0003, 1, left=0, top=0)
    return beats


def case_reset():
    rng = random.Random(8)
    beats = setup_beats(a=2.0, dark=50.0, read_noise=4.0, factors=[20] * 10,
                        curve=smooth_curve(1000))
    clean = clean_scene(1, 300, 500, 6000)
    beats += header_beats(0x0B01) + window_beats(noisy(clean, rng, scale=0.25))
    beats += window_beats(noisy(clean, rng), 500, last=False)
    beats.append(RESET)
    beats += [(1, 0, 0x1000)] + [(1, 0, 0x3000 + 17 * i) for i in range(39)]
    beats.append(RESET)
    beats += config_beats(0x100, smooth_curve(400))
    beats += scene_tile(rng, 0x0B02, 2, no_ref=True, left=300, top=500)
    beats += scene_tile(rng, 0x0B03, 3, left=300, top=500)
    return beats


def case_noise():
    rng = random.Random(9)
    beats = setup_beats()
    beats += tile_beats(0x0901, flat(65535), flat(65535))
    beats += scene_tile(rng, 0x0902, 1, left=600, top=600)
    beats += config_beats(0x008, [24]) + config_beats(0x010, [16] * 10)
    beats += scene_tile(rng, 0x0903, 2, left=600, top=600)
    beats += scene_tile(rng, 0x0904, 3, left=600, top=600)
    return beats


def case_curve_step():
    # A comb curve turns a one-step change of any blend index into a swap between the reference
    # and the current coefficient, and a step curve does the same at its middle entry, so errors
    # in the index arithmetic show. The detector gain is no power of two, so every bit of
    # INV_SCALE and INV_GAIN takes part.
    rng = random.Random(10)
    half = model.CURVE_ENTRIES // 2
    comb = [0, 4095] * half
    step = [0] * half + [4095] * half
    beats = setup_beats(a=2.02, dark=20.0, read_noise=4.0, curve=comb, factors=[7] * 10)
    beats += config_beats(0x008, [13])
    beats += scene_tile(rng, 0x0A01, 1, left=200, top=300)
    beats += config_beats(0x010, [5, 6, 7, 9, 10, 11, 12, 13, 14, 15])
    beats += scene_tile(rng, 0x0A02, 2, left=200, top=300, level=9000)
    beats += config_beats(0x100, step)
    beats += scene_tile(rng, 0x0A03, 3, left=900, top=100, level=20000)

    # A window and its inverse give differences up to the full coefficient range, and a kept mean
    # of 1000 with factor 2 gives an inverse noise level of 8, so most indexes stay below the last
    # entry. This curve changes every second entry, so an index off by one or two steps shows.
    beats += config_beats(0x008, [1000]) + config_beats(0x010, [2] * 10)
    beats += config_beats(0x100, [0, 0, 4095, 4095] * (model.CURVE_ENTRIES // 4))
    ref = [rng.randrange(0, 65536) for _ in range(model.WINDOW_PIXELS)]
    beats += tile_beats(0x0A04, ref, [65535 - value for value in ref])
    return beats


def case_memory_test():
    # The bench runs a memory test at each reset mark. The block comes out of that test as out of a
    # reset, with every register at its reset value, so the tiles carry no configuration. The stalled
    # test is raised in the second tile of its segment, and the third tile keeps the input busy.
    rng = random.Random(12)
    beats = [RESET]
    beats += scene_tile(rng, 0x0701, 1, left=100, top=700)
    beats += scene_tile(rng, 0x0702, 2, left=100, top=700)
    beats += scene_tile(rng, 0x0703, 3, left=100, top=700)
    beats.append(RESET)
    beats += scene_tile(rng, 0x0704, 4, left=100, top=700)
    beats.append(RESET)
    return beats


CASES = {
    'workload': case_workload,
    'backpressure': case_backpressure,
    'extremes': case_extremes,
    'framing': case_framing,
    'framing_cut': case_framing_cut,
    'framing_header': case_framing_header,
    'first_frame': case_first_frame,
    'reset': case_reset,
    'noise': case_noise,
    'curve_step': case_curve_step,
    'memory_test': case_memory_test,
}


# Model run and files

def expected_output(beats):
    xdn = model.Xdn()
    segments = [[]]
    for beat in beats:
        if beat == RESET:
            xdn.reset()
            segments.append([])
        else:
            segments[-1].extend(xdn.run([beat]))
    return segments


def beat_line(beat):
    tuser, tlast, data = beat
    return '%05x' % ((tuser << 17) | (tlast << 16) | (data & 0xFFFF))


def write_case(name, beats):
    folder = os.path.join(CASE_ROOT, name)
    os.makedirs(folder, exist_ok=True)
    stimulus = [RESET_LINE if beat == RESET else beat_line(beat) for beat in beats]
    segments = expected_output(beats)
    expected = []
    for number, segment in enumerate(segments):
        if number:
            expected.append(RESET_LINE)
        expected.extend(beat_line(beat) for beat in segment)
    sizes = []
    for file_name, lines in (('stimulus.hex', stimulus), ('expected.hex', expected)):
        path = os.path.join(folder, file_name)
        with open(path, 'w') as handle:
            handle.write('\n'.join(lines + [END_LINE]) + '\n')
        sizes.append(os.path.getsize(path))
    tiles = sum(1 for segment in segments for beat in segment if beat[0] and beat[1])
    return sizes, tiles


def main():
    total = 0
    for name, build in CASES.items():
        (stimulus, expected), tiles = write_case(name, build())
        total += stimulus + expected
        print('%-16s %2d tiles  stimulus %8d bytes  expected %8d bytes'
              % (name, tiles, stimulus, expected))
    print('total %d bytes' % total)


if __name__ == '__main__':
    main()
