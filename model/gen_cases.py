#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import huffman
import images
import qm
from case_files import write_case
from jdec_model import decode_case, TableState, UnknownSymbol, CODE, SHORT, RESTART, TRUNCATED, EXTRA
from jpeg_tables import (ZIGZAG, STANDARD_DC_LUMINANCE, STANDARD_DC_CHROMINANCE,
                         STANDARD_AC_LUMINANCE, STANDARD_AC_CHROMINANCE)
from scan import (Scan, pack_beats, decision_writes, symbol_writes, SCAN_MODE, COMPONENT, HUFF_CODE,
                  HUFF_SYMBOL)
from schedule import bounds

FLAG_NAMES = ['CODE', 'SHORT', 'RESTART', 'TRUNCATED', 'MARKER', 'EXTRA']


def standard_tables():
    return {
        0: huffman.HuffmanTable(*STANDARD_DC_LUMINANCE),
        1: huffman.HuffmanTable(*STANDARD_DC_CHROMINANCE),
        2: huffman.HuffmanTable(*STANDARD_AC_LUMINANCE),
        3: huffman.HuffmanTable(*STANDARD_AC_CHROMINANCE),
    }


def optimal_tables(scan):
    statistics = huffman.scan_statistics(scan)
    return dict((table, huffman.optimal_table(counts)) for table, counts in statistics.items())


def monochrome(plane, precision, quantizer, restart, **options):
    blocks = images.interleave([plane], precision, [quantizer], [(1, 1)])
    scan = Scan(precision, [1], blocks, restart, **options)
    scan.width = len(plane[0])
    scan.height = len(plane)
    return scan


