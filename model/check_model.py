"""Accuracy checks of the reference model; exits 1 when any of them fails."""

import sys
from pathlib import Path

import rast_model as model

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

# perturbation directions for the interior test, none parallel to an edge of the cases
DIRECTIONS = [(1000, 137), (871, 613), (587, 1009), (131, 997), (-211, 1013), (-619, 829),
              (-907, 563), (-1021, 181), (-997, -149), (-853, -541), (-577, -863), (-167, -1019),
              (227, -991), (601, -811), (883, -463), (1009, -101)]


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
    stream = model.run_stream(beats)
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
        for Y in range(64 * row, 64 * row + 64):
            for X in range(64 * col, 64 * col + 64):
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


def reference_value(vertices, X, Y, name):
    """Perspective-correct attribute sum(f_i E_i) / sum(E_i) in double precision."""
    weights = []
    for i in range(3):
        j = vertices[(i + 1) % 3]
        k = vertices[(i + 2) % 3]
        a = float(j.y * k.w - j.w * k.y)
        b = float(j.w * k.x - j.x * k.w)
        c = float(j.x * k.y - j.y * k.x)
        weights.append(a * X + b * Y + c)
    values = [getattr(vertex, name) for vertex in vertices]
    return sum(f * e for f, e in zip(values, weights)) / sum(weights)


def error_bound(vertices, col, row, X, Y, name, reference):
    """Largest difference between model and reference that the plane and reciprocal rounding allow.

    Flooring A, B and C' by 2^t moves each E_i by less than 1 + lx + ly units of
    2^t (nothing when t = 0), so Q moves by less than 3 (1 + lx + ly) and P/Q
    by less than (1 + lx + ly) sum|f_i - f| / Q. The 16-bit m and the floored r add a
    relative error below 2^-15, the floored p adds at most 2^-10 and the final
    floor 1. None is returned where Q may fall below 1 and the bound fails.
    """
    A, B, C, _ = model.cofactors(vertices)
    moved = [C[i] + 64 * col * A[i] + 64 * row * B[i] for i in range(3)]
    t = max(0, max(abs(value) for value in A + B + moved).bit_length() - 19)
    lx = X - 64 * col
    ly = Y - 64 * row
    steps = 1 + lx + ly if t > 0 else 0
    q_true = abs(sum(A[i] * lx + B[i] * ly + moved[i] for i in range(3))) / 2 ** t
    q_low = q_true - 3 * steps
    if q_low < 1:
        return None
    spread = sum(abs(getattr(vertex, name) - reference) for vertex in vertices)
    plane_error = steps * spread / q_low
    return plane_error + (abs(reference) + plane_error) * 2.0 ** -15 * 1.0001 + 2.0 ** -10 + 1.001


def accuracy_faults(beats):
    stream = model.run_stream(beats)
    bins = bin_triangles(beats)
    faults = []
    worst = {name: 0.0 for name in model.ATTRIBUTE_BITS}
    unbounded = []
    for fragment, origin in zip(stream.output, stream.origins):
        if origin is None:
            continue
        bin_number, _, vertices = origin
        col, row, _ = bins[bin_number]
        for name in model.ATTRIBUTE_BITS:
            reference = reference_value(vertices, fragment.x, fragment.y, name)
            bound = error_bound(vertices, col, row, fragment.x, fragment.y, name, reference)
            if bound is None:
                unbounded.append(f"({fragment.x},{fragment.y}) {name} {getattr(fragment, name)} "
                                 f"reference {reference:.2f}")
                continue
            error = abs(getattr(fragment, name) - reference)
            worst[name] = max(worst[name], error / bound)
            if error > bound:
                faults.append(f"({fragment.x},{fragment.y}) {name} {getattr(fragment, name)} "
                              f"reference {reference:.2f} bound {bound:.2f}")
    return faults, worst, unbounded


def structure_faults(beats):
    """Store entries round-trip, quads come in Morton order, the stack stays within 12."""
    stream = model.run_stream(beats)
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
    """u at pixel (1263,1003) of the all-w = 4096 sliver with u = 60000 at V2."""
    w = 4096
    vertices = [model.Vertex(1260 * w, 1000 * w, w), model.Vertex(1270 * w, 1000 * w + 15, w),
                model.Vertex(1260 * w, 1010 * w, w, u=60000)]
    beats = [model.bin_open_beat(19, 15)] + [model.vertex_beat(v) for v in vertices] + [model.bin_close_beat()]
    for fragment in model.run_stream(beats).output:
        if (fragment.x, fragment.y) == (1263, 1003):
            return fragment.u, reference_value(vertices, 1263, 1003, "u")
    return None, reference_value(vertices, 1263, 1003, "u")


def report(title, faults):
    print(f"{title}: {'FAIL' if faults else 'pass'} ({len(faults)} faults)")
    for fault in faults[:10]:
        print(f"  {fault}")
    return not faults


def main():
    import gen_cases

    passed = True

    # mesh: every sample drawn exactly once
    mesh_beats = gen_cases.CASES["mesh"]()
    passed &= report("mesh exactly once", mesh_faults(mesh_beats))
    passed &= report("sky and ground exactly once", mesh_faults(gen_cases.sky_and_ground_beats()))

    # accuracy against the double-precision reference
    for name, build in gen_cases.CASES.items():
        beats = build()
        faults, worst, unbounded = accuracy_faults(beats)
        figures = ", ".join(f"{key} {value:.3f}" for key, value in worst.items())
        passed &= report(f"{name} accuracy (largest error / bound: {figures})", faults)

        # Q may fall below 1 here, so no bound holds; they are listed, not failed
        for line in unbounded:
            print(f"  no bound: {line}")
        passed &= report(f"{name} entries, order and stack", structure_faults(beats))

    u, reference = case_s1()
    faults = []
    if u is None or abs(u - reference) > 20 or abs(reference - 17990) > 10:
        faults.append(f"u {u}, reference {reference:.1f}")
    passed &= report(f"second review case 1 (u {u}, reference {reference:.1f})", faults)

    # written cases match the generator
    stale = []
    for name, build in gen_cases.CASES.items():
        expected = gen_cases.case_files(name, build())
        for suffix, text in expected.items():
            path = CASES / f"{name}.{suffix}"
            if not path.exists() or path.read_text() != text:
                stale.append(f"{path.relative_to(ROOT)} differs from the generator")
    passed &= report("tests/cases up to date", stale)

    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
