"""Bit-accurate reference model of rast: vertex beats in, fragment beats out."""

from dataclasses import dataclass, field, replace

# vertex beat kinds
BEAT_VERTEX = 0
BEAT_BIN_OPEN = 1
BEAT_BIN_CLOSE = 2
BEAT_RESERVED = 3

# store item kinds
ITEM_TRIANGLE = 0
ITEM_EMPTY = 1
ITEM_BIN_OPEN = 2
ITEM_BIN_CLOSE = 3

TILE = 64
FULL_EDGE_C = 1 << 30
ATTRIBUTE_BITS = {"z": 24, "u": 16, "v": 16, "fog": 8}

# cycle estimate
SETUP_TRIANGLE_CYCLES = 37
SETUP_OTHER_CYCLES = 2
FILL_CYCLES = 30


def bitlen(value):
    return value.bit_length()


def to_unsigned(value, width):
    assert -(1 << (width - 1)) <= value < (1 << width), (value, width)
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# vertex beats

@dataclass(frozen=True)
class Vertex:
    x: int
    y: int
    w: int
    z: int = 0
    u: int = 0
    v: int = 0
    fog: int = 0


def vertex_beat(vertex, spare=0):
    for coordinate in (vertex.x, vertex.y, vertex.w):
        assert fits_signed(coordinate, 24), vertex
    beat = to_unsigned(vertex.x, 24)
    beat |= to_unsigned(vertex.y, 24) << 24
    beat |= to_unsigned(vertex.w, 24) << 48
    beat |= to_unsigned(vertex.z, 24) << 72
    beat |= to_unsigned(vertex.u, 16) << 96
    beat |= to_unsigned(vertex.v, 16) << 112
    beat |= to_unsigned(vertex.fog, 8) << 128
    beat |= BEAT_VERTEX << 136
    beat |= to_unsigned(spare, 6) << 138
    return beat


def bin_open_beat(col, row):
    return to_unsigned(col, 5) | to_unsigned(row, 4) << 5 | BEAT_BIN_OPEN << 136


def bin_close_beat():
    return BEAT_BIN_CLOSE << 136


def reserved_beat():
    return BEAT_RESERVED << 136


def decode_vertex(beat):
    return Vertex(
        x=to_signed(bits(beat, 0, 24), 24),
        y=to_signed(bits(beat, 24, 24), 24),
        w=to_signed(bits(beat, 48, 24), 24),
        z=bits(beat, 72, 24),
        u=bits(beat, 96, 16),
        v=bits(beat, 112, 16),
        fog=bits(beat, 128, 8),
    )


# setup

@dataclass
class Item:
    kind: int
    col: int
    row: int
    # word 0: rounded edges (a_r, b_r, c_r)
    edges: list = field(default_factory=lambda: [(0, 0, 0)] * 3)
    # words 1 to 3
    shifts: list = field(default_factory=lambda: [0] * 3)
    lows: list = field(default_factory=lambda: [(0, 0, 0)] * 3)
    # words 1 to 3: 1/w plane, constant offset, scale, base values, difference planes
    q: tuple = (0, 0, 0)
    offset: int = 0
    base: dict = field(default_factory=lambda: {name: 0 for name in ATTRIBUTE_BITS})
    planes: dict = field(default_factory=lambda: {name: (0, 0, 0) for name in ATTRIBUTE_BITS})
    # the wide planes (31-bit cofactors) instead of the narrow ones
    wide: bool = False


def cofactors(vertices):
    A = []
    B = []
    C = []
    for i in range(3):
        j = vertices[(i + 1) % 3]
        k = vertices[(i + 2) % 3]
        A.append(j.y * k.w - j.w * k.y)
        B.append(j.w * k.x - j.x * k.w)
        C.append(j.x * k.y - j.y * k.x)
    det = sum(vertices[i].x * A[i] for i in range(3))
    for value in A + B + C:
        assert fits_signed(value, 49)
    return A, B, C, det


def move_to_tile(A, B, C, col, row):
    moved = [C[i] + TILE * col * A[i] + TILE * row * B[i] for i in range(3)]
    for value in moved:
        assert fits_signed(value, 61)
    return moved