def sharpen(scan, plane, left, top, columns, rows):
    # the extreme insert keeps step 1 so that the largest categories of the precision occur
    fine = images.interleave([plane], scan.precision, [images.flat_quantizer(1)], [(1, 1)])
    across = len(plane[0]) // 8
    for row in range(top // 8, top // 8 + rows):
        for column in range(left // 8, left // 8 + columns):
            scan.blocks[row * across + column] = fine[row * across + column]


def colour_420(planes, precision, quantizers, restart, **options):
    blocks = images.interleave(planes, precision, quantizers, [(2, 2), (1, 1), (1, 1)])
    scan = Scan(precision, [4, 1, 1], blocks, restart, dc_table=(0, 1, 1), ac_table=(0, 1, 1), **options)
    scan.width = len(planes[0][0])
    scan.height = len(planes[0])
    return scan


def colour_planes(width, height, seed, detail):
    luma = images.test_card(width, height, seed, 8, detail)
    blue = images.test_card(width // 2, height // 2, seed + 1, 8, detail // 2)
    red = images.test_card(width // 2, height // 2, seed + 2, 8, detail // 2)
    return [luma, blue, red]


def assemble(segments, drop=(), fill=None, eoi=True):
    # drop: numbers of the intervals whose closing marker is left out
    # fill: extra 0xFF bytes placed before the marker that closes each interval (last entry: EOI)
    data = bytearray()
    for number, segment in enumerate(segments):
        data += segment
        last = number == len(segments) - 1
        if last and not eoi:
            break
        if number in drop:
            continue
        if fill:
            data += bytes([0xFF] * fill[number])
        data += bytes([0xFF, 0xD9 if last else 0xD0 + number % 8])
    return bytes(data)


class Case:
    def __init__(self, name, scan, tables=None, faults=(), positions=None, written=None):
        self.name = name
        self.scan = scan
        self.tables = tables
        if scan.arithmetic:
            self.segments, self.symbols = qm.encode_scan(scan)
        else:
            self.segments, self.symbols = huffman.encode_scan(scan, tables, faults, positions)
        self.writes = scan.register_writes(tables, written)
        self.beats = pack_beats(assemble(self.segments))
        self.expected_flags = 0
        self.error_blocks = set()
        self.expected_report = None
        self.expected_symbols = None
        self.refused = False
        self.full_block_same = True

    def expect_errors(self, flags, blocks):
        self.expected_flags = flags
        self.error_blocks = set(blocks)

    def expect_report(self, count, first, last):
        self.expected_report = (count, first, last)

    def decode(self, two_tables=False, tables=None):
        return decode_case(self.writes, self.beats, two_tables, tables)

    def finish(self, folder, result=None):
        if result is None:
            result = self.decode()
        check_round_trip(self, result)
        figures = bounds(result, len(self.beats))
        write_case(os.path.join(folder, self.name), self.writes, self.beats, result, figures)
        return result, figures


def check_round_trip(case, result):
    if result.refused != case.refused:
        raise SystemExit('%s: START %s' % (case.name, 'refused' if result.refused else 'accepted'))
    if result.refused:
        return
    scan = case.scan
    problems = []
    if result.flags != case.expected_flags:
        problems.append('flags %02x, expected %02x' % (result.flags, case.expected_flags))
    for n, block in enumerate(result.blocks):
        if n in case.error_blocks:
            if not block.error or any(block.coefficients):
                problems.append('block %d should be an error block' % n)
        elif block.error or block.coefficients != scan.blocks[n]:
            problems.append('block %d differs' % n)
        if block.component != scan.components[n]:
            problems.append('block %d component' % n)
    if case.expected_report is not None and result.error_report() != case.expected_report:
        problems.append('error report %s, expected %s' % (result.error_report(), case.expected_report))
    if not case.error_blocks and result.symbols != case.symbols:
        problems.append('decoded %d symbols, encoded %d' % (result.symbols, case.symbols))
    if case.expected_symbols is not None and result.symbols != case.expected_symbols:
        problems.append('decoded %d symbols, expected %d' % (result.symbols, case.expected_symbols))
    if problems:
        raise SystemExit('%s: round trip failed: %s' % (case.name, '; '.join(problems[:8])))


def interval_of(scan, interval):
    return scan.intervals()[interval]


def workload():
    plane = images.ct_slice(256, 256, 1001, body=(0.6, 0.52))
    scan = monochrome(plane, 12, images.flat_quantizer(7), 16)
    return Case('workload', scan, optimal_tables(scan))


def three_comp():
    planes = colour_planes(128, 96, 11, 24)
    quantizers = [images.graded_quantizer(2, 1), images.graded_quantizer(3, 2), images.graded_quantizer(3, 2)]
    scan = colour_420(planes, 8, quantizers, 7)
    return Case('three_comp', scan, standard_tables())


def arith8():
    planes = [images.soft_plane(64, 64, 31, 8, 3), images.soft_plane(32, 32, 32, 8, 8),
              images.soft_plane(32, 32, 33, 8, 8)]
    quantizers = [images.graded_quantizer(6, 1), images.graded_quantizer(6, 2), images.graded_quantizer(6, 2)]
    scan = colour_420(planes, 8, quantizers, 4, arithmetic=True,
                      cond_lower=(0, 1), cond_upper=(1, 2), cond_kx=(5, 2))
    return Case('arith8', scan)


def arith12():
    plane = images.ct_slice(64, 48, 41, body=(0.7, 0.7))
    images.extreme_patch(plane, 16, 8, 12)
    scan = monochrome(plane, 12, images.flat_quantizer(8), 6, arithmetic=True,
                      cond_lower=(2, 0), cond_upper=(5, 1), cond_kx=(9, 5))
    sharpen(scan, plane, 16, 8, 2, 3)
    return Case('arith12', scan)


def short_last():
    # 17 x 17 blocks in intervals of 16 leave one block for the last interval
    plane = images.ct_slice(136, 136, 51)
    images.extreme_patch(plane, 64, 56, 12)
    scan = monochrome(plane, 12, images.flat_quantizer(4), 16)
    sharpen(scan, plane, 64, 56, 2, 3)
    return Case('short_last', scan, optimal_tables(scan))


def ri0():
    plane = images.test_card(128, 64, 21, 8, 12)
    scan = monochrome(plane, 8, images.graded_quantizer(3, 1), 0)
    return Case('ri0', scan, optimal_tables(scan))


def ri1():
    plane = images.flat_plane(128, 128, 128)
    scan = monochrome(plane, 8, images.flat_quantizer(4), 1)
    return Case('ri1', scan, standard_tables())


def lost_rst():
    plane = images.test_card(128, 128, 61, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 8)
    case = Case('lost_rst', scan, standard_tables())

    # without RST7 the next marker is RST0, so interval 8 is lost across the wrap of the index
    case.beats = pack_beats(assemble(case.segments, drop=(7,)))
    case.expect_errors(RESTART, interval_of(scan, 8))
    return case


def bad_code():
    plane = images.test_card(128, 64, 71, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 4)
    case = Case('bad_code', scan, standard_tables(), faults=((5, 2, 3),))
    case.expect_errors(CODE, interval_of(scan, 5)[2:])
    return case


def no_eoi():
    plane = images.test_card(128, 80, 81, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 8)
    positions = []
    case = Case('no_eoi', scan, standard_tables(), positions=positions)
    cut_interval = 13

    # cut where a code word lies wholly inside the data and its magnitude bits run past the end
    segment = case.segments[cut_interval]
    plain = []
    raw_index = []
    index = 0
    while index < len(segment):
        plain.append(segment[index])
        raw_index.append(index)
        index += 2 if segment[index] == 0xFF else 1
    middle = 8 * len(plain) // 2
    for interval, block, start, length, size in positions:
        if interval != cut_interval or start < middle or size < 4:
            continue
        code_end = start + length
        cut = (code_end + 7) // 8
        if 8 * cut < code_end + size and plain[cut - 1] != 0xFF:
            break
    data = assemble(case.segments[:cut_interval], eoi=False) + bytes([0xFF, 0xD0 + (cut_interval - 1) % 8])
    data += segment[:raw_index[cut]]
    case.beats = pack_beats(data)
    case.expect_errors(SHORT | TRUNCATED, range(block, len(scan.blocks)))
    return case


def eoi_pad():
    plane = images.test_card(128, 64, 91, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 8)
    case = Case('eoi_pad', scan, standard_tables())

    # fill bytes put the EOI marker in bytes 2 and 3 of its beat, and a lone 00 follows in the tlast beat
    body = assemble(case.segments, eoi=False)
    fill = (2 - len(body)) % 4
    data = body + bytes([0xFF] * fill) + bytes([0xFF, 0xD9])
    beats = pack_beats(data)
    beats[-1] = (0,) + beats[-1][1:]
    beats.append((1, 0x1, 0x00000000))
    case.beats = beats
    return case


def scattered_beats(data, generator):
    beats = []
    position = 0
    while position < len(data):
        keep = generator.choice([0xF, 0xF, 0x0, 0x1, 0x2, 0x4, 0x8, 0x3, 0x6, 0xC, 0x5, 0xA, 0x9, 0x7, 0xE, 0xB, 0xD])
        word = 0
        for lane in range(4):
            if keep >> lane & 1 and position < len(data):
                byte = data[position]
                position += 1
            else:
                keep &= ~(1 << lane)
                byte = generator.choice([0xFF, 0xD0, 0xD9, 0x00, generator.randrange(256)])
            word |= byte << (8 * lane)
        beats.append((0, keep, word))
    beats[-1] = (1,) + beats[-1][1:]
    return beats


def straddles(beats):
    kept = []
    for index, (_, keep, word) in enumerate(beats):
        for lane in range(4):
            if keep >> lane & 1:
                kept.append((index, word >> (8 * lane) & 0xFF))
    found = {'marker': 0, 'stuffed': 0, 'fill': 0}
    for (beat, byte), (next_beat, next_byte) in zip(kept, kept[1:]):
        if byte == 0xFF and beat != next_beat:
            if 0xD0 <= next_byte <= 0xD9:
                found['marker'] += 1
            elif next_byte == 0x00:
                found['stuffed'] += 1
            elif next_byte == 0xFF:
                found['fill'] += 1
    return found


def fill_tkeep():
    plane = images.test_card(128, 64, 101, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 4)
    case = Case('fill_tkeep', scan, standard_tables())
    generator = random.Random(102)
    fill = [generator.choice([0, 1, 1, 2, 3]) for _ in case.segments]
    data = assemble(case.segments, fill=fill)
    case.beats = scattered_beats(data, generator)
    found = straddles(case.beats)
    assert all(found.values()), found
    return case


def sparse_dense():
    # top quarter flat, the rest dense
    plane = images.ct_slice(128, 128, 111, body=(0.9, 0.9), noise_amplitude=12, flat_rows=4)
    scan = monochrome(plane, 12, images.flat_quantizer(8), 16)
    return Case('sparse_dense', scan, optimal_tables(scan))


def slots_full():
    plane = images.test_card(128, 128, 121, 8, 0)
    scan = monochrome(plane, 8, images.flat_quantizer(32), 8)
    return Case('slots_full', scan, standard_tables())


def reload_a():
    planes = colour_planes(64, 64, 131, 16)
    quantizers = [images.graded_quantizer(3, 1), images.graded_quantizer(4, 2), images.graded_quantizer(4, 2)]
    scan = colour_420(planes, 8, quantizers, 4)
    return Case('reload_a', scan, standard_tables())


def reload_arith():
    planes = colour_planes(64, 32, 141, 8)
    quantizers = [images.graded_quantizer(6, 2), images.graded_quantizer(8, 3), images.graded_quantizer(8, 3)]
    scan = colour_420(planes, 8, quantizers, 1, arithmetic=True)
    return Case('reload_arith', scan)


def reload_b():
    planes = colour_planes(64, 64, 151, 24)
    quantizers = [images.graded_quantizer(2, 1), images.graded_quantizer(3, 1), images.graded_quantizer(3, 1)]
    scan = colour_420(planes, 8, quantizers, 3)
    return Case('reload_b', scan, optimal_tables(scan))


def extra_tail():
    plane = images.test_card(64, 64, 161, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 4)
    case = Case('extra_tail', scan, standard_tables())

    # an RST marker after the last interval and more data than a lane's interval buffer holds, all to be discarded
    generator = random.Random(162)
    last = len(case.segments) - 1
    data = assemble(case.segments, eoi=False) + bytes([0xFF, 0xD0 + last % 8])
    data += bytes(generator.randrange(0xFF) for _ in range(2600))
    data += bytes([0xFF, 0xD9])
    case.beats = pack_beats(data)
    case.expect_errors(EXTRA, ())
    return case


def arith_detail():
    # Kx of 21 and 18 sets bit 4 of both, and the detail puts coefficients on either side of it in every interval
    plane = images.test_card(64, 64, 171, 8, 10)
    scan = monochrome(plane, 8, images.flat_quantizer(2), 16, arithmetic=True, cond_kx=(21, 18))
    return Case('arith_detail', scan)


def arith_starve():
    plane = images.test_card(32, 32, 181, 8, 6)
    scan = monochrome(plane, 8, images.graded_quantizer(3, 1), 4, arithmetic=True, cond_kx=(7, 3))
    return Case('arith_starve', scan)


def ranked_categories(scan, table):
    counts = huffman.scan_statistics(scan)[table]
    return sorted(range(12), key=lambda size: (counts.get(size, 0), -size))


def code_lengths():
    # DC table 0 puts its three most frequent categories on 13-bit codes, and AC table 0 moves ZRL from index 31 to
    # index 28, which holds an 11-bit code as well
    plane = images.test_card(128, 64, 191, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(3, 3), 8)
    dc_counts = [1] * 9 + [0, 0, 0, 3, 0, 0, 0]
    luminance = list(STANDARD_AC_LUMINANCE[1])
    zero_run = luminance.index(0xF0)
    luminance[zero_run], luminance[28] = luminance[28], luminance[zero_run]
    tables = standard_tables()
    tables[0] = huffman.HuffmanTable(dc_counts, ranked_categories(scan, 0))
    tables[2] = huffman.HuffmanTable(STANDARD_AC_LUMINANCE[0], luminance)
    assert huffman.scan_statistics(scan)[2].get(0xF0, 0) >= 16
    return Case('code_lengths', scan, tables)


def second_tables():
    # component 0 on DC table 1 and AC table 1; DC table 1 holds twelve 4-bit codes, so its offset at length 4 is 0
    plane = images.test_card(128, 64, 201, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 8, dc_table=(1,), ac_table=(1,))
    tables = optimal_tables(scan)
    tables[1] = huffman.HuffmanTable([0, 0, 0, 12] + [0] * 12, list(range(12)))
    return Case('second_tables', scan, tables)


def long_scan():
    # 2,304 blocks, so block numbers pass 2,048 while the window is held
    plane = images.test_card(384, 384, 211, 8, 0)
    scan = monochrome(plane, 8, images.flat_quantizer(32), 8)
    return Case('long_scan', scan, standard_tables())


def one_error():
    # long_scan's picture with a bad code in place of the EOB of the last block in interval 276, so block 2,215
    # (0x8A7) is the only error block
    plane = images.test_card(384, 384, 211, 8, 0)
    scan = monochrome(plane, 8, images.flat_quantizer(32), 8)
    case = Case('one_error', scan, standard_tables(), faults=((276, 7, 1),))
    case.expect_errors(CODE, [2215])
    case.expect_report(1, 2215, 2215)
    return case


def two_regions():
    # the workload slice without the markers after intervals 4 and 39, so intervals 5 and 40 are lost
    plane = images.ct_slice(256, 256, 1001, body=(0.6, 0.52))
    scan = monochrome(plane, 12, images.flat_quantizer(7), 16)
    case = Case('two_regions', scan, optimal_tables(scan))
    case.beats = pack_beats(assemble(case.segments, drop=(4, 39)))
    case.expect_errors(RESTART, interval_of(scan, 5) + interval_of(scan, 40))
    case.expect_report(32, 80, 655)
    return case


def first_block():
    # a bad code in block 0 and the marker after interval 9 lost
    plane = images.test_card(128, 64, 251, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 4)
    case = Case('first_block', scan, standard_tables(), faults=((0, 0, 1),))
    case.beats = pack_beats(assemble(case.segments, drop=(9,)))
    case.expect_errors(CODE | RESTART, interval_of(scan, 0) + interval_of(scan, 10))
    case.expect_report(8, 0, 43)
    return case


def no_eoi_whole():
    # every interval arrives and the packet ends without EOI
    plane = images.test_card(128, 64, 261, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 8)
    case = Case('no_eoi_whole', scan, standard_tables())
    case.beats = pack_beats(assemble(case.segments, eoi=False))
    case.expect_errors(TRUNCATED, ())
    case.expect_report(0, None, None)
    return case


CASES = [workload, three_comp, arith8, arith12, short_last, ri0, ri1, lost_rst, bad_code, no_eoi,
         eoi_pad, fill_tkeep, sparse_dense, slots_full, reload_a, reload_arith, reload_b, extra_tail, arith_detail,
         arith_starve, code_lengths, second_tables, long_scan, one_error, two_regions, first_block, no_eoi_whole]


def same_outcome(result, reference):
    return (result.refused == reference.refused and result.beats() == reference.beats()
            and result.flags == reference.flags and result.symbols == reference.symbols
            and result.busy == reference.busy and result.intervals == reference.intervals)


def mono_huffman():
    plane = images.ct_slice(64, 48, 301, body=(0.7, 0.7))
    scan = monochrome(plane, 12, images.flat_quantizer(6), 8)
    return Case('mono_huffman', scan, optimal_tables(scan))


def mono_arith():
    # the bins of AC conditioning table 1 reach table ram words 128 to 159, which hold AC table 0 on the derivative
    plane = images.test_card(48, 48, 311, 8, 8)
    scan = monochrome(plane, 8, images.graded_quantizer(3, 1), 6, arithmetic=True, dc_table=(1,), ac_table=(1,),
                      cond_lower=(0, 1), cond_upper=(1, 3), cond_kx=(5, 3))
    return Case('mono_arith', scan)


def mono_d1_huffman():
    plane = images.test_card(64, 32, 321, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 4)
    return Case('mono_d1_huffman', scan, standard_tables())


def mono_d1_arith():
    plane = images.soft_plane(32, 32, 331, 8, 4)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 1), 4, arithmetic=True)
    return Case('mono_d1_arith', scan)


def reload_scan():
    plane = images.test_card(64, 32, 341, 8, 10)
    return monochrome(plane, 8, images.graded_quantizer(3, 2), 4)


def mono_d1_reload():
    # only DC table 0 is written after the arithmetic scan, so AC table 0 stays invalid and every interval stops
    # at its first AC code; the full block keeps AC table 0 through the arithmetic scan and decodes it
    scan = reload_scan()
    tables = standard_tables()
    tables[0] = optimal_tables(scan)[0]
    case = Case('mono_d1_reload', scan, tables, written=(0,))
    blocks = len(scan.blocks)
    case.expect_errors(CODE, range(blocks))
    case.expect_report(blocks, 0, blocks - 1)
    case.expected_symbols = 2 * len(scan.intervals())
    case.full_block_same = False
    return case


def mono_d1_full():
    scan = reload_scan()
    return Case('mono_d1_full', scan, optimal_tables(scan))


def components_first(writes):
    # SCAN_MODE moves behind the COMPONENT registers
    mode = [write for write in writes if write[0] == SCAN_MODE]
    others = [write for write in writes if write[0] != SCAN_MODE]
    place = max(index for index, write in enumerate(others) if write[0] in COMPONENT) + 1
    return others[:place] + mode + others[place:]


def mono_table1_before():
    plane = images.test_card(32, 32, 351, 8, 8)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 4, dc_table=(1,))
    case = Case('mono_table1_before', scan, standard_tables())
    case.refused = True
    case.full_block_same = False
    return case


def mono_table1_after():
    # component 1 takes AC table 1 and is written while SCAN_MODE still holds one component
    planes = [images.test_card(32, 32, 361, 8, 8), images.soft_plane(32, 32, 362, 8, 6)]
    quantizers = [images.graded_quantizer(4, 2), images.graded_quantizer(5, 2)]
    blocks = images.interleave(planes, 8, quantizers, [(1, 1), (1, 1)])
    scan = Scan(8, [1, 1], blocks, 4, dc_table=(0, 0), ac_table=(0, 1))
    case = Case('mono_table1_after', scan, standard_tables())
    case.writes = components_first(case.writes)
    case.refused = True
    case.full_block_same = False
    return case


def mono_table1_unused():
    # components 1 and 2 select tables 1 and 3 but lie above SCAN_MODE[3:2], which is written after them and until
    # then holds the two components of mono_table1_after
    plane = images.test_card(32, 32, 371, 8, 8)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 4)
    case = Case('mono_table1_unused', scan, standard_tables())
    selected = {COMPONENT[1]: 0x31, COMPONENT[2]: 0x21}
    case.writes = components_first([(address, selected.get(address, data)) for address, data in case.writes])
    return case


