import os


def write_lines(path, values, digits):
    with open(path, 'w') as handle:
        for value in values:
            handle.write('%0*x\n' % (digits, value))


def write_case(folder, writes, beats, result, bounds):
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, 'axil.mem'), [(address << 32) | data for address, data in writes], 11)
    write_lines(os.path.join(folder, 'stream.mem'),
                [(last << 36) | (keep << 32) | word for last, keep, word in beats], 10)
    expected = result.beats()
    write_lines(os.path.join(folder, 'expect.mem'),
                [(user << 65) | (last << 64) | data for user, last, data in expected], 17)
    meta = [
        len(writes),
        len(beats),
        len(expected),
        len(result.blocks),
        result.busy,
        result.flags,
        result.symbols,
        result.intervals,
        1 if result.arithmetic else 0,
        bounds['bound'],
        1 if result.refused else 0,
    ]
    write_lines(os.path.join(folder, 'meta.mem'), meta, 8)
