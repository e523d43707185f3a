"""Accuracy and structure checks of the reference model; exits 1 when one of them fails."""

import argparse
import math
import multiprocessing
import random
import sys
import traceback
from dataclasses import dataclass, field, replace
from pathlib import Path

import rast_model as model
from rast_model import TILE, Vertex

ROOT = Path(__file__).resolve().parent.parent
NAMES = list(model.ATTRIBUTE_BITS)
FULL_SCALE = {name: (1 << width) - 1 for name, width in model.ATTRIBUTE_BITS.items()}

# perturbation directions for the interior test, none parallel to an edge of the cases
DIRECTIONS = [(1000, 137), (871, 613), (587, 1009), (131, 997), (-211, 1013), (-619, 829),
              (-907, 563), (-1021, 181), (-997, -149), (-853, -541), (-577, -863), (-167, -1019),
              (227, -991), (601, -811), (883, -463), (1009, -101)]

# ratio and height bands
RATIO_BANDS = [32, 1024, 1 << 16]
THIN_HEIGHT = 2

# targets as log2 of the allowed error over full scale, plus 1 LSB
TARGETS = {32: 14, 1024: 10}


def stopped(error):
    frame = traceback.extract_tb(error.__traceback__)[-1]
    return f"the model stopped on an assertion at {Path(frame.filename).name} line {frame.lineno} ({frame.line})"


def bin_triangles(beats):
    """Tile and vertex triples of every bin, in the order in which the bins were opened."""
    bins = []
    bin_open = False
    pending = []
    for beat in beats:
        kind = model.bits(beat, 136, 2)
        if kind == model.BEAT_BIN_OPEN:
            bins.append((model.bits(beat, 0, 5), model.bits(beat, 5, 4), []))
            bin_open = True
            pending = []
        elif kind == model.BEAT_BIN_CLOSE:
            bin_open = False
            pending = []
        elif kind == model.BEAT_VERTEX and bin_open:
            pending.append(model.decode_vertex(beat))
            if len(pending) == 3:
                bins[-1][2].append(pending)
                pending = []
    return bins


def oriented_edges(vertices):
    """Exact screen-space edge functions, inside positive, or None for an empty triangle."""
    if any(vertex.w <= 0 for vertex in vertices):
        return None
    edges = []
    for i in range(3):
        j = vertices[(i + 1) % 3]
        k = vertices[(i + 2) % 3]
        edges.append((j.y * k.w - j.w * k.y, j.w * k.x - j.x * k.w, j.x * k.y - j.y * k.x))
    det = sum(vertices[i].x * edges[i][0] for i in range(3))
    if det == 0:
        return None
    sign = 1 if det > 0 else -1
    return [(sign * a, sign * b, sign * c) for a, b, c in edges]


def inside_after_step(edges, X, Y, direction):
    """True when the point moved from (X, Y) by an infinitely small step along direction is strictly inside."""
    for a, b, c in edges:
        value = a * X + b * Y + c
        if value < 0:
            return False
        if value == 0 and a * direction[0] + b * direction[1] <= 0:
            return False
    return True


def mesh_faults(beats):
    """Pixels drawn twice, drawn outside every triangle, or inside the union and not drawn."""
    try:
        stream = model.run_stream(beats)
    except AssertionError as error:
        return [stopped(error)]
    bins = bin_triangles(beats)
    drawn = [{} for _ in bins]
    for fragment, origin in zip(stream.output, stream.origins):
        if origin is not None:
            drawn[origin[0]].setdefault((fragment.x, fragment.y), []).append(origin[1])

    faults = []
    for (col, row, triangles), pixels in zip(bins, drawn):
        solid = [edges for edges in map(oriented_edges, triangles) if edges is not None]
        for key, numbers in pixels.items():
            if len(numbers) > 1:
                faults.append(f"bin ({col},{row}) pixel {key} drawn by triangles {numbers}")
        for Y in range(TILE * row, TILE * row + TILE):
            for X in range(TILE * col, TILE * col + TILE):
                closed = [edges for edges in solid if all(a * X + b * Y + c >= 0 for a, b, c in edges)]
                if any(all(a * X + b * Y + c > 0 for a, b, c in edges) for edges in closed):
                    interior = True
                elif closed:
                    interior = all(any(inside_after_step(edges, X, Y, direction) for edges in closed)
                                   for direction in DIRECTIONS)
                else:
                    interior = False
                count = len(pixels.get((X, Y), []))
                if count and not closed:
                    faults.append(f"bin ({col},{row}) pixel ({X},{Y}) drawn outside every triangle")
                if interior and count == 0:
                    faults.append(f"bin ({col},{row}) pixel ({X},{Y}) inside the mesh and not drawn")
    return faults


# per-pixel error bound

class Planes:
    """Exact oriented edges of one triangle in one tile, and the rounded plane cofactors that setup derives."""

    def __init__(self, vertices, col, row):
        A, B, C, det = model.cofactors(vertices)
        sign = 1 if det > 0 else -1
        moved = model.move_to_tile(A, B, C, col, row)
        self.exact = [(sign * A[i], sign * B[i], sign * moved[i]) for i in range(3)]
        self.format = model.plane_format(model.setup_triangle(vertices, col, row))
        rounded, self.t, self.k = model.plane_cofactors([sign * value for value in A], [sign * value for value in B],
                                                        [sign * value for value in moved], self.format.bits)
        self.rounded = list(zip(*rounded))
        self.values = {name: [getattr(vertex, name) for vertex in vertices] for name in NAMES}

    def edges(self, lx, ly):
        exact = [a * lx + b * ly + c for a, b, c in self.exact]
        rounded = [a * lx + b * ly + (c << self.k) for a, b, c in self.rounded]
        return exact, rounded


