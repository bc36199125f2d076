#!/usr/bin/env python3
import argparse
import os
import sys

sys.dont_write_bytecode = True
here = os.path.dirname(os.path.abspath(__file__))
root = os.path.dirname(os.path.dirname(here))
sys.path.insert(0, os.path.join(root, 'model'))

import huffman
from case_files import write_lines
from gen_cases import FLAG_NAMES, assemble, standard_tables
from jdec_model import CODE, RESTART, decode_case
from scan import Scan, pack_beats

NUMBER_BITS = 20
NUMBER_MASK = (1 << NUMBER_BITS) - 1
VALID = 1 << 31
STREAM_DEPTH = 1 << 18
EMPTY_BLOCK = [0] * 64


class Plan:
    def __init__(self, name, blocks, restart, flags, regions, holds, faults=(), drop=()):
        self.name = name
        self.blocks = blocks
        self.restart = restart
        self.flags = flags
        self.regions = regions
        self.holds = holds
        self.faults = faults
        self.drop = drop

    def count_after(self, n):
        return sum(max(0, min(n, last + 1) - first) for first, last in self.regions)

    def first_after(self, n):
        first = self.regions[0][0]
        return VALID | first if n > first else 0

    def last_after(self, n):
        for first, last in reversed(self.regions):
            if n > first:
                return VALID | min(n - 1, last)
        return 0

    def reads(self):
        return [(n, self.count_after(n), self.first_after(n), self.last_after(n)) for n in self.holds + [self.blocks]]


def plans():
    # a bad DC code in the only interval makes block 0x55555 and every later block an error block, 2^19 of them,
    # so the count reaches 0x7FFFF and 0x80000 in the last two blocks
    first = 0x55555
    count = 1 << 19
    code_error = Plan('code_error', first + count, 0, CODE, [(first, first + count - 1)],
                      [first, first + 1, 0x7FFFF, 0x80000, 0x80001, 0xAAAAA, 0xAAAAB, first + count - 1],
                      faults=((0, first, 0),))

    # losing the marker after interval 450 loses interval 451, whose first block 0xAAAAA is the complement of the
    # first scan's 0x55555 in 20 bits
    restart = 1550
    lost = 0xAAAAA // restart
    assert lost * restart == 0xAAAAA
    lost_marker = Plan('lost_marker', (lost + 2) * restart, restart, RESTART,
                       [(lost * restart, (lost + 1) * restart - 1)],
                       [0xAAAAA, 0xAAAAB, (lost + 1) * restart], drop=(lost - 1,))
    return [code_error, lost_marker]


def build(plan):
    scan = Scan(8, [1], [EMPTY_BLOCK] * plan.blocks, plan.restart)
    tables = standard_tables()
    segments, _ = huffman.encode_scan(scan, tables, plan.faults)
    beats = pack_beats(assemble(segments, drop=plan.drop))
    writes = scan.register_writes(tables)
    return writes, beats


def regions_of(result):
    regions = []
    for block in result.blocks:
        if not block.error:
            continue
        if regions and regions[-1][1] == block.number - 1:
            regions[-1][1] = block.number
        else:
            regions.append([block.number, block.number])
    return [tuple(region) for region in regions]


def check_model(plan, result):
    problems = []
    if result.flags != plan.flags:
        problems.append('flags %02x, planned %02x' % (result.flags, plan.flags))
    if len(result.blocks) != plan.blocks:
        problems.append('%d blocks, planned %d' % (len(result.blocks), plan.blocks))
    if regions_of(result) != plan.regions:
        problems.append('error blocks %s, planned %s' % (regions_of(result)[:4], plan.regions))
    if any(any(block.coefficients) for block in result.blocks):
        problems.append('a block has a coefficient other than 0')
    if problems:
        raise SystemExit('%s: the model does not decode the plan: %s' % (plan.name, '; '.join(problems)))


def check_coverage(plans):
    # every bit of the three numbers must be read as 1 and as 0, the error numbers with VALID set
    seen = {'ERROR_BLOCKS': [0, 0], 'FIRST_ERROR': [0, 0], 'LAST_ERROR': [0, 0]}
    for plan in plans:
        for _, count, first, last in plan.reads():
            for name, value, counted in (('ERROR_BLOCKS', count, True), ('FIRST_ERROR', first, first & VALID),
                                         ('LAST_ERROR', last, last & VALID)):
                if counted:
                    seen[name][0] |= value & NUMBER_MASK
                    seen[name][1] |= ~value & NUMBER_MASK
    for name, (ones, zeros) in seen.items():
        if ones != NUMBER_MASK or zeros != NUMBER_MASK:
            raise SystemExit('the planned reads of %s miss bits: ones %05x, zeros %05x' % (name, ones, zeros))


def write_scan(folder, plan, writes, beats, result):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, 'axil.mem'), [(address << 32) | data for address, data in writes], 11)
    write_lines(os.path.join(folder, 'stream.mem'),
                [(last << 36) | (keep << 32) | word for last, keep, word in beats], 10)
    write_lines(os.path.join(folder, 'regions.mem'), [(first << 32) | last for first, last in plan.regions], 16)
    write_lines(os.path.join(folder, 'holds.mem'), plan.holds, 8)
    meta = [len(writes), len(beats), plan.blocks, result.busy, result.flags, len(plan.regions), len(plan.holds)]
    write_lines(os.path.join(folder, 'meta.mem'), meta, 8)


def inside_repository(path):
    relative = os.path.relpath(os.path.realpath(path), os.path.realpath(root))
    return not relative.startswith(os.pardir) and relative.split(os.sep)[0] != 'build'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out', help='build folder for the generated scans')
    arguments = parser.parse_args()
    if inside_repository(arguments.out):
        raise SystemExit('%s lies in the repository; the scans are generated into a build folder' % arguments.out)

    every = plans()
    check_coverage(every)
    os.makedirs(arguments.out, exist_ok=True)
    for plan in every:
        writes, beats = build(plan)
        if len(beats) > STREAM_DEPTH:
            raise SystemExit('%s: %d stream beats, the bench holds %d' % (plan.name, len(beats), STREAM_DEPTH))
        result = decode_case(writes, beats)
        check_model(plan, result)
        write_scan(os.path.join(arguments.out, plan.name), plan, writes, beats, result)
        count, first, last = result.error_report()
        print('%-12s blocks %7d  stream beats %6d  busy %7d  flags %-8s  error blocks %6d (%d to %d)' % (
            plan.name, plan.blocks, len(beats), result.busy,
            ' '.join(FLAG_NAMES[bit] for bit in range(6) if result.flags >> bit & 1), count, first, last))
        for n, count, first, last in plan.reads():
            print('%12s after %7d blocks: ERROR_BLOCKS 0x%05x  FIRST_ERROR 0x%08x  LAST_ERROR 0x%08x' % (
                '', n, count, first, last))
        del result

    with open(os.path.join(arguments.out, 'scans.txt'), 'w') as handle:
        handle.write(''.join(plan.name + '\n' for plan in every))
    with open(os.path.join(arguments.out, 'README'), 'w') as handle:
        handle.write('Generated by tests/error_bits/gen_error_bits.py. Regenerate rather than edit, and commit none '
                     'of it.\n')
    print('generated %s (%s); not for the repository' % (arguments.out, ', '.join(plan.name for plan in every)))


if __name__ == '__main__':
    main()
