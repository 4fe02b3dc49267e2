#!/usr/bin/env python3
# Input parser unit vectors

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
import xdn_model  # noqa: E402

WINDOW_PIXELS = xdn_model.WINDOW_PIXELS

# Stimulus line: data in bits 15..0, TLAST 16, TUSER 17, a clean packet start 18, a header's first beat 19
MARK_RESET = 0x100000
MARK_END = 0x200000
CLEAN_START = 1 << 18
HEADER_START = 1 << 19

# Expected lines end a segment with the reset mark and the file with the end mark
SEGMENT_MARK = 0xF0000000
END_MARK = 0xFFFFFFFF


class Framing(xdn_model.Xdn):
    """The model's parser with the denoising left out."""

    def reset(self):
        super().reset()
        self.finished = []
        self.config_writes = []
        self.config_ends = 0

    def end_packet(self):
        if self.mode == "config":
            self.config_ends += 1
        super().end_packet()

    def finish_tile(self):
        self.finished.append(self.tile)
        self.tile = None


class Recorder:
    """Feeds beats to the model and keeps what the bench needs."""

    def __init__(self, rng):
        self.rng = rng
        self.model = Framing()
        self.stimulus = []
        self.pixels = []
        self.trailers = []
        self.config = []
        self.curve = []
        self.done_counts = []
        self.headers = 0
        self.install_recorder()

    def install_recorder(self):
        original = xdn_model.write_register
        recorder = self

        def recording(regs, address, data):
            recorder.model.config_writes.append((address, data & 0xFFFF))
            return original(regs, address, data)

        xdn_model.write_register = recording

    def beat(self, tuser, tlast, data):
        model = self.model
        clean = tuser and model.mode in ("idle", "long") and model.tile is None
        tile_before = model.tile
        model.step(tuser, tlast, data)
        opened = model.tile is not None and model.tile is not tile_before
        line = (data & 0xFFFF) | (tlast << 16) | (tuser << 17)
        if clean:
            line |= CLEAN_START
        if tuser and opened:
            line |= HEADER_START
            self.headers += 1
        self.stimulus.append(line)

    def beats(self, items):
        for tuser, tlast, data in items:
            self.beat(tuser, tlast, data)

    def flush_segment(self):
        model = self.model
        for tile in model.finished:
            for window, pixels in enumerate(tile.windows):
                bypass = 1 if window == 0 or tile.no_ref else 0
                for position, value in enumerate(pixels):
                    start = 1 if position == 0 else 0
                    self.pixels.append(value | (start << 16) | (window << 17) | (bypass << 18))
            self.trailers.append((tile.index << 16) | tile.flags)
        for address, data in model.config_writes:
            self.config.append((address << 16) | data)
            if xdn_model.CURVE_BASE <= address < xdn_model.CURVE_BASE + xdn_model.CURVE_ENTRIES:
                self.curve.append(((address - xdn_model.CURVE_BASE) << 16) | (data & 0xFFF))
        self.done_counts.append(model.config_ends)
        return len(model.finished)

    def reset(self):
        tiles = self.flush_segment()
        for collection in (self.pixels, self.trailers, self.config, self.curve):
            collection.append(SEGMENT_MARK)
        self.stimulus.append(MARK_RESET)
        self.model.reset()
        return tiles

    def registers(self):
        regs = self.model.regs
        values = [regs["GAIN"], regs["OFFSET_LO"], regs["OFFSET_HI"], regs["SCALE"], regs["INV_SCALE_LO"],
                  regs["INV_SCALE_HI"], regs["INV_GAIN"], regs["NOISE_MIN"], regs["NOISE_MEAN"]]
        return values + list(regs["NOISE_FACTOR"])


# Beat builders

def pixels(rng, count, last=True):
    values = [rng.getrandbits(16) for _ in range(count)]
    return [(0, 1 if last and index == count - 1 else 0, value) for index, value in enumerate(values)]


def header(no_ref, index):
    return [(1, 0, 0x2000 | no_ref), (1, 1, index)]


def config(address, values):
    beats = [(1, 0 if values else 1, 0x1000 | address)]
    beats += [(1, 1 if index == len(values) - 1 else 0, value) for index, value in enumerate(values)]
    return beats


def good_tile(rng, no_ref, index):
    return header(no_ref, index) + pixels(rng, WINDOW_PIXELS) + pixels(rng, WINDOW_PIXELS)