@dataclass
class Pixel:
    """One attribute of one pixel, as integers over the common denominator S = sum E_j."""
    name: str
    out: int
    S: int
    N: int
    error_scaled: int
    bound_scaled: int
    denominator: int
    Q: int

    @property
    def error(self):
        return abs(self.out * self.S - self.N) / self.S

    @property
    def relative(self):
        return self.error / FULL_SCALE[self.name]

    @property
    def bound_relative(self):
        return self.bound_scaled / self.denominator / FULL_SCALE[self.name]

    def within(self, fraction_log2):
        """|out - f| <= 2^-fraction_log2 F + 1."""
        step = 1 << fraction_log2
        return step * abs(self.out * self.S - self.N) <= (FULL_SCALE[self.name] + step) * self.S


def pixel_check(planes, lx, ly, name, out, bound_scale=1):
    """The model's output against the exact perspective-correct value and the bound B.

    B = sum |f_j - f| delta_j / Q + rho 2^g (lx + ly + 2^k) / Q + 2^-9 + (|f - f_0| + 1) 2^-22 + 1/2, with
    delta_j = E~_j - E_j / 2^t and rho 1 for the narrow planes, 1/2 for the wide ones. Every term is brought to
    the denominator S 2^max(t, 0) Q 2^22.
    """
    exact, rounded = planes.edges(lx, ly)
    S = sum(exact)
    Q = sum(rounded)
    values = planes.values[name]
    N = sum(f * E for f, E in zip(values, exact))
    if S <= 0:
        raise AssertionError(f"exact edges sum to {S} on a covered pixel ({lx},{ly})")
    if Q < 1:
        return Pixel(name, out, S, N, 0, 0, 1, Q)

    # The exponent t of the rounded planes can be negative. Each term is multiplied by 2^-t in that case
    # instead of the others by 2^t, so that every shift below stays a left shift.
    up = max(planes.t, 0)
    down = max(-planes.t, 0)
    slack = [(rounded_value << up) - (exact_value << down) for rounded_value, exact_value in zip(rounded, exact)]
    reach = (lx + ly + (1 << planes.k)) << up
    if min(slack) < 0 or max(slack) >= reach:
        raise AssertionError(f"rounding of the planes outside [0, lx + ly + 2^k) at ({lx},{ly}): {slack}")
    g = model.difference_shift(name, planes.format)
    spread = sum(abs(f * S - N) * d for f, d in zip(values, slack)) << 22
    # the wide planes round to nearest, which moves P by at most half of what a floor does
    flooring = ((lx + ly + (1 << planes.k)) * S) << (g + up + (21 if planes.format.nearest else 22))
    reciprocal = (S * Q) << (up + 13)
    base = ((abs(N - values[0] * S) + S) * Q) << up
    rounding = (S * Q) << (up + 21)
    bound = spread + flooring + reciprocal + base + rounding
    denominator = (S * Q) << (up + 22)
    error = (abs(out * S - N) * Q) << (up + 22)
    return Pixel(name, out, S, N, error * bound_scale, bound, denominator, Q)


# triangles and their figures

@dataclass
class Triangle:
    label: str
    col: int
    row: int
    vertices: list

    @property
    def ratio(self):
        ws = [vertex.w for vertex in self.vertices]
        return max(ws) / min(ws)

    @property
    def height(self):
        """Smallest screen height in pixels: twice the area over the longest side."""
        points = [(vertex.x / vertex.w, vertex.y / vertex.w) for vertex in self.vertices]
        (x0, y0), (x1, y1), (x2, y2) = points
        area2 = abs((x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0))
        longest = max(math.dist(points[i], points[(i + 1) % 3]) for i in range(3))
        return area2 / longest if longest else 0.0


def bands(triangle):
    ratio_band = next((limit for limit in RATIO_BANDS if triangle.ratio <= limit), None)
    return ratio_band, triangle.height >= THIN_HEIGHT


@dataclass
class Tally:
    """Largest relative error of each attribute by band, and the faults found."""
    worst: dict = field(default_factory=dict)
    worst_bound: dict = field(default_factory=dict)
    worst_excess: dict = field(default_factory=dict)
    faults: list = field(default_factory=list)
    target_faults: list = field(default_factory=list)
    pixels: int = 0
    triangles: int = 0
    judged: int = 0

    def fault(self, text):
        self.faults.append(text)

    def note(self, key, name, pixel):
        worst = self.worst.setdefault(key, {})
        worst[name] = max(worst.get(name, 0.0), pixel.relative)
        worst = self.worst_bound.setdefault(key, {})
        worst[name] = max(worst.get(name, 0.0), pixel.bound_relative)
        worst = self.worst_excess.setdefault(key, {})
        worst[name] = max(worst.get(name, 0.0), max(pixel.error - 1, 0.0) / FULL_SCALE[name])


def fragments_of(triangle):
    """The model's fragments of one triangle in its own bin."""
    beats = [model.bin_open_beat(triangle.col, triangle.row)]
    beats += [model.vertex_beat(vertex) for vertex in triangle.vertices]
    beats.append(model.bin_close_beat())
    return [fragment for fragment in model.run_stream(beats).output if not fragment.marker]


