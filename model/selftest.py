import random
import sys

from .decoder import COLUMN_ABORTED, CONFIG_REJECTED, STALE_COLUMN, UNIT_REJECTED, KanoEd
from .encoder import Traffic, random_band_counts
from .source import TRUNCATION, CoefficientSource
from .stream import (
    ACTION_CORE_RESET, ACTION_RX_RESET, BANDS, GROUPS, MAX_COUNT, BitWriter, band_groups,
    field, output_coefficients, output_header, place, residual_code, residual_count)

FAILURES = []


def check(condition, message):
    if not condition:
        FAILURES.append(message)
        print(f"FAIL {message}")


# EXPECTED OUTPUT

def expected_beats(encoded):
    header = encoded.header
    beats = []
    for packet in encoded.packets:
        beats.append((1, 0, output_header(header.slot, header.column, header.line,
                                          packet.first_band, packet.band_count, 0,
                                          header.slice_start)))
        groups = [g for band in range(packet.first_band, packet.first_band + packet.band_count)
                  for g in band_groups(band)]
        for group in groups:
            beats.append((0, int(group == groups[-1]), output_coefficients(encoded.values[group])))
    return beats


def zero_beats(encoded):
    header = encoded.header
    beats = [(1, 0, output_header(header.slot, header.column, header.line, 0, BANDS, 1,
                                  header.slice_start))]
    beats.extend((0, int(group == GROUPS - 1), 0) for group in range(GROUPS))
    return beats


def lane_beats(model, lane):
    return [(beat.header, beat.last, beat.data) for beat in model.lanes[lane].output]


def compare(model, expected, label):
    for lane in range(model.num_lanes):
        actual = lane_beats(model, lane)
        wanted = expected.get(lane, [])
        if actual != wanted:
            pairs = enumerate(zip(actual, wanted))
            mismatch = next((i for i, (got, want) in pairs if got != want),
                            min(len(actual), len(wanted)))
            check(False, f"{label}: lane {lane} differs at beat {mismatch} "
                         f"({len(actual)} beats, {len(wanted)} expected)")
            return
    print(f"ok   {label}")


# TESTS

def test_residual_mapping():
    for truncation in range(MAX_COUNT + 1):
        for predictor in range(truncation, MAX_COUNT + 1):
            for count in range(truncation, MAX_COUNT + 1):
                code = residual_code(count, predictor, truncation)
                if residual_count(code, predictor, truncation) != count:
                    check(False, f"residual N={count} p={predictor} T={truncation}")
                    return
    longest = max(residual_code(count, predictor, truncation) + 1
                  for truncation in range(16) for predictor in range(truncation, 16)
                  for count in range(truncation, 16))
    check(longest == 30, f"longest codeword {longest} bits")
    print("ok   residual mapping")


def test_round_trip(seed, lanes):
    generator = random.Random(seed)
    source = CoefficientSource(seed, gain=generator.uniform(-1.0, 0.5))
    traffic = Traffic()
    slots = generator.randint(1, 4)
    columns = [generator.randint(1, 15 if slots == 1 else 4) for _ in range(slots)]
    truncation = {}
    for slot in range(slots):
        truncation[slot] = [generator.randint(1, 6) for _ in range(BANDS)]
        traffic.configure(slot, 1, columns[slot], truncation[slot])

    expected = {}
    for line in range(3):
        for slot in range(slots):
            for column in range(columns[slot]):
                split = random_band_counts(generator, generator.randint(1, 8))
                encoded = traffic.column(slot, column, line, source.column((slot, column)),
                                         truncation[slot], line == 0, split,
                                         last=generator.random() < 0.7)
                index = 15 * slot + column
                expected.setdefault(index % lanes, []).extend(expected_beats(encoded))
    model = KanoEd(lanes).run(traffic.beats)
    compare(model, expected, f"round trip seed {seed} lanes {lanes}")
    check(model.flags == 0, f"round trip seed {seed} flags {model.flags:x}")


