#!/usr/bin/env python3
"""Congestion map of a global route, from its guides.

Each guide rectangle that spans several gcells on a layer is a wire of that
layer's direction: it takes one track in every gcell that it crosses. The map
adds these up over tiles of TILE x TILE gcells and divides by the tracks that
the global router may use there (the tile's tracks on the layer, less the
layer's adjustment). The picture shows the most used layer of each tile, from
white (free) through yellow to red (at or over its adjusted capacity), with the
macros outlined. The text gives each layer's figures, the fullest tiles and the
use in named regions (the spine and the bank channels), so that floorplans can
be compared at global route.
"""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict


def read_guides(path):
    """Guide rectangles by layer: (net number, x0, y0, x1, y1)."""
    guides = defaultdict(list)
    inside = False
    net = 0
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "(":
            inside = True
            net += 1
        elif words[0] == ")":
            inside = False
        elif inside:
            if len(words) != 5:
                sys.exit(f"congestion_map.py: {path}:{number}: no guide rectangle: {line.strip()}")
            guides[words[4]].append((net, *(int(v) for v in words[:4])))
    if not guides:
        sys.exit(f"congestion_map.py: {path} holds no guides")
    return guides


def read_def(path):
    """Die, units and the placed macros' boxes (by their LEF sizes)."""
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    return dbu, die, text