def interleaved(columns):
    writes = []
    for index in range(max(len(column) for column in columns)):
        writes += [column[index] for column in columns if index < len(column)]
    return writes


def odd_to_even(address):
    if HUFF_CODE <= address < HUFF_SYMBOL and (address - HUFF_CODE) // 0x40 % 2:
        return address - 0x40
    if HUFF_SYMBOL <= address < HUFF_SYMBOL + 0x400 and (address - HUFF_SYMBOL) // 0x100 % 2:
        return address - 0x100
    return address


def mono_tables13():
    # each write to table 1 or 3 follows the same entry or word of table 0 or 2, so a write that lands in the
    # wrong table replaces good data
    plane = images.test_card(64, 64, 381, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 8)
    tables = optimal_tables(scan)
    tables[1] = huffman.HuffmanTable([0, 0, 0, 12] + [0] * 12, list(range(11, -1, -1)))
    tables[3] = huffman.HuffmanTable(*STANDARD_AC_CHROMINANCE)
    case = Case('mono_tables13', scan, tables)
    case.writes = (scan.register_writes(tables, written=())
                   + interleaved([decision_writes(tables[t], t) for t in range(4)])
                   + interleaved([symbol_writes(tables[t], t) for t in range(4)]))

    misrouted = Case('misrouted', scan, tables)
    misrouted.writes = [(odd_to_even(address), data) for address, data in case.writes]
    assert not same_outcome(case.decode(True), misrouted.decode(True))
    return case


