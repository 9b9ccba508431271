"""Sado-RTI reference model checks"""

import random
from fractions import Fraction

import pytest

from sado_model import (CELL, ONE, Job, Result, clamp, fill_beats, flat_lattice, lattice_from_function,
                        lattice_rows, locate, pack_lattice, rne, run_job, secant_point, secant_quotient,
                        surface, unpack_lattice, vertex_number, wrap24, Point, Trace)


# Rounding and wrapping

@pytest.mark.parametrize("value, shift, expected", [
    (1, 1, 0), (3, 1, 2), (5, 1, 2), (7, 1, 4),
    (-1, 1, 0), (-3, 1, -2), (-5, 1, -2),
    (128, 8, 0), (384, 8, 2), (129, 8, 1), (127, 8, 0), (-128, 8, 0), (-384, 8, -2), (-129, 8, -1),
    (1 << 19, 20, 0), (3 << 19, 20, 2), (-(1 << 19), 20, 0),
])
def test_rne_ties(value, shift, expected):
    assert rne(value, shift) == expected


def test_rne_against_fractions():
    generator = random.Random(7)
    for _ in range(20000):
        shift = generator.choice([1, 8, 20])
        value = generator.randrange(-(1 << 44), 1 << 44)
        assert rne(value, shift) == round(Fraction(value, 1 << shift))


def test_wrap24():
    assert wrap24((1 << 23) - 1) == (1 << 23) - 1
    assert wrap24(1 << 23) == -(1 << 23)
    assert wrap24(-(1 << 23) - 1) == (1 << 23) - 1
    assert wrap24(3 << 24) == 0


# Lattice layout

def test_vertex_numbers_cover_the_lattice():
    numbers = sorted(vertex_number(i, j) for j in range(9) for i in range(9 - j))
    assert numbers == list(range(45))
    assert vertex_number(0, 1) == 9
    assert vertex_number(0, 8) == 44


def test_lattice_packing():
    codes = [(37 * n + 5) % 2048 for n in range(45)]
    word = pack_lattice(codes)
    assert word < 1 << 495
    assert unpack_lattice(word) == codes
    rows = lattice_rows(codes)
    assert rows[0] & 0x7FF == codes[0]
    assert (rows[0] >> 11) & 0x7FF == codes[1]
    assert sum(row << (64 * r) for r, row in enumerate(rows)) == word


def test_fill_beats_hold_row_pairs():
    codes = [n * 40 for n in range(45)]
    rows = lattice_rows(codes)
    beats = fill_beats(0xA5, codes)
    assert [address for address, _ in beats] == [0x294, 0x295, 0x296, 0x297]
    for quarter, (_, data) in enumerate(beats):
        assert data & ((1 << 64) - 1) == rows[2 * quarter]
        assert data >> 64 == rows[2 * quarter + 1]


def test_pack_rejects_bad_code():
    with pytest.raises(ValueError):
        pack_lattice([2048] * 45)


# Job and result words

def test_job_words():
    job = Job(0x123456, 0x9A, -1, ONE - 1, -(1 << 23), 5, -7, (1 << 23) - 1)
    word = job.pack()
    assert word < 1 << 176
    assert word & 0xFFFFFF == 0x123456
    assert (word >> 24) & 0xFF == 0x9A
    assert (word >> 32) & 0xFFFFFF == 0xFFFFFF
    assert (word >> 152) == 0x7FFFFF
    assert Job.unpack(word) == job
    tile_word = job.pack_tile()
    assert tile_word < 1 << 168
    assert tile_word & 0xFFFFFF == 0x123456
    assert (tile_word >> 24) & 0xFFFFFF == 0xFFFFFF
    assert tile_word >> 24 == word >> 32


def test_result_word():
    result = Result(0xABCDEF, 1, 0x1FFFF, 63, 0xFFFF)
    assert result.pack() == (1 << 64) - 1 - (0xFFFFFF - 0xABCDEF)
    assert Result.unpack(result.pack()) == result
    assert Result(0x42).pack() == 0x42


