"""Sado-RTI reference model"""

from dataclasses import dataclass, field

FRACTION_BITS = 20
ONE = 1 << FRACTION_BITS
CELL_BITS = 17
CELL = 1 << CELL_BITS
SAMPLES = 16
CODE_BITS = 11
CODE_SHIFT = FRACTION_BITS - CODE_BITS
VERTICES = 45
ROWS = 8
ROW_BITS = 64


def wrap24(value):
    value &= (1 << 24) - 1
    if value >= 1 << 23:
        value -= 1 << 24
    return value


def to_word24(value):
    return value & ((1 << 24) - 1)


def rne(value, shift):
    """Divide by 2**shift and round to nearest, ties to even."""
    floor = value >> shift
    remainder = value - (floor << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and floor & 1):
        floor += 1
    return floor


# Lattice layout

def vertex_number(i, j):
    return 9 * j - j * (j - 1) // 2 + i


def flat_lattice(code):
    return [code] * VERTICES


def lattice_from_function(height_of):
    """Build a lattice from height_of(i, j), which returns a code."""
    codes = [0] * VERTICES
    for j in range(9):
        for i in range(9 - j):
            codes[vertex_number(i, j)] = height_of(i, j)
    return codes


def pack_lattice(codes):
    if len(codes) != VERTICES:
        raise ValueError("a lattice has 45 codes")
    word = 0
    for number, code in enumerate(codes):
        if not 0 <= code < 1 << CODE_BITS:
            raise ValueError(f"code {code} out of range")
        word |= code << (CODE_BITS * number)
    return word


def unpack_lattice(word):
    mask = (1 << CODE_BITS) - 1
    return [(word >> (CODE_BITS * number)) & mask for number in range(VERTICES)]


def lattice_rows(codes):
    word = pack_lattice(codes)
    mask = (1 << ROW_BITS) - 1
    return [(word >> (ROW_BITS * row)) & mask for row in range(ROWS)]


def fill_beats(index, codes):
    """Return the four (fill_addr, fill_data) beats that load a lattice."""
    rows = lattice_rows(codes)
    beats = []
    for quarter in range(4):
        address = (index << 2) | quarter
        data = rows[2 * quarter] | (rows[2 * quarter + 1] << ROW_BITS)
        beats.append((address, data))
    return beats


# Job and result words

@dataclass
class Job:
    tag: int
    lattice: int
    u: int
    v: int
    h: int
    du: int
    dv: int
    dh: int

    def fields(self):
        return [self.u, self.v, self.h, self.du, self.dv, self.dh]

    def pack(self):
        """Top job word, 176 bits."""
        word = (self.tag & 0xFFFFFF) | ((self.lattice & 0xFF) << 24)
        for position, value in enumerate(self.fields()):
            word |= to_word24(value) << (32 + 24 * position)
        return word

    def pack_tile(self):
        """Tile job word, 168 bits: the top job word without the lattice index."""
        word = self.tag & 0xFFFFFF
        for position, value in enumerate(self.fields()):
            word |= to_word24(value) << (24 + 24 * position)
        return word

    @classmethod
    def unpack(cls, word):
        values = [wrap24(word >> (32 + 24 * position)) for position in range(6)]
        return cls(word & 0xFFFFFF, (word >> 24) & 0xFF, *values)


@dataclass
class Result:
    tag: int
    hit: int = 0
    t: int = 0
    triangle: int = 0
    height: int = 0

    def pack(self):
        return (self.tag & 0xFFFFFF) | (self.hit << 24) | (self.t << 25) | (self.triangle << 42) | (self.height << 48)

    @classmethod
    def unpack(cls, word):
        fields = (word & 0xFFFFFF, (word >> 24) & 1, (word >> 25) & 0x1FFFF, (word >> 42) & 0x3F, (word >> 48) & 0xFFFF)
        return cls(*fields)


@dataclass
class Point:
    u: int
    v: int
    h: int
    t: int
    f: int
    triangle: int


