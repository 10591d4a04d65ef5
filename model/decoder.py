from dataclasses import dataclass, field as dataclass_field

from .stream import (
    ACTION_CORE_RESET, ACTION_CORE_RESET_TRAFFIC, ACTION_PARTIAL_KEEP, ACTION_RX_RESET, BANDS, GROUPS, HALF_WORDS,
    MAX_COUNT, MAX_GLOBAL_COLUMNS, MAX_PACKETS, MAX_SLOTS, UNIT_COLUMN, UNIT_CONFIG,
    UNIT_PACKET, BitReader, ColumnHeader, Configuration, OutputBeat, PacketHeader,
    band_groups, field, output_coefficients, output_header, residual_count,
    significance_groups, unit_type)

# STATUS FLAGS
CONFIG_REJECTED = 1 << 0
UNIT_REJECTED = 1 << 1
COLUMN_ABORTED = 1 << 2
STALE_COLUMN = 1 << 3

STALE_BITS = MAX_GLOBAL_COLUMNS
SLOT_COLUMNS = MAX_GLOBAL_COLUMNS // MAX_SLOTS
LINE_MODULUS = 1 << 12


@dataclass
class LaneColumn:
    """A column as the dispatcher hands it to a lane."""
    slot: int
    column: int
    line: int
    slice_start: int
    zero: int
    local: int
    packet_count: int
    truncation: tuple
    packets: list = dataclass_field(default_factory=list)


class Lane:
    def __init__(self):
        self.output = []
        self.counts = {}
        self.segment_pending = False

    def emit(self, data, header=0, last=0):
        self.output.append(OutputBeat(data, header, last, int(self.segment_pending)))
        self.segment_pending = False

    def emit_zero(self, column):
        self.emit(output_header(column.slot, column.column, column.line, 0, BANDS, 1,
                                column.slice_start), header=1)
        for index in range(GROUPS):
            self.emit(0, last=int(index == GROUPS - 1))

    def decode(self, column):
        if column.zero:
            self.emit_zero(column)
            return

        # load the half
        size = max(HALF_WORDS, sum(len(words) for header, words in column.packets))
        half = [0] * size
        bases = []
        address = 0
        for header, words in column.packets:
            bases.append(address)
            for word in words:
                half[address] = word
                address += 1

        previous = self.counts.get(column.local, [0] * GROUPS)
        counts = list(previous)
        for (header, words), base in zip(column.packets, bases):
            self.emit(output_header(column.slot, column.column, column.line, header.first_band,
                                    header.band_count, 0, column.slice_start), header=1)
            self.decode_packet(column, header, half, base, previous, counts)
        self.counts[column.local] = counts

    def decode_packet(self, column, header, half, base, previous, counts):
        significance = BitReader(half, base)
        count_reader = BitReader(half, base + header.sig_words)
        data_reader = BitReader(half, base + header.sig_words + header.count_words)
        sign_reader = BitReader(half, base + header.sig_words + header.count_words
                                + header.data_words)

        bands = range(header.first_band, header.first_band + header.band_count)
        last_group = band_groups(bands[-1])[-1]
        for band in bands:
            truncation = column.truncation[band]
            for members in significance_groups(band):
                skipped = significance.get()
                for group in members:

                    # bitplane count
                    if column.slice_start:
                        predictor = truncation
                    else:
                        predictor = max(previous[group], truncation)
                    if skipped:
                        count = predictor
                    else:
                        code = count_reader.unary()
                        count = MAX_COUNT if code is None else residual_count(
                            code, predictor, truncation)
                    counts[group] = count

                    # magnitudes, most significant plane first
                    magnitudes = [0, 0, 0, 0]
                    for plane in reversed(range(truncation, count)):
                        bits = data_reader.get(4)
                        for index in range(4):
                            magnitudes[index] |= ((bits >> (3 - index)) & 1) << plane

                    # signs of nonzero magnitudes
                    values = []
                    for magnitude in magnitudes:
                        sign = sign_reader.get() if magnitude else 0
                        values.append((sign, magnitude))

                    self.emit(output_coefficients(values), last=int(group == last_group))


class Parser:
    IDLE = "idle"
    DROP = "drop"
    PACKET = "packet"
    BODY = "body"
    SKIP_PACKET = "skip packet"
    SKIP_BODY = "skip body"


