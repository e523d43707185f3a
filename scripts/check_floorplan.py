#!/usr/bin/env python3
"""Hold the placed rast layout to its floorplan and scan targets."""

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENT_NAMES = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
SYNC_STAGE = re.compile(r"^(.*sync_reg)\[(\d+)\]")
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate\w+)_\d+$")


def read_settings(paths):
    """Plain make assignments, with $(NAME) expanded from the same files."""
    settings = {"FLOW_DIR": os.path.dirname(os.path.abspath(paths[0]))}
    for path in paths:
        for line in open(path):
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match and match.group(1) != "FLOW_DIR":
                settings[match.group(1)] = match.group(2)
    for _ in range(4):
        for name, value in settings.items():
            settings[name] = re.sub(r"\$\((\w+)\)", lambda m: settings.get(m.group(1), m.group(0)), value)
    return settings


def read_lef(paths):
    """Cell sizes, pin directions and the routing layer order."""
    sizes, pins, layers = {}, defaultdict(dict), []
    for path in paths:
        macro = pin = layer = None
        properties = False
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or properties:
                properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if words[0] == "LAYER" and macro is None and layer is None:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and words[1] == "ROUTING":
                layers.append(layer)
            elif words[0] == "MACRO" or (words[0] == "SITE" and macro is None and layer is None):
                macro = words[1]
            elif words[0] == "SIZE" and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                pins[macro][pin] = words[1]
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                pins[macro][pin] = "SUPPLY"
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = None
                elif words[1] == layer:
                    layer = None
    return sizes, pins, layers


def plain(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, text):
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(v) for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
        self.die = die
        self.rows = [(words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11]))
                     for words in (line.split() for line in re.findall(r"^ROW .*$", text, flags=re.M))]
        self.components = {}
        self.halos = {}
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            name, master = plain(words[1]), words[2]
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            status, x, y, orient = (place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)) if place else (None, 0, 0, None)
            self.components[name] = (master, status, x, y, orient)
            halo = re.search(r"\+\s*HALO\s+(?:SOFT\s+)?(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
            if halo:
                self.halos[name] = [int(v) for v in halo.groups()]
        self.pins = {}
        for statement in self.section(text, "PINS"):
            words = statement.split()
            name = plain(words[1])
            layers = re.findall(r"\+\s*LAYER\s+(\w+)", statement)
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            reach = max([abs(int(v)) for v in re.findall(r"-?\d+", " ".join(re.findall(r"LAYER\s+\w+((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", statement)))] or [0])
            net = re.search(r"\+\s*NET\s+(\S+)", statement)
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", statement)
            self.pins[name] = {
                "layers": layers,
                "place": (int(place.group(2)), int(place.group(3))) if place else None,
                "net": plain(net.group(1)) if net else None,
                "direction": direction.group(1) if direction else None,
                "reach": reach,
                "special": "+ SPECIAL" in statement,
                "drawn": " ".join(re.sub(r"\b(?:FIXED|COVER)\b", "PLACED", statement).split()),
            }
        self.blockages = []
        for statement in self.section(text, "BLOCKAGES"):
            if "PLACEMENT" not in statement:
                self.blockages.append(("LAYER", re.search(r"LAYER\s+(\w+)", statement).group(1), None))
                continue
            kind = "SOFT" if "+ SOFT" in statement else "PARTIAL" if "+ PARTIAL" in statement else "HARD"
            for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                self.blockages.append((kind, None, [int(v) for v in rect]))
        self.regions = {}
        for statement in self.section(text, "REGIONS"):
            words = statement.split()
            rects = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            self.regions[words[1]] = [[int(v) for v in rect] for rect in rects]
        self.groups = {}
        for statement in self.section(text, "GROUPS"):
            body = statement.split("+")[0].split()
            region = re.search(r"\+\s*REGION\s+(\S+)", statement)
            self.groups[body[1]] = ([plain(name) for name in body[2:]], region.group(1) if region else None)
        self.nets = {}
        self.wire_layers = defaultdict(set)
        for statement in self.section(text, "NETS"):
            name = plain(statement.split()[1])
            head = statement.split("+")[0]
            self.nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)", statement):
                self.wire_layers[layer].add(name)
        self.special_layers = defaultdict(int)
        for statement in self.section(text, "SPECIALNETS"):
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(\w+)", statement):
                self.special_layers[layer] += 1
        self.vias = " ".join(self.section(text, "VIAS"))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, flags=re.S | re.M)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