def macro_boxes(text, dbu, macro, size):
    boxes = []
    pattern = rf"-\s+(\S+)\s+{macro}\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orient in re.findall(pattern, text):
        width, height = round(size[0] * dbu), round(size[1] * dbu)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, int(x), int(y), int(x) + width, int(y) + height))
    return boxes


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def colour(use):
    """white at 0, yellow at half, red at 1 and over"""
    use = max(0.0, min(use, 1.0))
    if use < 0.5:
        return (255, 255, round(255 * (1 - 2 * use)))
    return (255, round(255 * (2 - 2 * use)), 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--guides", required=True, help="route.guide of the global route")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the same layout, for the die and macros")
    parser.add_argument("--gcell", type=float, default=7.2, help="gcell size in um")
    parser.add_argument("--tile", type=int, default=4, help="gcells a tile side")
    parser.add_argument("--layer", action="append", required=True,
                        help="NAME:DIRECTION:PITCH_UM:ADJUSTMENT, DIRECTION h or v, for each routing layer")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_256x64_c2_bm_bist:784.48:118.78",
                        help="NAME:WIDTH:HEIGHT of the macros to outline")
    parser.add_argument("--region", action="append", default=[],
                        help="NAME:X0:Y0:X1:Y1 in um, a region whose use is reported")
    parser.add_argument("--scale", type=int, default=4, help="pixels a tile")
    parser.add_argument("--png", help="picture to write")
    parser.add_argument("--output", required=True, help="text report")
    args = parser.parse_args()

    dbu, die, text = read_def(args.def_path)
    guides = read_guides(args.guides)
    gcell = round(args.gcell * dbu)
    tile = gcell * args.tile
    columns = -(-(die[2] - die[0]) // tile)
    rows = -(-(die[3] - die[1]) // tile)

    layers = {}
    for entry in args.layer:
        name, direction, pitch, adjustment = entry.split(":")
        if direction not in ("h", "v"):
            sys.exit(f"congestion_map.py: direction of {name} must be h or v")
        layers[name] = (direction, float(pitch), float(adjustment))
    unknown = sorted(set(guides) - set(layers) - {"Metal1"})
    if unknown:
        sys.exit(f"congestion_map.py: guides on {', '.join(unknown)}, which no --layer names")

    # demand: tracks taken, gcell by gcell (a net once in each gcell of a layer,
    # however many of its guides overlap there), summed per tile
    demand = {name: defaultdict(float) for name in layers}
    for name, (direction, pitch, adjustment) in layers.items():
        taken = set()
        for net, x0, y0, x1, y1 in guides.get(name, []):
            if direction == "h":
                if x1 - x0 <= gcell:
                    continue
                taken.update((net, x // gcell, y0 // gcell) for x in range(x0, x1, gcell))
            else:
                if y1 - y0 <= gcell:
                    continue
                taken.update((net, x0 // gcell, y // gcell) for y in range(y0, y1, gcell))
        for _, column, row in taken:
            demand[name][((column * gcell - die[0]) // tile, (row * gcell - die[1]) // tile)] += 1

    # capacity of a tile: its tracks across, one per gcell along, less the adjustment
    capacity = {}
    for name, (direction, pitch, adjustment) in layers.items():
        tracks = args.gcell / pitch * (1 - adjustment)
        capacity[name] = tracks * args.tile * args.tile

    use = {}
    for column in range(columns):
        for row in range(rows):
            use[(column, row)] = {name: demand[name].get((column, row), 0) / capacity[name] for name in layers}

    lines = [f"congestion map of {args.guides}",
             f"die {die[2] / dbu:.2f} x {die[3] / dbu:.2f} um, tiles of {args.tile} x {args.tile} gcells "
             f"({tile / dbu:.1f} um), {columns} x {rows} tiles",
             "use = tracks taken by guides / tracks the global router may use (after the layer's adjustment)",
             "", "layer    direction  mean use  tiles over 90%  tiles over 100%  fullest"]
    for name in layers:
        values = [use[key][name] for key in use]
        fullest = max(use, key=lambda key: use[key][name])
        lines.append(f"{name:8} {layers[name][0]:9}  {100 * sum(values) / len(values):7.1f}%  {sum(v > 0.9 for v in values):14}  "
                     f"{sum(v > 1.0 for v in values):15}  {100 * use[fullest][name]:.0f}% at "
                     f"({fullest[0] * tile / dbu:.0f}, {fullest[1] * tile / dbu:.0f}) um")

    ranked = sorted(use, key=lambda key: -max(use[key].values()))[:12]
    lines += ["", "fullest tiles (south-west corner in um, most used layer)"]
    for key in ranked:
        name = max(use[key], key=use[key].get)
        lines.append(f"  ({key[0] * tile / dbu:7.1f}, {key[1] * tile / dbu:7.1f})  {name}  {100 * use[key][name]:.0f}%")

    # regions from the macro places: the spine between the columns, the pin
    # channels between facing rows, and the logic north of the rows
    macro, macro_width, macro_height = args.macro.split(":")
    boxes = macro_boxes(text, dbu, macro, (float(macro_width), float(macro_height)))
    regions = []
    if boxes:
        west = max(box[3] for box in boxes if box[1] == min(b[1] for b in boxes))
        east = min(box[1] for box in boxes if box[3] == max(b[3] for b in boxes))
        bottoms = sorted({box[2] for box in boxes})
        tops = sorted({box[4] for box in boxes})
        if east > west:
            regions.append(("spine", west, die[1], east, tops[-1]))
        for index in range(0, len(bottoms) - 1, 2):
            regions.append((f"channel {index // 2 + 1}", die[0], tops[index], die[2], bottoms[index + 1]))
        regions.append(("north of the macros", die[0], tops[-1], die[2], die[3]))
    for entry in args.region:
        name, *box = entry.split(":")
        regions.append((name, *(round(float(v) * dbu) for v in box)))
    if regions:
        lines += ["", "region                  mean use by layer; the fullest tile's most used layer"]
    for name, x0, y0, x1, y1 in regions:
        keys = [key for key in use if x0 <= key[0] * tile + tile / 2 <= x1 and y0 <= key[1] * tile + tile / 2 <= y1]
        if not keys:
            sys.exit(f"congestion_map.py: region {name} holds no tile")
        means = "  ".join(f"{layer} {100 * sum(use[key][layer] for key in keys) / len(keys):.0f}%" for layer in layers)
        peak = max(max(use[key].values()) for key in keys)
        lines.append(f"  {name:22}  {means}  peak {100 * peak:.0f}%")
    open(args.output, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.png:
        size = args.scale
        width, height = columns * size, rows * size
        pixels = bytearray(width * height * 3)
        for (column, row), values in use.items():
            red, green, blue = colour(max(values.values()))
            for dy in range(size):
                y = height - 1 - (row * size + dy)
                for dx in range(size):
                    offset = (y * width + column * size + dx) * 3
                    pixels[offset:offset + 3] = bytes((red, green, blue))
        for _, x0, y0, x1, y1 in boxes:
            left, right = (x0 - die[0]) * size // tile, min((x1 - die[0]) * size // tile, width - 1)
            bottom, top = (y0 - die[1]) * size // tile, min((y1 - die[1]) * size // tile, height - 1)
            for x in range(left, right + 1):
                for y in (bottom, top):
                    offset = ((height - 1 - y) * width + x) * 3
                    pixels[offset:offset + 3] = b"\x00\x00\xc0"
            for y in range(bottom, top + 1):
                for x in (left, right):
                    offset = ((height - 1 - y) * width + x) * 3
                    pixels[offset:offset + 3] = b"\x00\x00\xc0"
        write_png(args.png, pixels, width, height)


if __name__ == "__main__":
    main()