def check_fragments(tally, triangle, fragments, bound_scale=1):
    """Bound, Q, constant attributes and band targets on the given fragments of one triangle.

    Targets hold for heights of 2 px and more.
    """
    planes = Planes(triangle.vertices, triangle.col, triangle.row)
    key = bands(triangle)
    step = TARGETS.get(key[0]) if key[1] else None
    tally.triangles += 1
    tally.judged += step is not None
    for fragment in fragments:
        lx = fragment.x - TILE * triangle.col
        ly = fragment.y - TILE * triangle.row
        tally.pixels += 1
        where = f"{triangle.label} ({fragment.x},{fragment.y})"
        for name in NAMES:
            out = getattr(fragment, name)
            try:
                pixel = pixel_check(planes, lx, ly, name, out, bound_scale)
            except AssertionError as error:
                tally.fault(f"{where}: {error}")
                break
            if pixel.Q < 1:
                tally.fault(f"{where}: Q = {pixel.Q}")
                break
            if pixel.error_scaled > pixel.bound_scaled:
                tally.fault(f"{where} {name} {out}, exact {pixel.N / pixel.S:.3f}, "
                            f"{pixel.error_scaled / pixel.bound_scaled:.2f} of the bound")
            if len(set(planes.values[name])) == 1:
                if out != planes.values[name][0]:
                    tally.fault(f"{where} constant {name} {planes.values[name][0]} read {out}")
                continue
            tally.note(key, name, pixel)
            if step is not None and not pixel.within(step):
                tally.target_faults.append(f"{where} {name} {out}, exact {pixel.N / pixel.S:.3f}, "
                                           f"ratio {triangle.ratio:.0f}, height {triangle.height:.2f}: "
                                           f"over 2^-{step} F + 1")


def check_triangle(tally, triangle, bound_scale=1):
    try:
        fragments = fragments_of(triangle)
    except AssertionError as error:
        tally.fault(f"{triangle.label}: {stopped(error)}")
        return
    check_fragments(tally, triangle, fragments, bound_scale)


def log2_cells(worst):
    return " ".join(f"{math.log2(worst[name]) if worst.get(name) else -math.inf:9.2f}" for name in NAMES)


def print_bands(title, tally):
    print(title)
    print(f"  {'ratio':>8} {'height':>6} {'':>5} " + " ".join(f"{name:>9}" for name in NAMES)
          + "   (log2 of the largest value / F)")
    print("  err-1 is the error less 1 LSB, which the targets judge")
    for ratio in RATIO_BANDS:
        for tall in (True, False):
            if (ratio, tall) not in tally.worst:
                continue
            height = ">= 2" if tall else "< 2"
            print(f"  {'<= ' + str(ratio):>8} {height:>6} error {log2_cells(tally.worst[ratio, tall])}")
            print(f"  {'':>8} {'':>6} B     {log2_cells(tally.worst_bound[ratio, tall])}")
            print(f"  {'':>8} {'':>6} err-1 {log2_cells(tally.worst_excess[ratio, tall])}")


# random sweep

COORDINATE_LIMIT = (1 << 23) - 1


def random_attributes(rng, constant):
    if constant:
        values = {name: rng.choice([0, FULL_SCALE[name], rng.randrange(FULL_SCALE[name] + 1)]) for name in NAMES}
        return [values] * 3
    return [{name: rng.randrange(FULL_SCALE[name] + 1) for name in NAMES} for _ in range(3)]


