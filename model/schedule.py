# Chilcotin-XDN tile schedule model

import argparse
from collections import deque

# Latencies and sizes in cycles and entries
FWD_LATENCY = 3
GATHER_LATENCY = 1
INV_LATENCY = 3
INV_STAB_LATENCY = 8
OUTPUT_FIFO = 32
LL_FIFO = 16
DIVIDER_CYCLES = 10 * 18
WINDOW = 80
TILE_LIMIT = 13200
LOAD_WINDOW = 160

# Cycle counts that differ between the grades
# input_register: cycles from the west pins to the parser
# reference_to_blend: cycles from a word's reference read to the blend's input register
# read_latency: cycles from an inverse read's grant to its data
# queue_entries: entries of the write-back queue
# The 130 MHz grade captures the bank read data beside the pins, so its reference read is issued a
# cycle earlier against the word and its inverse reads return a cycle later.
GRADES = {
    'released': {'stab_latency': 6, 'blend_latency': 4, 'input_register': 0,
                 'reference_to_blend': 2, 'read_latency': 2, 'queue_entries': 4},
    'fast': {'stab_latency': 7, 'blend_latency': 5, 'input_register': 1,
             'reference_to_blend': 3, 'read_latency': 3, 'queue_entries': 5},
}

# Band geometry per level
SIZE = {1: 40, 2: 20, 3: 10}
WORDS = {1: 1200, 2: 300, 3: 100}
BASE = {1: 0, 2: 1200, 3: 1500}
GROUPS_PER_ROW = {1: 10, 2: 5, 3: 3}


def completed(index, length):
    if index == length - 1:
        return length // 2 - 1
    if index >= 2 and index % 2 == 0:
        return index // 2 - 1
    return None


def position_group(level, row, position):
    return row * GROUPS_PER_ROW[level] + position // 4


