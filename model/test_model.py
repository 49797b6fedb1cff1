"""Unit tests of the reference model."""

import math

import pytest

import cfr_model as model

TAPS = 31
MIDDLE = 15


def distinct_coefficients():
    return [(100 * (k + 1), -37 * (k + 1) + 5) for k in range(MIDDLE + 1)]


# Rounding

@pytest.mark.parametrize("value, shift, expected", [
    (0b0110, 2, 2),     # 1.5 -> 2
    (0b1010, 2, 2),     # 2.5 -> 2
    (0b1110, 2, 4),     # 3.5 -> 4
    (-6, 2, -2),        # -1.5 -> -2
    (-10, 2, -2),       # -2.5 -> -2
    (-14, 2, -4),       # -3.5 -> -4
    (5, 2, 1),          # 1.25 -> 1
    (7, 2, 2),          # 1.75 -> 2
    (-5, 2, -1),
    (-7, 2, -2),
    (12345, 0, 12345),
])
def test_rne(value, shift, expected):
    assert model.rne(value, shift) == expected


def test_sat16():
    assert model.sat16(40000) == 32767
    assert model.sat16(-40000) == -32768
    assert model.sat16(-32768) == -32768


# Threshold constant

@pytest.mark.parametrize("threshold, expected", [
    (0xFFFF, 431681),   # 65535 * 215844 / 2**15 = 431680.6
    (0x8000, 215844),   # 1.0 gives K itself
    (0x4000, 107922),   # 0.5, exactly half
    (0x4CCD, 129508),   # 0.6
    (0, 0),
    (1, 7),             # 6.587 -> 7
])
def test_kt(threshold, expected):
    assert model.kt(threshold) == expected
    assert expected < 1 << 19


def test_kt_tie_rounds_to_even():
    ties = [t for t in range(1, 1 << 16) if (t * model.K_Q17) % (1 << 15) == 1 << 14]
    assert ties == [4096, 12288, 20480, 28672, 36864, 45056, 53248, 61440]
    # 26980.5 rounds down and 80941.5 rounds up
    assert model.kt(4096) == 26980
    assert model.kt(12288) == 80942
    for threshold in ties:
        floor = (threshold * model.K_Q17) >> 15
        assert model.kt(threshold) == floor + (floor & 1)


# Clipper

def test_zero_sample_gives_zero_noise():
    assert model.clip((0, 0), 0) == (0, 0)


def test_threshold_off_never_clips():
    off = model.kt(0xFFFF)
    for sample in [(32767, 32767), (-32768, -32768), (-32768, 32767), (32767, -32768)]:
        assert model.clip(sample, off) == (0, 0)


def test_magnitude_just_below_and_above_threshold():
    threshold = 0x5999   # 0.7
    kt_value = model.kt(threshold)
    below = max(i for i in range(32768) if model.cordic_magnitude((i, 0)) <= kt_value)
    assert model.clip((below, 0), kt_value) == (0, 0)
    above = min(i for i in range(32768)
                if model.clip((i, 0), kt_value) != (0, 0))
    assert above > below
    assert model.clip((above, 0), kt_value)[0] == 1

    # The compare is made on K r, so 0.5 stays below 0.7.
    assert model.clip((16384, 0), kt_value) == (0, 0)
    # About 0.8 clips by about 0.1, that is 102 in Q2.10.
    noise = model.clip((26214, 0), kt_value)
    assert abs(noise[0] - 102) <= 2 and noise[1] == 0


def test_noise_direction_matches_sample():
    kt_value = model.kt(0x3333)   # 0.4
    for step in range(32):
        angle = 2 * math.pi * (step + 0.5) / 32
        sample = (round(24000 * math.cos(angle)), round(24000 * math.sin(angle)))
        noise = model.clip(sample, kt_value)
        excess = 24000 / 32768 - 0.4
        assert abs(noise[0] / 1024 - excess * math.cos(angle)) < 0.01
        assert abs(noise[1] / 1024 - excess * math.sin(angle)) < 0.01


def test_quadrant_fold():
    kt_value = model.kt(0x3333)   # 0.4
    # (-0.5, 0.1) lies in the second quadrant and must clip.
    noise = model.clip((-16384, 3277), kt_value)
    assert noise[0] < -90 and noise[1] > 15
    # A fold gives the negated noise of the negated sample.
    for sample in [(-16384, 3277), (-20000, -12000), (-1, 30000), (-32768, -32768)]:
        mirrored = model.clip((-sample[0], -sample[1]), kt_value)
        assert model.clip(sample, kt_value) == (-mirrored[0], -mirrored[1])


