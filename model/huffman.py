from jpeg_tables import ZIGZAG


class HuffmanTable:
    def __init__(self, counts, symbols):
        assert len(counts) == 16
        assert sum(counts) == len(symbols) <= 256
        self.counts = list(counts)
        self.symbols = list(symbols)
        self.codes = {}
        self.largest = [0] * 17
        self.smallest = [0] * 17
        self.first_index = [0] * 17
        code = 0
        index = 0
        for length in range(1, 17):
            self.smallest[length] = code
            self.first_index[length] = index
            for _ in range(counts[length - 1]):
                self.codes[symbols[index]] = (code, length)
                code += 1
                index += 1
            self.largest[length] = code - 1
            assert code <= (1 << length) - (1 if length == 16 else 0)
            code <<= 1

    def decision_entry(self, length):
        if self.counts[length - 1] == 0:
            return 0
        offset = (self.first_index[length] - self.smallest[length]) % 256
        return (offset << 24) | (1 << 16) | self.largest[length]

    def symbol_words(self):
        padded = self.symbols + [0] * (-len(self.symbols) % 4)
        return [padded[k] | padded[k + 1] << 8 | padded[k + 2] << 16 | padded[k + 3] << 24
                for k in range(0, len(padded), 4)]


def optimal_table(frequencies):
    # code sizes as in t.81 annex k.2, with one reserved code point so that no code is all ones
    weight = dict((symbol, count) for symbol, count in frequencies.items() if count > 0)
    reserved = 256
    weight[reserved] = 1
    size = dict((symbol, 0) for symbol in weight)
    chain = dict((symbol, None) for symbol in weight)
    while True:
        live = sorted((count, -symbol, symbol) for symbol, count in weight.items() if count > 0)
        if len(live) < 2:
            break
        first = live[0][2]
        second = live[1][2]
        weight[first] += weight[second]
        weight[second] = 0
        symbol = first
        while True:
            size[symbol] += 1
            if chain[symbol] is None:
                break
            symbol = chain[symbol]
        chain[symbol] = second
        symbol = second
        while True:
            size[symbol] += 1
            if chain[symbol] is None:
                break
            symbol = chain[symbol]

    counts = [0] * 65
    for symbol in size:
        counts[size[symbol]] += 1

    # limit to 16 bits
    for length in range(64, 16, -1):
        while counts[length] > 0:
            shorter = length - 2
            while counts[shorter] == 0:
                shorter -= 1
            counts[length] -= 2
            counts[length - 1] += 1
            counts[shorter + 1] += 2
            counts[shorter] -= 1
    longest = 16
    while counts[longest] == 0:
        longest -= 1
    counts[longest] -= 1

    ordered = sorted((s for s in size if s != reserved), key=lambda s: (size[s], s))
    return HuffmanTable(counts[1:17], ordered)


def category(value):
    return abs(value).bit_length()


def magnitude_bits(value, size):
    if value < 0:
        value += (1 << size) - 1
    return value & ((1 << size) - 1)


def block_symbols(coefficients, prediction):
    difference = coefficients[0] - prediction
    size = category(difference)
    items = [('dc', size, magnitude_bits(difference, size), size)]
    run = 0
    last = 0
    for k in range(63, 0, -1):
        if coefficients[ZIGZAG[k]] != 0:
            last = k
            break
    for k in range(1, last + 1):
        value = coefficients[ZIGZAG[k]]
        if value == 0:
            run += 1
            continue
        while run > 15:
            items.append(('ac', 0xF0, 0, 0))
            run -= 16
        size = category(value)
        items.append(('ac', (run << 4) | size, magnitude_bits(value, size), size))
        run = 0
    if last < 63:
        items.append(('ac', 0x00, 0, 0))
    return items


class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.accumulator = 0
        self.count = 0
        self.position = 0

    def put(self, value, length):
        self.accumulator = (self.accumulator << length) | (value & ((1 << length) - 1))
        self.count += length
        self.position += length
        while self.count >= 8:
            self.count -= 8
            byte = (self.accumulator >> self.count) & 0xFF
            self.data.append(byte)
            if byte == 0xFF:
                self.data.append(0x00)
        self.accumulator &= (1 << self.count) - 1

    def finish(self):
        if self.count:
            self.put((1 << (8 - self.count)) - 1, 8 - self.count)
        return bytes(self.data)


def scan_statistics(scan):
    frequencies = {}
    for interval in scan.intervals():
        prediction = [0, 0, 0]
        for block in interval:
            component = scan.components[block]
            coefficients = scan.blocks[block]
            for kind, symbol, _, _ in block_symbols(coefficients, prediction[component]):
                table = scan.table_index(component, kind)
                frequencies.setdefault(table, {})
                frequencies[table][symbol] = frequencies[table].get(symbol, 0) + 1
            prediction[component] = coefficients[0]
    return frequencies


def encode_scan(scan, tables, faults=(), positions=None):
    # a fault (interval, block in interval, item) replaces that code word by sixteen 1 bits
    segments = []
    symbol_total = 0
    for number, interval in enumerate(scan.intervals()):
        writer = BitWriter()
        prediction = [0, 0, 0]
        for position, block in enumerate(interval):
            component = scan.components[block]
            coefficients = scan.blocks[block]
            for item, (kind, symbol, bits, size) in enumerate(block_symbols(coefficients, prediction[component])):
                if (number, position, item) in faults:
                    writer.put(0xFFFF, 16)
                    continue
                code, length = tables[scan.table_index(component, kind)].codes[symbol]
                if positions is not None:
                    positions.append((number, block, writer.position, length, size))
                writer.put(code, length)
                writer.put(bits, size)
                symbol_total += 1
            prediction[component] = coefficients[0]
        segments.append(writer.finish())
    return segments, symbol_total