def shared_prediction_differs(scan):
    # a single dc predictor for all components would decode some block of every component differently
    differs = set()
    for interval in scan.intervals():
        previous = None
        own = [0, 0, 0]
        for block in interval:
            component = scan.components[block]
            dc = scan.blocks[block][0]
            if previous is not None and previous != own[component]:
                differs.add(component)
            previous = dc
            own[component] = dc
    return differs == set(range(len(scan.layout)))


def mono_three_comp():
    planes = colour_planes(128, 64, 391, 16)
    quantizers = [images.graded_quantizer(3, 1), images.graded_quantizer(4, 2), images.graded_quantizer(4, 2)]
    blocks = images.interleave(planes, 8, quantizers, [(2, 2), (1, 1), (1, 1)])
    scan = Scan(8, [4, 1, 1], blocks, 3)
    assert shared_prediction_differs(scan)
    return Case('mono_three_comp', scan, optimal_tables(scan))


MONO_SEQUENCES = [
    [mono_huffman],
    [mono_arith],
    [mono_d1_huffman, mono_d1_arith, mono_d1_reload, mono_d1_full],
    [mono_table1_before, mono_table1_after, mono_table1_unused],
    [mono_tables13],
    [mono_three_comp],
]


EXTRA_MASK = 0x10


def ending(segments, tail):
    # the last interval closed by an RST marker, then the tail and EOI
    last = len(segments) - 1
    return pack_beats(assemble(segments, eoi=False) + bytes([0xFF, 0xD0 + last % 8]) + tail + bytes([0xFF, 0xD9]))


