# Reference model tests

import random
import re
from fractions import Fraction
from pathlib import Path

import pytest

import pac_fp as fp
import pac_vectors
from pac_fp import Value, ZERO, HIDDEN, float_bits as f, bits_float
from pac_model import (
    Config, Unit, Entry, PolygonVertex, ProtocolError, TriangleRecord,
    pack_vertex, pack_slot_word, unpack_output, clip_triangle, clip_pass, cut_vertex,
    vertex_distance, intake, classify, id_value, ONE, ADDRESS_ID,
    TOPOLOGY_LIST, TOPOLOGY_STRIP, TOPOLOGY_FAN,
    CODE_STRIP_START, CODE_STRIP_START_FLIP, CODE_STRIP_CONTINUE, CODE_FAN_START,
    CODE_FAN_CONTINUE,
)

NAN = 0x7FC00000
INFINITY = 0x7F800000
UNIT_GUARD = Config(guard_x=f(1.0), guard_y=f(1.0))


def vertex(slot, x, y, z=0.5, w=1.0, distances=(1.0, 1.0, 1.0, 1.0), handle=None):
    words = [value if isinstance(value, int) else f(value) for value in (x, y, z, w)]
    user = [value if isinstance(value, int) else f(value) for value in distances]
    return pack_vertex(*words, distances=user, handle=slot + 100 if handle is None else handle,
                       slot=slot)


def feed(unit, slots, topology, restart_first=True, release=False):
    for index, slot in enumerate(slots):
        restart = restart_first and index == 0
        unit.word(pack_slot_word(slot, release=release, restart=restart, topology=topology))


def outputs(unit):
    return [unpack_output(bits) for bits in unit.outputs]


def value_of(number):
    return fp.decode(f(number))


def random_value(rng, spread=40):
    return Value(rng.getrandbits(1), rng.randint(-spread, spread), HIDDEN | rng.getrandbits(23))


# Binary32 decode and encode

def test_decode_flushes_subnormals_and_negative_zero():
    assert fp.decode(0x00000001) == ZERO
    assert fp.decode(0x807FFFFF) == ZERO
    assert fp.decode(0x80000000) == ZERO
    assert fp.encode(fp.decode(0x80000000)) == 0


def test_decode_exponent_field_255_as_128():
    assert fp.decode(INFINITY) == Value(0, 128, HIDDEN)
    assert fp.decode(0xFFC00001) == Value(1, 128, HIDDEN | 0x400001)


def test_encode_range_limits():
    assert fp.encode(Value(0, 128, HIDDEN)) == INFINITY
    assert fp.encode(Value(1, 300, HIDDEN + 5)) == 0xFF800000
    assert fp.encode(Value(1, -127, HIDDEN + 5)) == 0
    assert fp.encode(Value(0, -126, HIDDEN)) == 0x00800000
    assert fp.encode(Value(1, 127, (1 << 24) - 1)) == 0xFF7FFFFF


def test_normal_round_trip():
    rng = random.Random(1)
    for _ in range(2000):
        bits = rng.getrandbits(32)
        if 0 < (bits >> 23) & 0xFF < 255:
            assert fp.encode(fp.decode(bits)) == bits


# Rounding

def test_add_ties_to_even():
    one = value_of(1.0)
    half_ulp = value_of(2.0 ** -24)
    assert fp.add(one, half_ulp) == one
    odd = value_of(1.0 + 2.0 ** -23)
    assert fp.add(odd, half_ulp) == value_of(1.0 + 2.0 ** -22)
    assert fp.add(fp.negate(odd), fp.negate(half_ulp)) == value_of(-(1.0 + 2.0 ** -22))
    assert fp.sub(one, value_of(2.0 ** -25)) == one
    assert fp.sub(one, value_of(3 * 2.0 ** -25)) == value_of(1.0 - 2.0 ** -23)
    assert fp.add(value_of(2.0 ** 24), value_of(1.0)) == value_of(2.0 ** 24)
    assert fp.add(value_of(2.0 ** 24 + 2), value_of(1.0)) == value_of(2.0 ** 24 + 4)


def test_mul_ties_to_even():
    step = 2.0 ** -12
    assert fp.mul(value_of(1 + step), value_of(1 + step)) == value_of(1 + 2 * step)
    assert fp.mul(value_of(1 + step), value_of(1 + 3 * step)) == value_of(1 + 4 * step + 2.0 ** -22)


