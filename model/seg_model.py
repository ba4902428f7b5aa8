from dataclasses import dataclass, field

PDJ_HISTORY = 2
SAMPLES_PER_CYCLE = 32
UI_PER_CYCLE = 16
TABLES = 5
TABLE_WORDS = 64
PATTERN_WORDS = 256

PRBS_RECURRENCE = {7: (6, 7), 15: (14, 15), 31: (28, 31)}
SOURCE_PRBS_LENGTH = {0: 7, 1: 15, 2: 31}
SOURCE_PATTERN = 3

# register map
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
SOURCE = 0x000C
PATTERN_LAST = 0x0010
VICTIM_SEED = 0x0014
AGGRESSOR_SEED = 0x0018
JITTER_SEED = 0x001C
LEVELS = 0x0020
JITTER = 0x0024
TABLE_SET = 0x0028
TAPS = 0x0040
PDJ = 0x0060
ID_VALUE = 0x53454700 | (1 << 4) | PDJ_HISTORY


def table_address(table, word, slice_index):
    return 0x1000 + 0x800 * table + 32 * word + 4 * slice_index


def pattern_address(word, slice_index):
    return 0x4000 + 8 * word + 4 * slice_index


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def prbs(length, seed, count):
    first, second = PRBS_RECURRENCE[length]
    seed &= (1 << length) - 1
    if seed == 0:
        seed = (1 << length) - 1
    bits = [(seed >> m) & 1 for m in range(length)]
    for m in range(length, count):
        bits.append(bits[m - first] ^ bits[m - second])
    return bits[:count]


