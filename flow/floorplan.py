#!/usr/bin/env python3
"""Utilization of the synthesized netlist in a fixed rast outline."""

import argparse
import re
import sys
from collections import Counter


def read_lef_sizes(paths):
    """Sizes of LEF macros and sites, by name."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif words[0] == "SIZE" and name is not None:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes


def read_settings(paths):
    """Plain make assignments; a later file's value wins, as in make."""
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def count_masters(netlist_path, known):
    """Count leaf cells under the top module, walking any kept hierarchy."""
    text = open(netlist_path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[#(;](.*?)\bendmodule\b", text, flags=re.S):
        modules[match.group(1)] = match.group(2)

    instance = re.compile(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    children = {}
    for name, body in modules.items():
        counts = Counter()
        for match in instance.finditer(body):
            master = match.group(1)
            if master in known or master in modules:
                counts[master] += 1
        children[name] = counts

    used = {child for counts in children.values() for child in counts if child in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"floorplan.py: expected one top module in {netlist_path}, found {tops}")

    leaves = Counter()

    def walk(module, factor):
        for master, number in children[module].items():
            if master in modules:
                walk(master, factor * number)
            else:
                leaves[master] += factor * number

    walk(tops[0], 1)
    return tops[0], leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings with the outline and the utilization ceiling; later files override")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    ceiling = float(settings["PLACED_UTILIZATION_MAX"])
    sizes = read_lef_sizes(args.lef)
    row_height = sizes[settings.get("PLACE_SITE", "CoreSite")][1]
    top, leaves = count_masters(args.netlist, sizes)

    # scan twins: every plain flop becomes its sdf twin after the floorplan
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    for master, number in leaves.items():
        width, height = sizes[master]
        if height > row_height + 1e-6:
            macro_area += number * width * height
            continue
        twin = re.sub(r"^sg13g2_(df)", r"sg13g2_s\1", master)
        if twin != master and twin in sizes:
            width, height = sizes[twin]
            flops += number
        cell_area += number * width * height

    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    utilization = (cell_area + macro_area) / (core_width * core_height)

    cells = sum(number for master, number in leaves.items() if sizes[master][1] <= row_height + 1e-6)
    with open(args.output, "w") as out:
        out.write(f"# rast netlist {args.netlist} (top {top}) in the outline of {' '.join(args.config)}\n")
        out.write(f"# {cells} cells, {flops} of them flops counted as scan flops\n")
        out.write(f"export OUTLINE_CELL_AREA = {cell_area:.1f}\n")
        out.write(f"export OUTLINE_MACRO_AREA = {macro_area:.1f}\n")
        out.write(f"export OUTLINE_UTILIZATION = {utilization:.4f}\n")

    print(
        f"floorplan.py: cells {cell_area / 1e6:.4f} mm2, macros {macro_area / 1e6:.4f} mm2, "
        f"core {core_width:.2f} x {core_height:.2f} um ({core_width * core_height / 1e6:.4f} mm2), "
        f"utilization {100 * utilization:.2f}%"
    )

    # Placement adds area (1.0 went from 52.0% to 53.7%), so a netlist already
    # over the ceiling stops here.
    if 100 * utilization > ceiling:
        sys.exit(f"floorplan.py: the netlist fills {100 * utilization:.2f}% of the core, over the ceiling of {ceiling:.1f}%")


if __name__ == "__main__":
    main()
