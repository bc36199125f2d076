from jpeg_tables import ZIGZAG, CATEGORY_LIMIT
from qm import QMDecoder, FIXED, dc_category_context

CODE = 1 << 0
SHORT = 1 << 1
RESTART = 1 << 2
TRUNCATED = 1 << 3
MARKER = 1 << 4
EXTRA = 1 << 5


class DecodeError(Exception):
    def __init__(self, flag):
        super().__init__(flag)
        self.flag = flag


class UnknownSymbol(Exception):
    pass


class TableState:
    # None marks a symbol whose value the host never wrote or that the statistics overwrote
    def __init__(self):
        self.decision = [[0] * 17 for _ in range(4)]
        self.symbols = [[None] * 256 for _ in range(4)]

    def invalidate(self, table):
        self.decision[table] = [0] * 17

    def overwrite(self, table, count):
        self.symbols[table][:count] = [None] * count


class Configuration:
    def __init__(self, writes, two_tables=False, tables=None):
        self.mode = 0
        self.mcu_count = 0
        self.restart = 0
        self.component = [1, 1, 1]
        self.condition = 0x05051010
        self.two_tables = two_tables
        self.tables = tables if tables is not None else TableState()
        self.decision = self.tables.decision
        self.symbols = self.tables.symbols
        for address, data in writes:
            self.write(address, data)

    def write(self, address, data):
        if address == 0x014:
            self.mode = data & 0xF
        elif address == 0x018:
            self.mcu_count = data & 0xFFFFF
        elif address == 0x01C:
            self.restart = data & 0xFFFF
        elif address in (0x020, 0x024, 0x028):
            self.component[(address - 0x020) // 4] = data & 0x37
        elif address == 0x030:
            self.condition = data
        elif 0x400 <= address < 0x500:
            table = (address - 0x400) // 0x40
            if not self.resident(table):
                return
            self.decision[table][(address & 0x3F) // 4 + 1] = data
        elif 0x800 <= address < 0xC00:
            table = (address - 0x800) // 0x100
            if not self.resident(table):
                return
            index = (address & 0xFF)
            for b in range(4):
                self.symbols[table][index + b] = (data >> (8 * b)) & 0xFF

    def resident(self, table):
        return not self.two_tables or table in (0, 2)

    def refused(self):
        # a huffman scan on the two-table product may not select table 1 or 3 in a component in use
        if not self.two_tables or self.arithmetic:
            return False
        return any(self.component[c] & 0x30 for c in range(self.components))

    def start(self):
        # the statistics take table ram words 0 to 159, a whole table and 64 symbols of the next
        if not self.arithmetic:
            return
        if self.two_tables:
            self.tables.invalidate(0)
            self.tables.invalidate(2)
            self.tables.overwrite(0, 256)
            self.tables.overwrite(2, 64)
        else:
            self.tables.overwrite(0, 256)
            self.tables.overwrite(1, 64)

    @property
    def arithmetic(self):
        return self.mode & 1 == 1

    @property
    def precision(self):
        return 12 if self.mode & 2 else 8

    @property
    def components(self):
        return ((self.mode >> 2) & 3) + 1

    def layout(self):
        return [self.component[c] & 7 for c in range(self.components)]

    def dc_table(self, component):
        return (self.component[component] >> 4) & 1

    def ac_table(self, component):
        return (self.component[component] >> 5) & 1

    def conditioning(self, dc_table, ac_table):
        lower = (self.condition >> (8 * dc_table)) & 0xF
        upper = (self.condition >> (8 * dc_table + 4)) & 0xF
        kx = (self.condition >> (16 + 8 * ac_table)) & 0xFF
        return lower, upper, kx


class Interval:
    def __init__(self, number):
        self.number = number
        self.data = bytearray()
        self.beat_of_byte = []
        self.skipped = False


def scan_stream(beats, interval_count):
    intervals = []
    flags = 0
    current = Interval(0)
    finished = False
    pending = False
    ended = False
    for beat_index, (last, keep, word) in enumerate(beats):
        for lane in range(4):
            if not keep >> lane & 1 or ended:
                continue
            byte = word >> (8 * lane) & 0xFF
            if pending:
                pending = False
                if byte == 0x00:
                    if not finished:
                        current.data += bytes([0xFF, 0x00])
                        current.beat_of_byte += [beat_index, beat_index]
                    else:
                        flags |= EXTRA
                elif byte == 0xFF:
                    pending = True
                elif 0xD0 <= byte <= 0xD7:
                    if finished or current.number == interval_count - 1:
                        flags |= EXTRA
                        if not finished:
                            intervals.append(current)
                            finished = True
                        continue
                    intervals.append(current)
                    lost = ((byte & 7) - current.number) % 8
                    if lost:
                        flags |= RESTART
                    following = current.number + 1
                    for _ in range(lost):
                        if following < interval_count:
                            skipped = Interval(following)
                            skipped.skipped = True
                            intervals.append(skipped)
                        following += 1
                    if following >= interval_count:
                        finished = True
                        flags |= EXTRA
                    else:
                        current = Interval(following)
                elif byte == 0xD9:
                    ended = True
                else:
                    flags |= MARKER
            elif byte == 0xFF:
                pending = True
            elif finished:
                flags |= EXTRA
            else:
                current.data.append(byte)
                current.beat_of_byte.append(beat_index)
        if last:
            break
    if not ended:
        flags |= TRUNCATED
    if not finished:
        intervals.append(current)
        following = current.number + 1
        if following < interval_count:
            # eoi or tlast before the last interval: the rest never arrives
            flags |= TRUNCATED
        for number in range(following, interval_count):
            skipped = Interval(number)
            skipped.skipped = True
            intervals.append(skipped)
    return intervals, flags


class BitReader:
    def __init__(self, data, pad_bit):
        self.bytes = []
        self.raw_index = []
        index = 0
        while index < len(data):
            self.bytes.append(data[index])
            self.raw_index.append(index)
            if data[index] == 0xFF and index + 1 < len(data) and data[index + 1] == 0x00:
                index += 1
            index += 1
        self.total = 8 * len(self.bytes)
        self.position = 0
        self.pad_bit = pad_bit

    def peek(self, count):
        value = 0
        for offset in range(count):
            bit_index = self.position + offset
            if bit_index < self.total:
                bit = (self.bytes[bit_index >> 3] >> (7 - (bit_index & 7))) & 1
            else:
                bit = self.pad_bit
            value = (value << 1) | bit
        return value

    def take(self, count):
        value = self.peek(count)
        self.position += count
        if self.position > self.total:
            raise DecodeError(SHORT)
        return value

    def next_byte(self):
        byte_index = self.position >> 3
        self.position += 8
        if byte_index < len(self.bytes):
            return self.bytes[byte_index]
        return 0


def extend(bits, size):
    if size == 0:
        return 0
    if bits < (1 << (size - 1)):
        return bits - (1 << size) + 1
    return bits


class HuffmanLane:
    def __init__(self, config, reader):
        self.config = config
        self.reader = reader
        self.symbols = 0

    def symbol(self, table):
        self.symbols += 1
        window = self.reader.peek(16)
        entries = self.config.decision[table]
        for length in range(1, 17):
            entry = entries[length]
            code = window >> (16 - length)
            if entry >> 16 & 1 and code <= entry & 0xFFFF:
                self.reader.take(length)
                index = (code + (entry >> 24)) % 256
                symbol = self.config.symbols[table][index]
                if symbol is None:
                    raise UnknownSymbol('symbol %d of table %d is not known' % (index, table))
                return symbol

        # a window that reached past the data was padded with ones, so the code may have been cut off
        if self.reader.position + 16 > self.reader.total:
            raise DecodeError(SHORT)
        raise DecodeError(CODE)

    def block(self, component, prediction):
        dc_limit, ac_limit = CATEGORY_LIMIT[self.config.precision]
        coefficients = [0] * 64
        written = 1

        size = self.symbol(self.config.dc_table(component))
        if size > dc_limit:
            raise DecodeError(CODE)
        difference = extend(self.reader.take(size), size)
        coefficients[0] = to_signed16(prediction + difference)

        ac_table = 2 + self.config.ac_table(component)
        k = 1
        while k < 64:
            symbol = self.symbol(ac_table)
            run = symbol >> 4
            size = symbol & 15
            if symbol == 0x00:
                break
            if size == 0:
                if run != 15 or k + 15 > 63:
                    raise DecodeError(CODE)
                k += 16
                continue
            k += run
            if k > 63 or size > ac_limit:
                raise DecodeError(CODE)
            coefficients[ZIGZAG[k]] = extend(self.reader.take(size), size)
            written += 1
            k += 1
        return coefficients, written


class ArithmeticLane:
    def __init__(self, config, reader):
        self.config = config
        self.decoder = QMDecoder(reader.next_byte)
        self.dc_context = [0, 0, 0]

    @property
    def symbols(self):
        return self.decoder.decisions

    def magnitude(self, kind, table, bin_index, chain_start, limit, first_repeat):
        decode = self.decoder.decode
        magnitude = 0
        if decode((kind, table, bin_index)):
            magnitude = 1
            if first_repeat:
                if decode((kind, table, bin_index)):
                    magnitude = 2
                    bin_index = chain_start
                    while decode((kind, table, bin_index)):
                        magnitude <<= 1
                        if magnitude >= 1 << limit:
                            raise DecodeError(CODE)
                        bin_index += 1
            else:
                bin_index = chain_start
                while decode((kind, table, bin_index)):
                    magnitude <<= 1
                    if magnitude >= 1 << limit:
                        raise DecodeError(CODE)
                    bin_index += 1
        value = magnitude
        bin_index += 14
        bit = magnitude >> 1
        while bit:
            if decode((kind, table, bin_index)):
                value |= bit
            bit >>= 1
        return magnitude, value + 1

    def block(self, component, prediction):
        dc_limit, ac_limit = CATEGORY_LIMIT[self.config.precision]
        decode = self.decoder.decode
        dc_table = self.config.dc_table(component)
        ac_table = self.config.ac_table(component)
        lower, upper, kx = self.config.conditioning(dc_table, ac_table)
        coefficients = [0] * 64
        written = 1

        base = self.dc_context[component]
        difference = 0
        if decode(('dc', dc_table, base)) == 0:
            self.dc_context[component] = 0
        else:
            sign = decode(('dc', dc_table, base + 1))
            magnitude, value = self.magnitude('dc', dc_table, base + 2 + sign, 20, dc_limit, False)
            self.dc_context[component] = dc_category_context(magnitude, sign, lower, upper)
            difference = -value if sign else value
        coefficients[0] = to_signed16(prediction + difference)

        k = 1
        while k <= 63:
            base = 3 * (k - 1)
            if decode(('ac', ac_table, base)):
                break
            while decode(('ac', ac_table, base + 1)) == 0:
                k += 1
                if k > 63:
                    raise DecodeError(CODE)
                base = 3 * (k - 1)
            sign = decode(FIXED)
            chain_start = 189 if k <= kx else 217
            _, value = self.magnitude('ac', ac_table, base + 2, chain_start, ac_limit, True)
            coefficients[ZIGZAG[k]] = -value if sign else value
            written += 1
            k += 1
        return coefficients, written


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


class BlockResult:
    def __init__(self, number, component):
        self.number = number
        self.component = component
        self.coefficients = [0] * 64
        self.error = True
        self.written = 0
        self.symbols = 0
        self.interval = None
        self.end_beat = 0


class Result:
    def __init__(self):
        self.blocks = []
        self.flags = 0
        self.symbols = 0
        self.busy = 0
        self.intervals = 0
        self.arithmetic = False
        self.refused = False
        self.interval_records = []

    def error_report(self):
        numbers = [block.number for block in self.blocks if block.error]
        if not numbers:
            return 0, None, None
        return len(numbers), numbers[0], numbers[-1]

    def beats(self):
        words = []
        for block in self.blocks:
            user = block.component | (4 if block.error else 0)
            for j in range(16):
                data = 0
                for k in range(4):
                    data |= (block.coefficients[4 * j + k] & 0xFFFF) << (16 * k)
                words.append((user, 1 if j == 15 else 0, data))
        return words


def decode_case(writes, beats, two_tables=False, tables=None):
    config = Configuration(writes, two_tables, tables)
    if config.refused():
        result = Result()
        result.refused = True
        return result
    config.start()

    layout = config.layout()
    per_mcu = sum(layout)
    pattern = [c for c, count in enumerate(layout) for _ in range(count)]
    total = config.mcu_count * per_mcu
    size = config.restart * per_mcu if config.restart else total
    interval_count = (total + size - 1) // size

    result = Result()
    result.arithmetic = config.arithmetic
    result.intervals = interval_count
    result.blocks = [BlockResult(n, pattern[n % per_mcu]) for n in range(total)]

    intervals, result.flags = scan_stream(beats, interval_count)
    for interval in intervals:
        first = interval.number * size
        count = min(size, total - first)
        for n in range(first, first + count):
            result.blocks[n].interval = interval.number
        record = {'number': interval.number, 'first': first, 'count': count, 'skipped': interval.skipped,
                  'beats': interval.beat_of_byte}
        result.interval_records.append(record)
        if interval.skipped:
            continue

        if config.arithmetic:
            reader = BitReader(interval.data, 0)
            lane = ArithmeticLane(config, reader)
        else:
            reader = BitReader(interval.data, 1)
            lane = HuffmanLane(config, reader)
        prediction = [0, 0, 0]
        for n in range(first, first + count):
            block = result.blocks[n]
            before = lane.symbols
            try:
                coefficients, written = lane.block(block.component, prediction[block.component])
            except DecodeError as error:
                result.flags |= error.flag
                block.symbols = lane.symbols - before
                break
            block.coefficients = coefficients
            block.error = False
            block.written = written
            block.symbols = lane.symbols - before
            if reader.bytes:
                byte_index = min(max(reader.position - 1, 0) >> 3, len(reader.bytes) - 1)
                block.end_beat = interval.beat_of_byte[reader.raw_index[byte_index]]
            prediction[block.component] = coefficients[0]
        result.symbols += lane.symbols
        if config.arithmetic:
            result.busy += 3 * lane.symbols + 160
        else:
            result.busy += 2 * lane.symbols
    return result
