from dataclasses import dataclass

# UNIT TYPES
UNIT_COLUMN = 1
UNIT_CONFIG = 2
UNIT_PACKET = 3

# COLUMN GEOMETRY
BANDS = 24
BANDS_PER_COMPONENT = 8
GROUPS_PER_COMPONENT = 256
GROUPS = 768
COEFFICIENTS_PER_GROUP = 4
SIGNIFICANCE_SIZE = 8
MAX_SLOTS = 4
MAX_GLOBAL_COLUMNS = 60
HALF_WORDS = 256
MAX_PACKETS = 8
MAX_COUNT = 15
UNARY_LIMIT = 32

BAND_GROUPS = (4, 4, 8, 16, 32, 64, 64, 64)
BAND_OFFSETS = (0, 4, 8, 16, 32, 64, 128, 192)


def band_groups(band):
    """Column group indices of a band, in decoding order."""
    component, kind = divmod(band, BANDS_PER_COMPONENT)
    first = component * GROUPS_PER_COMPONENT + BAND_OFFSETS[kind]
    return range(first, first + BAND_GROUPS[kind])


def significance_groups(band):
    """The band's groups cut into significance groups of eight (LL5 and H5 have one of four)."""
    groups = band_groups(band)
    return [groups[i:i + SIGNIFICANCE_SIZE] for i in range(0, len(groups), SIGNIFICANCE_SIZE)]


def group_band(group):
    component, index = divmod(group, GROUPS_PER_COMPONENT)
    for kind in reversed(range(BANDS_PER_COMPONENT)):
        if index >= BAND_OFFSETS[kind]:
            return component * BANDS_PER_COMPONENT + kind
    raise ValueError(group)


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def place(value, high, low):
    width = high - low + 1
    if value < 0 or value >= 1 << width:
        raise ValueError(f"{value} does not fit in [{high}:{low}]")
    return value << low


# RESIDUAL MAPPING

def residual_code(count, predictor, truncation):
    """phi for the count N against predictor p."""
    theta = predictor - truncation
    delta = count - predictor
    if delta == 0:
        return 0
    if 0 < delta <= theta:
        return 2 * delta
    if -theta <= delta < 0:
        return -2 * delta - 1
    if delta > theta:
        return theta + delta
    raise ValueError(f"count {count} below truncation {truncation}")


def residual_count(code, predictor, truncation):
    theta = predictor - truncation
    if code == 0:
        delta = 0
    elif code <= 2 * theta:
        delta = code // 2 if code % 2 == 0 else -(code + 1) // 2
    else:
        delta = code - theta
    return min(predictor + delta, MAX_COUNT)


# BIT PACKING

class BitWriter:
    def __init__(self):
        self.bits = []

    def put(self, value, width):
        for position in reversed(range(width)):
            self.bits.append((value >> position) & 1)

    def unary(self, code):
        self.bits.extend([1] * code)
        self.bits.append(0)

    def words(self):
        words = []
        for start in range(0, len(self.bits), 64):
            chunk = self.bits[start:start + 64]
            chunk += [0] * (64 - len(chunk))
            word = 0
            for bit in chunk:
                word = (word << 1) | bit
            words.append(word)
        return words

    def __len__(self):
        return len(self.bits)


class BitReader:
    """Reads a sub-packet from a precinct-buffer half, first bit at bit 63 of each word."""

    def __init__(self, half, start):
        self.half = half
        self.address = start % len(half)
        self.position = 0

    def get(self, width=1):
        value = 0
        for _ in range(width):
            word = self.half[self.address]
            value = (value << 1) | ((word >> (63 - self.position)) & 1)
            self.position += 1
            if self.position == 64:
                self.position = 0
                self.address = (self.address + 1) % len(self.half)
        return value

    def unary(self):
        """Returns phi, or None when no zero ends the codeword within the limit."""
        for code in range(UNARY_LIMIT):
            if self.get() == 0:
                return code
        return None


# UNIT HEADERS