def test_exact_zero_and_zero_operands():
    x = value_of(3.25)
    assert fp.add(x, fp.negate(x)) == ZERO
    assert fp.sub(x, x).sign == 0
    assert fp.mul(ZERO, x) == ZERO
    assert fp.mul(x, fp.decode(0x80000000)) == ZERO


def test_add_and_mul_match_exact_rounding():
    rng = random.Random(2)
    for trial in range(20000):
        a = random_value(rng)
        b = random_value(rng)
        if trial % 4 == 0:
            b = Value(rng.getrandbits(1), a.exponent - rng.randint(0, 30), b.significand)
        exact_sum = fp.to_fraction(a) + fp.to_fraction(b)
        assert fp.add(a, b) == fp.from_fraction(exact_sum), (a, b)
        assert fp.mul(a, b) == fp.from_fraction(fp.to_fraction(a) * fp.to_fraction(b)), (a, b)


def test_wide_exponent_does_not_overflow():
    big = value_of(3e38)
    guard = value_of(4.0)
    distance = fp.sub(fp.mul(guard, big), fp.negate(big))
    assert distance.exponent > 127
    assert fp.encode(distance) == INFINITY
    difference = fp.sub(value_of(-3e38), value_of(3e38))
    assert fp.to_fraction(difference) == -2 * Fraction(bits_float(f(3e38)))


# Reciprocal

def test_recip_table_range():
    assert fp.recip_table(0) == 1022
    assert fp.recip_table(255) == 513


def test_recip_error_bound_every_significand():
    print("checking all 2^23 significands")
    limit = 1 << 47
    worst = 0
    smallest = largest = fp.recip_significand(1 << 23)
    for significand in range(1 << 23, 1 << 24):
        estimate = fp.recip_significand(significand)
        error = limit - estimate * significand
        assert error >= 0, significand
        worst = max(worst, error)
        smallest = min(smallest, estimate)
        largest = max(largest, estimate)
    assert worst < 1 << 30
    assert 1 << 22 <= smallest and largest < 1 << 24
    print(f"worst relative error 2^{Fraction(worst, limit).numerator.bit_length() - 48}")


def test_recip_value_below_exact():
    rng = random.Random(3)
    for _ in range(5000):
        x = random_value(rng, spread=200)
        result = fp.recip(x)
        assert HIDDEN <= result.significand < 1 << 24
        assert result.sign == x.sign
        exact = 1 / fp.to_fraction(x)
        approximate = fp.to_fraction(result)
        assert abs(approximate) <= abs(exact)
        assert (abs(exact) - abs(approximate)) / abs(exact) < Fraction(1, 1 << 17)


def test_recip_of_powers_of_two():
    assert fp.to_fraction(fp.recip(value_of(1.0))) < 1
    assert fp.to_fraction(fp.recip(value_of(1.0))) > 1 - Fraction(1, 1 << 17)
    with pytest.raises(ZeroDivisionError):
        fp.recip(ZERO)


# Plane distances

def test_both_zeros_are_inside():
    assert fp.is_inside(fp.decode(0))
    assert fp.is_inside(fp.decode(0x80000000))
    assert not fp.is_inside(value_of(-1e-30))


def test_plane_distances():
    config = Config(guard_x=f(2.0), guard_y=f(3.0))
    words = [f(value) for value in (1.5, -2.0, 0.25, 1.0, -1.0, 2.0, 0.0, -0.0)]
    expected = [1.25, 0.75, 3.5, 0.5, 1.0, 5.0, -1.0, 2.0, 0.0, 0.0]
    for plane, value in enumerate(expected):
        assert fp.to_fraction(vertex_distance(words, plane, config)) == Fraction(value), plane
    near = vertex_distance(words, 0, Config(depth_zero_one=True))
    assert fp.to_fraction(near) == Fraction(0.25)


def test_outcode_uses_enables_and_depth_mode():
    bits = vertex(0, 5.0, 0.0, z=-0.5, w=1.0, distances=(-1.0, 1.0, 1.0, 1.0))
    assert intake(bits, Config(plane_enable=0x3FF)).outcode == 0b0001001000
    assert intake(bits, Config(plane_enable=0x3FF, depth_zero_one=True)).outcode == 0b0001001001
    assert intake(bits, Config(plane_enable=0x3F)).outcode == 0b0000001000


# Cut vertices

