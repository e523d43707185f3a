#!/usr/bin/env python3
"""Write doc/handoff_timing.rst from the hand-off Liberty models, the hand-off SDC and the clock arrivals."""

import argparse
import bisect
import re
import sys
import textwrap
from pathlib import Path

# port groups as in the hand-off check; the resets are bounded by a max delay, not a budget
GROUPS = [
    ("vertex inputs", "input", ["vtx_valid", "vtx_data[*]"], True),
    ("vtx_ready", "output", ["vtx_ready"], True),
    ("frag_ready", "input", ["frag_ready"], True),
    ("fragment outputs", "output", ["frag_valid", "frag_data[*]"], True),
    ("APB inputs", "input", ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr[*]", "apb_pwdata[*]"], True),
    ("APB outputs", "output", ["apb_prdata[*]", "apb_pready", "apb_pslverr"], True),
    ("scan_en", "input", ["scan_en"], True),
    ("scan inputs", "input", ["test_mode", "scan_in[*]"], True),
    ("scan outputs", "output", ["scan_out[*]"], True),
    ("resets", "input", ["rst_n", "presetn"], False),
]
CORNER_NAMES = {"slow": "slow (1.08 V, 125 C)", "typ": "typical (1.20 V, 25 C)", "fast": "fast (1.32 V, -40 C)"}
DRIVING_CELL = ("sg13g2_buf_2", "X", "A")
CHECKS = {"setup": "setup", "recovery": "setup", "hold": "hold", "removal": "hold"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}():;,]|[^\s{}():;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [group for group in self.groups
                if group.kind == kind and (name is None or (group.arguments and group.arguments[0] == name))]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(text):
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def group_body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if tokens[position] == ";":
                    position += 1
                group.attributes[name] = unquote(value)
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    group_body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, arguments)
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {name}")
        position += 1

    while tokens[position] != "(":
        position += 1
    kind = tokens[position - 1]
    arguments = []
    position += 1
    while tokens[position] != ")":
        arguments.append(unquote(tokens[position]))
        position += 1
    position += 2
    library = Group(kind, arguments)
    group_body(library)
    return library


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        self.variables = []
        self.indexes = []
        for axis in ("1", "2"):
            variable = template.attributes.get(f"variable_{axis}") if template else None
            if variable is None:
                break
            index = group.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}")
            self.variables.append(variable)
            self.indexes.append(numbers(index[0]))
        self.rows = [numbers(row) for row in group.attributes["values"]]

    def value(self, point):
        """Linear interpolation, and extrapolation past the edges, at point {variable: value}."""
        def weights(index, at):
            if len(index) == 1:
                return [(0, 1.0)]
            upper = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
            share = (at - index[upper - 1]) / (index[upper] - index[upper - 1])
            return [(upper - 1, 1 - share), (upper, share)]

        if not self.variables:
            return self.rows[0][0]
        first = weights(self.indexes[0], point[self.variables[0]])
        if len(self.variables) == 1:
            row = self.rows[0] if len(self.rows) == 1 else [row[0] for row in self.rows]
            return sum(weight * row[at] for at, weight in first)
        second = weights(self.indexes[1], point[self.variables[1]])
        return sum(w1 * w2 * self.rows[i][j] for i, w1 in first for j, w2 in second)


def templates_of(library):
    return {group.arguments[0]: group for group in library.find("lu_table_template")}


def pins_of(cell):
    found = {}
    for pin in cell.find("pin"):
        found[pin.arguments[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            found[pin.arguments[0]] = pin
    return found


def driver_transitions(kit_liberty):
    """{(edge, load): transition} of the driving cell, read lazily from the kit's library."""
    text = Path(kit_liberty).read_text()
    start = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % DRIVING_CELL[0], text)
    if not start:
        raise SystemExit(f"{kit_liberty}: no cell {DRIVING_CELL[0]}")
    header = text[:re.search(r"\n\s*cell\s*\(", text).start()]
    end = text.index("\n  cell", start.end())
    library = parse_liberty(header + "\n" + text[start.start():end] + "\n}")
    templates = templates_of(library)
    cell = library.find("cell", DRIVING_CELL[0])[0]
    arc = [timing for timing in pins_of(cell)[DRIVING_CELL[1]].find("timing")
           if timing.attributes.get("related_pin") == DRIVING_CELL[2]][0]
    tables = {edge: Table(arc.find(f"{edge}_transition")[0], templates) for edge in ("rise", "fall")}

    def transition(edge, load):
        return tables[edge].value({"input_net_transition": 0.0, "input_transition_time": 0.0,
                                   "total_output_net_capacitance": load})
    return transition


def pattern_regex(patterns):
    return re.compile("|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns) + r"\Z")


def port_patterns(line):
    match = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|([^\]\s]+))\]", line)
    return (match.group(1) or match.group(2)).split()


