#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rate_model.py -- cycle model of the link rate
# ----------------------------------------------------------------------------

import argparse
import multiprocessing
import os
import random
import sys
import time
from collections import deque, namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from tcon_model import (  # noqa: E402
    FRAME_START, WORD_BITS, ESCAPE, STUFFING, Literal, HistoryRef, StreamWriter,
    midpoint_block, pattern_block, prediction_block, rate_bound_words, split_stream)

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Times are kept in units of 1/231 ns, so that the core, link and pixel-pair
# periods (8.333, 10.0 and 12.987 ns) are all whole numbers.
UNITS_PER_NS = 231
CORE_TIME    = 1925
LINK_TIME    = 2310
PIXEL_TIME   = 3000

# ----------------------------------------------------------------------------
# Panel timing at the reset values
# ----------------------------------------------------------------------------

WIDTH            = 1920
LINE_PAIRS       = 960 + 24 + 16 + 40
BLANK_LINES      = 3 + 6 + 26
FRAME_ROWS       = 600
BLOCKS_PER_ROW   = WIDTH // 8
BLOCKS_PER_CHUNK = 4
CHUNKS_PER_ROW   = BLOCKS_PER_ROW // BLOCKS_PER_CHUNK
CHUNK_PAIRS      = 16

# ----------------------------------------------------------------------------
# Link, buffers and decoder
# ----------------------------------------------------------------------------

FIFO_WORDS       = 32
BUFFER_WORDS     = 2730
BUFFER_LATENCY   = 2
BIT_BUFFER       = 144
COLUMNS          = 8
ROW_BOUND        = rate_bound_words(WIDTH)

# A host that turns a credit into a word in seven hl_clk cycles gives a round
# trip of about 16 cycles from a FIFO read to the next word at the FIFO head.
HOST_TURN        = 7

# Edge counts through the pipelines and synchronizers
JOIN_CYCLE       = PIXEL_TIME // CORE_TIME + 4    # first issue after the panel frame start
FIFO_VISIBLE     = 3                              # core edges from FIFO write to rd_valid
CREDIT_GRANT     = 4                              # hl_clk edges from FIFO read to hl_credit
WRITE_EDGE       = 6                              # issue cycle to write count edge
WRITE_SEEN       = 2                              # written register before the check
READ_DONE        = 3                              # last word fetch to read count edge
READ_SEEN        = 4                              # core edges from read count to slot_free

# ----------------------------------------------------------------------------
# Block kinds
# ----------------------------------------------------------------------------

Kind = namedtuple('Kind', 'name bits known first column')

BLOCK_VALUES = 48


def make_kind(name, bits, header, column, known):
    if len(bits) != header + COLUMNS * column:
        raise ValueError('block kind %s is %d bits, not %d' % (name, len(bits), header + COLUMNS * column))
    return Kind(name, bits, known, header + column, column)


def block_kinds():
    literals = [Literal(0x55, 0xAA, 0x33), Literal(0x12, 0x34, 0x56), Literal(0x65, 0x43, 0x21),
                Literal(0x0F, 0x70, 0x0E)]
    indices = [i % 4 for i in range(16)]
    return [
        make_kind('large',     prediction_block(0, 1, 0, 8, [0] * BLOCK_VALUES),  16, 48, 16),
        make_kind('stuffed',   prediction_block(0, 1, 0, 8, [-1] * BLOCK_VALUES), 16, 48, 16),
        make_kind('small',     midpoint_block(8, []),                              6,  0,  6),
        make_kind('midpoint0', midpoint_block(0, [0x40] * BLOCK_VALUES),           6, 48,  6),
        make_kind('midpoint4', midpoint_block(4, [0x5] * BLOCK_VALUES),            6, 24,  6),
        make_kind('predict4',  prediction_block(0, 1, 0, 4, [3] * BLOCK_VALUES),  16, 24, 16),
        make_kind('predict2',  prediction_block(0, 1, 0, 2, [1] * BLOCK_VALUES),  16, 12, 16),
        make_kind('pattern',   pattern_block(literals, indices),                 104,  4,  8),
        make_kind('history',   pattern_block([HistoryRef(3)], [0] * 16),          13,  0,  8),
    ]


KINDS      = block_kinds()
KIND_INDEX = {kind.name: number for number, kind in enumerate(KINDS)}

# ----------------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------------

Stream = namedtuple('Stream', 'rows row_words link_bits block_kind')


class BoundError(Exception):
    pass