def test_longest_residual():
    generator = random.Random(5)
    truncation = [0] * BANDS
    loud = [g for band in (0, 1, 2, 8, 16) for g in band_groups(band)]
    first = [[0, 0, 0, 0] for _ in range(GROUPS)]
    for group in loud:
        first[group] = [-generator.randrange(1 << 14, 1 << 15), 0, 3, 0]
    second = [[0, 0, 0, 0] for _ in range(GROUPS)]
    second[5] = [1, 0, 0, 0]
    traffic = Traffic()
    traffic.configure(0, 1, 1, truncation)
    expected = []
    for line, coefficients in enumerate((first, second)):
        encoded = traffic.column(0, 0, line, coefficients, truncation, line == 0, [2, 6, 16])
        expected.extend(expected_beats(encoded))
    model = KanoEd(8).run(traffic.beats)
    compare(model, {0: expected}, "longest residual")

    writer = BitWriter()
    writer.unary(residual_code(0, 15, 0))
    check(len(writer) == 30, f"longest residual is {len(writer)} bits")


def test_truncation_change():
    generator = random.Random(9)
    high = [6] * BANDS
    low = [4] * BANDS
    raised = [8] * BANDS
    traffic = Traffic()
    traffic.configure(0, 1, 2, high)
    expected = {}
    lines = [(high, None), (low, low), (raised, raised), (low, low)]
    for line, (truncation, update) in enumerate(lines):
        for column in range(2):
            if update is not None and column == 0:
                traffic.configure(0, 1, 2, update)
            coefficients = [[generator.randrange(-(1 << bits), 1 << bits)
                             for _ in range(4)] for bits in
                            [generator.randint(0, 10) for _ in range(GROUPS)]]
            encoded = traffic.column(0, column, line, coefficients, truncation, line == 0,
                                     [3, 5, 16])
            expected.setdefault(column, []).extend(expected_beats(encoded))
    model = KanoEd(8).run(traffic.beats)
    compare(model, expected, "truncation change keeps the predictor")


