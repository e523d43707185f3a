#!/usr/bin/env python3
"""Power of the top-level buffers and inverters outside the clock tree, by the signal that they carry."""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

from power_breakdown import (BIT_INDEX, BUFFER_CELL, CLOCK_PIN, OUTPUT_PINS, BreakdownError, ClockTracer,
                             cell_class, plain, read_def, read_table, register_of, unit_of)

# SRAM data outputs drive nets as well as the standard cells' output pins
DRIVER_PINS = OUTPUT_PINS | {"A_DOUT"}
BUFFER_INPUT = "A"
BUFFER_OUTPUTS = ("X", "Y")
CLOCK_NAMES = ("clkbuf_", "clkload")
SYNTHETIC_NAME = re.compile(r"(^|\.)(_\d+_|net\d+)$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)?")
PIN_ENTRY = re.compile(r"-\s+(\S+)\s.*\+\s*DIRECTION\s+(\w+)")

PORT_KINDS = ("input", "output")
DESIGN_REPAIR_KINDS = ("fanout", "load_slew", "max_cap")
NET_CLASSES = ("fan-out above 8", "long, fan-out above 8", "long, 8 or fewer", "short, 8 or fewer")
CLASSES = ("ports", "hold", "timing paths") + NET_CLASSES[:3] + ("other repair", "not repair")
FANOUT_LIMIT = 8
CONE_LIMIT = 200


class OriginError(BreakdownError):
    pass


def stripped(name):
    return BIT_INDEX.sub("", name)


def base_pin(pin):
    return pin.split("[")[0]


def kind_of(instance):
    if re.fullmatch(r"_\d+_", instance):
        return "netlist"
    return re.sub(r"_?\d+$", "", instance) or instance


# layout places

def read_places(path):
    """Place in um and orientation of every component and of every port (keyed ("PIN", name)), port directions."""
    places = {}
    directions = {}
    scale = None
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    scale = float(text.split()[3])
                elif text.startswith(("COMPONENTS ", "PINS ")):
                    section = text.split()[0]
                    if scale is None:
                        raise OriginError(f"{path}: no UNITS DISTANCE MICRONS before {section}")
                elif text.startswith("NETS "):
                    break
                continue
            if text.startswith("END "):
                section = None
                continue
            if text.startswith("- "):
                if section == "PINS":
                    entry = PIN_ENTRY.match(text)
                    name = ("PIN", plain(entry.group(1))) if entry else None
                    if name:
                        directions[name[1]] = entry.group(2)
                else:
                    name = plain(text.split(None, 2)[1])
            placement = PLACEMENT.search(text)
            if placement and name is not None:
                x, y, orientation = placement.groups()
                places[name] = (int(x) / scale, int(y) / scale, orientation or "N")
    if not places:
        raise OriginError(f"{path} places no components")
    return places, directions


def read_macro_pins(paths):
    """Size of every macro in the LEF files and the centre of the first shape of each pin."""
    macros = {}
    for path in paths:
        if not path.is_file():
            raise OriginError(f"{path} is missing")
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and pin is not None and pin not in macros[macro]["pins"]:
                    left, bottom, right, top = (float(word) for word in words[1:5])
                    macros[macro]["pins"][pin] = ((left + right) / 2, (bottom + top) / 2)
    return macros


# connectivity