def test_full_scale_corners_fit_the_words():
    for sample in [(-32768, -32768), (-32768, 32767), (32767, -32768), (0, -32768)]:
        model.clip(sample, 0)


# Filters

@pytest.mark.parametrize("taps", [31, 23, 15])
def test_impulse_reproduces_coefficients_with_centre_once(taps):
    middle = (taps - 1) // 2
    coefficients = [(100 * (k + 1), -37 * (k + 1) + 5) for k in range(middle + 1)]
    # b[M] must be ignored
    assert coefficients[middle][1] != 0
    expected = model.impulse_response(coefficients, taps)
    unit = 1024  # noise of 1.0 in Q2.10
    for position in range(taps):
        line = [(0, 0)] * taps
        line[position] = (unit, 0)
        f_i, f_q = model.filter_window(line, coefficients, taps)
        a, b = expected[position]
        assert (f_i, f_q) == (a * unit, b * unit)

    centre = [(0, 0)] * taps
    centre[middle] = (unit, 0)
    assert model.filter_window(centre, coefficients, taps) == (
        coefficients[middle][0] * unit, 0)


def test_filter_is_complex_convolution():
    coefficients = distinct_coefficients()
    response = model.impulse_response(coefficients, TAPS)
    line = [((7 * p) % 23 - 11, (5 * p) % 19 - 9) for p in range(TAPS)]
    f_i, f_q = model.filter_window(line, coefficients, TAPS)
    ref_i = sum(h[0] * t[0] - h[1] * t[1] for h, t in zip(response, line))
    ref_q = sum(h[0] * t[1] + h[1] * t[0] for h, t in zip(response, line))
    assert (f_i, f_q) == (ref_i, ref_q)


def test_impulse_through_iteration():
    memory = model.CoefficientMemory(TAPS)
    zeros = [(0, 0)] * (MIDDLE + 1)
    coefficients = distinct_coefficients()
    memory.write(0, 2, coefficients)
    memory.write(1, 3, zeros)
    memory.write(2, 2, zeros)
    memory.write(3, 3, zeros)
    settings = model.Settings(thresh1=0, profile0=2, profile1=3)
    slots = [(0, 0)] * 40
    slots[20] = (32767, 0)
    noise = model.clip(slots[20], 0)
    output = model.run_slots(slots, [True] * 40, settings, memory, TAPS)
    response = model.impulse_response(coefficients, TAPS)
    for k in range(TAPS):
        c = 20 + k - MIDDLE
        a, b = response[k]
        f_i = a * noise[0] - b * noise[1]
        f_q = a * noise[1] + b * noise[0]
        x = slots[c]
        assert output[c] == (model.sat16(x[0] - model.rne(f_i, 10)),
                             model.sat16(x[1] - model.rne(f_q, 10)))


def test_empty_slot_enters_each_iteration_as_zero():
    memory = model.CoefficientMemory(TAPS)
    for sram in range(4):
        memory.write(sram, 0, distinct_coefficients())
    settings = model.Settings(thresh1=0x0800, thresh2=0x0800)
    slots = [(20000 - 3000 * n, -15000 + 2500 * n) for n in range(12)]
    valid = [n != 6 for n in range(12)]
    output = model.run_slots(slots, valid, settings, memory, TAPS)

    # whatever an empty slot carries at the input is ignored
    zeroed = list(slots)
    zeroed[6] = (0, 0)
    assert model.run_slots(zeroed, valid, settings, memory, TAPS) == output

    # iteration 1 leaves filtered noise in the empty slot, which would clip
    # in iteration 2 if it were not masked
    padded = zeroed + [(0, 0)] * (2 * MIDDLE + 2)
    coefficients = memory.read(0, 0)
    first = model.iteration(padded, model.kt(0x0800), coefficients, coefficients, TAPS)
    assert model.clip(first[6], model.kt(0x0800)) != (0, 0)
    unmasked = model.iteration(first, model.kt(0x0800), coefficients, coefficients, TAPS)
    assert any(unmasked[n] != output[n] for n in range(12) if valid[n])


# Slot grid

def test_accept_rule():
    lat = model.latency(TAPS)
    events = [(100, 1), (108, 2), (113, 3), (124, 4), (132, 5),
              (132 + lat + 10, 6), (132 + lat + 18, 7)]
    grid = model.accept_inputs(events, TAPS)
    assert [c for c, _ in grid.accepted] == [100, 108, 124, 132, 132 + lat + 10, 132 + lat + 18]
    assert [c for c, _ in grid.dropped] == [113]
    assert grid.grid_error