def r15_empty_interval():
    plane = images.test_card(64, 32, 401, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 4)
    case = Case('r15_empty_interval', scan, standard_tables())
    case.beats = ending(case.segments, b'')
    case.expect_errors(EXTRA, ())
    return case


def r15_extra_bytes():
    # a stuffed zero and bytes below 0xFF after the marker, all discarded
    plane = images.ct_slice(64, 32, 411, body=(0.7, 0.7))
    scan = monochrome(plane, 12, images.flat_quantizer(6), 2)
    case = Case('r15_extra_bytes', scan, optimal_tables(scan))
    generator = random.Random(412)
    tail = bytes(generator.randrange(0xFF) for _ in range(37)) + bytes([0xFF, 0x00])
    tail += bytes(generator.randrange(0xFF) for _ in range(22))
    case.beats = ending(case.segments, tail)
    case.expect_errors(EXTRA, ())
    return case


def r15_clean():
    plane = images.soft_plane(32, 32, 421, 8, 4)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 1), 4, arithmetic=True)
    return Case('r15_clean', scan)


def r15_code_extra():
    plane = images.test_card(64, 32, 431, 8, 10)
    scan = monochrome(plane, 8, images.graded_quantizer(4, 2), 4)
    case = Case('r15_code_extra', scan, standard_tables(), faults=((3, 1, 2),))
    case.beats = ending(case.segments, b'')
    case.expect_errors(CODE | EXTRA, interval_of(scan, 3)[1:])
    return case


