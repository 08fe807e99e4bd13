#!/usr/bin/env python3
import argparse
import sys
from collections import deque

RICE_K = 5
ESCAPE_ONES = 16
ESCAPE_BITS = 24
ROW_WINDOW = 96
PAGE_RECORDS = 8
# page store of one tile: 128 pages in the base part, 256 in the high-dose part
BASE_PAGES = 128
HIGH_DOSE_PAGES = 256
# the page count of a writer that is made without one
PAGES = BASE_PAGES
TILES = 4
TILE_COLUMNS = 1024
ROW_PIXELS = TILES * TILE_COLUMNS
MARKER_TAG = 255
TAG_MODULUS = 255
SYNC_PATTERN = 0xE5C0


# record fields

def record(tag, row, column, sub):
    assert 0 <= tag < MARKER_TAG and 0 <= row < 4096 and 0 <= column < TILE_COLUMNS and 0 <= sub < 4
    return (tag << 24) | (row << 12) | (column << 2) | sub


def marker(watermark=0, end_of_frame=False, ignored_columns=0):
    # column bits other than bit 0 carry no meaning in a marker
    column = (ignored_columns & ~1) | (1 if end_of_frame else 0)
    return (MARKER_TAG << 24) | ((watermark & 0xFFF) << 12) | ((column & 0x3FF) << 2)


def fields(word):
    return (word >> 24) & 0xFF, (word >> 12) & 0xFFF, (word >> 2) & 0x3FF, word & 3


def tag_newer(a, b):
    return 1 <= (a - b) % TAG_MODULUS <= 127


def tag_older(a, b):
    return 1 <= (b - a) % TAG_MODULUS <= 127


def next_tag(tag):
    return (tag + 1) % TAG_MODULUS


def pixel_map(records):
    hits = {}
    for column, sub in records:
        if column in hits:
            count, first = hits[column]
            hits[column] = (min(count + 1, 3), first)
        else:
            hits[column] = (1, sub)
    return hits


# bucket writer

class TileWriter:
    """Row window, page store and late/overflow accounting of one tile.

    Pages are counted as they stand once the drain has caught up: closed rows
    and the full pages of the oldest open row are free, but for its last page,
    which the drain reads only once the row has another page or is closed.
    The writer holds a record until that state is reached, so overflows and
    losses do not depend on timing.
    """

    def __init__(self, frame_rows, frame_tag=0, discard=False, pages=None):
        self.frame_rows = frame_rows
        self.pages = PAGES if pages is None else pages
        self.frame_tag = frame_tag
        self.discard = discard
        self.base = 0
        self.rows = {}
        self.reports = []
        self.late = 0
        self.overflows = 0
        self.records_taken = 0

    def core_reset(self):
        self.discard = True
        self.base = 0
        self.rows = {}
        self.late = 0
        self.overflows = 0

    def pages_used(self):
        used = 0
        for row, records in self.rows.items():
            count = len(records)
            if row == self.base:
                used += 1 if count else 0
            else:
                used += (count + PAGE_RECORDS - 1) // PAGE_RECORDS
        return used

    def close_row(self, row):
        self.reports.append((self.frame_tag, row, pixel_map(self.rows.pop(row, []))))

    def close_below(self, limit):
        limit = min(limit, self.frame_rows)
        while self.base < limit:
            self.close_row(self.base)
            self.base += 1

    def file(self, row, column, sub):
        records = self.rows.setdefault(row, [])
        if len(records) % PAGE_RECORDS == 0:
            while True:
                free = self.pages - self.pages_used()
                need = 1 if row == self.base else 2
                if free >= need:
                    break
                self.close_row(self.base)
                self.base += 1
                self.overflows += 1
        records.append((column, sub))

    def open_frame(self, tag):
        self.frame_tag = tag
        self.discard = False
        self.base = 0
        self.rows = {}

    def feed(self, word):
        self.records_taken += 1
        tag, row, column, sub = fields(word)
        if tag == MARKER_TAG:
            end_of_frame = column & 1
            if self.discard:
                if end_of_frame:
                    self.open_frame(next_tag(self.frame_tag))
                return
            if end_of_frame:
                self.close_below(self.frame_rows)
                self.open_frame(next_tag(self.frame_tag))
            else:
                self.close_below(row)
            return

        if self.discard:
            if tag_newer(tag, self.frame_tag):
                self.open_frame(tag)
                self.file(row, column, sub)
            else:
                self.late += 1
            return

        if tag == self.frame_tag:
            if row < self.base or row >= self.frame_rows:
                self.late += 1
                return
            if row >= self.base + ROW_WINDOW:
                self.close_below(row - ROW_WINDOW + 1)
            self.file(row, column, sub)
        elif tag_newer(tag, self.frame_tag):
            self.close_below(self.frame_rows)
            skipped = next_tag(self.frame_tag)
            while skipped != tag:
                for skipped_row in range(self.frame_rows):
                    self.reports.append((skipped, skipped_row, {}))
                skipped = next_tag(skipped)
            self.open_frame(tag)
            self.file(row, column, sub)
        else:
            self.late += 1

    def feed_all(self, words):
        for word in words:
            self.feed(word)
        return self