# Surface

def test_clamp_keeps_inside_base_triangle():
    assert clamp(-5, -5) == (0, 0)
    assert clamp(ONE, 0) == (ONE - 1, 0)
    assert clamp(ONE // 2, ONE) == (ONE // 2, ONE // 2 - 1)
    assert clamp(ONE * 2, ONE * 2) == (ONE - 1, 0)
    for u in range(-ONE, 2 * ONE, ONE // 7):
        for v in range(-ONE, 2 * ONE, ONE // 5):
            u_clamped, v_clamped = clamp(u, v)
            assert u_clamped >= 0 and v_clamped >= 0 and u_clamped + v_clamped <= ONE - 1


def test_located_triangles():
    codes = list(range(45))
    seen = set()
    for u in range(0, ONE, CELL // 4 + 3):
        for v in range(0, ONE - u, CELL // 4 + 5):
            seen.add(locate(codes, *clamp(u, v))[5])
    assert seen == set(range(64))

    # Pick the upper triangle of cell (0, 0) near its far corner
    d0, d_a, alpha, d_b, beta, triangle = locate(codes, CELL - 1, CELL - 1)
    assert (d0, d_a, d_b) == (codes[vertex_number(1, 1)], codes[vertex_number(0, 1)], codes[vertex_number(1, 0)])
    assert (alpha, beta, triangle) == (1, 1, 1)

    # Pick the last lower triangle of row 7
    assert locate(codes, 0, 7 * CELL)[5] == 63


def test_surface_at_vertices_is_the_code():
    codes = [(n * 331) % 2048 for n in range(45)]
    for j in range(8):
        for i in range(8 - j):
            assert surface(codes, i * CELL, j * CELL)[0] == codes[vertex_number(i, j)] << 9


def test_interpolation_rounding_ties():
    codes = flat_lattice(0)
    codes[vertex_number(1, 0)] = 1
    assert surface(codes, 128, 0)[0] == 0
    assert surface(codes, 384, 0)[0] == 2
    assert surface(codes, 129, 0)[0] == 1
    codes[vertex_number(1, 0)] = 0
    codes[vertex_number(0, 0)] = 1
    assert surface(codes, 128, 0)[0] == 512
    assert surface(codes, 384, 0)[0] == 510


def test_interpolation_against_fractions():
    generator = random.Random(11)
    for _ in range(3000):
        codes = [generator.randrange(2048) for _ in range(45)]
        u = generator.randrange(ONE)
        v = generator.randrange(ONE - u)
        d0, d_a, alpha, d_b, beta, _ = locate(codes, u, v)
        exact = Fraction(d0 * 512) + Fraction(alpha * (d_a - d0) + beta * (d_b - d0), 256)
        assert surface(codes, u, v)[0] == round(exact)
        assert 0 <= surface(codes, u, v)[0] < ONE


# Secant step

def test_secant_product_ties():
    codes = flat_lattice(0)
    end0 = Point(0, 0, 0, 0, 1, 0)
    end1 = Point(1, 3, 5, ONE, -1, 0)
    point = secant_point(codes, end0, end1, 1 << 19)
    assert (point.u, point.v, point.h, point.t) == (0, 2, 2, 1 << 19)


def test_secant_quotient_range():
    assert secant_quotient(-(1 << 16), 0) == ONE
    assert secant_quotient(0, 5) == 0
    assert secant_quotient(1, -2) == ONE // 3
    assert secant_quotient(-3, 1) == (3 * ONE) // 4


def test_secant_wraps_difference():
    codes = flat_lattice(0)
    end0 = Point((1 << 23) - 16, 0, 0, 0, 1, 0)
    end1 = Point(-(1 << 23) + 16, 0, 0, ONE, -1, 0)
    assert secant_point(codes, end0, end1, ONE // 2).u == -(1 << 23)


# Whole jobs

def test_review_r9_far_end_zero():
    codes = flat_lattice(1024)
    job = Job(0x000009, 3, ONE // 10, ONE // 10, 0, 0, 0, ONE // 16)
    trace = Trace()
    result = run_job(codes, job, trace)
    assert trace.samples[7].f < 0
    assert trace.samples[8].f == 0
    assert trace.crossing == 8
    assert trace.quotients == [ONE, ONE]
    triangle = locate(codes, *clamp(ONE // 10, ONE // 10))[5]
    assert result == Result(0x000009, 1, (8 * ONE) >> 7, triangle, (ONE // 2) >> 4)


def test_flat_lattice_descending_ray():
    codes = flat_lattice(512)
    job = Job(7, 0, ONE // 8, ONE // 8, ONE - 1, 0, 0, -(ONE // 15))
    trace = Trace()
    result = run_job(codes, job, trace)
    crossing_t = Fraction(ONE - 1 - ONE // 4, ONE // 15)
    assert trace.crossing == int(crossing_t) + 1
    assert result.hit == 1
    assert abs(Fraction(result.t, 1 << 13) - crossing_t) < Fraction(1, 1 << 12)
    assert result.height == (ONE // 4) >> 4


def test_miss_keeps_tag_only():
    codes = flat_lattice(0)
    job = Job(0xBEEF01, 0, 0, 0, ONE // 2, ONE // 20, ONE // 20, 0)
    assert run_job(codes, job).pack() == 0xBEEF01
    below = Job(0x000002, 0, 0, 0, -ONE, ONE // 20, ONE // 20, 0)
    assert run_job(flat_lattice(100), below).hit == 0


def test_zero_counts_as_not_negative():
    codes = flat_lattice(1024)
    job = Job(1, 0, 0, 0, ONE // 2, 0, 0, 0)
    assert run_job(codes, job).hit == 0
    touching = Job(2, 0, 0, 0, ONE // 2 + 1, 0, 0, -1)
    trace = Trace()
    assert run_job(codes, touching, trace).hit == 1
    assert trace.crossing == 2


def test_crossing_in_last_pair():
    codes = flat_lattice(1024)
    job = Job(3, 0, 0, 0, ONE // 2 + 14 * 100 + 50, 0, 0, -100)
    trace = Trace()
    result = run_job(codes, job, trace)
    assert trace.crossing == 15
    assert result.hit == 1
    assert result.t >> 13 == 14


def test_samples_outside_base_triangle_are_clamped():
    codes = lattice_from_function(lambda i, j: 100 * i + 10 * j)
    job = Job(4, 0, -ONE, -ONE // 2, ONE, ONE // 4, ONE // 5, -ONE // 8)
    trace = Trace()
    run_job(codes, job, trace)
    corner = surface(codes, 0, 0)[0]
    assert trace.samples[0].f == ONE - corner
    outside = trace.samples[15]
    assert outside.u + outside.v > ONE
    u_clamped, v_clamped = clamp(outside.u, outside.v)
    assert outside.f == outside.h - surface(codes, u_clamped, v_clamped)[0]


def test_refined_point_brackets_the_surface():
    generator = random.Random(3)
    hits = 0
    for tag in range(400):
        codes = [generator.randrange(2048) for _ in range(45)]
        job = Job(tag, 0, generator.randrange(ONE // 2), generator.randrange(ONE // 2), ONE + ONE // 4,
                  generator.randrange(ONE // 40), generator.randrange(ONE // 40), -(ONE // 10))
        trace = Trace()
        result = run_job(codes, job, trace)
        if result.hit:
            hits += 1
            s = trace.crossing
            first, second = trace.brackets
            assert (second[0].f < 0) != (second[1].f < 0)
            assert trace.points[0] in second
            assert second[0] in first or second[1] in first
            assert (s - 1) * (ONE >> 7) <= result.t <= s * (ONE >> 7)
            assert 0 <= result.triangle < 64
    assert hits > 300
