# Reference model unit tests

import os

import pytest

import gen_cases
from dfu_model import (BEAT_CONFIG, BEAT_STATUS, DfuModel, Entry, InBeat, TableEntry, bits, control_word,
                       distance, finalize, global_word, pack_taps, phasor, pixel_tuser, reciprocal,
                       sector, update_entry, variance, weight, weighted)

CASE_NAMES = list(gen_cases.CASES_BUILT)


# Phasor front end

def test_phasor():
    assert phasor([3000, 1000, 500, 200], 4095) == (2500, 800, 4700, False)
    assert phasor([0, 4095, 4095, 0], 4095) == (-4095, 4095, 8190, False)


def test_threshold_boundary():
    assert phasor([3000, 1000, 500, 200], 3000)[3] is False
    assert phasor([3000, 1000, 500, 200], 2999)[3] is True
    assert phasor([4095] * 4, 4095)[3] is False


@pytest.mark.parametrize("i, q, expected", [
    (5, 2, 0), (2, 5, 1), (-2, 5, 2), (-5, 2, 3),
    (-5, -2, 4), (-2, -5, 5), (2, -5, 6), (5, -2, 7),
    (0, 0, 0), (3, 3, 0), (0, 3, 1), (-3, 3, 3),
    (-3, 0, 3), (-3, -3, 4), (0, -3, 6), (3, -3, 7),
])
def test_sector_table(i, q, expected):
    assert sector(i, q) == expected


@pytest.mark.parametrize("a, b, expected", [
    (0, 0, 0), (1, 0, 1), (0, 7, 1), (7, 0, 1), (2, 6, 4), (7, 3, 4), (5, 2, 3), (6, 0, 2),
])
def test_circular_distance(a, b, expected):
    assert distance(a, b) == expected


# Variance weighting

def test_variance():
    assert variance(256, 4700, 30) == 4730
    assert variance(384, 1001, 0) == 1501
    assert variance(0, 0, 0) == 1
    assert variance(65535, 16380, 65535) == 4258751


@pytest.mark.parametrize("v, e, r", [
    (1, 0, 512), (255, 7, 257), (256, 8, 512), (511, 8, 256), (4730, 12, 444),
    ((1 << 23) - 1, 22, 256), (1 << 22, 22, 512),
])
def test_reciprocal(v, e, r):
    assert reciprocal(v) == (e, r)


def test_weight():
    assert weight(32768, 4730) == 3552
    assert weight(65535, 1) == 8191
    assert weight(0, 1) == 0
    assert weight(100, (1 << 23) - 1) == 0


def test_weighted_rounds_down():
    assert weighted(2500, 3552) == 8671
    assert weighted(-2500, 3552) == -8672
    assert weighted(4095, 8191) == 32756
    assert weighted(-4095, 8191) == -32757


# Finalize

def test_finalize_zero_entry():
    assert finalize(Entry()) == 1 << 40


def test_finalize_left_shift():
    word = finalize(Entry(isum=8671, qsum=-3000, wsum=0x1234, valid=True, rejected=True))
    assert bits(word, 0, 16) == 17342
    assert bits(word, 16, 16) == 0x10000 - 6000
    assert bits(word, 32, 8) == 0x12
    assert bits(word, 40, 5) == 15
    assert bits(word, 45, 3) == 0b101


def test_finalize_right_shift():
    word = finalize(Entry(isum=100000, qsum=-5, wsum=0xFFFF, valid=True, saturated=True))
    assert bits(word, 0, 16) == 25000
    assert bits(word, 16, 16) == 0xFFFE
    assert bits(word, 32, 8) == 0xFF
    assert bits(word, 40, 5) == 18
    assert bits(word, 45, 3) == 0b110


@pytest.mark.parametrize("isum, mantissa, b", [
    (-32768, 0x8000, 16), (32767, 0x7FFF, 16), (32768, 0x4000, 17), (-262144, 0x8000, 19),
    (262143, 0x7FFF, 19), (1, 0x4000, 2), (-1, 0x8000, 1),
])
def test_finalize_shifts(isum, mantissa, b):
    word = finalize(Entry(isum=isum, valid=True))
    assert (bits(word, 0, 16), bits(word, 40, 5)) == (mantissa, b)


