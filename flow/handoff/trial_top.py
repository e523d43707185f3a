"""Writes a trial top around the block's abstract as a DEF, with a port on the die edge for every signal pin."""

import argparse
import sys


def read_abstract(path):
    """Return the macro name, its size and its signal pins (name, direction, layer, rect)."""
    macro = None
    size = None
    pins = []
    pin = None
    in_port = False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO" and macro is None:
                macro = words[1]
            elif keyword == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": "INPUT", "use": "SIGNAL", "shapes": []}
            elif pin is None:
                continue
            elif keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                in_port = True
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
            elif keyword == "END" and in_port:
                in_port = False
            elif keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["use"] not in ("POWER", "GROUND"):
                    pins.append(pin)
                pin = None
    if macro is None or size is None:
        sys.exit(f"{path}: no macro or no size")
    return macro, size, pins


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    if x0 <= 0:
        return "west"
    if x1 >= width:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= height:
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top to write")
    parser.add_argument("--top", default="rast_trial")
    parser.add_argument("--instance", default="u_rast")
    parser.add_argument("--margin", type=float, required=True, help="um of top around the block on every side")
    parser.add_argument("--spread", action="store_true",
                        help="spread the ports of each edge evenly along it, in pin order")
    args = parser.parse_args()

    macro, size, pins = read_abstract(args.lef)
    units = 1000
    margin = round(args.margin * units)
    block_width = round(size[0] * units)
    block_height = round(size[1] * units)
    die_width = block_width + 2 * margin
    die_height = block_height + 2 * margin

    # one port per pin, on the die edge straight out from the pin
    ports = []
    for pin in sorted(pins, key=lambda pin: pin["name"]):
        if len(pin["shapes"]) != 1:
            sys.exit(f"{pin['name']}: {len(pin['shapes'])} shapes, one expected")
        layer, rect = pin["shapes"][0]
        edge = edge_of(rect, size)
        if edge is None:
            sys.exit(f"{pin['name']}: its shape does not touch the block edge")
        x0, y0, x1, y1 = (round(value * units) + margin for value in rect)
        width = x1 - x0
        height = y1 - y0
        if edge == "north":
            box = (-width // 2, -height, width // 2, 0)
            location = ((x0 + x1) // 2, die_height)
        elif edge == "south":
            box = (-width // 2, 0, width // 2, height)
            location = ((x0 + x1) // 2, 0)
        elif edge == "west":
            box = (0, -height // 2, width, height // 2)
            location = (0, (y0 + y1) // 2)
        else:
            box = (-width, -height // 2, 0, height // 2)
            location = (die_width, (y0 + y1) // 2)
        ports.append({"pin": pin, "edge": edge, "layer": layer, "box": box, "location": location})

    # Spread ports keep their order along the edge but not their offset, so
    # every route must turn in the margin and enter its pin from the side.
    if args.spread:
        for edge, along, length, pitch in (("north", 0, die_width, 480), ("south", 0, die_width, 480),
                                           ("west", 1, die_height, 420), ("east", 1, die_height, 420)):
            group = sorted((port for port in ports if port["edge"] == edge), key=lambda port: port["location"][along])
            for index, port in enumerate(group):
                position = (2 * index + 1) * length // (2 * len(group))
                location = list(port["location"])
                location[along] = position // pitch * pitch
                port["location"] = tuple(location)

    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        f"DESIGN {args.top} ;",
        f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA ( 0 0 ) ( {die_width} {die_height} ) ;",
        "COMPONENTS 1 ;",
        f"- {args.instance} {macro} + FIXED ( {margin} {margin} ) N ;",
        "END COMPONENTS",
        f"PINS {len(ports)} ;",
    ]
    for port in ports:
        pin, layer, box, location = port["pin"], port["layer"], port["box"], port["location"]
        lines.append(
            f"- {pin['name']} + NET {pin['name']} + DIRECTION {pin['direction']} + USE SIGNAL"
            f" + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"
            f" + FIXED ( {location[0]} {location[1]} ) N ;"
        )
    lines.append("END PINS")
    lines.append(f"NETS {len(ports)} ;")
    for port in ports:
        name = port["pin"]["name"]
        lines.append(f"- {name} ( PIN {name} ) ( {args.instance} {name} ) + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")

    with open(args.def_file, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"{args.top}: {die_width / units} x {die_height / units} um, {len(ports)} ports")


if __name__ == "__main__":
    main()
