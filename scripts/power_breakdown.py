#!/usr/bin/env python3
"""Power of the sign-off's workload run by unit, cell class, clock source and register, and of the logic by
the registers it feeds."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict
from fnmatch import fnmatch
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
RUN_FIGURES = ("power_mw", "workload_ns", "workload_energy_nj")
SHARE_FIGURES = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "leakage_power_mw")
SPLIT_UNITS = ("u_interp", "u_setup")

CLASSES = ("flops", "clock gates", "clock buffers", "other buffers and inverters", "logic", "SRAMs", "other")
# the hold repair's delay cells count as buffers
BUFFER_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
OTHER_CELL = re.compile(r"sg13g2_(fill|decap|tap|antenna|tie)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PIN = {"flops": "CLK", "clock gates": "CLK", "SRAMs": "A_CLK"}

# The clock gate cell sits in the rast_clock_gate wrapper, which names the gate.
GATE_WRAPPER_CELL = ".u_cell"

# loads that end a cone, by class and pin
ENDPOINT_PINS = {
    "flops": {"D": "data", "SCD": "scan data", "SCE": "scan enable", "RESET_B": "reset", "SET_B": "reset"},
    "clock gates": {"GATE": "enable", "SCE": "scan enable"},
}
SRAM_CLOCK_PINS = ("A_CLK", "A_BIST_CLK")
CONE_CLASSES = ("logic", "other buffers and inverters")
SHARED_KINDS = ("scan enable", "reset", "scan data")
CONE_TOLERANCE = 1e-3

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BIT_INDEX = re.compile(r"(\[\d+\])+$")


class BreakdownError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def cell_class(cell):
    if fnmatch(cell, "sg13g2_*df*"):
        return "flops"
    if fnmatch(cell, "sg13g2_*lgcp*"):
        return "clock gates"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    if BUFFER_CELL.match(cell):
        return "other buffers and inverters"
    if OTHER_CELL.match(cell):
        return "other"
    return "logic"


# sign-off folder

def read_table(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    cells = {}
    power = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise BreakdownError(f"{path}: header lacks {', '.join(missing)}")
        index = {column: header.index(column) for column in COLUMNS}
        for number, line in enumerate(stream, start=2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
            values = []
            for column in COLUMNS[2:]:
                text = fields[index[column]]
                try:
                    value = float(text)
                except ValueError:
                    value = math.nan
                if not math.isfinite(value):
                    raise BreakdownError(f"{path}:{number}: {column} '{text}' is not a number")
                values.append(value)
            instance = plain(fields[index["instance"]])
            if instance in cells:
                raise BreakdownError(f"{path}:{number}: {instance} appears twice")
            cells[instance] = fields[index["cell"]]
            power[instance] = values[-1]
    if not cells:
        raise BreakdownError(f"{path} has no rows")
    return cells, power


def read_figures(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    report = json.load(open(path))
    if not isinstance(report, dict):
        raise BreakdownError(f"{path} holds no object")
    figures = dict(report.get("figures", {}))
    for name, entry in report.get("checks", {}).get("power", {}).get("figures", {}).items():
        if name not in figures and isinstance(entry, dict):
            figures[name] = entry.get("value")
    return {name: figures[name] for name in RUN_FIGURES + SHARE_FIGURES
            if isinstance(figures.get(name), (int, float)) and math.isfinite(figures[name])}


# layout

def read_def(path):
    """Cell of every component and the (instance, pin) connections of every net."""
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    cells = {}
    nets = {}
    section = None
    connections = None
    with open(path) as stream:
        for line in stream:
            text = line.lstrip()
            if section == "NETS":
                if text.startswith("- "):
                    name, _, text = text[2:].partition(" ")
                    connections = nets.setdefault(plain(name), [])
                elif connections is None:
                    if text.startswith("END NETS"):
                        section = None
                    continue
                end = len(text)
                for mark in "+;":
                    position = text.find(mark)
                    if 0 <= position < end:
                        end = position
                connections.extend((plain(instance), pin) for instance, pin in CONNECTION.findall(text[:end]))
                if end < len(text):
                    connections = None
            elif section == "COMPONENTS":
                if text.startswith("- "):
                    words = text.split(None, 3)
                    if len(words) < 3:
                        raise BreakdownError(f"{path}: component line '{text.strip()}' names no cell")
                    cells[plain(words[1])] = words[2]
                elif text.startswith("END COMPONENTS"):
                    section = None
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text.startswith("NETS "):
                section = "NETS"
    if not cells or not nets:
        raise BreakdownError(f"{path} has no {'components' if not cells else 'nets'}")
    return cells, nets


# clock tracing

class ClockTracer:
    def __init__(self, cells, nets):
        self.cells = cells
        self.nets = nets
        self.pin_net = {}
        for net, connections in nets.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.pin_net[instance, pin] = net
        self.sources = {}

    def driver(self, net):
        """("cell", instance) or ("port", name)."""
        drivers = [instance for instance, pin in self.nets[net] if instance != "PIN" and pin in OUTPUT_PINS]
        ports = [pin for instance, pin in self.nets[net] if instance == "PIN"]
        if len(drivers) > 1:
            raise BreakdownError(f"net {net} has {len(drivers)} drivers")
        if drivers:
            return "cell", drivers[0]
        if ports:
            return "port", ports[0]
        raise BreakdownError(f"net {net} has no driver")

    def source(self, instance, pin):
        """Clock gate or port behind the net on the pin, through buffers and inverters."""
        net = self.pin_net.get((instance, pin))
        if net is None:
            raise BreakdownError(f"{instance} {pin} is on no net")
        chain = []
        while net not in self.sources:
            if net in chain:
                raise BreakdownError(f"clock of {instance} loops through net {net}")
            chain.append(net)
            kind, driver = self.driver(net)
            if kind == "port":
                self.sources.update((step, driver) for step in chain)
                return driver
            cell = self.cells.get(driver, "")
            if cell_class(cell) == "clock gates":
                name = driver.removesuffix(GATE_WRAPPER_CELL)
                self.sources.update((step, name) for step in chain)
                return name
            if not BUFFER_CELL.match(cell):
                raise BreakdownError(f"clock of {instance} cannot be traced: net {net} is driven by {driver} ({cell})")
            net = self.pin_net.get((driver, "A"))
            if net is None:
                raise BreakdownError(f"clock of {instance} cannot be traced: {driver} A is on no net")
        source = self.sources[net]
        self.sources.update((step, source) for step in chain)
        return source


# logic cones

def cone_target(instance, pin, kind):
    """(kind, group) of a load that ends a cone, or None for an antenna diode."""
    if instance == "PIN":
        return "port", BIT_INDEX.sub("", pin)
    if kind == "other":
        return None
    if kind == "SRAMs" and pin not in SRAM_CLOCK_PINS:
        return "SRAM", instance
    target = ENDPOINT_PINS.get(kind, {}).get(pin)
    if target is None:
        raise BreakdownError(f"logic reaches {instance} {pin}, which is no register, gate or SRAM input")
    if target in SHARED_KINDS:
        return target, target
    if target == "enable":
        return target, instance.removesuffix(GATE_WRAPPER_CELL)
    return target, register_of(instance)


def feed_cones(classes, power, nets):
    """Power of every cone class, shared equally among the distinct targets that each cell's outputs reach."""
    targets = {}
    successors = defaultdict(set)
    direct = defaultdict(int)
    for net, connections in nets.items():
        drivers = [(instance, pin) for instance, pin in connections
                   if instance != "PIN" and (pin in OUTPUT_PINS or pin.startswith("A_DOUT"))]
        if not any(classes[instance] in CONE_CLASSES for instance, _ in drivers):
            continue
        if len(drivers) > 1:
            raise BreakdownError(f"net {net} has {len(drivers)} drivers")
        driver = drivers[0][0]
        for instance, pin in connections:
            if instance == driver:
                continue
            kind = "port" if instance == "PIN" else classes[instance]
            if kind in CONE_CLASSES:
                successors[driver].add(instance)
                continue
            target = cone_target(instance, pin, kind)
            if target is not None:
                direct[driver] |= 1 << targets.setdefault(target, len(targets))

    # Walk depth first and keep each cell's set of targets as a bit mask, so every cell is visited once.
    masks = {}
    for start in classes:
        if classes[start] not in CONE_CLASSES or start in masks:
            continue
        stack = [(start, iter(successors[start]))]
        path = {start}
        while stack:
            cell, pending = stack[-1]
            for following in pending:
                if following in masks:
                    continue
                if following in path:
                    raise BreakdownError(f"logic loops through {following}")
                path.add(following)
                stack.append((following, iter(successors[following])))
                break
            else:
                stack.pop()
                path.discard(cell)
                mask = direct[cell]
                for following in successors[cell]:
                    mask |= masks[following]
                masks[cell] = mask

    # cells with the same targets together
    shared = defaultdict(lambda: [0.0, 0.0, 0])
    loose = []
    for cell, mask in masks.items():
        kind = classes[cell]
        if kind not in CONE_CLASSES:
            continue
        if not mask:
            loose.append(cell)
            continue
        entry = shared[mask]
        entry[CONE_CLASSES.index(kind)] += power[cell]
        entry[2] += 1

    names = list(targets)
    groups = {target: [0.0, 0.0, 0] for target in names}
    for mask, (logic, buffer, count) in shared.items():
        parts = mask.bit_count()
        while mask:
            lowest = mask & -mask
            group = groups[names[lowest.bit_length() - 1]]
            group[0] += logic / parts
            group[1] += buffer / parts
            group[2] += count
            mask ^= lowest

    class_power = {kind: 0.0 for kind in CONE_CLASSES}
    class_count = {kind: 0 for kind in CONE_CLASSES}
    for cell, kind in classes.items():
        if kind in CONE_CLASSES:
            class_power[kind] += power[cell]
            class_count[kind] += 1
    class_sum = sum(class_power.values())
    covered = sum(logic + buffer for logic, buffer, _ in groups.values())
    largest = max(loose, key=power.get, default=None)
    if abs(covered - class_sum) > CONE_TOLERANCE * class_sum:
        detail = f"; {len(loose)} cells reach no register, gate, SRAM or port, {largest} the largest" if loose else ""
        raise BreakdownError(f"the cones hold {covered * 1e3:.3f} mW of the {class_sum * 1e3:.3f} mW of logic and"
                             f" buffers{detail}")
    return {"groups": groups, "class_power": class_power, "class_count": class_count, "covered": covered,
            "loose": loose, "loose_power": sum(power[cell] for cell in loose), "largest_loose": largest}