def test_confidence_needs_valid():
    assert bits(finalize(Entry(wsum=0x4400, saturated=True)), 32, 8) == 0


# Accumulator entry

STORED = Entry(isum=100, qsum=-50, wsum=300, reference=2, rejects=1, valid=True, rejected=True)


def test_entry_layout():
    assert Entry(isum=-1).pack() == ((1 << 19) - 1) << 45
    assert Entry(qsum=-1).pack() == ((1 << 19) - 1) << 26
    assert Entry(wsum=0xFFFF, reference=5, rejects=3, valid=True, saturated=True).pack() == \
        0xFFFF << 10 | 5 << 7 | 3 << 4 | 0b1100
    assert Entry.unpack(STORED.pack()) == STORED


def test_case1_saturated():
    new, outcome = update_entry(STORED, False, True, 6, 999, 999, 999, 0)
    assert new == Entry(100, -50, 300, 2, 1, True, True, True)
    assert outcome == "saturated"


def test_case1_saturated_first():
    new, _ = update_entry(STORED, True, True, 6, 999, 999, 999, 0)
    assert new == Entry(saturated=True)


def test_case2_reference_after_saturated():
    base = Entry(rejects=2, saturated=True, rejected=True)
    new, outcome = update_entry(base, False, False, 5, -700, 40, 1200, 0)
    assert new == Entry(-700, 40, 1200, 5, 2, True, True, True)
    assert outcome == "reference"


def test_case2_first_on_stored_entry():
    new, outcome = update_entry(STORED, True, False, 6, 11, 22, 33, 0)
    assert new == Entry(11, 22, 33, 6, 0, True, False, False)
    assert outcome == "reference"


def test_case3_rejected():
    new, outcome = update_entry(STORED, False, False, 6, 11, 22, 33, 3)
    assert new == Entry(100, -50, 300, 2, 2, True, False, True)
    assert outcome == "rejected"


def test_case3_rejects_saturate():
    base = Entry(reference=0, rejects=7, valid=True)
    new, _ = update_entry(base, False, False, 4, 11, 22, 33, 3)
    assert new.rejects == 7 and new.rejected


def test_case4_accepted():
    new, outcome = update_entry(STORED, False, False, 6, 11, 22, 33, 4)
    assert new == Entry(111, -28, 333, 2, 1, True, False, True)
    assert outcome == "accepted"


def test_case4_wraps():
    base = Entry(isum=262143, qsum=-262144, wsum=65535, valid=True)
    new, _ = update_entry(base, False, False, 0, 1, -1, 1, 0)
    assert (new.isum, new.qsum, new.wsum) == (-262144, 262143, 0)


# Stream level

def config_beat(word, tlast=0):
    return InBeat(word, BEAT_CONFIG, tlast)


def pixel_beat(index, group, taps=(2000, 1500, 1000, 1500), tlast=0):
    return InBeat(pack_taps([taps] * 4), pixel_tuser(index, group), tlast)


STATUS = InBeat(0, BEAT_STATUS, 1)
ONE_SHOT = TableEntry(gain=256, offset=10, integration=4096, frequency=1, first=True, last=True)


def test_reset_table_gives_no_output():
    assert DfuModel().run([pixel_beat(0, 5, tlast=1)]) == []


def test_swap_after_reset():
    out = DfuModel().run([config_beat(ONE_SHOT.word(0), 1), pixel_beat(0, 5, tlast=1)])
    assert len(out) == 1
    assert out[0].tuser == 1 << 2 | 5 << 3
    assert out[0].tlast == 1
    assert bits(out[0].tdata, 47, 1) == 1