def build(rng):
    record = Recorder(rng)
    beat = record.beats

    # Stray beats before anything and a full configuration
    beat(pixels(rng, 2, last=False))
    registers = [0x1200, 0xF000, 0xFFFF, 0x7123, 0x0E11, 0x7001, 0x0005, 0x0031]
    beat(config(0x000, registers + [0x1111] * 8 + [rng.getrandbits(16) for _ in range(10)]))
    beat(config(0x100, [rng.getrandbits(16) for _ in range(65)]))
    beat(config(0x005, []))

    # Good tiles with and without a reference
    beat(good_tile(rng, 1, 0x0101))
    beat(good_tile(rng, 0, 0x0102))

    # Stray beats, then a reference short by TLAST
    beat(pixels(rng, 3))
    beat(header(0, 0x0103) + pixels(rng, WINDOW_PIXELS - 1) + pixels(rng, WINDOW_PIXELS))

    # A current window of one beat
    beat(header(0, 0x0104) + pixels(rng, WINDOW_PIXELS) + pixels(rng, 1))

    # Unknown packets, then a packet beat inside a reference window
    beat([(1, 0, 0x3000), (1, 0, 0x1234), (1, 1, 0x5678), (1, 1, 0xF00D)])
    beat(header(0, 0x0105) + pixels(rng, 1234, last=False))

    # The packet that cut it is the next header; a configuration cuts its current window
    beat(header(0, 0x0106) + pixels(rng, WINDOW_PIXELS) + pixels(rng, 4000, last=False))
    beat(config(0x000, [0x0800]))

    # One-beat header at low gain, then a four-beat header with long windows
    beat([(1, 1, 0x2001)] + pixels(rng, WINDOW_PIXELS) + pixels(rng, WINDOW_PIXELS))
    beat([(1, 0, 0x2000), (1, 0, 0x0108), (1, 0, 0xAAAA), (1, 1, 0xBBBB)])
    beat(pixels(rng, WINDOW_PIXELS + 1))
    beat(pixels(rng, WINDOW_PIXELS, last=False) + pixels(rng, 5))

    # A configuration cut by a pixel beat
    beat([(1, 0, 0x1000), (1, 0, 0x1000)] + pixels(rng, 1))

    # Empty windows cut by the next header
    beat(header(1, 0x0109))

    # A header cut by a pixel, whose reference is long and cut by the next header
    beat([(1, 0, 0x2000)] + pixels(rng, WINDOW_PIXELS, last=False) + pixels(rng, 7, last=False))

    # A long current window cut by a configuration
    beat(header(0, 0x010B) + pixels(rng, WINDOW_PIXELS) + pixels(rng, WINDOW_PIXELS + 3, last=False))
    beat(config(0x006, [0x0009]))

    # A good reference and a current window that never comes
    beat(header(0, 0x010C) + pixels(rng, WINDOW_PIXELS))

    # A reference of one beat, then a long reference ended by a TLAST beat
    beat(header(0, 0x010D) + pixels(rng, 1) + pixels(rng, WINDOW_PIXELS))
    beat(header(1, 0x010E) + pixels(rng, WINDOW_PIXELS, last=False) + pixels(rng, 1) + pixels(rng, WINDOW_PIXELS))

    # Back-to-back good tiles
    for index in range(4):
        beat(good_tile(rng, index & 1, 0x0200 + index))

    # Reset in the middle of a reference window
    beat(header(0, 0x0300) + pixels(rng, 3000, last=False))
    record.reset()

    # Resume with a header, then stray beats, a tile and a configuration
    beat(good_tile(rng, 0, 0x0400))
    beat(pixels(rng, 4, last=False))
    beat(good_tile(rng, 1, 0x0401))
    beat(config(0x010, [0x0020, 0x0030]))
    beat(config(0x004, [0x1234, 0x5555, 0x0006, 0x0042, 0x0ABC]))
    beat(good_tile(rng, 0, 0x0402))
    record.flush_segment()
    return record


def write_lines(path, values, width, end):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{width}x}\n")
        handle.write(f"{end:0{width}x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the input parser vectors")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    record = build(rng)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lines(out / "stimulus.hex", record.stimulus, 6, MARK_END)
    write_lines(out / "pixels.hex", record.pixels, 8, END_MARK)
    write_lines(out / "trailers.hex", record.trailers, 8, END_MARK)
    write_lines(out / "config.hex", record.config, 8, END_MARK)
    write_lines(out / "curve.hex", record.curve, 8, END_MARK)
    write_lines(out / "done.hex", record.done_counts, 8, END_MARK)
    write_lines(out / "registers.hex", record.registers(), 8, END_MARK)

    flags = {}
    for value in record.trailers:
        if value != SEGMENT_MARK:
            for bit in range(8):
                if value >> bit & 1:
                    flags[bit] = flags.get(bit, 0) + 1
    names = ["REF_SHORT", "REF_LONG", "CUR_SHORT", "CUR_LONG", "HDR_LEN", "GAIN_LOW", "NO_REF", "STRAY"]
    print(f"axis_in vectors: {len(record.stimulus)} beats, {record.headers} headers, "
          f"{len([t for t in record.trailers if t != SEGMENT_MARK])} tiles, "
          f"{len([c for c in record.config if c != SEGMENT_MARK])} register writes")
    print("tiles flagged: " + ", ".join(f"{names[bit]} {flags.get(bit, 0)}" for bit in range(8)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
