# ==============================================================================
# test_model.py  -  unit tests of the model and generator
# ==============================================================================
"""Unit tests of the reference model and the configuration generator."""

import random

import pytest

from configgen import (PHYSICAL_ARRAYS, hole_fraction, make_configuration,
                       pack_bases, pairs_by_lag, program_frames, reciprocal)
from flinders_model import (Engine, Frame, contexts, decode_capture,
                            decode_frame, decode_schedule_lane, encode_frame,
                            interpolate, matrix_beats, ring_bits, sat16, sat32,
                            scale, schedule_lane, slots, snapshot_beats,
                            unpack_matrix_beat, weight_hole, weight_present)

INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def control(engine, **fields):
    """Update with no access that keeps the applied tables and sets ``fields``."""
    frame = Frame(base=list(engine.base), count=list(engine.count),
                  ctx_cfg=list(engine.ctx_cfg), ctx_len=list(engine.ctx_len),
                  ctx_start=list(engine.ctx_start), enable=engine.enable)
    for name, value in fields.items():
        setattr(frame, name, value)
    engine.update(frame)
    return frame


def access(engine, command, table, address, data=0, **fields):
    return control(engine, command=command, table=table, address=address,
                   data=data, **fields)


def captured(engine):
    return decode_capture(engine.capture(), engine.lanes)


def program(engine, schedule, weight, cfg=0, base=0, ctx=0, length=0, start=0):
    """Write raw table words for one configuration and one context, then enable."""
    for k, word in enumerate(schedule):
        access(engine, 1, 0, (base + k) % 256, word)
    for lag, word in enumerate(weight):
        access(engine, 1, 1, 64 * cfg + lag, word)
    ctx_cfg = list(engine.ctx_cfg)
    ctx_len = list(engine.ctx_len)
    ctx_start = list(engine.ctx_start)
    ctx_cfg[ctx] = cfg
    ctx_len[ctx] = length
    ctx_start[ctx] = start
    base_list = list(engine.base)
    count_list = list(engine.count)
    base_list[cfg] = base
    count_list[cfg] = len(schedule)
    control(engine, base=base_list, count=count_list, ctx_cfg=ctx_cfg,
            ctx_len=ctx_len, ctx_start=ctx_start, enable=1)


def send(engine, ctx, elements):
    for beat in snapshot_beats(ctx, elements):
        engine.beat(*beat)


def elements_with(**values):
    elements = [(0, 0)] * 12
    for name, value in values.items():
        elements[int(name[1:])] = value
    return elements


def lane_value(beats, row, column):
    for data, beat_row, group, _, mask in beats:
        if beat_row == row and group == column // 4:
            assert mask >> (column % 4) & 1
            return unpack_matrix_beat(data)[column % 4]
    raise AssertionError("no such beat")


# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

def test_sizes():
    assert (contexts(3), slots(3), ring_bits(3)) == (16, 16, 335)
    assert (contexts(2), slots(2), ring_bits(2)) == (10, 24, 281)


# ------------------------------------------------------------------------------
# Generator
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("name", PHYSICAL_ARRAYS)
def test_physical_arrays_balance(name):
    three = make_configuration(name, lanes=3)
    two = make_configuration(name, lanes=2)
    assert three.bank_products == [26, 26, 26]
    assert two.bank_products == [39, 39]
    assert three.count == 26 and two.count == 39


@pytest.mark.parametrize("lanes", [3, 2])
@pytest.mark.parametrize("order", ["spread", "grouped"])
@pytest.mark.parametrize("name", PHYSICAL_ARRAYS)
def test_schedule_words(name, lanes, order):
    config = make_configuration(name, lanes=lanes, order=order)
    positions = config.positions
    seen = []
    for bank in range(lanes):
        fields = [decode_schedule_lane(word >> (16 * bank) & 0xFFFF)
                  for word in config.schedule]
        used = [f for f in fields if f["valid"]]
        assert len(used) == config.bank_products[bank]
        assert all(not f["valid"] for f in fields[len(used):])
        slot_lags = {}
        for index, f in enumerate(used):
            lag = positions[f["i"]] - positions[f["j"]]
            assert f["i"] >= f["j"] and lag >= 0
            assert config.lag_place[lag] == (bank, f["slot"])
            assert f["slot"] < slots(lanes)
            slot_lags.setdefault(f["slot"], []).append(index)
            seen.append((f["i"], f["j"]))
        for slot, indices in slot_lags.items():
            for index in indices:
                assert used[index]["first"] == int(index == indices[0])
                assert used[index]["last"] == int(index == indices[-1])
            if order == "grouped":
                assert indices == list(range(indices[0], indices[-1] + 1))
    assert sorted(seen) == sorted((i, j) for i in range(12) for j in range(i + 1))
    assert all(word >> (16 * lanes) == 0 for word in config.schedule)