# grouping

def unit_of(instance):
    parts = instance.split(".")
    if len(parts) == 1:
        return "top", None
    if parts[0] in SPLIT_UNITS and len(parts) > 2:
        return parts[0], f"{parts[0]}.{parts[1]}"
    return parts[0], None


def register_of(instance):
    path, _, name = instance.rpartition(".")
    name = name.split("$")[0]
    name = BIT_INDEX.sub("", name)
    name = name.removesuffix("_reg")
    return f"{path}.{name}" if path else name


def breakdown(folder, def_path, cones=False):
    figures = read_figures(folder / "report.json")
    table_cells, power = read_table(folder / "power" / "instances.tsv")
    layout_cells, nets = read_def(def_path)

    for instance, cell in table_cells.items():
        found = layout_cells.get(instance)
        if found is None:
            raise BreakdownError(f"{instance} of the table is not in the DEF")
        if found != cell:
            raise BreakdownError(f"{instance} is a {cell} in the table and a {found} in the DEF")
    extra = len(layout_cells) - len(table_cells)
    if extra:
        raise BreakdownError(f"the DEF has {extra} instances that the table lacks")
    total = sum(power.values())
    if total <= 0:
        raise BreakdownError(f"the table's total power is {total} W")

    classes = {instance: cell_class(cell) for instance, cell in table_cells.items()}
    tracer = ClockTracer(layout_cells, nets)
    clocked = {instance: tracer.source(instance, CLOCK_PIN[kind])
               for instance, kind in classes.items() if kind in CLOCK_PIN}

    buffer_source = {}
    for instance, kind in classes.items():
        if kind == "other buffers and inverters":
            net = tracer.pin_net.get((instance, "A"))
            if net in tracer.sources:
                classes[instance] = "clock buffers"
                buffer_source[instance] = tracer.sources[net]

    data = {
        "figures": figures,
        "cells": table_cells,
        "power": power,
        "total": total,
        "classes": classes,
        "clocked": clocked,
        "buffer_source": buffer_source,
    }
    if cones:
        data["cones"] = feed_cones(classes, power, nets)
    return data