def sweep_triangle(rng, label, thin, constant):
    """Random triangle with a log-uniform w ratio up to 2^16, in a tile where x = X w still fits 24 bits."""
    while True:
        ratio = 2 ** rng.uniform(0, 16)
        smallest = round(2 ** rng.uniform(0, min(4, 16 - math.log2(ratio))))
        ws = [smallest, max(smallest, round(smallest * ratio)), round(smallest * ratio ** rng.random())]
        rng.shuffle(ws)

        # vertices reach 32 px past the tile on every side
        reach = COORDINATE_LIMIT // max(ws)
        col = rng.randrange(min(20, max(1, (reach - 96) // TILE + 1)))
        row = rng.randrange(min(16, max(1, (reach - 96) // TILE + 1)))
        low_x, low_y = TILE * col - 32, TILE * row - 32

        if thin:
            first = (low_x + rng.uniform(0, 128), low_y + rng.uniform(0, 128))
            second = (low_x + rng.uniform(0, 128), low_y + rng.uniform(0, 128))
            length = math.dist(first, second)
            if length < 16:
                continue
            along = rng.uniform(0.05, 0.95)
            offset = rng.uniform(0.05, 2.0) * rng.choice((-1, 1))
            normal = ((first[1] - second[1]) / length, (second[0] - first[0]) / length)
            third = (first[0] + along * (second[0] - first[0]) + offset * normal[0],
                     first[1] + along * (second[1] - first[1]) + offset * normal[1])
            points = [first, second, third]
            rng.shuffle(points)
        else:
            points = [(low_x + rng.uniform(0, 128), low_y + rng.uniform(0, 128)) for _ in range(3)]

        attributes = random_attributes(rng, constant)
        vertices = [Vertex(round(X * w), round(Y * w), w, **values)
                    for (X, Y), w, values in zip(points, ws, attributes)]
        if any(abs(vertex.x) > COORDINATE_LIMIT or abs(vertex.y) > COORDINATE_LIMIT for vertex in vertices):
            continue
        if model.setup_triangle(vertices, col, row).kind != model.ITEM_TRIANGLE:
            continue
        return Triangle(label, col, row, vertices)


def sweep(count, seed):
    """count random triangles: a third thin, a quarter with constant attributes."""
    rng = random.Random(seed)
    return [sweep_triangle(rng, f"sweep {number}", number % 3 == 2, number % 4 == 3) for number in range(count)]


# named triangles of the reviews

V2_VERTICES = [Vertex(50, 4, 1), Vertex(4748, 16096, 300), Vertex(11439, 4171, 300)]


def with_attributes(vertices, values):
    return [Vertex(vertex.x, vertex.y, vertex.w, **attributes) for vertex, attributes in zip(vertices, values)]


def attributes_of(z, u, v, fog):
    return {"z": z, "u": u, "v": v, "fog": fog}


NEEDLES = [
    ([Vertex(-17954, 263438, 2907), Vertex(178631, 63093, 2773), Vertex(183, 68, 3)],
     [attributes_of(16777215, 0, 0, 0), attributes_of(16777215, 65535, 65535, 255), attributes_of(16777215, 0, 2180, 0)]),
    ([Vertex(138751, 5129, 1292), Vertex(110610, 131349, 2201), Vertex(148, 173, 3)],
     [attributes_of(997377, 65535, 65535, 0), attributes_of(16777215, 0, 0, 0), attributes_of(133463, 65535, 0, 0)]),
    ([Vertex(-107941, 139161, 1780), Vertex(85893, 57436, 1607), Vertex(-117, 150, 2)],
     [attributes_of(16777215, 0, 0, 0), attributes_of(16777215, 0, 65535, 255), attributes_of(0, 65535, 2959, 0)]),
    ([Vertex(-75936, 172517, 2665), Vertex(66853, 90770, 1441), Vertex(-19, 186, 3)],
     [attributes_of(0, 65535, 0, 0), attributes_of(16777215, 0, 0, 255), attributes_of(0, 0, 0, 0)]),
]

# F1 and F2 lie along the bottom edge of the tile, with the small-w vertex at the edge and both large-w vertices
# far outside in x and w but near the last row on the screen. At pixel (46,63) Q is small and lx + ly + 2^k large,
# and the floored wide planes with fog at g = 12 missed 2^-10 F + 1 there (fog 249 for 250.52, 216 for 217.43).
EDGE_NEEDLES = [
    ([Vertex(-72292, 163195, 2521), Vertex(133054, 180722, 2869), Vertex(-21, 186, 3)],
     [attributes_of(0, 0, 0, 0), attributes_of(0, 0, 0, 255), attributes_of(0, 0, 0, 0)]),
    ([Vertex(-66277, 152696, 2357), Vertex(142337, 193256, 3068), Vertex(-4, 186, 3)],
     [attributes_of(16777215, 59728, 65535, 175), attributes_of(8027950, 0, 65535, 255),
      attributes_of(7389366, 0, 62184, 0)]),
]


def named_needles():
    """N1 to N4 and F1 and F2 with their labels."""
    needles = [(f"N{number}", needle) for number, needle in enumerate(NEEDLES, start=1)]
    needles += [(f"F{number}", needle) for number, needle in enumerate(EDGE_NEEDLES, start=1)]
    return needles


def named_triangles(seed=8):
    rng = random.Random(seed)
    triangles = []

    # V2: Q fell to -1 at (19,48) in release 1.0
    constant = {"z": 5000000, "u": 40000, "v": 123, "fog": 200}
    triangles.append(Triangle("V2 constant", 0, 0, with_attributes(V2_VERTICES, [constant] * 3)))
    for number in range(4):
        triangles.append(Triangle(f"V2 random {number}", 0, 0,
                                  with_attributes(V2_VERTICES, random_attributes(rng, False))))

    # S1: all w = 4096, u = 60000 at V2
    w = 4096
    triangles.append(Triangle("S1", 19, 15, [Vertex(1260 * w, 1000 * w, w), Vertex(1270 * w, 1000 * w + 15, w),
                                             Vertex(1260 * w, 1010 * w, w, u=60000)]))

    # S2: the needle, in every tile that it reaches
    needle = with_attributes([Vertex(8000000, 8000000, 8000), Vertex(600, 100, 1), Vertex(601, 101, 1)],
                             random_attributes(rng, False))
    for col in range(20):
        for row in range(16):
            if model.setup_triangle(needle, col, row).kind == model.ITEM_TRIANGLE:
                triangles.append(Triangle(f"S2 tile ({col},{row})", col, row, needle))

    # S4: four triangles meeting at tile-local (32,32), w = 4098
    for col, row in ((19, 15), (3, 2)):
        X0 = TILE * col
        Y0 = TILE * row
        ends = [(X0 + 48, Y0 + 32), (X0 + 32, Y0 + 16), (X0 + 8, Y0 + 32), (X0 + 32, Y0 + 56)]
        for number in range(4):
            points = [(X0 + 32, Y0 + 32), ends[number], ends[(number + 1) % 4]]
            triangles.append(Triangle(f"S4 tile ({col},{row}) {number}", col, row,
                                      with_attributes([Vertex(X * 4098, Y * 4098, 4098) for X, Y in points],
                                                      random_attributes(rng, False))))

    # N1 to N4: needles whose small-w vertex lies in the tile and both large-w vertices far outside, where Q is
    # small beside the rounding of the large cofactors (release 2.4 missed 2^-10 F + 1 on each), then F1 and F2
    for label, (vertices, values) in named_needles():
        triangles.append(Triangle(label, 0, 0, with_attributes(vertices, values)))

    # V3: flat at w = 1 with every attribute at full scale
    triangles.append(Triangle("V3", 0, 0, with_attributes([Vertex(10, 10, 1), Vertex(50, 12, 1), Vertex(20, 40, 1)],
                                                          [FULL_SCALE] * 3)))
    return triangles


# slivers of height 2 across a tile

def slivers(count, seed=9):
    """Height 2 px, long edge through the whole tile at a random angle, w = (1, R, R) in every order."""
    rng = random.Random(seed)
    triangles = []
    for ratio in (32, 1024):
        for heavy_order in range(3):
            for number in range(count):
                col = rng.randrange(2, 18)
                row = rng.randrange(2, 14)
                center = (TILE * col + rng.uniform(16, 48), TILE * row + rng.uniform(16, 48))
                angle = rng.uniform(0, 2 * math.pi)
                direction = (math.cos(angle), math.sin(angle))
                half = rng.uniform(64, 128)
                start = (center[0] - half * direction[0], center[1] - half * direction[1])
                end = (center[0] + half * direction[0], center[1] + half * direction[1])
                along = rng.random()
                ws = [ratio] * 3
                ws[heavy_order] = 1
                attributes = random_attributes(rng, False)

                # Vertices at w = R land on a grid of 1/R px, which can leave the height just under 2 and the
                # sliver unjudged. The apex is lifted in steps of 1/R px until the height is at least 2.
                lift = 2.0
                while True:
                    apex = (start[0] + 2 * half * along * direction[0] - lift * direction[1],
                            start[1] + 2 * half * along * direction[1] + lift * direction[0])
                    points = [start, end, apex]

                    # moved as a whole so that the vertex at w = 1 sits on a pixel
                    light = points[heavy_order]
                    shift = (round(light[0]) - light[0], round(light[1]) - light[1])
                    points = [(X + shift[0], Y + shift[1]) for X, Y in points]
                    vertices = [Vertex(round(X * w), round(Y * w), w, **values)
                                for (X, Y), w, values in zip(points, ws, attributes)]
                    if Triangle("", col, row, vertices).height >= THIN_HEIGHT:
                        break
                    lift += 1 / ratio
                if rng.random() < 0.5:
                    vertices.reverse()
                triangles.append(Triangle(f"sliver {number} w = {tuple(ws)}", col, row, vertices))
    return triangles


# worst-case search by hill climbing

def target_excess(triangle, step, name):
    """Largest (|out - f| - 1) / (2^-step F) of one attribute over the triangle's fragments.

    The excess is not cut off at 0, so that a climb can follow errors below 1 LSB. A triangle on which the model
    stops scores infinity, and one that is drawn nowhere or holds the attribute constant scores minus infinity.
    """
    try:
        fragments = fragments_of(triangle)
    except AssertionError as error:
        return math.inf, f"where {stopped(error)}"
    planes = Planes(triangle.vertices, triangle.col, triangle.row)
    values = planes.values[name]
    worst = (-math.inf, None)
    if len(set(values)) == 1:
        return worst
    for fragment in fragments:
        lx = fragment.x - TILE * triangle.col
        ly = fragment.y - TILE * triangle.row
        exact = [a * lx + b * ly + c for a, b, c in planes.exact]
        f = sum(value * edge for value, edge in zip(values, exact)) / sum(exact)
        out = getattr(fragment, name)
        excess = (abs(out - f) - 1) * (1 << step) / FULL_SCALE[name]
        if excess > worst[0]:
            worst = (excess, f"at ({fragment.x},{fragment.y}) {name} {out}, exact {f:.2f}")
    return worst


def in_band(triangle, ratio_limit):
    if any(vertex.w <= 0 or not all(abs(c) <= COORDINATE_LIMIT for c in (vertex.x, vertex.y, vertex.w))
           for vertex in triangle.vertices):
        return False
    return triangle.ratio <= ratio_limit and triangle.height >= THIN_HEIGHT


def neighbour(rng, triangle, name):
    """The triangle with one vertex moved, rescaled in w or given another value of the attribute."""
    vertices = list(triangle.vertices)
    number = rng.randrange(3)
    vertex = vertices[number]
    reach = rng.choice([1, 4, 16, 64, 256, 1024])
    move = rng.randrange(4)
    if move == 0:
        vertex = replace(vertex, x=vertex.x + rng.randint(-reach, reach))
    elif move == 1:
        vertex = replace(vertex, y=vertex.y + rng.randint(-reach, reach))
    elif move == 2:
        # w changes and the screen position stays
        w = max(1, vertex.w + rng.randint(-max(1, reach // 8), max(1, reach // 8)))
        scale = w / vertex.w
        vertex = replace(vertex, x=round(vertex.x * scale), y=round(vertex.y * scale), w=w)
    else:
        vertex = replace(vertex, **{name: rng.choice([0, FULL_SCALE[name], rng.randint(0, FULL_SCALE[name])])})
    vertices[number] = vertex
    return Triangle(triangle.label, triangle.col, triangle.row, vertices)


def climb(start, ratio_limit, step, name, steps, rng):
    """Hill climbing on one attribute within the band: a neighbour is kept when its excess is at least as large."""
    best = start
    score, where = target_excess(start, step, name)
    for _ in range(steps):
        candidate = neighbour(rng, best, name)
        if not in_band(candidate, ratio_limit):
            continue
        candidate_score, candidate_where = target_excess(candidate, step, name)
        if candidate_score >= score:
            best, score, where = candidate, candidate_score, candidate_where
    return score, where, best


def vertex_attributes(vertices):
    return [{name: getattr(vertex, name) for name in NAMES} for vertex in vertices]


def with_gradient(triangle, name):
    """The triangle itself, or with the attribute at full scale at the largest w and 0 elsewhere if it is constant."""
    if len({getattr(vertex, name) for vertex in triangle.vertices}) > 1:
        return triangle
    largest = max(range(3), key=lambda number: triangle.vertices[number].w)
    vertices = [replace(vertex, **{name: FULL_SCALE[name] if number == largest else 0})
                for number, vertex in enumerate(triangle.vertices)]
    return Triangle(triangle.label, triangle.col, triangle.row, vertices)


def scaled_needle(vertices, values, ratio):
    """A needle of the same screen shape with its large w brought down to the band's ratio."""
    smallest = min(vertex.w for vertex in vertices)
    largest = max(vertex.w for vertex in vertices)
    moved = []
    for vertex in vertices:
        w = smallest if vertex.w == smallest else max(smallest, round(vertex.w * smallest * ratio / largest))
        scale = w / vertex.w
        moved.append(Vertex(round(vertex.x * scale), round(vertex.y * scale), w))
    return with_attributes(moved, values)


def narrow_needle(vertices, values):
    """The needle with its small-w vertex moved, a pixel at a time, until the narrow planes serve it."""
    smallest = min(range(3), key=lambda number: vertices[number].w)
    moved = list(vertices)
    for _ in range(256):
        triangle = Triangle("", 0, 0, with_attributes(moved, values))
        item = model.setup_triangle(triangle.vertices, 0, 0)
        if item.kind == model.ITEM_TRIANGLE and not item.wide and in_band(triangle, 1024):
            return triangle
        vertex = moved[smallest]
        moved[smallest] = Vertex(vertex.x + vertex.w, vertex.y + vertex.w, vertex.w)
    return None


def near_least_q(triangle, lx, ly):
    """True when the pixel is covered and 1/w there, which Q follows, is within twice its least over the triangle."""
    item = model.setup_triangle(triangle.vertices, triangle.col, triangle.row)
    if item.kind != model.ITEM_TRIANGLE or not model.is_covered(model.exact_edges(item), lx, ly):
        return False
    # the exact edges sum to det / w at every pixel
    total = sum(a * lx + b * ly + c for a, b, c in oriented_edges(triangle.vertices))
    determinant = abs(model.cofactors(triangle.vertices)[3])
    return total * max(vertex.w for vertex in triangle.vertices) <= 2 * determinant


# built along the bottom edge, then mirrored onto the top one and transposed onto the right and left ones
TILE_EDGES = {
    "bottom": lambda X, Y: (X, Y),
    "top": lambda X, Y: (X, TILE - 1 - Y),
    "right": lambda X, Y: (Y, X),
    "left": lambda X, Y: (TILE - 1 - Y, X),
}


def edge_needles(count, low, high, seed=12):
    """Thin triangles like F1 and F2 along the four edges of tile (0,0) in turn.

    The edge between the two large-w vertices runs through a pixel of the tile's last row, so close to its centre
    that Q there is within twice its least. One of these vertices lies far outside the tile, the other up to 8 px
    past the pixel, and their w are R and 0.8 to 1 R times that of the small-w vertex, with R log-uniform from low
    to high. The small-w vertex lies 2 to 2.5 px off that edge. Every attribute of every vertex is 0, full scale
    or random.
    """
    rng = random.Random(seed)
    triangles = []
    for number in range(count):
        edge, place = list(TILE_EDGES.items())[number % len(TILE_EDGES)]
        while True:
            small = rng.randint(1, 4)
            ratio = 2 ** rng.uniform(math.log2(low), math.log2(high))
            ws = [round(small * ratio * rng.uniform(0.8, 1)), round(small * ratio), small]

            # the long edge through pixel (lx, 63), the small-w vertex on the pixel's side of it
            lx = rng.randint(32, TILE - 1)
            angle = rng.uniform(-0.05, 0.05)
            direction = (math.cos(angle), math.sin(angle))
            side = rng.choice((-1, 1))
            normal = (-side * direction[1], side * direction[0])
            gap = rng.uniform(0, 0.002)
            through = (lx - gap * normal[0], TILE - 1 - gap * normal[1])
            far = (through[0] - rng.uniform(24, 96) * direction[0], through[1] - rng.uniform(24, 96) * direction[1])
            near = (through[0] + rng.uniform(0.1, 8) * direction[0], through[1] + rng.uniform(0.1, 8) * direction[1])
            along = rng.uniform(0.1, 0.7)
            height = rng.uniform(2, 2.5)
            apex = (far[0] + along * (near[0] - far[0]) + height * normal[0],
                    far[1] + along * (near[1] - far[1]) + height * normal[1])

            values = [{name: rng.choice([0, FULL_SCALE[name], rng.randrange(FULL_SCALE[name] + 1)]) for name in NAMES}
                      for _ in range(3)]
            points = [place(*point) for point in (far, near, apex)]
            vertices = [Vertex(round(X * w), round(Y * w), w, **attributes)
                        for (X, Y), w, attributes in zip(points, ws, values)]
            rng.shuffle(vertices)
            triangle = Triangle(f"edge {number} {edge}", 0, 0, vertices)
            if in_band(triangle, high) and near_least_q(triangle, *place(lx, TILE - 1)):
                triangles.append(triangle)
                break
    return triangles


def search_starts(ratio_limit, edge_count, seed):
    """N1 to N4, F1 and F2, the edge needles and two slivers; at ratio 1024 also the needles on the narrow planes.

    The needles and edge needles are scaled down into the ratio 32 band.
    """
    needles = [(label, vertices, values) for label, (vertices, values) in named_needles()]
    needles += [(triangle.label, triangle.vertices, vertex_attributes(triangle.vertices))
                for triangle in edge_needles(edge_count, 256, 1024)]
    if ratio_limit == 1024:
        starts = [Triangle(label, 0, 0, with_attributes(vertices, values)) for label, vertices, values in needles]

        # the narrow planes just past the rule's bound
        for label, (vertices, values) in named_needles():
            triangle = narrow_needle(vertices, values)
            if triangle is not None:
                starts.append(Triangle(f"{label} narrow", 0, 0, triangle.vertices))
    else:
        starts = [Triangle(label, 0, 0, scaled_needle(vertices, values, ratio_limit))
                  for label, vertices, values in needles]
    starts += [triangle for triangle in slivers(1, seed) if triangle.ratio <= ratio_limit][:2]
    return [start for start in starts if in_band(start, ratio_limit)]


def climb_task(task):
    start, ratio_limit, step, name, steps, seed = task
    return climb(start, ratio_limit, step, name, steps, random.Random(seed))


def search_worst(steps, seed, edge_count, jobs):
    """Worst target excess of each attribute in each band, and the start it was climbed from; 1 or more misses.

    Every start is climbed once for each attribute, each climb with a random generator of its own, so the figures
    do not depend on the number of jobs.
    """
    tasks = []
    for ratio_limit in (32, 1024):
        for number, start in enumerate(search_starts(ratio_limit, edge_count, seed)):
            for name in NAMES:
                tasks.append((with_gradient(start, name), ratio_limit, TARGETS[ratio_limit], name, steps,
                              f"{seed} {ratio_limit} {number} {name}"))
    if jobs > 1:
        # The fault options patch the model module, and the workers see the patches only when they are forked.
        with multiprocessing.get_context("fork").Pool(jobs) as pool:
            found = pool.map(climb_task, tasks, chunksize=1)
    else:
        found = [climb_task(task) for task in tasks]

    worst = {}
    for task, result in zip(tasks, found):
        key = (task[1], task[3])
        if key not in worst or result[0] > worst[key][1][0]:
            worst[key] = (task[0].label, result)
    results = []
    for ratio_limit in (32, 1024):
        for name in NAMES:
            label, result = worst.get((ratio_limit, name), (None, (0.0, None, None)))
            results.append((ratio_limit, TARGETS[ratio_limit], name, label, result))
    return results, len(tasks)


# cases

def case_tally(beats, bound_scale=1):
    """Bound, Q, constant attributes and band targets on every fragment of a case."""
    tally = Tally()
    try:
        stream = model.run_stream(beats)
    except AssertionError as error:
        tally.fault(stopped(error))
        return tally
    bins = bin_triangles(beats)
    by_triangle = {}
    for fragment, origin in zip(stream.output, stream.origins):
        if origin is None:
            continue
        bin_number, number, vertices = origin
        col, row, _ = bins[bin_number]
        key = (bin_number, number)
        if key not in by_triangle:
            by_triangle[key] = (Triangle(f"bin ({col},{row}) triangle {number}", col, row, vertices), [])
        by_triangle[key][1].append(fragment)
    for triangle, fragments in by_triangle.values():
        check_fragments(tally, triangle, fragments, bound_scale)
    return tally


def structure_faults(beats):
    """Store entries round-trip, quads come in Morton order, the stack stays within 12."""
    try:
        stream = model.run_stream(beats)
    except AssertionError as error:
        return [stopped(error)]
    faults = []
    for vector in stream.items:
        item = model.unpack_entry(vector)
        if model.pack_entry(item) != vector:
            faults.append(f"entry {vector:#x} does not round-trip")
        if item.kind == model.ITEM_TRIANGLE:
            walk = model.traverse(item.edges, model.exact_flags(item))
            codes = [morton_code(qx // 2, qy // 2) for qx, qy in walk.quads]
            if codes != sorted(set(codes)):
                faults.append(f"quads out of Morton order in tile ({item.col},{item.row})")
            if walk.stack_max > 12:
                faults.append(f"stack reached {walk.stack_max}")
    return faults


def morton_code(qx, qy):
    code = 0
    for level in range(5):
        code |= ((qx >> level) & 1) << (2 * level)
        code |= ((qy >> level) & 1) << (2 * level + 1)
    return code


def case_s1():
    """u at pixel (1263,1003) of the all-w = 4096 sliver with u = 60000 at V2, and its exact value."""
    w = 4096
    vertices = [Vertex(1260 * w, 1000 * w, w), Vertex(1270 * w, 1000 * w + 15, w),
                Vertex(1260 * w, 1010 * w, w, u=60000)]
    triangle = Triangle("S1", 19, 15, vertices)
    planes = Planes(vertices, 19, 15)
    exact, _ = planes.edges(1263 - 1216, 1003 - 960)
    reference = sum(f * E for f, E in zip(planes.values["u"], exact)) / sum(exact)
    for fragment in fragments_of(triangle):
        if (fragment.x, fragment.y) == (1263, 1003):
            return fragment.u, reference
    return None, reference


def report(title, faults):
    print(f"{title}: {'FAIL' if faults else 'pass'} ({len(faults)} faults)")
    for fault in faults[:10]:
        print(f"  {fault}")
    return not faults


# fault injection

def floored_shade(item, lx, ly):
    """shade with the final rounding dropped, to see the checks fail."""
    Q = model.plane_value(item.q, lx, ly, item.offset)
    e, r = model.reciprocal(Q)
    values = {}
    for name, width in model.ATTRIBUTE_BITS.items():
        shift = model.difference_shift(name, model.plane_format(item))
        h = max(0, e - shift - model.RECIPROCAL_GUARD)
        p = model.plane_value(item.planes[name], lx, ly, item.offset) >> h
        f = item.base[name] + ((p * r) >> (24 + e - shift - h))
        values[name] = min(max(f, 0), (1 << width) - 1)
    return values


ceiled_plane_cofactors = model.plane_cofactors


def floored_plane_cofactors(a, b, c, bits):
    """plane_cofactors rounding down, as release 1.0 did, to see the rounding checks fail."""
    rounded, t, k = ceiled_plane_cofactors(*([-value for value in values] for values in (a, b, c)), bits)
    return tuple([-value for value in values] for values in rounded), t, k


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--long", action="store_true", help="the long sweep, for a run record")
    parser.add_argument("--triangles", type=int, help="sweep size (default 300, or 6000 with --long)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=6, help="processes of the search (default 6)")
    parser.add_argument("--fault", choices=["floor", "bound", "down", "coarse", "narrow", "floored-wide"],
                        help="floor: shade without its final rounding; bound: the bound halved; "
                             "down: plane cofactors rounded down; coarse: plane cofactors of 24 bits; "
                             "narrow: the narrow planes for every triangle, as in release 2.4; "
                             "floored-wide: the wide planes of release 2.5, floored, with g = 21, 17, 17 and 12")
    arguments = parser.parse_args()
    count = arguments.triangles or (6000 if arguments.long else 300)
    bound_scale = 2 if arguments.fault == "bound" else 1
    if arguments.fault == "floor":
        model.shade = floored_shade
    if arguments.fault == "down":
        model.plane_cofactors = floored_plane_cofactors
    if arguments.fault == "coarse":
        model.NARROW = replace(model.NARROW, bits=24)
        model.WIDE = replace(model.WIDE, bits=24)
    if arguments.fault == "narrow":
        model.wide_planes = lambda vertices, det, t: False
    if arguments.fault == "floored-wide":
        model.WIDE = replace(model.WIDE, shift={"z": 21, "u": 17, "v": 17, "fog": 12}, nearest=False,
                             plane_at={"z": 659, "u": 761, "v": 851, "fog": 941})

    # The cases are built by the model as well, so an assertion there ends the checks.
    try:
        passed = run_checks(count, 60 if arguments.long else 12, 1500 if arguments.long else 400,
                            24 if arguments.long else 8, bound_scale, arguments.seed, arguments.jobs)
    except AssertionError as error:
        print(stopped(error))
        passed = False
    print("model checks: " + ("pass" if passed else "FAIL"))
    return 0 if passed else 1


def run_checks(count, sliver_count, search_steps, edge_count, bound_scale, seed, jobs):
    import gen_cases

    passed = True

    # mesh: every sample drawn exactly once
    passed &= report("mesh exactly once", mesh_faults(gen_cases.CASES["mesh"]()))
    passed &= report("sky and ground exactly once", mesh_faults(gen_cases.sky_and_ground_beats()))

    # every pixel of every case within B, and the band targets
    judged = 0
    target_faults = []
    for name, build, _ in gen_cases.case_stems():
        beats = build()
        tally = case_tally(beats, bound_scale)
        passed &= report(f"{name}: {tally.pixels} pixels within the bound, Q >= 1, constant attributes exact",
                         tally.faults)
        passed &= report(f"{name}: entries, order and stack", structure_faults(beats))
        judged += tally.judged
        target_faults += [f"{name}: {fault}" for fault in tally.target_faults]
    passed &= report(f"cases: band targets on {judged} triangles, 2^-14 F + 1 to ratio 32, 2^-10 F + 1 to ratio "
                     "1024, heights >= 2", target_faults)

    u, reference = case_s1()
    faults = []
    if u is None or abs(u - reference) > 1 or abs(reference - 17990) > 10:
        faults.append(f"u {u}, exact {reference:.2f}")
    passed &= report(f"second review case 1 (u {u}, exact {reference:.2f})", faults)

    # named triangles and the random sweep
    tally = Tally()
    for triangle in named_triangles():
        check_triangle(tally, triangle, bound_scale)
    named_faults = len(tally.faults)
    passed &= report(f"V2, S1, S2, S4, V3, N1 to N4, F1 and F2: {tally.triangles} triangles, {tally.pixels} pixels",
                     tally.faults)

    for triangle in sweep(count, seed):
        check_triangle(tally, triangle, bound_scale)
    print_bands(f"random sweep and named triangles: {tally.triangles} triangles, {tally.pixels} pixels", tally)
    passed &= report("sweep: every pixel within the bound, Q >= 1, constant attributes exact",
                     tally.faults[named_faults:])
    passed &= report("named and sweep targets: 2^-14 F + 1 to ratio 32, 2^-10 F + 1 to ratio 1024, heights >= 2",
                     tally.target_faults)

    # slivers, judged like the sweep
    sliver_tally = Tally()
    for triangle in slivers(sliver_count):
        check_triangle(sliver_tally, triangle, bound_scale)
    print_bands(f"slivers of height 2 across a tile: {sliver_tally.triangles} triangles, "
                f"{sliver_tally.pixels} pixels", sliver_tally)
    passed &= report("slivers: every pixel within the bound, Q >= 1", sliver_tally.faults)
    passed &= report("sliver targets: 2^-14 F + 1 to ratio 32, 2^-10 F + 1 to ratio 1024, heights >= 2",
                     sliver_tally.target_faults)

    # worst case of each attribute and band by hill climbing
    faults = []
    results, climbs = search_worst(search_steps, seed, edge_count, jobs)
    for ratio_limit, step, name, label, (score, where, triangle) in results:
        if triangle is None or score == -math.inf:
            faults.append(f"ratio {ratio_limit} {name}: no start in the band, or no pixel drawn")
            continue
        print(f"worst found to ratio {ratio_limit}, {name}: {score:.3f} of 2^-{step} F over 1 LSB {where}, "
              f"from {label}, ratio {triangle.ratio:.0f}, height {triangle.height:.2f}, {triangle.vertices}")
        if score > 1:
            faults.append(f"ratio {ratio_limit} {name}: {where}, {score:.3f} of 2^-{step} F over 1 LSB")
    passed &= report(f"hill climbing of each attribute from the needles on both planes, {edge_count} edge needles "
                     f"and slivers, {climbs} climbs of {search_steps} steps: every band within its target", faults)

    # written cases match the generator
    stale = []
    for name, build, stem in gen_cases.case_stems():
        expected = gen_cases.case_files(name, build())
        for suffix, text in expected.items():
            path = stem.with_suffix(f".{suffix}")
            if not path.exists() or path.read_text() != text:
                stale.append(f"{path.relative_to(ROOT)} differs from the generator")
    passed &= report("tests/cases up to date", stale)
    return passed


if __name__ == "__main__":
    sys.exit(main())
