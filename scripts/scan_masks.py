#!/usr/bin/env python3
"""Mask file for pattern generation: the flops that capture an unknown in test mode."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from itertools import product
from pathlib import Path

# Test mode holds these ports for the whole test. The tester keeps both raw resets inactive.
CAPTURE_CONSTANTS = {"test_mode": 1, "scan_en": 0, "rst_n": 1, "presetn": 1}
SRAM_CELL = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_OUTPUT = "A_DOUT"
SECTIONS = ["sources", "capture", "launch_capture", "crossing"]


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_groups(path):
    """Cells of a Liberty file: {cell: {attribute: value, "pins": {pin: attributes}, "groups": {kind: attributes}}}.

    Only the attributes of cells, of their pins and buses, and of their ff, latch,
    statetable and memory groups are kept. A test_cell group is skipped whole.
    """
    tokens = [t for t in LIBERTY_TOKEN.findall(open(path).read()) if not t.startswith("/*") and t != "\\\n"]
    cells = {}
    stack = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if token == "}":
            stack.pop()
            position += 1
        elif following == ":":
            if stack and stack[-1][1] is not None:
                stack[-1][1][token] = tokens[position + 2].strip('"')
            position += 3
        elif following == "(":
            close = tokens.index(")", position)
            arguments = [t.strip('"') for t in tokens[position + 2:close] if t != ","]
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                parent = stack[-1] if stack else (None, None)
                record = None
                if token == "cell" and parent[0] == "library":
                    record = cells.setdefault(arguments[0], {"name": arguments[0], "pins": {}, "groups": {}})
                elif parent[0] in ("cell", "bus") and parent[1] is not None and token in ("pin", "bus"):
                    cell = next(r for kind, r in reversed(stack) if kind == "cell")
                    record = cell["pins"].setdefault(arguments[0], {})
                elif parent[0] == "cell" and parent[1] is not None and token in ("ff", "latch", "statetable", "memory"):
                    record = parent[1]["groups"].setdefault(token, {"arguments": arguments})
                elif token == "library" and not stack:
                    record = {}
                stack.append((token, record))
        else:
            position += 1
    return cells


# Boolean functions of Liberty, as truth tables over a cell's inputs

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text):
    """Python expression over the names of a Liberty function."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(1 - {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            result = inner
        elif token in ("0", "1"):
            result = token
        elif token and re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            raise ValueError(f"cannot read function {text!r}")
        while peek() == "'":
            take()
            result = f"(1 - {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    expression = disjunction()
    if peek() is not None:
        raise ValueError(f"cannot read function {text!r}")
    return expression


class Function:
    """Truth table of one output over the cell's inputs, with cached questions on it."""

    def __init__(self, text, inputs):
        python = parse_function(text)
        expression = eval(f"lambda v: {python}")
        used = set(re.findall(r"v\['(\w+)'\]", python))
        unknown = used - set(inputs)
        if unknown:
            raise ValueError(f"function {text!r} names {sorted(unknown)}, no input")
        self.inputs = [pin for pin in inputs if pin in used]
        self.table = {}
        for values in product((0, 1), repeat=len(self.inputs)):
            self.table[values] = expression(dict(zip(self.inputs, values))) & 1
        self.cache = {}

    def rows(self, constants):
        fixed = [(i, constants[pin]) for i, pin in enumerate(self.inputs) if pin in constants]
        return [(values, out) for values, out in self.table.items() if all(values[i] == c for i, c in fixed)]

    def constant(self, constants):
        """The output's value when the constants alone decide it, else None."""
        key = ("constant", tuple(sorted((p, c) for p, c in constants.items() if p in self.inputs)))
        if key not in self.cache:
            outputs = {out for _, out in self.rows(constants)}
            self.cache[key] = outputs.pop() if len(outputs) == 1 else None
        return self.cache[key]

    def depends(self, pin, constants):
        """Whether some values of the free inputs let pin change the output."""
        if pin not in self.inputs:
            return False
        key = ("depends", pin, tuple(sorted((p, c) for p, c in constants.items() if p in self.inputs)))
        if key not in self.cache:
            index = self.inputs.index(pin)
            rows = dict(self.rows(constants))
            self.cache[key] = any(out != rows.get(values[:index] + (1 - values[index],) + values[index + 1:], out)
                                  for values, out in rows.items())
        return self.cache[key]


