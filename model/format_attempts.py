"""Plane formats tried for releases 1.1 and 2.5, measured on slivers.

Each format rounds the oriented cofactors up to M bits (A and B by 2^t, C' by
2^(t + k), k <= 7), forms Q as their exact sum and each attribute as f_0 plus
a difference plane in the bits that words 1 to 3 leave. The quotient is taken
in floating point here, so the figures show the planes' error alone. The last
format is the one built (rast_model.py); the runs record of the plane format
gives the figures.
"""

import math
import random
import sys

import rast_model as model

NAMES = model.ATTRIBUTE_BITS

# name: cofactor bits, exponent of A and B may be negative, difference-plane bits (one width or one
# per attribute), plane shift from the largest cofactor (else n + bits - width), planes from the tile centre
ATTEMPTS = {
    "24-bit cofactors, planes shifted by the largest cofactor (c70fcd1)": (24, False, 31, True, False),
    "28-bit cofactors, planes shifted by the largest cofactor": (28, False, 30, True, False),
    "28-bit cofactors, planes from the tile centre, rounded to nearest": (28, False, 31, True, True),
    "28-bit cofactors normalized, planes shifted by n - 3 (releases 1.1 to 2.4)": (28, True, 31, False, False),
    "31-bit cofactors normalized, g = 21, 17, 17 and 12 (built)": (31, True, model.DIFF_WIDTH, False, False),
}


def reference_value(vertices, X, Y, name):
    """sum(f_i E_i) / sum(E_i) in double precision."""
    weights = []
    for i in range(3):
        j = vertices[(i + 1) % 3]
        k = vertices[(i + 2) % 3]
        weights.append(float(j.y * k.w - j.w * k.y) * X + float(j.w * k.x - j.x * k.w) * Y
                       + float(j.x * k.y - j.y * k.x))
    return sum(getattr(v, name) * e for v, e in zip(vertices, weights)) / sum(weights)


def planes(vertices, col, row, bits, normalized, width, by_largest, centre):
    A, B, C, det = model.cofactors(vertices)
    sign = 1 if det > 0 else -1
    moved = model.move_to_tile(A, B, C, col, row)
    t = max(abs(v) for v in A + B).bit_length() - (bits - 2)
    t_c = max(abs(v) for v in moved).bit_length() - (bits - 2)
    if not normalized:
        t, t_c = max(t, 0), max(t_c, 0)
    t = max(t, t_c - 7)
    t_c = max(t_c, t)
    k = t_c - t
    a = [model.ceil_shift(sign * v, t) for v in A]
    b = [model.ceil_shift(sign * v, t) for v in B]
    c = [model.ceil_shift(sign * v, t_c) for v in moved]
    scale = max(abs(v) for v in a + b + c).bit_length()
    result = {}
    widths = width if isinstance(width, dict) else {name: width for name in NAMES}
    for name, n in NAMES.items():
        width = widths[name]
        f = [getattr(vertex, name) for vertex in vertices]
        terms = [sum((f[j] - f[0]) * x[j] for j in (1, 2)) for x in (a, b, c)]
        g = max(0, n + 1 + scale - (width - 1)) if by_largest else n + bits - width
        if centre:
            half = 1 << (g - 1) if g else 0
            pc = (terms[2] << k) + 32 * terms[0] + 32 * terms[1]
            stored = ((terms[0] + half) >> g, (terms[1] + half) >> g, (pc + (half << k)) >> (g + k))
            # bits the centre's constant term needs beyond the field
            spill = max(0, abs(stored[2]).bit_length() + 1 - width)
        else:
            stored = tuple(term >> g for term in terms)
            spill = 0
        result[name] = (f[0], g, stored, spill)
    return k, (sum(a), sum(b), sum(c)), result, centre


def value(format_, lx, ly, name):
    k, (qa, qb, qc), result, centre = format_
    base, g, (pa, pb, pc), _ = result[name]
    Q = qa * lx + qb * ly + (qc << k)
    if centre:
        lx, ly = lx - 32, ly - 32
    return base + ((pa * lx + pb * ly + (pc << k)) << g) / Q


def sliver(rng, ratio):
    """About 2 pixels high, its long edge across tile (1,1), w = 1 at the apex and ratio at both ends."""
    X0 = Y0 = 64
    ends = rng.choice([((0, 0), (63, 63)), ((63, 0), (0, 63)), ((45, 63), (63, 45))])
    (x1, y1), (x2, y2) = [(X0 + x + rng.uniform(-5, 5), Y0 + y + rng.uniform(-5, 5)) for x, y in ends]
    length = math.hypot(x2 - x1, y2 - y1)
    s = rng.random()
    x0 = x1 + s * (x2 - x1) - 2 * (y2 - y1) / length
    y0 = y1 + s * (y2 - y1) + 2 * (x2 - x1) / length
    scale = rng.choice([1, 7, 50])
    ws = [scale, scale * ratio, scale * ratio]
    return [model.Vertex(round(x * w), round(y * w), w, **{n: rng.randrange(1 << b) for n, b in NAMES.items()})
            for (x, y), w in zip(((x0, y0), (x1, y1), (x2, y2)), ws)]


def worst(attempt, triangles):
    """Largest error over full scale of each attribute, and the most bits a constant term needed beyond its field."""
    largest = {name: 0.0 for name in NAMES}
    spill = 0
    for vertices in triangles:
        item = model.setup_triangle(vertices, 1, 1)
        if item.kind != model.ITEM_TRIANGLE:
            continue
        format_ = planes(vertices, 1, 1, *attempt)
        spill = max([spill] + [entry[3] for entry in format_[2].values()])
        edges = model.exact_edges(item)
        for ly in range(64):
            for lx in range(64):
                if model.is_covered(edges, lx, ly):
                    for name, n in NAMES.items():
                        exact = reference_value(vertices, 64 + lx, 64 + ly, name)
                        largest[name] = max(largest[name], abs(value(format_, lx, ly, name) - exact) / 2 ** n)
    return largest, spill


def main():
    count = int(sys.argv[1]) if len(sys.argv) > 1 else 100
    for ratio in (32, 1024):
        rng = random.Random(5)
        triangles = [sliver(rng, ratio) for _ in range(count)]
        for title, attempt in ATTEMPTS.items():
            error, spill = worst(attempt, triangles)
            note = f", constant terms {spill} bits past their field" if spill else ""
            figures = ", ".join(f"{name} 2^{math.log2(error[name]):.1f}" for name in NAMES)
            print(f"slivers, w ratio {ratio}: {title}: {figures} of full scale{note}")


if __name__ == "__main__":
    main()