class Netlist:
    def __init__(self, cells, nets, places, directions, macros):
        self.cells = cells
        self.nets = nets
        self.places = places
        self.directions = directions
        self.macros = macros
        self.pin_net = {}
        self.instance_pins = defaultdict(list)
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.pin_net[instance, pin] = net
                    self.instance_pins[instance].append((pin, net))
        self.origins = {}
        self.loads = {}

    def is_buffer(self, instance):
        return bool(BUFFER_CELL.match(self.cells.get(instance, "")))

    def output_net(self, instance):
        for pin in BUFFER_OUTPUTS:
            net = self.pin_net.get((instance, pin))
            if net is not None:
                return net
        return None

    def driver(self, net):
        """("cell", instance, pin) or ("port", name, None)."""
        connections = self.nets.get(net)
        if connections is None:
            raise OriginError(f"net {net} is not in the layout")
        drivers = [(instance, pin) for instance, pin in connections
                   if instance != "PIN" and base_pin(pin) in DRIVER_PINS]
        if len(drivers) > 1:
            raise OriginError(f"net {net} has {len(drivers)} drivers")
        if drivers:
            return ("cell",) + drivers[0]
        ports = [pin for instance, pin in connections if instance == "PIN" and self.directions.get(pin) != "OUTPUT"]
        if ports:
            return "port", ports[0], None
        raise OriginError(f"net {net} has no driver")

    def origin(self, net):
        """First driver behind the net that is not a buffer or an inverter, and the net that it drives."""
        chain = []
        while net not in self.origins:
            if net in chain:
                raise OriginError(f"buffers loop through net {net}")
            chain.append(net)
            kind, instance, pin = self.driver(net)
            if kind == "cell" and self.is_buffer(instance):
                net = self.pin_net.get((instance, BUFFER_INPUT))
                if net is None:
                    raise OriginError(f"{instance} {BUFFER_INPUT} is on no net")
                continue
            self.origins[net] = (kind, instance, pin, net)
        found = self.origins[net]
        self.origins.update((step, found) for step in chain)
        return found

    def final_loads(self, net):
        """Pins behind the net past every buffer and inverter, as (instance, pin) or ("PIN", port)."""
        if net in self.loads:
            return self.loads[net]
        self.loads[net] = frozenset()
        found = set()
        for instance, pin in self.nets[net]:
            if instance == "PIN":
                if self.directions.get(pin) == "OUTPUT":
                    found.add((instance, pin))
            elif self.is_buffer(instance) and pin == BUFFER_INPUT:
                onward = self.output_net(instance)
                if onward is not None:
                    found |= self.final_loads(onward)
            elif base_pin(pin) not in DRIVER_PINS:
                found.add((instance, pin))
        self.loads[net] = frozenset(found)
        return self.loads[net]

    def tree_nets(self, net):
        """The net and every net behind it through buffers and inverters, nearest first."""
        order = [net]
        for current in order:
            for instance, pin in self.nets[current]:
                if instance != "PIN" and pin == BUFFER_INPUT and self.is_buffer(instance):
                    onward = self.output_net(instance)
                    if onward is not None and onward not in order:
                        order.append(onward)
        return order

    def source_name(self, instance, pin):
        """Register, SRAM output or port behind a driver, or None for logic and buffers."""
        cell = self.cells[instance]
        kind = cell_class(cell)
        if kind == "flops":
            return register_of(instance)
        if kind == "SRAMs":
            return f"{instance} {stripped(pin)}"
        if kind == "clock gates":
            return instance
        if cell.startswith("sg13g2_tie"):
            return "tie high" if pin == "L_HI" else "tie low"
        return None

    def fanin_sources(self, instance):
        """Registers, SRAM outputs and ports in the input cone of a gate, counted by the paths that reach them."""
        found = Counter()
        seen = {instance}
        queue = deque([instance])
        while queue and len(seen) <= CONE_LIMIT:
            for pin, net in self.instance_pins[queue.popleft()]:
                if base_pin(pin) in DRIVER_PINS:
                    continue
                kind, driver, driver_pin = self.driver(net)
                if kind == "port":
                    found[f"port {stripped(driver)}"] += 1
                    continue
                name = self.source_name(driver, driver_pin)
                if name is not None:
                    found[name] += 1
                elif driver not in seen:
                    seen.add(driver)
                    queue.append(driver)
        return found

    def place(self, instance, pin):
        """Place in um of a pin: ports and standard cells where placed, macro pins from the LEF."""
        key = (instance, pin) if instance == "PIN" else instance
        if key not in self.places:
            raise OriginError(f"{pin if instance == 'PIN' else instance} has no place in the layout")
        if instance == "PIN":
            return self.places[key][:2]
        x, y, orientation = self.places[instance]
        cell = self.cells[instance]
        if cell.startswith("sg13g2_"):
            return x, y
        macro = self.macros.get(cell)
        if macro is None or macro["size"] is None or pin not in macro["pins"]:
            raise OriginError(f"no LEF gives the place of pin {pin} of {cell} ({instance}); give it with --lef")
        width, height = macro["size"]
        pin_x, pin_y = macro["pins"][pin]
        flips = {"N": (False, False), "FS": (False, True), "S": (True, True), "FN": (True, False)}
        if orientation not in flips:
            raise OriginError(f"{instance} is placed {orientation}, which this script does not turn")
        flip_x, flip_y = flips[orientation]
        return x + (width - pin_x if flip_x else pin_x), y + (height - pin_y if flip_y else pin_y)


