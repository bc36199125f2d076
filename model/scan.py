SCAN_MODE = 0x014
MCU_COUNT = 0x018
RESTART_INTERVAL = 0x01C
COMPONENT = (0x020, 0x024, 0x028)
ARITH_COND = 0x030
HUFF_CODE = 0x400
HUFF_SYMBOL = 0x800


class Scan:
    def __init__(self, precision, layout, blocks, restart, arithmetic=False,
                 dc_table=(0, 0, 0), ac_table=(0, 0, 0),
                 cond_lower=(0, 0), cond_upper=(1, 1), cond_kx=(5, 5)):
        self.precision = precision
        self.layout = list(layout)
        self.blocks = blocks
        self.restart = restart
        self.arithmetic = arithmetic
        self.dc_table = list(dc_table)
        self.ac_table = list(ac_table)
        self.cond_lower = list(cond_lower)
        self.cond_upper = list(cond_upper)
        self.cond_kx = list(cond_kx)
        self.blocks_per_mcu = sum(self.layout)
        assert len(blocks) % self.blocks_per_mcu == 0
        self.mcu_count = len(blocks) // self.blocks_per_mcu
        pattern = [c for c, count in enumerate(self.layout) for _ in range(count)]
        self.components = [pattern[n % self.blocks_per_mcu] for n in range(len(blocks))]

    def interval_blocks(self):
        if self.restart == 0:
            return len(self.blocks)
        return self.restart * self.blocks_per_mcu

    def intervals(self):
        size = self.interval_blocks()
        return [list(range(start, min(start + size, len(self.blocks))))
                for start in range(0, len(self.blocks), size)]

    def table_index(self, component, kind):
        if kind == 'dc':
            return self.dc_table[component]
        return 2 + self.ac_table[component]

    def used_tables(self):
        used = set()
        for component in range(len(self.layout)):
            used.add(self.table_index(component, 'dc'))
            used.add(self.table_index(component, 'ac'))
        return sorted(used)

    def register_writes(self, tables=None, written=None):
        mode = (1 if self.arithmetic else 0) | (2 if self.precision == 12 else 0) | ((len(self.layout) - 1) << 2)
        writes = [(SCAN_MODE, mode), (MCU_COUNT, self.mcu_count), (RESTART_INTERVAL, self.restart)]
        for component in range(3):
            if component < len(self.layout):
                value = self.layout[component] | (self.dc_table[component] << 4) | (self.ac_table[component] << 5)
            else:
                value = 1
            writes.append((COMPONENT[component], value))
        condition = (self.cond_lower[0] | self.cond_upper[0] << 4 | self.cond_lower[1] << 8
                     | self.cond_upper[1] << 12 | self.cond_kx[0] << 16 | self.cond_kx[1] << 24)
        writes.append((ARITH_COND, condition))
        if not self.arithmetic:
            if written is None:
                written = self.used_tables()
            for t in written:
                writes += decision_writes(tables[t], t)
            for t in written:
                writes += symbol_writes(tables[t], t)
        return writes


def decision_writes(table, t):
    return [(HUFF_CODE + 0x40 * t + 4 * (length - 1), table.decision_entry(length)) for length in range(1, 17)]


def symbol_writes(table, t):
    return [(HUFF_SYMBOL + 0x100 * t + 4 * k, word) for k, word in enumerate(table.symbol_words())]


def pack_beats(data):
    beats = []
    for start in range(0, len(data), 4):
        chunk = data[start:start + 4]
        word = 0
        for index, byte in enumerate(chunk):
            word |= byte << (8 * index)
        beats.append((0, (1 << len(chunk)) - 1, word))
    beats[-1] = (1,) + beats[-1][1:]
    return beats