# report

def mw(watts):
    return f"{watts * 1e3:10.3f}"


def share(watts, total):
    return f"{100.0 * watts / total:6.1f}"


def figure_lines(figures, total):
    lines = ["Workload run (report.json)", ""]
    labels = {"power_mw": "power", "workload_ns": "workload", "workload_energy_nj": "energy"}
    units = {"power_mw": "mW", "workload_ns": "ns", "workload_energy_nj": "nJ"}
    for name in RUN_FIGURES:
        value = f"{figures[name]:12.3f} {units[name]}" if name in figures else "  not reported"
        lines.append(f"  {labels[name]:<16}{value}")
    power = figures.get("power_mw")
    for name in SHARE_FIGURES:
        label = name.removesuffix("_power_mw")
        if name not in figures:
            lines.append(f"  {label:<16}  not reported")
        elif power:
            lines.append(f"  {label:<16}{figures[name]:12.3f} mW {100.0 * figures[name] / power:6.1f} %")
        else:
            lines.append(f"  {label:<16}{figures[name]:12.3f} mW")
    lines.append(f"  {'table sum':<16}{total * 1e3:12.3f} mW")
    return lines


def unit_lines(data):
    units = defaultdict(lambda: [0, 0.0])
    parts = defaultdict(lambda: [0, 0.0])
    for instance, watts in data["power"].items():
        unit, part = unit_of(instance)
        counted = not data["cells"][instance].startswith("sg13g2_fill")
        units[unit][0] += counted
        units[unit][1] += watts
        if part:
            parts[part][0] += counted
            parts[part][1] += watts

    total = data["total"]
    lines = ["By unit (fill cells not counted)", "", f"  {'unit':<36}{'cells':>8}{'mW':>11}{'%':>7}"]
    for unit, (count, watts) in sorted(units.items(), key=lambda item: -item[1][1]):
        lines.append(f"  {unit:<36}{count:8d}{mw(watts)} {share(watts, total)}")
        if unit in SPLIT_UNITS:
            inside = [(part, value) for part, value in parts.items() if part.startswith(unit + ".")]
            own_count = count - sum(value[0] for _, value in inside)
            own_watts = watts - sum(value[1] for _, value in inside)
            rows = inside + [(f"{unit} (own cells)", [own_count, own_watts])]
            for part, (part_count, part_watts) in sorted(rows, key=lambda item: -item[1][1]):
                lines.append(f"    {part:<34}{part_count:8d}{mw(part_watts)} {share(part_watts, total)}")
    return lines


