#!/usr/bin/env python3
"""Hold the resistance of the hand-off SPEF files to a reference extraction of the same layout with the kit's cut
resistances, and the cut resistances that the hand-off extraction set to the kit's."""

import argparse
import re
import sys
from pathlib import Path

from cut_resistance import read_cut_resistance

RELATIVE_LIMIT = 0.001
OHMS_LIMIT = 0.01
GROUP_SIZE = 100
UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
CUT_LINE = re.compile(r"^cut resistance (\S+) (\S+) ohm$")
RECT = re.compile(r"RECT\s*\([^)]*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """{net: [ohms, resistors]} of every net, names without escapes."""
    names, nets, net, scale = {}, {}, None, None
    with open(path) as stream:
        section = None
        for line in stream:
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if keyword == "*R_UNIT":
                    scale = float(words[1]) * UNITS[words[2].upper()]
                elif keyword == "*NAME_MAP":
                    section = "map"
                elif keyword == "*D_NET":
                    name = plain(names.get(words[1], words[1]))
                    if name in nets:
                        raise SystemExit(f"{path}: net {name} twice")
                    net = nets[name] = [0.0, 0]
                    section = None
                elif keyword == "*RES":
                    section = "res"
                elif keyword in ("*END", "*CONN", "*CAP", "*PORTS"):
                    section = None
                elif section == "map":
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    net[0] += float(words[3])
                    net[1] += 1
    if scale is None:
        raise SystemExit(f"{path}: no *R_UNIT")
    if not nets:
        raise SystemExit(f"{path}: no nets")
    for entry in nets.values():
        entry[0] *= scale
    return nets


def read_def_nets(path, vias):
    """{net: (use, length in um, vias, pins)} of the routed nets of a DEF."""
    nets, text, units, inside = {}, [], None, False

    def close():
        statement = " ".join(text)
        header, _, routes = statement.partition("+ ROUTED")
        words = header.split()
        name = plain(words[1])
        if name in nets:
            raise SystemExit(f"{path}: two nets read as {name}")
        use = re.search(r"\+ USE (\w+)", header)
        length, count = 0, 0
        for segment in re.split(r"\bNEW\b", RECT.sub(" ", routes)):
            last = None
            for x, y in POINT.findall(segment):
                if last is not None:
                    x = last[0] if x == "*" else x
                    y = last[1] if y == "*" else y
                    length += abs(int(x) - int(last[0])) + abs(int(y) - int(last[1]))
                last = (x, y)
            count += sum(1 for word in POINT.sub(" ", segment).replace(";", " ").split() if word in vias)
        pins = {(plain(a), b) for a, b in PIN.findall(header)}
        nets[name] = (use.group(1) if use else "SIGNAL", length / units, count, pins)

    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("VIAS "):
                inside = "vias"
            elif inside == "vias" and line.lstrip().startswith("- "):
                vias.add(line.split()[1])
            elif line.startswith("END VIAS"):
                inside = False
            elif line.startswith("NETS "):
                inside = "nets"
            elif line.startswith("END NETS"):
                if text:
                    close()
                break
            elif inside == "nets":
                if line.lstrip().startswith("- "):
                    if text:
                        close()
                    text = []
                text.append(line.strip())
    if units is None or not nets:
        raise SystemExit(f"{path}: no units or no routed nets")
    return nets


def lef_vias(path):
    return {line.split()[1] for line in open(path) if re.match(r"\s*VIA\s+\S+", line, re.IGNORECASE)}


def groups(nets, size):
    """Nets found by query in the routed layout: the clock roots, both clock trees, the longest signal nets and
    those with the most vias."""
    clock = sorted(name for name, (use, _, _, _) in nets.items() if use == "CLOCK")
    ports = [name for name in clock if any(instance == "PIN" for instance, _ in nets[name][3])]
    buffers = {instance for name in ports for instance, _ in nets[name][3] if instance != "PIN"}
    roots = ports + [name for name in clock if name not in ports and
                     any(instance in buffers for instance, _ in nets[name][3])]
    signal = [name for name, (use, _, _, _) in nets.items() if use == "SIGNAL"]
    longest = sorted(signal, key=lambda name: -nets[name][1])[:size]
    most_vias = sorted(signal, key=lambda name: -nets[name][2])[:size]
    return {"roots": roots, "clock": clock, "long": longest, "vias": most_vias}


def pairs(values, parser):
    result = {}
    for value in values:
        key, _, path = value.partition("=")
        if not path:
            parser.error(f"{value} is not CORNER=FILE")
        result[key] = path
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF, whose cut resistances the sign-off takes")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the layout")
    parser.add_argument("--reference", required=True, help="nominal SPEF extracted with the kit's cut resistances")
    parser.add_argument("--spef", action="append", default=[], help="CORNER=hand-off SPEF")
    parser.add_argument("--extraction-log", required=True, help="log of the hand-off extraction")
    parser.add_argument("--group-size", type=int, default=GROUP_SIZE)
    parser.add_argument("--report")
    args = parser.parse_args()
    corners = pairs(args.spef, parser)
    if not corners:
        parser.error("no hand-off SPEF")

    faults = []
    lines = ["cut layer  hand-off      kit",
             "--------- --------- --------"]
    kit = read_cut_resistance(args.lef)
    used = {}
    for line in open(args.extraction_log):
        match = CUT_LINE.match(line.strip())
        if match:
            used[match.group(1)] = float(match.group(2))
    for layer, ohms in kit.items():
        got = used.get(layer)
        verdict = "ok" if got is not None and abs(got - ohms) <= 1e-6 * max(1.0, ohms) else "FAIL"
        lines.append(f"{layer:9} {'none' if got is None else f'{got:9.3f}':>9} {ohms:8.3f}  {verdict}")
        if got is None:
            faults.append(f"{args.extraction_log}: the extraction gives no resistance for {layer}")
        elif verdict == "FAIL":
            faults.append(f"{args.extraction_log}: {layer} set to {got:g} ohm, the kit gives {ohms:g}")

    cuts_apart = sum(1 for line in lines if line.endswith("FAIL"))

    vias = lef_vias(args.lef)
    layout = read_def_nets(args.def_file, vias)
    reference = read_spef(args.reference)
    found = groups(layout, args.group_size)
    found["all"] = sorted(reference)
    for group, names in found.items():
        if not names:
            faults.append(f"the query found no nets for the group {group}")
        for name in names:
            if name not in reference:
                faults.append(f"{args.reference}: no net {name} of the {group} group")
    lines += ["",
              "corner group  nets   worst net                                 hand-off  reference     diff    diff%  verdict",
              "------ ------ ------ ---------------------------------------- --------- ---------- -------- -------- -------"]
    passed = failed = 0
    for corner, path in corners.items():
        nets = read_spef(path)
        for name in sorted(set(nets) - set(reference)):
            faults.append(f"{path}: net {name} is not in the reference")
        for group, names in found.items():
            worst, worst_name, group_faults = None, None, []
            for name in names:
                if name not in reference:
                    continue
                ohms, resistors = reference[name]
                if name not in nets:
                    group_faults.append(f"{path}: no net {name}")
                    continue
                got, count = nets[name]
                difference = got - ohms
                if abs(difference) > max(RELATIVE_LIMIT * ohms, OHMS_LIMIT) or count != resistors:
                    group_faults.append(f"{path}: {name} has {got:.3f} ohm in {count} resistors, "
                                        f"the reference {ohms:.3f} ohm in {resistors}")
                # Among equal differences the net of most resistance is shown.
                if worst is None or (abs(difference), ohms) > (abs(worst), reference[worst_name][0]):
                    worst, worst_name = difference, name
            if worst_name is None:
                lines.append(f"{corner:6} {group:6} {0:6} {'-':40} {'-':>9} {'-':>10} {'-':>8} {'-':>8}  FAIL")
                faults.append(f"{corner}: no net of the group {group} to compare")
                failed += 1
                continue
            got, ohms = nets[worst_name][0], reference[worst_name][0]
            share = 100 * worst / ohms if ohms else 0.0
            verdict = "FAIL" if group_faults else "ok"
            shown = worst_name if len(worst_name) <= 40 else worst_name[:37] + "..."
            lines.append(f"{corner:6} {group:6} {len(names):6} {shown:40} {got:9.3f} {ohms:10.3f} {worst:8.3f} "
                         f"{share:8.2f}  {verdict}")
            if group_faults:
                failed += 1
                faults.append(f"{corner} {group}: {len(group_faults)} of {len(names)} nets apart, "
                              f"worst {worst_name} by {worst:.3f} ohm")
                faults += group_faults[:5]
            else:
                passed += 1
    lines.append(f"limit: {100 * RELATIVE_LIMIT:g}% of the reference or {OHMS_LIMIT:g} ohm, whichever is larger")
    table = "\n".join(lines)
    print(table)
    if args.report:
        Path(args.report).write_text(table + "\n")
    for fault in faults:
        print(fault, file=sys.stderr)
    print(f"parasitics: {len(kit)} cut layers, {cuts_apart} apart from the kit's; {passed} net groups passed, "
          f"{failed} failed; {len(reference)} nets in the reference")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