def test_spread_avoids_repeats():
    config = make_configuration("full", order="spread")
    for bank in range(3):
        lane = [decode_schedule_lane(word >> (16 * bank) & 0xFFFF) for word in config.schedule]
        pairs = list(zip(lane, lane[1:]))
        assert not any(a["valid"] and b["valid"] and a["slot"] == b["slot"] for a, b in pairs)


def test_weight_words():
    config = make_configuration("nested", gain=1.0)
    counts = config.pair_counts
    assert counts[0] == 12
    for lag in range(64):
        word = config.weight[lag]
        if lag in counts:
            bank, slot = config.lag_place[lag]
            assert word == weight_present(reciprocal(1.0, counts[lag]), bank, slot)
        elif lag < 47:
            assert word >> 30 == 2
        else:
            assert word == 0
    assert [lag for lag in range(48) if config.weight[lag] >> 30 == 2] == [37, 38, 39, 40, 41]
    assert config.weight[38] == weight_hole(36, 42, 85)
    assert make_configuration("uniform").weight[12:] == [0] * 52


def test_reciprocal_and_fraction():
    assert reciprocal(1.0, 12) == 2731
    assert reciprocal(1.0, 3) == 10923
    assert reciprocal(1.0, 1) == 0x8000
    assert reciprocal(2.0, 1) == 0xFFFF
    assert hole_fraction(1, 0, 2) == 128
    assert hole_fraction(1, 0, 3) == 85
    assert hole_fraction(2, 0, 3) == 171
    assert hole_fraction(3, 0, 4) == 192


def test_unbalanced_array():
    config = make_configuration("complete")
    assert sorted(config.bank_products) == [24, 27, 27]
    assert len(config.lag_place) == 48


def test_one_bank_packing():
    single = make_configuration("uniform", banks=1)
    assert single.count == 78
    assert single.bank_products == [78, 0, 0]
    configs = [single] + [make_configuration(n) for n in ("full", "nested", "sparse")]
    assert pack_bases(configs) == [0, 78, 104, 130]
    frames = program_frames(configs)
    assert len(frames) == 78 + 3 * 26 + 4 * 64
    with pytest.raises(ValueError):
        pack_bases([single, single, single, single])
    with pytest.raises(ValueError):
        program_frames(configs, bases=[0, 70, 104, 130])


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def test_saturation_helpers():
    assert sat32(INT32_MAX + 1) == INT32_MAX
    assert sat32(INT32_MIN - 1) == INT32_MIN
    assert sat32(-5) == -5
    assert sat16(40000) == 32767
    assert sat16(-40000) == -32768


@pytest.mark.parametrize("raw, r, length, expected", [
    # half up at L = 0 (r = 0.5)
    (1, 0x4000, 0, 1),
    (-1, 0x4000, 0, 0),
    (3, 0x4000, 0, 2),
    (-3, 0x4000, 0, -1),
    (2, 0x4000, 0, 1),
    # half up at L = 1 to 4 (r = 1.0)
    (5, 0x8000, 1, 3),
    (-5, 0x8000, 1, -2),
    (6, 0x8000, 2, 2),
    (-6, 0x8000, 2, -1),
    (12, 0x8000, 3, 2),
    (-13, 0x8000, 3, -2),
    (24, 0x8000, 4, 2),
    (-24, 0x8000, 4, -1),
    (-25, 0x8000, 4, -2),
    # 1/12 of 2^4 snapshots
    (120000, 2731, 4, 625),
    # saturation at both ends
    (32767, 0x8000, 0, 32767),
    (32768, 0x8000, 0, 32767),
    (-32768, 0x8000, 0, -32768),
    (-32769, 0x8000, 0, -32768),
    (INT32_MAX, 0xFFFF, 0, 32767),
    (INT32_MIN, 0xFFFF, 4, -32768),
    (-INT32_MIN, 0xFFFF, 4, 32767),
])
def test_scale(raw, r, length, expected):
    assert scale(raw, r, length) == expected