def class_lines(data):
    counts = defaultdict(int)
    watts = defaultdict(float)
    for instance, kind in data["classes"].items():
        counts[kind] += 1
        watts[kind] += data["power"][instance]
    total = data["total"]
    lines = ["By cell class", "", f"  {'class':<36}{'cells':>8}{'mW':>11}{'%':>7}"]
    for kind in CLASSES:
        lines.append(f"  {kind:<36}{counts[kind]:8d}{mw(watts[kind])} {share(watts[kind], total)}")
    lines.append(f"  {'total':<36}{len(data['classes']):8d}{mw(total)} {share(total, total)}")
    return lines


def clock_lines(data):
    power = data["power"]
    classes = data["classes"]
    rows = defaultdict(lambda: {"flops": 0, "flop": 0.0, "SRAMs": 0, "buffers": 0, "buffer": 0.0, "gate": None})
    gate_clock = {}
    for instance, source in data["clocked"].items():
        kind = classes[instance]
        if kind == "flops":
            rows[source]["flops"] += 1
            rows[source]["flop"] += power[instance]
        elif kind == "SRAMs":
            rows[source]["SRAMs"] += 1
        else:
            name = instance.removesuffix(GATE_WRAPPER_CELL)
            rows[name]["gate"] = power[instance]
            gate_clock[name] = source
    for instance, source in data["buffer_source"].items():
        rows[source]["buffers"] += 1
        rows[source]["buffer"] += power[instance]

    def row_total(row):
        return row["flop"] + row["buffer"] + (row["gate"] or 0.0)

    total = data["total"]
    lines = ["Flops by clock source (a gate's row holds the gate, its flops and the clock buffers it drives)", "",
             f"  {'source':<40}{'clock':>6}{'flops':>7}{'mW':>10}{'SRAMs':>6}{'bufs':>6}{'mW':>10}"
             f"{'gate mW':>10}{'sum mW':>10}{'%':>7}"]
    for source, row in sorted(rows.items(), key=lambda item: -row_total(item[1])):
        gate = "-" if row["gate"] is None else f"{row['gate'] * 1e3:.3f}"
        lines.append(f"  {source:<40}{gate_clock.get(source, 'port'):>6}{row['flops']:7d}{mw(row['flop'])}"
                     f"{row['SRAMs']:6d}{row['buffers']:6d}{mw(row['buffer'])}{gate:>10}{mw(row_total(row))}"
                     f" {share(row_total(row), total)}")

    def port_of(source):
        for _ in range(len(gate_clock) + 1):
            if source not in gate_clock:
                return source
            source = gate_clock[source]
        raise BreakdownError(f"clock gates loop through {source}")

    gates = [row["gate"] for row in rows.values() if row["gate"] is not None]
    ports = sorted(source for source in rows if source not in gate_clock)
    lines.append("")
    lines.append(f"  {len(gates)} clock gates, {sum(gates) * 1e3:.3f} mW; ports {', '.join(ports)}")
    for port in ports:
        behind = [source for source in gate_clock if port_of(source) == port]
        flops = rows[port]["flops"] + sum(rows[source]["flops"] for source in behind)
        watts = row_total(rows[port]) + sum(row_total(rows[source]) for source in behind)
        lines.append(f"  {port}: {flops} flops, {len(behind)} gates, {watts * 1e3:.3f} mW with gates and buffers"
                     f" ({share(watts, total).strip()} %)")
    return lines


