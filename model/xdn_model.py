# Chilcotin-XDN reference model

import math

WINDOW = 80
MARGIN = 8
TILE = 64
WINDOW_PIXELS = WINDOW * WINDOW
HH1_COUNT = 1600
CURVE_ENTRIES = 32

BANDS = ('HL1', 'LH1', 'HH1', 'HL2', 'LH2', 'HH2', 'LL3', 'HL3', 'LH3', 'HH3')

REGISTER_NAMES = {
    0x000: 'GAIN',
    0x001: 'OFFSET_LO',
    0x002: 'OFFSET_HI',
    0x003: 'SCALE',
    0x004: 'INV_SCALE_LO',
    0x005: 'INV_SCALE_HI',
    0x006: 'INV_GAIN',
    0x007: 'NOISE_MIN',
    0x008: 'NOISE_MEAN',
}
REGISTER_RESET = {
    'GAIN': 0x1000,
    'OFFSET_LO': 0x0600,
    'OFFSET_HI': 0x0000,
    'SCALE': 0x8000,
    'INV_SCALE_LO': 0x0000,
    'INV_SCALE_HI': 0x0800,
    'INV_GAIN': 0x8000,
    'NOISE_MIN': 0x000A,
    'NOISE_MEAN': 0x0010,
}
FACTOR_BASE = 0x010
FACTOR_RESET = 0x0008
CURVE_BASE = 0x100
CURVE_RESET = 0x0FFF

PACKET_CONFIG = 0x1
PACKET_HEADER = 0x2

FLAG_REF_SHORT = 1 << 0
FLAG_REF_LONG = 1 << 1
FLAG_CUR_SHORT = 1 << 2
FLAG_CUR_LONG = 1 << 3
FLAG_HDR_LEN = 1 << 4
FLAG_GAIN_LOW = 1 << 5
FLAG_NO_REF = 1 << 6
FLAG_STRAY = 1 << 7


def sat16(value):
    if value < -32768:
        return -32768
    if value > 32767:
        return 32767
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# Registers

def reset_regs():
    regs = dict(REGISTER_RESET)
    regs['NOISE_FACTOR'] = [FACTOR_RESET] * 10
    regs['CURVE'] = [CURVE_RESET] * CURVE_ENTRIES
    regs['OFFSET'] = combine_offset(regs['OFFSET_LO'], regs['OFFSET_HI'])
    regs['INV_SCALE'] = (regs['INV_SCALE_HI'] << 16) | regs['INV_SCALE_LO']
    return regs


def combine_offset(low, high):
    value = (high << 16) | low
    return value - (1 << 32) if value & (1 << 31) else value


def write_register(regs, address, data):
    data &= 0xFFFF
    if address in REGISTER_NAMES:
        regs[REGISTER_NAMES[address]] = data
        regs['OFFSET'] = combine_offset(regs['OFFSET_LO'], regs['OFFSET_HI'])
        regs['INV_SCALE'] = (regs['INV_SCALE_HI'] << 16) | regs['INV_SCALE_LO']
    elif FACTOR_BASE <= address < FACTOR_BASE + 10:
        regs['NOISE_FACTOR'][address - FACTOR_BASE] = data
    elif CURVE_BASE <= address < CURVE_BASE + CURVE_ENTRIES:
        regs['CURVE'][address - CURVE_BASE] = data & 0xFFF


def offset_of(regs):
    if 'OFFSET' in regs:
        return regs['OFFSET']
    return combine_offset(regs['OFFSET_LO'], regs['OFFSET_HI'])


# Stabilizer

def stabilize(x, regs):
    product = x * regs['GAIN']
    argument = clamp(product + offset_of(regs), 0, 0xFFFFFFFF)
    root = math.isqrt(argument >> 4)
    return min(8191, (root * regs['SCALE'] + 8192) >> 14)


def inv_stabilize(z, regs):
    clamped = clamp(z, 0, 16383)
    inv_scale = inv_scale_of(regs)
    product = clamped * inv_scale
    half = inv_scale >> 1
    low = max(0, -((half - product) >> 28))
    high = -((-(product + half)) >> 28)
    root = (low + high) << 3
    square = min((1 << 24) - 1, (root * root) >> 12)
    shifted = square - (offset_of(regs) >> 8)
    return clamp((shifted * regs['INV_GAIN'] + (1 << 18)) >> 19, 0, 65535)


