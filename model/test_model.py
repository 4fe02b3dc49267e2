# Chilcotin-XDN model tests

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as cases
import schedule
import xdn_model as model

DRIFT_GAINS = ((1.0, 0.0, 0.0), (2.02, 5.0, 3.0), (3.7, 10.0, 5.0))
DRIFT_LEVEL = 2000
DRIFT_FRAMES = 200


def say(text):
    print('  ' + text)


def regs_for(a, dark=0.0, read_noise=0.0):
    regs = model.reset_regs()
    values = cases.detector(a, cases.anscombe_offset(a, dark, read_noise))
    for address, value in values.items():
        model.write_register(regs, address, value)
    return regs


def run_tiles(xdn, beats):
    xdn.run(beats)
    outputs = []
    for start in range(0, len(xdn.output), 4099):
        outputs.append(xdn.output[start:start + 4099])
    return outputs


def tile_pixels(output):
    return [data for _, _, data in output[:4096]]


def rms(values, reference):
    return math.sqrt(sum((v - r) ** 2 for v, r in zip(values, reference)) / len(values))


# Transform

def test_reconstruction():
    say('fwd_dwt then inv_dwt gives back random 13-bit windows exactly')
    rng = random.Random(11)
    for _ in range(20):
        window = [[rng.randrange(0, 8192) for _ in range(80)] for _ in range(80)]
        bands = model.fwd_dwt(window)
        assert model.inv_dwt(bands) == window
        assert model.words_to_bands(model.bands_to_words(bands)) == bands
    say('one-dimensional steps invert for even lengths 2 to 80')
    for length in range(2, 82, 2):
        values = [rng.randrange(-4096, 8192) for _ in range(length)]
        assert model.inv_1d(*model.fwd_1d(values)) == values
    say('word map covers 1,600 home words once')
    words = model.bands_to_words(model.fwd_dwt(window))
    assert sorted(words) == list(range(1600))


# R1 recursive loop

def flat_loop(regs, level, frames, curve):
    xdn = model.Xdn()
    xdn.regs = dict(regs, CURVE=list(curve), NOISE_FACTOR=[8] * 10)
    xdn.run_divider()
    means = []
    previous = None
    for frame in range(frames):
        ref = model.WINDOW_PIXELS * [0] if previous is None else pad(previous)
        beats = cases.tile_beats(frame, ref, cases.flat(level), no_ref=previous is None)
        output = xdn.run(beats)
        previous = tile_pixels(output)
        means.append(sum(previous) / 4096)
    return means


def pad(pixels):
    rows = [pixels[row * 64:(row + 1) * 64] for row in range(64)]
    rows = [[row[0]] * 8 + row + [row[-1]] * 8 for row in rows]
    rows = [rows[0]] * 8 + rows + [rows[-1]] * 8
    return [value for row in rows for value in row]


def scalar_loop(regs, level, frames, curve, inv_noise):
    z = model.stabilize(level, regs)
    out = model.inv_stabilize(z, regs)
    history = [out]
    for _ in range(frames - 1):
        ref_z = model.stabilize(out, regs)
        following = model.inv_stabilize(model.blend_coef(z, ref_z, 6, inv_noise, curve), regs)
        if following == out:
            history.extend([out] * (frames - len(history)))
            break
        out = following
        history.append(out)
    return history


def test_drift():
    curve = cases.smooth_curve(300)
    inv_noise = model.inv_noise_levels(10, 10, [8] * 10)
    failures = []
    for a, dark, read_noise in DRIFT_GAINS:
        regs = regs_for(a, dark, read_noise)
        say('gain %.2f: flat %d counts through %d frames of the whole model'
            % (a, DRIFT_LEVEL, DRIFT_FRAMES))
        means = flat_loop(regs, DRIFT_LEVEL, DRIFT_FRAMES, curve)
        change = means[-1] - means[1]
        scalar = scalar_loop(regs, DRIFT_LEVEL, DRIFT_FRAMES, curve, inv_noise)
        say('  frame 2 %.2f, frame 200 %.2f, change %.2f' % (means[1], means[-1], change))
        assert means == scalar, 'flat tile differs from the one-pixel loop'
        if abs(change) > 0.5:
            failures.append((a, DRIFT_LEVEL, change))
        say('gain %.2f: every level 0 to 65535 through the one-pixel loop' % a)
        worst = (0, None)
        bad = 0
        for level in range(65536):
            history = scalar_loop(regs, level, DRIFT_FRAMES, curve, inv_noise)
            change = history[-1] - history[1]
            if abs(change) > 0.5:
                bad += 1
                if abs(change) > abs(worst[0]):
                    worst = (change, level)
        say('  %d levels drift more than 0.5 count, worst %s' % (bad, worst))
        if bad:
            failures.append((a, worst[1], worst[0]))
    assert not failures, 'drift above 0.5 count (gain, level, change): %s' % failures


