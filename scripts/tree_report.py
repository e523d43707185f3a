"""Summary and JSON of the scan_en, test_mode and reset trees from the slow and fast sessions."""

import argparse
import json
import sys

KINDS = ("scan_enable", "test_enable", "reset", "other")
EDGES = ("rise", "fall")
FLIP = {"rise": "fall", "fall": "rise"}
# source and load arrival columns of one clock
COLUMNS = (("rise", "max"), ("fall", "max"), ("rise", "min"), ("fall", "min"))


def number(text):
    return None if text == "-" else float(text)


def arrival_columns(fields, clocks):
    found = {}
    for index, clock in enumerate(clocks):
        for (edge, min_max), text in zip(COLUMNS, fields[4 * index:4 * index + 4]):
            found.setdefault(clock, {}).setdefault(edge, {})[min_max] = number(text)
    return found


def read_session(path):
    nets = {}
    gated = {}
    corner = None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "corner":
                corner = fields[1]
            elif kind == "net":
                name, mode, source, clocks = fields[1:5]
                nets[name] = {"mode": mode, "source": source, "clocks": clocks.split(",") if clocks else [],
                              "source_arrival": {}, "cells": [], "loads": []}
            elif kind == "source":
                net = nets[fields[1]]
                net["source_arrival"].update(arrival_columns(fields[3:], [fields[2]]))
            elif kind == "cell":
                name, cell, master, role, depth, area = fields[1:7]
                nets[name]["cells"].append({"cell": cell, "master": master, "role": role, "depth": int(depth),
                                            "area": float(area)})
            elif kind == "load":
                net = nets[fields[1]]
                load = {"pin": fields[2], "kind": fields[3], "clock": fields[4], "depth": int(fields[5]),
                        "inverted": fields[6] == "1"}
                if net["clocks"]:
                    load["hold_slack"] = number(fields[7])
                    load["arrival"] = arrival_columns(fields[8:], net["clocks"])
                net["loads"].append(load)
            elif kind == "gated":
                gated[fields[2]] = fields[1]
            else:
                sys.exit(f"{path}: unread record {kind!r}")
    if corner is None:
        sys.exit(f"{path}: no corner record")
    return corner, nets, gated


def insertion(net, load, edge, min_max):
    """Delay from the source's EDGE to the load, the same clock at both ends."""
    load_edge = FLIP[edge] if load["inverted"] else edge
    pick = max if min_max == "max" else min
    delays = []
    for clock in net["clocks"]:
        start = net["source_arrival"].get(clock, {}).get(edge, {}).get(min_max)
        end = load["arrival"].get(clock, {}).get(load_edge, {}).get(min_max)
        if start is not None and end is not None:
            delays.append(end - start)
    if not delays:
        sys.exit(f"{load['pin']} has no {min_max} arrival from {net['source']} on {', '.join(net['clocks'])}")
    return pick(delays)


def tree_figures(net):
    loads = [load for load in net["loads"] if load["kind"] != "diode"]
    roles = {}
    masters = {}
    for cell in net["cells"]:
        roles[cell["role"]] = roles.get(cell["role"], 0) + 1
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    return {
        "source": net["source"],
        "mode": net["mode"],
        "levels": max(load["depth"] for load in loads),
        "buffers": roles.get("buffer", 0) + roles.get("inverter", 0),
        "inverters": roles.get("inverter", 0),
        "gates": roles.get("gate", 0),
        "cells": dict(sorted(masters.items())),
        "cell_area_um2": round(sum(cell["area"] for cell in net["cells"] if cell["role"] != "gate"), 1),
        "loads": len(loads),
        "kinds": {kind: sum(load["kind"] == kind for load in loads) for kind in KINDS},
        "diodes": len(net["loads"]) - len(loads),
    }


def timing_figures(net):
    """Insertion at the loads that the net is distributed to, its 'other' loads left out."""
    loads = [load for load in net["loads"] if load["kind"] in KINDS[:3]]
    figures = {}
    for edge in EDGES:
        late = [insertion(net, load, edge, "max") for load in loads]
        early = [insertion(net, load, edge, "min") for load in loads]
        figures[edge] = {"worst": round(max(late), 4), "best": round(min(early), 4),
                         "spread": round(max(late) - min(early), 4)}
    for load in loads:
        load["late"] = max(insertion(net, load, edge, "max") for edge in EDGES)
        load["early"] = min(insertion(net, load, edge, "min") for edge in EDGES)
    return figures, loads