def round_edge(a, b, c):
    """Rounded traverser edge and exact low bits, or None when the tile is outside."""
    low_end = c + (TILE - 1) * (min(a, 0) + min(b, 0))
    high_end = c + (TILE - 1) * (max(a, 0) + max(b, 0))
    if high_end < 0:
        return None
    if low_end > 0:
        return (0, 0, FULL_EDGE_C), 0, (0, 0, 0)

    shift = max(0, bitlen(max(abs(a), abs(b))) - 23)
    a_r = a >> shift
    b_r = b >> shift
    c_r = c >> shift
    assert 0 <= shift <= 25
    assert fits_signed(a_r, 24) and fits_signed(b_r, 24)
    assert abs(c_r) < FULL_EDGE_C
    lows = (a - (a_r << shift), b - (b_r << shift), c - (c_r << shift))
    return (a_r, b_r, c_r), shift, lows


def ceil_shift(value, shift):
    """value / 2^shift rounded up; a negative shift is exact."""
    if shift < 0:
        return value << -shift
    return -((-value) >> shift)


OFFSET_MAX = 7


@dataclass(frozen=True)
class PlaneFormat:
    """Cofactor bits, fraction bits g of each difference plane, and the fields of words 1 to 3."""
    bits: int
    shift: dict
    q_width: int
    offset_at: int
    base_at: dict
    plane_at: dict
    nearest: bool

    def width(self, name):
        """|d_1 A_1 + d_2 A_2| < 2^(n + bits - 1), so a coefficient takes n + bits - g bits."""
        return ATTRIBUTE_BITS[name] + self.bits - self.shift[name]


# the planes of releases 1.1 to 2.4, floored, and the wide planes for triangles where their Q can be small,
# rounded to nearest
NARROW = PlaneFormat(28, {"z": 21, "u": 13, "v": 13, "fog": 5}, 29, 583,
                     {"z": 586, "u": 610, "v": 626, "fog": 642}, {"z": 650, "u": 743, "v": 836, "fog": 929}, False)
WIDE = PlaneFormat(31, {"z": 24, "u": 16, "v": 16, "fog": 11}, 32, 592,
                   {"z": 595, "u": 619, "v": 635, "fog": 651}, {"z": 659, "u": 752, "v": 845, "fog": 938}, True)
WIDE_FLAG_POSITION = 1022

# A triangle takes the wide planes when its w lie within a factor of WIDE_RATIO and Q may fall below
# 2^WIDE_Q units of the narrow planes: |det| / w_max, the smallest exact Q over the triangle, below
# 2^(t + WIDE_Q) with the narrow planes' t.
WIDE_RATIO = 1024
WIDE_Q = 19


def plane_cofactors(a, b, c, bits):
    """Oriented cofactors rounded up to the given bits: A and B by 2^t, C' by 2^(t + k); t may be negative."""
    t = bitlen(max(abs(value) for value in a + b)) - (bits - 2)
    t_c = bitlen(max(abs(value) for value in c)) - (bits - 2)
    t = max(t, t_c - OFFSET_MAX)
    t_c = max(t_c, t)
    rounded = ([ceil_shift(value, t) for value in a], [ceil_shift(value, t) for value in b],
               [ceil_shift(value, t_c) for value in c])
    for values in rounded:
        for value in values:
            assert abs(value) <= 1 << (bits - 2)
    return rounded, t, t_c - t


def wide_planes(vertices, det, t):
    """The format rule, with t the exponent of the narrow planes."""
    ws = [vertex.w for vertex in vertices]
    if max(ws) > WIDE_RATIO * min(ws):
        return False
    exponent = t + WIDE_Q
    if exponent >= 0:
        return abs(det) < max(ws) << exponent
    return abs(det) << -exponent < max(ws)


def plane_format(item):
    return WIDE if item.wide else NARROW


def difference_shift(name, planes=NARROW):
    return planes.shift[name]


