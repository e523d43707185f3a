"""Counts the pins reached, the overflow and the violations of the trial route, and fails unless all are clean."""

import argparse
import re
import sys

from trial_top import read_abstract

LEFT_FREE = ("TopMetal1", "TopMetal2")


def read_tech(path):
    """Wire width of each layer, and each via's shapes by layer."""
    widths = {}
    vias = {}
    block = None
    via_layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if block is None:
                if keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                    block = (keyword, keyword)
                elif keyword in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE", "MACRO") and len(words) > 1:
                    block = (keyword, words[1])
                    if keyword == "VIA":
                        vias[words[1]] = {}
            elif keyword == "END" and len(words) > 1 and words[1] == block[1]:
                block = None
            elif block[0] == "LAYER" and keyword == "WIDTH" and len(words) == 2:
                widths[block[1]] = float(words[1])
            elif block[0] == "VIA" and keyword == "LAYER":
                via_layer = words[1]
            elif block[0] == "VIA" and keyword == "RECT":
                vias[block[1]].setdefault(via_layer, []).append(tuple(float(value) for value in words[1:5]))
    return widths, vias


def read_def(path):
    """Die units, component placements, port shapes and each net's terminals and wiring."""
    with open(path) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

    components = {}
    section = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.S | re.M).group(0)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        components[name] = (master, int(x), int(y), orient)

    ports = {}
    section = re.search(r"^PINS .*?^END PINS", text, re.S | re.M).group(0)
    for statement in section.split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if not (name and shape and place):
            continue
        if place.group(3) != "N":
            sys.exit(f"port {name.group(1)}: orientation {place.group(3)} is not handled")
        x, y = int(place.group(1)), int(place.group(2))
        x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
        ports[name.group(1)] = (shape.group(1), (x + x0, y + y0, x + x1, y + y1))

    nets = {}
    section = re.search(r"^NETS .*?^END NETS", text, re.S | re.M).group(0)
    for statement in section.split(";")[1:]:
        head = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not head:
            continue
        body = head.group(2)
        routing = body.find("+ ROUTED")
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body if routing < 0 else body[:routing])
        wiring = "" if routing < 0 else body[routing:]
        other = re.search(r"\+\s+(?!ROUTED|FIXED|COVER)[A-Z]+", wiring)
        if other:
            wiring = wiring[:other.start()]
        nets[head.group(1)] = {"terminals": terminals, "wiring": wiring}
    return units, components, ports, nets


def wiring_shapes(wiring, units, widths, vias):
    """Shapes of a net's routed wiring: (layer, box) for a wire or patch, a list of them for a via."""
    shapes = []
    for path in re.split(r"\+\s+(?:ROUTED|FIXED|COVER)|\bNEW\b", wiring):
        tokens = re.findall(r"\([^)]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        half = round(widths.get(layer, 0) * units / 2)
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "RECT":
                dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index].strip("() ").split())
                index += 1
                shapes.append((layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
            elif token.startswith("("):
                values = token.strip("() ").split()
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and last != (x, y):
                    shapes.append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                           max(last[0], x) + half, max(last[1], y) + half)))
                last = (x, y)
            elif token in vias:
                group = []
                for via_layer, boxes in vias[token].items():
                    for box in boxes:
                        group.append((via_layer, tuple(last[axis % 2] + round(value * units)
                                                       for axis, value in enumerate(box))))
                shapes.append(group)
            elif token in ("MASK", "VIRTUAL") or re.fullmatch(r"\d+", token):
                continue
            else:
                sys.exit(f"unknown word in the wiring: {token}")
    return shapes


def touch(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def joined(terminals, shapes):
    """True if the wiring joins every terminal into one piece."""
    elements = [[terminal] for terminal in terminals] + [shape if isinstance(shape, list) else [shape] for shape in shapes]
    parent = list(range(len(elements)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if any(layer_a == layer_b and touch(box_a, box_b)
                   for layer_a, box_a in elements[first] for layer_b, box_b in elements[second]):
                parent[root(first)] = root(second)
    return len({root(index) for index in range(len(terminals))}) == 1


def overflow_of(path):
    """Sum of usage over capacity in the global router's congestion report."""
    total = 0
    with open(path) as stream:
        for capacity, usage in re.findall(r"capacity:\s*(\d+)\s+usage:\s*(\d+)", stream.read()):
            total += max(0, int(usage) - int(capacity))
    return total


def violations_of(path):
    with open(path) as stream:
        return sum(1 for line in stream if line.startswith("violation type:"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--congestion", required=True, help="congestion report of the global route")
    parser.add_argument("--drc", required=True, help="violation report of the detailed route")
    parser.add_argument("--output", help="file for the summary")
    args = parser.parse_args()

    macro, _, pins = read_abstract(args.lef)
    widths, vias = read_tech(args.tech)
    units, components, ports, nets = read_def(args.def_file)

    instances = [name for name, placement in components.items() if placement[0] == macro]
    if len(instances) != 1:
        sys.exit(f"{len(instances)} instances of {macro} in {args.def_file}, one expected")
    instance = instances[0]
    _, origin_x, origin_y, orient = components[instance]
    if orient != "N":
        sys.exit(f"{instance}: orientation {orient} is not handled")

    # pins reached
    unreached = []
    upper_wire = 0
    for pin in pins:
        net = next((name for name, net in nets.items() if [instance, pin["name"]] in map(list, net["terminals"])), None)
        if net is None:
            unreached.append(f"{pin['name']}: no net")
            continue
        terminals = []
        for owner, terminal in nets[net]["terminals"]:
            if owner == "PIN":
                terminals.append(ports[terminal])
        for layer, box in pin["shapes"]:
            terminals.append((layer, (origin_x + round(box[0] * units), origin_y + round(box[1] * units),
                                      origin_x + round(box[2] * units), origin_y + round(box[3] * units))))
        shapes = wiring_shapes(nets[net]["wiring"], units, widths, vias)
        flat = [item for shape in shapes for item in (shape if isinstance(shape, list) else [shape])]
        upper_wire += sum(1 for layer, _ in flat if layer in LEFT_FREE)
        if len(terminals) < 2 or not joined(terminals, shapes):
            unreached.append(f"{pin['name']}: net {net} is open")

    overflow = overflow_of(args.congestion)
    violations = violations_of(args.drc)
    reached = len(pins) - len(unreached)

    lines = [
        f"signal pins in the abstract      {len(pins)}",
        f"pins reached                     {reached}",
        f"global route overflow            {overflow}",
        f"detailed route violations        {violations}",
        f"shapes on {' or '.join(LEFT_FREE)}  {upper_wire}",
    ]
    lines += [f"unreached {item}" for item in unreached[:20]]
    if len(unreached) > 20:
        lines.append(f"and {len(unreached) - 20} more unreached")
    summary = "\n".join(lines) + "\n"
    sys.stdout.write(summary)
    if args.output:
        with open(args.output, "w") as stream:
            stream.write(summary)

    if unreached or overflow or violations or upper_wire or not pins:
        print("trial route FAILED", file=sys.stderr)
        sys.exit(1)
    print("trial route passed")


if __name__ == "__main__":
    main()