# row merge

def merge(reports, frame_rows):
    """Rows in output order, ('row', tag, row, [map per tile]) and ('end', tag),
    as far as every tile has reported."""
    queues = [deque(tile_reports) for tile_reports in reports]
    if any(not queue for queue in queues):
        return []
    frame = queues[0][0][0]
    for queue in queues[1:]:
        if tag_newer(queue[0][0], frame):
            frame = queue[0][0]

    items = []
    while True:
        for row in range(frame_rows):
            maps = []
            for queue in queues:
                while True:
                    if not queue:
                        return items
                    tag, report_row, hits = queue[0]
                    if tag_older(tag, frame) or (tag == frame and report_row < row):
                        queue.popleft()
                        continue
                    if tag == frame and report_row == row:
                        maps.append(hits)
                        queue.popleft()
                    else:
                        maps.append({})
                    break
            items.append(('row', frame, row, maps))
        items.append(('end', frame))
        frame = next_tag(frame)


# rice codes

def rice_code(run, count, sub):
    quotient = run >> RICE_K
    if quotient < ESCAPE_ONES:
        length = quotient + 1 + RICE_K + 4
        value = (((1 << quotient) - 1) << (RICE_K + 5)) | ((run & ((1 << RICE_K) - 1)) << 4) | (count << 2) | sub
    else:
        length = ESCAPE_ONES + ESCAPE_BITS + 4
        # an empty frame of 4096 rows has a run of 2**24, which the 24-bit field cannot hold
        value = (((1 << ESCAPE_ONES) - 1) << (ESCAPE_BITS + 4)) | ((run & ((1 << ESCAPE_BITS) - 1)) << 4) | (count << 2) | sub
    return value, length


class Packer:
    def __init__(self):
        self.words = []
        self.value = 0
        self.bits = 0

    @property
    def position(self):
        return len(self.words) * 64 + self.bits

    def put(self, value, length):
        self.value = (self.value << length) | value
        self.bits += length
        while self.bits >= 64:
            self.bits -= 64
            self.words.append([(self.value >> self.bits) & ((1 << 64) - 1), 0])
            self.value &= (1 << self.bits) - 1

    def flush_last(self):
        if self.bits:
            self.put(0, 64 - self.bits)
        self.words[-1][1] = 1


def header_word(fraction, first_tag, frame_rows, fraction_frames):
    return ((SYNC_PATTERN << 48) | ((fraction & 0xFFFF) << 32) | (first_tag << 24)
            | ((fraction_frames - 1) << 16) | (RICE_K << 13) | (frame_rows - 1))


class Stream:
    """Encoder, fraction framer and packer. Only complete words are kept,
    as the packer sends nothing else."""

    def __init__(self, frame_rows, fraction_frames):
        self.frame_rows = frame_rows
        self.fraction_frames = fraction_frames
        self.packer = Packer()
        self.fraction = 0
        self.frame_in_fraction = 0
        self.next_pixel = 0
        self.events = 0
        self.fractions = 0
        self.first_tag = None
        self.word_events = {}
        self.row_starts = []
        self.fraction_ends = []

    def add(self, item):
        if item[0] == 'row':
            _, tag, row, maps = item
            if row == 0 and self.frame_in_fraction == 0:
                self.first_tag = tag
                self.packer.put(header_word(self.fraction, tag, self.frame_rows, self.fraction_frames), 64)
            first_bit = None
            for tile in range(TILES):
                for column in sorted(maps[tile]):
                    count, sub = maps[tile][column]
                    pixel = row * ROW_PIXELS + tile * TILE_COLUMNS + column
                    if first_bit is None:
                        first_bit = self.packer.position
                    self.packer.put(*rice_code(pixel - self.next_pixel, count, sub))
                    ending = (self.packer.position - 1) // 64
                    self.word_events[ending] = self.word_events.get(ending, 0) + 1
                    self.next_pixel = pixel + 1
                    self.events += 1
            occupied = sum(len({column >> 2 for column in maps[tile]}) for tile in range(TILES))
            self.row_starts.append((tag, row, first_bit, self.packer.position, occupied))
        else:
            tag = item[1]
            self.packer.put(*rice_code(self.frame_rows * ROW_PIXELS - self.next_pixel, 0, 0))
            self.next_pixel = 0
            self.frame_in_fraction += 1
            if self.frame_in_fraction == self.fraction_frames:
                self.packer.flush_last()
                self.fraction_ends.append((self.fraction, self.first_tag, tag, len(self.packer.words) - 1))
                self.fraction = (self.fraction + 1) & 0xFFFF
                self.fractions += 1
                self.frame_in_fraction = 0

    @property
    def words(self):
        return [tuple(word) for word in self.packer.words]