def test_swap_applies_to_next_tile():
    model = DfuModel()
    model.run([config_beat(ONE_SHOT.word(0)), config_beat(global_word(3, 3000), 1)])
    model.run([pixel_beat(0, 0), pixel_beat(0, 1, tlast=1)])
    model.run([config_beat(global_word(5, 2000), 1)])
    assert (model.active.tolerance, model.swaps, model.shadow_written) == (3, 1, True)

    model.run([pixel_beat(0, 2)])
    assert (model.active.tolerance, model.active.threshold, model.swaps) == (5, 2000, 2)


def test_open_tile_keeps_table():
    model = DfuModel()
    model.run([config_beat(global_word(3, 3000), 1), pixel_beat(0, 0)])
    model.run([config_beat(global_word(1, 1000), 1), STATUS, pixel_beat(0, 1, tlast=1)])
    assert model.active.tolerance == 3
    model.run([pixel_beat(0, 2)])
    assert model.active.tolerance == 1


def test_ignored_beats():
    model = DfuModel()
    model.run([config_beat(18 | 0xABD << 16), config_beat(31 | 1 << 66), InBeat(0xFFFF, 3, 1)])
    assert model.shadow_written is False
    assert model.config_beats == 2
    assert model.shadow.table == DfuModel().shadow.table
    assert model.gates_open is False


# Gate control register and monitor

def second_beat(out):
    return out[-1].tdata


def gate_bits(out):
    return bits(second_beat(out), 35, 1), bits(second_beat(out), 36, 1)


def test_control_register_is_not_shadowed():
    model = DfuModel()
    model.run([config_beat(control_word(1) | 0xFFFF << 48 | 1 << 17, 1)])
    assert model.gates_open is True
    assert model.shadow_written is False
    assert model.config_beats == 1
    assert model.shadow.table == DfuModel().shadow.table
    assert (model.shadow.tolerance, model.shadow.threshold) == (7, 4095)


def test_control_register_reads_only_bit_16():
    model = DfuModel()
    model.run([config_beat(control_word(0) | ((1 << 192) - 1) & ~0x1001F)])
    assert model.gates_open is False
    model.run([config_beat(control_word(1))])
    assert model.gates_open is True


def test_control_register_cleared_by_reset():
    model = DfuModel()
    model.run([config_beat(control_word(1)), STATUS])
    model.reset()
    assert (model.gates_open, model.gates_held_open) == (False, False)
    assert gate_bits(model.run([STATUS])) == (0, 0)


def test_gates_open_in_status():
    model = DfuModel()
    out = model.run([config_beat(control_word(1)), STATUS])
    assert gate_bits(out) == (1, 0)
    assert bits(out[0].tdata, 96, 8) == 1
    assert second_beat(out) == 7 | 4095 << 4 | 1 << 35
    assert gate_bits(model.run([pixel_beat(0, 3, tlast=1), STATUS])) == (1, 1)
    assert gate_bits(model.run([STATUS])) == (1, 1)


def test_monitor_restarts_at_each_status():
    model = DfuModel()
    model.run([config_beat(control_word(1)), STATUS])
    assert gate_bits(model.run([config_beat(control_word(0)), config_beat(control_word(1)), STATUS])) == (1, 0)
    assert gate_bits(model.run([STATUS])) == (1, 1)
    assert gate_bits(model.run([config_beat(control_word(0)), STATUS])) == (0, 0)
    assert gate_bits(model.run([STATUS])) == (0, 0)


def test_monitor_needs_whole_window():
    model = DfuModel()
    out = model.run([STATUS, config_beat(control_word(1)), pixel_beat(0, 1), STATUS])
    assert gate_bits(out) == (1, 0)


def test_virus_reads_all_gates_open():
    out = DfuModel().run([beat for _, beat in gen_cases.CASES_BUILT["virus"]().beats])
    statuses = [beat.tdata for beat in out if beat.tuser & 3 == 1 and beat.tlast]
    assert len(statuses) == 2
    assert [(bits(word, 35, 1), bits(word, 36, 1)) for word in statuses] == [(1, 0), (1, 1)]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_gate_control_waits_for_status_assembly(name):
    # A packet is assembled 16 cycles after its request and shows address 17 writes up to then,
    # which the model cannot time. Every beat takes a cycle, so 16 beats are enough.
    since_status = None
    for _, beat in gen_cases.CASES_BUILT[name]().beats:
        kind = beat.tuser & 3
        if kind == BEAT_CONFIG and bits(beat.tdata, 0, 5) == 17:
            assert since_status is None or since_status >= 16
        if since_status is not None:
            since_status += 1
        if kind == BEAT_STATUS:
            since_status = 0


