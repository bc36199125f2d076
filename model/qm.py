from jpeg_tables import QM_STATES, QM_FIXED_QE, ZIGZAG

FIXED = 'fixed'


class Statistics:
    def __init__(self):
        self.bins = {}

    def get(self, key):
        if key == FIXED:
            return QM_FIXED_QE, 0, None
        state, mps = self.bins.get(key, (0, 0))
        return QM_STATES[state][0], mps, state

    def after_mps(self, key, state, mps):
        if key != FIXED:
            self.bins[key] = (QM_STATES[state][2], mps)

    def after_lps(self, key, state, mps):
        if key != FIXED:
            if QM_STATES[state][3]:
                mps = 1 - mps
            self.bins[key] = (QM_STATES[state][1], mps)


class QMEncoder:
    def __init__(self):
        self.statistics = Statistics()
        self.a = 0x10000
        self.c = 0
        self.ct = 11
        self.output = []
        self.decisions = 0

    def code(self, key, decision):
        qe, mps, state = self.statistics.get(key)
        self.decisions += 1
        self.a -= qe
        if decision == mps:
            if self.a >= 0x8000:
                return
            if self.a < qe:
                self.c += self.a
                self.a = qe
            self.statistics.after_mps(key, state, mps)
        else:
            if self.a >= qe:
                self.c += self.a
                self.a = qe
            self.statistics.after_lps(key, state, mps)
        while self.a < 0x8000:
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
            if self.ct == 0:
                self.byte_out()
                self.ct = 8

    def byte_out(self):
        value = self.c >> 19
        if value > 0xFF:
            # carry ripples back through any 0xFF bytes already placed
            position = len(self.output) - 1
            while self.output[position] == 0xFF:
                self.output[position] = 0x00
                position -= 1
            self.output[position] += 1
        self.output.append(value & 0xFF)
        self.c &= 0x7FFFF

    def flush(self):
        low = (self.a - 1 + self.c) & 0xFFFF0000
        if low < self.c:
            low += 0x8000
        self.c = low << self.ct
        self.byte_out()
        self.c <<= 8
        self.byte_out()
        while self.output and self.output[-1] == 0x00:
            self.output.pop()
        stuffed = bytearray()
        for byte in self.output:
            stuffed.append(byte)
            if byte == 0xFF:
                stuffed.append(0x00)
        return bytes(stuffed)


class QMDecoder:
    def __init__(self, read_byte):
        self.read_byte = read_byte
        self.statistics = Statistics()
        self.decisions = 0
        self.c = (read_byte() << 24) | (read_byte() << 16)
        self.a = 0x10000
        self.ct = 0

    def decode(self, key):
        qe, mps, state = self.statistics.get(key)
        self.decisions += 1
        self.a -= qe
        if (self.c >> 16) < self.a:
            if self.a >= 0x8000:
                return mps
            if self.a < qe:
                decision = 1 - mps
                self.statistics.after_lps(key, state, mps)
            else:
                decision = mps
                self.statistics.after_mps(key, state, mps)
        else:
            self.c -= self.a << 16
            if self.a < qe:
                decision = mps
                self.statistics.after_mps(key, state, mps)
            else:
                decision = 1 - mps
                self.statistics.after_lps(key, state, mps)
            self.a = qe
        while self.a < 0x8000:
            if self.ct == 0:
                self.c |= self.read_byte() << 8
                self.ct = 8
            self.a <<= 1
            self.c <<= 1
            self.ct -= 1
        return decision


def dc_category_context(magnitude, sign, lower, upper):
    if magnitude < (1 << lower) >> 1:
        return 0
    if magnitude > (1 << upper) >> 1:
        return 12 + 4 * sign
    return 4 + 4 * sign


def encode_block(encoder, coefficients, prediction, dc_context, dc_table, ac_table, conditioning):
    lower, upper, kx = conditioning
    difference = coefficients[0] - prediction

    # dc difference
    base = dc_context
    if difference == 0:
        encoder.code(('dc', dc_table, base), 0)
        dc_context = 0
    else:
        encoder.code(('dc', dc_table, base), 1)
        sign = 1 if difference < 0 else 0
        encoder.code(('dc', dc_table, base + 1), sign)
        value = abs(difference) - 1
        bin_index = base + 2 + sign
        magnitude = 0
        if value > 0:
            encoder.code(('dc', dc_table, bin_index), 1)
            magnitude = 1
            bin_index = 20
            rest = value >> 1
            while rest:
                encoder.code(('dc', dc_table, bin_index), 1)
                magnitude <<= 1
                bin_index += 1
                rest >>= 1
        encoder.code(('dc', dc_table, bin_index), 0)
        dc_context = dc_category_context(magnitude, sign, lower, upper)
        bin_index += 14
        bit = magnitude >> 1
        while bit:
            encoder.code(('dc', dc_table, bin_index), 1 if value & bit else 0)
            bit >>= 1

    # ac coefficients
    last = 0
    for k in range(63, 0, -1):
        if coefficients[ZIGZAG[k]] != 0:
            last = k
            break
    k = 1
    while k <= last:
        base = 3 * (k - 1)
        encoder.code(('ac', ac_table, base), 0)
        while coefficients[ZIGZAG[k]] == 0:
            encoder.code(('ac', ac_table, base + 1), 0)
            k += 1
            base = 3 * (k - 1)
        encoder.code(('ac', ac_table, base + 1), 1)
        coefficient = coefficients[ZIGZAG[k]]
        encoder.code(FIXED, 1 if coefficient < 0 else 0)
        value = abs(coefficient) - 1
        bin_index = base + 2
        magnitude = 0
        if value > 0:
            encoder.code(('ac', ac_table, bin_index), 1)
            magnitude = 1
            rest = value >> 1
            if rest:
                encoder.code(('ac', ac_table, bin_index), 1)
                magnitude <<= 1
                bin_index = 189 if k <= kx else 217
                rest >>= 1
                while rest:
                    encoder.code(('ac', ac_table, bin_index), 1)
                    magnitude <<= 1
                    bin_index += 1
                    rest >>= 1
        encoder.code(('ac', ac_table, bin_index), 0)
        bin_index += 14
        bit = magnitude >> 1
        while bit:
            encoder.code(('ac', ac_table, bin_index), 1 if value & bit else 0)
            bit >>= 1
        k += 1
    if last < 63:
        encoder.code(('ac', ac_table, 3 * (k - 1)), 1)
    return dc_context


def encode_scan(scan):
    segments = []
    decisions = 0
    for interval in scan.intervals():
        encoder = QMEncoder()
        prediction = [0, 0, 0]
        dc_context = [0, 0, 0]
        for block in interval:
            component = scan.components[block]
            coefficients = scan.blocks[block]
            dc_table = scan.dc_table[component]
            ac_table = scan.ac_table[component]
            conditioning = (scan.cond_lower[dc_table], scan.cond_upper[dc_table], scan.cond_kx[ac_table])
            dc_context[component] = encode_block(encoder, coefficients, prediction[component],
                                                 dc_context[component], dc_table, ac_table, conditioning)
            prediction[component] = coefficients[0]
        decisions += encoder.decisions
        segments.append(encoder.flush())
    return segments, decisions