def software_regs(rng):
    # Draw a detector and write its registers as the integration notes say
    a = rng.uniform(1.0, 15.9)
    regs = model.reset_regs()
    c = cases.anscombe_offset(a, rng.uniform(0.0, 300.0), rng.uniform(0.0, 10.0))
    for address, value in cases.detector(a, c).items():
        model.write_register(regs, address, value)
    return a, regs


def test_round_trip():
    rng = random.Random(21)
    say('every z the stabilizer gives above 0 returns to itself, over 20 random detectors')
    failures = []
    for trial in range(20):
        a, regs = software_regs(rng)
        reachable = sorted({model.stabilize(x, regs) for x in range(65536)})
        for z in reachable:
            if z > 0 and model.stabilize(model.inv_stabilize(z, regs), regs) != z:
                failures.append((round(a, 3), z))
    say('  %d failures' % len(failures))
    assert not failures, 'round trip fails at (gain, z): %s' % failures[:10]


def test_noisy_bias():
    say('static 10,000 counts with noise at gain 1 and a blend gain of 1/16 through 100 frames')
    rng = random.Random(22)
    regs = regs_for(1.0)
    xdn = model.Xdn()
    xdn.regs = dict(regs, CURVE=[256] * model.CURVE_ENTRIES, NOISE_FACTOR=[8] * 10)
    xdn.run_divider()
    previous = None
    means = []
    for frame in range(100):
        current = cases.noisy(cases.flat(10000), rng, read_noise=0.0)
        ref = current if previous is None else pad(previous)
        previous = tile_pixels(xdn.run(cases.tile_beats(frame, ref, current, no_ref=frame == 0)))
        means.append(sum(previous) / 4096)
    settled = sum(means[50:]) / 50
    say('  mean over frames 50 to 99: %.1f counts (sigma 100)' % settled)
    assert abs(settled - 10000) <= 20, 'bias above 0.2 sigma'


# R2 dark levels

def test_below_offset():
    say('a = 2, g = 200, s = 8 (c = -334.5): counts below the offset stay dark')
    regs = regs_for(2.0, 200.0, 8.0)
    assert regs['OFFSET'] == round(-334.5 * 4096)
    dark = model.inv_stabilize(model.stabilize(0, regs), regs)
    say('  zero count returns as %d' % dark)
    assert dark < 200
    rng = random.Random(12)
    xdn = model.Xdn()
    xdn.run(cases.setup_beats(a=2.0, dark=200.0, read_noise=8.0))
    for name, ref, cur in (('below offset', cases.dark_scene(rng), cases.dark_scene(rng)),
                           ('all zero', cases.flat(0), cases.flat(0))):
        pixels = tile_pixels(xdn.run(cases.tile_beats(1, ref, cur)))
        say('  %s tile: largest output %d' % (name, max(pixels)))
        assert max(pixels) < 20000
        dark_pixels = [pixels[row * 64 + column] for row in range(64) for column in range(14)]
        assert max(dark_pixels) < 400
    say('reset registers: an all-zero tile stays at 0')
    xdn = model.Xdn()
    pixels = tile_pixels(xdn.run(cases.tile_beats(2, cases.flat(0), cases.flat(0))))
    assert max(pixels) == 0


# R4 flat tiles and the noise floor

def noisy_tile(rng, index):
    clean = cases.clean_scene(2, 100, 100)
    ref = cases.noisy(clean, rng, scale=0.25)
    cur = cases.noisy(clean, rng)
    return clean, cur, cases.tile_beats(index, ref, cur)


def crop_list(pixels):
    return [pixels[row * 80 + column] for row in range(8, 72) for column in range(8, 72)]


