#!/usr/bin/env python3
"""Hold the hand-off views to the RTL top, the pin order and the routed die, and the shift models to the scan chains."""

import argparse
import os
import re
import sys

SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"


def expand(name, msb, lsb):
    if msb is None:
        return [name]
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_package(path):
    """Integer constants of the package."""
    values = {}
    for match in re.finditer(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", open(path).read()):
        values[match.group(1)] = int(match.group(2))
    return values


def evaluate(text, values):
    expression = re.sub(r"[A-Za-z_]\w*", lambda m: str(values[m.group(0)]), text)
    if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
        raise ValueError(f"can't evaluate the width {text}")
    return int(eval(expression))


def read_rtl_ports(paths, top):
    """{bit: direction} of the top module, in declaration order."""
    values = {}
    for path in paths[:-1]:
        values.update(read_package(path))
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(paths[-1]).read(), flags=re.S)
    header = re.search(rf"\bmodule\s+{top}\b.*?\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top} in {paths[-1]}")
    ports = {}
    declaration = r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[([^\]:]+):([^\]]+)\])?\s*(\w+)"
    for way, msb, lsb, name in re.findall(declaration, header.group(0)):
        high = evaluate(msb, values) if msb else None
        low = evaluate(lsb, values) if lsb else None
        for bit in expand(name, high, low):
            ports[bit] = way
    return ports


def read_interface_clocks(path):
    """{port: clock} from the port table of the interface document."""
    lines = open(path).read().splitlines()
    clocks = {}
    for index, line in enumerate(lines):
        if re.match(r"port\s+dir\s+width\s+clock", line):
            columns = [match.span() for match in re.finditer(r"=+", lines[index - 1])]
            for row in lines[index + 2:]:
                if row.startswith("="):
                    break
                cells = [row[start:end].strip() if end < len(row) else row[start:].strip() for start, end in columns]
                if cells[0]:
                    clocks[cells[0]] = cells[3]
            return clocks
    raise ValueError(f"no port table in {path}")


def read_pin_order(path):
    """[(edge, bit)] in the order of the file."""
    order = []
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        edge, port = words[0], words[-1]
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", port)
        bits = expand(match.group(1), int(match.group(2)), int(match.group(3))) if match else [port]
        order.extend((edge, bit) for bit in bits)
    return order


def read_lef(path):
    """Size, pins with direction, use and shapes, and the obstruction layers."""
    macro = {"pins": {}, "obstructions": {}}
    pin = layer = None
    in_obstructions = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = macro["pins"].setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        elif words[0] == "DIRECTION" and pin is not None:
            pin["direction"] = words[1].lower()
        elif words[0] == "USE" and pin is not None:
            pin["use"] = words[1].upper()
        elif words[0] == "OBS":
            in_obstructions, pin = True, None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(float(word) for word in words[1:5])
            if in_obstructions:
                macro["obstructions"].setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
            pin = None
        elif words[0] == "END" and len(words) == 1 and in_obstructions:
            in_obstructions = False
    return macro


def supply_layer_faults(lef, width, height):
    """The supply layer is blocked over the whole die outside the supply pins, and
    no blockage covers a pin: each cell of the grid that every edge cuts lies under
    exactly one of them."""
    pins = [box for name in ("VDD", "VSS") for layer, box in lef["pins"].get(name, {}).get("shapes", [])
            if layer == SUPPLY_LAYER]
    blocks = lef["obstructions"].get(SUPPLY_LAYER, [])
    if not blocks:
        return [f"LEF: {SUPPLY_LAYER} is not blocked outside the supply pins"]
    xs = sorted({0.0, width} | {box[i] for box in pins + blocks for i in (0, 2)})
    ys = sorted({0.0, height} | {box[i] for box in pins + blocks for i in (1, 3)})
    faults = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
                continue
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            inside = lambda box: box[0] < x < box[2] and box[1] < y < box[3]
            pinned = any(inside(box) for box in pins)
            blocked = sum(inside(box) for box in blocks)
            if pinned and blocked:
                faults.append(f"LEF: a {SUPPLY_LAYER} blockage covers a supply pin at ({x0}, {y0})")
            elif not pinned and not blocked:
                faults.append(f"LEF: {SUPPLY_LAYER} is open at ({x0}, {y0}) to ({x1}, {y1})")
    return faults[:10] + ([f"and {len(faults) - 10} more on {SUPPLY_LAYER}"] if len(faults) > 10 else [])


def read_def_die(path):
    units = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups())
                return (x1 - x0) / units, (y1 - y0) / units
    raise ValueError(f"no DIEAREA in {path}")


# Liberty
TOKEN = re.compile(r"""
    (?P<comment>/\*.*?\*/)
  | (?P<open>(\w+)\s*\(([^)]*)\)\s*\{)
  | (?P<close>\})
  | (?P<simple>(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;)
  | (?P<complex>(\w+)\s*\(([^)]*)\)\s*;)
  | (?P<space>\s+|\\\n)
""", re.S | re.X)