def test_largest_geometry(lanes):
    source = CoefficientSource(21, gain=-0.5)
    traffic = Traffic()
    for slot in range(4):
        traffic.configure(slot, 1, 15, TRUNCATION)
    expected = {}
    for line in range(2):
        for slot in range(4):
            for column in range(15):
                encoded = traffic.column(slot, column, line, source.column((slot, column)),
                                         TRUNCATION, line == 0, [24])
                expected.setdefault((slot * 15 + column) % lanes, []).extend(
                    expected_beats(encoded))
    model = KanoEd(lanes).run(traffic.beats)
    compare(model, expected, f"largest geometry at {lanes} lanes")

    used = {local for lane in model.lanes for local in lane.counts}
    check(max(used) == 59 // lanes, f"{lanes} lanes use local columns up to {max(used)}")
    check(24 * max(used) + 23 < 256, f"{lanes} lanes count store fits")


def test_rejected_configuration():
    source = CoefficientSource(31)
    traffic = Traffic()
    traffic.configure(0, 1, 2, TRUNCATION)
    other = [5] * BANDS
    bad = [dict(horizontal_levels=4), dict(vertical_levels=2), dict(components=1)]
    expected = {}
    for line in range(3):
        if line == 1:
            for geometry in bad:
                traffic.configure(0, 1, 2, other, **geometry)
            traffic.configure(0, 1, 0, other)
        for column in range(2):
            encoded = traffic.column(0, column, line, source.column((0, column)), TRUNCATION,
                                     line == 0, [8, 16])
            expected.setdefault(column, []).extend(expected_beats(encoded))
    model = KanoEd(8).run(traffic.beats)
    compare(model, expected, "rejected configuration changes nothing")
    check(model.flags == CONFIG_REJECTED, f"rejected configuration flags {model.flags:x}")


def test_line_gap():
    """A line lost upstream or sent twice makes the column stale until its next slice start."""
    source = CoefficientSource(41)
    traffic = Traffic()
    traffic.configure(0, 1, 1, TRUNCATION)
    expected = []
    plan = [(0, True, "decoded"), (1, False, "lost"), (2, False, "zero"), (3, False, "zero"),
            (4, True, "decoded"), (5, False, "decoded"), (5, False, "zero"), (6, False, "zero"),
            (7, True, "decoded"), (8, False, "decoded")]
    for line, slice_start, outcome in plan:
        encoded = traffic.column(0, 0, line, source.column((0, 0)), TRUNCATION, slice_start,
                                 [8, 16], send=outcome != "lost")
        if outcome == "zero":
            expected.extend(zero_beats(encoded))
        elif outcome == "decoded":
            expected.extend(expected_beats(encoded))
    model = KanoEd(8).run(traffic.beats)
    compare(model, {0: expected}, "line gap and repeated line")
    check(model.flags == STALE_COLUMN, f"line gap flags {model.flags:x}")


def test_line_wrap():
    source = CoefficientSource(42)
    traffic = Traffic()
    traffic.configure(0, 1, 1, TRUNCATION)
    expected = []
    for line in (4094, 4095, 0, 1):
        encoded = traffic.column(0, 0, line, source.column((0, 0)), TRUNCATION, line == 4094,
                                 [24])
        expected.extend(expected_beats(encoded))
    model = KanoEd(8).run(traffic.beats)
    compare(model, {0: expected}, "line index wraps at 4096")
    check(model.flags == 0, f"line wrap flags {model.flags:x}")


def test_last_line_updates():
    """Sent columns record their line at the header, rejected ones do not."""
    source = CoefficientSource(43)
    traffic = Traffic()
    traffic.configure(0, 1, 1, TRUNCATION)
    model = KanoEd(8)

    def send(line, slice_start, cut=None, expect="decoded"):
        encoded = traffic.column(0, 0, line, source.column((0, 0)), TRUNCATION, slice_start,
                                 [8, 16], send=False, expect=expect)
        traffic.unit(cut(encoded.beats) if cut else encoded.beats)
        model.run(traffic.beats)
        traffic.beats.clear()
        return model.last_line[0]

    check(model.last_line[0] == 0, "last line after reset")
    check(send(10, True) == 10, "last line of a decoded column")
    rejected = send(30, False, lambda beats: [beats[0] & ~place(15, 116, 113)], None)
    check(rejected == 10, f"a rejected column moved the last line to {rejected}")
    check(send(11, False) == 11, "last line of a predicted column")
    aborted = send(12, False, lambda beats: beats[:3], "zero")
    check(aborted == 12, f"last line of an aborted column is {aborted}")
    check(send(20, False, expect="zero") == 20, "last line of a zero column")
    check(send(21, True) == 21, "last line of a slice start")
    check(model.flags == UNIT_REJECTED | COLUMN_ABORTED | STALE_COLUMN,
          f"last line flags {model.flags:x}")

    traffic.before_next(action=ACTION_CORE_RESET)
    traffic.configure(0, 1, 1, TRUNCATION)
    model.run(traffic.beats)
    check(model.last_line[0] == 0, "last line after a core reset")
    print("ok   last line updates")


CORE_RESET = (ACTION_CORE_RESET, None)
RX_RESET = (ACTION_RX_RESET, None)


def drop_scenario(label, steps, decoded, flags=0):
    """Runs units of slot 0 with resets between them. decoded holds the numbers of the
    columns, counted from 0, that must reach the lane."""
    source = CoefficientSource(44)
    traffic = Traffic()
    expected = []
    line = 0
    for kind, last in steps:
        if kind == "config":
            traffic.configure(0, 1, 1, TRUNCATION, last=last)
        elif kind == "column":
            encoded = traffic.column(0, 0, line, source.column((0, 0)), TRUNCATION, True,
                                     [8, 16], last=last, expect=None)
            if line in decoded:
                expected.extend(expected_beats(encoded))
            line += 1
        elif kind == "rejected config":
            traffic.configure(0, 1, 1, TRUNCATION, last=last, components=1)
        elif kind == "junk":
            traffic.unit([place(9, 127, 124)] * 3, last=last)
        elif kind in ("disabled", "no packets"):
            encoded = traffic.column(1, 0, 0, source.column((1, 0)), TRUNCATION, True, [8, 16],
                                     send=False, expect=None)
            beats = list(encoded.beats)
            if kind == "no packets":
                beats[0] &= ~place(15, 116, 113)
            traffic.unit(beats, last=last)
        else:
            traffic.before_next(action=kind)
    model = KanoEd(8).run(traffic.beats)
    compare(model, {0: expected}, label)
    check(model.flags == flags, f"{label}: flags {model.flags:x}, expected {flags:x}")


def test_core_reset_drop():
    open_packet = [("config", False), ("column", False)]
    drop_scenario("core reset drops the rest of a cut packet",
                  open_packet + [CORE_RESET, ("config", False), ("column", True),
                                 ("config", True), ("column", True)], decoded={0, 2})
    drop_scenario("core reset after a tlast drops nothing",
                  [("config", True), ("column", True), CORE_RESET, ("config", True),
                   ("column", True)], decoded={0, 1})
    drop_scenario("second core reset inside the drop",
                  open_packet + [CORE_RESET, ("config", False), CORE_RESET,
                                 ("column", True), ("config", True), ("column", True)],
                  decoded={0, 2})
    drop_scenario("core reset during a rejected unit's drop",
                  [("config", True), ("junk", False), CORE_RESET, ("config", False),
                   ("column", True), ("config", True), ("column", True)], decoded={1})


def test_skip_rule():
    drop_scenario("a rejected column is skipped by its lengths",
                  [("config", True), ("disabled", False), ("column", True)], decoded={0},
                  flags=UNIT_REJECTED)
    drop_scenario("a rejected configuration is skipped alone",
                  [("config", True), ("rejected config", False), ("column", False),
                   ("column", True)], decoded={0, 1}, flags=CONFIG_REJECTED)
    drop_scenario("a column header without packets drops to tlast",
                  [("config", True), ("no packets", False), ("column", True), ("column", True)],
                  decoded={1}, flags=UNIT_REJECTED)


def test_rx_reset_in_drop():
    drop_scenario("rx reset ends the drop after a core reset",
                  [("config", False), ("column", False), CORE_RESET, ("junk", False),
                   RX_RESET, ("config", True), ("column", True)], decoded={0, 1})
    drop_scenario("rx reset ends the parser's drop",
                  [("config", True), ("junk", False), RX_RESET, ("config", False),
                   ("column", True)], decoded={0}, flags=UNIT_REJECTED)


CASE_FLAGS = {"geometry": 0x1, "config": 0x9, "malformed": 0xe, "rx_reset": 0xe, "abort_skip": 0x6,
              "reconfigure": 0x8, "rx_reset_columns": 0xc}


def test_cases():
    from . import gen_cases
    for name, build in gen_cases.CASES.items():
        traffic = build()
        model = gen_cases.run_model(name, traffic)
        try:
            gen_cases.verify(model, traffic)
        except AssertionError as error:
            check(False, f"case {name}: {error}")
            continue
        flags = CASE_FLAGS.get(name, 0)
        check(model.flags == flags, f"case {name}: flags {model.flags:x}, expected {flags:x}")
        if name in ("core_reset", "core_reset_traffic"):
            test_segments(model)
        print(f"ok   case {name}")


def test_segments(model):
    """Every lane that has output after the core reset marks its first header there."""
    for number, lane in enumerate(model.lanes):
        starts = [index for index, beat in enumerate(lane.output) if beat.segment_start]
        after = [index for index, beat in enumerate(lane.output)
                 if beat.header and field(beat.data, 17, 6) >= 2]
        check(starts == after[:1], f"lane {number} segment starts at {starts}")


def main():
    test_residual_mapping()
    for seed in range(6):
        test_round_trip(seed, 6 + seed % 3)
    test_longest_residual()
    test_truncation_change()
    for lanes in (6, 7, 8):
        test_largest_geometry(lanes)
    test_rejected_configuration()
    test_line_gap()
    test_line_wrap()
    test_last_line_updates()
    test_core_reset_drop()
    test_skip_rule()
    test_rx_reset_in_drop()
    test_cases()
    if FAILURES:
        print(f"{len(FAILURES)} failures")
        return 1
    print("all model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