def test_interpolate():
    assert interpolate(100, 201, 64) == 125
    assert interpolate(100, 201, 128) == 151
    assert interpolate(100, 201, 192) == 176
    assert interpolate(0, -101, 64) == -25
    assert interpolate(0, -101, 128) == -50
    assert interpolate(0, -101, 192) == -76
    assert interpolate(32767, -32768, 0) == 32767


# ------------------------------------------------------------------------------
# Engine datapath
# ------------------------------------------------------------------------------

def one_product_engine(raw_i, raw_q, length=0, lanes=3):
    """Lag 1 holds x1 * conj(x0) with x0 = 1, so its raw sum is x1 itself."""
    engine = Engine(lanes)
    schedule = [schedule_lane(1, 1, 0, 0, 1, 1)]
    weight = [0, weight_present(0x8000, 0, 0)]
    program(engine, schedule, weight, length=length)
    for _ in range(1 << length):
        send(engine, 0, elements_with(e0=(1, 0), e1=(raw_i, raw_q)))
    return engine


def test_conjugate_in_upper_triangle():
    engine = one_product_engine(100, 37)
    beats = engine.take_beats()
    assert len(beats) == 312
    assert engine.raw_i[0][0] == 100 and engine.raw_q[0][0] == 37
    assert lane_value(beats, 0, 1) == (100, -37)
    assert lane_value(beats, 5, 6) == (100, -37)
    assert lane_value(beats, 46, 47) == (100, -37)
    assert lane_value(beats, 0, 0) == (0, 0)
    assert lane_value(beats, 0, 2) == (0, 0)
    data, row, group, ctx, mask = beats[0]
    assert (row, group, ctx, mask) == (0, 0, 0, 0b1111)
    assert data == (100 | (-37 & 0xFFFF) << 16) << 32


def test_period_average():
    engine = one_product_engine(-7, 9, length=2)
    assert engine.raw_i[0][0] == -28 and engine.raw_q[0][0] == 36
    _, u_i, u_q = engine.matrix_log[-1]
    assert (u_i[1], u_q[1]) == (-7, -9)
    assert engine.matrices == 1 and engine.snapshots == 4