def word_group(level, index):
    if level == 3:
        return position_group(3, index // 10, index % 10)
    return index // 3


def need_rows(row):
    return 40 if row == WINDOW - 1 else row // 2


class Counter:
    def __init__(self):
        self.cycles = {}

    def add(self, cycle, amount=1):
        self.cycles[cycle] = self.cycles.get(cycle, 0) + amount

    def total(self, start, end):
        return sum(value for cycle, value in self.cycles.items() if start <= cycle < end)

    def peak(self, start, end):
        return max([value for cycle, value in self.cycles.items() if start <= cycle < end] or [0])

    def busiest(self, start, end, width):
        marks = sorted(cycle for cycle, value in self.cycles.items()
                       if start <= cycle < end for _ in range(value))
        best = 0
        first = 0
        for last in range(len(marks)):
            while marks[last] - marks[first] >= width:
                first += 1
            best = max(best, last - first + 1)
        return best / width


class InverseLevel:
    def __init__(self, level):
        self.level = level
        self.size = SIZE[level]
        self.width = 2 * self.size
        self.tile = 0
        self.row = 0
        self.phase = 'A'
        self.column = 0
        self.taken = 0
        self.requested = 0
        self.group_words = {}
        self.group_ready = {}
        self.fifo = deque()
        self.consumed = 0
        self.produced = 0
        self.denied = 0

    def current_group(self):
        tile_groups = self.size * GROUPS_PER_ROW[self.level]
        if self.taken < self.size:
            local = position_group(self.level, self.row, self.taken)
        else:
            local = position_group(self.level, self.row + 1, 0)
        return self.tile * tile_groups + local

    def next_word(self):
        tile, index = divmod(self.requested, WORDS[self.level])
        tile_groups = self.size * GROUPS_PER_ROW[self.level]
        group = tile * tile_groups + word_group(self.level, index)
        if group > self.current_group() + 1:
            return None
        return tile, index, group

    def words_in_group(self, group):
        if self.level != 3:
            return 3
        return 2 if group % 3 == 2 else 4

    def phase_columns(self, phase, row):
        if phase == 'A':
            return 0, self.width
        if self.level > 1:
            return 0, self.width
        output_row = 2 * row if phase == 'B' else self.width - 1
        if 8 <= output_row < 72:
            return 8, 72
        return 0, 0


# The schedule is followed cycle by cycle with the source always valid and the sink always
# ready. Accesses are counted and the ordering rules checked, but no data is carried. These
# parts are abstracted:
# - every pipeline is a fixed delay (the latencies at the top), its inner stages are not modelled
# - the forward engine emits a position a fixed time after the sample that completes it
# - the inverse engine's horizontal step is folded into its column step, so a column of phase A
#   waits until the positions it needs have their words and their LL sample
# - the divider takes a fixed number of cycles after the last HH1 word of a current window
# - configuration packets and framing faults are left out
# - s_axis_tready is low for one cycle after the last pixel of a current window while a tile is in
#   flight, in which the block looks at the next beat; a header that must then wait for a tile to
#   finish is taken as soon as it may start, without a second look cycle


class Schedule:
    def __init__(self, tiles=5, bypass=False, grade='released'):
        self.tiles = tiles
        self.bypass = bypass
        self.grade = grade
        for name, value in GRADES[grade].items():
            setattr(self, name, value)
        self.events = {}
        self.beats = self.source()
        self.position = 0
        self.in_flight = 0
        self.cur_count = 0
        self.inv_count = 0
        self.inv_l1_rows = 0
        self.header_time = []
        self.trailer_time = []
        self.window_start = {}
        self.last_pixel = {}
        self.divider_done = {}
        self.queues = {1: deque(), 2: deque(), 3: deque()}
        self.merge_depth = {1: 0, 2: 0, 3: 0}
        self.merge_wait = 0
        self.write_queue = []
        self.arrivals = []
        self.write_wait = 0
        self.queue_depth = 0
        self.written = {}
        self.home_write = {}
        self.inverse_read = {}
        self.reuse_margin = 10 ** 9
        self.last_inverse_read = {}
        self.read_wait = 0
        self.emission = {}
        self.levels = {level: InverseLevel(level) for level in (1, 2, 3)}
        self.output_fifo = deque()
        self.output_pixels = 0
        self.output_tile = 0
        self.first_output = {}
        self.trailer_left = 0
        self.output_depth = 0
        self.look = False
        self.stalls = {'header': 0, 'rule3': 0, 'look': 0}
        self.counters = {name: Counter() for name in (
            'bank0', 'bank1', 'bank2', 'bank3', 'reference', 'inverse', 'writeback',
            'fwd_read', 'fwd_write', 'inv_read', 'inv_write')}
        self.fwd_gap = 10 ** 9
        self.fwd_last_write = {}
        self.inv_gap = 10 ** 9
        self.inv_last_write = {}
        self.violations = []

    # Input beats

    def source(self):
        beats = []
        for tile in range(self.tiles):
            beats.append(('header', tile, 0, 0, 0))
            beats.append(('header', tile, 1, 0, 0))
            for window in (0, 1):
                for row in range(WINDOW):
                    for column in range(WINDOW):
                        beats.append(('pixel', tile, window, row, column))
        return beats

    def schedule(self, cycle, event):
        self.events.setdefault(cycle, []).append(event)

    def accept_input(self, cycle):
        if self.position >= len(self.beats):
            return
        kind, tile, window, row, column = self.beats[self.position]
        if self.look and self.in_flight:
            self.look = False
            self.stalls['look'] += 1
            return
        self.look = False
        if kind == 'header':
            if window == 0:
                if self.in_flight >= 2:
                    self.stalls['header'] += 1
                    return
                self.in_flight += 1
                self.header_time.append(cycle)
            self.position += 1
            return
        if window == 0 and not self.drained() and self.inv_l1_rows < need_rows(row):
            self.stalls['rule3'] += 1
            return
        self.position += 1
        if row == 0 and column == 0:
            self.window_start[(tile, window)] = cycle
            if window == 1:
                self.schedule(cycle + 1 + self.input_register, ('current_start', tile))
        if row == WINDOW - 1 and column == WINDOW - 1:
            self.last_pixel[(tile, window)] = cycle
            self.look = window == 1
        self.schedule(cycle + 1 + self.input_register + self.stab_latency, ('pixel', tile, window, row, column))

    def drained(self):
        return self.cur_count == self.inv_count

    # Forward engine

    def forward_pixel(self, cycle, tile, window, row, column):
        self.counters['fwd_read'].add(cycle)
        self.counters['fwd_write'].add(cycle + 2)
        if column in self.fwd_last_write:
            self.fwd_gap = min(self.fwd_gap, cycle - self.fwd_last_write[column])
        self.fwd_last_write[column] = cycle + 2
        position_row = completed(row, WINDOW)
        position = completed(column, WINDOW)
        if position_row is not None and position is not None:
            event = ('position', 1, tile, window, position_row, position)
            self.schedule(cycle + FWD_LATENCY, event)

    def forward_position(self, cycle, level, tile, window, row, position):
        key = (tile, window, level)
        first, _ = self.emission.get(key, (cycle, cycle))
        self.emission[key] = (first, cycle)
        if level < 3:
            next_row = completed(row, SIZE[level])
            next_position = completed(position, SIZE[level])
            if next_row is not None and next_position is not None:
                self.schedule(cycle + FWD_LATENCY,
                              ('position', level + 1, tile, window, next_row, next_position))
            if position % 4 == 3:
                group = position // 4
                for band in range(3):
                    address = BASE[level] + (row * GROUPS_PER_ROW[level] + group) * 3 + band
                    self.schedule(cycle + GATHER_LATENCY, ('word', level, tile, window, address))
        else:
            address = BASE[3] + row * 10 + position
            self.schedule(cycle + GATHER_LATENCY, ('word', 3, tile, window, address))

    # Coefficient memory

    def use_bank(self, cycle, address, path):
        bank = 'bank%d' % (address & 3)
        if self.counters[bank].cycles.get(cycle, 0):
            self.violations.append('bank %s used twice at %d' % (bank, cycle))
        self.counters[bank].add(cycle)
        self.counters[path].add(cycle)

    def merge(self, cycle):
        for level in (1, 2, 3):
            queue = self.queues[level]
            self.merge_depth[level] = max(self.merge_depth[level], len(queue))
        for level in (1, 2, 3):
            if self.queues[level]:
                ready, tile, window, address = self.queues[level].popleft()
                self.merge_wait = max(self.merge_wait, cycle - ready)
                return self.coef_word(cycle, level, tile, window, address)
        return None

    def coef_word(self, cycle, level, tile, window, address):
        reference_bank = None
        if window == 1 and not self.bypass:
            if (tile, 0, address) not in self.home_write:
                self.violations.append('rule 1 at %d address %d' % (cycle, address))
            self.use_bank(cycle, address, 'reference')
            reference_bank = address & 3
        self.schedule(cycle + self.reference_to_blend + self.blend_latency, ('blended', level, tile, window, address))
        if window == 1 and address == BASE[1] + 1199:
            self.schedule(cycle + 1 + DIVIDER_CYCLES, ('divider', tile))
        return reference_bank

    def drain_writes(self, cycle, reference_bank):
        self.write_bank = None
        blocked = set()
        for entry in self.write_queue:
            ready, level, tile, window, address = entry
            if level in blocked:
                continue
            if address & 3 == reference_bank:
                blocked.add(level)
                continue
            self.write_queue.remove(entry)
            self.write_bank = address & 3
            self.write_wait = max(self.write_wait, cycle - ready)
            self.use_bank(cycle, address, 'writeback')
            key = (tile, window, level)
            self.written[key] = self.written.get(key, 0) + 1
            self.home_write[(tile, window, address)] = cycle
            if window == 0 and tile > 0:
                read = self.inverse_read.get((tile - 1, address))
                if read is None or read >= cycle:
                    self.violations.append('rule 3 at %d address %d' % (cycle, address))
                else:
                    self.reuse_margin = min(self.reuse_margin, cycle - read)
            return

    def enqueue_writes(self, cycle):
        for level, tile, window, address in self.arrivals:
            self.write_queue.append((cycle + 1, level, tile, window, address))
        self.arrivals = []
        self.queue_depth = max(self.queue_depth, len(self.write_queue))
        if len(self.write_queue) > self.queue_entries:
            self.violations.append('write queue overflow at %d' % cycle)

    # Inverse reads

    def rule2(self, level, tile, index):
        if self.cur_count != self.inv_count + 1 or tile != self.inv_count:
            return False
        return self.written.get((tile, 1, level), 0) > index

    def grant_read(self, cycle, reference_bank):
        busy = {entry[4] & 3 for entry in self.write_queue}
        busy.add(reference_bank)
        busy.add(self.write_bank)
        for level in (1, 2, 3):
            engine = self.levels[level]
            request = engine.next_word()
            if request is None:
                continue
            tile, index, group = request
            if not self.rule2(level, tile, index):
                continue
            address = BASE[level] + index
            if address & 3 in busy:
                engine.denied += 1
                self.read_wait = max(self.read_wait, engine.denied)
                return
            engine.denied = 0
            engine.requested += 1
            self.use_bank(cycle, address, 'inverse')
            self.inverse_read[(tile, address)] = cycle
            self.last_inverse_read[tile] = cycle
            engine.group_words[group] = engine.group_words.get(group, 0) + 1
            if engine.group_words[group] == engine.words_in_group(group):
                engine.group_ready[group] = cycle + self.read_latency
            if level == 1 and index % 30 == 29:
                self.inv_l1_rows += 1
            if level == 1 and index == WORDS[1] - 1:
                self.inv_count += 1
                self.inv_l1_rows = 0
            return

    # Inverse engine

    def inverse_step(self, cycle, engine):
        start, end = engine.phase_columns(engine.phase, engine.row)
        if start == end:
            return self.advance_phase(engine)
        column = engine.column if engine.column >= start else start
        engine.column = column
        take = False
        if engine.phase == 'A':
            need = column // 2 if column % 2 == 0 else min(column // 2 + 1, engine.size - 1)
            if need >= engine.taken:
                if not self.position_ready(cycle, engine):
                    return
                take = True
        output_row = {'A': 2 * engine.row - 1, 'B': 2 * engine.row, 'F': engine.width - 1}
        emit_row = output_row[engine.phase]
        emit = emit_row >= 0
        if engine.level == 1:
            emit = emit and 8 <= emit_row < 72 and 8 <= column < 72
        if emit and not self.room(cycle, engine.level):
            return
        if take:
            engine.taken += 1
            if engine.level < 3:
                engine.fifo.popleft()
                engine.consumed += 1
        if engine.level == 1:
            self.inverse_buffer(cycle, column, engine.phase)
        if emit:
            self.emit(cycle, engine.level)
        engine.column = column + 1
        if engine.column >= end:
            self.advance_phase(engine)

    def position_ready(self, cycle, engine):
        tile_groups = engine.size * GROUPS_PER_ROW[engine.level]
        group = engine.tile * tile_groups + position_group(engine.level, engine.row, engine.taken)
        ready = engine.group_ready.get(group)
        if ready is None or ready > cycle:
            return False
        if engine.level < 3:
            return bool(engine.fifo) and engine.fifo[0] <= cycle
        return True

    def room(self, cycle, level):
        if level == 1:
            return OUTPUT_FIFO - len(self.output_fifo) > 8 + INV_STAB_LATENCY
        target = self.levels[level - 1]
        return target.produced - target.consumed < LL_FIFO

    def emit(self, cycle, level):
        if level == 1:
            self.schedule(cycle + INV_LATENCY + INV_STAB_LATENCY, ('output',))
        else:
            target = self.levels[level - 1]
            target.produced += 1
            self.schedule(cycle + INV_LATENCY, ('ll', level - 1))

    def inverse_buffer(self, cycle, column, phase):
        self.counters['inv_read'].add(cycle)
        if column in self.inv_last_write:
            self.inv_gap = min(self.inv_gap, cycle - self.inv_last_write[column])
        if phase == 'A':
            self.counters['inv_write'].add(cycle + 2)
            self.inv_last_write[column] = cycle + 2

    def advance_phase(self, engine):
        engine.column = 0
        if engine.phase == 'A':
            engine.phase = 'B'
        elif engine.phase == 'B':
            engine.row += 1
            engine.taken = 0
            engine.phase = 'F' if engine.row == engine.size else 'A'
        else:
            engine.row = 0
            engine.tile += 1
            engine.phase = 'A'

    # Output

    def output_step(self, cycle):
        self.output_depth = max(self.output_depth, len(self.output_fifo))
        if len(self.output_fifo) > OUTPUT_FIFO:
            self.violations.append('output FIFO overflow at %d' % cycle)
        if self.trailer_left:
            self.trailer_left -= 1
            if not self.trailer_left:
                self.trailer_time.append(cycle)
                self.in_flight -= 1
                self.output_tile += 1
            return
        if self.output_fifo:
            self.output_fifo.popleft()
            self.first_output.setdefault(self.output_tile, cycle)
            self.output_pixels += 1
            if self.output_pixels == 4096:
                self.output_pixels = 0
                self.trailer_left = 3

    # Main loop

    def handle(self, cycle, event):
        kind = event[0]
        if kind == 'pixel':
            self.forward_pixel(cycle, *event[1:])
        elif kind == 'position':
            self.forward_position(cycle, *event[1:])
        elif kind == 'word':
            self.queues[event[1]].append((cycle,) + event[2:])
        elif kind == 'blended':
            self.arrivals.append(event[1:])
        elif kind == 'current_start':
            self.cur_count += 1
        elif kind == 'divider':
            self.divider_done[event[1]] = cycle
        elif kind == 'll':
            self.levels[event[1]].fifo.append(cycle)
        elif kind == 'output':
            self.output_fifo.append(cycle)

    def run(self):
        cycle = 0
        while len(self.trailer_time) < self.tiles:
            for event in self.events.pop(cycle, []):
                self.handle(cycle, event)
            reference_bank = self.merge(cycle)
            self.drain_writes(cycle, reference_bank)
            self.grant_read(cycle, reference_bank)
            self.enqueue_writes(cycle)
            for level in (3, 2, 1):
                self.inverse_step(cycle, self.levels[level])
            self.output_step(cycle)
            self.accept_input(cycle)
            cycle += 1
            if cycle > 20 * TILE_LIMIT * self.tiles:
                self.violations.append('no progress')
                break
        self.cycles = cycle
        return self

    # Report

    def report(self, tile=2):
        start = self.header_time[tile]
        end = self.header_time[tile + 1] if tile + 1 < len(self.header_time) else self.cycles
        span = end - start
        intervals = [b - a for a, b in zip(self.header_time, self.header_time[1:])]
        result = {
            'interval': max(intervals[1:]) if len(intervals) > 1 else intervals[0],
            'intervals': intervals,
            'latency': self.trailer_time[tile] - self.header_time[tile],
            'span': span,
            'loads': {},
            'peaks': {},
            'port_peak': {},
            'fwd_gap': self.fwd_gap,
            'inv_gap': self.inv_gap,
            'write_wait': self.write_wait,
            'read_wait': self.read_wait,
            'queue_depth': self.queue_depth,
            'merge_depth': dict(self.merge_depth),
            'merge_wait': self.merge_wait,
            'output_depth': self.output_depth,
            'stalls': dict(self.stalls),
            'violations': list(self.violations),
            'reuse_margin': self.reuse_margin,
            'queue_entries': self.queue_entries,
        }
        for name, counter in self.counters.items():
            result['loads'][name] = counter.total(start, end) / span
            result['peaks'][name] = counter.busiest(start, end, LOAD_WINDOW)
            result['port_peak'][name] = counter.peak(start, end)
        current_end = self.last_pixel[(tile, 1)]
        result['drain_read'] = self.last_inverse_read[tile] - current_end
        result['drain_trailer'] = self.trailer_time[tile] - current_end
        current = self.window_start[(tile, 1)]
        result['first_output'] = self.first_output[tile] - current
        result['emission'] = {level: tuple(t - current for t in self.emission[(tile, 1, level)])
                              for level in (1, 2, 3)}
        next_current = self.window_start.get((tile + 1, 1))
        if next_current is not None:
            result['divider_slack'] = next_current + 1 - self.divider_done[tile]
        return result


def print_report(grade, result):
    timing = GRADES[grade]
    print('%s grade: stabilizer %d, blend %d, inverse read %d cycles, write queue %d entries'
          % (grade, timing['stab_latency'], timing['blend_latency'], timing['read_latency'],
             timing['queue_entries']))
    print('tile interval, steady state   %6d cycles (limit %d)' % (result['interval'], TILE_LIMIT))
    print('header intervals              %s' % ' '.join(str(v) for v in result['intervals']))
    print('header to trailer             %6d cycles' % result['latency'])
    print('inverse drain after last pixel: reads %d, trailer %d cycles'
          % (result['drain_read'], result['drain_trailer']))
    for level, (first, last) in result['emission'].items():
        print('level %d positions emitted     cycles %d to %d of the current window'
              % (level, first, last))
    print('first output pixel            cycle %d of the current window' % result['first_output'])
    print('home word read before reuse   by %d cycles at least' % result['reuse_margin'])
    if 'divider_slack' in result:
        print('divider done before next swap %6d cycles' % result['divider_slack'])
    print('input stalls                  header %d, rule 3 %d, look %d'
          % (result['stalls']['header'], result['stalls']['rule3'], result['stalls']['look']))
    print()
    print('%-12s %10s %14s %12s' % ('resource', 'tile load', 'busiest 160', 'peak/cycle'))
    for name in ('reference', 'inverse', 'writeback', 'bank0', 'bank1', 'bank2', 'bank3',
                 'fwd_read', 'fwd_write', 'inv_read', 'inv_write'):
        print('%-12s %9.1f%% %13.1f%% %12d' % (name, 100 * result['loads'][name],
                                             100 * result['peaks'][name],
                                             result['port_peak'][name]))
    print()
    print('largest wait: reference read 0, write-back %d, inverse read %d cycles'
          % (result['write_wait'], result['read_wait']))
    print('write queue depth %d of %d, merge queue depth %s, merge wait %d'
          % (result['queue_depth'], result['queue_entries'], result['merge_depth'], result['merge_wait']))
    print('output FIFO depth %d of %d' % (result['output_depth'], OUTPUT_FIFO))
    print('line buffer read-to-write gap: forward %d, inverse %d cycles'
          % (result['fwd_gap'], result['inv_gap']))
    print('violations: %s' % (', '.join(result['violations'][:5]) or 'none'))


def main():
    parser = argparse.ArgumentParser(description='Tile schedule of five back-to-back tiles')
    parser.add_argument('--grade', choices=sorted(GRADES), default='released')
    arguments = parser.parse_args()
    schedule = Schedule(tiles=5, grade=arguments.grade).run()
    print_report(arguments.grade, schedule.report(tile=2))


if __name__ == '__main__':
    main()
