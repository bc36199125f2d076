#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
sys.path.insert(0, os.path.join(root, 'model'))

import huffman
from case_files import write_case, write_lines
from gen_cases import standard_tables
from jdec_model import decode_case
from scan import Scan, pack_beats
from schedule import bounds

RESTART = 24
INTERVALS = 16
DC_LIMIT = 2047
PAUSE = 1 << 37
FAST_BYTES = 8

# mostly large differences, with the smallest block among them
CATEGORIES = [0, 0, 1, 3, 6, 8, 9, 10, 10, 11, 11, 11]


def dc_values(generator, count):
    values = []
    previous = 0
    for position in range(count):
        if position % RESTART == 0:
            previous = 0
        size = generator.choice(CATEGORIES)
        magnitude = generator.randrange(1 << (size - 1), 1 << size) if size else 0
        if generator.random() < 0.5:
            magnitude = -magnitude
        if abs(previous + magnitude) > DC_LIMIT:
            magnitude = -magnitude
        previous += magnitude
        values.append(previous)
    return values


def marker(number, last):
    return bytes([0xFF, 0xD9 if last else 0xD0 + number % 8])


def pack(data, pause_each):
    # pause_each: every beat waits for the port, otherwise only the first. tlast is set on the stream's last beat
    # alone, so the model's mark on the last word of data is dropped.
    if not data:
        return []
    return [[pause_each or number == 0, 0, keep, word] for number, (_, keep, word) in enumerate(pack_beats(data))]


def stream(segments):
    # Intervals go out in groups of 1, 2, 3 and 4 in turn. A group's earlier intervals and the first two words of
    # its last interval go at full rate, so the dispatcher spreads them over the lanes, and the rest of the last
    # interval goes four bytes at a time, each beat waiting until the coefficient port is idle. The scanner sends
    # the first word only once the second has begun, because a word is marked last by what follows it.
    beats = []
    first = 0
    size = 1
    while first < len(segments):
        group = list(range(first, min(first + size, len(segments))))
        fast = bytearray()
        for number in group[:-1]:
            fast += segments[number] + marker(number, number == len(segments) - 1)
        last = group[-1]
        tail = segments[last] + marker(last, last == len(segments) - 1)
        fast += tail[:FAST_BYTES]
        beats += pack(bytes(fast), False)
        beats += pack(tail[FAST_BYTES:], True)
        first += len(group)
        size = size % 4 + 1
    beats[-1][1] = 1
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('folder')
    parser.add_argument('--seed', type=int, default=301)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    count = RESTART * INTERVALS
    blocks = [[value] + [0] * 63 for value in dc_values(generator, count)]
    scan = Scan(8, [1], blocks, RESTART)
    tables = standard_tables()
    segments, symbols = huffman.encode_scan(scan, tables)
    writes = scan.register_writes(tables)
    beats = stream(segments)
    plain = [(last, keep, word) for _, last, keep, word in beats]

    result = decode_case(writes, plain)
    problems = [n for n, block in enumerate(result.blocks) if block.error or block.coefficients != blocks[n]]
    if result.flags or problems or result.symbols != symbols:
        raise SystemExit('single coefficient scan: round trip failed (flags %02x, blocks %s)'
                         % (result.flags, problems[:8]))
    write_case(arguments.folder, writes, plain, result, bounds(result, len(beats)))

    # the bench's pause flag sits in bit 37 of each stream word, above tlast
    write_lines(os.path.join(arguments.folder, 'stream.mem'),
                [(PAUSE if pause else 0) | (last << 36) | (keep << 32) | word for pause, last, keep, word in beats], 10)
    paused = sum(1 for beat in beats if beat[0])
    print('single_coefficient blocks %d  intervals %d  symbols %d  stream beats %d  paused beats %d  bytes %d'
          % (count, len(segments), symbols, len(beats), paused, sum(len(segment) for segment in segments)))


if __name__ == '__main__':
    main()