def polygon_vertex(x, y, z, w, distances=(0.0, 0.0, 0.0, 0.0), weights=(0, 0)):
    return PolygonVertex(tuple(f(value) for value in (x, y, z, w) + tuple(distances)) + weights)


def test_cut_parameter_within_zero_to_half():
    rng = random.Random(4)
    for _ in range(5000):
        inside = Value(0, rng.randint(-30, 30), HIDDEN | rng.getrandbits(23))
        outside = Value(1, rng.randint(-30, 30), HIDDEN | rng.getrandbits(23))
        if rng.random() < 0.05:
            inside = ZERO
        if rng.random() < 0.05:
            outside = Value(1, inside.exponent, inside.significand) if not inside.zero else outside
        if fp.magnitude_less(outside, inside):
            near, far = outside, inside
        else:
            near, far = inside, outside
        t = fp.to_fraction(fp.cut_parameter(near, far))
        assert 0 <= t <= Fraction(1, 2), (near, far)


def test_equal_magnitudes_cut_from_inside():
    config = Config(plane_enable=1, depth_zero_one=True)
    inside = polygon_vertex(1.0, 0.0, 0.5, 1.0)
    outside = polygon_vertex(3.0, 0.0, -0.5, 1.0)
    forward = cut_vertex(inside, outside, value_of(0.5), value_of(-0.5))
    backward = cut_vertex(outside, inside, value_of(-0.5), value_of(0.5))
    assert forward.words == backward.words

    # The reciprocal of 1.0 is just below 1.0, so t < 0.5 and x shows which end was P
    assert 1.99999 < bits_float(forward.words[0]) < 2.0
    assert bits_float(forward.words[2]) > 0.0


def test_shared_edge_cut_identically_in_strip():
    config = Config(depth_zero_one=True)
    unit = Unit(config)
    unit.vertex(vertex(0, 0.5, -0.5, z=0.5))
    unit.vertex(vertex(1, 0.2, 0.0, z=0.1))
    unit.vertex(vertex(2, -0.5, 0.0, z=-0.2))
    unit.vertex(vertex(3, 0.1, 0.6, z=0.4))
    feed(unit, [0, 1, 2, 3], TOPOLOGY_STRIP)
    assert [record.kind for record in unit.triangles] == ["clip", "clip"]

    first, second = unit.triangles
    fans = outputs(unit)
    first_cuts = {(v.x, v.y, v.z, v.w) for v in fans[:first.outputs] if v.cut}
    second_cuts = {(v.x, v.y, v.z, v.w) for v in fans[first.outputs:] if v.cut}
    shared = first_cuts & second_cuts
    assert len(shared) == 1

    # Interpolating from the start of each walk would not agree
    v2 = polygon_vertex(0.2, 0.0, 0.1, 1.0)
    v3 = polygon_vertex(-0.5, 0.0, -0.2, 1.0)
    d2 = vertex_distance(v2.words, 0, config)
    d3 = vertex_distance(v3.words, 0, config)
    t = fp.cut_parameter(d3, d2)
    from_v3 = tuple(fp.encode(fp.interpolate(t, fp.decode(a), fp.decode(b)))
                    for a, b in zip(v3.words[:4], v2.words[:4]))
    assert from_v3 not in shared
    assert shared == {cut_vertex(v2, v3, d2, d3).words[:4]}


def test_shared_edges_random():
    rng = random.Random(5)
    config = Config(plane_enable=0x3FF, guard_x=f(1.5), guard_y=f(1.5))
    for _ in range(2000):
        a = polygon_vertex(*[rng.uniform(-4, 4) for _ in range(4)],
                           distances=[rng.uniform(-2, 2) for _ in range(4)])
        b = polygon_vertex(*[rng.uniform(-4, 4) for _ in range(4)],
                           distances=[rng.uniform(-2, 2) for _ in range(4)])
        plane = rng.randrange(10)
        da = vertex_distance(a.words, plane, config)
        db = vertex_distance(b.words, plane, config)
        if fp.is_inside(da) == fp.is_inside(db):
            continue
        assert cut_vertex(a, b, da, db).words == cut_vertex(b, a, db, da).words


