#!/usr/bin/env python3
# Reference model self-test

import math
import os
import random
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import jute_rsg_model as model
import make_table_rom
import schedule

# Largest rms and peak error against the floating-point DFT, in output LSBs
RMS_ERROR_LIMIT = 3.0
PEAK_ERROR_LIMIT = 10.0


def loaded(length):
    return model.twiddle_packet(length)


def expected_pilot(length, packet, entries=None):
    c0 = model.signed16(packet[3])
    c1 = model.signed16(packet[3] >> 16)
    return model.pilot(length, packet[1], (packet[2] >> 16) & 0x1F, packet[2] & 0xFFFF,
                       c0, c1, (packet[0] >> 20) & 0xFF, entries)


# Lengths and plans

def test_lengths():
    assert len(model.LENGTHS) == 53
    assert model.LENGTHS[0] == 6 and model.LENGTHS[-1] == 1620
    for length in model.LENGTHS:
        n2, n3, n5 = model.factor(length)
        assert n2 >= 1 and n3 >= 1
    assert 1350 in model.LENGTHS and 750 in model.LENGTHS


def test_stage_plans():
    examples = {6: (3, 2), 12: (3, 4), 30: (3, 5, 2), 1536: (2, 3, 4, 4, 4, 4),
                1458: (3, 3, 3, 3, 3, 3, 2), 1620: (3, 3, 3, 3, 5, 4)}
    for length, plan in examples.items():
        assert model.stage_plan(length) == plan, length
    for length in model.LENGTHS:
        plan = model.stage_plan(length)
        assert math.prod(plan) == length
        assert len(plan) <= 7
        assert plan[0] in (2, 3) and plan[-1] in (2, 4)
        assert len(model.default_shifts(length)) == len(plan)
        assert all(0 <= shift <= 3 for shift in model.default_shifts(length))


def test_bin_positions():
    for length in model.LENGTHS:
        positions = [model.bin_position(length, k) for k in range(length)]
        assert sorted(positions) == list(range(length))


# Arithmetic

def test_rounding():
    cases = [((5, 1), 2), ((7, 1), 4), ((-5, 1), -2), ((-7, 1), -4), ((6, 2), 2),
             ((-6, 2), -2), ((10, 2), 2), ((11, 2), 3), ((-11, 2), -3), ((9, 0), 9)]
    for (value, n), result in cases:
        assert model.rhe(value, n) == result, (value, n)
    assert model.sat16(40000) == 32767 and model.sat16(-40000) == -32768
    assert model.wrap16(32768) == -32768


def test_butterfly_constants():
    for radix in (2, 3, 4, 5):
        for m in range(radix):
            assert model.BUTTERFLY_COS[radix][m] == round(32768 * math.cos(2 * math.pi * m / radix))
            assert model.BUTTERFLY_SIN[radix][m] == round(32768 * math.sin(2 * math.pi * m / radix))


# Sequence source

def test_gold_jump():
    rows = model.x2_jump_matrix()
    start = model.x1_state()
    generator = random.Random(1)
    for _ in range(20):
        c_init = generator.getrandbits(31)
        chips = model.gold_bits(c_init, 31)
        for i in range(31):
            x2 = bin(rows[i] & c_init).count("1") & 1
            assert chips[i] == ((start >> i) & 1) ^ x2


def test_bpsk_and_table():
    samples = model.bpsk([0, 0, 1, 1])
    assert samples == [(23170, 23170), (-23170, 23170), (-23170, -23170), (23170, -23170)]
    for length in (6, 12, 18, 24):
        bits = model.table_bits(7, length)
        offset = model.TABLE_OFFSET[length]
        for n, bit in enumerate(bits):
            assert bit == (((7 * 1800 + offset + n + 1) * 2654435761) % 2**32) >> 31
    assert model.sequence(30, 5) == model.sequence(30, 5 | 1 << 31, 3)
    assert model.sequence(12, 99, 4) == model.sequence(12, 0, 4)


def test_table_rom_current():
    with open(os.path.join(HERE, "..", "rtl", "table_rom.sv")) as handle:
        assert handle.read() == make_table_rom.render(), "rtl/table_rom.sv is stale"


# Twiddles

def test_twiddle_sets():
    assert len(model.twiddle_set(1458)) == 183
    assert max(len(model.twiddle_set(length)) for length in model.LENGTHS) == 183
    assert model.twiddle_packet_length(1458) == 367
    for length in model.LENGTHS:
        entries = model.twiddle_entries(length)
        words = model.twiddle_set(length)
        assert model.entries_from_words(length, words) == entries
        if len(entries) % 2:
            assert words[-1] >> 32 == 0


