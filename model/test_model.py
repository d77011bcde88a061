import os
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import dne_model as model


def half_even(total, shift):
    return round(Fraction(total, 1 << shift))


# requantization

@pytest.mark.parametrize("shift", range(1, 32))
def test_ties_round_to_even(shift):
    half = 1 << (shift - 1)
    for quotient in (-5, -4, -1, 0, 1, 2, 3, 254, 255):
        total = quotient * (1 << shift) + half
        if model.INT32_MIN <= total <= model.INT32_MAX:
            expected = quotient if quotient % 2 == 0 else quotient + 1
            assert int(model.requantize(total, shift)) == expected
            assert model.is_tie(total, shift)


def test_requantize_against_fractions():
    rng = np.random.default_rng(7)
    totals = np.concatenate([
        rng.integers(model.INT32_MIN, model.INT32_MAX, 2000, endpoint=True),
        rng.integers(-4096, 4096, 2000),
        np.array([model.INT32_MIN, model.INT32_MIN + 1, -1, 0, 1, model.INT32_MAX - 1, model.INT32_MAX]),
    ])
    for shift in range(32):
        rounded = model.requantize(totals, shift)
        expected = [half_even(int(total), shift) for total in totals]
        assert rounded.tolist() == expected


def test_shift_zero_keeps_value():
    totals = np.array([model.INT32_MIN, -3, 0, 7, model.INT32_MAX])
    assert model.requantize(totals, 0).tolist() == totals.tolist()
    assert not model.is_tie(totals, 0).any()


def test_shift_31_extremes():
    assert int(model.requantize(model.INT32_MIN, 31)) == -1
    assert int(model.requantize(-(1 << 30), 31)) == 0
    assert int(model.requantize(-(1 << 30) - 1, 31)) == -1
    assert int(model.requantize(1 << 30, 31)) == 0
    assert int(model.requantize((1 << 30) + 1, 31)) == 1
    assert int(model.requantize(model.INT32_MAX, 31)) == 1


def test_output_clamps():
    values = np.array([-70000, -32769, -32768, -1, 0, 255, 256, 32767, 32768])
    assert model.relu8(values).tolist() == [0, 0, 0, 0, 0, 255, 255, 255, 255]
    assert model.sat16(values).tolist() == [-32768, -32768, -32768, -1, 0, 255, 256, 32767, 32767]


# accumulator

def test_accumulator_saturates_from_artificial_total():
    assert int(model.accumulate(model.INT32_MAX - 5, 10)) == model.INT32_MAX
    assert int(model.accumulate(model.INT32_MIN + 5, -10)) == model.INT32_MIN
    assert int(model.accumulate(model.INT32_MAX, 0)) == model.INT32_MAX
    totals = model.accumulate(np.array([model.INT32_MAX - 100, model.INT32_MIN + 100, 0]),
                              np.array([1 << 24, -(1 << 24), 1 << 24]))
    assert totals.tolist() == [model.INT32_MAX, model.INT32_MIN, 1 << 24]


def test_accumulator_saturates_at_every_step():
    total = 0
    for dot in (1 << 30, 1 << 30, -(1 << 30)):
        total = int(model.accumulate(total, dot))
    assert total == model.INT32_MAX - (1 << 30)


def test_tile_long_run_saturates_and_recovers():
    voxels = sum(0x8000 << (16 * tap) for tap in range(4))
    rise = sum((0x80 << (8 * (2 * tap + 1))) for tap in range(4))
    fall = sum((0x7f << (8 * (2 * tap + 1))) for tap in range(4))
    lines = [("tap", 1, int(cycle == 0), 0, 1, 24, voxels, rise) for cycle in range(140)]
    lines += [("tap", 1, 0, int(cycle == 9), 1, 24, voxels, fall) for cycle in range(10)]
    expected = int(model.requantize(model.INT32_MAX - 10 * 4 * 127 * 128 * 256, 24))
    assert model.tile_results(lines) == [expected]
    assert expected == 118


# layer one byte split

def test_byte_split_matches_direct_product_for_every_voxel():
    voxels = np.arange(-32768, 32768, dtype=np.int64)
    for weight in (-128, -127, -1, 0, 1, 2, 85, 127):
        split = model.layer_one_dot(voxels >> 8, voxels & 0xff, weight)
        assert np.array_equal(split, voxels * weight)