def setup_triangle(vertices, col, row):
    item = Item(ITEM_EMPTY, col, row)
    A, B, C, det = cofactors(vertices)
    if det == 0 or any(vertex.w <= 0 for vertex in vertices):
        return item

    sign = 1 if det > 0 else -1
    moved = move_to_tile(A, B, C, col, row)

    # oriented edges
    edges = []
    for i in range(3):
        edge = round_edge(sign * A[i], sign * B[i], sign * moved[i])
        if edge is None:
            return item
        edges.append(edge)
    item.kind = ITEM_TRIANGLE
    item.edges = [edge[0] for edge in edges]
    item.shifts = [edge[1] for edge in edges]
    item.lows = [edge[2] for edge in edges]

    # planes from the oriented cofactors, rounded up so that Q is never below its exact value
    oriented = ([sign * value for value in A], [sign * value for value in B], [sign * value for value in moved])
    _, t, _ = plane_cofactors(*oriented, NARROW.bits)
    item.wide = wide_planes(vertices, det, t)
    planes = plane_format(item)
    (A2, B2, C2), _, item.offset = plane_cofactors(*oriented, planes.bits)
    item.q = (sum(A2), sum(B2), sum(C2))
    for name in ATTRIBUTE_BITS:
        values = [getattr(vertex, name) for vertex in vertices]
        item.base[name] = values[0]
        shift = difference_shift(name, planes)
        half = (1 << (shift - 1)) if planes.nearest else 0
        item.planes[name] = tuple(
            (sum((values[j] - values[0]) * terms[j] for j in (1, 2)) + half) >> shift for terms in (A2, B2, C2)
        )
    return item


# store entry

ENTRY_BITS = 1024
EDGE_FIELDS = ((0, 24), (24, 24), (48, 32))
LOW_WIDTH = 25
Q_POSITION = 496

# bits written for items other than triangles: the header in word 0, bank 3
HEADER_MASK = ((1 << 16) - 1) << 240


def pack_entry(item):
    vector = 0
    if item.kind == ITEM_TRIANGLE:
        for i, edge in enumerate(item.edges):
            for value, (offset, width) in zip(edge, EDGE_FIELDS):
                vector |= to_unsigned(value, width) << (80 * i + offset)
        for i in range(3):
            vector |= to_unsigned(item.shifts[i], 5) << (256 + 5 * i)
            for part, low in enumerate(item.lows[i]):
                assert 0 <= low < (1 << LOW_WIDTH)
                vector |= low << (271 + 75 * i + LOW_WIDTH * part)
        planes = plane_format(item)
        for part, value in enumerate(item.q):
            vector |= to_unsigned(value, planes.q_width) << (Q_POSITION + planes.q_width * part)
        vector |= item.offset << planes.offset_at
        for name, position in planes.base_at.items():
            vector |= item.base[name] << position
        for name, position in planes.plane_at.items():
            for part, value in enumerate(item.planes[name]):
                width = planes.width(name)
                vector |= to_unsigned(value, width) << (position + width * part)
        vector |= int(item.wide) << WIDE_FLAG_POSITION
    vector |= item.kind << 240
    vector |= to_unsigned(item.col, 5) << 242
    vector |= to_unsigned(item.row, 4) << 247
    if item.kind == ITEM_TRIANGLE:
        for i in range(3):
            vector |= int(item.shifts[i] == 0) << (251 + i)
    return vector


def entry_mask(kind):
    """Bits of the entry that setup writes for an item of this kind."""
    if kind == ITEM_TRIANGLE:
        return (1 << ENTRY_BITS) - 1
    return HEADER_MASK


def unpack_entry(vector):
    item = Item(bits(vector, 240, 2), bits(vector, 242, 5), bits(vector, 247, 4))
    if item.kind != ITEM_TRIANGLE:
        return item
    item.edges = [
        tuple(to_signed(bits(vector, 80 * i + offset, width), width) for offset, width in EDGE_FIELDS)
        for i in range(3)
    ]
    item.shifts = [bits(vector, 256 + 5 * i, 5) for i in range(3)]
    item.lows = [
        tuple(bits(vector, 271 + 75 * i + LOW_WIDTH * part, LOW_WIDTH) for part in range(3))
        for i in range(3)
    ]
    item.wide = bool(bits(vector, WIDE_FLAG_POSITION, 1))
    planes = plane_format(item)
    width = planes.q_width
    item.q = tuple(to_signed(bits(vector, Q_POSITION + width * part, width), width) for part in range(3))
    item.offset = bits(vector, planes.offset_at, 3)
    item.base = {name: bits(vector, position, ATTRIBUTE_BITS[name]) for name, position in planes.base_at.items()}
    item.planes = {
        name: tuple(to_signed(bits(vector, position + planes.width(name) * part, planes.width(name)), planes.width(name))
                    for part in range(3))
        for name, position in planes.plane_at.items()
    }
    return item


# traversal