def origin_name(netlist, origin):
    kind, instance, pin, net = origin
    if kind == "port":
        return f"port {stripped(instance)}"
    name = netlist.source_name(instance, pin)
    if name is not None and not SYNTHETIC_NAME.search(name):
        return name
    for candidate in netlist.tree_nets(net):
        if not SYNTHETIC_NAME.search(candidate):
            return stripped(candidate)

    # Most gates that feed buffer trees keep only a synthesized net name, so
    # they are named by the registers and ports in their input cone instead.
    sources = sorted(netlist.fanin_sources(instance).items(), key=lambda item: (-item[1], item[0]))
    if not sources:
        return f"logic {instance}"
    names = ", ".join(source for source, _ in sources[:2])
    more = f" and {len(sources) - 2} more" if len(sources) > 2 else ""
    return f"logic of {names}{more}"


def load_unit(load):
    instance, _ = load
    if instance == "PIN":
        return "port"
    unit, part = unit_of(instance)
    if unit == "top":
        return "top remap" if kind_of(instance) == "remap" else "top"
    return part or unit


# analysis

def clock_nets(cells, nets):
    tracer = ClockTracer(cells, nets)
    for instance, cell in cells.items():
        kind = cell_class(cell)
        if kind in CLOCK_PIN:
            tracer.source(instance, CLOCK_PIN[kind])
    return set(tracer.sources)


def analyse(def_path, lef_paths, long_um):
    cells, nets = read_def(def_path)
    places, directions = read_places(def_path)
    netlist = Netlist(cells, nets, places, directions, read_macro_pins(lef_paths))
    clocked = clock_nets(cells, nets)

    buffers = {}
    left_out = Counter({"clock tree by name": 0, "other buffers on clock nets": 0})
    origins = {}
    for instance, cell in cells.items():
        if "." in instance or not BUFFER_CELL.match(cell):
            continue
        if instance.startswith(CLOCK_NAMES):
            left_out["clock tree by name"] += 1
            continue
        net = netlist.pin_net.get((instance, BUFFER_INPUT))
        output = netlist.output_net(instance)
        try:
            if net is None:
                raise OriginError(f"{BUFFER_INPUT} is on no net")
            origin = netlist.origin(net)
            root = origin[3]
            if clocked & {net, output, root}:
                left_out["other buffers on clock nets"] += 1
                continue
            if root not in origins:
                start = netlist.place(origin[1], origin[2]) if origin[0] == "cell" else netlist.place("PIN", origin[1])
                origins[root] = {"name": origin_name(netlist, origin), "fanout": len(netlist.final_loads(root)),
                                 "start": start}
        except OriginError as error:
            raise OriginError(f"origin of {instance} ({cell}) not found: {error}") from None

        loads = netlist.final_loads(output) if output else frozenset()
        start = origins[root]["start"]
        reach = 0.0
        for load in loads:
            x, y = netlist.place(*load)
            reach = max(reach, abs(x - start[0]) + abs(y - start[1]))
        buffer = {"cell": cell, "kind": kind_of(instance), "group": origins[root]["name"], "loads": loads,
                  "fanout": origins[root]["fanout"], "reach": reach}
        buffer["net"] = net_class(buffer, long_um)
        buffer["class"] = buffer_class(buffer)
        buffers[instance] = buffer
    return {"cells": cells, "buffers": buffers, "left out": left_out}