def emitted_bits(words):
    # An escape gives no payload bits itself. Its stuffing word brings the
    # 0xFFF payload word into the bit buffer, and a marker brings none.
    bits = bytearray(len(words))
    pending = False
    for position, word in enumerate(words):
        if pending:
            bits[position] = WORD_BITS if word == STUFFING else 0
            pending = False
        elif word == ESCAPE:
            pending = True
        else:
            bits[position] = WORD_BITS
    return bits


def build_stream(rows):
    writer = StreamWriter()
    writer.marker(FRAME_START)
    spans = []
    block_kind = bytearray()
    position = 0
    for row in rows:
        if len(row) != BLOCKS_PER_ROW:
            raise ValueError('block row of %d blocks, not %d' % (len(row), BLOCKS_PER_ROW))
        size = 0
        for name in row:
            kind = KINDS[KIND_INDEX[name]]
            writer.bits(kind.bits)
            block_kind.append(KIND_INDEX[name])
            size += len(kind.bits)
        spans.append((position, position + size - 1))
        position += size
    writer.fill()

    segments = split_stream(writer.words)[0]
    frame = segments[1]
    row_words = [frame.link_words(first, last) for first, last in spans]
    for number, count in enumerate(row_words):
        if count > ROW_BOUND:
            raise BoundError('block row %d is %d words, over the rate bound of %d' % (number, count, ROW_BOUND))
    return Stream(len(rows), row_words, emitted_bits(writer.words), block_kind)


def runs(*pairs):
    row = []
    for name, count in pairs:
        row += [name] * count
    return row


def describe_row(row):
    parts = []
    for name in row:
        if parts and parts[-1][0] == name:
            parts[-1][1] += 1
        else:
            parts.append([name, 1])
    return ' '.join('%s %d' % (name, count) for name, count in parts)

# ----------------------------------------------------------------------------
# Named patterns
# ----------------------------------------------------------------------------

PATTERN_ROWS  = {'mixed': 4,  'alternating': FRAME_ROWS, 'stuffed': FRAME_ROWS}
PATTERN_LARGE = {'mixed': 75, 'alternating': 75,         'stuffed': 38}


def pattern_rows(name, count, large):
    small = BLOCKS_PER_ROW - large
    if name == 'mixed':
        even = runs(('small', small), ('large', large))
        odd  = runs(('large', large), ('small', small))
    elif name == 'alternating':
        even = runs(('large', large), ('small', small))
        odd  = runs(('small', small), ('large', large))
    elif name == 'stuffed':
        even = runs(('stuffed', large), ('small', small))
        odd  = runs(('small', small), ('stuffed', large))
    else:
        raise ValueError('unknown pattern %s' % name)
    return [even if row % 2 == 0 else odd for row in range(count)]

# ----------------------------------------------------------------------------
# Cycle simulation
# ----------------------------------------------------------------------------

Result = namedtuple('Result', 'underruns first worst stalled stalled_active peak finished')


def chunk_gates(rows):
    gates = [0] * (rows * CHUNKS_PER_ROW)
    for row in range(1, rows):
        for chunk in range(CHUNKS_PER_ROW):
            last_fetch = (BLANK_LINES + 2 * row - 2) * LINE_PAIRS + chunk * CHUNK_PAIRS + CHUNK_PAIRS - 2
            gates[row * CHUNKS_PER_ROW + chunk] = ((last_fetch + READ_DONE) * PIXEL_TIME) // CORE_TIME + READ_SEEN
    return gates


def check_limit(row, chunk, line):
    # The write count must reach the pixel domain's written register by the
    # cycle after the fetch of the chunk's first word.
    fetch = (BLANK_LINES + 2 * row + line) * LINE_PAIRS + chunk * CHUNK_PAIRS
    return (fetch - WRITE_SEEN) * PIXEL_TIME