def test_flat_tiles():
    rng = random.Random(13)
    for name, value in (('flat 1000', 1000), ('zero', 0), ('saturated', 65535)):
        say('%s tile: mean floored, next tile denoises' % name)
        xdn = model.Xdn()
        xdn.run(cases.setup_beats())
        output = xdn.run(cases.tile_beats(1, cases.flat(value), cases.flat(value)))
        assert len(output) == 4099
        mean = output[-1][2]
        floor = xdn.regs['NOISE_MIN']
        expected = [f * 4096 // floor for f in xdn.regs['NOISE_FACTOR']]
        say('  trailer mean %d, kept mean %d, INV_NOISE_NEXT %d' % (mean, xdn.kept_mean,
                                                                   xdn.inv_noise_next[0]))
        assert mean == 0 and xdn.kept_mean == floor and xdn.inv_noise_next == expected
        clean, cur, beats = noisy_tile(rng, 2)
        pixels = tile_pixels(xdn.run(beats))
        assert xdn.inv_noise == expected
        before = rms(crop_list(cur), crop_list(clean))
        after = rms(pixels, crop_list(clean))
        say('  next tile: noise %.1f counts in, %.1f out' % (before, after))
        assert after < 0.8 * before
    say('NOISE_MIN = 0 and a zero tile: divisor 0 gives 65535')
    xdn = model.Xdn()
    xdn.run(cases.config_beats(0x007, [0]))
    xdn.run(cases.tile_beats(3, cases.flat(0), cases.flat(0)))
    assert xdn.inv_noise_next == [65535] * 10
    assert model.inv_noise_levels(0, 0, [16] * 10) == [65535] * 10


# R13 edge undershoot

def test_edge_undershoot():
    say('dark region beside a bright edge, details from a shifted reference')
    regs = model.reset_regs()
    regs['NOISE_FACTOR'] = [0xFFFF] * 6 + [0] + [0xFFFF] * 3
    regs['CURVE'] = [4095] + [0] * (model.CURVE_ENTRIES - 1)
    inv_noise = model.inv_noise_levels(16, 10, regs['NOISE_FACTOR'])
    cur = model.stabilize_window(cases.edge_scene(0, 50000, 40), regs)
    ref = model.stabilize_window(cases.edge_scene(0, 50000, 44), regs)
    blended = model.blend_bands(model.fwd_dwt(cur), model.fwd_dwt(ref), inv_noise, regs['CURVE'])
    window = model.inv_dwt(blended)
    lowest = min(min(row) for row in model.crop(window))
    say("  lowest z' in the output area %d" % lowest)
    assert lowest < 0
    pixels, _ = model.denoise_tile(cases.edge_scene(0, 50000, 44), cases.edge_scene(0, 50000, 40),
                                   regs, inv_noise, False)
    dark = model.inv_stabilize(0, regs)
    negative = [index for index, z in enumerate(z for row in model.crop(window) for z in row)
                if z < 0]
    unclamped = model.inv_stabilize(-lowest, regs)
    say("  %d pixels with negative z' give %d counts, up to %d had they been squared"
        % (len(negative), dark, unclamped))
    assert all(pixels[index] == dark for index in negative)


# Framing

FRAMING = (
    ('reference of 6,399 beats', 'framing', 0x0F01, model.FLAG_REF_SHORT),
    ('reference of 6,401 beats', 'framing', 0x0F03, model.FLAG_REF_LONG),
    ('reference of 6,400 beats without TLAST', 'framing', 0x0F05,
     model.FLAG_REF_LONG | model.FLAG_CUR_SHORT),
    ('header inside a current window', 'framing_cut', 0x0C01, model.FLAG_CUR_SHORT),
    ('empty current window', 'framing_cut', 0x0C03, model.FLAG_CUR_SHORT),
    ('stray beats before the header', 'framing_cut', 0x0C05, model.FLAG_STRAY),
    ('one-beat header', 'framing_header', 0x0000, model.FLAG_HDR_LEN),
    ('three-beat header', 'framing_header', 0x0D03, model.FLAG_HDR_LEN),
    ('unknown packet before the header', 'framing_header', 0x0D05, model.FLAG_STRAY),
)


def trailers_of(case):
    xdn = model.Xdn()
    output = xdn.run(cases.CASES[case]())
    assert len(output) % 4099 == 0
    result = {}
    for start in range(0, len(output), 4099):
        tile = output[start:start + 4099]
        assert all(beat[:2] == (0, 0) for beat in tile[:4096])
        assert [beat[:2] for beat in tile[4096:]] == [(1, 0), (1, 0), (1, 1)]
        result[tile[4096][2]] = tile[4097][2]
    return result


def test_framing():
    found = {}
    for case in ('framing', 'framing_cut', 'framing_header'):
        found[case] = trailers_of(case)
        say('%s: %d tiles of 4,096 pixels and a trailer' % (case, len(found[case])))
    for text, case, index, flags in FRAMING:
        say('%s: flags 0x%02x' % (text, found[case][index]))
        assert found[case][index] == flags
    for case, tiles in found.items():
        faulty = {index for _, name, index, _ in FRAMING if name == case}
        for index, flags in tiles.items():
            if index not in faulty:
                assert flags == 0, 'tile %04x after a fault has flags %02x' % (index, flags)
    say('good tiles after each fault carry no flag')


def test_short_window_keeps_mean():
    say('a short window leaves the kept mean alone')
    rng = random.Random(14)
    xdn = model.Xdn()
    xdn.run(cases.setup_beats())
    kept = xdn.kept_mean
    clean = cases.clean_scene(1)
    xdn.run(cases.header_beats(1) + cases.window_beats(cases.noisy(clean, rng), 5000)
            + cases.window_beats(cases.noisy(clean, rng)))
    assert xdn.trailers[-1][1] == model.FLAG_REF_SHORT
    assert xdn.kept_mean == kept
    say('a long window updates it')
    xdn.run(cases.header_beats(2) + cases.window_beats(cases.noisy(clean, rng))
            + cases.window_beats(cases.noisy(clean, rng), 6400, last=False)
            + [(0, 0, 5), (0, 1, 6)])
    assert xdn.trailers[-1][1] == model.FLAG_CUR_LONG
    assert xdn.kept_mean == xdn.trailers[-1][2]


def test_configuration():
    say('a configuration packet reruns the divider and NOISE_MEAN replaces the kept mean')
    xdn = model.Xdn()
    assert xdn.inv_noise_next == [2048] * 10
    xdn.run(cases.config_beats(0x008, [32]) + cases.config_beats(0x010, [4] * 10))
    assert xdn.kept_mean == 32 and xdn.inv_noise_next == [512] * 10
    say('the levels swap at the first pixel of a current window')
    xdn.run(cases.header_beats(1) + cases.window_beats(cases.flat(500)))
    assert xdn.inv_noise == [2048] * 10
    xdn.run(cases.window_beats(cases.flat(500), 1, last=False))
    assert xdn.inv_noise == [512] * 10
    say('reset restores every register')
    xdn.run(cases.config_beats(0x000, [0x2000, 0x1234]))
    xdn.reset()
    assert xdn.regs == model.reset_regs() and xdn.kept_mean == 16 and xdn.tile is None


def test_reset_case():
    say('reset case: cut segments give no tile, the last gives two')
    segments = cases.expected_output(cases.case_reset())
    assert [len(segment) for segment in segments] == [0, 0, 2 * 4099]


# Schedule
# The workload run of the testbench measures this interval at both grades
MEASURED_INTERVAL = 12803

def test_schedule():
    for grade in sorted(schedule.GRADES):
        say('schedule of five back-to-back tiles, %s grade' % grade)
        result = schedule.Schedule(tiles=5, grade=grade).run().report(tile=2)
        say('interval %d cycles, latency %d cycles' % (result['interval'], result['latency']))
        assert result['interval'] <= schedule.TILE_LIMIT
        assert result['interval'] == MEASURED_INTERVAL, result['interval']
        for name in ('reference', 'inverse', 'writeback', 'bank0', 'bank1', 'bank2', 'bank3'):
            say('%s load %.1f%%, busiest 160 cycles %.1f%%'
                % (name, 100 * result['loads'][name], 100 * result['peaks'][name]))
            assert result['loads'][name] < 0.9 and result['peaks'][name] < 0.9
        for name in ('fwd_read', 'fwd_write', 'inv_read', 'inv_write'):
            assert result['port_peak'][name] <= 1
        say('waits: write-back %d, inverse read %d' % (result['write_wait'], result['read_wait']))
        assert result['write_wait'] <= 4 and result['read_wait'] <= 16
        assert result['queue_depth'] < result['queue_entries']
        assert not result['violations'], result['violations']


TESTS = [value for name, value in sorted(globals().items())
         if name.startswith('test_') and callable(value)]


def main():
    passed = 0
    failed = 0
    for test in TESTS:
        print(test.__name__)
        try:
            test()
        except AssertionError as error:
            failed += 1
            print('  FAILED: %s' % error)
        else:
            passed += 1
    print('%d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