def test_tile_pair_rule_matches_direct_product():
    rng = np.random.default_rng(11)
    for _ in range(500):
        voxels = rng.integers(-32768, 32768, 4)
        weights = rng.integers(-128, 128, 4)
        act = sum((int(value) & 0xffff) << (16 * tap) for tap, value in enumerate(voxels))
        pairs = [int(weights[m // 2]) for m in range(8)]
        assert model.tile_dot(1, act, pairs) == int(np.dot(voxels, weights))


def direct_layer_one(volume, w1):
    planes = volume.shape[0] - 2
    total = np.zeros((planes, 20, 20, 16), dtype=np.int64)
    for tap in range(27):
        dz, dy, dx = model.tap_offsets(tap)
        total += volume[dz:dz + planes, dy:dy + 20, dx:dx + 20, None] * w1[:, tap]
    return total


def test_layer_one_sums_match_direct_products():
    rng = np.random.default_rng(12)
    volume = rng.integers(-32768, 32768, (4, 22, 22))
    volume[0, 0, :] = -32768
    volume[1, 5, :] = 32767
    w1 = rng.integers(-128, 128, (16, 27))
    w1[0, :] = -128
    w1[1, :] = 127
    assert np.array_equal(model.layer_one_sums(volume, w1), direct_layer_one(volume, w1))


# whole brick against a plain convolution

def direct_features(features, weights):
    planes = features.shape[0] - 2
    width = features.shape[1] - 2
    total = np.zeros((planes, width, width, weights.shape[0]), dtype=np.int64)
    for tap in range(27):
        dz, dy, dx = model.tap_offsets(tap)
        patch = features[dz:dz + planes, dy:dy + width, dx:dx + width, :]
        total += np.einsum("pyxc,oc->pyxo", patch, weights[:, :, tap])
    return total


def test_brick_matches_plain_convolution():
    rng = np.random.default_rng(13)
    volume = rng.integers(-20000, 20000, (8, 22, 22))
    w1 = rng.integers(-128, 128, (16, 27))
    w2 = rng.integers(-128, 128, (16, 16, 27))
    w3 = rng.integers(-128, 128, (16, 27))
    shifts = (15, 11, 5)
    first = model.relu8(model.requantize(direct_layer_one(volume, w1), shifts[0]))
    second = model.relu8(model.requantize(direct_features(first, w2), shifts[1]))
    third = model.sat16(model.requantize(direct_features(second, w3[None])[..., 0], shifts[2]))
    expected = model.sat16(third + volume[3:5, 3:19, 3:19])
    assert np.array_equal(model.brick_outputs(volume, (w1, w2, w3), shifts), expected)


def test_feature_cycles_cover_every_tap_and_group_once():
    seen = [model.feature_cycle(cycle) for cycle in range(54)]
    assert sorted(seen) == [(tap, group) for tap in range(27) for group in range(2)]
    assert seen[:7] == [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (3, 0)]


# weight memory

def random_weight_set(seed):
    rng = np.random.default_rng(seed)
    return (rng.integers(-128, 128, (16, 27)), rng.integers(-128, 128, (16, 16, 27)),
            rng.integers(-128, 128, (16, 27)))


def test_weight_words_round_trip():
    weights = random_weight_set(14)
    decoded = model.decode_weights(model.weight_words(*weights))
    for original, back in zip(weights, decoded):
        assert np.array_equal(original, back)


def test_weight_word_positions():
    w1, w2, w3 = (np.zeros((16, 27), dtype=np.int64), np.zeros((16, 16, 27), dtype=np.int64),
                  np.zeros((16, 27), dtype=np.int64))

    # run 1, cycle 3 is slot 10, word 5 low half, lane 2 tap slot 1
    w1[4 * 1 + 2][4 * 3 + 1] = -2
    words = model.weight_words(w1, w2, w3)
    assert words[5] == 0xfe << 72
    w1[:] = 0

    # cycle 13 of run 3 is tap 6, group 1, lane 1 multiplier 5
    w2[4 * 3 + 1][8 + 5][6] = 0x5a
    words = model.weight_words(w1, w2, w3)
    assert words[14 + 54 * 3 + 13] == 0x5a << (8 * 13)
    w2[:] = 0

    # cycle 53 is tap 26, group 1, quarter 1 of word 243
    w3[8 + 7][26] = 127
    words = model.weight_words(w1, w2, w3)
    assert words[243] == 0x7f << (64 + 56)
    assert all(word == 0 for index, word in enumerate(words) if index != 243)


def test_tap_27_and_spare_quarters_stay_zero():
    w1, w2, w3 = random_weight_set(15)
    words = model.weight_words(np.full_like(w1, -1), w2, np.full_like(w3, -1))
    for slot in (6, 13, 20, 27):
        word, half = divmod(slot, 2)
        for lane in range(4):
            assert (words[word] >> (128 * half + 32 * lane + 24)) & 0xff == 0
    assert words[243] >> 128 == 0


# port model

def config(depth=1, shifts=(14, 9, 4), last=1):
    return [("beat", last, model.config_header(depth, shifts))]


def weights_packet(weights, last_at=None, cut=None):
    beats = [model.header(model.TYPE_WEIGHTS)] + model.weight_beats(model.weight_words(*weights))
    if cut is not None:
        beats = beats[:cut + 1]
    last_at = len(beats) - 1 if last_at is None else last_at
    return [("beat", int(index == last_at), data) for index, data in enumerate(beats)]


def plane_packet(voxels, last_at=None, cut=None):
    beats = [model.header(model.TYPE_PLANE)] + model.plane_beats(voxels)
    if cut is not None:
        beats = beats[:cut + 1]
    last_at = len(beats) - 1 if last_at is None else last_at
    return [("beat", int(index == last_at), data) for index, data in enumerate(beats)]


STATUS = [("beat", 1, model.header(model.TYPE_STATUS))]


def replies(items):
    outputs, _ = model.expected_outputs(items)
    return [(item[1], item[2]) for item in outputs if item[0] == "status"]


def results(items):
    outputs, _ = model.expected_outputs(items)
    return [item for item in outputs if item[0] == "result"]


def errors_of(word):
    return (word >> 8) & 0xff


def test_status_after_reset_is_zero():
    assert replies([("reset", 8)] + STATUS) == [(model.MASK64, 0)]


def test_reset_below_minimum_is_refused():
    with pytest.raises(ValueError):
        model.expected_outputs([("reset", 7)])


def test_bad_sync_drops_through_tlast():
    items = [("beat", 0, 0x1234 << 48 | 1 << 44)] + config() + STATUS
    (mask, word), = replies(items)
    assert errors_of(word) == 1
    assert word & model.STATUS_CONFIG == 0


def test_unknown_types():
    for kind in (0, 5, 15):
        (_, word), = replies([("beat", 1, model.header(kind))] + STATUS)
        assert errors_of(word) == 1


def test_config_and_status_need_tlast():
    items = config(last=0) + config() + [("beat", 0, model.header(model.TYPE_STATUS))] + STATUS + STATUS
    (_, word), = replies(items)
    assert errors_of(word) == 2
    assert word & model.STATUS_CONFIG == 0


def test_depth_zero_is_an_error():
    (_, word), = replies(config(depth=0) + STATUS)
    assert errors_of(word) == 1
    assert word & model.STATUS_CONFIG == 0
    (_, word), = replies(config() + config(depth=0) + STATUS)
    assert errors_of(word) == 1
    assert word & model.STATUS_CONFIG == 1


def test_weights_early_and_missing_tlast():
    weights = random_weight_set(16)
    (_, word), = replies(config() + weights_packet(weights) + STATUS)
    assert errors_of(word) == 0 and word & model.STATUS_WEIGHTS
    (_, word), = replies(config() + weights_packet(weights) + weights_packet(weights, cut=300) + STATUS)
    assert errors_of(word) == 1 and not word & model.STATUS_WEIGHTS
    (_, word), = replies(weights_packet(weights) + [("beat", 1, model.header(model.TYPE_WEIGHTS))] + STATUS)
    assert errors_of(word) == 1 and not word & model.STATUS_WEIGHTS

    # the status request is swallowed by the drop after the missing tlast
    items = weights_packet(weights, last_at=-1) + STATUS + STATUS
    (_, word), = replies(items)
    assert errors_of(word) == 1 and not word & model.STATUS_WEIGHTS


def test_plane_errors_and_brick_open_errors():
    weights = random_weight_set(17)
    voxels = np.arange(484).reshape(22, 22)
    (_, word), = replies(config() + plane_packet(voxels) + STATUS)
    assert errors_of(word) == 1 and not word & model.STATUS_OPEN

    base = config() + weights_packet(weights)
    (_, word), = replies(base + plane_packet(voxels, cut=50) + STATUS)
    assert errors_of(word) == 1 and not word & model.STATUS_OPEN
    (_, word), = replies(base + plane_packet(voxels, last_at=-1) + STATUS + STATUS)
    assert errors_of(word) == 1 and not word & model.STATUS_OPEN

    opened = base + plane_packet(voxels)
    (_, word), = replies(opened + STATUS)
    assert errors_of(word) == 0 and word & model.STATUS_OPEN
    (_, word), = replies(opened + config(depth=3) + weights_packet(random_weight_set(18)) + STATUS)
    assert errors_of(word) == 2 and word & model.STATUS_OPEN and word & model.STATUS_WEIGHTS


def test_error_count_saturates():
    items = [("beat", 1, 0)] * 300 + STATUS
    (_, word), = replies(items)
    assert errors_of(word) == 255


def test_brick_through_port():
    rng = np.random.default_rng(19)
    weights = random_weight_set(20)
    weights = tuple(np.clip(w // 4, -128, 127) for w in weights)
    volume = rng.integers(-30000, 30000, (8, 22, 22))
    shifts = (16, 11, 6)
    items = [("reset", 8)] + config(2, shifts) + weights_packet(weights)
    for voxels in volume:
        items += plane_packet(voxels)
    items += [("drain", None), ("wait", 100)] + STATUS
    outputs, _ = model.expected_outputs(items)
    beats = [item for item in outputs if item[0] == "result"]
    expected = model.brick_outputs(volume, weights, shifts)
    assert len(beats) == 128
    for output in range(2):
        plane = beats[64 * output:64 * output + 64]
        assert [item[1] for item in plane] == [0] * 63 + [1]
        assert np.array_equal(model.unpack_voxels([item[2] for item in plane], 16), expected[output])
    (mask, word), = [(item[1], item[2]) for item in outputs if item[0] == "status"]
    assert mask == model.MASK64
    assert word == model.status_word(216 * 84, 84, 0, False, False, True, True)


def test_reset_mid_plane_counts_one_error():
    weights = random_weight_set(21)
    volume = np.random.default_rng(22).integers(-1000, 1000, (7, 22, 22))
    items = [("reset", 8)] + config() + weights_packet(weights)
    cut = plane_packet(volume[0])
    items += cut[:61] + [("reset", 8)] + cut[61:] + STATUS
    (_, word), = replies(items)
    assert word == model.status_word(0, 0, 1, False, False, False, False)


def test_tile_layer_three_packs_lane_zero():
    act = sum(255 << (8 * m) for m in range(8))
    wgt = sum(0x7f << (8 * m) for m in range(32))
    lines = [("tap", 1, int(cycle == 0), int(cycle == 53), 3, 0, act, wgt) for cycle in range(54)]
    lines.insert(10, ("tap", 0, 1, 1, 1, 3, 0, 0))
    assert model.tile_results(lines) == [0x00007fff]


# tile runs built from the weight memory against the layer model

def test_tile_runs_from_weight_memory_match_layers():
    rng = np.random.default_rng(23)
    w1, w2, w3 = random_weight_set(24)
    words = model.weight_words(w1, w2, w3)
    volume = rng.integers(-32768, 32768, (7, 22, 22))
    shifts = (15, 10, 4)
    first = model.relu8(model.requantize(model.layer_one_sums(volume, w1), shifts[0]))
    second = model.relu8(model.requantize(model.feature_sums(first, w2), shifts[1]))
    third = model.sat16(model.requantize(model.feature_sums(second, w3[None])[..., 0], shifts[2]))
    y, x = 4, 9

    for run in range(4):
        lines = []
        for cycle in range(7):
            slot = run * 7 + cycle
            half = (words[slot // 2] >> (128 * (slot % 2))) & ((1 << 128) - 1)
            act = 0
            wgt = 0
            for tap_slot in range(4):
                tap = 4 * cycle + tap_slot
                if tap < 27:
                    dz, dy, dx = model.tap_offsets(tap)
                    act |= (int(volume[dz, y + dy, x + dx]) & 0xffff) << (16 * tap_slot)
                for lane in range(4):
                    weight = (half >> (32 * lane + 8 * tap_slot)) & 0xff
                    wgt |= (weight | weight << 8) << (8 * (8 * lane + 2 * tap_slot))
            lines.append(("tap", 1, int(cycle == 0), int(cycle == 6), 1, shifts[0], act, wgt))
        result, = model.tile_results(lines)
        assert [(result >> (8 * lane)) & 0xff for lane in range(4)] == first[0, y, x, 4 * run:4 * run + 4].tolist()

    for run in range(4):
        lines = []
        for cycle in range(54):
            tap, group = model.feature_cycle(cycle)
            dz, dy, dx = model.tap_offsets(tap)
            act = sum(int(value) << (8 * m) for m, value in enumerate(first[dz, y + dy, x + dx, 8 * group:8 * group + 8]))
            lines.append(("tap", 1, int(cycle == 0), int(cycle == 53), 2, shifts[1], act, words[14 + 54 * run + cycle]))
        result, = model.tile_results(lines)
        assert [(result >> (8 * lane)) & 0xff for lane in range(4)] == second[0, y, x, 4 * run:4 * run + 4].tolist()

    lines = []
    for cycle in range(54):
        tap, group = model.feature_cycle(cycle)
        dz, dy, dx = model.tap_offsets(tap)
        act = sum(int(value) << (8 * m) for m, value in enumerate(second[dz, y + dy, x + dx, 8 * group:8 * group + 8]))
        wgt = (words[230 + cycle // 4] >> (64 * (cycle % 4))) & model.MASK64
        lines.append(("tap", 1, int(cycle == 0), int(cycle == 53), 3, shifts[2], act, wgt))
    result, = model.tile_results(lines)
    assert result == int(third[0, y, x]) & 0xffff