def with_extra_mask(make):
    def masked():
        case = make()
        case.name += '_mask'
        case.writes = [(address, data | EXTRA_MASK if address == SCAN_MODE else data) for address, data in case.writes]
        return case
    masked.__name__ = make.__name__ + '_mask'
    return masked


# release 1.5: each scan as it is and with EXTRA_MASK set, which must decode the same
R15_PAIRS = [(make, with_extra_mask(make)) for make in (r15_empty_interval, r15_extra_bytes, r15_clean, r15_code_extra)]


def coded_block(dc, *ac):
    # ac: (zigzag index, value) pairs
    coefficients = [0] * 64
    coefficients[0] = dc
    for k, value in ac:
        coefficients[ZIGZAG[k]] = value
    return coefficients


def segment_bits(segment):
    bits = ''
    index = 0
    while index < len(segment):
        bits += format(segment[index], '08b')
        index += 2 if segment[index] == 0xFF else 1
    return bits


def stuffed(bits):
    data = bytearray()
    for start in range(0, len(bits), 8):
        byte = int(bits[start:start + 8], 2)
        data += bytes([byte, 0x00]) if byte == 0xFF else bytes([byte])
    return bytes(data)


# the last interval of a cut case, whole
R16_TAIL = [coded_block(12, (1, 3), (4, -2)), coded_block(10, (2, 1))]