def test_unfold():
    for length in model.LENGTHS:
        grid = model.twiddle_grid(length)
        entries = model.twiddle_entries(length)
        for g in range(grid):
            cos, sin = model.unfold(entries, grid, g)
            assert abs(cos - 32767 * math.cos(2 * math.pi * g / grid)) <= 0.5 + 1e-9
            assert abs(sin - 32767 * math.sin(2 * math.pi * g / grid)) <= 0.5 + 1e-9


def test_unfold_wraps():
    entries = [(-32768, -32768)] * 4
    assert model.unfold(entries, 24, 13) == (-32768, -32768)
    assert model.unfold(entries, 24, 7) == (-32768, -32768)


# DFT

def test_impulse_is_exact():
    for length in model.LENGTHS:
        samples = [(1000, -2000)] + [(0, 0)] * (length - 1)
        bins = model.dft(samples, [0] * 7)
        assert bins == [(1000, -2000)] * length, length


def test_dft_matches_fft():
    generator = random.Random(2)
    for length in model.LENGTHS:
        shifts = model.default_shifts(length)
        for _ in range(2):
            samples = model.sequence(length, generator.getrandbits(31), generator.randrange(30))
            trace = []
            bins = model.dft(samples, shifts, trace=trace)
            assert sum(stage["saturated"] for stage in trace) == 0, length
            reference = numpy.fft.fft(numpy.array([x + 1j * y for x, y in samples])) / 2 ** sum(shifts)
            result = numpy.array([x + 1j * y for x, y in bins])
            error = numpy.abs(result - reference)
            assert numpy.sqrt(numpy.mean(error ** 2)) <= RMS_ERROR_LIMIT, length
            assert error.max() <= PEAK_ERROR_LIMIT, length
            assert max(max(abs(x), abs(y)) for x, y in bins) >= 2048, length


def test_saturation():
    samples = model.sequence(1620, 12345)
    trace = []
    model.dft(samples, [0] * 6, trace=trace)
    assert trace[-1]["saturated"] > 0
    assert all(-32768 <= part <= 32767 for value in trace[-1]["buffer"] for part in value)