def is_out(edges, exact, x0, y0, half):
    for (a, b, c), is_exact in zip(edges, exact):
        largest = c + a * x0 + b * y0 + (half - 1) * (max(a, 0) + max(b, 0))
        assert fits_signed(largest, 32)
        # an edge kept at full precision needs no rounding margin
        if largest <= (-1 if is_exact else -127):
            return True
    return False


@dataclass
class Walk:
    quads: list
    visits: int
    stack_max: int


def traverse(edges, exact):
    """Hardware walk: go on with the first child not out, push the others."""
    quads = []
    visits = 0
    stack = []
    stack_max = 0
    node = (0, 0, TILE)
    while node is not None:
        x0, y0, size = node
        visits += 1
        half = size // 2
        live = []
        for dy in (0, half):
            for dx in (0, half):
                if not is_out(edges, exact, x0 + dx, y0 + dy, half):
                    live.append((x0 + dx, y0 + dy, half))

        # a 4x4 node emits its quads from its own mask
        if size == 4:
            quads += [(child[0], child[1]) for child in live]
            live = []

        if live:
            stack += reversed(live[1:])
            stack_max = max(stack_max, len(stack))
            node = live[0]
        else:
            node = stack.pop() if stack else None
    return Walk(quads, visits, stack_max)


def exact_flags(item):
    return [shift == 0 for shift in item.shifts]


# coverage and attributes

def exact_edges(item):
    edges = []
    for (a_r, b_r, c_r), shift, (low_a, low_b, low_c) in zip(item.edges, item.shifts, item.lows):
        edges.append(((a_r << shift) + low_a, (b_r << shift) + low_b, (c_r << shift) + low_c))
    return edges


def is_covered(edges, lx, ly):
    for a, b, c in edges:
        value = a * lx + b * ly + c
        if value < 0:
            return False
        if value == 0 and not (a > 0 or (a == 0 and b > 0)):
            return False
    return True


RECIPROCAL_GUARD = 9
PRODUCT_WIDTH = 36


def reciprocal(Q):
    """Exponent and 25-bit reciprocal of Q >= 1: r / 2^(24 + e) is about 1 / Q."""
    assert Q >= 1
    e = bitlen(Q) - 1
    m = (Q << 23) >> e
    assert (1 << 23) <= m < (1 << 24)
    return e, (1 << 47) // m


def perspective(e, r, base, P, shift, width):
    """base + P 2^shift / Q, rounded, with e and r from reciprocal(Q)."""
    h = max(0, e - shift - RECIPROCAL_GUARD)
    # |p| < 2^(n + 10) on a covered pixel, so p needs no saturation
    p = P >> h
    assert -(1 << (PRODUCT_WIDTH - 1)) <= p < 1 << (PRODUCT_WIDTH - 1)
    # 0 or more, since g is at most 24; at 0 nothing is rounded
    drop = 24 + e - shift - h
    assert drop >= 0
    f = base + ((p * r + ((1 << drop) >> 1)) >> drop)
    return min(max(f, 0), (1 << width) - 1)


def plane_value(plane, lx, ly, offset=0):
    a, b, c = plane
    return a * lx + b * ly + (c << offset)


def shade(item, lx, ly):
    # the plane cofactors are rounded up, so Q is at least 1 on a covered pixel
    Q = plane_value(item.q, lx, ly, item.offset)
    e, r = reciprocal(Q)
    values = {}
    for name, width in ATTRIBUTE_BITS.items():
        P = plane_value(item.planes[name], lx, ly, item.offset)
        # |d_1 E_1 + d_2 E_2| <= F Q, and the floors by 2^g take less than 254 units
        assert abs(P) < 8 * Q + 254
        values[name] = perspective(e, r, item.base[name], P, difference_shift(name, plane_format(item)), width)
    return values


# fragment beats

@dataclass(frozen=True)
class Fragment:
    x: int
    y: int
    z: int = 0
    u: int = 0
    v: int = 0
    fog: int = 0
    index: int = 0
    eot: int = 0
    marker: int = 0


def fragment_beat(fragment):
    beat = to_unsigned(fragment.x, 11)
    beat |= to_unsigned(fragment.y, 10) << 11
    beat |= to_unsigned(fragment.z, 24) << 21
    beat |= to_unsigned(fragment.u, 16) << 45
    beat |= to_unsigned(fragment.v, 16) << 61
    beat |= to_unsigned(fragment.fog, 8) << 77
    beat |= to_unsigned(fragment.index, 9) << 85
    beat |= fragment.eot << 94
    beat |= fragment.marker << 95
    return beat