def register_lines(data, top):
    groups = defaultdict(lambda: [0, 0.0, set()])
    for instance, source in data["clocked"].items():
        if data["classes"][instance] != "flops" or unit_of(instance)[0] not in SPLIT_UNITS:
            continue
        group = groups[register_of(instance)]
        group[0] += 1
        group[1] += data["power"][instance]
        group[2].add(source)

    lines = []
    for unit in SPLIT_UNITS:
        inside = [(name, group) for name, group in groups.items() if name.startswith(unit + ".")]
        inside.sort(key=lambda item: -item[1][1])
        lines += ["", f"Flops of {unit} by register, largest {min(top, len(inside))} of {len(inside)}", "",
                  f"  {'register':<44}{'flops':>6}{'mW':>10}{'uW/flop':>9}  clock"]
        for name, (count, watts, sources) in inside[:top]:
            lines.append(f"  {name:<44}{count:6d}{mw(watts)}{watts * 1e6 / count:9.2f}  {', '.join(sorted(sources))}")
    return lines[1:]


def cone_lines(cones, top):
    groups = cones["groups"]
    ranked = sorted((item for item in groups.items() if item[0][0] not in SHARED_KINDS),
                    key=lambda item: -(item[1][0] + item[1][1]))
    shown = ranked[:top]
    rest = ranked[top:]
    logic, buffer = (cones["class_power"][kind] for kind in CONE_CLASSES)
    class_sum = logic + buffer

    def row(name, kind, count, logic_watts, buffer_watts):
        watts = logic_watts + buffer_watts
        return (f"  {name:<{width}}  {kind:<12}{count:>8}{mw(logic_watts)}{mw(buffer_watts)}{mw(watts)}"
                f" {share(watts, class_sum)}")

    width = max([len(group) for (_, group), _ in shown] + [36])
    lines = [f"Logic and other buffers and inverters by the registers they feed, largest {len(shown)} of {len(ranked)}"
             " groups", "",
             "  A cell's power is shared equally among the groups that its outputs reach through logic and buffers,",
             "  and the cell is counted in each of them. Scan enable, reset and scan data pins are counted apart.", "",
             f"  {'group':<{width}}  {'kind':<12}{'cells':>8}{'logic mW':>11}{'buffer mW':>11}{'sum mW':>11}{'%':>7}"]
    for (kind, group), (logic_watts, buffer_watts, count) in shown:
        lines.append(row(group, kind, count, logic_watts, buffer_watts))
    if rest:
        lines.append(row(f"the other {len(rest)} groups", "", "", sum(values[0] for _, values in rest),
                         sum(values[1] for _, values in rest)))
    for kind in SHARED_KINDS:
        logic_watts, buffer_watts, count = groups.get((kind, kind), (0.0, 0.0, 0))
        lines.append(row(f"every {kind} pin", kind, count, logic_watts, buffer_watts))
    covered_logic = sum(values[0] for values in groups.values())
    covered_buffer = sum(values[1] for values in groups.values())
    cells = sum(cones["class_count"].values())
    lines.append(row("total", "", cells, covered_logic, covered_buffer))

    difference = 100.0 * (cones["covered"] - class_sum) / class_sum
    lines += ["", f"  The total equals the sum of the classes logic ({logic * 1e3:.3f} mW) and other buffers and"
              f" inverters ({buffer * 1e3:.3f} mW),", f"  {class_sum * 1e3:.3f} mW, to {difference:+.4f} %"
              f" ({100 * CONE_TOLERANCE:g} % allowed)."]
    if cones["loose"]:
        lines.append(f"  {len(cones['loose'])} cells of {cones['loose_power'] * 1e3:.3f} mW reach no register, gate,"
                     f" SRAM or port and are left out, {cones['largest_loose']} the largest.")
    return lines