def inv_scale_of(regs):
    if 'INV_SCALE' in regs:
        return regs['INV_SCALE']
    return (regs['INV_SCALE_HI'] << 16) | regs['INV_SCALE_LO']


# One-dimensional lifting

def fwd_1d(x):
    half = len(x) // 2
    extended = list(x) + [x[-2]]
    high = [sat16(extended[2 * k + 1] - ((extended[2 * k] + extended[2 * k + 2]) >> 1))
            for k in range(half)]
    previous = [high[0]] + high[:-1]
    low = [sat16(x[2 * k] + ((previous[k] + high[k] + 2) >> 2)) for k in range(half)]
    return low, high


def inv_1d(s, d):
    half = len(s)
    previous = [d[0]] + list(d[:-1])
    even = [sat16(s[k] - ((previous[k] + d[k] + 2) >> 2)) for k in range(half)]
    following = even[1:] + [even[-1]]
    odd = [sat16(d[k] + ((even[k] + following[k]) >> 1)) for k in range(half)]
    x = [0] * (2 * half)
    x[0::2] = even
    x[1::2] = odd
    return x


# Two-dimensional levels

def transpose(rows):
    return [list(column) for column in zip(*rows)]


def fwd_level(a):
    columns = [fwd_1d(column) for column in transpose(a)]
    low_rows = transpose([low for low, _ in columns])
    high_rows = transpose([high for _, high in columns])
    low_split = [fwd_1d(row) for row in low_rows]
    high_split = [fwd_1d(row) for row in high_rows]
    ll = [s for s, _ in low_split]
    hl = [d for _, d in low_split]
    lh = [s for s, _ in high_split]
    hh = [d for _, d in high_split]
    return ll, hl, lh, hh


def inv_level(ll, hl, lh, hh):
    low_rows = [inv_1d(s, d) for s, d in zip(ll, hl)]
    high_rows = [inv_1d(s, d) for s, d in zip(lh, hh)]
    columns = [inv_1d(s, d) for s, d in zip(transpose(low_rows), transpose(high_rows))]
    return transpose(columns)


def fwd_dwt(window80):
    ll1, hl1, lh1, hh1 = fwd_level(window80)
    ll2, hl2, lh2, hh2 = fwd_level(ll1)
    ll3, hl3, lh3, hh3 = fwd_level(ll2)
    return {'HL1': hl1, 'LH1': lh1, 'HH1': hh1,
            'HL2': hl2, 'LH2': lh2, 'HH2': hh2,
            'LL3': ll3, 'HL3': hl3, 'LH3': lh3, 'HH3': hh3}


def inv_dwt(bands):
    ll2 = inv_level(bands['LL3'], bands['HL3'], bands['LH3'], bands['HH3'])
    ll1 = inv_level(ll2, bands['HL2'], bands['LH2'], bands['HH2'])
    return inv_level(ll1, bands['HL1'], bands['LH1'], bands['HH1'])


def crop(window80):
    return [row[MARGIN:MARGIN + TILE] for row in window80[MARGIN:MARGIN + TILE]]


# Coefficient memory words

def level_words(level):
    size = {1: 40, 2: 20}[level]
    base = {1: 0, 2: 1200}[level]
    names = ['HL%d' % level, 'LH%d' % level, 'HH%d' % level]
    groups = size // 4
    for row in range(size):
        for group in range(groups):
            for band, name in enumerate(names):
                yield base + (row * groups + group) * 3 + band, name, row, 4 * group