class Cell:
    """What the cone walk needs of one library cell."""

    def __init__(self, record):
        self.name = record["name"]
        pins = record["pins"]
        self.inputs = [pin for pin, a in pins.items() if a.get("direction") == "input"]
        self.outputs = [pin for pin, a in pins.items() if a.get("direction") == "output"]
        groups = record["groups"]
        self.kind = "logic"
        self.functions = {}
        if "clock_gating_integrated_cell" in record:
            self.kind = "clock_gate"
            role = {key: next((pin for pin, a in pins.items() if a.get(key) == "true"), None)
                    for key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin")}
            style = record["clock_gating_integrated_cell"]
            if style not in ("latch_posedge", "latch_posedge_precontrol") or None in (
                    role["clock_gate_enable_pin"], role["clock_gate_clock_pin"], role["clock_gate_out_pin"]):
                raise ValueError(f"clock gate {self.name}: {style} is not handled")
            self.clock = role["clock_gate_clock_pin"]
            self.output = role["clock_gate_out_pin"]
            enables = [pin for pin in (role["clock_gate_enable_pin"], role["clock_gate_test_pin"]) if pin]
            self.enable = Function("+".join(enables), self.inputs)
        elif "ff" in groups:
            self.kind = "flop"
            ff = groups["ff"]
            self.next_state = Function(ff["next_state"], self.inputs)
            self.clock = Function(ff["clocked_on"], self.inputs)
            self.asynchronous = [Function(ff[key], self.inputs) for key in ("clear", "preset") if key in ff]
        elif "memory" in groups:
            self.kind = "macro"
        elif groups:
            raise ValueError(f"{self.name}: sequential cell of kind {', '.join(groups)} is not handled")
        else:
            for pin in self.outputs:
                if "function" not in pins[pin]:
                    raise ValueError(f"{self.name}: output {pin} has no function")
                self.functions[pin] = Function(pins[pin]["function"], self.inputs)


def read_cells(paths):
    cells = {}
    for path in paths:
        cells.update(liberty_groups(path))
    return cells


# netlist

STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])*;", re.S)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
EXPRESSION_TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[{},])")
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.*)$", re.S)


def plain(name):
    """Net or instance name without its Verilog escape."""
    return name[1:].strip() if name.startswith("\\") else re.sub(r"\s+", "", name)


def reference(name):
    """The name as Verilog writes it."""
    if re.fullmatch(r"[A-Za-z_]\w*", name):
        return name
    return f"\\{name} "


def split_connections(text, vectors):
    """{pin: [nets, most significant first]} of one instance."""
    connections = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return connections
        match = re.compile(r"\.(\w+)\s*\(").match(text, start)
        depth, end = 1, match.end()
        while depth:
            if text[end] == "\\":
                end = re.compile(r"\\\S+").match(text, end).end()
                continue
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        connections[match.group(1)] = parse_expression(text[match.end():end - 1], vectors)
        position = end


def bits(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def parse_expression(text, vectors):
    nets = []
    position = 0
    while position < len(text.rstrip()):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read connection {text.strip()!r}")
        token = match.group(1)
        position = match.end()
        if token in "{},":
            continue
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", token)
        if constant:
            width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
            binary = digits if base == "b" else "".join(f"{int(d, 16):04b}" for d in digits)
            nets.extend(f"1'b{bit}" for bit in binary.rjust(width, "0")[-width:])
            continue
        select = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+):(\d+)\]", token)
        if select:
            nets.extend(bits(select.group(1), int(select.group(2)), int(select.group(3))))
        elif plain(token) in vectors:
            nets.extend(bits(plain(token), *vectors[plain(token)]))
        else:
            nets.append(plain(token))
    return nets


class Netlist:
    def __init__(self, path):
        self.instances = {}
        self.vectors = {}
        self.assigns = []
        text = re.sub(r"//[^\n]*", "", open(path).read())
        modules = list(re.finditer(r"^\s*module\b", text, re.M))
        if len(modules) != 1:
            raise ValueError(f"{path} holds {len(modules)} modules, not one flat top")
        body = text[text.index(";", modules[0].end()) + 1:]
        for statement in STATEMENT.findall(body):
            statement = statement.rstrip(";").strip()
            if not statement:
                continue
            declaration = PORT_DECLARATION.match(statement)
            if declaration:
                _, msb, lsb, names = declaration.groups()
                if msb is not None:
                    for name in names.split(","):
                        self.vectors[plain(name.strip())] = (int(msb), int(lsb))
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=")
                self.assigns.append((parse_expression(left, self.vectors), parse_expression(right, self.vectors)))
                continue
            match = INSTANCE.match(statement)
            if not match:
                raise ValueError(f"cannot read statement {statement[:80]!r}")
            self.instances[plain(match.group(2))] = (match.group(1), split_connections(match.group(3), self.vectors))

    def reference(self, net):
        """Verilog reference of a net in the top module."""
        bit = re.fullmatch(r"(.+)\[(\d+)\]", net)
        if bit and bit.group(1) in self.vectors:
            return f"{reference(bit.group(1))}[{bit.group(2)}]"
        return reference(net)