def test_all_gates_open_only_where_the_bench_can_check_it():
    # The prediction holds only with the sink ready. The capture run stalls its sink, and the
    # testbench masks the bit there.
    ready = {"virus", "vote", "capture"}
    for name in CASE_NAMES:
        out = DfuModel().run([beat for _, beat in gen_cases.CASES_BUILT[name]().beats])
        opened = [beat for beat in out if beat.tuser & 3 == 1 and beat.tlast and bits(beat.tdata, 36, 1)]
        assert not opened or name in ready, name


def test_status_after_reset():
    out = DfuModel().run([STATUS])
    assert [(beat.tdata, beat.tuser, beat.tlast) for beat in out] == [(0, 1, 0), (7 | 4095 << 4, 1, 1)]


def test_status_counters():
    model = DfuModel()
    table = [config_beat(ONE_SHOT.word(0)), config_beat(global_word(0, 2500), 1)]
    out = model.run(table + [pixel_beat(0, 1, (3000, 0, 0, 0)), pixel_beat(0, 2, tlast=1), STATUS])
    first, second = out[-2].tdata, out[-1].tdata
    assert bits(first, 0, 32) == 2
    assert bits(first, 32, 32) == 2
    assert bits(first, 64, 16) == 0
    assert bits(first, 80, 16) == 4
    assert bits(first, 96, 8) == 2
    assert second == 0 | 2500 << 4 | 0 << 16 | 1 << 24


def test_reject_counter_saturates():
    model = DfuModel()
    model.rejected = 0xFFFF
    entry = TableEntry(gain=256, integration=4096, first=False)
    model.run([config_beat(entry.word(0)), config_beat(global_word(0, 4095), 1)])
    model.run([pixel_beat(0, 0, (3000, 1000, 0, 1000)), pixel_beat(0, 0, (0, 1000, 3000, 1000))])
    assert model.rejected == 0xFFFF


def test_memory_test_abort_mark():
    model = DfuModel()
    model.memory_test.busy = True
    model.reset()
    assert (model.memory_test.aborted, model.memory_test.busy) == (True, False)
    model.run_memory_test()
    assert (model.memory_test.aborted, model.memory_test.done, model.memory_test.passed) == (False, True, True)


# Generated cases

def read_hex(path):
    with open(path) as lines:
        return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_reproduced(name):
    folder = os.path.join(gen_cases.CASES, name)
    stimulus = read_hex(os.path.join(folder, "stimulus.hex"))
    expected = read_hex(os.path.join(folder, "expected.hex"))
    assert read_hex(os.path.join(folder, "count.hex")) == [len(stimulus), len(expected)]

    memory_tests = gen_cases.CASES_BUILT[name]().memory_tests
    model = DfuModel()
    out = []
    for number, word in enumerate(stimulus):
        assert bits(word, 209, 7) == 0
        if number in memory_tests:
            model.run_memory_test()
        out.extend(model.accept(InBeat(bits(word, 0, 192), bits(word, 192, 16), bits(word, 208, 1))))
    assert [beat.tlast << 208 | beat.tuser << 192 | beat.tdata for beat in out] == expected


def test_generator_matches_committed(tmp_path):
    gen_cases.generate(str(tmp_path))
    assert gen_cases.first_difference(gen_cases.CASES, str(tmp_path)) is None


def all_clear(model):
    return all(entry == Entry() for bank in model.entries for position in bank for entry in position)