def net_class(buffer, long_um):
    many = buffer["fanout"] > FANOUT_LIMIT
    if buffer["reach"] > long_um:
        return NET_CLASSES[1] if many else NET_CLASSES[2]
    return NET_CLASSES[0] if many else NET_CLASSES[3]


def buffer_class(buffer):
    if buffer["kind"] in PORT_KINDS:
        return "ports"
    if buffer["kind"] == "hold":
        return "hold"
    if buffer["kind"] == "rebuffer":
        return "timing paths"
    if buffer["kind"] in DESIGN_REPAIR_KINDS:
        return buffer["net"] if buffer["net"] != NET_CLASSES[3] else "other repair"
    return "not repair"


def read_power(folder, layout_cells):
    path = folder / "instances.tsv"
    if not path.is_file() and (folder / "power" / "instances.tsv").is_file():
        path = folder / "power" / "instances.tsv"
    table_cells, power = read_table(path)
    for instance, cell in table_cells.items():
        found = layout_cells.get(instance)
        if found is None:
            raise OriginError(f"{path}: {instance} is not in the layout")
        if found != cell:
            raise OriginError(f"{path}: {instance} is a {cell} in the table and a {found} in the layout")
    if len(table_cells) != len(layout_cells):
        raise OriginError(f"{path}: the layout has {len(layout_cells) - len(table_cells)} instances that the table lacks")
    return power


# report

def mw(watts):
    return f"{watts * 1e3:9.3f}"


def counted(counter, limit):
    items = sorted(counter.items(), key=lambda item: (-item[1], item[0]))
    text = ", ".join(f"{name} {count}" for name, count in items[:limit])
    if len(items) > limit:
        text += f", {len(items) - limit} more"
    return text


def group_lines(label, analysis, power, top):
    groups = defaultdict(lambda: {"buffers": 0, "watts": 0.0, "loads": set(), "kinds": Counter()})
    for instance, buffer in analysis["buffers"].items():
        group = groups[buffer["group"]]
        group["buffers"] += 1
        group["watts"] += power[instance]
        group["loads"] |= buffer["loads"]
        group["kinds"][buffer["kind"]] += 1

    total = sum(group["watts"] for group in groups.values())
    ranked = sorted(groups.items(), key=lambda item: (-item[1]["watts"], item[0]))
    shown = ranked if top == 0 else ranked[:top]
    lines = [f"{label}: buffers and inverters by origin, largest {len(shown)} of {len(ranked)} groups", "",
             f"  {'origin':<56}{'bufs':>6}{'mW':>9}{'%':>6}{'loads':>7}  load units / buffer kinds"]
    for name, group in shown:
        units = Counter(load_unit(load) for load in group["loads"])
        if len(name) > 55:
            lines.append(f"  {name}")
            name = ""
        lines.append(f"  {name:<56}{group['buffers']:6d}{mw(group['watts'])}{100 * group['watts'] / total:6.1f}"
                     f"{len(group['loads']):7d}  {counted(units, 4)}")
        lines.append(f"  {'':<84}  {counted(group['kinds'], 6)}")
    rest = ranked[len(shown):]
    if rest:
        watts = sum(group["watts"] for _, group in rest)
        count = sum(group["buffers"] for _, group in rest)
        lines.append(f"  {f'{len(rest)} other groups':<56}{count:6d}{mw(watts)}{100 * watts / total:6.1f}")
    count = sum(group["buffers"] for group in groups.values())
    lines.append(f"  {'sum':<56}{count:6d}{mw(total)}{100.0:6.1f}")
    return lines


