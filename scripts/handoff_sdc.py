#!/usr/bin/env python3
"""Write a hand-off SDC that sources nothing, from the project's SDC and the clock arrivals of the routed layout."""

import argparse
import ast
import itertools
import operator
import re
import sys
from pathlib import Path

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_clock_groups", "set_timing_derate", "set_case_analysis", "set_max_fanout",
    "set_max_transition", "set_max_capacitance", "set_driving_cell", "set_input_transition", "set_load",
    "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "group_path",
}
OBJECT_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "all_clocks", "all_inputs",
    "all_outputs", "all_registers", "current_design",
}
MEAN_ARRIVAL_SCRIPT = "/opt/signoff/sdc.tcl"
ARITHMETIC = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul, ast.Div: operator.truediv}


class Untranslatable(Exception):
    pass


def read_arrivals(path):
    means, references, registers = {}, {}, {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "mean":
            means[fields[1]] = float(fields[2])
        elif fields[0] == "reference":
            references[fields[1]] = fields[2]
        elif fields[0] == "register":
            early, late = float(fields[3]), float(fields[4])
            registers.setdefault(fields[1], {})[fields[2]] = (early + late) / 2
        else:
            raise SystemExit(f"{path}:{number}: unknown record {fields[0]!r}")
    return means, references, registers


def choose_reference(clock, corners):
    """Of the pins picked at each corner, the one with the least distance from the mean at every corner."""
    candidates = sorted({arrivals[1][clock] for arrivals in corners.values() if clock in arrivals[1]})
    if not candidates:
        raise Untranslatable(f"no corner names a reference pin for {clock}")
    ranked = []
    for pin in candidates:
        offsets = []
        for corner, (means, _, registers) in corners.items():
            if pin not in registers.get(clock, {}):
                raise Untranslatable(f"{pin} has no arrival of {clock} at the {corner} corner")
            offsets.append(abs(registers[clock][pin] - means[clock]))
        ranked.append((max(offsets), pin))
    return min(ranked)


def number_text(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


def evaluate(expression, variables, where):
    text = expression.strip()
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]

    def replace(match):
        name = match.group(1)
        if name not in variables or variables[name][0] != "number":
            raise Untranslatable(f"{where}: ${name} in expr is not a known number")
        return variables[name][1]

    text = re.sub(r"\$\{?(\w+)\}?", replace, text)

    def walk(node):
        if isinstance(node, ast.Expression):
            return walk(node.body)
        if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
            return float(node.value)
        if isinstance(node, ast.BinOp) and type(node.op) in ARITHMETIC:
            return ARITHMETIC[type(node.op)](walk(node.left), walk(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -walk(node.operand)
        raise Untranslatable(f"{where}: expr {expression} is not plain arithmetic")

    try:
        tree = ast.parse(text, mode="eval")
    except SyntaxError:
        raise Untranslatable(f"{where}: expr {expression} is not plain arithmetic")
    return walk(tree)


def matching(text, start, opening, closing):
    """Index just past the bracket or brace that closes the one at start."""
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == opening:
            depth += 1
        elif character == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Untranslatable(f"unbalanced {opening} in: {text}")


def substitute(text, variables, where):
    """The words of text with variables, expr and object queries resolved to plain SDC."""
    out = []
    index = 0
    while index < len(text):
        character = text[index]
        if text.startswith("{*}$", index):
            match = re.match(r"\{\*\}\$\{?(\w+)\}?", text[index:])
            name = match.group(1)
            if name not in variables or variables[name][0] != "words":
                raise Untranslatable(f"{where}: {{*}}${name} is not a known list of options")
            out.append(variables[name][1])
            index += match.end()
        elif character == "$":
            match = re.match(r"\$\{?(\w+)\}?", text[index:])
            if not match:
                raise Untranslatable(f"{where}: stray $")
            name = match.group(1)
            if name not in variables or variables[name][0] not in ("number", "objects"):
                raise Untranslatable(f"{where}: ${name} is not a number or object query set in this file")
            out.append(variables[name][1])
            index += match.end()
        elif character == "{":
            end = matching(text, index, "{", "}")
            out.append(text[index:end])
            index = end
        elif character == "[":
            end = matching(text, index, "[", "]")
            inner = text[index + 1:end - 1].strip()
            command = inner.split(None, 1)[0] if inner else ""
            if command == "expr":
                out.append(number_text(evaluate(inner[4:], variables, where)))
            elif command in OBJECT_COMMANDS:
                out.append("[" + substitute(inner, variables, where) + "]")
            else:
                raise Untranslatable(f"{where}: [{command} ...] can't be written as plain SDC")
            index = end
        else:
            out.append(character)
            index += 1
    return "".join(out)


def logical_lines(path):
    """(line number, text) of each command or comment, with continued lines joined."""
    pending, first = "", None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if first is None:
            first = number
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        yield first, pending + line
        pending, first = "", None
    if pending:
        raise SystemExit(f"{path}: ends inside a continued line")


# A setting that the environment may override, as the project's SDC writes it:
#   if {[info exists ::env(NAME)]} {
#     set VARIABLE $::env(NAME)
#   } else {
#     set VARIABLE DEFAULT
#   }
ENV_SWITCH = [
    r"if \{\[info exists ::env\((\w+)\)\]\} \{",
    r"set (\w+) \$::env\((\w+)\)",
    r"\} else \{",
    r"set (\w+) (-?[0-9.]+)",
    r"\}",
]


def env_switch(lines, where, settings):
    """The variable, its value and a comment line, from the five lines of an environment switch."""
    parts = []
    for pattern in ENV_SWITCH:
        try:
            _, line = next(lines)
        except StopIteration:
            raise Untranslatable(f"{where}: the file ends inside an environment switch")
        match = re.fullmatch(pattern, line.strip())
        if not match:
            raise Untranslatable(f"{where}: not an environment switch of the known form: {line.strip()}")
        parts.append(match)
    name = parts[0].group(1)
    variable = parts[1].group(1)
    if parts[1].group(2) != name or parts[3].group(1) != variable:
        raise Untranslatable(f"{where}: the environment switch of {name} sets more than one variable")
    value = settings.get(name, parts[3].group(2))
    source = f"{name}={value}" if name in settings else f"the default, {name} unset"
    return variable, value, f"# {variable} = {value} ({source})"


def translate(source, corners, settings=None):
    settings = settings or {}
    variables = {}
    out = []
    clocks_done = False
    propagated = False
    lines = logical_lines(source)
    for number, line in lines:
        where = f"{source}:{number}"
        stripped = line.strip()
        if stripped.startswith("if {[info exists ::env("):
            # env_switch reads the switch's other four lines from the same iterator
            variable, value, comment = env_switch(itertools.chain([(number, line)], lines), where, settings)
            variables[variable] = ("number", value)
            out.append(comment)
            continue
        if not stripped or stripped.startswith("#"):
            out.append(line)
            continue
        if ";" in stripped:
            raise Untranslatable(f"{where}: more than one command on the line: {stripped}")
        words = stripped.split(None, 2)
        command = words[0]

        if command == "source":
            if len(words) == 2 and words[1] == MEAN_ARRIVAL_SCRIPT:
                continue
            raise Untranslatable(f"{where}: sources {stripped[7:]}, which the hand-off can't carry")

        if command == "set":
            if len(words) != 3:
                raise Untranslatable(f"{where}: set needs a name and one value")
            name, value = words[1], words[2].strip()
            reference = re.fullmatch(r"\[\s*at_mean_arrival\s+(\w+)\s*\]", value)
            if reference:
                clock = reference.group(1)
                offset, pin = choose_reference(clock, corners)
                means = ", ".join(f"{arrivals[0][clock]:.3f} ns {corner}" for corner, arrivals in corners.items())
                distance = f"{offset * 1000:.0f} ps" if offset >= 0.5e-3 else "1 ps"
                out.append(f"# For {clock} that is the clock pin of one register, within {distance} of the mean")
                out.append(f"# at every corner (mean {means}).")
                variables[name] = ("words", f"-clock {clock} -reference_pin [get_pins {{{pin}}}]")
            elif re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", value):
                variables[name] = ("number", value)
            elif value.startswith("[expr"):
                variables[name] = ("number", number_text(evaluate(value[5:-1], variables, where)))
            elif value.startswith("[") and value.split(None, 1)[0][1:] in OBJECT_COMMANDS:
                variables[name] = ("objects", substitute(value, variables, where))
            else:
                raise Untranslatable(f"{where}: can't carry the value of {name}: {value}")
            continue

        if command not in SDC_COMMANDS:
            raise Untranslatable(f"{where}: {command} is not a command of plain SDC")
        if clocks_done and not propagated and command != "create_clock":
            out.append("set_propagated_clock [all_clocks]")
            propagated = True
        if command == "create_clock":
            clocks_done = True
        if command == "set_propagated_clock":
            propagated = True
        indent = line[:len(line) - len(line.lstrip())]
        text = indent + substitute(stripped, variables, where)
        bare = re.sub(r"\{[^{}]*\}", "{}", text)
        leftover = [word for word in re.findall(r"\[\s*(\w+)", bare) if word not in OBJECT_COMMANDS]
        if "$" in bare or leftover:
            raise Untranslatable(f"{where}: left over after substitution: {text}")
        out.append(text)
    if not propagated:
        raise Untranslatable(f"{source}: creates no clock")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the project's SDC of one mode")
    parser.add_argument("--arrivals", action="append", required=True, metavar="CORNER=TSV",
                        help="clock arrivals at the registers, from clock_arrival.tcl, one corner each")
    parser.add_argument("--output", required=True)
    parser.add_argument("--env", action="append", default=[], metavar="NAME=VALUE",
                        help="a value for a setting that the SDC takes from the environment, such as CLK_PERIOD=8.51")
    args = parser.parse_args()

    settings = {}
    for item in args.env:
        name, equals, value = item.partition("=")
        if not equals or not re.fullmatch(r"-?[0-9.]+", value):
            parser.error(f"--env {item}: expected NAME=NUMBER")
        settings[name] = value

    corners = {}
    for item in args.arrivals:
        corner, _, path = item.partition("=")
        corners[corner] = read_arrivals(path)

    try:
        lines = translate(Path(args.source), corners, settings)
    except Untranslatable as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1

    header = lines[0] if lines and lines[0].startswith("#") else "# rast constraints"
    body = lines[1:] if lines and lines[0].startswith("#") else lines
    note = f"# Written by scripts/handoff_sdc.py from {args.source} and the routed layout; change the source, not this file."
    Path(args.output).write_text("\n".join([header, note] + body) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