def read_sdc(path):
    """Periods, uncertainties and port delays of a plain SDC."""
    periods, uncertainty, delays, loads = {}, {}, [], []
    for line in open(path):
        line = line.strip()
        if line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line).group(1)
            periods[name] = float(re.search(r"-period\s+(\S+)", line).group(1))
        elif line.startswith("set_clock_uncertainty"):
            side, value = re.search(r"-(setup|hold)\s+(\S+)", line).groups()
            uncertainty[side] = float(value)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            side = re.search(r"\s-(max|min)\s", line)
            clock = re.search(r"-clock\s+(\S+)", line).group(1)
            value = float(re.search(r"\s-(?:max|min)\s+(\S+)", line).group(1)) if side else \
                float(re.search(r"\s(\S+)\s+\[get_ports", line).group(1))
            ports = port_patterns(line)
            kind = "input" if line.startswith("set_input") else "output"
            for each in ([side.group(1)] if side else ["max", "min"]):
                delays.append((kind, each, clock, value, pattern_regex(ports)))
        elif line.startswith("set_load"):
            value = float(line.split()[1])
            loads.append((value, None if "[all_outputs]" in line else pattern_regex(port_patterns(line))))
    return periods, uncertainty, delays, loads


def read_arrivals(path):
    means, early, late = {}, {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "mean":
            means[fields[1]] = float(fields[2])
        elif fields[0] == "register":
            early[fields[1]] = min(early.get(fields[1], 1e9), float(fields[3]))
            late[fields[1]] = max(late.get(fields[1], -1e9), float(fields[4]))
    return means, early, late


def model_figures(liberty, transition, sdc):
    """Per pin: its clock and the worst setup, hold and clock-to-output of the model at the constraints' conditions."""
    library = parse_liberty(Path(liberty).read_text())
    templates = templates_of(library)
    cell = library.find("cell")[0]
    pins = pins_of(cell)
    _, _, _, loads = sdc
    clocks = {name: pin for name, pin in pins.items() if pin.attributes.get("clock") == "true"}
    clock_slew = {name: transition("rise", float(pin.attributes["capacitance"])) for name, pin in clocks.items()}

    figures, idle, tree = {}, [], {}
    for name, pin in pins.items():
        if name in clocks:
            for timing in pin.find("timing"):
                kind = timing.attributes.get("timing_type", "")
                if kind.endswith("clock_tree_path"):
                    point = {"input_net_transition": clock_slew[name]}
                    values = [Table(table, templates).value(point) for table in timing.groups]
                    tree.setdefault(name, {})[kind.split("_")[0]] = max(values) if kind.startswith("max") else min(values)
            continue
        direction = pin.attributes.get("direction")
        arcs = [timing for timing in pin.find("timing") if timing.attributes.get("related_pin") in clocks]
        if not arcs or direction not in ("input", "output"):
            idle.append(name)
            continue
        by_clock = {}
        if direction == "input":
            capacitance = float(pin.attributes["capacitance"])
            for timing in arcs:
                kind = CHECKS.get(timing.attributes["timing_type"].split("_")[0])
                if kind is None:
                    continue
                record = by_clock.setdefault(timing.attributes["related_pin"], {})
                slew = clock_slew[timing.attributes["related_pin"]]
                for table in timing.groups:
                    edge = table.kind.split("_")[0]
                    point = {"related_pin_transition": slew, "constrained_pin_transition": transition(edge, capacitance)}
                    record[kind] = max(record.get(kind, -1e9), Table(table, templates).value(point))
        else:
            load = next(value for value, match in reversed(loads) if match is None or match.match(name))
            for timing in arcs:
                record = by_clock.setdefault(timing.attributes["related_pin"], {})
                slew = clock_slew[timing.attributes["related_pin"]]
                early = "sdf_cond" in timing.attributes
                for table in timing.groups:
                    if not table.kind.startswith("cell_"):
                        continue
                    value = Table(table, templates).value({"input_net_transition": slew,
                                                           "total_output_net_capacitance": load})
                    if early:
                        record["early"] = min(record.get("early", 1e9), value)
                    else:
                        record["late"] = max(record.get("late", -1e9), value)
        figures[name] = by_clock
    return figures, idle, tree, clock_slew


def budgets(sdc, kind, side, port):
    """{clock: delay} of the port, the first given for each clock, since scan_en has one on each."""
    found = {}
    for entry_kind, entry_side, clock, value, match in sdc[2]:
        if entry_kind == kind and entry_side == side and match.match(port):
            found.setdefault(clock, value)
    if not found:
        raise SystemExit(f"the hand-off SDC gives {port} no {side} {kind} delay")
    return found


def budget(sdc, kind, side, port, clock):
    found = budgets(sdc, kind, side, port)
    if clock not in found:
        raise SystemExit(f"the hand-off SDC gives {port} no {side} {kind} delay on {clock}")
    return found[clock]


def input_margins(records, sdc, clock, period, mean):
    """Setup and hold of the worst pins, the budget and both margins; records are (pin, figures) at one clock."""
    uncertainty = sdc[1]
    cells = []
    setups = [(figures["setup"], budget(sdc, "input", "max", name, clock)) for name, figures in records
              if "setup" in figures]
    if setups:
        figure, outside = max(setups, key=lambda pair: pair[0] + pair[1])
        room = period - outside - uncertainty["setup"]
        cells += [ns(figure), ns(outside), ns(room), ns(room - figure - mean)]
    else:
        cells += ["none", "", "", ""]
    holds = [(figures["hold"], budget(sdc, "input", "min", name, clock)) for name, figures in records
             if "hold" in figures]
    if holds:
        figure, minimum = max(holds, key=lambda pair: pair[0] - pair[1])
        cells += [ns(figure), ns(minimum + mean - figure - uncertainty["hold"])]
    else:
        cells += ["none", ""]
    return cells


def output_margins(records, sdc, clock, period, mean):
    """Clock-to-output of the worst pins, the budget and both margins; records are (pin, figures) at one clock."""
    uncertainty = sdc[1]
    cells = []
    lates = [(figures["late"], budget(sdc, "output", "max", name, clock)) for name, figures in records
             if "late" in figures]
    if lates:
        figure, outside = max(lates, key=lambda pair: pair[0] + pair[1])
        room = period - outside - uncertainty["setup"]
        cells += [ns(figure), ns(outside), ns(room), ns(room - (figure - mean))]
    else:
        cells += ["none", "", "", ""]
    earlies = [(figures["early"], budget(sdc, "output", "min", name, clock)) for name, figures in records
               if "early" in figures]
    if earlies:
        figure, minimum = min(earlies, key=lambda pair: pair[0] + pair[1])
        cells += [ns(figure), ns(figure - mean + minimum - uncertainty["hold"])]
    else:
        cells += ["none", ""]
    return cells


def figures_alone(records, kind):
    """The worst figures of pins that no budget binds at this clock."""
    keys = ("setup", "hold") if kind == "input" else ("late", "early")
    cells = []
    for key, pick in zip(keys, (max, min if kind == "output" else max)):
        values = [figures[key] for _, figures in records if key in figures]
        cells += [ns(pick(values)) if values else "none"] + (["", "", ""] if key == keys[0] else [""])
    return cells


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def paragraph(text):
    return textwrap.wrap(text, width=100, break_on_hyphens=False) + [""]


def port_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def ns(value):
    return f"{value:.3f}"


def insertion_table(corners):
    rows = []
    for corner, _, _, _, tree, clock_slew, (means, early, late) in corners:
        for clock in sorted(means):
            rows.append([CORNER_NAMES.get(corner, corner), clock, ns(early[clock]), ns(means[clock]), ns(late[clock]),
                         ns(tree[clock]["min"]), ns(tree[clock]["max"])])
    return table(["corner", "clock", "earliest (ns)", "mean (ns)", "latest (ns)", "model min (ns)", "model max (ns)"],
                 rows)


def corner_tables(corners, sdc):
    """A subsection a corner with the input and output groups against their budgets."""
    periods = sdc[0]
    out = []
    for corner, model, figures, idle, tree, clock_slew, (means, _, _) in corners:
        title = f"{CORNER_NAMES.get(corner, corner)}, {Path(model).name}"
        out += [title, "~" * len(title), ""]
        input_rows, output_rows = [], []
        for group, kind, patterns, budgeted in GROUPS:
            match = pattern_regex(patterns)
            by_clock = {}
            for name in sorted((name for name in figures if match.match(name)), key=port_order):
                for clock, record in figures[name].items():
                    by_clock.setdefault(clock, []).append((name, record))
            for clock, records in sorted(by_clock.items()):
                label = group if len(by_clock) == 1 else f"{group} ({clock})"
                rows = input_rows if kind == "input" else output_rows
                bound = [clock in budgets(sdc, kind, "max", name) for name, _ in records] if budgeted else [False]
                if all(bound):
                    margins = input_margins if kind == "input" else output_margins
                    rows.append([label, clock, len(records)] + margins(records, sdc, clock, periods[clock],
                                                                       means[clock]))
                elif not any(bound):
                    rows.append([label, clock, len(records)] + figures_alone(records, kind))
                else:
                    raise SystemExit(f"{group}: some pins have a budget on {clock} and some have not")
        out += table(["inputs", "clock", "pins", "setup", "budget", "room", "setup margin", "hold",
                      "hold margin"], input_rows)
        out += [""]
        out += table(["outputs", "clock", "pins", "max clk-to-out", "budget", "room", "setup margin",
                      "min clk-to-out", "hold margin"], output_rows)
        clocks = " and ".join(f"{ns(slew)} ns at {clock}" for clock, slew in sorted(clock_slew.items()))
        out += [""] + paragraph(f"The clock transition is {clocks}. Pins without an arc in the model: "
                                f"{', '.join(sorted(idle, key=port_order)) or 'none'}.")
    return out


def bits_text(port, indexes):
    """scan_in[0] to scan_in[6], or scan_in[7] alone."""
    indexes = sorted(indexes)
    if len(indexes) > 1 and indexes == list(range(indexes[0], indexes[-1] + 1)):
        return f"{port}[{indexes[0]}] to {port}[{indexes[-1]}]"
    return ", ".join(f"{port}[{index}]" for index in indexes)


def chain_clocks(corners):
    """{clock: chain indexes} from the clocks of the scan_in and scan_out arcs, the same in every model."""
    found = None
    for corner, model, figures, _, _, _, _ in corners:
        clocks = {}
        for name, by_clock in figures.items():
            match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", name)
            if match:
                for clock in by_clock:
                    clocks.setdefault(clock, set()).add(int(match.group(2)))
        if found is not None and clocks != found:
            raise SystemExit(f"{model}: the scan ports' clocks differ from the other corners'")
        found = clocks
    return found


def scan_enable_clocks(corners):
    """The clocks of scan_en's arcs, the same in every model."""
    found = None
    for _, model, figures, _, _, _, _ in corners:
        clocks = sorted(figures.get("scan_en", {}))
        if found is not None and clocks != found:
            raise SystemExit(f"{model}: scan_en's clocks differ from the other corners'")
        found = clocks
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", action="append", required=True, metavar="MODE/CORNER=LIB", help="hand-off model")
    parser.add_argument("--kit", action="append", required=True, metavar="CORNER=LIB",
                        help="the kit's cell library, for the driving cell")
    parser.add_argument("--arrivals", action="append", required=True, metavar="MODE/CORNER=TSV",
                        help="clock arrivals at the registers of the routed layout")
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=SDC", help="hand-off SDC")
    parser.add_argument("--command", required=True, help="the command that regenerates the file, for its first line")
    parser.add_argument("--output", required=True)
    parser.add_argument("--title", default="Hand-off timing", help="the page's title")
    args = parser.parse_args()

    kits = dict(item.split("=", 1) for item in args.kit)
    arrivals = dict(item.split("=", 1) for item in args.arrivals)
    sdcs = {mode: read_sdc(path) for mode, path in (item.split("=", 1) for item in args.sdc)}
    if "func" not in sdcs or set(sdcs) - {"func", "shift"}:
        parser.error("the modes are func and, optionally, shift")
    modes = {mode: [] for mode in sdcs}
    for item in args.model:
        key, model = item.split("=", 1)
        mode, _, corner = key.partition("/")
        if mode not in sdcs:
            parser.error(f"{model}: no --sdc for the {mode} mode")
        if corner not in kits or key not in arrivals:
            parser.error(f"{key} needs --kit {corner}=LIB and --arrivals {key}=TSV")
        figures, idle, tree, clock_slew = model_figures(model, driver_transitions(kits[corner]), sdcs[mode])
        modes[mode].append((corner, model, figures, idle, tree, clock_slew, read_arrivals(arrivals[key])))
    for mode, corners in modes.items():
        if not corners:
            parser.error(f"the {mode} mode has no model")
    uncertainty = sdcs["func"][1]
    names = [Path(corner[1]).name for corner in modes["func"]]

    folder = Path(modes["func"][0][1]).parent
    out = [f".. Generated by ``{args.command}`` (scripts/handoff_tables.py) from the hand-off views.",
           ".. Edit the script or the views, not this file.", "", args.title, "=" * len(args.title), ""]
    out += paragraph(
        f"The chip times rast through its Liberty models ({', '.join(names[:-1])} and {names[-1]} in "
        f"{folder}), one cell whose arcs run from clk and pclk to the ports. Every arc counts from the "
        "block's clock pin and so holds the clock tree inside the block: an input's setup has the insertion "
        "delay taken off, and an output's clock-to-output has it added. The port budgets of the hand-off "
        "constraints count from the mean clock arrival at the registers instead, so below each model figure "
        "is moved by the mean insertion delay before it is held to its budget.")
    out += paragraph(
        "The models carry no clock uncertainty and no derates, which the chip applies at the top. The margins "
        f"here take the constraints' uncertainty (setup {ns(uncertainty['setup'])} ns, hold "
        f"{ns(uncertainty['hold'])} ns) but no derates, so they read better than the block's sign-off slack "
        "with its 5% on-chip variation. All times are in ns.")
    out += ["Clock insertion delay", "---------------------", ""]
    out += paragraph(
        "The arrival of the rising edge at the register clock pins comes from a session of the routed layout "
        "at each corner, with the project's functional constraints and their 5% derates (earliest is the "
        "early arrival of the first register, latest the late arrival of the last). The mean is the midway "
        "point between early and late, averaged over the registers, where the port budgets start. Beside them "
        "stand the model's own minimum and maximum clock tree paths, without derates, at the clock transition "
        "given under each corner below.")
    out += insertion_table(modes["func"])

    out += ["", "Port budgets", "------------", ""]
    out += paragraph(
        "The tables are read at the conditions of the hand-off constraints: every input driven by "
        f"{DRIVING_CELL[0]} (its transition into the pin's capacitance) and every output loaded as set_load "
        "gives. For an input group, setup and hold are the largest over its pins, and the room is what the "
        "period leaves after the outside budget and the setup uncertainty. The setup margin is the room less "
        "the setup and the mean insertion delay, and the hold margin is the mean insertion delay less the hold "
        "and the hold uncertainty, against the 0 ns min delay. For an output group, the maximum "
        "clock-to-output less the mean insertion delay is held to the room, and the minimum to the outside "
        "hold requirement (0 ns min delay plus the hold uncertainty). A negative margin means that the model "
        "does not fit the budget.")
    out += paragraph(
        "The resets are asynchronous, and the constraints bound their wires by one clk period (a max delay) "
        "rather than by a budget, so their rows give the model's figures alone, by the clock of the registers "
        "that they reach. Scan ports are timed in the functional mode "
        "here, as in the constraints, with scan_en and test_mode held at 0.")
    out += corner_tables(modes["func"], sdcs["func"])

    if "shift" in modes:
        shift = modes["shift"]
        names = [Path(corner[1]).name for corner in shift]
        periods = sorted({period for period in sdcs["shift"][0].values()})
        chains = [f"{bits_text('scan_in', indexes)} and {bits_text('scan_out', indexes)} on {clock}"
                  for clock, indexes in sorted(chain_clocks(shift).items(), key=lambda item: min(item[1]))]
        enable_clocks = " and ".join(scan_enable_clocks(shift)) or "no clock"
        out += ["Scan test mode", "--------------", ""]
        out += paragraph(
            f"The shift models ({', '.join(names[:-1])} and {names[-1]}) are written from the test-mode "
            f"constraints in the same way, with both clocks at {' and '.join(f'{period:g}' for period in periods)} ns "
            "and test_mode held at 1 by case analysis. The mode times shift and capture together. scan_en is 1 "
            "while the chains shift and 0 for the capture pulses, so it is left free and timed as an input on "
            "each clock. Every flop is timed through its scan input and its data input, and the scan ports' arcs "
            f"run along the chains. The models time {' and '.join(chains)}. scan_en has setup and hold arcs on "
            f"each clock whose registers it reaches ({enable_clocks}), with a row for each below, and test_mode "
            "has none. The other ports keep their arcs, and their budgets are those of the test-mode constraints.")
        out += paragraph(
            "The clock arrivals below come from a session of the routed layout in the test mode, and the "
            "test-mode budgets start from their means. The tables are read as in the functional mode above.")
        out += insertion_table(shift)
        out += [""] + corner_tables(shift, sdcs["shift"])

    while out[-1] == "":
        out.pop()
    Path(args.output).write_text("\n".join(out) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