def pin_nets(pin, nets):
    """(pin bit, net) pairs of one connection; bus pins count down from the most significant bit."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - i}]", net) for i, net in enumerate(nets)]


# cones

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = defaultdict(list)
        self.pins = {}
        missing = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if missing:
            raise SystemExit(f"scan masks: no Liberty cell for {', '.join(missing)}")
        for name, (cell, connections) in netlist.instances.items():
            library = cells[cell]
            pins = {}
            for pin, nets in connections.items():
                for bit, net in pin_nets(pin, nets):
                    pins[bit] = net
                    if pin not in library.outputs:
                        self.loads[net].append((name, bit))
            self.pins[name] = pins
        # an assign is a wire from its right side to its left
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.loads[source].append((None, target))

    def kind(self, name):
        return self.cells[self.netlist.instances[name][0]].kind

    def flops(self):
        return sorted(name for name in self.netlist.instances if self.kind(name) == "flop")

    def sources(self):
        """(instance, pin, net) of every SRAM output bit."""
        found = []
        for name, (cell, _) in sorted(self.netlist.instances.items()):
            if cell == SRAM_CELL:
                for pin, net in self.pins[name].items():
                    if pin.startswith(SRAM_OUTPUT + "["):
                        found.append((name, pin, net))
        return found

    def constants(self, ports):
        """Nets that the held ports and the tie cells decide, with their values."""
        values = {}
        pending = []
        for port, value in ports.items():
            values[port] = value
            pending.append(port)
        for name, (cell, _) in self.netlist.instances.items():
            library = self.cells[cell]
            if library.kind == "logic" and not library.inputs:
                for pin, function in library.functions.items():
                    net = self.pins[name].get(pin)
                    if net is not None:
                        values[net] = function.constant({})
                        pending.append(net)
        for bit in ("0", "1"):
            values[f"1'b{bit}"] = int(bit)
            pending.append(f"1'b{bit}")
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                if name is None and pin not in values:
                    values[pin] = values[net]
                    pending.append(pin)
                if name is None or self.kind(name) != "logic":
                    continue
                library = self.cells[self.netlist.instances[name][0]]
                known = self.known_inputs(name, values)
                for output, function in library.functions.items():
                    out = self.pins[name].get(output)
                    if out is None or out in values:
                        continue
                    value = function.constant(known)
                    if value is not None:
                        values[out] = value
                        pending.append(out)
        return values

    def known_inputs(self, name, values):
        return {pin: values[net] for pin, net in self.pins[name].items() if net in values}

    def unknown_flops(self, seeds, values):
        """Flops whose state is unknown after one clock pulse while the seed nets are unknown."""
        tainted = set(seeds)
        pending = list(seeds)
        flops = set()
        while pending:
            net = pending.pop()
            for name, pin in self.loads.get(net, []):
                if name is None:
                    if pin not in values and pin not in tainted:
                        tainted.add(pin)
                        pending.append(pin)
                    continue
                library = self.cells[self.netlist.instances[name][0]]
                known = self.known_inputs(name, values)
                if library.kind == "logic":
                    outputs = [self.pins[name].get(out) for out, function in library.functions.items()
                               if function.depends(pin, known)]
                elif library.kind == "clock_gate":
                    opened = library.enable.depends(pin, known) or pin == library.clock
                    outputs = [self.pins[name].get(library.output)] if opened else []
                elif library.kind == "flop":
                    if (library.next_state.depends(pin, known) or library.clock.depends(pin, known)
                            or any(f.depends(pin, known) for f in library.asynchronous)):
                        flops.add(name)
                    outputs = []
                else:
                    outputs = []
                for out in outputs:
                    if out is not None and out not in values and out not in tainted:
                        tainted.add(out)
                        pending.append(out)
        return flops


def read_crossings(path, mode):
    """(receiver, its clock, sources) of every register crossing between the two clocks in mode."""
    receivers = {}
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t"))
    header = rows[0]
    expected = ["mode", "from", "clock", "to", "clock", "entry"]
    if header[:6] != expected:
        raise SystemExit(f"scan masks: {path} has columns {header}, expected {expected}")
    for row in rows[1:]:
        if not row or row[0] != mode:
            continue
        source, source_clock, target, target_clock = row[1:5]
        if "asynchronous" in (source_clock, target_clock) or source_clock == target_clock:
            continue
        entry = receivers.setdefault(target, (target_clock, set()))
        entry[1].add(source)
    if not receivers:
        raise SystemExit(f"scan masks: {path} lists no crossing between clocks in mode {mode}")
    return receivers


def register_instances(flops):
    """Register name of the crossing report to flop instance; synthesis appends the cell kind."""
    names = defaultdict(list)
    for flop in flops:
        names[re.sub(r"\$_[A-Z0-9_]+$", "", flop)].append(flop)
    return names


def crossing_receivers(crossings, flops):
    names = register_instances(flops)
    found = {}
    for register, (clock, sources) in crossings.items():
        instances = names.get(register, [])
        if len(instances) != 1:
            raise SystemExit(f"scan masks: crossing receiver {register} matches {len(instances)} flops of the netlist")
        found[instances[0]] = (clock, sorted(s for source in sources for s in names.get(source, [])))
    return found


def write_masks(path, netlist_path, crossings_path, mode, sections):
    notes = {
        "sources": f"{SRAM_OUTPUT} pins of every SRAM, unknown while test_mode is 1 (instance/pin)",
        "capture": "flops that capture an unknown in one capture pulse",
        "launch_capture": "flops that end unknown after a launch and a capture pulse",
        "crossing": "receivers of the crossings between clk and pclk, unknown when one capture pulses both",
    }
    held = " ".join(f"{port}={value}" for port, value in CAPTURE_CONSTANTS.items())
    lines = [
        "# Scan masks of rast, generated by scripts/scan_masks.py; do not edit",
        f"# netlist {netlist_path}",
        f"# crossings {crossings_path} (mode {mode})",
        f"# held in capture: {held}",
    ]
    for section in SECTIONS:
        lines += ["", f"# {notes[section]}", f"section {section} {len(sections[section])}", *sections[section]]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def read_masks(path):
    """{section: [names]}, checked against each section's count."""
    sections = {}
    counts = {}
    current = None
    for number, line in enumerate(open(path), start=1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "section":
            if len(words) != 3 or words[1] in sections:
                raise ValueError(f"{path}:{number}: bad section line {line!r}")
            current = words[1]
            counts[current] = int(words[2])
            sections[current] = []
        elif current is None or len(words) != 1:
            raise ValueError(f"{path}:{number}: {line!r} is outside a section or not one name")
        else:
            sections[current].append(words[0])
    for section in SECTIONS:
        if section not in sections:
            raise ValueError(f"{path}: section {section} is missing")
        if len(sections[section]) != counts[section]:
            raise ValueError(f"{path}: section {section} says {counts[section]} and lists {len(sections[section])}")
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--liberty", action="append", required=True, help="cell and SRAM Liberty")
    parser.add_argument("--crossings", required=True, help="crossings.tsv of the sign-off crossing check")
    parser.add_argument("--mode", default="shift", help="mode of the crossing report that holds test_mode at 1")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    records = read_cells(args.liberty)
    cells = {name: Cell(records[name]) for name in {cell for cell, _ in netlist.instances.values()} if name in records}
    design = Design(netlist, cells)
    values = design.constants(CAPTURE_CONSTANTS)
    flops = design.flops()

    sources = design.sources()
    if not sources:
        raise SystemExit(f"scan masks: no {SRAM_CELL} in {args.netlist}")
    source_nets = {net for _, _, net in sources if net not in values}
    capture = design.unknown_flops(source_nets, values)
    outputs = {net for flop in capture for pin, net in design.pins[flop].items()
               if pin in cells[netlist.instances[flop][0]].outputs}
    second = source_nets | outputs
    launch_capture = design.unknown_flops(second, values)
    receivers = crossing_receivers(read_crossings(args.crossings, args.mode), flops)

    sections = {
        "sources": [f"{name}/{pin}" for name, pin, _ in sources],
        "capture": sorted(capture),
        "launch_capture": sorted(launch_capture),
        "crossing": sorted(receivers),
    }
    write_masks(args.output, args.netlist, args.crossings, args.mode, sections)
    held = sum(1 for flop in flops if design.pins[flop].get("SCE") in values)
    print(f"scan masks: {len(flops)} flops, {held} with scan enable held, {len(values)} constant nets")
    for section in SECTIONS:
        print(f"scan masks: {section} {len(sections[section])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