def cut_case(name, blocks, flags, cuts):
    # cuts: (block, item, bits of the item kept, bits put after them, the bits left behind the last whole item)
    scan = Scan(8, [1], blocks + R16_TAIL, 2)
    positions = []
    case = Case(name, scan, standard_tables(), positions=positions)
    error_blocks = []
    for block, item, kept, tail, left in cuts:
        interval = block // 2
        start = [position[2] for position in positions if position[1] == block][item]
        bits = segment_bits(case.segments[interval])[:start + kept] + tail
        assert len(bits) % 8 == 0 and bits[start:] == left, (name, block, bits[start:])
        case.segments[interval] = stuffed(bits)
        error_blocks += range(block, interval_of(scan, interval)[-1] + 1)
    case.beats = pack_beats(assemble(case.segments))
    case.expect_errors(flags, error_blocks)
    return case


def r16_empty_first():
    # interval 0 is empty, interval 1 holds DC +5 and EOB
    scan = Scan(8, [1], [coded_block(5), coded_block(5)], 1)
    case = Case('r16_empty_first', scan, standard_tables())
    case.segments[0] = b''
    case.beats = pack_beats(assemble(case.segments))
    assert case.beats == [(0, 0xF, 0xBF96D0FF), (1, 0x3, 0x0000D9FF)]
    case.expect_errors(SHORT, [0])
    return case


# intervals of two blocks on the Annex K tables 0 and 2: the first ends inside block 0 at an AC symbol and the
# second inside block 3 at its DC symbol, each at a byte boundary
def r16_left_none():
    blocks = [coded_block(20), coded_block(3), coded_block(1), coded_block(4)]
    return cut_case('r16_left_none', blocks, SHORT, [(0, 1, 0, '', ''), (3, 0, 0, '', '')])


def r16_left_1():
    blocks = [coded_block(9), coded_block(3), coded_block(16, (1, 1)), coded_block(56)]
    return cut_case('r16_left_1', blocks, SHORT, [(0, 1, 1, '', '1'), (3, 0, 1, '', '1')])


def r16_left_11():
    blocks = [coded_block(5, (2, 1)), coded_block(3), coded_block(0), coded_block(20)]
    return cut_case('r16_left_11', blocks, SHORT, [(0, 1, 2, '', '11'), (3, 0, 2, '', '11')])


def r16_left_0():
    blocks = [coded_block(9, (1, 1)), coded_block(3), coded_block(16, (1, 1)), coded_block(16)]
    return cut_case('r16_left_0', blocks, SHORT, [(0, 1, 1, '', '0'), (3, 0, 1, '', '0')])


def r16_left_10():
    blocks = [coded_block(5), coded_block(3), coded_block(0), coded_block(5)]
    return cut_case('r16_left_10', blocks, SHORT, [(0, 1, 2, '', '10'), (3, 0, 2, '', '10')])


def r16_magnitude():
    # the codes are whole and their magnitude bits run past the data: AC 0x05 and DC category 5
    blocks = [coded_block(0, (1, 20)), coded_block(3), coded_block(9), coded_block(29)]
    return cut_case('r16_magnitude', blocks, SHORT, [(0, 1, 6, '', '110101'), (3, 0, 5, '', '11010')])