def test_matrix_beat_order():
    u_i = list(range(48))
    u_q = [-v for v in range(48)]
    beats = matrix_beats(u_i, u_q, 5)
    assert len(beats) == 312
    expected = [(r, g) for r in range(48) for g in range(r // 4, 12)]
    assert [(b[1], b[2]) for b in beats] == expected
    assert all(b[3] == 5 for b in beats)
    for data, row, group, _, mask in beats:
        lanes = unpack_matrix_beat(data)
        for k in range(4):
            column = 4 * group + k
            if column >= row:
                assert mask >> k & 1
                assert lanes[k] == (column - row, row - column)
            else:
                assert not mask >> k & 1
                assert data >> (32 * k) & 0xFFFFFFFF == 0
    masks = {(b[1], b[2]): b[4] for b in beats}
    assert masks[(4, 1)] == 0b1111
    assert masks[(5, 1)] == 0b1110
    assert masks[(7, 1)] == 0b1000
    assert masks[(47, 11)] == 0b1000
    assert masks[(0, 11)] == 0b1111


def test_hole_interpolation():
    engine = Engine()
    schedule = [schedule_lane(1, 1, 0, 0, 1, 1) | schedule_lane(1, 2, 0, 0, 1, 1) << 16]
    weight = [
        weight_present(0x8000, 0, 0),
        weight_hole(0, 4, 64),
        weight_hole(0, 4, 128),
        weight_hole(0, 4, 192),
        weight_present(0x8000, 1, 0),
        weight_hole(3, 48, 128),
        weight_hole(5, 7, 128),
        weight_hole(0, 8, 128),
        weight_present(0x8000, 0, 0),
    ]
    program(engine, schedule, weight)
    send(engine, 0, elements_with(e0=(1, 0), e1=(100, 0), e2=(201, -101)))
    _, u_i, u_q = engine.matrix_log[-1]
    assert u_i[:9] == [100, 125, 151, 176, 201, 88, 44, 100, 100]
    assert u_q[:9] == [0, 25, 51, 76, 101, 38, 19, 0, 0]
    assert u_i[9:] == [0] * 39


def test_bank_saturation():
    engine = Engine()
    schedule = []
    for k in range(127):
        first, last = int(k == 0), int(k == 126)
        schedule.append(schedule_lane(1, 0, 0, 0, first, last)
                        | schedule_lane(1, 1, 2, 0, first, last) << 16)
    weight = [weight_present(0x8000, 0, 0), weight_present(0x8000, 1, 0)]
    program(engine, schedule, weight, length=2)
    elements = elements_with(e0=(-2048, -2048), e1=(-2048, -2048), e2=(2047, 2047))

    send(engine, 0, elements)
    assert engine.bank_i[0][0] == 127 * (1 << 23)
    assert engine.bank_i[1][0] == -127 * 8384512
    assert engine.bank_q[0][0] == 0

    for _ in range(3):
        send(engine, 0, elements)
    assert engine.bank_i[0][0] == INT32_MAX
    assert engine.bank_i[1][0] == INT32_MIN
    assert engine.raw_i[0][0] == INT32_MAX
    assert engine.raw_i[1][0] == INT32_MIN
    _, u_i, _ = engine.matrix_log[-1]
    assert (u_i[0], u_i[1]) == (32767, -32768)

    # next period starts again from the product
    send(engine, 0, elements)
    assert engine.bank_i[0][0] == 127 * (1 << 23)


def test_slot_errors():
    engine = Engine()
    schedule = [schedule_lane(1, 0, 0, 16, 1, 1) | schedule_lane(1, 0, 0, 0, 1, 1) << 16]
    weight = [weight_present(0x8000, 3, 0), weight_present(0x8000, 1, 0)]
    program(engine, schedule, weight)
    send(engine, 0, elements_with(e0=(3, 4)))
    _, u_i, _ = engine.matrix_log[-1]
    assert engine.err_slot == 1
    assert u_i[:2] == [0, 25]
    assert engine.bank_i[0][16] == 0


def test_lanes_two_ignores_lane_two():
    engine = Engine(2)
    schedule = [schedule_lane(1, 0, 0, 0, 1, 1) << 16 | schedule_lane(1, 0, 0, 31, 1, 1) << 32]
    program(engine, schedule, [weight_present(0x8000, 1, 0)], ctx=9)
    send(engine, 9, elements_with(e0=(3, 4)))
    assert engine.err_slot == 0
    assert engine.bank_i[1][9 * 24] == 25
    assert engine.take_beats()[0][3] == 9


def test_configured_matches_average():
    rng = random.Random(7)
    configs = [make_configuration(n, order=o) for n, o in
               (("full", "spread"), ("nested", "grouped"), ("sparse", "spread"))]
    configs.append(make_configuration("uniform", banks=1))
    engine = Engine()
    template = Frame(ctx_cfg=[x % 4 for x in range(16)], ctx_len=[1] * 16)
    for frame in program_frames(configs, template=template):
        engine.update(frame)
    control(engine, enable=1)
    assert engine.err_refused == 0
    for x in range(4):
        config = configs[x]
        snaps = [[(rng.randint(-99, 99), rng.randint(-99, 99)) for _ in range(12)]
                 for _ in range(2)]
        for elements in snaps:
            send(engine, x, elements)
        _, u_i, u_q = engine.matrix_log[-1]
        for lag, pairs in pairs_by_lag(config.positions).items():
            total = sum(complex(*s[i]) * complex(*s[j]).conjugate()
                        for s in snaps for i, j in pairs)
            mean = (total / len(pairs) / 2).conjugate()
            assert abs(mean.real - u_i[lag]) <= 2 and abs(mean.imag - u_q[lag]) <= 2


def test_orders_give_same_matrix():
    rng = random.Random(3)
    elements = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(12)]
    results = []
    for config in (make_configuration("uniform"), make_configuration("uniform", order="grouped"),
                   make_configuration("uniform", banks=1)):
        engine = Engine()
        for frame in program_frames([config], template=Frame(ctx_len=[2] * 16)):
            engine.update(frame)
        control(engine, enable=1)
        for _ in range(4):
            send(engine, 3, elements)
        results.append(engine.take_beats())
    assert results[0] == results[1] == results[2]


# ------------------------------------------------------------------------------
# Periods
# ------------------------------------------------------------------------------

def one_lag_engine(starts, lengths):
    """Lag 0 of every context is e0 * conj(e0), read at a gain of one."""
    engine = Engine()
    program(engine, [schedule_lane(1, 0, 0, 0, 1, 1)], [weight_present(0x8000, 0, 0)])
    control(engine, enable=0)
    control(engine, enable=1, ctx_len=lengths + [0] * (16 - len(lengths)),
            ctx_start=starts + [0] * (16 - len(starts)))
    return engine


def matrices_of(engine, ctx):
    return [(u_i, u_q) for x, u_i, u_q in engine.matrix_log if x == ctx]


def test_short_first_period_sends_no_matrix():
    engine = one_lag_engine([12], [4])
    for _ in range(4):
        send(engine, 0, elements_with(e0=(20, 0)))
    assert (engine.matrices, engine.ctx_count[0], engine.ctx_running[0]) == (0, 0, False)
    assert engine.raw_i[0][0] == 0 and engine.take_beats() == []
    for _ in range(15):
        send(engine, 0, elements_with(e0=(30, 10)))
    assert engine.matrices == 0
    send(engine, 0, elements_with(e0=(30, 10)))
    assert engine.matrices == 1
    assert engine.matrix_log[-1][1][0] == 1000


def test_short_period_matches_start_zero():
    rng = random.Random(5)
    engine = one_lag_engine([12, 0], [4, 4])
    for _ in range(4):
        send(engine, 0, [(rng.randint(-99, 99), rng.randint(-99, 99)) for _ in range(12)])
    for _ in range(16):
        elements = [(rng.randint(-99, 99), rng.randint(-99, 99)) for _ in range(12)]
        send(engine, 0, elements)
        send(engine, 1, elements)
    assert len(matrices_of(engine, 0)) == len(matrices_of(engine, 1)) == 1
    assert matrices_of(engine, 0) == matrices_of(engine, 1)


@pytest.mark.parametrize("start, length", [(3, 1), (1, 0), (15, 0), (4, 2), (15, 4)])
def test_start_at_or_above_period(start, length):
    engine = one_lag_engine([start], [length])
    send(engine, 0, elements_with(e0=(50, 0)))
    assert (engine.matrices, engine.ctx_running[0], engine.ctx_count[0]) == (0, False, 0)
    for _ in range(1 << length):
        send(engine, 0, elements_with(e0=(7, 0)))
    assert engine.matrices == 1
    assert engine.matrix_log[-1][1][0] == 49


def test_short_period_clears_stale_sums():
    engine = one_lag_engine([0], [2])
    for _ in range(3):
        send(engine, 0, elements_with(e0=(100, 0)))
    assert engine.bank_i[0][0] == 30000 and engine.ctx_running[0]

    # the restart drops the running period, and the short one clears its sums
    control(engine, enable=0)
    control(engine, enable=1, ctx_start=[2] + [0] * 15)
    send(engine, 0, elements_with(e0=(3, 0)))
    assert engine.bank_i[0][0] == 9 and engine.ctx_short[0]
    send(engine, 0, elements_with(e0=(3, 0)))
    assert engine.bank_i[0][0] == 18 and engine.matrices == 0
    for _ in range(4):
        send(engine, 0, elements_with(e0=(4, 0)))
    assert engine.bank_i[0][0] == 64 and engine.matrices == 1
    assert engine.matrix_log[-1][1][0] == 16


def test_later_periods_start_from_zero():
    engine = one_lag_engine([6], [3])
    counts = []
    for _ in range(2 + 8 + 8):
        send(engine, 0, elements_with(e0=(1, 0)))
        counts.append(engine.ctx_count[0])
    assert counts == [7, 0] + list(range(1, 8)) + [0] + list(range(1, 8)) + [0]
    assert engine.matrices == 2

    # each enable that rises loads the start again
    control(engine, enable=0)
    control(engine, enable=1)
    assert engine.ctx_count[0] == 6
    for _ in range(2):
        send(engine, 0, elements_with(e0=(1, 0)))
    assert engine.matrices == 2


def test_short_period_in_use():
    engine = one_lag_engine([2], [2])
    send(engine, 0, elements_with(e0=(5, 0)))
    assert engine.in_use == 0b0001
    access(engine, 1, 1, 0, weight_present(0x8000, 0, 0))
    assert captured(engine)["command"] == 2 and engine.err_refused == 1

    # the end of the short period frees the configuration at once
    control(engine, clear_errors=1)
    send(engine, 0, elements_with(e0=(5, 0)))
    assert (engine.in_use, engine.matrices, engine.err_refused) == (0, 0, 0)
    access(engine, 1, 1, 0, weight_present(0x8000, 0, 0))
    assert captured(engine)["command"] == 1


def test_length_codes_above_four():
    engine = Engine()
    program(engine, [schedule_lane(1, 0, 0, 0, 1, 1)], [weight_present(0x8000, 0, 0)], length=7)
    for _ in range(15):
        send(engine, 0, elements_with(e0=(1, 0)))
    assert engine.matrices == 0
    send(engine, 0, elements_with(e0=(1, 0)))
    assert engine.matrices == 1


# ------------------------------------------------------------------------------
# Ring frames and capture
# ------------------------------------------------------------------------------

@pytest.mark.parametrize("lanes", [3, 2])
def test_frame_round_trip(lanes):
    rng = random.Random(lanes)
    nctx = contexts(lanes)
    for _ in range(50):
        frame = Frame(command=rng.randrange(4), table=rng.randrange(2),
                      address=rng.randrange(256), data=rng.getrandbits(64),
                      enable=rng.randrange(2), clear_errors=rng.randrange(2),
                      base=[rng.randrange(256) for _ in range(4)],
                      count=[rng.randrange(128) for _ in range(4)],
                      ctx_cfg=[rng.randrange(4) for _ in range(nctx)],
                      ctx_len=[rng.randrange(8) for _ in range(nctx)],
                      ctx_start=[rng.randrange(16) for _ in range(nctx)])
        image = encode_frame(frame, lanes)
        assert image < 1 << ring_bits(lanes)
        assert image & ((1 << 48) - 1) == 0
        assert decode_frame(image, lanes) == frame


def test_frame_bit_positions():
    assert encode_frame(Frame(command=1), 3) == 1 << 48
    assert encode_frame(Frame(table=1), 3) == 1 << 50
    assert encode_frame(Frame(address=1), 3) == 1 << 51
    assert encode_frame(Frame(data=1), 3) == 1 << 59
    assert encode_frame(Frame(data=1 << 63), 3) == 1 << 122
    assert encode_frame(Frame(enable=1), 3) == 1 << 123
    assert encode_frame(Frame(clear_errors=1), 3) == 1 << 124
    assert encode_frame(Frame(base=[0, 1, 0, 0]), 3) == 1 << 146
    assert encode_frame(Frame(count=[0, 0, 0, 64]), 3) == 1 << 190
    assert encode_frame(Frame(ctx_cfg=[1]), 3) == 1 << 191
    assert encode_frame(Frame(ctx_start=[0] * 15 + [8]), 3) == 1 << 334
    assert encode_frame(Frame(ctx_start=[0] * 9 + [8]), 2) == 1 << 280
    with pytest.raises(ValueError):
        encode_frame(Frame(count=[128, 0, 0, 0]), 3)


def test_capture_status():
    engine = Engine()
    fields = captured(engine)
    assert fields["status_valid"] == 1 and fields["status_spare"] == 0
    assert fields["reset_seen"] == 1 and fields["enabled"] == 0
    assert decode_capture(1 << 42, 3)["status_valid"] == 1

    # status is live: the enabling update shows at the next capture
    control(engine, enable=1, ctx_len=[3] * 16, ctx_start=[0, 5] + [0] * 14)
    fields = captured(engine)
    assert fields["reset_seen"] == 0 and fields["enabled"] == 1
    assert fields["command"] == 0
    assert fields["len"] == [3] * 16 and fields["start"][1] == 5
    assert fields["enable"] == 0 and fields["clear_errors"] == 0

    # counters need no update
    send(engine, 2, elements_with())
    fields = captured(engine)
    assert fields["snapshots"] == 1 and fields["in_use"] == 0b0001
    assert decode_capture(engine.capture(lost=True), 3)["lost"] == 1

    # a core reset shows without an update, and keeps the applied configuration
    engine.core_reset()
    fields = captured(engine)
    assert fields["reset_seen"] == 1 and fields["enabled"] == 0
    assert fields["snapshots"] == 0 and fields["in_use"] == 0
    assert fields["len"] == [3] * 16


def test_capture_while_busy():
    engine = Engine()
    control(engine, enable=1, ctx_len=[2] * 16)
    send(engine, 0, elements_with())
    fields = decode_capture(engine.capture(busy=True, lost=True), 3)
    assert (fields["busy"], fields["lost"], fields["status_valid"]) == (1, 1, 1)
    assert fields["snapshots"] == 1 and fields["enabled"] == 1
    assert engine.capture(busy=True) >> 48 == 0


def test_capture_before_first_copy():
    engine = Engine()
    control(engine, enable=1, ctx_len=[2] * 16)
    send(engine, 0, elements_with())
    image = engine.capture(copied=False)
    assert image & ((1 << 43) - 1) == 0
    assert image >> 48 == engine.capture() >> 48
    assert engine.capture(busy=True, copied=False) == 1 << 47


def test_sticky_error_without_update():
    engine = Engine()
    program(engine, [schedule_lane(1, 0, 0, 0, 1, 1)], [weight_present(0x8000, 0, 0)])
    engine.beat(0, 0, 0)
    assert captured(engine)["err_beat"] == 1
    send(engine, 0, elements_with(e0=(5, 0)))
    fields = captured(engine)
    assert (fields["err_beat"], fields["snapshots"], fields["matrices"]) == (1, 1, 1)
    control(engine, clear_errors=1)
    assert captured(engine)["err_beat"] == 0


def test_table_read_back():
    engine = Engine()
    access(engine, 1, 0, 7, 0xFEDCBA9876543210)
    fields = captured(engine)
    assert (fields["command"], fields["table"], fields["address"]) == (1, 0, 7)
    assert fields["data"] == 0xFEDCBA9876543210
    access(engine, 1, 1, 200, 0x1234_5678_9ABC_DEF0)
    assert engine.weight[200] == 0x9ABCDEF0
    assert captured(engine)["data"] == 0x9ABCDEF0
    access(engine, 2, 0, 7)
    assert captured(engine)["data"] == 0xFEDCBA9876543210
    access(engine, 2, 1, 200)
    assert (captured(engine)["command"], captured(engine)["data"]) == (1, 0x9ABCDEF0)

    # no access keeps the last one, a core reset clears it
    control(engine)
    assert captured(engine)["address"] == 200
    engine.core_reset()
    control(engine)
    fields = captured(engine)
    assert (fields["command"], fields["address"], fields["data"]) == (0, 0, 0)


# ------------------------------------------------------------------------------
# Refusal rules
# ------------------------------------------------------------------------------

def running_engine(base=250, count=26):
    engine = Engine()
    schedule = [schedule_lane(1, 0, 0, 0, int(k == 0), int(k == count - 1)) for k in range(count)]
    program(engine, schedule, [weight_present(0x8000, 0, 0)], base=base, length=2)
    send(engine, 0, elements_with(e0=(1, 0)))
    assert engine.in_use == 0b0001
    return engine


@pytest.mark.parametrize("address, refused", [
    (249, False), (250, True), (255, True), (0, True), (19, True), (20, False)])
def test_schedule_write_refusal(address, refused):
    engine = running_engine()
    before = engine.schedule[address]
    access(engine, 1, 0, address, 0x55)
    fields = captured(engine)
    assert fields["command"] == (2 if refused else 1)
    assert fields["data"] == 0x55
    assert fields["err_refused"] == int(refused)
    assert engine.schedule[address] == (before if refused else 0x55)


def test_zero_count_covers_one_word():
    engine = Engine()
    program(engine, [], [weight_present(0x8000, 0, 0)], base=9, length=1)
    assert engine.count[0] == 0
    send(engine, 0, elements_with())
    access(engine, 1, 0, 9, 1)
    assert engine.err_refused == 1
    access(engine, 1, 0, 10, 1)
    assert captured(engine)["command"] == 1


def test_weight_write_and_read_refusal():
    engine = running_engine()
    access(engine, 1, 1, 63, 1)
    assert captured(engine)["command"] == 2
    access(engine, 1, 1, 64, 1)
    assert captured(engine)["command"] == 1
    access(engine, 2, 1, 0)
    assert captured(engine)["command"] == 1
    access(engine, 2, 0, 250)
    assert captured(engine)["command"] == 1


def test_configuration_change_refusal():
    engine = running_engine()
    control(engine, base=[10, 30, 0, 0], count=[26, 5, 0, 0], ctx_len=[3] * 16)
    assert engine.err_refused == 1
    assert engine.base == [250, 30, 0, 0] and engine.count == [26, 5, 0, 0]
    assert engine.ctx_len == [3] * 16

    # same values are no change
    control(engine, clear_errors=1)
    assert engine.err_refused == 0
    control(engine, base=[250, 30, 0, 0], count=[26, 5, 0, 0])
    assert engine.err_refused == 0

    # a refusal sets the error even when the same update clears errors
    control(engine, count=[27, 5, 0, 0], clear_errors=1)
    assert engine.err_refused == 1


def test_configuration_freed():
    engine = running_engine()
    for _ in range(3):
        send(engine, 0, elements_with(e0=(1, 0)))
    assert engine.in_use == 0
    access(engine, 1, 0, 250, 0)
    assert captured(engine)["command"] == 1

    engine = running_engine()
    control(engine, enable=0)
    assert engine.in_use == 0b0001
    control(engine, enable=1)
    assert engine.in_use == 0
    access(engine, 1, 1, 0, 0)
    assert captured(engine)["command"] == 1

    engine = running_engine()
    engine.core_reset()
    access(engine, 1, 1, 0, 0)
    assert captured(engine)["command"] == 1


# ------------------------------------------------------------------------------
# Beat rules
# ------------------------------------------------------------------------------

def test_beat_rules():
    engine = Engine()
    program(engine, [schedule_lane(1, 0, 0, 0, 1, 1)], [weight_present(0x8000, 0, 0)])
    beats = snapshot_beats(0, elements_with(e0=(2, 0)))

    # beat without a first
    engine.beat(*beats[1])
    assert (engine.err_beat, engine.snapshots) == (1, 0)

    # restart after a partial snapshot
    control(engine, clear_errors=1)
    engine.beat(*beats[0])
    engine.beat(*beats[1])
    for beat in beats:
        engine.beat(*beat)
    assert (engine.err_beat, engine.snapshots, engine.matrices) == (1, 1, 1)

    # a core reset drops beats until a first beat
    control(engine, clear_errors=1)
    engine.beat(*beats[0])
    engine.core_reset()
    control(engine, enable=1)
    engine.beat(*beats[1])
    engine.beat(*beats[2])
    assert (engine.err_beat, engine.snapshots) == (1, 0)


def test_context_rules():
    engine = Engine(2)
    program(engine, [schedule_lane(1, 0, 0, 0, 1, 1)], [weight_present(0x8000, 0, 0)], ctx=9)
    send(engine, 10, elements_with())
    assert (engine.err_context, engine.err_beat, engine.snapshots) == (1, 0, 0)
    send(engine, 15, elements_with())
    assert engine.snapshots == 0
    send(engine, 9, elements_with())
    assert (engine.snapshots, engine.matrices, engine.err_beat) == (1, 1, 0)

    engine = Engine(3)
    control(engine, enable=1)
    send(engine, 15, elements_with())
    assert (engine.err_context, engine.snapshots) == (0, 1)
