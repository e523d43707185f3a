#!/usr/bin/env python3
"""Nothing of ours on TopMetal2 in the final GDS, and TM2.bR measured wherever TopMetal2 appears."""

import argparse
import sys
from pathlib import Path

import klayout.db as db

# TM2.bR: lines wider than 5 um keep 5 um from their neighbours where they run side by side for over 50 um
TM2_BR_SPACE_UM = 5.0
TM2_BR_WIDTH_UM = 5.0
TM2_BR_RUN_UM = 50.0
CHIP_LAYERS = ("TopMetal2", "TopVia2")


def layer_numbers(map_path):
    """GDS layer numbers of the chip's layers, from the kit's layer map."""
    numbers = {}
    for line in open(map_path):
        words = line.split()
        if len(words) < 4 or words[0].startswith("#"):
            continue
        name = words[1].split("/")[0] if words[0] == "NAME" else words[0]
        if name in CHIP_LAYERS:
            numbers.setdefault(name, set()).add(int(words[2]))
    missing = [name for name in CHIP_LAYERS if name not in numbers]
    if missing:
        raise SystemExit(f"gds layers: {', '.join(missing)} not in {map_path}")
    return numbers


def shapes_on(layout, top, numbers):
    """Shape and text counts on every datatype of the given layer numbers."""
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


def tm2_br(layout, top, number):
    """Spaces under TM2.bR between TopMetal2 lines with at least one line over the width."""
    metal = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer == number and info.datatype in (0, 2):
            metal += db.Region(top.begin_shapes_rec(index))
    metal.merge()
    dbu = layout.dbu
    half = round(TM2_BR_WIDTH_UM / 2 / dbu)
    # An opening by half the width keeps only the parts wider than the width.
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(round(TM2_BR_SPACE_UM / dbu), False, db.Region.Projection, None,
                              round(TM2_BR_RUN_UM / dbu) + 1, None)
    violations = []
    for pair in pairs.each():
        if any(on_wide(edge, wide) for edge in (pair.first, pair.second)):
            violations.append(pair)
    return violations


def on_wide(edge, wide):
    """Whether the metal beside this edge belongs to a wide part."""
    middle = edge.p1 + (edge.p2 - edge.p1) * 0.5
    normal = db.Vector(-(edge.dy() > 0) + (edge.dy() < 0), (edge.dx() > 0) - (edge.dx() < 0))
    probes = [db.Box(middle + normal * side * 2, middle + normal * side * 2).enlarged(1, 1) for side in (1, -1)]
    return any(not db.Region(probe).interacting(wide).is_empty() for probe in probes)


def check(gds, map_path):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    numbers = layer_numbers(map_path)
    failures = []

    # chip layers
    forbidden = {number for values in numbers.values() for number in values}
    counts = shapes_on(layout, top, forbidden)
    for (layer, datatype), count in sorted(counts.items()):
        name = next(name for name, values in numbers.items() if layer in values)
        failures.append(f"{count} shapes on {name} ({layer}/{datatype})")
    print(f"gds layers: {sum(counts.values())} shapes on {' and '.join(CHIP_LAYERS)} in {gds.name}")

    # TM2.bR, once TopMetal2 appears at all
    tm2 = min(numbers["TopMetal2"])
    if any(layer in numbers["TopMetal2"] for layer, _ in counts):
        violations = tm2_br(layout, top, tm2)
        dbu = layout.dbu
        print(f"gds layers: TM2.bR, {len(violations)} spaces under {TM2_BR_SPACE_UM} um beside lines over "
              f"{TM2_BR_WIDTH_UM} um wide along more than {TM2_BR_RUN_UM} um")
        for pair in violations[:10]:
            box = pair.bbox()
            print(f"  {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
                  f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
        if violations:
            failures.append(f"TM2.bR broken {len(violations)} times")
    return failures, counts


def test_layout(path, map_path):
    """TopMetal2 pairs: two that break TM2.bR and three that keep it, and a label."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_test")
    tm2 = min(layer_numbers(map_path)["TopMetal2"])
    metal = layout.layer(tm2, 0)
    text = layout.layer(tm2, 25)

    def line(x, width, length, y=0.0):
        top.shapes(metal).insert(db.DBox(x, y, x + width, y + length))

    # wide pair 4 um apart over 60 um: broken
    line(0, 6, 60)
    line(10, 6, 60)
    # wide pair 5 um apart: kept
    line(100, 6, 60)
    line(111, 6, 60)
    # wide pair 3 um apart over only 40 um: kept
    line(200, 6, 40)
    line(209, 6, 40)
    # narrow pair 3 um apart: kept
    line(300, 4, 60)
    line(307, 4, 60)
    # wide and narrow line 4 um apart over 60 um: broken
    line(400, 6, 60)
    line(410, 2, 60)
    top.shapes(text).insert(db.DText("VDD", db.DTrans(db.DVector(3, 30))))
    layout.write(str(path))
    return 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="final GDS")
    parser.add_argument("--layer-map", required=True, help="the kit's GDS layer map")
    parser.add_argument("--test", metavar="DIR",
                        help="test mode: write a small GDS with TopMetal2 pairs into DIR and check it; exits 0 when "
                             "the check fails on it with exactly the two broken pairs")
    args = parser.parse_args()

    if args.test:
        folder = Path(args.test)
        folder.mkdir(parents=True, exist_ok=True)
        gds = folder / "tm2_test.gds"
        expected = test_layout(gds, args.layer_map)
    elif args.gds:
        gds = Path(args.gds)
        expected = None
    else:
        parser.error("give --gds or --test")

    failures, _ = check(gds, args.layer_map)
    for failure in failures:
        print(f"gds layers: {failure}")
    print("gds layer check " + ("passed" if not failures else "failed"))
    if expected is not None:
        broken = [failure for failure in failures if failure.startswith("TM2.bR")]
        right = broken == [f"TM2.bR broken {expected} times"]
        caught = bool(failures) and right
        print(f"gds layers: test input {'caught' if caught else 'NOT caught'}, "
              f"{'with' if right else 'without'} exactly the {expected} broken pairs drawn")
        return 0 if caught else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