class KanoEd:
    """Transaction model of kano_ed: ingress beats in, slice beats and status flags out.

    column_words is the limit on a column's body words, HALF_WORDS in the design. None
    lifts it, which gives the decoding that a legal stream needs but the design lacks.
    """

    def __init__(self, lanes=8, column_words=HALF_WORDS):
        if not 6 <= lanes <= 8:
            raise ValueError("NUM_LANES must be 6 to 8")
        self.num_lanes = lanes
        self.column_words = column_words
        self.lanes = [Lane() for _ in range(lanes)]
        self.packet_open = False
        self.reset_core()

    # RESETS

    def reset_core(self, mark_segments=False):
        self.active = [Configuration(slot, 0, 0, (0,) * BANDS) for slot in range(MAX_SLOTS)]
        self.shadow = [None] * MAX_SLOTS
        self.stale = [True] * STALE_BITS
        self.last_line = [0] * STALE_BITS
        self.flags = 0
        for lane in self.lanes:
            lane.segment_pending = lane.segment_pending or mark_segments
            lane.counts = {}
        self.reset_parser()

        # A packet that the sender had started is dropped up to its tlast, because the sender
        # was not reset.
        self.dropping_cut_packet = self.packet_open

    def reset_parser(self):
        self.state = Parser.IDLE
        self.column = None
        self.global_index = None
        self.packets_left = 0
        self.expected_band = 0
        self.words = 0
        self.body_left = 0
        self.packet = None

    def reset_rx(self):
        if self.column is not None:
            self.abort()
        self.reset_parser()
        self.packet_open = False
        self.dropping_cut_packet = False

    # INGRESS

    def run(self, beats):
        for beat in beats:
            self.offer(beat)
        return self

    def offer(self, beat):
        if beat.action == ACTION_RX_RESET:
            self.reset_rx()
        elif beat.action in (ACTION_CORE_RESET, ACTION_CORE_RESET_TRAFFIC):
            self.reset_core(mark_segments=True)

        # The parser takes the marked beat after the reset, and every beat before it had been
        # taken before, which holds where no tlast is among the FIFO's last eight beats.
        self.packet_open = not beat.last
        if self.dropping_cut_packet:
            self.dropping_cut_packet = not beat.last
            return

        self.take(beat.data, beat.last, beat.action != ACTION_PARTIAL_KEEP)

    def take(self, data, last, keep):
        state = self.state
        if state == Parser.DROP:
            if last:
                self.state = Parser.IDLE
        elif state == Parser.IDLE:
            self.unit(data, last, keep)
        elif state in (Parser.PACKET, Parser.BODY):
            self.column_beat(data, last, keep)
        else:
            self.skip_beat(data, last)

    def drop_until_last(self, last):
        self.state = Parser.IDLE if last else Parser.DROP

    # UNITS

    def unit(self, data, last, keep):
        kind = unit_type(data)
        if kind == UNIT_CONFIG:
            self.configure(Configuration.parse(data))
        elif kind == UNIT_COLUMN:
            self.column_header(ColumnHeader.parse(data), last, keep)
        else:
            self.flags |= UNIT_REJECTED
            self.drop_until_last(last)

    def configure(self, configuration):
        # A configuration is one beat, so the unit after a rejected one is still framed
        # and is parsed as usual.
        if not configuration.supported():
            self.flags |= CONFIG_REJECTED
            return
        self.shadow[configuration.slot] = configuration

    def base(self, slot):
        return SLOT_COLUMNS * slot

    def activate(self, slot):
        old = self.active[slot]
        new = self.shadow[slot]
        self.shadow[slot] = None
        effective_old = old.columns if old.enable else 0
        effective_new = new.columns if new.enable else 0
        if effective_new != effective_old:
            for index in range(self.base(slot), self.base(slot) + SLOT_COLUMNS):
                self.stale[index] = True
        self.active[slot] = new

    def column_header(self, header, last, keep):
        if header.column == 0 and self.shadow[header.slot] is not None:
            self.activate(header.slot)
        table = self.active[header.slot]
        if header.packet_count == 0 or header.packet_count > MAX_PACKETS:
            self.flags |= UNIT_REJECTED
            self.drop_until_last(last)
            return
        if not table.enable or header.column >= table.columns:
            # framed, so only this column's own beats are skipped
            self.flags |= UNIT_REJECTED
            self.skip_column(header.packet_count, last, keep)
            return

        index = self.base(header.slot) + header.column
        lane = index % self.num_lanes
        local = index // self.num_lanes

        # The line is recorded at the header, which reaches the lane even if the column is
        # aborted later. A rejected column returns above and leaves it unchanged.
        expected_line = (self.last_line[index] + 1) % LINE_MODULUS
        if not header.slice_start and header.line != expected_line:
            self.stale[index] = True
        self.last_line[index] = header.line

        zero = int(self.stale[index] and not header.slice_start)
        column = LaneColumn(header.slot, header.column, header.line, header.slice_start, zero,
                            local, header.packet_count, table.truncation)
        if zero:
            self.flags |= STALE_COLUMN
            self.lanes[lane].decode(column)
            self.packets_left = header.packet_count
            self.expected_band = 0
            self.state = Parser.SKIP_PACKET
            if last:
                self.state = Parser.IDLE
            return

        self.column = column
        self.lane = self.lanes[lane]
        self.global_index = index
        self.packets_left = header.packet_count
        self.expected_band = 0
        self.words = 0
        self.state = Parser.PACKET
        if last or not keep:
            self.abort()
            self.drop_until_last(last)

    # COLUMN BODY

    def column_beat(self, data, last, keep):
        if not keep:
            self.abort()
            self.drop_until_last(last)
            return

        if self.state == Parser.PACKET:
            header = PacketHeader.parse(data)
            end = header.first_band + header.band_count
            self.words += header.body_words()
            final = self.packets_left == 1
            if (unit_type(data) != UNIT_PACKET or header.first_band != self.expected_band
                    or header.band_count == 0 or end > BANDS or (final and end != BANDS)):
                self.abort()
                self.drop_until_last(last)
                return
            if self.column_words is not None and self.words > self.column_words:
                # Over the word limit alone: the lengths still hold, so the rest of the
                # column is skipped by them.
                packets_left = self.packets_left - 1
                self.abort()
                if last:
                    return
                self.packets_left = packets_left
                self.expected_band = end
                self.body_left = header.body_beats()
                self.state = Parser.SKIP_BODY
                return
            self.packet = (header, [])
            self.column.packets.append(self.packet)
            self.expected_band = end
            self.packets_left -= 1
            self.body_left = header.body_beats()
        else:
            self.packet[1].append(field(data, 63, 0))
            self.packet[1].append(field(data, 127, 64))
            self.body_left -= 1

        if self.body_left == 0 and self.packets_left == 0:
            self.finish()
            return
        if last:
            self.abort()
            return
        self.state = Parser.BODY if self.body_left else Parser.PACKET

    def finish(self):
        if self.column.slice_start:
            self.stale[self.global_index] = False
        self.lane.decode(self.column)
        self.column = None
        self.state = Parser.IDLE

    def abort(self):
        self.flags |= COLUMN_ABORTED
        self.stale[self.global_index] = True
        self.column.zero = 1
        self.lane.decode(self.column)
        self.column = None
        self.state = Parser.IDLE

    def skip_column(self, packet_count, last, keep):
        if last:
            self.state = Parser.IDLE
        elif not keep:
            self.state = Parser.DROP
        else:
            self.packets_left = packet_count
            self.expected_band = 0
            self.state = Parser.SKIP_PACKET

    def skip_beat(self, data, last):
        """Rest of a stale, rejected or oversize column's unit, walked by its packet lengths."""
        if self.state == Parser.SKIP_PACKET:
            header = PacketHeader.parse(data)
            end = header.first_band + header.band_count
            final = self.packets_left == 1
            if (unit_type(data) != UNIT_PACKET or header.first_band != self.expected_band
                    or header.band_count == 0 or end > BANDS or (final and end != BANDS)):
                # The lengths are no longer trusted, so the rest goes up to tlast.
                self.flags |= COLUMN_ABORTED
                self.drop_until_last(last)
                return
            self.expected_band = end
            self.packets_left -= 1
            self.body_left = header.body_beats()
        else:
            self.body_left -= 1
        if last or (self.body_left == 0 and self.packets_left == 0):
            self.state = Parser.IDLE
        else:
            self.state = Parser.SKIP_BODY if self.body_left else Parser.SKIP_PACKET

    # RESULTS

    def lane_words(self):
        return [[beat.word() for beat in lane.output] for lane in self.lanes]