def r16_code_16():
    # exactly 16 bits of data match no code: sixteen ones for AC, nine ones and seven zeros for DC
    blocks = [coded_block(20), coded_block(3), coded_block(1), coded_block(4)]
    return cut_case('r16_code_16', blocks, CODE, [(0, 1, 0, '1' * 16, '1' * 16),
                                                  (3, 0, 0, '1' * 9 + '0' * 7, '1' * 9 + '0' * 7)])


def r16_short_15():
    # the same no-match with one bit fewer of data
    blocks = [coded_block(2, (1, 2)), coded_block(3), coded_block(2), coded_block(4)]
    return cut_case('r16_short_15', blocks, SHORT, [(0, 2, 0, '1' * 15, '1' * 15),
                                                    (3, 0, 0, '1' * 9 + '0' * 6, '1' * 9 + '0' * 6)])


# release 1.6: the end of a Huffman interval, each case also played on the derivative
R16_CASES = [r16_empty_first, r16_left_none, r16_left_1, r16_left_11, r16_left_0, r16_left_10, r16_magnitude,
             r16_code_16, r16_short_15]


def describe(name, result, figures):
    if result.refused:
        return '%-18s START refused' % name
    flags = ' '.join(FLAG_NAMES[bit] for bit in range(6) if result.flags >> bit & 1) or '-'
    kind = 'decisions' if result.arithmetic else 'symbols'
    count, first, last = result.error_report()
    errors = '%d (%d to %d)' % (count, first, last) if count else '-'
    return ('%-18s blocks %5d  %-9s %6d (%5.1f a block)  intervals %3d  busy %6d  flags %-17s '
            'error blocks %-16s bounds: lane %5d  output %5d  stream %5d  window %5d  ->  %5d' % (
                name, len(result.blocks), kind, result.symbols, result.symbols / len(result.blocks),
                result.intervals, result.busy, flags, errors, figures['lane'], figures['output'],
                figures['stream'], figures['window'], figures['bound']))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default='tests/cases')
    parser.add_argument('--only', nargs='*')
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for make in CASES:
        if arguments.only and make.__name__ not in arguments.only:
            continue
        case = make()
        result, figures = case.finish(arguments.out)
        print(describe(case.name, result, figures))
        if case.name == 'workload':
            limit = 1.2 * result.busy / 4
            print('%-18s limit 1.2 x busy / 4 = %d, window bound %d (%.3f of the limit)' % (
                '', limit, figures['window'], figures['window'] / limit))

    # the two-table cases of a sequence share the table state, on the derivative and on the full block
    for sequence in MONO_SEQUENCES:
        names = [make.__name__ for make in sequence]
        if arguments.only and not set(names) & set(arguments.only):
            continue
        derivative = TableState()
        full_block = TableState()
        for make in sequence:
            case = make()
            try:
                result = case.decode(True, derivative)
                same = same_outcome(result, case.decode(False, full_block))
            except UnknownSymbol as error:
                raise SystemExit('%s: %s' % (case.name, error))
            if same != case.full_block_same:
                raise SystemExit('%s: the full block %s' % (case.name, 'agrees' if same else 'differs'))
            if arguments.only and case.name not in arguments.only:
                continue
            result, figures = case.finish(arguments.out, result)
            print('%s  full block %s' % (describe(case.name, result, figures), 'same' if same else 'differs'))

    for pair in R15_PAIRS:
        if arguments.only and not {make.__name__ for make in pair} & set(arguments.only):
            continue
        plain, masked = (make() for make in pair)
        if not same_outcome(masked.decode(), plain.decode()):
            raise SystemExit('%s: EXTRA_MASK changes the decoded scan' % masked.name)
        for case in (plain, masked):
            if arguments.only and case.name not in arguments.only:
                continue
            result, figures = case.finish(arguments.out)
            print(describe(case.name, result, figures))

    for make in R16_CASES:
        if arguments.only and make.__name__ not in arguments.only:
            continue
        case = make()
        if not same_outcome(case.decode(True), case.decode()):
            raise SystemExit('%s: the derivative decodes the scan differently' % case.name)
        result, figures = case.finish(arguments.out)
        print(describe(case.name, result, figures))
    with open(os.path.join(arguments.out, 'README.rst'), 'w') as handle:
        handle.write('The files in this folder are generated by model/gen_cases.py; '
                     'rerun it from the project root with ``python3 model/gen_cases.py --out tests/cases``. '
                     'The folder ``throughput`` is the exception: it holds two simulation logs written by hand, '
                     'on which the throughput check is seen to fail.\n')


if __name__ == '__main__':
    main()