class Checker:
    def __init__(self):
        self.failures = 0
        self.failed = []

    def result(self, name, problems, figure=""):
        status = "PASS" if not problems else "FAIL"
        print(f"{status} {name}{': ' + figure if figure else ''}")
        for problem in problems[:10]:
            print(f"     {problem}")
        if len(problems) > 10:
            print(f"     ... and {len(problems) - 10} more")
        if problems:
            self.failures += 1
            self.failed.append(name)


def bbox(design, sizes, name):
    master, status, x, y, orient = design.components[name]
    width, height = sizes[master]
    width, height = round(width * design.dbu), round(height * design.dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def covered(rect, rects):
    """Fraction of rect covered by the union of rects, on a coarse grid."""
    x0, y0, x1, y1 = rect
    if x1 <= x0 or y1 <= y0:
        return 1.0
    xs = sorted({x0, x1, *[min(max(r[0], x0), x1) for r in rects], *[min(max(r[2], x0), x1) for r in rects]})
    ys = sorted({y0, y1, *[min(max(r[1], y0), y1) for r in rects], *[min(max(r[3], y0), y1) for r in rects]})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cx, cy = (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2
            if any(r[0] <= cx <= r[2] and r[1] <= cy <= r[3] for r in rects):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area / ((x1 - x0) * (y1 - y0))


def expand_order(path):
    order = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        edge, group, port = line.split()
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", port)
        if bus:
            first, last = int(bus.group(2)), int(bus.group(3))
            step = -1 if first > last else 1
            order += [(edge, group, f"{bus.group(1)}[{bit}]") for bit in range(first, last + step, step)]
        else:
            order.append((edge, group, port))
    return order


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            chains.append({"index": int(words[1]), "domain": words[2], "in": words[3], "out": words[4],
                           "length": int(words[5]), "members": []})
        else:
            chains[-1]["members"].append(plain(words[0]))
    return chains


def row_box(design, sizes):
    """Bounding box of the rows, which is the core."""
    boxes = [(x, y, x + count * step, y + round(sizes[site][1] * design.dbu)) for site, x, y, count, step in design.rows]
    if not boxes:
        return None
    return [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]


# Test inputs: one fault each, and the check group that must catch it
INJECTED = {"outline": "outline", "core": "outline", "utilization": "utilization", "pin": "released floorplan",
            "macro": "released floorplan", "target": "die target", "pitch": "pin pitch"}


def inject(kind, text):
    """A copy of the layout with one fault: the die a site wider, the top row
    gone, a pin one track east, an SRAM one row north, the die a tenth wider
    (over its target), or one vertex pin inside the group a track east (a
    changed pitch). The utilization fault lowers the ceiling instead."""
    if kind == "core":
        top = max(int(line.split()[4]) for line in re.findall(r"^ROW .*$", text, flags=re.M))
        return re.sub(rf"^ROW \S+ \S+ -?\d+ {top} .*\n", "", text, flags=re.M)
    if kind == "outline":
        return re.sub(r"(DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*)(\d+)",
                      lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1)
    if kind == "pin":
        return re.sub(r"(- vtx_data\[0\] .*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)",
                      lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1, flags=re.S)
    if kind == "target":
        return re.sub(r"(DIEAREA\s*\(\s*(-?\d+)\s+-?\d+\s*\)\s*\(\s*)(\d+)",
                      lambda m: m.group(1) + str(int(m.group(3)) + (int(m.group(3)) - int(m.group(2))) // 10), text, count=1)
    if kind == "pitch":
        return re.sub(r"(- vtx_data\[71\] .*?\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)",
                      lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1, flags=re.S)
    if kind == "macro":
        return re.sub(r"(RM_IHPSG13_1P_256x64_c2_bm_bist\s*\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*-?\d+\s+)(-?\d+)",
                      lambda m: m.group(1) + str(int(m.group(2)) + 3780), text, count=1)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", action="append", required=True,
                        help="flow settings (flow/config.mk, then the outline's own); later files override")
    parser.add_argument("--outline", required=True, help="the netlist's utilization in the outline")
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--released", required=True, help="outline, pins and SRAM places of the release")
    parser.add_argument("--chains", required=True, help="scan chain lists written by the flow")
    parser.add_argument("--pins", help="committed pin order (default: PIN_ORDER_FILE of the settings)")
    parser.add_argument("--banks", help="committed bank table (default: rast_banks.txt beside the pin order)")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--inject", choices=sorted(INJECTED),
                        help="test mode: break a copy of the layout or its ceiling; exits 0 when the check catches it")
    args = parser.parse_args()

    settings = read_settings(args.config + [args.outline])
    sizes, pin_directions, layer_order = read_lef(args.lef)
    text = open(args.def_path).read()
    if args.inject:
        text = inject(args.inject, text)
    design = Def(text)
    released = Def(open(args.released).read())
    dbu = design.dbu
    check = Checker()

    core = [round(float(v) * dbu) for v in settings["CORE_AREA"].split()]
    die = [round(float(v) * dbu) for v in settings["DIE_AREA"].split()]
    ceiling = float(settings["PLACED_UTILIZATION_MAX"])
    halo = round(float(settings["MACRO_PLACE_HALO"].split()[0]) * dbu)
    sram = settings["SRAM_MACRO"]
    row_height = sizes[settings.get("PLACE_SITE", "CoreSite")][1]

    # What the outline keeps of the release: its outline, every pin's shape and
    # the SRAM places, or (the compact outline) only the pin order and pitch.
    keep = set(settings.get("RELEASED_KEEP", "").split())

    # outline: settings, layout and release agree to the database unit
    problems = []
    for label, layout in (("layout", design), ("release", released)):
        if label == "release" and "outline" not in keep:
            continue
        if layout.dbu != dbu:
            problems.append(f"the {label} has {layout.dbu} units a micron, the layout {dbu}")
        if layout.die != die:
            problems.append(f"the {label}'s die {layout.die} differs from DIE_AREA {die}")
        rows = row_box(layout, sizes)
        if rows != core:
            problems.append(f"the {label}'s rows span {rows}, not CORE_AREA {core}")
    check.result("outline", problems, f"die {settings['DIE_AREA']}, core {settings['CORE_AREA']} um")

    # die target: area, aspect and the long edge north, from the layout's own die
    problems = []
    width, height = (design.die[2] - design.die[0]) / dbu, (design.die[3] - design.die[1]) / dbu
    area_max = float(settings["DIE_AREA_MAX_UM2"])
    aspect_min, aspect_max = (float(v) for v in settings["DIE_ASPECT_RANGE"].split())
    if width * height > area_max:
        problems.append(f"die of {width * height:,.0f} um2 is over the target of {area_max:,.0f} um2")
    if width <= height:
        problems.append(f"the long edge is not north: {width:.2f} um wide, {height:.2f} um high")
    elif not aspect_min <= width / height <= aspect_max:
        problems.append(f"aspect {width / height:.3f}:1 is outside {aspect_min}:1 to {aspect_max}:1")
    check.result("die target", problems,
                 f"{width:.2f} x {height:.2f} um = {width * height:,.0f} um2 (at most {area_max:,.0f}), "
                 f"aspect {width / max(height, 1e-9):.3f}:1")

    # utilization of cells and macros in the core
    problems = []
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu**2
    cell_area = 0.0
    for master, *_ in design.components.values():
        width, height = sizes.get(master, (0, 0))
        if not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cell_area += width * height
    utilization = 100 * cell_area / core_area
    outline_utilization = 100 * float(settings["OUTLINE_UTILIZATION"])
    if args.inject == "utilization":
        ceiling = utilization - 1
    if utilization > ceiling:
        problems.append(f"placed utilization {utilization:.2f}% is over the ceiling of {ceiling:.1f}%")
    check.result("utilization", problems,
                 f"{utilization:.2f}% placed, {outline_utilization:.2f}% of the netlist, ceiling {ceiling:.1f}%")

    # released floorplan: every pin and SRAM where the release has it
    problems = []
    for name in sorted(design.pins.keys() | released.pins.keys() if "pins" in keep else []):
        if name not in released.pins:
            problems.append(f"pin {name} is not in the release")
        elif name not in design.pins:
            problems.append(f"pin {name} of the release is missing")
        elif design.pins[name]["drawn"] != released.pins[name]["drawn"]:
            problems.append(f"pin {name} at {design.pins[name]['place']} differs from the release's at {released.pins[name]['place']}")
    kept = {name: place[2:] for name, place in design.components.items() if place[0] == sram}
    was = {name: place[2:] for name, place in released.components.items() if place[0] == sram}
    for name in sorted(kept.keys() | was.keys() if "srams" in keep else []):
        if kept.get(name) != was.get(name):
            problems.append(f"{name} is at {kept.get(name, 'no place')}, the release has {was.get(name, 'no place')}")
    check.result("released floorplan", problems,
                 f"{len(released.pins) if 'pins' in keep else 'no'} pins, {len(was) if 'srams' in keep else 'no'} SRAMs kept")

    # macros: columns, rows, orientation, channels
    problems = []
    macros = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master != sram:
            continue
        match = re.search(r"bank\\?\[?(\d+).*(?:sram|macro)\\?\[?(\d+)", name)
        if not match:
            problems.append(f"{name} is no bank macro")
            continue
        macros[(int(match.group(1)), int(match.group(2)))] = name
    if len(macros) != 8:
        problems.append(f"{len(macros)} bank macros found, expected 8")
    boxes = {key: bbox(design, sizes, name) for key, name in macros.items()}
    rows = {}
    for (bank, index), name in sorted(macros.items()):
        master, status, x, y, orient = design.components[name]
        box = boxes[(bank, index)]
        row = 2 * (bank // 2) + index
        rows.setdefault(row, []).append(box[1])
        wanted = "MX" if index == 0 else "R0"
        if ORIENT_NAMES.get(orient) != wanted:
            problems.append(f"{name} is {ORIENT_NAMES.get(orient, orient)}, row {'ABCD'[row]} needs {wanted}")
        if status != "FIXED":
            problems.append(f"{name} is {status}, not fixed")
        if bank % 2 == 0 and box[0] != core[0]:
            problems.append(f"{name} is not flush with the core's west edge")
        if bank % 2 == 1 and box[2] != core[2]:
            problems.append(f"{name} is not flush with the core's east edge")
        if box[0] < core[0] or box[2] > core[2] or box[1] < core[1] or box[3] > core[3]:
            problems.append(f"{name} lies outside the core")
    for row, ys in rows.items():
        if len(set(ys)) != 1:
            problems.append(f"row {'ABCD'[row]} macros stand at different heights")
    if len(boxes) == 8:
        height = boxes[(0, 0)][3] - boxes[(0, 0)][1]
        bottoms = [boxes[(0, 0)][1], boxes[(0, 1)][1], boxes[(2, 0)][1], boxes[(2, 1)][1]]
        if bottoms[0] != core[1]:
            problems.append("row A is not on the core's south edge")
        needs = [float(settings["MACRO_PIN_CHANNEL"]), float(settings["MACRO_ROW_GAP"]), float(settings["MACRO_PIN_CHANNEL"])]
        for row in range(3):
            space = (bottoms[row + 1] - bottoms[row] - height) / dbu
            if space < needs[row] - 1e-6 or space > needs[row] + row_height + 1e-6:
                problems.append(f"{space:.2f} um between rows {'ABCD'[row]} and {'ABCD'[row + 1]}, expected {needs[row]:.0f}")
        spine = (boxes[(1, 0)][0] - boxes[(0, 0)][2]) / dbu
    else:
        spine = 0.0
    pin_order = args.pins or settings["PIN_ORDER_FILE"]
    bank_table = args.banks or os.path.join(os.path.dirname(pin_order), "rast_banks.txt")
    for line in open(bank_table):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        bank, index, name, column, row, orient = words
        key = (int(bank), int(index))
        if macros.get(key) != name:
            problems.append(f"bank {bank} macro {index} is {macros.get(key)}, the bank table says {name}")
        elif 2 * (key[0] // 2) + key[1] != "ABCD".index(row) or ("west", "east")[key[0] % 2] != column \
                or ORIENT_NAMES.get(design.components[name][4]) != orient:
            problems.append(f"{name} is not in column {column}, row {row}, {orient} as the bank table says")
    check.result("macro rows", problems, f"spine {spine:.2f} um")

    # halos and keep-outs
    problems = []
    hard = [rect for kind, _, rect in design.blockages if kind == "HARD"]
    soft = [rect for kind, _, rect in design.blockages if kind == "SOFT"]
    for key, name in sorted(macros.items()):
        box = boxes[key]
        if any(side < halo for side in design.halos.get(name, [0, 0, 0, 0])):
            problems.append(f"{name} has no halo of {halo / dbu:.0f} um")
        ring = [max(box[0] - halo, core[0]), max(box[1] - halo, core[1]), min(box[2] + halo, core[2]), min(box[3] + halo, core[3])]
        if covered(ring, hard) < 0.999:
            problems.append(f"{name}: its halo is not a placement blockage")
    if len(boxes) == 8:
        for bank in range(4):
            channel = [boxes[(bank, 0)][0], boxes[(bank, 0)][3] + halo, boxes[(bank, 0)][2], boxes[(bank, 1)][1] - halo]
            region = design.regions.get(f"bank{bank}", [])
            band = region[0] if region else None
            if band is None or not (channel[1] < band[1] < band[3] < channel[3]):
                problems.append(f"bank {bank} has no region for its logic inside its channel")
                continue
            outside = [[channel[0], channel[1], channel[2], band[1]], [channel[0], band[3], channel[2], channel[3]]]
            if min(covered(rect, soft) for rect in outside) < 0.999:
                problems.append(f"bank {bank} channel is not softly blocked outside its logic")
            members, _ = design.groups.get(f"bank{bank}", ([], None))
            strays = [m for m in members if m in design.components and
                      not (channel[1] <= design.components[m][3] <= channel[3])]
            if not members or strays:
                problems.append(f"bank {bank} logic outside its channel: {len(strays)} of {len(members)} cells")
        middle = (boxes[(0, 0)][2] + boxes[(1, 0)][0]) / 2
        half = min(float(settings["SPINE_WIDTH"]) * dbu / 2, (boxes[(1, 0)][0] - boxes[(0, 0)][2]) / 2 - halo)
        spine_box = [middle - half, core[1], middle + half, boxes[(2, 1)][3] + halo]
        if covered(spine_box, soft) < 0.999:
            problems.append("the spine's trunk is not softly blocked")
    check.result("halos and keep-outs", problems)

    # pins: edge, order and layer
    problems = []
    order = expand_order(pin_order)
    listed = [port for _, _, port in order]
    ports = {name for name, pin in design.pins.items() if not pin["special"]}
    for port in sorted(ports - set(listed)):
        problems.append(f"{port} is missing from the pin order")
    for port in sorted(set(listed) - ports):
        problems.append(f"{port} of the pin order is no port")
    edges = defaultdict(list)
    rows_top = max((box[3] for box in boxes.values()), default=core[1])
    middle = (die[0] + die[2]) / 2
    allowed = {settings["PIN_LAYER_HORIZONTAL"], settings["PIN_LAYER_VERTICAL"]}
    for edge, group, port in order:
        pin = design.pins.get(port)
        if pin is None or pin["place"] is None:
            problems.append(f"{port} is not placed")
            continue
        x, y = pin["place"]
        sides = [side for side, distance in (("north", die[3] - y), ("south", y - die[1]),
                 ("west", x - die[0]), ("east", die[2] - x)) if 0 <= distance <= pin["reach"]]
        side = sides[0] if len(sides) == 1 else None
        if side != edge:
            problems.append(f"{port} is on the {side} edge, not the {edge}")
        if not set(pin["layers"]) <= allowed:
            problems.append(f"{port} is on {', '.join(pin['layers'])}")
        if group == "vertex" and x >= middle:
            problems.append(f"{port} is not in the west half")
        if group == "fragment" and x <= middle:
            problems.append(f"{port} is not in the east half")
        if edge == "west" and y <= rows_top + halo:
            problems.append(f"{port} is beside the macro rows")
        edges[edge].append((port, x if edge in ("north", "south") else -y))
    for edge, placed in edges.items():
        for (first, a), (second, b) in zip(placed, placed[1:]):
            if b <= a:
                problems.append(f"{second} comes before {first} on the {edge} edge")
    check.result("pins", problems, f"{len(listed)} pins")

    # pin pitch: the wide north groups keep the release's pitch and span, pin for
    # pin, so that an abutting neighbour's port row still meets them; only the
    # groups' offsets along the edge may differ
    problems = []
    figures = []
    for wide in ("vertex", "fragment"):
        ports = [port for edge, group, port in order if group == wide]
        offsets = {}
        for label, layout in (("layout", design), ("release", released)):
            places = [layout.pins.get(port, {}).get("place") for port in ports]
            if not ports or None in places:
                problems.append(f"the {label} lacks a place for a pin of the {wide} group")
                continue
            x0, _ = places[0]
            offsets[label] = [(x - x0, layout.die[3] - y) for x, y in places]
            if label == "layout":
                span = (places[-1][0] - x0) / dbu
                figures.append(f"{wide} {len(ports)} pins from x = {x0 / dbu:.3f} um, "
                               f"span {span:.3f} um, pitch {span / max(len(ports) - 1, 1):.3f} um")
        if len(offsets) == 2:
            for port, mine, theirs in zip(ports, offsets["layout"], offsets["release"]):
                if mine != theirs:
                    problems.append(f"{port} stands at {mine[0] / dbu:.3f} um from the first {wide} pin "
                                    f"and {mine[1] / dbu:.3f} um below the edge; the release has "
                                    f"{theirs[0] / dbu:.3f} and {theirs[1] / dbu:.3f}")
    check.result("pin pitch", problems, "; ".join(figures))

    # routing layers
    problems = []
    top = settings["MAX_ROUTING_LAYER"]
    supply_top = "TopMetal1"
    if top not in layer_order or layer_order.index(top) > layer_order.index("Metal5"):
        problems.append(f"MAX_ROUTING_LAYER is {top}, above Metal5")
    above = layer_order[layer_order.index("Metal5") + 1:]
    for layer in above:
        if design.wire_layers.get(layer):
            problems.append(f"{len(design.wire_layers[layer])} signal nets use {layer}")
    for name, pin in design.pins.items():
        for layer in pin["layers"]:
            if layer in above and not (pin["special"] and layer == supply_top):
                problems.append(f"pin {name} on {layer}")
    forbidden = layer_order[layer_order.index(supply_top) + 1:]
    for layer in forbidden:
        if design.special_layers.get(layer) or layer in design.vias:
            problems.append(f"supply shapes on {layer}")
        if any(kind == "LAYER" and blocked == layer for kind, blocked, _ in design.blockages):
            problems.append(f"a blockage on {layer}")
    check.result("routing layers", problems, f"signals up to {top}, supplies up to {supply_top}")

    # scan chains
    problems = []
    chains = read_chains(args.chains)
    drivers, loads = {}, defaultdict(list)
    pin_net = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design.pins.get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                continue
            master = design.components.get(inst, ("",))[0]
            if pin_directions.get(master, {}).get(pin) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def inputs(inst):
        master = design.components[inst][0]
        return [pin for pin, direction in pin_directions[master].items() if direction == "INPUT"]

    def back(net, through_gates):
        """Follow a net back through buffers and inverters (and clock gates) to
        a port or a cell output, counting the inversions."""
        inversions = 0
        for _ in range(64):
            source = drivers.get(net)
            if source is None or source[0] == "PIN":
                return source, inversions
            inst, pin = source
            master = design.components[inst][0]
            if through_gates and "CLK" in pin_directions[master]:
                net = pin_net.get((inst, "CLK"))
            elif BUFFER.match(master):
                net = pin_net.get((inst, inputs(inst)[0]))
                inversions += master.startswith("sg13g2_inv")
            else:
                return source, inversions
        return None, inversions

    scan_cells = {name for name, (master, *_) in design.components.items() if "SCD" in pin_directions.get(master, {})}
    chained = defaultdict(int)
    layout = [part.split(":") for part in settings["SCAN_CHAINS"].split()]
    expected = []
    for domain, count in layout:
        expected += [domain] * int(count)
    if [chain["domain"] for chain in sorted(chains, key=lambda c: c["index"])] != expected:
        problems.append(f"chains by domain differ from SCAN_CHAINS ({settings['SCAN_CHAINS']})")
    for chain in chains:
        members = chain["members"]
        if len(members) != chain["length"] or not members:
            problems.append(f"chain {chain['index']} lists {len(members)} flops, its header {chain['length']}")
            continue
        previous = ("PIN", chain["in"])
        for inst in members:
            chained[inst] += 1
            if inst not in scan_cells:
                problems.append(f"chain {chain['index']}: {inst} is no placed scan flop")
                break
            root, _ = back(pin_net.get((inst, "CLK")), True)
            if root is None or root[0] != "PIN" or root[1] != chain["domain"]:
                problems.append(f"chain {chain['index']} ({chain['domain']}) holds {inst}, clocked from {root}")
            source, inversions = back(pin_net.get((inst, "SCD")), False)
            if source != previous or inversions % 2:
                problems.append(f"chain {chain['index']}: {inst} shifts from {source}, not {previous}")
            previous = (inst, "Q")
        source, inversions = back(design.pins.get(chain["out"], {}).get("net"), False)
        if source != previous or inversions % 2:
            problems.append(f"chain {chain['index']}: {chain['out']} is not driven by its last flop")
        last = SYNC_STAGE.match(members[-1])
        if last and last.group(2) == "0":
            problems.append(f"chain {chain['index']} ends on the first stage {members[-1]}")
    for inst in sorted(scan_cells - set(chained)):
        problems.append(f"{inst} is in no chain")
    for inst, count in chained.items():
        if count > 1:
            problems.append(f"{inst} is in {count} chains")
    # A synchronizer is never split, so chains of a domain may differ by two.
    lengths = defaultdict(list)
    for chain in chains:
        lengths[chain["domain"]].append(len(chain["members"]))
    for domain, values in lengths.items():
        if max(values) - min(values) > 2:
            problems.append(f"{domain} chains range from {min(values)} to {max(values)} flops")

    # scan_en fans out through a buffer tree, within the cells' fanout limit
    fanout_limit = 8
    tree = [(design.pins["scan_en"]["net"], 0)]
    seen = set()
    reached = 0
    widest = 0
    while tree:
        net, inversions = tree.pop()
        if net in seen or net is None:
            continue
        seen.add(net)
        widest = max(widest, len(loads[net]))
        for inst, pin in loads[net]:
            master = design.components[inst][0]
            if BUFFER.match(master):
                output = [p for p, direction in pin_directions[master].items() if direction == "OUTPUT"][0]
                tree.append((pin_net.get((inst, output)), inversions + master.startswith("sg13g2_inv")))
            elif pin == "SCE":
                if inversions % 2:
                    problems.append(f"scan_en reaches {inst} inverted")
                reached += 1
    enables = sum(1 for master, *_ in design.components.values() if "SCE" in pin_directions.get(master, {}))
    if reached != enables:
        problems.append(f"scan_en reaches {reached} of {enables} scan enables")
    if widest > fanout_limit:
        problems.append(f"a net of the scan_en tree drives {widest} loads, more than {fanout_limit}")
    figure = ", ".join(f"{domain} {'/'.join(map(str, values))}" for domain, values in lengths.items())
    check.result("scan chains", problems, f"{figure}; scan_en reaches {reached} scan enables, at most {widest} a net")

    print("floorplan check " + ("passed" if not check.failures else f"failed in {check.failures} groups"))
    if args.inject:
        caught = INJECTED[args.inject] in check.failed
        print(f"floorplan check: test input ({args.inject}) {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