def clock_arrivals(net, loads):
    found = {}
    for clock in net["clocks"]:
        own = [load for load in loads if clock in load["clock"].split(",")]
        if not own:
            sys.exit(f"{net['source']} reaches no load of {clock}")
        late = [max(load["arrival"][clock][edge]["max"] for edge in EDGES) for load in own]
        early = [min(load["arrival"][clock][edge]["min"] for edge in EDGES) for load in own]
        found[clock] = {"loads": len(own), "earliest": round(min(early), 4), "latest": round(max(late), 4)}
    return found


def named(load):
    return {"pin": load["pin"], "kind": load["kind"], "clock": load["clock"],
            "insertion_early": round(load["early"], 4), "insertion_late": round(load["late"], 4),
            "hold_slack": load["hold_slack"]}


def worst_hold(loads):
    held = [load for load in loads if load["hold_slack"] is not None]
    if not held:
        return None
    return named(min(held, key=lambda load: load["hold_slack"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="records of the slow corner's session")
    parser.add_argument("--fast", required=True, help="records of the fast corner's session")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--resets", nargs="+", default=["rst_n", "presetn"])
    parser.add_argument("--gated-unit", default="u_setup")
    parser.add_argument("--chain-clock", default="pclk", help="the clock of the one chain named below")
    parser.add_argument("--chain", default="chain 7")
    parser.add_argument("--layout", default="", help="the layout, named in both outputs")
    parser.add_argument("--earlier-area", action="append", default=[], metavar="NET=UM2:LABEL",
                        help="cell area of an earlier distribution of NET, shown beside its tree's")
    parser.add_argument("--json", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    earlier = {}
    for entry in args.earlier_area:
        try:
            name, rest = entry.split("=", 1)
            area, label = rest.split(":", 1)
            earlier[name] = (float(area), label)
        except ValueError:
            sys.exit(f"--earlier-area {entry!r} is not NET=UM2:LABEL")

    sessions = {}
    for role, path in (("slow", args.slow), ("fast", args.fast)):
        corner, nets, gated = read_session(path)
        for name in (args.scan_enable, args.test_mode):
            if name not in nets:
                sys.exit(f"{path}: no tree of {name}")
        sessions[role] = {"corner": corner, "nets": nets, "gated": gated}
    for name in args.resets:
        for role, path in (("slow", args.slow), ("fast", args.fast)):
            if name not in sessions[role]["nets"]:
                sys.exit(f"{path}: no tree of {name}")

    report = {"layout": args.layout, "corners": {role: session["corner"] for role, session in sessions.items()},
              "nets": {}}

    # scan_en at both corners
    scan = {}
    for role, session in sessions.items():
        net = session["nets"][args.scan_enable]
        figures = tree_figures(net)
        figures["insertion_ns"], loads = timing_figures(net)
        figures["arrival_ns"] = clock_arrivals(net, loads)
        scan[role] = (figures, loads)
    report["nets"][args.scan_enable] = {role: figures for role, (figures, _) in scan.items()}

    report["nets"][args.test_mode] = tree_figures(sessions["slow"]["nets"][args.test_mode])
    for name in args.resets:
        report["nets"][name] = {}
        for role, session in sessions.items():
            figures = tree_figures(session["nets"][name])
            figures["insertion_ns"], _ = timing_figures(session["nets"][name])
            report["nets"][name][role] = figures

    # named scan_en loads at the fast corner
    fast_loads = scan["fast"][1]
    by_early = sorted(fast_loads, key=lambda load: load["early"])
    by_late = sorted(fast_loads, key=lambda load: load["late"], reverse=True)
    gates = sessions["fast"]["gated"]
    if not gates:
        sys.exit(f"{args.fast}: no clock gate of {args.gated_unit}")
    gated_loads = [load for load in fast_loads if load["pin"].rsplit("/", 1)[0] in gates]
    if not gated_loads:
        sys.exit(f"{args.scan_enable} reaches no register behind a clock gate of {args.gated_unit}")
    gated = {}
    for load in sorted(gated_loads, key=lambda load: load["pin"]):
        gate = gates[load["pin"].rsplit("/", 1)[0]]
        gated.setdefault(gate, []).append(named(load))
    chain_loads = [load for load in fast_loads
                   if load["kind"] == "scan_enable" and load["clock"] == args.chain_clock]
    if not chain_loads:
        sys.exit(f"{args.scan_enable} reaches no scan flop of {args.chain_clock}")
    report["scan_enable_loads_fast"] = {
        "earliest": [named(load) for load in by_early[:10]],
        "latest": [named(load) for load in by_late[:10]],
        "gated_" + args.gated_unit: {"loads": len(gated_loads), "worst_hold": worst_hold(gated_loads),
                                     "by_gate": gated},
        args.chain.replace(" ", "_") + "_" + args.chain_clock: {"flops": len(chain_loads),
                                                                "worst_hold": worst_hold(chain_loads)},
    }

    with open(args.json, "w") as stream:
        json.dump(report, stream, indent=1)
        stream.write("\n")

    # one table, figures by corner
    rows = []

    def tree_rows(name, figures_by_role):
        figures = next(iter(figures_by_role.values()))
        kinds = figures["kinds"]
        rows.append((f"{name} levels, buffers (inverters), gates",
                     f"{figures['levels']}, {figures['buffers']} ({figures['inverters']}), {figures['gates']}", ""))
        area = f"{figures['cell_area_um2']:.1f}"
        if name in earlier:
            area += f" ({earlier[name][1]}: {earlier[name][0]:.1f})"
        rows.append((f"{name} buffer and inverter area (um2)", area, ""))
        rows.append((f"{name} loads: SCE, test enable, reset, other",
                     f"{figures['loads']}: {kinds['scan_enable']}, {kinds['test_enable']}, "
                     f"{kinds['reset']}, {kinds['other']}", ""))

    def insertion_rows(name, figures_by_role):
        for key, label in (("worst", "worst (late)"), ("best", "best (early)"), ("spread", "spread")):
            cells = []
            for role in ("slow", "fast"):
                figures = figures_by_role.get(role)
                cells.append("" if figures is None else
                             " / ".join(f"{figures['insertion_ns'][edge][key]:.3f}" for edge in EDGES))
            rows.append((f"{name} insertion {label}, rise / fall", *cells))

    def hold_row(label, load):
        rows.append((label, f"{load['hold_slack']:+.3f} ns at {load['pin']}", ""))

    tree_rows(args.scan_enable, report["nets"][args.scan_enable])
    insertion_rows(args.scan_enable, report["nets"][args.scan_enable])
    for clock in scan["slow"][0]["arrival_ns"]:
        rows.append((f"{args.scan_enable} arrival on {clock}, earliest / latest",
                     *(f"{scan[role][0]['arrival_ns'][clock]['earliest']:.3f} / "
                       f"{scan[role][0]['arrival_ns'][clock]['latest']:.3f}" for role in ("slow", "fast"))))
    earliest = report["scan_enable_loads_fast"]["earliest"][0]
    latest = report["scan_enable_loads_fast"]["latest"][0]
    rows.append(("earliest load, insertion and hold (fast)", "",
                 f"{earliest['insertion_early']:.3f}, {earliest['hold_slack']:+.3f} ns at {earliest['pin']}"))
    rows.append(("latest load, insertion and hold (fast)", "",
                 f"{latest['insertion_late']:.3f}, {latest['hold_slack']:+.3f} ns at {latest['pin']}"))
    worst = report["scan_enable_loads_fast"]["gated_" + args.gated_unit]["worst_hold"]
    gate = gates[worst["pin"].rsplit("/", 1)[0]]
    rows.append((f"{len(gated_loads)} loads behind {len(gated)} gates of {args.gated_unit}, worst hold (fast)", "",
                 f"{worst['hold_slack']:+.3f} ns at {worst['pin']}, behind {gate}"))
    worst = worst_hold(chain_loads)
    rows.append((f"{args.chain}: {len(chain_loads)} {args.chain_clock} flops, worst hold (fast)", "",
                 f"{worst['hold_slack']:+.3f} ns at {worst['pin']}"))
    tree_rows(args.test_mode, {"slow": report["nets"][args.test_mode]})
    for name in args.resets:
        tree_rows(name, report["nets"][name])
        insertion_rows(name, report["nets"][name])

    header = ("figure, times in ns", sessions["slow"]["corner"], sessions["fast"]["corner"])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Distribution trees of {args.layout}" if args.layout else "Distribution trees", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    lines += ["",
              "Rise and fall are the source's own edges. Insertion runs from the source pin (the port, or the",
              "synchronizer's last stage) to every scan enable, test enable and reset pin, and the spread is the",
              "worst (late) less the best (early). Arrivals count from the clock's edge and hold the port's input",
              "delays of the shift mode."]
    with open(args.summary, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
