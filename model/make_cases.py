#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py -- writes the stream test cases into tests/cases
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tcon_model import (  # noqa: E402
    BLACK, BLOCK_COLUMNS, BLOCK_LINES, ESCAPE, FRAME_START, GREY, HistoryRef, Literal,
    MODE_MIDPOINT, MODE_PATTERN, MODE_PREDICTION, WORD_BITS, StreamWriter, block_bits,
    decode_stream, midpoint_block, pattern_block, prediction_block, rate_bound_words,
    reserved_block)

# must equal the RTL parameter SEARCH_RANGE, for which the modes case is laid out
SEARCH_RANGE = 64

GENERATOR    = 'model/make_cases.py'
ROOT         = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BLOCK_VALUES = 48

# A frame start marker that reaches the unpacker while the previous frame
# waits to join drops that frame. The FIFO, word register and bit buffer hold
# about 45 words, so every frame but the last is kept longer than that.
JOIN_WORDS   = 64


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# ----------------------------------------------------------------------------
# Random source
# ----------------------------------------------------------------------------

class Random:
    """xorshift64*, so that the cases do not depend on the Python version."""

    MASK = (1 << 64) - 1

    def __init__(self, seed):
        self.state = ((seed + 1) * 0x9E3779B97F4A7C15) & self.MASK

    def next(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & self.MASK
        x ^= x >> 27
        self.state = x
        return ((x * 0x2545F4914F6CDD1D) & self.MASK) >> 32

    def below(self, count):
        return self.next() % count

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def choice(self, items):
        return items[self.below(len(items))]

    def colour(self):
        return Literal(self.below(256), self.below(256), self.below(256))


# ----------------------------------------------------------------------------
# Random blocks
# ----------------------------------------------------------------------------

def random_residuals(rng, k):
    if k == 0:
        return [0] * BLOCK_VALUES
    half = 1 << (k - 1)
    return [rng.between(-half, half - 1) for _ in range(BLOCK_VALUES)]


def random_vector(rng):
    if rng.chance(50):
        return 0, rng.between(1, SEARCH_RANGE)
    return 1, rng.between(-(SEARCH_RANGE // 2), SEARCH_RANGE // 2 - 1)


def random_entries(rng, count, literals):
    literal_slots = set()
    while len(literal_slots) < literals:
        literal_slots.add(rng.below(count))
    entries = []
    for i in range(count):
        if i in literal_slots:
            entries.append(rng.colour())
        elif rng.chance(60):
            entries.append(HistoryRef(rng.below(4)))
        else:
            entries.append(HistoryRef(rng.below(32)))
    return entries


def prediction(rng, k, q, dy=None, dx=None):
    if dy is None:
        dy, dx = random_vector(rng)
    return prediction_block(dy, dx, q, k, random_residuals(rng, k), SEARCH_RANGE)


def midpoint(rng, q, codes=None):
    if codes is None:
        codes = [rng.below(1 << (8 - q)) for _ in range(BLOCK_VALUES)]
    return midpoint_block(q, codes)


def pattern(rng, entries, indices=None, ignored_flags=0):
    if indices is None:
        limit = len(entries) if len(entries) < 3 else 4
        indices = [rng.below(limit) for _ in range(BLOCK_COLUMNS * BLOCK_LINES)]
    return pattern_block(entries, indices, ignored_flags)


def pattern_shapes():
    shapes = []
    for count in range(1, 5):
        for literals in range(count + 1):
            entries = [Literal(0, 0, 0)] * literals + [HistoryRef(0)] * (count - literals)
            shapes.append((block_bits(MODE_PATTERN, entries=entries), count, literals))
    return shapes


PATTERN_SHAPES = pattern_shapes()


def block_menu():
    menu = [(block_bits(MODE_PREDICTION, k=k), MODE_PREDICTION, k) for k in range(9)]
    menu += [(block_bits(MODE_MIDPOINT, q=q), MODE_MIDPOINT, q) for q in range(9)]
    menu += [(size, MODE_PATTERN, (count, literals)) for size, count, literals in PATTERN_SHAPES]
    return sorted(menu)


BLOCK_MENU      = block_menu()
SMALL_BLOCK     = 96
SMALL_MEAN_BITS = 45
LARGE_MEAN_BITS = 250


def make_block(rng, mode, parameter):
    if mode == MODE_PREDICTION:
        return prediction(rng, parameter, rng.below(8))
    if mode == MODE_MIDPOINT:
        return midpoint(rng, parameter)
    count, literals = parameter
    return pattern(rng, random_entries(rng, count, literals))


def random_block(rng, large):
    menu = [entry for entry in BLOCK_MENU if (entry[0] > SMALL_BLOCK) == large]
    mode = rng.choice([MODE_PREDICTION, MODE_PATTERN, MODE_MIDPOINT])
    choices = [entry for entry in menu if entry[1] == mode]
    _, mode, parameter = rng.choice(choices)
    return make_block(rng, mode, parameter)


def sized_block(rng, bits):
    best = min(abs(size - bits) for size, _, _ in BLOCK_MENU)
    choices = [entry for entry in BLOCK_MENU if abs(entry[0] - bits) <= best + 6]
    _, mode, parameter = rng.choice(choices)
    return make_block(rng, mode, parameter)


def random_row(rng, blocks, target_bits):
    row = []
    remaining = target_bits
    for i in range(blocks):
        left = blocks - i
        if left <= 2:
            block = sized_block(rng, remaining // left)
        else:
            wanted = remaining / left
            spread = LARGE_MEAN_BITS - SMALL_MEAN_BITS
            percent = int(100 * (wanted - SMALL_MEAN_BITS) / spread)
            block = random_block(rng, rng.chance(min(max(percent, 5), 95)))
        row.append(block)
        remaining -= len(block)
    return row


def add_random_rows(writer, rng, width, rows, low_words, high_words):
    blocks = width // BLOCK_COLUMNS
    target_bits = (low_words + high_words) // 2 * 12
    for _ in range(rows):
        for attempt in range(50):
            state = writer.snapshot()
            before = len(writer.words)
            for block in random_row(rng, blocks, target_bits):
                writer.bits(block)
            words = len(writer.words) - before + (1 if writer.pending else 0)
            if low_words <= words <= high_words:
                break
            writer.restore(state)
        else:
            raise CaseError('no block row of %d to %d words after 50 attempts'
                            % (low_words, high_words))


def random_frame(writer, rng, width, height, low_words, high_words):
    writer.marker(FRAME_START)
    add_random_rows(writer, rng, width, height // BLOCK_LINES, low_words, high_words)
    writer.fill()


# ----------------------------------------------------------------------------
# Case: workload
# ----------------------------------------------------------------------------

def workload_case():
    width = 1920
    height = 16
    rng = Random(1)
    writer = StreamWriter()
    bound = rate_bound_words(width)
    for _ in range(3):
        random_frame(writer, rng, width, height, bound - 16, bound - 2)
    return writer.words, width, height


def check_workload(result, words, width):
    bound = rate_bound_words(width)
    require(min(result.row_words) >= 2550, 'workload row below 2550 words')
    require(result.largest_row_words() <= bound, 'workload row above the rate bound')
    small = sum(1 for record in result.records if record.end_bit - record.start_bit <= SMALL_BLOCK)
    require(0.3 < small / len(result.records) < 0.7, 'workload small block share out of balance')
    require(min(result.mode_blocks.values()) > 0, 'workload lacks a mode')


# ----------------------------------------------------------------------------
# Case: modes
# ----------------------------------------------------------------------------

def history_row(rng):
    """Eight pattern blocks of four distinct literals fill the history, then
    history indices up to 31 are used and moved to the front."""
    colours = []
    while len(colours) < 32:
        colour = rng.colour()
        if tuple(colour) != BLACK and colour not in colours:
            colours.append(colour)
    row = [pattern(rng, colours[4 * i:4 * i + 4]) for i in range(8)]
    row.append(pattern(rng, [HistoryRef(31), HistoryRef(0)], ignored_flags=0x3))
    row.append(pattern(rng, [HistoryRef(5), rng.colour(), HistoryRef(12)],
                       indices=[3, 0, 1, 2] * 4, ignored_flags=0x1))
    row.append(pattern(rng, [HistoryRef(1), HistoryRef(2)]))
    row.append(pattern(rng, [HistoryRef(3)]))
    return row


def ending_row(rng, head, bits_before):
    """Ends a frame on a word boundary with a payload word 0xFFF just before
    the next marker. Two pattern blocks sized by search take up the slack."""
    ones = midpoint_block(4, [rng.below(16) for _ in range(BLOCK_VALUES - 6)] + [15] * 6)
    used = bits_before + sum(len(block) for block in head) + len(ones)
    for first_size, first_count, first_literals in PATTERN_SHAPES:
        for second_size, second_count, second_literals in PATTERN_SHAPES:
            if (used + first_size + second_size) % 12 == 0:
                first = pattern(rng, random_entries(rng, first_count, first_literals))
                second = pattern(rng, random_entries(rng, second_count, second_literals))
                return head + [first, second, ones]
    raise CaseError('no pattern blocks end the frame on a word boundary')


def modes_case():
    width = 96
    height = 8
    rng = Random(2)
    white = Literal(255, 255, 255)

    farthest    = SEARCH_RANGE
    above_left  = -(SEARCH_RANGE // 2)
    above_right = SEARCH_RANGE // 2 - 1

    frame_0 = [
        [
            prediction(rng, 3, 1, 0, 1),
            midpoint(rng, 4),
            prediction(rng, 4, 2, 0, 2),
            pattern(rng, [HistoryRef(0)]),
            prediction(rng, 1, 7, 0, farthest),
            midpoint(rng, 8),
            pattern(rng, [white, rng.colour()]),
            prediction(rng, 0, 3, 1, above_left),
            midpoint(rng, 7),
            prediction(rng, 2, 4, 1, above_right),
            pattern(rng, [rng.colour(), rng.colour(), HistoryRef(0), HistoryRef(1)]),
            prediction(rng, 2, 5, 0, farthest),
        ],
        history_row(rng),
        [
            pattern(rng, [HistoryRef(0), HistoryRef(4)]),
            prediction(rng, 5, 0, 1, above_left),
            prediction(rng, 6, 6, 1, -3),
            midpoint(rng, 6),
            prediction(rng, 0, 0, 0, farthest - 1),
            prediction(rng, 1, 2, 1, 0),
            prediction(rng, 1, 3, 1, 1),
            prediction(rng, 1, 4, 1, above_right),
            pattern(rng, [HistoryRef(0)]),
            prediction(rng, 2, 2, 1, above_left),
            prediction(rng, 1, 1, 1, 7),
            prediction(rng, 7, 6, 1, above_right),
        ],
    ]
    head = [
        prediction(rng, 8, 0, 0, 3),
        pattern(rng, [HistoryRef(0)]),
        midpoint(rng, 8),
        prediction(rng, 0, 7, 1, 2),
        midpoint(rng, 7),
        pattern(rng, [rng.colour()]),
        prediction(rng, 1, 0, 0, 1),
        midpoint(rng, 8),
        prediction(rng, 1, 1, 0, 8),
    ]
    frame_0.append(ending_row(rng, head, sum(len(block) for row in frame_0 for block in row)))

    frame_1 = [
        [
            midpoint(rng, 0),
            prediction(rng, 1, 2, 1, -5),
            pattern(rng, [rng.colour(), HistoryRef(0)]),
            midpoint(rng, 8),
            prediction(rng, 0, 0, 1, 4),
            prediction(rng, 1, 6, 0, 9),
            pattern(rng, [HistoryRef(1)]),
            midpoint(rng, 7),
            prediction(rng, 0, 1, 0, 16),
            pattern(rng, [HistoryRef(0), rng.colour(), HistoryRef(2), HistoryRef(3)]),
            prediction(rng, 1, 4, 1, -9),
            midpoint(rng, 8),
        ],
        [
            prediction(rng, 7, 3, 0, 2),
            midpoint(rng, 1),
            pattern(rng, [HistoryRef(0)]),
            prediction(rng, 0, 5, 1, above_left),
            midpoint(rng, 8),
            prediction(rng, 1, 7, 0, 24),
            pattern(rng, [rng.colour(), rng.colour()]),
            midpoint(rng, 7),
            prediction(rng, 0, 2, 0, 1),
            pattern(rng, [HistoryRef(1), HistoryRef(0)]),
            prediction(rng, 1, 0, 1, above_right),
            midpoint(rng, 8),
        ],
        [
            prediction(rng, 2, 1, 1, above_right),
            prediction(rng, 4, 1, 1, -1),
            pattern(rng, [HistoryRef(0)]),
            midpoint(rng, 3),
            prediction(rng, 0, 4, 0, 1),
            pattern(rng, [rng.colour(), HistoryRef(0)]),
            midpoint(rng, 8),
            prediction(rng, 1, 6, 0, farthest),
            pattern(rng, [HistoryRef(1)]),
            midpoint(rng, 7),
            prediction(rng, 0, 7, 1, above_left),
            midpoint(rng, 2),
        ],
        [
            prediction(rng, 5, 3, 1, -6),
            midpoint(rng, 5, [7] * BLOCK_VALUES),
            prediction(rng, 1, 0, 0, 7),
            pattern(rng, [HistoryRef(0)]),
            midpoint(rng, 8),
            prediction(rng, 0, 1, 1, 10),
            pattern(rng, [rng.colour(), HistoryRef(0), HistoryRef(1)]),
            prediction(rng, 2, 5, 0, 60),
            prediction(rng, 1, 2, 0, 4),
            pattern(rng, [HistoryRef(0)]),
            prediction(rng, 3, 5, 1, 12),
            midpoint(rng, 8),
        ],
    ]

    writer = StreamWriter()
    for frame in (frame_0, frame_1):
        writer.frame([block for row in frame for block in row])
    return writer.words, width, height


def modes_coverage(result, words, width):
    seen = set()
    row_end_history = {}
    for record in result.records:
        header = record.header
        left = record.block * BLOCK_COLUMNS
        if record.mode == MODE_PREDICTION:
            seen.add('prediction k %d' % header.k)
            seen.add('prediction q %d' % header.q)
            right = left + BLOCK_COLUMNS - 1
            if header.dy == 0:
                seen.add('dy 0 dx %d' % header.dx)
                if left - header.dx < 0:
                    seen.add('dy 0 left of picture')
                if left - header.dx < 0 <= right - header.dx:
                    seen.add('dy 0 partly left of picture')
                if header.dx == SEARCH_RANGE and left - header.dx >= 0:
                    seen.add('dy 0 dx %d inside picture' % header.dx)
            else:
                seen.add('dy 1 dx %d' % header.dx)
                if left + header.dx < 0:
                    seen.add('dy 1 left of picture')
                if right + header.dx >= width:
                    seen.add('dy 1 right of picture')
                if record.row == 0:
                    seen.add('dy 1 block row 0')
                else:
                    if left + header.dx < 0 <= right + header.dx:
                        seen.add('dy 1 partly left of picture')
                    if left + header.dx < width <= right + header.dx:
                        seen.add('dy 1 partly right of picture')
                    if left + header.dx >= 0 and right + header.dx < width:
                        seen.add('dy 1 dx %d inside picture' % header.dx)
                    if record.block == 0:
                        seen.add('dy 1 dx %d at block row start' % header.dx)
        elif record.mode == MODE_PATTERN:
            entries = header.entries
            seen.add('pattern n %d' % len(entries))
            if record.header.flags & (0xF >> len(entries)):
                seen.add('pattern ignored flags')
            for entry, colour in zip(entries, header.palette):
                if isinstance(entry, Literal):
                    seen.add('pattern literal')
                else:
                    seen.add('pattern history')
                    if entry.index == 31 and colour != BLACK:
                        seen.add('pattern history 31')
                    if record.block == 0 and record.row > 0 and colour == BLACK:
                        previous = row_end_history.get((record.frame, record.row - 1))
                        if previous and previous[entry.index] != BLACK:
                            seen.add('pattern after clear')
            if any(index >= len(entries) for index in header.indices):
                seen.add('pattern grey entry')
            row_end_history[(record.frame, record.row)] = record.history_after
        elif record.mode == MODE_MIDPOINT:
            seen.add('midpoint q %d' % header.q)

    moved = {}
    for record in result.records:
        if record.mode == MODE_PATTERN:
            for entry, colour in zip(record.header.entries, record.header.palette):
                if isinstance(entry, HistoryRef) and entry.index > 0 and colour != BLACK:
                    key = (record.frame, record.row)
                    moved.setdefault(key, set()).add(record.block)
    if any(len(blocks) >= 3 for blocks in moved.values()):
        seen.add('move to front over three blocks')

    if result.stuffed_words > 0:
        seen.add('payload word 0xFFF')
    for i in range(len(words) - 3):
        if words[i:i + 4] == [ESCAPE, 0, ESCAPE, FRAME_START]:
            seen.add('payload word 0xFFF before a marker')
    return seen


def modes_required():
    above_left  = -(SEARCH_RANGE // 2)
    above_right = SEARCH_RANGE // 2 - 1
    required = {'prediction k %d' % k for k in range(9)}
    required |= {'prediction q %d' % q for q in range(8)}
    required |= {'midpoint q %d' % q for q in range(9)}
    required |= {'pattern n %d' % n for n in range(1, 5)}
    required |= {
        'dy 0 dx 1', 'dy 0 dx 2', 'dy 0 dx %d' % SEARCH_RANGE, 'dy 0 left of picture',
        'dy 0 partly left of picture', 'dy 0 dx %d inside picture' % SEARCH_RANGE,
        'dy 1 dx %d' % above_left, 'dy 1 dx %d' % above_right,
        'dy 1 dx %d inside picture' % above_left, 'dy 1 dx %d inside picture' % above_right,
        'dy 1 dx %d at block row start' % above_right,
        'dy 1 left of picture', 'dy 1 right of picture', 'dy 1 block row 0',
        'dy 1 partly left of picture', 'dy 1 partly right of picture',
        'pattern literal', 'pattern history', 'pattern history 31', 'pattern ignored flags',
        'pattern after clear', 'pattern grey entry', 'move to front over three blocks',
        'payload word 0xFFF', 'payload word 0xFFF before a marker',
    }
    return required


def check_modes(result, words, width):
    missing = modes_required() - modes_coverage(result, words, width)
    require(not missing, 'modes case misses: %s' % ', '.join(sorted(missing)))
    require(all(frame.outcome == 'complete' for frame in result.frames),
            'modes case has a frame that does not end cleanly')


# ----------------------------------------------------------------------------
# Case: narrow
# ----------------------------------------------------------------------------

# At a width of 32 every dy = 1 vector is served from the current block row's
# history. A dx of 31 then points one column back, which the loop forwards.
NARROW_LOOP_DX = 31


def narrow_case():
    width = 32
    height = 8
    rng = Random(5)
    bound = rate_bound_words(width)
    edge = Literal(20, 200, 40)

    frame_0 = [
        [
            prediction(rng, 2, 1, 1, NARROW_LOOP_DX),
            pattern(rng, [rng.colour(), rng.colour(), rng.colour(), rng.colour()]),
            midpoint(rng, 5),
            pattern(rng, [edge], indices=[0] * 16),
        ],
        [
            prediction(rng, 0, 0, 1, NARROW_LOOP_DX),
            prediction(rng, 2, 3, 1, -(SEARCH_RANGE // 2)),
            prediction(rng, 4, 1, 1, -8),
            prediction(rng, 2, 2, 1, 30),
        ],
        [
            prediction(rng, 1, 3, 1, 30),
            prediction(rng, 0, 0, 1, NARROW_LOOP_DX),
            prediction(rng, 2, 1, 1, 0),
            prediction(rng, 1, 2, 1, -1),
        ],
        [
            prediction(rng, 3, 1, 1, NARROW_LOOP_DX),
            midpoint(rng, 5),
            prediction(rng, 2, 2, 0, 9),
            pattern(rng, [HistoryRef(0)]),
        ],
    ]

    writer = StreamWriter()
    writer.frame([block for row in frame_0 for block in row])
    random_frame(writer, rng, width, height, bound - 20, bound - 4)
    return writer.words, width, height


def narrow_coverage(result, width):
    seen = set()
    for record in result.records:
        header = record.header
        if record.mode != MODE_PREDICTION or header.dy != 1:
            continue
        left = record.block * BLOCK_COLUMNS
        if header.dx == NARROW_LOOP_DX:
            if record.row == 0:
                seen.add('loop dx in block row 0')
            elif left == 0:
                seen.add('loop dx at block row start')
            else:
                seen.add('loop dx right of picture')
        if record.row > 0 and left + header.dx < 0:
            seen.add('dy 1 left of picture')
        if record.row > 0 and 0 <= left + header.dx and left + BLOCK_COLUMNS - 1 + header.dx < width:
            seen.add('dy 1 inside picture')
    return seen


def check_narrow(result, words, width):
    required = {'loop dx in block row 0', 'loop dx at block row start', 'loop dx right of picture',
                'dy 1 left of picture', 'dy 1 inside picture'}
    missing = required - narrow_coverage(result, width)
    require(not missing, 'narrow case misses: %s' % ', '.join(sorted(missing)))
    require(all(frame.outcome == 'complete' for frame in result.frames),
            'narrow case has a frame that does not end cleanly')

    # the forwarded column must differ from the grey beyond the right edge
    grey = (GREY, GREY, GREY)
    row_start = [result.frames[0].pixel(x, BLOCK_LINES) for x in range(BLOCK_COLUMNS)]
    require(row_start[0] != grey and all(pixel == grey for pixel in row_start[1:]),
            'narrow case block row 1 does not start with one colour and then grey')


# ----------------------------------------------------------------------------
# Case: errors
# ----------------------------------------------------------------------------

ERROR_OUTCOMES = ['short', 'complete', 'long', 'complete', 'invalid marker', 'complete',
                  'error', 'complete', 'error', 'complete', 'error', 'complete']


def errors_case():
    width = 64
    height = 8
    rng = Random(3)
    blocks_per_row = width // BLOCK_COLUMNS
    bound = rate_bound_words(width)
    low = bound - 20
    high = bound - 8
    writer = StreamWriter()

    def good():
        random_frame(writer, rng, width, height, low, high)

    def prefix(count):
        writer.marker(FRAME_START)
        add_random_rows(writer, rng, width, count // blocks_per_row, low, high)
        rest = count % blocks_per_row
        for block in random_row(rng, rest, rest * 100):
            writer.bits(block)

    def frame_with_error(position, bad_block, garbage):
        prefix(position)
        writer.bits(bad_block)
        writer.bits(''.join(str(rng.below(2)) for _ in range(garbage)))
        writer.fill()

    # short frame
    prefix(20)
    good()

    # long frame
    good()
    writer.excess([0x123, ESCAPE, 0x000, 0xABC])
    good()

    # invalid marker
    prefix(13)
    writer.marker(0x5A5)
    writer.excess([0x7E1, ESCAPE, 0x001, 0x800])
    good()

    # syntax errors
    # Every value of the 6-bit vector field is legal at a range of 64, so the
    # case holds no vector out of range.
    frame_with_error(17, reserved_block(), 40)
    good()
    frame_with_error(9, prediction_block(0, 4, 0, 9, [200] * BLOCK_VALUES, strict=False), 0)
    good()
    frame_with_error(0, midpoint_block(9, [], strict=False), JOIN_WORDS * WORD_BITS)
    good()

    return writer.words, width, height


def check_errors(result, words, width):
    outcomes = [frame.outcome for frame in result.frames]
    require(outcomes == ERROR_OUTCOMES, 'errors case outcomes %s' % outcomes)
    expected = {'frames': 12, 'errors': 4, 'short': 1, 'long': 1}
    for name, value in expected.items():
        require(result.counters[name] == value,
                'errors case %s is %d, not %d' % (name, result.counters[name], value))


# ----------------------------------------------------------------------------
# Case: frames
# ----------------------------------------------------------------------------

def frames_case():
    width = 64
    height = 8
    rng = Random(4)
    bound = rate_bound_words(width)
    writer = StreamWriter()
    for _ in range(4):
        random_frame(writer, rng, width, height, bound - 20, bound - 8)
    return writer.words, width, height


def check_frames(result, words, width):
    require(len(result.frames) == 4, 'frames case has %d frames' % len(result.frames))
    require(all(frame.outcome == 'complete' for frame in result.frames),
            'frames case has a frame that does not end cleanly')


# ----------------------------------------------------------------------------
# Case: rate_mix
# ----------------------------------------------------------------------------

# Each block row holds a run of 165 midpoint blocks of 6 bits and a run of 75
# prediction blocks of 400 bits, small run first in even rows and large run
# first in odd rows. A row is then 2583 or 2584 words, within the rate bound,
# but the decoder spends 8 cycles on every block, so the link runs far ahead of
# it through the small runs, which meet across row boundaries.
RATE_MIX_SMALL    = 165
RATE_MIX_LARGE    = 75
RATE_MIX_RESIDUAL = 100


def rate_mix_large(rng):
    residuals = [rng.between(-RATE_MIX_RESIDUAL, RATE_MIX_RESIDUAL) for _ in range(BLOCK_VALUES)]
    return prediction_block(0, rng.between(1, SEARCH_RANGE), 0, 8, residuals, SEARCH_RANGE)


def rate_mix_case():
    width = 1920
    height = 8
    rng = Random(7)
    writer = StreamWriter()
    for _ in range(2):
        blocks = []
        for row in range(height // BLOCK_LINES):
            small = [midpoint_block(8, []) for _ in range(RATE_MIX_SMALL)]
            large = [rate_mix_large(rng) for _ in range(RATE_MIX_LARGE)]
            blocks += small + large if row % 2 == 0 else large + small
        writer.frame(blocks)
    return writer.words, width, height


def check_rate_mix(result, words, width):
    blocks = width // BLOCK_COLUMNS
    require(blocks == RATE_MIX_SMALL + RATE_MIX_LARGE, 'rate_mix row is not %d blocks' % blocks)
    require(len(result.frames) == 2 and all(frame.outcome == 'complete' for frame in result.frames),
            'rate_mix case does not hold two whole frames')
    for record in result.records:
        large_first = record.row % 2 == 1
        large = (record.block < RATE_MIX_LARGE) if large_first else (record.block >= RATE_MIX_SMALL)
        header = record.header
        if large:
            require(record.mode == MODE_PREDICTION and header.dy == 0 and header.q == 0 and header.k == 8,
                    'rate_mix row %d block %d is not a k = 8 prediction' % (record.row, record.block))
        else:
            require(record.mode == MODE_MIDPOINT and header.q == 8,
                    'rate_mix row %d block %d is not a q = 8 midpoint' % (record.row, record.block))
    bound = rate_bound_words(width)
    require(all(count <= bound for count in result.row_words),
            'rate_mix block row above the rate bound of %d' % bound)
    print('rate_mix  block row words %s' % ' '.join(str(words) for words in result.row_words))


# ----------------------------------------------------------------------------
# Case: rate_stuffed
# ----------------------------------------------------------------------------

# Each block row holds 38 prediction blocks of 400 bits, whose residuals of -1
# make every whole residual word 0xFFF and so stuffed, and 202 midpoint blocks
# of 6 bits, large run first in even rows and last in odd rows. The small runs
# of two rows meet in runs of 404 blocks, which need the deepest stream
# buffer of the patterns that the rate model knows.
RATE_STUFFED_SMALL  = 202
RATE_STUFFED_LARGE  = 38
RATE_STUFFED_HEIGHT = 80


def rate_stuffed_large(rng):
    return prediction_block(0, rng.between(1, SEARCH_RANGE), 0, 8, [-1] * BLOCK_VALUES, SEARCH_RANGE)


def rate_stuffed_case():
    width = 1920
    height = RATE_STUFFED_HEIGHT
    rng = Random(8)
    writer = StreamWriter()
    blocks = []
    for row in range(height // BLOCK_LINES):
        small = [midpoint_block(8, []) for _ in range(RATE_STUFFED_SMALL)]
        large = [rate_stuffed_large(rng) for _ in range(RATE_STUFFED_LARGE)]
        blocks += large + small if row % 2 == 0 else small + large
    writer.frame(blocks)
    return writer.words, width, height


def check_rate_stuffed(result, words, width):
    blocks = width // BLOCK_COLUMNS
    rows = RATE_STUFFED_HEIGHT // BLOCK_LINES
    require(blocks == RATE_STUFFED_SMALL + RATE_STUFFED_LARGE, 'rate_stuffed row is not %d blocks' % blocks)
    require(len(result.frames) == 1 and result.frames[0].outcome == 'complete',
            'rate_stuffed case does not hold one whole frame')
    for record in result.records:
        large = (record.block < RATE_STUFFED_LARGE) if record.row % 2 == 0 else (record.block >= RATE_STUFFED_SMALL)
        header = record.header
        if large:
            require(record.mode == MODE_PREDICTION and header.dy == 0 and header.q == 0 and header.k == 8,
                    'rate_stuffed row %d block %d is not a k = 8 prediction' % (record.row, record.block))
        else:
            require(record.mode == MODE_MIDPOINT and header.q == 8,
                    'rate_stuffed row %d block %d is not a q = 8 midpoint' % (record.row, record.block))

    # 384 residual bits hold at least 31 whole words, whatever the alignment
    require(result.stuffed_words >= rows * RATE_STUFFED_LARGE * 31,
            'rate_stuffed has only %d stuffed words' % result.stuffed_words)
    bound = rate_bound_words(width)
    require(len(result.row_words) == rows and all(count <= bound for count in result.row_words),
            'rate_stuffed block row above the rate bound of %d' % bound)
    print('rate_stuffed  block row words %d to %d' % (min(result.row_words), max(result.row_words)))


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def info_values(result, words, width, height):
    return [
        width,
        height,
        len(result.frames),
        len(words),
        result.counters['blocks'],
        result.counters['frames'],
        result.counters['errors'],
        result.counters['short'],
        result.counters['long'],
        result.largest_row_words(),
        result.mode_blocks['prediction'],
        result.mode_blocks['pattern'],
        result.mode_blocks['midpoint'],
        result.stuffed_words,
        0,
        0,
    ]


def write_hex(path, values, digits):
    name = os.path.basename(path)
    lines = ['// %s -- generated by %s' % (name, GENERATOR)]
    lines += [format(value, '0%dx' % digits) for value in values]
    with open(path, 'w') as output:
        output.write('\n'.join(lines) + '\n')


def write_case(directory, name, words, width, height, result):
    pixels = [value for frame in result.frames for line in frame.lines() for value in line]
    write_hex(os.path.join(directory, name + '.stream.hex'), words, 3)
    write_hex(os.path.join(directory, name + '.pixels.hex'), pixels, 6)
    write_hex(os.path.join(directory, name + '.info.hex'),
              info_values(result, words, width, height), 8)


def frame_words(words):
    starts = []
    position = 0
    while position < len(words) - 1:
        if words[position] == ESCAPE:
            if words[position + 1] == FRAME_START:
                starts.append(position)
            position += 2
        else:
            position += 1
    return [following - start - 2 for start, following in zip(starts, starts[1:])]


def build_case(name, maker, check):
    words, width, height = maker()
    result = decode_stream(words, width, height, SEARCH_RANGE)
    require(not result.incomplete, '%s stream ends inside a frame' % name)
    shortest = min(frame_words(words), default=JOIN_WORDS)
    require(shortest >= JOIN_WORDS,
            '%s frame of %d words, fewer than the %d that keep it joined'
            % (name, shortest, JOIN_WORDS))
    bound = rate_bound_words(width)
    require(result.largest_row_words() <= bound,
            '%s block row of %d words above the rate bound of %d'
            % (name, result.largest_row_words(), bound))
    check(result, words, width)
    return words, width, height, result


CASES = [
    ('workload',     workload_case,     check_workload),
    ('modes',        modes_case,        check_modes),
    ('narrow',       narrow_case,       check_narrow),
    ('errors',       errors_case,       check_errors),
    ('frames',       frames_case,       check_frames),
    ('rate_mix',     rate_mix_case,     check_rate_mix),
    ('rate_stuffed', rate_stuffed_case, check_rate_stuffed),
]


def main():
    parser = argparse.ArgumentParser(description='Write the stream test cases.')
    parser.add_argument('--out', default=os.path.join(ROOT, 'tests', 'cases'))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, maker, check in CASES:
        try:
            words, width, height, result = build_case(name, maker, check)
        except (CaseError, ValueError) as error:
            print('make_cases: %s' % error, file=sys.stderr)
            return 1
        write_case(arguments.out, name, words, width, height, result)
        print('%-12s %4d x %-3d frames %2d  words %6d  largest row %5d of %5d  stuffed %3d'
              % (name, width, height, len(result.frames), len(words),
                 result.largest_row_words(), rate_bound_words(width), result.stuffed_words))
    return 0


if __name__ == '__main__':
    sys.exit(main())