def decode_fragment(beat):
    return Fragment(
        x=bits(beat, 0, 11),
        y=bits(beat, 11, 10),
        z=bits(beat, 21, 24),
        u=bits(beat, 45, 16),
        v=bits(beat, 61, 16),
        fog=bits(beat, 77, 8),
        index=bits(beat, 85, 9),
        eot=bits(beat, 94, 1),
        marker=bits(beat, 95, 1),
    )


def rasterize(item, index):
    """Fragments of one stored triangle, and its traverser and interpolator cycles."""
    walk = traverse(item.edges, exact_flags(item))
    edges = exact_edges(item)
    fragments = []
    for qx, qy in walk.quads:
        for dx, dy in ((0, 0), (1, 0), (0, 1), (1, 1)):
            lx = qx + dx
            ly = qy + dy
            if not is_covered(edges, lx, ly):
                continue
            values = shade(item, lx, ly)
            fragments.append(Fragment(x=TILE * item.col + lx, y=TILE * item.row + ly, index=index % 512, **values))
    if fragments:
        fragments[-1] = replace(fragments[-1], eot=1)
    traverser_cycles = walk.visits + len(walk.quads)
    interpolator_cycles = len(fragments) + 1
    return fragments, walk, traverser_cycles, interpolator_cycles


# stream

@dataclass
class Stream:
    beats: int = 0
    fragments: int = 0
    markers: int = 0
    triangles: int = 0
    empty: int = 0
    errors: int = 0
    stack_max: int = 0
    cycles_estimate: int = FILL_CYCLES
    output: list = field(default_factory=list)
    items: list = field(default_factory=list)
    # per output beat: (bin number, triangle number, vertices), None for a marker
    origins: list = field(default_factory=list)

    def figures(self):
        return {
            "beats": self.beats,
            "fragments": self.fragments,
            "markers": self.markers,
            "triangles": self.triangles,
            "empty": self.empty,
            "errors": self.errors,
            "stack_max": self.stack_max,
            "cycles_estimate": self.cycles_estimate,
        }


def run_stream(beats):
    """Every fragment beat of a vertex beat stream, with the stream's figures."""
    stream = Stream(beats=len(beats))
    bin_open = False
    col = 0
    row = 0
    pending = []
    count = 0
    bin_number = -1

    def store(item):
        vector = pack_entry(item)
        stream.items.append(vector)
        return unpack_entry(vector)

    for beat in beats:
        kind = bits(beat, 136, 2)

        if kind == BEAT_VERTEX:
            if not bin_open:
                stream.errors += 1
                continue
            pending.append(decode_vertex(beat))
            if len(pending) < 3:
                continue
            vertices = pending
            item = store(setup_triangle(vertices, col, row))
            pending = []
            stream.triangles += 1
            if item.kind == ITEM_EMPTY:
                stream.empty += 1
                stream.cycles_estimate += SETUP_TRIANGLE_CYCLES
            else:
                fragments, walk, traverser_cycles, interpolator_cycles = rasterize(item, count)
                stream.output += fragments
                stream.origins += [(bin_number, count, vertices)] * len(fragments)
                stream.fragments += len(fragments)
                stream.stack_max = max(stream.stack_max, walk.stack_max)
                stream.cycles_estimate += max(SETUP_TRIANGLE_CYCLES, traverser_cycles, interpolator_cycles)
            count += 1

        elif kind == BEAT_BIN_OPEN:
            # a second open replaces the bin: pending vertices go, numbering restarts
            if bin_open:
                stream.errors += 1
            bin_open = True
            col = bits(beat, 0, 5)
            row = bits(beat, 5, 4)
            pending = []
            count = 0
            bin_number += 1
            store(Item(ITEM_BIN_OPEN, col, row))
            stream.cycles_estimate += SETUP_OTHER_CYCLES

        elif kind == BEAT_BIN_CLOSE:
            if not bin_open:
                stream.errors += 1
                continue
            if pending:
                stream.errors += 1
                pending = []
            store(Item(ITEM_BIN_CLOSE, col, row))
            stream.output.append(Fragment(x=TILE * col, y=TILE * row, index=count % 512, marker=1))
            stream.origins.append(None)
            stream.markers += 1
            stream.cycles_estimate += SETUP_OTHER_CYCLES
            bin_open = False

        else:
            stream.errors += 1

    return stream
