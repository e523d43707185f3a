#!/usr/bin/env python3
"""Net toggles of a routed netlist with and without typical-corner delays, by unit."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SUPPLY_V = 1.2

UNITS = ("u_interp.u_recip", "u_interp.u_pmul_z", "u_interp.u_pmul_u", "u_interp.u_pmul_v",
         "u_interp.u_pmul_fog", "u_interp", "u_setup", "u_trav", "top", "clock tree")
UNIT_PREFIXES = UNITS[:8]
CLOCK_PORTS = {"clk", "pclk"}
CLOCK_CELL = re.compile(r"sg13g2_slgcp")
CLOCK_INSTANCE = re.compile(r"clk(buf|load)_")

SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)")
LOG_FIGURE = re.compile(r"^(WINDOW_START_NS|WINDOW_END_NS|MISMATCHES|FRAGMENT_BEATS|FIRST_FRAGMENT_CYCLE)\s+(.+)$")


class CompareError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# bench log

def log_figures(path):
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    figures = {}
    for line in path.read_text(errors="replace").splitlines():
        match = LOG_FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


def read_log(path):
    figures = log_figures(path)
    for key in ("WINDOW_START_NS", "WINDOW_END_NS", "MISMATCHES", "FRAGMENT_BEATS"):
        if key not in figures:
            raise CompareError(f"{path} lacks {key}: the run did not reach the end of its window")
    if int(figures["MISMATCHES"]) != 0:
        raise CompareError(f"{path}: {figures['MISMATCHES']} fragment beats differ from the case")
    received, _, expected = figures["FRAGMENT_BEATS"].partition(" of ")
    if not expected or int(received) >= int(expected):
        raise CompareError(f"{path}: the stream ended inside the window ({figures['FRAGMENT_BEATS']} fragment beats)")
    return figures


def window_start(args):
    figures = log_figures(Path(args.log))
    if "WINDOW_START_NS" not in figures:
        raise CompareError(f"{args.log} gives no WINDOW_START_NS")
    print(round(float(figures["WINDOW_START_NS"]) * 1000))


# SAIF of the design's own scope

def read_saif(path, scope):
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    toggles = {}
    unknown = {}
    duration = None
    stack = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(text.split(None, 1)[1])
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None and [name for name in stack if name] == scope:
                match = SAIF_NET.match(text)
                if match:
                    net = plain(match.group(1))
                    toggles[net] = int(match.group(5))
                    unknown[net] = int(match.group(4))
    if duration is None or not toggles:
        raise CompareError(f"{path} has no duration or no net under {'/'.join(scope)}")
    return toggles, unknown, duration


# Liberty pin capacitance, pF

def read_liberty(paths):
    caps = {}
    for path in paths:
        depth = 0
        cell = None
        cell_depth = 0
        pin = None
        pin_depth = 0
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", text)
                if match and cell:
                    pin = match.group(1)
                    pin_depth = depth
                match = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", text)
                if match and cell and pin and depth == pin_depth + 1:
                    caps[(cell, pin)] = float(match.group(1))
                depth += text.count("{") - text.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    if not caps:
        raise CompareError("no pin capacitance found in " + ", ".join(map(str, paths)))
    return caps


def pin_cap(caps, cell, pin):
    if (cell, pin) in caps:
        return caps[(cell, pin)]
    return caps.get((cell, re.sub(r"\[\d+\]$", "", pin)), 0.0)


# SPEF: total capacitance, driver and loads of each net

def read_spef(path, caps):
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    names = {}
    nets = {}
    cells = {}
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line:
                    key, value = line.split(None, 1)
                    names[key] = plain(value.strip())
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = {"cap": float(total), "wire": float(total), "driver": None, "loads": []}
                nets[names.get(key, plain(key))] = net
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif section == "conn" and net is not None:
                fields = line.split()
                if len(fields) < 3:
                    continue
                if fields[0] == "*P":
                    if fields[2] in ("I", "B"):
                        net["driver"] = ("port", plain(fields[1]))
                elif fields[0] == "*I":
                    instance, _, pin = fields[1].rpartition(":")
                    instance = names.get(instance, plain(instance))
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    if cell:
                        cells[instance] = cell
                    if fields[2] == "O":
                        net["driver"] = ("cell", instance)
                    else:
                        net["loads"].append((instance, pin))
                        net["cap"] += pin_cap(caps, cell, pin)
    if not nets:
        raise CompareError(f"{path} holds no D_NET")
    return nets, cells


# Units by the driving cell's instance path. A cell that the layout inserted has no
# path, so it takes the unit that most of its inputs come from, traced back.

def named_unit(instance):
    for prefix in UNIT_PREFIXES:
        if instance.startswith(prefix + "."):
            return prefix
    return "top" if "." in instance else None


def assign_units(nets, cells):
    inputs = defaultdict(list)
    drivers = {}
    for name, net in nets.items():
        for instance, _ in net["loads"]:
            inputs[instance].append(name)
        if net["driver"] and net["driver"][0] == "cell":
            drivers[name] = net["driver"][1]

    units = {}
    traced = 0

    def unit_of(instance):
        nonlocal traced
        start = instance
        path = []
        seen = set()
        while instance not in units:
            unit = named_unit(instance)
            if unit:
                units[instance] = unit
                break
            if instance in seen:
                units[instance] = "top"
                break
            seen.add(instance)
            votes = Counter()
            pending = None
            for name in inputs.get(instance, []):
                source = drivers.get(name)
                if source is None:
                    votes["top"] += 1
                elif source in units:
                    votes[units[source]] += 1
                elif named_unit(source):
                    votes[named_unit(source)] += 1
                elif source not in seen:
                    pending = source
            if votes or pending is None:
                units[instance] = votes.most_common(1)[0][0] if votes else "top"
                traced += 1
                break
            path.append(instance)
            instance = pending
        for step in reversed(path):
            if step not in units:
                units[step] = units[instance]
                traced += 1
        return units[start]

    net_units = {}
    for name, net in nets.items():
        driver = net["driver"]
        if driver is None:
            net_units[name] = "top"
        elif driver[0] == "port":
            net_units[name] = "clock tree" if driver[1] in CLOCK_PORTS else "top"
        elif CLOCK_CELL.match(cells.get(driver[1], "")) or CLOCK_INSTANCE.match(driver[1]):
            net_units[name] = "clock tree"
        else:
            net_units[name] = unit_of(driver[1])
    return net_units, traced


def units_table(args):
    run = Path(args.run)
    zero_log = read_log(run / "zero.log")
    delayed_log = read_log(run / "sdf.log")
    if zero_log["WINDOW_START_NS"] != delayed_log["WINDOW_START_NS"]:
        raise CompareError(f"the windows differ: {zero_log['WINDOW_START_NS']} ns without delays, "
                           f"{delayed_log['WINDOW_START_NS']} ns with them")

    scope = args.scope.split(".")
    zero, _, zero_duration = read_saif(run / "zero.saif", scope)
    delayed, delayed_unknown, delayed_duration = read_saif(run / "sdf.saif", scope)
    if zero_duration != delayed_duration:
        raise CompareError(f"the windows last {zero_duration} and {delayed_duration} ps")

    caps = read_liberty([Path(path) for path in args.lib])
    nets, cells = read_spef(Path(args.spef), caps)
    net_units, traced = assign_units(nets, cells)

    missing = [name for name in delayed if name not in nets]
    if len(missing) > args.missing_limit * len(delayed):
        raise CompareError(f"{len(missing)} of {len(delayed)} simulated nets are not in {args.spef}")
    absent = [name for name in nets if name not in delayed or name not in zero]
    if len(absent) > args.missing_limit * len(nets):
        raise CompareError(f"{len(absent)} of {len(nets)} extracted nets were not simulated")

    rows = {unit: [0, 0, 0, 0.0, 0.0, 0.0] for unit in UNITS}
    unknown_nets = 0
    for name, net in nets.items():
        if name not in delayed or name not in zero:
            continue
        row = rows[net_units[name]]
        energy = 0.5 * net["cap"] * SUPPLY_V ** 2
        row[0] += 1
        row[1] += zero[name]
        row[2] += delayed[name]
        row[3] += net["cap"]
        row[4] += zero[name] * energy
        row[5] += delayed[name] * energy
        unknown_nets += delayed_unknown[name] > 0

    if unknown_nets > args.missing_limit * len(nets):
        raise CompareError(f"{unknown_nets} nets are unknown for part of the window, and count no toggles then")

    window_ns = delayed_duration / 1000.0
    wire = sum(net["wire"] for net in nets.values())
    pins = sum(net["cap"] for net in nets.values()) - wire
    with open(run / "units.tsv", "w") as stream:
        stream.write("unit\tnets\ttoggles_zero\ttoggles_sdf\tcap_pf\tenergy_zero_pj\tenergy_sdf_pj\twindow_ns\n")
        for unit in UNITS:
            count, toggles_zero, toggles_sdf, cap, energy_zero, energy_sdf = rows[unit]
            stream.write(f"{unit}\t{count}\t{toggles_zero}\t{toggles_sdf}\t{cap:.4f}\t{energy_zero:.3f}\t"
                         f"{energy_sdf:.3f}\t{window_ns:.3f}\n")
    with open(run / "units.txt", "w") as stream:
        stream.write(f"window {delayed_log['WINDOW_START_NS']} to {delayed_log['WINDOW_END_NS']} ns, "
                     f"{window_ns:.1f} ns; nets {sum(row[0] for row in rows.values())}, "
                     f"{len(missing)} simulated nets without parasitics, {traced} inserted cells traced to a unit, "
                     f"{unknown_nets} nets unknown for part of the window; "
                     f"capacitance {wire:.1f} pF of wire (SPEF) and {pins:.1f} pF of pins (Liberty)\n")
        stream.write("\n".join(format_release(read_units(run / "units.tsv"))) + "\n")
    print((run / "units.txt").read_text(), end="")


# tables

def read_units(path):
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    table = {}
    for line in lines[1:]:
        fields = dict(zip(header, line.split("\t")))
        table[fields["unit"]] = {key: float(value) for key, value in fields.items() if key != "unit"}
    missing = [unit for unit in UNITS if unit not in table]
    if missing:
        raise CompareError(f"{path} lacks {', '.join(missing)}")
    total = {key: sum(table[unit][key] for unit in UNITS) for key in table[UNITS[0]]}
    total["window_ns"] = table[UNITS[0]]["window_ns"]
    table["total"] = total
    return table


def ratio(row):
    return f"{row['toggles_sdf'] / row['toggles_zero']:.3f}" if row["toggles_zero"] else "-"


def power(row):
    zero = row["energy_zero_pj"] / row["window_ns"]
    delayed = row["energy_sdf_pj"] / row["window_ns"]
    return zero, delayed, delayed - zero


def format_release(table):
    lines = [f"{'unit':<22}{'nets':>8}{'toggles, 0 delay':>18}{'with SDF':>13}{'ratio':>8}"
             f"{'mW, 0 delay':>13}{'with SDF':>10}{'glitch mW':>11}"]
    for unit in UNITS + ("total",):
        row = table[unit]
        zero, delayed, glitch = power(row)
        lines.append(f"{unit:<22}{int(row['nets']):>8}{int(row['toggles_zero']):>18,}{int(row['toggles_sdf']):>13,}"
                     f"{ratio(row):>8}{zero:>13.3f}{delayed:>10.3f}{glitch:>11.3f}")
    return lines


def compare(args):
    tables = [(label, read_units(Path(run) / "units.tsv")) for label, run in zip(args.label, args.run)]
    lines = [f"{'':<22}" + "".join(f"{label:>34}" for label, _ in tables),
             f"{'unit':<22}" + f"{'ratio':>7}{'mW, 0 delay':>12}{'with SDF':>9}{'glitch':>7}" * len(tables)]
    for unit in UNITS + ("total",):
        line = f"{unit:<22}"
        for _, table in tables:
            zero, delayed, glitch = power(table[unit])
            line += f"{ratio(table[unit]):>7}{zero:>12.3f}{delayed:>9.3f}{glitch:>7.3f}"
        lines.append(line)
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    start = commands.add_parser("window", help="window start in ps from a first-fragment run's log")
    start.add_argument("log")
    start.set_defaults(action=window_start)

    units = commands.add_parser("units", help="toggles and energy by unit for one netlist")
    units.add_argument("run", help="folder with zero.saif, sdf.saif, zero.log and sdf.log")
    units.add_argument("--spef", required=True)
    units.add_argument("--lib", action="append", required=True)
    units.add_argument("--scope", default="toggle_bench.dut")
    units.add_argument("--missing-limit", type=float, default=0.01)
    units.set_defaults(action=units_table)

    both = commands.add_parser("compare", help="glitch toggles and power of several netlists side by side")
    both.add_argument("--label", action="append", required=True)
    both.add_argument("--run", action="append", required=True)
    both.set_defaults(action=compare)

    args = parser.parse_args()
    try:
        args.action(args)
    except CompareError as error:
        print(f"toggle_compare: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
