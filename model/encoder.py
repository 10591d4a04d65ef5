from dataclasses import dataclass

from .stream import (
    BANDS, GROUPS, HALF_WORDS, Beat, BitWriter, ColumnHeader, Configuration, PacketHeader,
    group_band, residual_code, significance_groups)

MAX_SUBPACKET_WORDS = 255


@dataclass
class EncodedColumn:
    header: ColumnHeader
    beats: list                # the unit, column header first
    packet_offsets: list       # beat index of each packet header
    packets: list              # PacketHeader of each packet
    counts: list               # N of every group, the next line's predictor
    values: list               # decoded (sign, magnitude) of every group
    truncation: tuple


def quantize(coefficients, truncation):
    """Bitplane count N and the (sign, magnitude) pairs left above the truncation point."""
    mask = ~((1 << truncation) - 1)
    magnitudes = [abs(value) for value in coefficients]
    count = max(max(magnitudes).bit_length(), truncation)
    values = []
    for value, magnitude in zip(coefficients, magnitudes):
        kept = magnitude & mask
        values.append((int(value < 0 and kept != 0), kept))
    return count, values


def band_split(band_counts):
    """(first_band, band_count) of each packet from a list of band counts."""
    if sum(band_counts) != BANDS or min(band_counts) < 1:
        raise ValueError(f"packets must cover the 24 bands: {band_counts}")
    packets = []
    first = 0
    for count in band_counts:
        packets.append((first, count))
        first += count
    return packets


def random_band_counts(generator, packets):
    """Band counts of a random split of the 24 bands into packets."""
    cuts = sorted(generator.sample(range(1, BANDS), packets - 1))
    edges = [0] + cuts + [BANDS]
    return [edges[i + 1] - edges[i] for i in range(packets)]


def body_beats(words):
    if len(words) % 2:
        words = words + [0]
    return [words[i] | (words[i + 1] << 64) for i in range(0, len(words), 2)]


def encode_column(slot, column, line, coefficients, truncation, previous, slice_start,
                  band_counts, skip_significance=True, oversize=False, spare_words=None):
    """Builds the unit of one precinct column.

    coefficients holds four signed values for each of the 768 groups. previous holds the
    counts of the same column in the previous precinct line and is ignored on a slice start.
    spare_words maps a packet index to zero words added after each of its four sub-packets,
    which makes their lengths longer than their bits.
    """
    truncation = tuple(truncation)
    counts = [0] * GROUPS
    values = [None] * GROUPS
    for group in range(GROUPS):
        counts[group], values[group] = quantize(coefficients[group], truncation[group_band(group)])

    packets = band_split(band_counts)
    header = ColumnHeader(slot, column, int(slice_start), len(packets), line)
    beats = [header.beat()]
    offsets = []
    packet_headers = []
    for packet_index, (first_band, band_count) in enumerate(packets):
        significance, count_bits, data, signs = BitWriter(), BitWriter(), BitWriter(), BitWriter()
        for band in range(first_band, first_band + band_count):
            floor = truncation[band]
            for members in significance_groups(band):

                # residuals and the significance flag
                codes = []
                for group in members:
                    predictor = floor if slice_start else max(previous[group], floor)
                    codes.append(residual_code(counts[group], predictor, floor))
                skipped = skip_significance and not any(codes)
                significance.put(int(skipped), 1)
                if not skipped:
                    for code in codes:
                        count_bits.unary(code)

                # bitplanes and signs
                for group in members:
                    for plane in reversed(range(floor, counts[group])):
                        bits = 0
                        for sign, magnitude in values[group]:
                            bits = (bits << 1) | ((magnitude >> plane) & 1)
                        data.put(bits, 4)
                    for sign, magnitude in values[group]:
                        if magnitude:
                            signs.put(sign, 1)

        streams = [writer.words() for writer in (significance, count_bits, data, signs)]
        spare = (spare_words or {}).get(packet_index, (0, 0, 0, 0))
        streams = [words + [0] * extra for words, extra in zip(streams, spare)]
        sizes = [len(words) for words in streams]
        if max(sizes) > MAX_SUBPACKET_WORDS:
            raise ValueError(f"sub-packet of {max(sizes)} words")
        packet = PacketHeader(first_band, band_count, *sizes)
        offsets.append(len(beats))
        packet_headers.append(packet)
        beats.append(packet.beat())
        beats.extend(body_beats([word for words in streams for word in words]))

    words = sum(packet.body_words() for packet in packet_headers)
    if words > HALF_WORDS and not oversize:
        raise ValueError(f"column of {words} words")
    return EncodedColumn(header, beats, offsets, packet_headers, counts, values, truncation)


def codeword_positions(encoded, previous, packet_index):
    """Offset and length of every codeword in one packet's count sub-packet, by group."""
    packet = encoded.packets[packet_index]
    positions = {}
    offset = 0
    for band in range(packet.first_band, packet.first_band + packet.band_count):
        floor = encoded.truncation[band]
        for members in significance_groups(band):
            codes = []
            for group in members:
                predictor = floor if encoded.header.slice_start else max(previous[group], floor)
                codes.append(residual_code(encoded.counts[group], predictor, floor))
            if not any(codes):
                continue
            for group, code in zip(members, codes):
                positions[group] = (offset, code + 1)
                offset += code + 1
    return positions


class Traffic:
    """Ingress beats built unit by unit, with the encoder's own copy of the previous counts."""

    def __init__(self):
        self.beats = []
        self.previous = {}
        self.action = 0
        self.idle = 0
        self.expected = {}

    def before_next(self, action=0, idle=0):
        self.action = action
        self.idle = idle

    def unit(self, beats, last=True):
        for index, data in enumerate(beats):
            self.beats.append(Beat(data, int(last and index == len(beats) - 1),
                                   self.idle, self.action))
            self.action = 0
            self.idle = 0

    def configure(self, slot, enable, columns, truncation, last=True, **geometry):
        configuration = Configuration(slot, int(enable), columns, tuple(truncation), **geometry)
        self.unit([configuration.beat()], last)
        return configuration

    def column(self, slot, column, line, coefficients, truncation, slice_start, band_counts,
               last=True, send=True, expect="decoded", **options):
        """Encodes a column and, with send, appends it.

        expect is what the lane must make of it: "decoded", "zero" for an aborted or stale
        column, or None for a rejected unit. Only a decoded column replaces the counts that
        the next line predicts from.
        """
        previous = self.previous.get((slot, column), [0] * GROUPS)
        encoded = encode_column(slot, column, line, coefficients, truncation, previous,
                                slice_start, band_counts, **options)
        if expect == "decoded":
            self.previous[(slot, column)] = encoded.counts
        if expect is not None:
            self.expected[(slot, column, line)] = (expect, encoded)
        if send:
            self.unit(encoded.beats, last)
        return encoded