@dataclass
class ColumnHeader:
    slot: int
    column: int
    slice_start: int
    packet_count: int
    line: int

    def beat(self):
        return (place(UNIT_COLUMN, 127, 124) | place(self.slot, 123, 122)
                | place(self.column, 121, 118) | place(self.slice_start, 117, 117)
                | place(self.packet_count, 116, 113) | place(self.line, 111, 100))

    @classmethod
    def parse(cls, data):
        return cls(field(data, 123, 122), field(data, 121, 118), field(data, 117, 117),
                   field(data, 116, 113), field(data, 111, 100))


@dataclass
class PacketHeader:
    first_band: int
    band_count: int
    sig_words: int
    count_words: int
    data_words: int
    sign_words: int

    def beat(self):
        return (place(UNIT_PACKET, 127, 124) | place(self.first_band, 121, 117)
                | place(self.band_count, 116, 112) | place(self.sig_words, 111, 104)
                | place(self.count_words, 103, 96) | place(self.data_words, 95, 88)
                | place(self.sign_words, 87, 80))

    @classmethod
    def parse(cls, data):
        return cls(field(data, 121, 117), field(data, 116, 112), field(data, 111, 104),
                   field(data, 103, 96), field(data, 95, 88), field(data, 87, 80))

    def body_words(self):
        total = self.sig_words + self.count_words + self.data_words + self.sign_words
        return total + total % 2

    def body_beats(self):
        return self.body_words() // 2


@dataclass
class Configuration:
    slot: int
    enable: int
    columns: int
    truncation: tuple
    vertical_levels: int = 1
    horizontal_levels: int = 5
    components: int = 3

    def beat(self):
        data = (place(UNIT_CONFIG, 127, 124) | place(self.slot, 123, 122)
                | place(self.enable, 121, 121) | place(self.columns, 120, 117)
                | place(self.vertical_levels, 116, 115) | place(self.horizontal_levels, 114, 112)
                | place(self.components, 111, 108))
        return data | pack_truncation(self.truncation)

    @classmethod
    def parse(cls, data):
        return cls(field(data, 123, 122), field(data, 121, 121), field(data, 120, 117),
                   unpack_truncation(data), field(data, 116, 115), field(data, 114, 112),
                   field(data, 111, 108))

    def supported(self):
        if not self.enable:
            return True
        return (self.columns >= 1 and self.vertical_levels == 1
                and self.horizontal_levels == 5 and self.components == 3)


def pack_truncation(truncation):
    data = 0
    for band, value in enumerate(truncation):
        data |= place(value, 4 * band + 3, 4 * band)
    return data


def unpack_truncation(data):
    return tuple(field(data, 4 * band + 3, 4 * band) for band in range(BANDS))


def unit_type(data):
    return field(data, 127, 124)


# COEFFICIENT BUS SLICE

def output_header(slot, column, line, first_band, band_count, zero, slice_start):
    return (place(slot, 1, 0) | place(column, 5, 2) | place(line, 17, 6)
            | place(first_band, 22, 18) | place(band_count, 27, 23)
            | place(zero, 28, 28) | place(slice_start, 29, 29))


def output_coefficients(coefficients):
    data = 0
    for index, (sign, magnitude) in enumerate(coefficients):
        data |= place((sign << 15) | magnitude, 16 * index + 15, 16 * index)
    return data


@dataclass
class Beat:
    """One ingress beat with the testbench action before it."""
    data: int
    last: int = 0
    idle: int = 0
    action: int = 0


ACTION_RX_RESET = 1
ACTION_CORE_RESET = 2
ACTION_PARTIAL_KEEP = 3
ACTION_CORE_RESET_TRAFFIC = 4      # core reset while the beat is offered, off the rx_clk edges


@dataclass
class OutputBeat:
    data: int
    header: int = 0
    last: int = 0
    segment_start: int = 0

    def word(self):
        return (self.segment_start << 67) | (self.header << 65) | (self.last << 64) | self.data