@dataclass
class Trace:
    samples: list = field(default_factory=list)
    crossing: int = 0
    brackets: list = field(default_factory=list)
    quotients: list = field(default_factory=list)
    points: list = field(default_factory=list)


# Surface evaluation

def clamp(u, v):
    u_clamped = min(max(u, 0), ONE - 1)
    v_clamped = min(max(v, 0), ONE - 1 - u_clamped)
    return u_clamped, v_clamped


def locate(codes, u_clamped, v_clamped):
    """Return (d0, dA, alpha, dB, beta, triangle) for a clamped position."""
    i = u_clamped >> CELL_BITS
    a = u_clamped & (CELL - 1)
    j = v_clamped >> CELL_BITS
    b = v_clamped & (CELL - 1)
    upper = 1 if a + b >= CELL else 0
    if upper:
        d0 = codes[vertex_number(i + 1, j + 1)]
        d_a = codes[vertex_number(i, j + 1)]
        alpha = CELL - a
        d_b = codes[vertex_number(i + 1, j)]
        beta = CELL - b
    else:
        d0 = codes[vertex_number(i, j)]
        d_a = codes[vertex_number(i + 1, j)]
        alpha = a
        d_b = codes[vertex_number(i, j + 1)]
        beta = b
    triangle = j * (16 - j) + 2 * i + upper
    return d0, d_a, alpha, d_b, beta, triangle


def surface(codes, u, v):
    """Return (H, triangle) of the displaced surface below (u, v)."""
    d0, d_a, alpha, d_b, beta, triangle = locate(codes, *clamp(u, v))
    weighted = alpha * (d_a - d0) + beta * (d_b - d0)
    height = (d0 << CODE_SHIFT) + rne(weighted, CELL_BITS - CODE_SHIFT)
    return height, triangle


def evaluate(codes, u, v, h):
    height, triangle = surface(codes, u, v)
    return h - height, triangle


def sample_point(codes, job, s):
    u = wrap24(job.u + s * job.du)
    v = wrap24(job.v + s * job.dv)
    h = wrap24(job.h + s * job.dh)
    f, triangle = evaluate(codes, u, v, h)
    return Point(u, v, h, s * ONE, f, triangle)


# Secant refinement

def secant_quotient(f0, f1):
    return (abs(f0) << FRACTION_BITS) // (abs(f0) + abs(f1))


def secant_point(codes, end0, end1, quotient):
    def between(c0, c1):
        return wrap24(c0 + rne(quotient * wrap24(c1 - c0), FRACTION_BITS))

    u = between(end0.u, end1.u)
    v = between(end0.v, end1.v)
    h = between(end0.h, end1.h)
    t = end0.t + rne(quotient * (end1.t - end0.t), FRACTION_BITS)
    f, triangle = evaluate(codes, u, v, h)
    return Point(u, v, h, t, f, triangle)


def run_job(codes, job, trace=None):
    """Return the Result of one job against a lattice of 45 codes."""
    samples = [sample_point(codes, job, s) for s in range(SAMPLES)]
    if trace is not None:
        trace.samples = samples

    crossing = 0
    for s in range(1, SAMPLES):
        if (samples[s - 1].f < 0) != (samples[s].f < 0):
            crossing = s
            break
    if trace is not None:
        trace.crossing = crossing
    if crossing == 0:
        return Result(job.tag)

    end0 = samples[crossing - 1]
    end1 = samples[crossing]
    for step in range(2):
        quotient = secant_quotient(end0.f, end1.f)
        point = secant_point(codes, end0, end1, quotient)
        if trace is not None:
            trace.brackets.append((end0, end1))
            trace.quotients.append(quotient)
            trace.points.append(point)
        if step == 0:
            if (point.f < 0) == (end0.f < 0):
                end0 = point
            else:
                end1 = point

    height = min(max(point.h, 0), ONE - 1) >> 4
    return Result(job.tag, 1, point.t >> 7, point.triangle, height)