def test_ready_ignores_without_error():
    grid = model.accept_inputs([(3, 1), (9, 2), (17, 3)], TAPS, ready_cycle=8)
    assert [c for c, _ in grid.ignored] == [3]
    assert [c for c, _ in grid.accepted] == [9, 17]
    assert not grid.grid_error


def test_ambiguous_emptying_is_refused():
    lat = model.latency(TAPS)
    with pytest.raises(ValueError):
        model.accept_inputs([(0, 1), (lat, 2)], TAPS)


def test_slot_sequence_counts_short_slot():
    slots, valid, indices = model.slot_sequence([(0, 1), (8, 2), (24, 3), (45, 4)])
    # 24 -> 45 re-aligns: old-grid starts 32 and 40 stay as empty slots
    assert indices == [0, 1, 3, 6]
    assert valid == [True, True, False, True, False, False, True]


def test_latency():
    assert model.latency(31) == 314
    assert model.latency(15) == 186


def test_pass_through_with_defaults():
    memory = model.CoefficientMemory(TAPS)
    for sram in range(4):
        memory.write(sram, 0, distinct_coefficients())
    events = [(8 * n, model.pack((n * 1000 - 16000, 12000 - n * 700))) for n in range(30)]
    result = model.run_stream(events, model.Settings(), memory, TAPS)
    assert [word for _, _, word in result.outputs] == [word for _, word in events]
    assert all(out - cycle == 314 for cycle, out, _ in result.outputs)


# Settings taken in mid-stream

def take_memory():
    memory = model.CoefficientMemory(TAPS)
    for sram in range(4):
        memory.write(sram, 0, distinct_coefficients())
    return memory


def test_compare_cycles():
    assert model.compare_cycle(100, 1, TAPS) == 110
    assert model.compare_cycle(100, 2, TAPS) == 110 + 36 + 8 * MIDDLE
    assert model.compare_cycle(0, 2, TAPS) + model.iteration_latency(TAPS) + 2 - 10 == model.latency(TAPS)


def test_take_applies_from_the_first_compare_after_it():
    memory = take_memory()
    old = model.Settings(thresh1=0x6000, thresh2=0x7000)
    new = model.Settings(thresh1=0x4000, thresh2=0x7000)
    samples = [(3000 * (n % 5) - 6000, 2000 - 900 * (n % 7)) for n in range(40)]
    samples[20] = (20000, 0)     # 0.61, clipped by 0.5 only
    events = [(8 * n, model.pack(sample)) for n, sample in enumerate(samples)]

    def outputs(settings, take=None):
        return [word for _, _, word in model.run_stream(events, settings, memory, TAPS, take=take).outputs]

    with_old, with_new = outputs(old), outputs(new)
    assert with_old != with_new
    compare = model.compare_cycle(160, 1, TAPS)
    # compared in the cycle after the take: new threshold
    assert outputs(old, (compare - 1, new)) == with_new
    # compared in the cycle of the take: old threshold
    assert outputs(old, (compare, new)) == with_old
    assert outputs(old, (-1000, new)) == with_new
    assert outputs(old, (10000, new)) == with_old


def test_take_reaches_iteration_2_one_iteration_later():
    memory = take_memory()
    old = model.Settings(thresh1=0x6000, thresh2=0x6000)
    new = model.Settings(thresh1=0x4000, thresh2=0x4000)
    samples = [(20000, 0) if n == 20 else (0, 0) for n in range(40)]
    events = [(8 * n, model.pack(sample)) for n, sample in enumerate(samples)]
    take = model.compare_cycle(160, 1, TAPS) + 8
    result = model.run_stream(events, old, memory, TAPS, take=(take, new))
    slots = [model.unpack(word) for _, word in events]
    thresholds = [(0x6000, 0x4000)] * 40
    expected = model.run_slots(slots, [True] * 40, old, memory, TAPS, thresholds=thresholds)
    words = [word for _, _, word in result.outputs]
    assert words == [model.pack(sample) for sample in expected]
    for settings in (old, new):
        assert words != [word for _, _, word in model.run_stream(events, settings, memory, TAPS).outputs]


def test_take_in_mid_stream_keeps_the_profiles():
    memory = take_memory()
    events = [(0, model.pack((1000, 0)))]
    with pytest.raises(ValueError):
        model.run_stream(events, model.Settings(), memory, TAPS,
                         take=(0, model.Settings(profile0=1)))