def test_near_plane_cut_from_smaller_magnitude_endpoint():
    config = Config(plane_enable=1, depth_zero_one=True)
    inside = polygon_vertex(0.0, 0.0, 1048576.0, 1048576.0)
    outside = polygon_vertex(0.0, 0.0, -1.0234375, -1.015625)
    d_in = vertex_distance(inside.words, 0, config)
    d_out = vertex_distance(outside.words, 0, config)
    cut = cut_vertex(inside, outside, d_in, d_out)
    w = bits_float(cut.words[3])
    print(f"cut z {bits_float(cut.words[2])!r} w {w!r}")
    assert w > 0
    exact_t = Fraction(1.0234375) / (Fraction(1.0234375) + 1048576)
    exact_w = Fraction(-1.015625) + exact_t * (1048576 + Fraction(1.015625))
    assert abs(Fraction(w) - exact_w) < Fraction(1, 1 << 16)

    # The inside-endpoint rule loses w to cancellation on this edge
    t = fp.cut_parameter(d_in, d_out)
    wrong = fp.interpolate(t, fp.decode(inside.words[3]), fp.decode(outside.words[3]))
    assert abs(fp.to_fraction(wrong) - exact_w) > 1


def test_pass_emits_at_most_one_more_vertex():
    config = Config(plane_enable=0x40)
    polygon = [polygon_vertex(0.0, 0.0, 0.0, 1.0, distances=(d, 0.0, 0.0, 0.0))
               for d in (1.0, -1.0, 1.0, -1.0)]
    result, cuts = clip_pass(polygon, 6, config)
    assert len(result) == 5
    assert cuts == 3
    assert [vertex.cut for vertex in result] == [False, True, True, False, True]


def test_cut_edge_flags():
    config = Config(plane_enable=1, depth_zero_one=True)
    triangle = [vertex(0, 0.0, 0.0, z=0.5), vertex(1, 1.0, 0.0, z=0.5), vertex(2, 0.0, 1.0, z=-0.5)]
    fan = [unpack_output(bits) for bits in clip_triangle(triangle, 1, config, False)]
    assert [(v.cut, v.edge) for v in fan] == [(0, 1), (0, 1), (1, 0), (1, 1)]
    assert [v.handle for v in fan] == [100, 101, 102, 102]
    assert [v.code for v in fan] == [CODE_FAN_START] + [CODE_FAN_CONTINUE] * 3
    assert all(v.clipped and not v.stale for v in fan)
    assert abs(bits_float(fan[2].b1) - 0.5) < 2.0 ** -16
    assert abs(bits_float(fan[2].b2) - 0.5) < 2.0 ** -16
    assert fan[3].b1 == 0 and abs(bits_float(fan[3].b2) - 0.5) < 2.0 ** -16


def test_vanishing_polygon_gives_empty_fan():
    unit = Unit(Config(plane_enable=0x7F, guard_x=f(1.0), guard_y=f(1.0)))
    unit.vertex(vertex(0, -2.0, 0.5, distances=(1.0, 1.0, 1.0, 1.0)))
    unit.vertex(vertex(1, -0.5, 2.0, distances=(-1.0, 1.0, 1.0, 1.0)))
    unit.vertex(vertex(2, -2.0, 2.0, distances=(1.0, 1.0, 1.0, 1.0)))
    feed(unit, [0, 1, 2], TOPOLOGY_LIST)
    record = unit.triangles[0]
    assert record.kind == "clip"
    assert record.mask == 0b1100100
    assert record.outputs == 0
    assert record.interpolated == 2
    assert unit.outputs == []
    assert unit.counters[6] == 1


def test_stale_with_no_plane_gives_source_fan():
    unit = Unit()
    for slot in range(3):
        unit.vertex(vertex(slot, 0.1 * slot, 0.2, z=-5.0 if slot == 0 else 0.5))
    unit.commit(Config(plane_enable=0))
    feed(unit, [0, 1, 2], TOPOLOGY_LIST)
    fan = outputs(unit)
    assert unit.triangles[0].kind == "clip"
    assert unit.triangles[0].mask == 0
    assert [v.code for v in fan] == [CODE_FAN_START, CODE_FAN_CONTINUE, CODE_FAN_CONTINUE]
    assert [(v.b1, v.b2) for v in fan] == [(0, 0), (ONE, 0), (0, ONE)]
    assert all(v.clipped and v.stale and v.edge and not v.cut for v in fan)
    assert fan[0].z == f(-5.0)


# Classification

def test_nonfinite_rejected_before_outcodes():
    unit = Unit()
    unit.vertex(vertex(0, 0.0, 0.0, z=-5.0))
    unit.vertex(vertex(1, NAN, 0.0, z=-5.0))
    unit.vertex(vertex(2, 0.0, 0.0, z=-5.0))
    feed(unit, [0, 1, 2], TOPOLOGY_LIST)
    assert unit.triangles[0].kind == "nonfinite"
    assert unit.counters[4:6] == [0, 1]