def report(data, top, cone_top=None):
    sections = [figure_lines(data["figures"], data["total"]), unit_lines(data), class_lines(data),
                clock_lines(data), register_lines(data, top)]
    if "cones" in data:
        sections.append(cone_lines(data["cones"], cone_top))
    return "\n\n".join("\n".join(section) for section in sections) + "\n"


# tiny layout for the make test

EXAMPLE_CELLS = [
    ("clkbuf_0_clk", "sg13g2_buf_8", 40e-6),
    ("clkbuf_leaf_0_u_interp", "sg13g2_buf_4", 12e-6),
    ("u_interp.u_pipe_gate.u_cell", "sg13g2_slgcp_1", 6e-6),
    ("u_interp.u_recip.bits_q[0][1]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 20e-6),
    ("u_interp.u_recip.bits_q[0][2]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 22e-6),
    ("u_interp._7_", "sg13g2_buf_1", 3e-6),
    ("u_setup.det_reg[0]$_DFF_PP0_", "sg13g2_sdfrbpq_1", 18e-6),
    ("u_setup._4_", "sg13g2_xor2_1", 9e-6),
    ("u_apb.ready$_DFF_P_", "sg13g2_sdfrbpq_1", 5e-6),
    ("u_apb._1_", "sg13g2_nand2_1", 2e-6),
    ("u_store.g_bank[0].u_bank.g_macro[0].u_sram.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 90e-6),
    ("TIE_0", "sg13g2_tielo", 1e-9),
    ("FILLER_0_0", "sg13g2_fill_2", 0.0),
]

EXAMPLE_NETS = """\
NETS 9 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( u_interp.u_pipe_gate.u_cell CLK ) ( u_setup.det_reg\\[0\\]$_DFF_PP0_ CLK )
      ( u_store.g_bank\\[0\\].u_bank.g_macro\\[0\\].u_sram.u_macro A_CLK ) + USE CLOCK
      + ROUTED Metal2 ( 1000 2000 ) ( * 3000 )
      NEW Metal1 ( 1000 2000 ) Via1_YY ;
    - gated ( u_interp.u_pipe_gate.u_cell GCLK ) ( clkbuf_leaf_0_u_interp A ) + USE CLOCK ;
    - clknet_leaf_0 ( clkbuf_leaf_0_u_interp X ) ( u_interp.u_recip.bits_q\\[0\\]\\[1\\]$_DFF_PP0_ CLK )
      ( u_interp.u_recip.bits_q\\[0\\]\\[2\\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_apb.ready$_DFF_P_ CLK ) + USE CLOCK ;
    - ready ( u_apb.ready$_DFF_P_ Q ) ( u_apb._1_ A ) ( u_interp._7_ A ) ( u_setup._4_ A ) + USE SIGNAL ;
    - ready_n ( u_apb._1_ Y ) ( u_interp.u_recip.bits_q\\[0\\]\\[1\\]$_DFF_PP0_ D )
      ( u_interp.u_recip.bits_q\\[0\\]\\[2\\]$_DFF_PP0_ D ) ( u_setup._4_ B ) + USE SIGNAL ;
    - det_next ( u_setup._4_ X ) ( u_setup.det_reg\\[0\\]$_DFF_PP0_ D ) ( u_interp.u_pipe_gate.u_cell GATE )
      + USE SIGNAL ;
    - frag_valid ( u_interp._7_ X ) ( PIN frag_valid ) ( u_setup.det_reg\\[0\\]$_DFF_PP0_ SCE )
      ( u_store.g_bank\\[0\\].u_bank.g_macro\\[0\\].u_sram.u_macro A_MEN ) + USE SIGNAL ;
END NETS
"""


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_example(folder):
    (folder / "power").mkdir(parents=True, exist_ok=True)
    total = sum(watts for _, _, watts in EXAMPLE_CELLS)
    figures = {"power_mw": total * 1e3, "workload_ns": 1000.0, "workload_energy_nj": total * 1e3,
               "clock_power_mw": 0.058, "sequential_power_mw": 0.065, "combinational_power_mw": 0.104,
               "macro_power_mw": 0.090, "leakage_power_mw": 0.001}
    (folder / "report.json").write_text(json.dumps({"name": "example", "figures": figures}, indent=1) + "\n")

    rows = ["\t".join(COLUMNS)]
    for name, cell, watts in EXAMPLE_CELLS:
        rows.append("\t".join([name, cell, repr(0.6 * watts), repr(0.3 * watts), repr(0.1 * watts), repr(watts)]))
    (folder / "power" / "instances.tsv").write_text("\n".join(rows) + "\n")

    components = [f"    - {escaped(name)} {cell} + PLACED ( 0 0 ) N ;" for name, cell, _ in EXAMPLE_CELLS]
    (folder / "rast.def").write_text(
        "VERSION 5.8 ;\nDESIGN rast ;\nUNITS DISTANCE MICRONS 1000 ;\n"
        f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n"
        "PINS 3 ;\n    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;\n"
        "    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL ;\n"
        "    - frag_valid + NET frag_valid + DIRECTION OUTPUT + USE SIGNAL ;\nEND PINS\n"
        + EXAMPLE_NETS + "END DESIGN\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, help="sign-off output folder with report.json and power/instances.tsv")
    parser.add_argument("--def", dest="def_path", type=Path, help="the layout's DEF")
    parser.add_argument("--out", type=Path, help="also write the report here")
    parser.add_argument("--top", type=int, default=40, help="register groups listed for each unit")
    parser.add_argument("--cones", type=int, nargs="?", const=60, metavar="N",
                        help="also share the logic and buffer power out to the register groups that it feeds, and"
                             " list the largest N groups (60)")
    parser.add_argument("--example", type=Path, metavar="DIR",
                        help="write a tiny sign-off folder and DEF (rast.def) into DIR and stop")
    args = parser.parse_args()
    if args.top < 1:
        parser.error("--top must be at least 1")
    if args.cones is not None and args.cones < 1:
        parser.error("--cones must be at least 1")

    if args.example:
        write_example(args.example)
        return
    if not args.folder or not args.def_path:
        parser.error("give --folder and --def")

    try:
        text = report(breakdown(args.folder, args.def_path, args.cones is not None), args.top, args.cones)
    except (BreakdownError, OSError, ValueError) as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        sys.exit(1)
    sys.stdout.write(text)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)


if __name__ == "__main__":
    main()