def simulate(stream, buffer_words=BUFFER_WORDS, intake=2, stop_early=False):
    link = stream.link_bits
    total_words = len(link)
    block_kind = stream.block_kind
    blocks = len(block_kind)
    known_bits = [kind.known for kind in KINDS]
    first_bits = [kind.first for kind in KINDS]
    column_bits = [kind.column for kind in KINDS]
    gates = chunk_gates(stream.rows)
    limits = [check_limit(number // CHUNKS_PER_ROW, number % CHUNKS_PER_ROW, 0) for number in range(len(gates))]
    written = [None] * len(gates)
    end_time = check_limit(stream.rows - 1, CHUNKS_PER_ROW - 1, 1)
    active_time = BLANK_LINES * LINE_PAIRS * PIXEL_TIME

    # Without the stream buffer the unpacker reads the FIFO head, one word a cycle.
    take_limit = intake if buffer_words else 1

    # link state
    link_edge = 0
    link_time = 0
    sent = 0
    stalled = 0
    stalled_active = 0
    usable = deque([0] * FIFO_WORDS)
    owed = deque()
    fifo = deque()
    popped = 0

    # buffer and unpacker state
    buffer = deque()
    peak = 0
    stage = 0
    fill = 0
    after_issue = 0
    block = 0
    column = 0
    cycle = 0

    while block < blocks:
        now = cycle * CORE_TIME
        if now > end_time:
            break

        # host link edges
        while link_time <= now:
            if owed and owed[0] <= link_edge:
                owed.popleft()
                usable.append(link_edge + 2 + HOST_TURN)
            if sent < total_words:
                if usable and usable[0] <= link_edge:
                    usable.popleft()
                    fifo.append(((link_edge + 1) * LINK_TIME) // CORE_TIME + FIFO_VISIBLE)
                    sent += 1
                else:
                    stalled += 1
                    if link_time >= active_time:
                        stalled_active += 1
            link_edge += 1
            link_time += LINK_TIME

        # column issue
        consumed = 0
        if cycle >= JOIN_CYCLE:
            kind = block_kind[block]
            if column == 0:
                need = first_bits[kind]
                ready = after_issue >= known_bits[kind] and fill >= need
            else:
                need = column_bits[kind]
                ready = fill >= need
            if ready and cycle >= gates[block >> 2]:
                consumed = need
                column += 1
                if column == COLUMNS:
                    column = 0
                    if block & 3 == 3:
                        written[block >> 2] = cycle
                        if stop_early and (cycle + WRITE_EDGE) * CORE_TIME >= limits[block >> 2]:
                            block += 1
                            break
                    block += 1

        # word stage into the bit buffer
        accepted = 0
        open_stage = True
        if stage:
            if fill + stage <= BIT_BUFFER:
                accepted = stage
                stage = 0
            else:
                open_stage = False

        # unpacker intake
        if open_stage:
            if buffer_words:
                taken = 0
                while taken < take_limit and buffer and buffer[0][0] <= cycle:
                    stage += buffer.popleft()[1]
                    taken += 1
            elif fifo and fifo[0] <= cycle:
                fifo.popleft()
                stage += link[popped]
                popped += 1
                owed.append(((cycle + 1) * CORE_TIME) // LINK_TIME + CREDIT_GRANT)

        # stream buffer write
        if buffer_words and fifo and fifo[0] <= cycle and len(buffer) < buffer_words:
            fifo.popleft()
            buffer.append((cycle + BUFFER_LATENCY, link[popped]))
            popped += 1
            owed.append(((cycle + 1) * CORE_TIME) // LINK_TIME + CREDIT_GRANT)
            if len(buffer) > peak:
                peak = len(buffer)

        after_issue = fill - consumed
        fill = after_issue + accepted
        cycle += 1

    # lateness at the panel
    underruns = 0
    first = None
    worst = None
    stop_time = cycle * CORE_TIME
    for number, issued in enumerate(written):
        row, chunk = divmod(number, CHUNKS_PER_ROW)
        write_time = stop_time if issued is None else (issued + WRITE_EDGE) * CORE_TIME
        for line in (0, 1):
            lateness = write_time - check_limit(row, chunk, line)
            if line == 0 and (worst is None or lateness > worst):
                worst = lateness
            if issued is None or lateness >= 0:
                underruns += 1
                if first is None:
                    first = (row, chunk, 2 * row + line, lateness)

    return Result(underruns, first, worst, stalled * LINK_TIME, stalled_active * LINK_TIME, peak,
                  block == blocks)


def threshold(stream, intake, ceiling):
    # Bisection assumes that a larger buffer never adds an underrun.
    if simulate(stream, 0, intake, True).underruns == 0:
        return 0
    low = 0
    high = max(ceiling, 1)
    while simulate(stream, high, intake, True).underruns:
        low = high
        high *= 2
        if high > 1 << 16:
            return None
    while high - low > 1:
        middle = (low + high) // 2
        if simulate(stream, middle, intake, True).underruns:
            low = middle
        else:
            high = middle
    return high

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def microseconds(units):
    return units / UNITS_PER_NS / 1000.0


def report(name, stream, buffer_words, intake, result):
    if result.first is None:
        first = '-'
    else:
        row, chunk, line = result.first[:3]
        first = 'row %d chunk %d line %d' % (row, chunk, line)
    status = '' if result.finished else '  unfinished'
    intake = intake if buffer_words else 1
    print('%-11s rows %3d  row words %4d-%4d  buffer %4d  intake %d  underruns %5d  first %-24s'
          '  worst lateness %+8.3f us  link stalled %8.3f us, %8.3f us in active lines  peak %4d words%s'
          % (name, stream.rows, min(stream.row_words), max(stream.row_words), buffer_words, intake,
             result.underruns, first, microseconds(result.worst), microseconds(result.stalled),
             microseconds(result.stalled_active), result.peak, status))

# ----------------------------------------------------------------------------
# Search for a worse pattern
# ----------------------------------------------------------------------------

LARGE_KINDS = ['large', 'stuffed', 'midpoint0', 'midpoint4', 'predict4', 'predict2', 'pattern']
SMALL_KINDS = ['small', 'history']


def estimated_words(row_counts):
    words = 2
    bits = 0
    for name, count in row_counts.items():
        bits += len(KINDS[KIND_INDEX[name]].bits) * count
        if name == 'stuffed':
            words += 32 * count
    return words + (bits + WORD_BITS - 1) // WORD_BITS


def most_large(large, small, slack):
    count = BLOCKS_PER_ROW
    while count and estimated_words({large: count, small: BLOCKS_PER_ROW - count}) > ROW_BOUND - slack:
        count -= 1
    return count


def random_row(rng):
    style = rng.choice(['two', 'two', 'three', 'mix', 'mix', 'light'])
    small = rng.choice(SMALL_KINDS) if rng.random() < 0.3 else 'small'
    if style in ('two', 'three'):
        large = rng.choice(LARGE_KINDS)
        count = most_large(large, small, rng.choice([0, 0, 0, 10, 50, 200]))
        if style == 'two':
            return runs((large, count), (small, BLOCKS_PER_ROW - count))
        before = rng.randint(0, BLOCKS_PER_ROW - count)
        return runs((small, before), (large, count), (small, BLOCKS_PER_ROW - count - before))
    if style == 'light':
        large = rng.choice(LARGE_KINDS)
        count = rng.randint(0, most_large(large, small, 0))
        return runs((small, BLOCKS_PER_ROW - count), (large, count))

    names = rng.sample(LARGE_KINDS, rng.randint(1, 3)) + [small]
    counts = dict.fromkeys(names, 0)
    counts[small] = BLOCKS_PER_ROW
    while True:
        name = rng.choice(names[:-1])
        counts[name] += 1
        counts[small] -= 1
        if counts[small] < 0 or estimated_words(counts) > ROW_BOUND:
            counts[name] -= 1
            counts[small] += 1
            break
    row = runs(*counts.items())
    order = rng.choice(['shuffle', 'rising', 'falling'])
    if order == 'shuffle':
        rng.shuffle(row)
    else:
        row.sort(key=lambda name: len(KINDS[KIND_INDEX[name]].bits), reverse=(order == 'falling'))
    return row


def candidate_rows(seed, count):
    rng = random.Random(seed)
    shape = rng.choice(['mirror', 'mirror', 'repeat', 'random', 'period'])
    if shape == 'mirror':
        row = random_row(rng)
        return [row if number % 2 == 0 else row[::-1] for number in range(count)]
    if shape == 'repeat':
        row = random_row(rng)
        return [row] * count
    if shape == 'period':
        period = [random_row(rng) for _ in range(rng.randint(2, 4))]
        return [period[number % len(period)] for number in range(count)]
    return [random_row(rng) for _ in range(count)]


def search_job(job):
    seed, rows, intake, ceiling = job
    try:
        stream = build_stream(candidate_rows(seed, rows))
    except BoundError:
        return None
    shape = tuple(describe_row(row) for row in candidate_rows(seed, 4))
    return seed, threshold(stream, intake, ceiling), max(stream.row_words), shape


def frame_job(job):
    seed, buffer_words, intake = job
    try:
        stream = build_stream(candidate_rows(seed, FRAME_ROWS))
    except BoundError as error:
        return seed, None, error
    return seed, threshold(stream, intake, buffer_words), simulate(stream, buffer_words, intake)


def search(arguments):
    # Candidates are ranked by their smallest buffer over a shorter run, and
    # the worst are then run over a whole frame. A deficit per block row
    # shows late in a short run, because the decoder starts a block row ahead.
    rows = arguments.rows or 100
    deadline = time.time() + 60.0 * arguments.minutes
    found = []
    tried = 0
    refused = 0

    # references
    for name in ('alternating', 'stuffed'):
        stream = build_stream(pattern_rows(name, rows, PATTERN_LARGE[name]))
        print('reference  %-11s rows %3d  smallest buffer %s'
              % (name, rows, threshold(stream, arguments.intake, arguments.buffer)), flush=True)

    with multiprocessing.Pool(arguments.jobs) as pool:
        seed = arguments.seed
        while time.time() < deadline:
            jobs = [(seed + offset, rows, arguments.intake, arguments.buffer) for offset in range(2 * arguments.jobs)]
            seed += len(jobs)
            for answer in pool.imap_unordered(search_job, jobs):
                tried += 1
                if answer is None:
                    refused += 1
                    continue
                if any(entry[3] == answer[3] for entry in found):
                    continue
                found.append(answer)
                found.sort(key=lambda entry: -(entry[1] if entry[1] is not None else 1 << 17))
                del found[arguments.keep:]
                if answer is found[0]:
                    print('search     tried %5d  seed %10d  rows %3d  smallest buffer %s  largest row %d words'
                          % (tried, answer[0], rows, answer[1], answer[2]), flush=True)
        print('search     tried %d candidates of %d rows, %d over the rate bound' % (tried, rows, refused))

        jobs = [(entry[0], arguments.buffer, arguments.intake) for entry in found]
        frames = {seed: (smallest, result) for seed, smallest, result in pool.map(frame_job, jobs)}

    # worst candidates over a frame
    for seed, smallest, largest, shape in found:
        frame_smallest, result = frames[seed]
        print('candidate  seed %10d  smallest buffer %s over %d rows, %s over %d rows  largest row %d words'
              % (seed, smallest, rows, frame_smallest, FRAME_ROWS, largest))
        if isinstance(result, BoundError):
            print('           whole frame refused: %s' % result)
        else:
            report('  frame', build_stream(candidate_rows(seed, FRAME_ROWS)), arguments.buffer, arguments.intake,
                   result)
        for number, row in enumerate(shape):
            print('           row %d: %s' % (number, row))
    return 0

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def run_pattern(name, arguments):
    rows = arguments.rows or PATTERN_ROWS[name]
    large = PATTERN_LARGE[name] if arguments.large is None else arguments.large
    try:
        stream = build_stream(pattern_rows(name, rows, large))
    except BoundError as error:
        print('rate_model: %s %s' % (name, error), file=sys.stderr)
        return None
    if arguments.threshold:
        found = threshold(stream, arguments.intake, arguments.buffer)
        print('%-11s rows %3d  words %4d-%4d  intake %d  smallest buffer without underrun %s'
              % (name, rows, min(stream.row_words), max(stream.row_words), arguments.intake,
                 'over 65536' if found is None else '%d words' % found))
        return found is not None
    result = simulate(stream, arguments.buffer, arguments.intake)
    report(name, stream, arguments.buffer, arguments.intake, result)
    return result.underruns == 0


def main():
    parser = argparse.ArgumentParser(
        description='Cycle model of the host link, stream buffer and slot hand-off at the standard timing.')
    parser.add_argument('pattern', choices=['mixed', 'alternating', 'stuffed', 'check', 'search'],
                        help='check runs the three named patterns and fails on any underrun')
    parser.add_argument('--buffer', type=int, default=BUFFER_WORDS,
                        help='stream buffer words; 0 is the FIFO alone, read one word a cycle')
    parser.add_argument('--intake', type=int, choices=[1, 2], default=2, help='link words a cycle into the unpacker')
    parser.add_argument('--rows', type=int, help='block rows, and so a frame of twice as many lines')
    parser.add_argument('--large', type=int, help='large blocks a row in a named pattern')
    parser.add_argument('--threshold', action='store_true', help='find the smallest buffer without underrun')
    parser.add_argument('--minutes', type=float, default=5.0, help='search time before the frame runs')
    parser.add_argument('--jobs', type=int, default=4, help='search processes')
    parser.add_argument('--keep', type=int, default=4, help='worst candidates kept by the search')
    parser.add_argument('--seed', type=int, default=1, help='first search seed')
    arguments = parser.parse_args()

    if arguments.buffer < 0 or (arguments.rows is not None and not 1 <= arguments.rows <= FRAME_ROWS):
        parser.error('buffer must be 0 or more and rows 1 to %d' % FRAME_ROWS)
    if arguments.large is not None and not 0 <= arguments.large <= BLOCKS_PER_ROW:
        parser.error('large must be 0 to %d' % BLOCKS_PER_ROW)
    if arguments.pattern == 'search':
        return search(arguments)

    names = ['mixed', 'alternating', 'stuffed'] if arguments.pattern == 'check' else [arguments.pattern]
    passed = [run_pattern(name, arguments) for name in names]
    return 0 if all(passed) else 1


if __name__ == '__main__':
    sys.exit(main())