@dataclass
class Config:
    # registers and SRAM contents that the datapath sees during one frame

    source: int = 0
    pattern_last: int = 0
    victim_seed: int = 0
    aggressor_seed: int = 0
    jitter_seed: int = 0
    level_hi: int = 0
    level_lo: int = 0
    jit_offset: int = 0
    jit_shift: int = 0
    table_set: int = 0
    taps: list = field(default_factory=lambda: [0] * 32)
    pdj: list = field(default_factory=lambda: [0] * (1 << PDJ_HISTORY))
    # tables[g][address] is a list of 32 signed terms, or None when not loaded
    tables: list = field(default_factory=lambda: [[None] * TABLE_WORDS for _ in range(TABLES)])
    # pattern SRAM words, 64 bits each, or None when not loaded
    pattern: list = field(default_factory=lambda: [None] * PATTERN_WORDS)

    def copy(self, **changes):
        other = Config(**{name: getattr(self, name) for name in self.__dataclass_fields__})
        other.taps = list(self.taps)
        other.pdj = list(self.pdj)
        other.tables = [list(table) for table in self.tables]
        other.pattern = list(self.pattern)
        for name, value in changes.items():
            setattr(other, name, value)
        return other

    # register images

    def register_values(self):
        values = {
            SOURCE: self.source & 3,
            PATTERN_LAST: self.pattern_last & 0x3FFF,
            VICTIM_SEED: self.victim_seed & 0x7FFFFFFF,
            AGGRESSOR_SEED: self.aggressor_seed & 0x7FFFFFFF,
            JITTER_SEED: self.jitter_seed & 0x7FFFFFFF,
            LEVELS: (self.level_hi & 0xFFF) | ((self.level_lo & 0xFFF) << 16),
            JITTER: (self.jit_offset & 0xFF) | ((self.jit_shift & 0xF) << 8),
            TABLE_SET: self.table_set & 3,
        }
        for word in range(8):
            values[TAPS + 4 * word] = pack_bytes(self.taps[4 * word:4 * word + 4])
        for word in range((1 << PDJ_HISTORY) // 4):
            values[PDJ + 4 * word] = pack_bytes(self.pdj[4 * word:4 * word + 4])
        return values

    def register_writes(self, names=None):
        values = self.register_values()
        return [(address, data) for address, data in values.items()
                if names is None or address in names]

    def table_writes(self, table_set):
        writes = []
        for table in range(TABLES):
            for nibble in range(16):
                word = (table_set << 4) | nibble
                writes += table_word_writes(table, word, self.tables[table][word])
        return writes

    def pattern_writes(self):
        length = self.pattern_last + 1
        writes = []
        for word in range((length + 63) // 64):
            data = self.pattern[word]
            writes.append((pattern_address(word, 0), data & 0xFFFFFFFF))
            writes.append((pattern_address(word, 1), data >> 32))
        return writes


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def table_word_writes(table, word, terms):
    return [(table_address(table, word, k), pack_bytes(terms[4 * k:4 * k + 4])) for k in range(8)]


def victim_bits(config, count):
    if config.source == SOURCE_PATTERN:
        length = config.pattern_last + 1
        pattern = []
        for j in range(length):
            word = config.pattern[j // 64]
            if word is None:
                raise ValueError(f"pattern word {j // 64} is not loaded")
            pattern.append((word >> (j % 64)) & 1)
        return [pattern[m % length] for m in range(count)]
    return prbs(SOURCE_PRBS_LENGTH[config.source], config.victim_seed, count)


def jitter_delays(config, cycles):
    generator = prbs(31, config.jitter_seed, cycles + 31)
    taps = [signed(tap, 8) for tap in config.taps]
    delays = []
    for n in range(cycles):
        total = 0
        for k, tap in enumerate(taps):
            total += tap if generator[n + 31 - k] else -tap
        delays.append((config.jit_offset & 0xFF) + (total >> (config.jit_shift & 0xF)))
    return delays


# dac_data of the first cycles of a frame, sample s in bits 8s+7:8s
def frame(config, cycles):
    victim = victim_bits(config, UI_PER_CYCLE * cycles)
    aggressor = prbs(31, config.aggressor_seed, UI_PER_CYCLE * cycles)
    delays = jitter_delays(config, cycles)
    level_hi = signed(config.level_hi, 12)
    level_lo = signed(config.level_lo, 12)
    pdj = [signed(value, 8) for value in config.pdj]

    def v(m):
        return victim[m] if m >= 0 else 0

    def a(m):
        return aggressor[m] if m >= 0 else 0

    def level(bit):
        return level_hi if bit else level_lo

    words = []
    for n in range(cycles):
        jitter = delays[n]
        whole = clamp(jitter, 0, 255) >> 6
        window = [a(UI_PER_CYCLE * n + j - 4) for j in range(20)]
        terms = []
        for table in range(TABLES):
            address = config.table_set << 4
            for bit in range(4):
                address |= window[4 * table + bit] << bit
            row = config.tables[table][address]
            if row is None:
                raise ValueError(f"table {table} word {address} is not loaded")
            terms.append(row)
        word = 0
        for s in range(SAMPLES_PER_CYCLE):
            t = SAMPLES_PER_CYCLE * n + s
            shown = (t - whole) >> 1
            history = 0
            for k in range(PDJ_HISTORY):
                history |= v(shown - k) << k
            delay = clamp(jitter + pdj[history], 0, 255)
            integer, fraction = delay >> 6, delay & 63
            first = level(v((t - integer) >> 1))
            second = level(v((t - integer - 1) >> 1))
            y = first + (((second - first) * fraction) >> 6)
            crosstalk = sum(signed(row[s], 8) for row in terms)
            sample = clamp((y + crosstalk + 8) >> 4, -128, 127)
            word |= (sample & 0xFF) << (8 * s)
        words.append(word)
    return words


def _self_check():
    for length in (7, 15):
        bits = prbs(length, 1, 2 * (1 << length))
        period = (1 << length) - 1
        assert bits[:period] == bits[period:2 * period], length
        assert sum(bits[:period]) == 1 << (length - 1), length
    assert prbs(31, 0, 40) == prbs(31, 0x7FFFFFFF, 40)
    assert prbs(7, 0x80, 20) == prbs(7, 0x7F, 20)
    assert ID_VALUE == 0x53454712

    # sample 0 of a frame with no delay shows v[0] = 1 at LEVEL_HI, and (168 + 8) >> 4 = 11 rounds half up
    config = Config(source=0, victim_seed=0x7F, level_hi=168, level_lo=-168)
    for table in range(TABLES):
        for nibble in range(16):
            config.tables[table][nibble] = [0] * 32
    assert frame(config, 1)[0] & 0xFF == 11


if __name__ == "__main__":
    _self_check()
    print("seg_model self-check passed")