@pytest.mark.parametrize("name", ["short_a", "short_b"])
def test_entries_clear_at_tile_ends(name):
    model = DfuModel()
    for _, beat in gen_cases.CASES_BUILT[name]().beats:
        model.accept(beat)
        if beat.tuser & 3 == 0 and beat.tlast:
            assert all_clear(model)


def test_memory_test_finds_every_bank_written():
    stream = gen_cases.CASES_BUILT["bist_traffic"]()
    assert len(stream.memory_tests) == 1
    model = DfuModel()
    for number, (_, beat) in enumerate(stream.beats):
        if number == stream.memory_tests[0]:
            assert all(any(entry != Entry() for entry in model.entries[f][p]) for f in range(2) for p in range(4))
            model.run_memory_test()
        model.accept(beat)
        if beat.tuser & 3 == 0 and beat.tlast and number + 1 != stream.memory_tests[0]:
            assert all_clear(model)


def test_memory_test_changes_later_output():
    stream = gen_cases.CASES_BUILT["bist_traffic"]()
    kept = DfuModel().run([beat for _, beat in stream.beats])
    assert kept != gen_cases.expected_output(stream)


def test_short_cases_follow_each_other():
    first = [beat for _, beat in gen_cases.CASES_BUILT["short_a"]().beats]
    second = [beat for _, beat in gen_cases.CASES_BUILT["short_b"]().beats]
    model = DfuModel()
    model.run(first)
    fused = [beat for beat in model.run(second) if beat.tuser & 3 == 0]
    assert fused == [beat for beat in DfuModel().run(second) if beat.tuser & 3 == 0]


def test_reset_case_saturates_every_pixel():
    model = DfuModel()
    out = model.run([beat for _, beat in gen_cases.CASES_BUILT["reset_saturated"]().beats])
    assert out and all(bits(beat.tdata, 48 * p + 46, 1) and not bits(beat.tdata, 48 * p + 47, 1)
                       for beat in out for p in range(4))


@pytest.mark.parametrize("w", gen_cases.CARRY_WEIGHTS)
def test_carry_patterns(w):
    for pattern in gen_cases.CARRY_PATTERNS:
        part, bit, kind, sign = pattern
        value = gen_cases.carry_value(gen_cases.Rng(w), w, pattern)
        product = value * w
        operand = value * (w & 127) if part == "low" else (value * (w >> 7)) << 7
        forced = operand | 1 << bit if kind == "carry" else operand & ~(1 << bit)
        assert (product - operand + forced) >> 10 != product >> 10
        assert sign * value > 0 and abs(value) <= 4095


def test_carry_weight_is_integration():
    for w in gen_cases.CARRY_WEIGHTS:
        assert weight(w, variance(0, 16380, 512)) == w
        assert weight(w, variance(0, 0, 512)) == w


def test_carry_tile_reaches_every_position():
    stream = gen_cases.CASES_BUILT["config_swap"]()
    seen = set()
    for _, beat in stream.beats:
        index = bits(beat.tuser, 2, 4)
        if beat.tuser & 3 != 0 or not 8 <= index < 12:
            continue
        w = gen_cases.CARRY_WEIGHTS[index - 8]
        for p in range(4):
            taps = [bits(beat.tdata, 48 * p + 12 * k, 12) for k in range(4)]
            for channel, value in (("I", taps[0] - taps[2]), ("Q", taps[1] - taps[3])):
                for pattern in gen_cases.CARRY_PATTERNS:
                    if gen_cases.carry_holds(value, w, pattern):
                        seen.add((p, channel, pattern))
    assert len(seen) == 4 * 2 * len(gen_cases.CARRY_PATTERNS)


def test_counters_case_reaches_both_limits():
    stream = gen_cases.CASES_BUILT["counters"]()
    model = DfuModel()
    out = model.run([beat for _, beat in stream.beats])
    status = out[-2].tdata
    assert bits(status, 64, 16) == 0xFFFF and bits(status, 80, 16) == 0xFFFF
    assert bits(status, 32, 32) == len(out) - 2 > 0x3FFF
    assert model.rejected == 0xFFFF and model.saturated == 0xFFFF