def test_nonfinite_user_distance_only_when_enabled():
    bits = [vertex(0, 0.0, 0.0), vertex(1, 1.0, 0.0, distances=(INFINITY, 1.0, 1.0, 1.0)),
            vertex(2, 0.0, 1.0)]
    for enable, kind in ((0x3F, "accept"), (0x7F, "nonfinite"), (0x3BF, "accept")):
        config = Config(plane_enable=enable)
        entries = [intake(value, config) for value in bits]
        assert classify(entries, config)[0] == kind, enable


def test_classification_order():
    config = Config(guard_x=f(1.0), guard_y=f(1.0))
    inside = [intake(vertex(slot, 0.1, 0.1), config) for slot in range(3)]
    assert classify(inside, config) == ("accept", 0, False)
    outside = [intake(vertex(slot, 2.0, 0.1 * slot), config) for slot in range(3)]
    assert classify(outside, config) == ("reject", 0, False)
    crossing = [inside[0], outside[1], intake(vertex(2, 0.1, 3.0), config)]
    assert classify(crossing, config) == ("clip", 0b101000, False)
    stale = [replace_stale(outside[0]), outside[1], outside[2]]
    assert classify(stale, config) == ("clip", 0x3F, True)


def replace_stale(entry):
    return Entry(entry.bits, entry.outcode, entry.nonfinite_position, entry.nonfinite_user,
                 True, entry.valid)


# Primitive assembly

def test_first_word_without_restart_begins_list():
    unit = Unit()
    for slot in range(6):
        unit.vertex(vertex(slot, 0.1 * slot, 0.0))
    feed(unit, range(6), TOPOLOGY_STRIP, restart_first=False)
    assert [record.slots for record in unit.triangles] == [(0, 1, 2), (3, 4, 5)]
    fan = outputs(unit)
    assert [v.code for v in fan] == [CODE_STRIP_START, CODE_STRIP_CONTINUE, CODE_STRIP_CONTINUE] * 2
    assert [(v.b1, v.b2) for v in fan[:3]] == [(0, 0), (ONE, 0), (0, ONE)]
    assert [v.handle for v in fan] == [100, 101, 102, 103, 104, 105]
    assert all(v.edge and not v.clipped for v in fan)


def test_restart_discards_incomplete_list_triangle():
    unit = Unit()
    for slot in range(5):
        unit.vertex(vertex(slot, 0.1 * slot, 0.0))
    unit.word(pack_slot_word(0, restart=True))
    unit.word(pack_slot_word(1))
    feed(unit, [2, 3, 4], TOPOLOGY_LIST)
    assert [record.slots for record in unit.triangles] == [(2, 3, 4)]
    assert unit.counters[2] == 1