def pack(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def unpack(word):
    lanes = [(word >> (16 * lane)) & 0xFFFF for lane in range(4)]
    return [value - 65536 if value & 0x8000 else value for value in lanes]


def bands_to_words(bands):
    words = {}
    for level in (1, 2):
        for address, name, row, column in level_words(level):
            words[address] = pack(bands[name][row][column:column + 4])
    for row in range(10):
        for column in range(10):
            lanes = [bands[name][row][column] for name in ('LL3', 'HL3', 'LH3', 'HH3')]
            words[1500 + row * 10 + column] = pack(lanes)
    return words


def words_to_bands(words):
    bands = {}
    for name, size in zip(BANDS, (40, 40, 40, 20, 20, 20, 10, 10, 10, 10)):
        bands[name] = [[0] * size for _ in range(size)]
    for level in (1, 2):
        for address, name, row, column in level_words(level):
            bands[name][row][column:column + 4] = unpack(words[address])
    for row in range(10):
        for column in range(10):
            lanes = unpack(words[1500 + row * 10 + column])
            for name, value in zip(('LL3', 'HL3', 'LH3', 'HH3'), lanes):
                bands[name][row][column] = value
    return bands


# Blend and noise estimator

def blend_coef(cur, ref, band_index, inv_noise_list, curve_list):
    difference = cur - ref
    index = min(len(curve_list) - 1, (abs(difference) * inv_noise_list[band_index]) >> 12)
    gain = curve_list[index] & 0xFFF
    return sat16(ref + ((gain * difference + 2048) >> 12))


def blend_bands(cur_bands, ref_bands, inv_noise_list, curve_list):
    result = {}
    for band_index, name in enumerate(BANDS):
        result[name] = [[blend_coef(c, r, band_index, inv_noise_list, curve_list)
                         for c, r in zip(cur_row, ref_row)]
                        for cur_row, ref_row in zip(cur_bands[name], ref_bands[name])]
    return result


def noise_mean(hh1_values):
    total = 0
    for value in hh1_values:
        if isinstance(value, (list, tuple)):
            total += sum(abs(v) for v in value)
        else:
            total += abs(value)
    return min(65535, total // HH1_COUNT)


def inv_noise_levels(kept_mean, noise_min, factors):
    divisor = max(noise_min, kept_mean)
    if divisor == 0:
        return [65535] * len(factors)
    return [min(65535, factor * 4096 // divisor) for factor in factors]


# Whole tile

def stabilize_window(pixels, regs):
    return [[stabilize(x, regs) for x in pixels[row * WINDOW:(row + 1) * WINDOW]]
            for row in range(WINDOW)]


def denoise_tile(ref_pixels, cur_pixels, regs, inv_noise, bypass):
    cur_bands = fwd_dwt(stabilize_window(cur_pixels, regs))
    mean = noise_mean(cur_bands['HH1'])
    if bypass:
        blended = cur_bands
    else:
        ref_bands = fwd_dwt(stabilize_window(ref_pixels, regs))
        blended = blend_bands(cur_bands, ref_bands, inv_noise, regs['CURVE'])
    window = inv_dwt(blended)
    pixels = [inv_stabilize(z, regs) for row in crop(window) for z in row]
    return pixels, mean


# Block state across packets

class Tile:
    def __init__(self, no_ref, flags):
        self.index = 0
        self.no_ref = no_ref
        self.flags = flags
        self.windows = []
        self.pixels = []


class Xdn:
    def __init__(self):
        self.reset()

    def reset(self):
        self.regs = reset_regs()
        self.kept_mean = self.regs['NOISE_MEAN']
        self.run_divider()
        self.inv_noise = list(self.inv_noise_next)
        self.mode = 'idle'
        self.tile = None
        self.stray = False
        self.address = 0
        self.output = []
        self.trailers = []

    def run_divider(self):
        self.inv_noise_next = inv_noise_levels(self.kept_mean, self.regs['NOISE_MIN'],
                                               self.regs['NOISE_FACTOR'])

    def run(self, beats):
        start = len(self.output)
        for tuser, tlast, data in beats:
            self.step(tuser, tlast, data)
        return self.output[start:]

    def step(self, tuser, tlast, data):
        # Accept one input beat
        tuser = 1 if tuser else 0
        tlast = 1 if tlast else 0
        data &= 0xFFFF

        # Drop the tail of a long window
        if self.mode == 'long':
            if not tuser:
                if tlast:
                    self.mode = 'idle'
                return
            self.mode = 'idle'

        # End a packet early on a pixel beat
        if self.mode in ('config', 'header', 'header_drop', 'unknown') and not tuser:
            self.end_packet()

        # Take a window pixel, or cut the tile on a packet beat
        if self.mode == 'window':
            if tuser:
                self.cut_tile()
            else:
                self.add_pixel(tlast, data)
                return

        # Write registers from the start address on
        if self.mode == 'config':
            write_register(self.regs, self.address, data)
            if self.address == 0x008:
                self.kept_mean = data
            self.address = (self.address + 1) & 0xFFF
            if tlast:
                self.end_packet()
            return

        # Take the tile index, drop further header beats
        if self.mode == 'header':
            self.tile.index = data
            if tlast:
                self.mode = 'idle'
            else:
                self.tile.flags |= FLAG_HDR_LEN
                self.mode = 'header_drop'
            return

        if self.mode in ('header_drop', 'unknown'):
            if tlast:
                self.mode = 'idle'
            return

        # Start a packet or a window
        if self.tile is not None:
            if tuser:
                self.cut_tile()
            else:
                self.mode = 'window'
                self.open_window()
                self.add_pixel(tlast, data)
                return
        if tuser:
            self.start_packet(tlast, data)
        else:
            self.stray = True

    def start_packet(self, tlast, data):
        kind = data >> 12
        if kind == PACKET_CONFIG:
            self.address = data & 0xFFF
            self.mode = 'config'
        elif kind == PACKET_HEADER:
            flags = FLAG_NO_REF if data & 1 else 0
            if self.regs['GAIN'] < 0x1000:
                flags |= FLAG_GAIN_LOW
            if self.stray:
                flags |= FLAG_STRAY
            self.stray = False
            self.tile = Tile(bool(data & 1), flags)
            self.mode = 'header'
        else:
            self.stray = True
            self.mode = 'unknown'
        if tlast:
            self.end_packet()

    def end_packet(self):
        if self.mode == 'config':
            self.run_divider()
        elif self.mode == 'header':
            self.tile.index = 0
            self.tile.flags |= FLAG_HDR_LEN
        self.mode = 'idle'

    def open_window(self):
        self.tile.pixels = []

        # Swap the noise levels at the current window
        if len(self.tile.windows) == 1:
            self.inv_noise = list(self.inv_noise_next)

    def add_pixel(self, tlast, data):
        pixels = self.tile.pixels
        pixels.append(data)
        if len(pixels) == WINDOW_PIXELS:
            if not tlast:
                self.tile.flags |= FLAG_REF_LONG if not self.tile.windows else FLAG_CUR_LONG
            self.close_window()
            self.mode = 'long' if not tlast else 'idle'
        elif tlast:
            self.close_window()
            self.mode = 'idle'

    def cut_tile(self):
        while self.tile is not None:
            if self.mode != 'window':
                self.open_window()
            self.close_window()
        self.mode = 'idle'

    def close_window(self):
        tile = self.tile
        pixels = tile.pixels
        # Pad a short window with its last pixel
        if len(pixels) < WINDOW_PIXELS:
            tile.flags |= FLAG_REF_SHORT if not tile.windows else FLAG_CUR_SHORT
            fill = pixels[-1] if pixels else 0
            pixels.extend([fill] * (WINDOW_PIXELS - len(pixels)))
        tile.windows.append(pixels)
        tile.pixels = []
        self.mode = 'idle'
        if len(tile.windows) == 2:
            self.finish_tile()

    def finish_tile(self):
        tile = self.tile
        self.tile = None
        pixels, mean = denoise_tile(tile.windows[0], tile.windows[1], self.regs,
                                    self.inv_noise, tile.no_ref)

        # Keep the mean only from full windows
        short = tile.flags & (FLAG_REF_SHORT | FLAG_CUR_SHORT)
        if not short:
            self.kept_mean = max(self.regs['NOISE_MIN'], mean)
        self.run_divider()

        # Send pixels and trailer
        self.output.extend((0, 0, value) for value in pixels)
        self.output.append((1, 0, tile.index))
        self.output.append((1, 0, tile.flags))
        self.output.append((1, 1, mean))
        self.trailers.append((tile.index, tile.flags, mean))