def run_writers(tile_words, frame_rows, writers=None, pages=None):
    if writers is None:
        writers = [TileWriter(frame_rows, pages=pages) for _ in range(TILES)]
    for writer, words in zip(writers, tile_words):
        writer.feed_all(words)
    return writers


def expected_stream(tile_words, frame_rows, fraction_frames, writers=None, pages=None):
    writers = run_writers(tile_words, frame_rows, writers, pages)
    stream = Stream(frame_rows, fraction_frames)
    for item in merge([writer.reports for writer in writers], frame_rows):
        stream.add(item)
    return stream, writers


# decoder

class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def take(self, length):
        value = 0
        for _ in range(length):
            word = self.position // 64
            if word >= len(self.words):
                raise EOFError
            bit = (self.words[word] >> (63 - self.position % 64)) & 1
            value = (value << 1) | bit
            self.position += 1
        return value


def decode(words):
    """Fractions from (word, last) pairs: header fields and, per frame, its
    tag and events (pixel, hit count, sub-pixel code)."""
    fractions = []
    index = 0
    while index < len(words):
        end = index
        while end < len(words) and not words[end][1]:
            end += 1
        if end == len(words):
            break
        header = words[index][0]
        if header >> 48 != SYNC_PATTERN:
            raise ValueError('word %d: no sync pattern in %016x' % (index, header))
        fraction = {
            'number': (header >> 32) & 0xFFFF,
            'first_tag': (header >> 24) & 0xFF,
            'fraction_frames': ((header >> 16) & 0xFF) + 1,
            'rice_k': (header >> 13) & 7,
            'frame_rows': (header & 0xFFF) + 1,
            'frames': [],
            'words': end - index + 1,
        }
        reader = BitReader([word for word, _ in words[index + 1:end + 1]])
        frame_pixels = fraction['frame_rows'] * ROW_PIXELS
        tag = fraction['first_tag']
        for _ in range(fraction['fraction_frames']):
            events = []
            pixel = 0
            while True:
                ones = 0
                while ones < ESCAPE_ONES and reader.take(1):
                    ones += 1
                if ones == ESCAPE_ONES:
                    run = reader.take(ESCAPE_BITS)
                else:
                    run = (ones << RICE_K) | reader.take(RICE_K)
                count = reader.take(2)
                sub = reader.take(2)
                if count == 0:
                    if (pixel + run) & 0xFFFFFF != frame_pixels & 0xFFFFFF:
                        raise ValueError('frame %d ends at pixel %d, not %d' % (tag, pixel + run, frame_pixels))
                    break
                events.append((pixel + run, count, sub))
                pixel += run + 1
            fraction['frames'].append((tag, events))
            tag = next_tag(tag)
        padding = len(reader.words) * 64 - reader.position
        if padding >= 64 or reader.take(padding) != 0:
            raise ValueError('fraction %d: bad padding' % fraction['number'])
        fractions.append(fraction)
        index = end + 1
    return fractions


def frame_events(tile_maps_by_row):
    events = []
    for row, maps in tile_maps_by_row:
        for tile in range(TILES):
            for column in sorted(maps[tile]):
                count, sub = maps[tile][column]
                events.append((row * ROW_PIXELS + tile * TILE_COLUMNS + column, count, sub))
    return events


# command line

def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description='Neches-ERS reference model')
    sub = parser.add_subparsers(dest='command', required=True)
    encode = sub.add_parser('encode', help='stream from one record file per tile (hex, one record a line)')
    encode.add_argument('tiles', nargs=4)
    encode.add_argument('--frame-rows', type=int, required=True)
    encode.add_argument('--fraction-frames', type=int, required=True)
    encode.add_argument('--pages', type=int, choices=(BASE_PAGES, HIGH_DOSE_PAGES), default=BASE_PAGES)
    show = sub.add_parser('decode', help='events from a stream file (hex word and last flag a line)')
    show.add_argument('stream')
    arguments = parser.parse_args()

    if arguments.command == 'encode':
        stream, writers = expected_stream([read_words(path) for path in arguments.tiles],
                                          arguments.frame_rows, arguments.fraction_frames, pages=arguments.pages)
        for word, last in stream.words:
            print('%016x %d' % (word, last))
        for tile, writer in enumerate(writers):
            print('// tile %d late %d overflows %d' % (tile, writer.late, writer.overflows), file=sys.stderr)
    else:
        words = []
        with open(arguments.stream) as handle:
            for line in handle:
                parts = line.split('//')[0].split()
                if parts:
                    words.append((int(parts[0], 16), int(parts[1]) if len(parts) > 1 else 0))
        for fraction in decode(words):
            print('fraction %d first tag %d frames %d rows %d' % (
                fraction['number'], fraction['first_tag'], fraction['fraction_frames'], fraction['frame_rows']))
            for tag, events in fraction['frames']:
                print('  frame %d: %d events' % (tag, len(events)))
                for pixel, count, sub in events:
                    print('    %8d %d %d' % (pixel, count, sub))


if __name__ == '__main__':
    main()