def read_liberty(path):
    """The library as nested groups: [kind, name, attributes, children]."""
    text = open(path).read()
    root = ["file", "", {}, []]
    stack = [root]
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"{path}: can't read from offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        groups = match.groups()
        if match.group("open"):
            group = [groups[2], groups[3].strip().strip('"'), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
        elif match.group("simple"):
            stack[-1][2][groups[6]] = groups[7].strip('"')
    return root


def children(group, kind):
    return [child for child in group[3] if child[0] == kind]


def liberty_pins(path, cell_name):
    """{bit: (direction, is_clock, [(timing_type, related_pin)])} of the cell."""
    library = children(read_liberty(path), "library")[0]
    types = {group[1]: group[2] for group in children(library, "type")}
    cells = [cell for cell in children(library, "cell") if cell[1] == cell_name]
    if not cells:
        raise ValueError(f"{path}: no cell {cell_name}")

    def describe(pin, inherited):
        attributes = {**inherited, **pin[2]}
        arcs = [(arc[2].get("timing_type", "combinational"), arc[2].get("related_pin", "")) for arc in children(pin, "timing")]
        return attributes.get("direction"), attributes.get("clock") == "true", arcs

    pins = {}
    for pin in children(cells[0], "pin"):
        pins[pin[1]] = describe(pin, {})
    for bus in children(cells[0], "bus"):
        members = children(bus, "pin")
        for pin in members:
            pins[pin[1]] = describe(pin, bus[2])
        if not members:
            kind = types[bus[2]["bus_type"]]
            for bit in expand(bus[1], int(kind["bit_from"]), int(kind["bit_to"])):
                pins[bit] = describe(bus, {})
    return pins


def port_of(bit):
    return bit.split("[")[0]


def read_chains(path):
    """{index: clock} of the scan chain file traced from the hand-off netlist."""
    chains = {}
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            if "clock" not in fields:
                raise ValueError(f"{path}: chain {words[1]} names no clock")
            chains[int(words[1])] = fields["clock"]
    if not chains:
        raise ValueError(f"no chain in {path}")
    return chains


def shift_faults(path, pins, chains):
    """Each chain's scan_in and scan_out timed on its own clock alone, scan_en on the clocks of the chains,
    and test_mode without arcs."""
    faults = []
    needed = {"scan_in": {"setup_rising", "hold_rising"}, "scan_out": {"rising_edge"}}
    for index, clock in sorted(chains.items()):
        for port, kinds in needed.items():
            bit = f"{port}[{index}]"
            arcs = pins.get(bit, (None, False, []))[2]
            missing = kinds - {kind for kind, related in arcs if related == clock}
            if missing:
                faults.append(f"{path}: {bit} of chain {index} has no {' or '.join(sorted(missing))} arc from {clock}")
            for kind, related in sorted(set(arcs)):
                if related != clock:
                    faults.append(f"{path}: {bit} of chain {index} on {clock} has a {kind} arc from {related}")
    for bit in sorted(pins):
        if port_of(bit) in needed and int(bit.split("[")[1].rstrip("]")) not in chains:
            faults.append(f"{path}: {bit} belongs to no chain")

    # scan_en drives the scan enable of every chain's flops
    checks = {"setup_rising", "hold_rising"}
    arcs = pins.get("scan_en", (None, False, []))[2]
    scan_clocks = set(chains.values())
    for clock in sorted(scan_clocks):
        missing = checks - {kind for kind, related in arcs if related == clock}
        if missing:
            faults.append(f"{path}: scan_en has no {' or '.join(sorted(missing))} arc from {clock}")
    for kind, related in sorted(set(arcs)):
        if related not in scan_clocks or kind not in checks:
            faults.append(f"{path}: scan_en has a {kind} arc from {related}, which no chain asks for")
    if pins.get("test_mode", (None, False, []))[2]:
        faults.append(f"{path}: test_mode is held at 1 in test mode, yet has arcs")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="package files, then the top's file")
    parser.add_argument("--top", default="rast")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--shift-liberty", action="append", default=[], help="shift-mode model, also given as --liberty")
    parser.add_argument("--chains", help="the scan chain file, for the shift models")
    parser.add_argument("--views", nargs="*", default=[])
    args = parser.parse_args()
    faults = []

    # every view present
    for path in args.views:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{path} is missing or empty")

    rtl = read_rtl_ports(args.rtl, args.top)
    clocks = read_interface_clocks(args.interface)
    clock_ports = {clock for clock in clocks.values() if clock}
    for port in {port_of(bit) for bit in rtl} ^ set(clocks):
        faults.append(f"port {port} is in only one of {args.rtl[-1]} and {args.interface}")

    # LEF pins against the RTL
    lef = read_lef(args.lef)
    signals = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for bit in sorted(set(rtl) - set(signals)):
        faults.append(f"LEF: no pin {bit}")
    for bit in sorted(set(signals) - set(rtl)):
        faults.append(f"LEF: pin {bit} is no port of {args.top}")
    for bit in sorted(set(rtl) & set(signals)):
        if signals[bit]["direction"] != rtl[bit]:
            faults.append(f"LEF: {bit} is {signals[bit]['direction']}, the RTL has {rtl[bit]}")
        layers = {layer for layer, _ in signals[bit]["shapes"]}
        if not layers or not layers <= SIGNAL_LAYERS:
            faults.append(f"LEF: {bit} lies on {sorted(layers)}, not on Metal1 to Metal5")

    # supply pins and obstructions
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use or not pin["shapes"]:
            faults.append(f"LEF: no {use.lower()} pin {name}")
        elif {layer for layer, _ in pin["shapes"]} != {SUPPLY_LAYER}:
            faults.append(f"LEF: {name} has shapes off {SUPPLY_LAYER}")
    for layer in sorted(SIGNAL_LAYERS - set(lef["obstructions"])):
        faults.append(f"LEF: {layer} is not blocked")
    if CHIP_LAYER in lef["obstructions"]:
        faults.append(f"LEF: {CHIP_LAYER} is blocked, though it belongs to the chip")

    # size against the routed die, and the supply layer blocked outside the pins
    width, height = read_def_die(args.def_file)
    faults.extend(supply_layer_faults(lef, width, height))
    size = lef.get("size")
    if not size or abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        faults.append(f"LEF size {size} differs from the DEF's die {width} x {height}")

    # pin order: each pin on its edge, north from west to east, west from north to south
    order = read_pin_order(args.pins)
    listed = [bit for _, bit in order]
    for bit in sorted({bit for bit in listed if listed.count(bit) > 1}):
        faults.append(f"pin order: {bit} is listed more than once")
    for bit in sorted(set(rtl) - set(listed)):
        faults.append(f"pin order: {bit} is not listed")
    for bit in sorted(set(listed) - set(rtl)):
        faults.append(f"pin order: {bit} is no port of {args.top}")
    places = {}
    for edge, bit in order:
        shapes = signals.get(bit, {}).get("shapes")
        if not shapes:
            continue
        x0 = min(box[0] for _, box in shapes)
        y0 = min(box[1] for _, box in shapes)
        x1 = max(box[2] for _, box in shapes)
        y1 = max(box[3] for _, box in shapes)
        on_edge = {"north": y1 >= height - 0.001, "south": y0 <= 0.001, "west": x0 <= 0.001, "east": x1 >= width - 0.001}
        if not on_edge.get(edge):
            faults.append(f"pin order: {bit} is not on the {edge} edge")
        places.setdefault(edge, []).append((bit, (x0 + x1) / 2, (y0 + y1) / 2))
    directions = {"north": (1, 1), "south": (1, 1), "west": (2, -1), "east": (2, -1)}
    for edge, pins in places.items():
        axis, sign = directions[edge]
        for before, after in zip(pins, pins[1:]):
            if sign * (after[axis] - before[axis]) <= 0:
                faults.append(f"pin order: {after[0]} is out of order after {before[0]} on the {edge} edge")

    # Liberty: every port, its direction, the clock pins and the clock of every arc
    for path in args.liberty:
        pins = liberty_pins(path, args.top)
        for bit in sorted(set(rtl) - set(pins)):
            faults.append(f"{path}: no pin {bit}")
        for bit in sorted(set(pins) - set(rtl)):
            faults.append(f"{path}: pin {bit} is no port of {args.top}")
        for bit in sorted(set(rtl) & set(pins)):
            direction, is_clock, arcs = pins[bit]
            if direction != rtl[bit]:
                faults.append(f"{path}: {bit} is {direction}, the RTL has {rtl[bit]}")
            if is_clock != (bit in clock_ports):
                faults.append(f"{path}: {bit} is {'' if is_clock else 'not '}a clock pin")
            clock = clocks.get(port_of(bit))
            for kind, related in arcs:
                if clock and related != clock:
                    faults.append(f"{path}: {bit} has a {kind} arc from {related}, the specification clocks it by {clock}")
        for clock in sorted(clock_ports):
            if clock in pins and not any(related == clock for _, (_, _, arcs) in pins.items() for _, related in arcs):
                faults.append(f"{path}: no arc relates to the clock {clock}")

    # shift models: the chains against their clocks
    if args.shift_liberty and not (args.chains and os.path.isfile(args.chains)):
        faults.append(f"shift models given without the scan chain file ({args.chains})")
    for path in args.shift_liberty if args.chains and os.path.isfile(args.chains) else []:
        if path not in args.liberty:
            faults.append(f"{path} is not among the models checked above")
        faults += shift_faults(path, liberty_pins(path, args.top), read_chains(args.chains))

    for fault in faults:
        print(f"FAIL {fault}")
    power = sum(1 for pin in lef["pins"].values() if pin["use"] in ("POWER", "GROUND"))
    print(f"LEF {lef.get('size', ('?', '?'))[0]} x {lef.get('size', ('?', '?'))[1]} um, {len(signals)} signal pins, "
          f"{power} supply pins; {len(args.liberty)} timing models, {len(args.shift_liberty)} of shift; "
          f"{len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