def test_loaded_table_is_used():
    length = 60
    halved = [(cos // 2, sin // 2) for cos, sin in model.twiddle_entries(length)]
    samples = model.sequence(length, 77)
    shifts = model.default_shifts(length)
    assert model.dft(samples, shifts, halved) != model.dft(samples, shifts)
    assert model.dft(samples, shifts, halved)[0] == model.dft(samples, shifts)[0]


# Shaper and beats

def test_shaper():
    length = 120
    bins = model.dft(model.sequence(length, 3), model.default_shifts(length))
    assert model.shape(bins, 16384, 0) == bins
    c0, c1 = 8192, -12000
    shaped = model.shape(bins, c0, c1)
    for k, ((x, y), (sx, sy)) in enumerate(zip(bins, shaped)):
        gain = (c0 + c1 * math.cos(2 * math.pi * k / length)) / 16384
        assert abs(sx - x * gain) <= 1.5 and abs(sy - y * gain) <= 1.5
    assert model.shape([(30000, -30000)] * 6, 32767, 0)[0] == (32767, -32768)


def test_beats():
    for length in (6, 12, 30, 1458, 1620):
        pilot = model.pilot(length, 11, 2, tag=0x5A)
        beats = pilot.beats
        assert len(beats) == (length + 3) // 4
        assert [beat.tlast for beat in beats] == [0] * (len(beats) - 1) + [1]
        assert all(beat.tuser == 0x5A for beat in beats)
        if length % 4:
            assert beats[-1].tkeep == 0x00FF and beats[-1].tdata >> 64 == 0
        else:
            assert beats[-1].tkeep == 0xFFFF
        assert all(beat.tkeep == 0xFFFF for beat in beats[:-1])
        x, y = pilot.bins[1]
        assert (beats[0].tdata >> 32) & 0xFFFFFFFF == (x & 0xFFFF) | ((y & 0xFFFF) << 16)


# Packet rules

def test_request_needs_a_set():
    pilots, errors = model.run([model.request_packet(60)])
    assert pilots == [] and errors == [6]


def test_request_and_binding():
    request = model.request_packet(60, tag=3, c_init=0x1234567, c0=12000, c1=-3000)
    block = model.JuteRsg()
    block.run([loaded(60), request, model.request_packet(120)])
    assert block.errors == [6]
    assert block.set_valid == [1, 0] and block.recent == 0
    assert block.pilots == [expected_pilot(60, request)]

    # Only the most recent set binds, even when the other store has the length
    block.run([loaded(120), model.request_packet(60), model.request_packet(120, tag=9)])
    assert block.errors == [6, 6]
    assert block.set_valid == [1, 1] and block.recent == 1
    assert [pilot.tag for pilot in block.pilots] == [3, 9]


def test_loads_alternate():
    block = model.JuteRsg()
    block.run([loaded(60), loaded(90)])
    assert [store.length for store in block.stores] == [60, 90] and block.recent == 1
    block.run([loaded(120)])
    assert [store.length for store in block.stores] == [120, 90] and block.recent == 0
    block.run([loaded(120)])
    assert [store.length for store in block.stores] == [120, 120] and block.recent == 1
    assert block.errors == []


def test_bad_loads():
    block = model.JuteRsg()
    full = loaded(60)
    block.run([full, full[:5]])
    assert block.errors == [3] and block.set_valid == [1, 0] and block.recent == 0
    block.run([full + [0, 0]])
    assert block.errors == [3, 4] and block.set_valid == [1, 0] and block.recent == 0
    block.run([[full[0]]])
    assert block.errors == [3, 4, 3] and block.set_valid == [1, 0]
    block.run([loaded(7)[:1] + [0, 0], model.request_packet(60, tag=1)])
    assert block.errors == [3, 4, 3, 2] and len(block.pilots) == 1

    # A valid older store turns invalid at the first table word of a bad load
    block.run([loaded(90), full[:4]])
    assert block.set_valid == [0, 1] and block.recent == 1


def test_request_errors():
    block = model.JuteRsg()
    good = model.request_packet(12, group=4)
    bad_group = model.request_packet(12, group=30)
    block.run([
        loaded(12),
        [0x3 << 28],
        [0, 0, 0, 0],
        model.request_packet(7),
        model.request_packet(7)[:2],
        bad_group,
        good[:3],
        bad_group[:3],
        bad_group + [0],
        good + [0],
        good[:1],
        model.request_packet(60, group=31)[:1],
        good,
    ])
    assert block.errors == [1, 1, 2, 2, 5, 3, 3, 5, 4, 3, 3]
    assert block.pilots == [expected_pilot(12, good)]


def test_ignored_fields():
    length = 60
    plain = model.request_packet(length, c_init=0x55, group=0)
    noisy = list(plain)
    noisy[0] |= 0x1FF << 11
    noisy[1] |= 1 << 31
    noisy[2] |= (0x7FF << 21) | (3 << 16) | (0xF << 6)
    pilots, errors = model.run([loaded(length), plain, noisy])
    assert errors == [] and pilots[0].beats == pilots[1].beats


def test_binding_keeps_its_set():
    length = 60
    odd = [(cos // 2, sin // 2) for cos, sin in model.twiddle_entries(length)]
    first = model.request_packet(length, tag=1, c_init=8, c1=8000)
    second = model.request_packet(length, tag=2, c_init=8, c1=8000)
    third = model.request_packet(length, tag=3, c_init=8, c1=8000)
    pilots, errors = model.run([model.twiddle_packet(length, model.twiddle_set(length, odd)), first,
                                loaded(length), second, loaded(length), third])
    assert errors == []
    assert pilots[0] == expected_pilot(length, first, odd)
    assert pilots[1] == expected_pilot(length, second)
    assert pilots[2].bins == pilots[1].bins != pilots[0].bins


def test_reset():
    block = model.JuteRsg()
    block.run([loaded(60), loaded(90), "reset", model.request_packet(90)])
    assert block.errors == [6] and block.set_valid == [0, 0] and block.recent is None


# Schedule

def test_loop_counts():
    expected = {(2, 4): 13, (3, 4): 13, (4, 4): 13, (5, 4): 13, (2, 2): 13, (3, 2): 13, (4, 2): 14, (5, 2): 15}
    for (radix, lanes), count in expected.items():
        assert schedule.loop_length(radix, lanes) == count


def test_schedule_catches_a_clash():
    original = model.word_location
    model.word_location = lambda length, position: (0, position // 2, position % 2)
    try:
        schedule.simulate(60, 4)
    except schedule.ScheduleError:
        return
    finally:
        model.word_location = original
    raise AssertionError("a one-bank word map passed the schedule check")


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("%-32s ok" % name, flush=True)
        except Exception as error:
            failed += 1
            print("%-32s FAIL %s: %s" % (name, type(error).__name__, error), flush=True)
    if failed:
        print("MODEL FAIL: %d of %d tests failed" % (failed, len(tests)))
        return 1
    print("MODEL PASS: %d tests" % len(tests))
    return 0


if __name__ == "__main__":
    sys.exit(main())