def test_strip_parity_and_continuation():
    unit = Unit()
    for slot in range(6):
        unit.vertex(vertex(slot, 0.1 * (slot // 2), 0.1 * (slot % 2)))
    feed(unit, range(6), TOPOLOGY_STRIP)
    assert [record.slots for record in unit.triangles] == [
        (0, 1, 2), (2, 1, 3), (2, 3, 4), (4, 3, 5)]
    fan = outputs(unit)
    assert [v.code for v in fan] == [CODE_STRIP_START] + [CODE_STRIP_CONTINUE] * 5
    assert [v.handle for v in fan] == [100 + slot for slot in range(6)]
    assert [(v.b1, v.b2) for v in fan[3:]] == [(0, ONE)] * 3


def test_strip_restart_on_odd_triangle_uses_flipped_code():
    unit = Unit()
    for slot in range(8):
        z = -2.0 if slot == 4 else 0.5
        unit.vertex(vertex(slot, 0.1 * (slot // 2), 0.1 * (slot % 2), z=z))
    unit.vertex(vertex(9, NAN, 0.0))
    feed(unit, [9, 0, 1, 2, 3, 4, 5, 6, 7], TOPOLOGY_STRIP)
    kinds = [record.kind for record in unit.triangles]
    assert kinds == ["nonfinite", "accept", "accept", "clip", "clip", "clip", "accept"]
    assert unit.triangles[1].slots == (1, 0, 2)

    # Accepted vertices leave in stream order
    fan = outputs(unit)
    accepted = [v for v in fan if not v.clipped]
    assert [v.code for v in accepted] == [
        CODE_STRIP_START_FLIP, CODE_STRIP_CONTINUE, CODE_STRIP_CONTINUE, CODE_STRIP_CONTINUE,
        CODE_STRIP_START, CODE_STRIP_CONTINUE, CODE_STRIP_CONTINUE]
    assert [v.handle for v in accepted] == [100, 101, 102, 103, 105, 106, 107]


def test_odd_strip_triangle_clipped_in_api_winding():
    unit = Unit()
    for slot in range(4):
        z = -2.0 if slot == 3 else 0.5
        unit.vertex(vertex(slot, 0.1 * (slot // 2), 0.1 * (slot % 2), z=z))
    feed(unit, range(4), TOPOLOGY_STRIP)
    assert unit.triangles[1].slots == (2, 1, 3)
    fan = outputs(unit)[3:]
    assert [v.handle for v in fan] == [102, 101, 103, 103]


def test_fan_codes_and_restart_after_clip():
    unit = Unit()
    for slot in range(6):
        unit.vertex(vertex(slot, 0.1 * slot, 0.1, z=-5.0 if slot == 3 else 0.5))
    feed(unit, [0, 1, 2, 4, 5], TOPOLOGY_FAN)
    assert [record.slots for record in unit.triangles] == [(0, 1, 2), (0, 2, 4), (0, 4, 5)]
    assert [v.code for v in outputs(unit)] == [CODE_FAN_START] + [CODE_FAN_CONTINUE] * 4
    assert [(v.b1, v.b2) for v in outputs(unit)[3:]] == [(0, ONE)] * 2

    unit = Unit()
    for slot in range(6):
        unit.vertex(vertex(slot, 0.1 * slot, 0.1, z=-5.0 if slot == 3 else 0.5))
    feed(unit, [0, 1, 2, 3, 4, 5], TOPOLOGY_FAN)
    kinds = [record.kind for record in unit.triangles]
    assert kinds == ["accept", "clip", "clip", "accept"]
    fan = outputs(unit)[-3:]
    assert [v.code for v in fan] == [CODE_FAN_START, CODE_FAN_CONTINUE, CODE_FAN_CONTINUE]
    assert [v.handle for v in fan] == [100, 104, 105]
    assert [(v.b1, v.b2) for v in fan] == [(0, 0), (ONE, 0), (0, ONE)]


def test_list_triangles_never_continue():
    unit = Unit()
    for slot in range(6):
        unit.vertex(vertex(slot, 0.1 * slot, 0.0))
    feed(unit, range(6), TOPOLOGY_LIST)
    assert [v.code for v in outputs(unit)].count(CODE_STRIP_START) == 2


def test_malformed_words():
    unit = Unit()
    for slot in range(9):
        unit.vertex(vertex(slot, 0.1 * slot, 0.0))
    unit.word(pack_slot_word(0, restart=True, topology=3))
    unit.word(pack_slot_word(1, topology=3))
    unit.word(pack_slot_word(2, reserved=1 << 20))
    assert unit.counters[8] == 2
    assert unit.triangles[0].slots == (0, 1, 2)
    unit.word(pack_slot_word(3, restart=True, topology=TOPOLOGY_STRIP, reserved=5))
    unit.word(pack_slot_word(4))
    unit.word(pack_slot_word(5))
    unit.word(pack_slot_word(6))
    assert unit.counters[8] == 3
    assert [record.slots for record in unit.triangles[1:]] == [(3, 4, 5), (5, 4, 6)]


def test_release_and_rewrite():
    unit = Unit()
    for slot in range(3):
        unit.vertex(vertex(slot, 0.1 * slot, 0.0))
    unit.word(pack_slot_word(0, restart=True, release=True))
    unit.word(pack_slot_word(1, release=True))
    with pytest.raises(ProtocolError):
        unit.word(pack_slot_word(0))
    unit.vertex(vertex(0, 0.3, 0.3, handle=77))
    unit.word(pack_slot_word(0, restart=True))
    unit.word(pack_slot_word(2))
    unit.word(pack_slot_word(2))
    assert unit.outputs and unpack_output(unit.outputs[0]).handle == 77


def test_release_on_discarded_word():
    unit = Unit()
    for slot in range(4):
        unit.vertex(vertex(slot, 0.1 * slot, 0.0))
    unit.word(pack_slot_word(0, restart=True, release=True))
    feed(unit, [1, 2, 3], TOPOLOGY_LIST)
    assert unit.counters[2] == 1
    assert not unit.cache[0].valid
    with pytest.raises(ProtocolError):
        unit.word(pack_slot_word(0))


# Commit

def test_commit_marks_slots_and_retained_vertices_stale():
    unit = Unit()
    for slot in range(3):
        unit.vertex(vertex(slot, 0.1 * slot, 0.1 * (slot % 2)))
    unit.word(pack_slot_word(0, restart=True, topology=TOPOLOGY_STRIP))
    unit.word(pack_slot_word(1, release=True))
    unit.commit(Config(plane_enable=0x3))
    assert unit.counters[9] == 1
    assert unit.cache[2].stale and not unit.cache[1].valid
    unit.vertex(vertex(1, 0.5, 0.5))
    assert not unit.cache[1].stale
    unit.word(pack_slot_word(2))
    unit.word(pack_slot_word(1))
    records = unit.triangles
    assert [(record.kind, record.mask, record.stale) for record in records] == [
        ("clip", 0x3, True), ("clip", 0x3, True)]
    assert all(unpack_output(bits).stale for bits in unit.outputs)
    assert unit.interpolated == 0

    unit.vertex(vertex(5, 0.1, 0.0))
    unit.vertex(vertex(6, 0.2, 0.0))
    unit.vertex(vertex(7, 0.3, 0.1))
    feed(unit, [5, 6, 7], TOPOLOGY_LIST)
    assert unit.triangles[-1].kind == "accept"


def test_commit_marks_retained_vertices_of_released_slots():
    unit = Unit()
    unit.vertex(vertex(0, 0.0, 0.0))
    unit.vertex(vertex(1, 0.1, 0.0))
    unit.word(pack_slot_word(0, restart=True, release=True, topology=TOPOLOGY_STRIP))
    unit.word(pack_slot_word(1, release=True))
    unit.commit(Config())
    assert not any(entry.valid for entry in unit.cache)
    unit.vertex(vertex(2, 0.0, 0.1))
    unit.word(pack_slot_word(2))
    assert (unit.triangles[0].kind, unit.triangles[0].stale) == ("clip", True)
    assert unit.triangles[0].mask == 0x3F
    assert unit.triangles[0].interpolated == 0
    assert [unpack_output(bits).stale for bits in unit.outputs] == [1, 1, 1]


def test_unit_with_config_counts_one_commit():
    assert Unit().counters == [0] * 10
    assert Unit(Config(plane_enable=0x3FF)).counters[9] == 1
    assert Config.from_registers(0x7FF, 1, 2) == Config(0x3FF, True, 1, 2)
    assert Config(0x3FF, True).control == 0x7FF


# Identification

def test_id_value_of_the_release():
    value = id_value()
    assert ADDRESS_ID == 0x005
    assert value == 0x50AC0100
    assert value >> 16 == 0x50AC
    assert (value >> 8) & 0xFF == 0x01
    assert (value >> 4) & 0xF == 0
    assert value & 0xF == 0


def test_metal_revision_changes_only_the_low_bits():
    for revision in range(16):
        assert id_value(revision) ^ id_value() == revision
    for revision in (-1, 16):
        with pytest.raises(ValueError):
            id_value(revision)


def test_id_value_of_pac2():
    value = id_value(top="pac2")
    assert value == 0x50A20100
    assert id_value(top="pac") == id_value() == 0x50AC0100
    for revision in range(16):
        assert id_value(revision, top="pac2") ^ value == revision
    with pytest.raises(ValueError):
        id_value(top="pac3")


def test_testbench_expects_the_model_id():
    text = (Path(__file__).resolve().parent.parent / "tb" / "pac_tb_pkg.sv").read_text()
    code = re.search(r"EXPECTED_BLOCK_CODE = `ifdef PAC_TB_PAC2 16'h([0-9A-Fa-f]{4}) `else 16'h([0-9A-Fa-f]{4}) `endif", text)
    major = re.search(r"EXPECTED_MAJOR_REVISION = 8'h([0-9A-Fa-f]{2});", text)
    metal = re.search(r"EXPECTED_METAL_REVISION = 4'h([0-9A-Fa-f]);", text)
    assert code and major and metal, "expected ID fields not found in the testbench package"
    assert int(code.group(2), 16) == id_value() >> 16
    assert int(code.group(1), 16) == id_value(top="pac2") >> 16
    assert int(major.group(1), 16) == (id_value() >> 8) & 0xFF
    assert int(metal.group(1), 16) == id_value() & 0xF


# Counters

def test_counters():
    unit = Unit(UNIT_GUARD)
    positions = [(0.0, 0.0, 0.5), (0.2, 0.0, 0.5), (0.0, 0.2, 0.5), (0.2, 0.2, 0.5),
                 (0.0, 0.3, -2.0), (3.0, 0.0, 0.5), (3.0, 0.3, 0.5), (3.0, 0.5, 0.5)]
    for slot, (x, y, z) in enumerate(positions):
        unit.vertex(vertex(slot, x, y, z=z))
    unit.vertex(vertex(8, NAN, 0.0))
    feed(unit, [0, 1, 2, 3, 4], TOPOLOGY_STRIP)
    feed(unit, [5, 6, 7, 0, 1, 8], TOPOLOGY_LIST)
    unit.word(pack_slot_word(0, reserved=2))
    kinds = [record.kind for record in unit.triangles]
    assert kinds == ["accept", "accept", "clip", "reject", "nonfinite"]
    clipped = unit.triangles[2].outputs
    assert unit.counters == [12, 9, 5, 2, 1, 1, 1, 4 + clipped, 1, 1]
    assert unit.counters[7] == len(unit.outputs)


def test_random_streams_keep_invariants():
    rng = random.Random(7)
    config = Config(plane_enable=0x3FF, guard_x=f(1.25), guard_y=f(1.5))
    unit = Unit(config)
    for batch in range(40):
        topology = rng.choice((TOPOLOGY_LIST, TOPOLOGY_STRIP, TOPOLOGY_FAN))
        slots = rng.sample(range(128), 9)
        for slot in slots:
            spread = rng.choice((0.8, 3.0))
            low_w = 0.9 if spread < 1 else -0.5
            position = [rng.uniform(-spread, spread) for _ in range(3)] + [rng.uniform(low_w, 2)]
            distances = [rng.uniform(-spread / 4, 2) for _ in range(4)]
            unit.vertex(vertex(slot, *position[:2], z=position[2], w=position[3],
                               distances=distances))
        feed(unit, slots, topology, release=True)
        if batch == 20:
            unit.commit(Config(plane_enable=0x1FF, depth_zero_one=True))
    print(f"{unit.counters[2]} triangles, {unit.interpolated} cut vertices")

    counters = unit.counters
    assert counters[2] == sum(counters[3:7])
    assert counters[7] == len(unit.outputs)
    assert counters[6] > 20 and counters[3] > 5 and counters[4] > 5

    # Walk the fans and strips in output order
    position = 0
    for record in unit.triangles:
        sent = [unpack_output(bits) for bits in unit.outputs[position:position + record.outputs]]
        position += record.outputs
        if record.kind == "clip":
            assert len(sent) == 0 or 3 <= len(sent) <= 13
            codes = [CODE_FAN_START] + [CODE_FAN_CONTINUE] * (len(sent) - 1)
            assert [v.code for v in sent] == codes[:len(sent)]
            assert sum(v.cut for v in sent) <= record.interpolated
            for v in sent:
                assert v.clipped
                assert all((word >> 23) & 0xFF != 0xFF for word in (v.x, v.y, v.z, v.w, v.b1, v.b2))
        elif record.kind == "accept":
            assert len(sent) in (1, 3)
            assert all(v.edge and not v.clipped and v.code <= CODE_FAN_CONTINUE for v in sent)
        else:
            assert sent == []
    assert position == len(unit.outputs)


# Vector files

def test_vector_files_round_trip(tmp_path):
    rng = random.Random(6)
    for width in (pac_vectors.VERTEX_BITS, pac_vectors.SLOT_WORD_BITS, pac_vectors.OUTPUT_BITS):
        words = [rng.getrandbits(width) for _ in range(20)] + [0, (1 << width) - 1]
        path = tmp_path / f"words{width}.memh"
        pac_vectors.write_memh(path, words, width)
        lines = path.read_text().splitlines()
        assert all(len(line) == width // 4 for line in lines)
        assert pac_vectors.read_memh(path, width) == words


def test_vector_files_reject_bad_widths(tmp_path):
    path = tmp_path / "bad.memh"
    with pytest.raises(ValueError):
        pac_vectors.write_memh(path, [1 << 32], 32)
    path.write_text("123\n")
    with pytest.raises(ValueError):
        pac_vectors.read_memh(path, 32)