def class_lines(powers, analysis, long_um):
    buffers = analysis["buffers"]
    header = "".join(f"{label + ' mW':>14}" for label, _ in powers)
    lines = ["Classes", "",
             f"  {'class':<24}{'bufs':>6}{header}"]
    for name in CLASSES + ("sum",):
        members = [instance for instance, buffer in buffers.items() if name in ("sum", buffer["class"])]
        watts = "".join(f"{sum(power[instance] for instance in members) * 1e3:14.3f}" for _, power in powers)
        lines.append(f"  {name:<24}{len(members):6d}{watts}")
    lines += ["",
              "  Ports, hold and timing paths go by the buffer's name. The design repair's fanout, load_slew and",
              "  max_cap buffers go by the net from their origin. It is long where one of the buffer's final loads",
              f"  lies over {long_um:g} um (Manhattan) from the origin's pin, and its fan-out is the origin's count of"
              " final", "  loads. Not repair: remap inverters, the netlist's own buffers and the scan chain's."]

    label, first = powers[0]
    lines += ["", f"Each kind by the net from its origin ({label} mW, buffers in parentheses)", "",
              f"  {'kind':<24}" + "".join(f"{part:>24}" for part in NET_CLASSES) + f"{'sum':>10}"]
    kinds = Counter(buffer["kind"] for buffer in buffers.values())
    for kind in sorted(kinds, key=lambda kind: (-kinds[kind], kind)):
        cells = []
        for part in NET_CLASSES:
            inside = [instance for instance, buffer in buffers.items()
                      if buffer["kind"] == kind and buffer["net"] == part]
            cells.append(f"{sum(first[instance] for instance in inside) * 1e3:.3f} ({len(inside)})")
        watts = sum(first[instance] for instance, buffer in buffers.items() if buffer["kind"] == kind)
        lines.append(f"  {kind:<24}" + "".join(f"{cell:>24}" for cell in cells) + f"{watts * 1e3:10.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="the layout's DEF")
    parser.add_argument("--lef", type=Path, action="append", default=[], help="LEF of the SRAM macros")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="power folder of a sign-off run, holding instances.tsv; the first run orders the kinds")
    parser.add_argument("--top", type=int, default=25, help="groups listed for each run, 0 for all")
    # The tool's load_slew buffers on nets of 8 or fewer loads nearly all
    # reach further than this, its fanout buffers nearly all less far.
    parser.add_argument("--long-um", type=float, default=500.0,
                        help="distance from the origin beyond which a buffer's load makes its net long")
    parser.add_argument("--out", type=Path, help="also write the report here")
    args = parser.parse_args()
    if args.top < 0:
        parser.error("--top must be 0 or more")
    runs = []
    for text in args.run:
        label, _, folder = text.partition("=")
        if not label or not folder:
            parser.error(f"--run {text}: give LABEL=FOLDER")
        runs.append((label, Path(folder)))

    try:
        if not args.def_path.is_file():
            raise OriginError(f"{args.def_path} is missing")
        analysis = analyse(args.def_path, args.lef, args.long_um)
        powers = [(label, read_power(folder, analysis["cells"])) for label, folder in runs]
    except (BreakdownError, OSError, ValueError) as error:
        print(f"buffer origins: {error}", file=sys.stderr)
        sys.exit(1)

    left_out = ", ".join(f"{count} {why}" for why, count in analysis["left out"].items())
    sections = [[f"{len(analysis['buffers'])} top-level buffers and inverters outside the clock tree"
                 f" (left out: {left_out})"]]
    sections += [group_lines(label, analysis, power, args.top) for label, power in powers]
    sections.append(class_lines(powers, analysis, args.long_um))
    text = "\n\n".join("\n".join(section) for section in sections) + "\n"
    sys.stdout.write(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    main()
