"""Slew of the timing with the fill's stand-in against a plain timer session on the sign-off's parasitics, pin by pin.

The stand-in's extraction gives most nets a few per cent more capacitance than
the sign-off's. A pin may read that much more slew than the plain session,
taken as the largest ratio of its own net and of the nets at its driver's
inputs, plus a few picoseconds. It may read at most a few picoseconds less.
"""

import argparse
import math
import sys

GROUPS = ("sram", "worst", "scan_enable", "core_reset")
GROUP_TITLES = {
    "sram": "SRAM A_MEN",
    "worst": "stand-in's largest slews",
    "scan_enable": "scan enable leaves (SCE)",
    "core_reset": "core reset leaves (RESET_B)",
}
HEADER = ["group", "pin", "slew_ns", "net", "upstream"]


class Unread(Exception):
    pass


def read_pins(path):
    """{(group, pin): (slew_ns, net, [upstream nets])} of one session's file."""
    pins = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Unread(f"{path}: header is {header}, not {HEADER}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                group, pin, slew, net, upstream = fields
                slew = float(slew)
            except ValueError:
                raise Unread(f"{path}: unparsed line {number}: {line.rstrip()!r}") from None
            if group not in GROUPS or not pin or not net or not math.isfinite(slew) or slew < 0:
                raise Unread(f"{path}: unparsed line {number}: {line.rstrip()!r}")
            if (group, pin) in pins:
                raise Unread(f"{path}: line {number} repeats {group} {pin}")
            pins[group, pin] = (slew, net, upstream.split())
    return pins


def read_net_caps(path):
    """{net: total capacitance in pF} from the D_NET lines of a SPEF, with its C_UNIT."""
    names = {}
    caps = {}
    unit = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2] not in ("PF", "FF"):
                    raise Unread(f"{path}: unparsed line {number}: {line.rstrip()!r}")
                unit = float(fields[1]) * (1.0 if fields[2] == "PF" else 1e-3)
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3 or unit is None:
                    raise Unread(f"{path}: unparsed line {number}: {line.rstrip()!r}")
                try:
                    cap = float(fields[2]) * unit
                except ValueError:
                    raise Unread(f"{path}: unparsed line {number}: {line.rstrip()!r}") from None
                caps[names.get(fields[1], fields[1]).replace("\\", "")] = cap
            elif not caps and line[:1] == "*" and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
    if not caps:
        raise Unread(f"{path} holds no D_NET")
    return caps


def net_ratio(net, standin_caps, signoff_caps, corner):
    if net not in standin_caps or net not in signoff_caps:
        side = "stand-in" if net not in standin_caps else "sign-off"
        raise Unread(f"{corner}: net {net} has no parasitics in the {side} SPEF")
    if signoff_caps[net] <= 0:
        return 1.0
    return standin_caps[net] / signoff_caps[net]


def compare_corner(corner, files, groups, higher_ps, lower_ps, table):
    """Report lines and faults of one corner."""
    standin = read_pins(files["standin"])
    plain = read_pins(files["plain"])
    standin_caps = read_net_caps(files["standin_spef"])
    signoff_caps = read_net_caps(files["signoff_spef"])

    lines = [f"corner {corner}"]
    common = set(standin_caps) & set(signoff_caps)
    standin_total = sum(standin_caps[net] for net in common)
    signoff_total = sum(signoff_caps[net] for net in common)
    lines.append(f"  net capacitance over {len(common)} nets: stand-in {standin_total:.3f} pF, "
                 f"sign-off {signoff_total:.3f} pF, ratio {standin_total / signoff_total:.4f}")
    faults = []

    for group in groups:
        standin_pins = {pin for (kind, pin) in standin if kind == group}
        plain_pins = {pin for (kind, pin) in plain if kind == group}
        if not standin_pins or not plain_pins:
            faults.append(f"{corner} {group}: no pins (stand-in {len(standin_pins)}, plain {len(plain_pins)})")
            lines.append(f"  {GROUP_TITLES[group]}: no pins")
            continue
        for pin in sorted(standin_pins - plain_pins)[:5]:
            faults.append(f"{corner} {group}: {pin} is only in the stand-in's session")
        for pin in sorted(plain_pins - standin_pins)[:5]:
            faults.append(f"{corner} {group}: {pin} is only in the plain session")

        rows = []
        for pin in sorted(standin_pins & plain_pins):
            standin_slew, net, upstream = standin[group, pin]
            plain_slew = plain[group, pin][0]
            own = net_ratio(net, standin_caps, signoff_caps, corner)
            driving = [net_ratio(other, standin_caps, signoff_caps, corner) for other in upstream]
            ratio = max([own] + driving)
            difference = (standin_slew - plain_slew) * 1e3
            allowed = plain_slew * max(ratio - 1.0, 0.0) * 1e3 + higher_ps
            verdict = "ok"
            if difference > allowed:
                verdict = "higher"
            elif difference < -lower_ps:
                verdict = "lower"
            rows.append((difference, pin, standin_slew, plain_slew, own, ratio, allowed, verdict))
            table.append(f"{corner}\t{group}\t{pin}\t{standin_slew:.6f}\t{plain_slew:.6f}\t{difference:.2f}"
                         f"\t{own:.4f}\t{ratio:.4f}\t{allowed:.2f}\t{verdict}")

        higher = [row for row in rows if row[7] == "higher"]
        lower = [row for row in rows if row[7] == "lower"]
        ratios = sorted(row[5] for row in rows)
        lines.append(f"  {GROUP_TITLES[group]}: {len(rows)} pins compared, {len(higher)} higher and "
                     f"{len(lower)} lower than the rule, ratio used {ratios[0]:.3f} to {ratios[-1]:.3f}")
        most = max(rows, key=lambda row: row[0] - row[6])
        least = min(rows)
        for label, row in (("most over its allowance", most), ("lowest", least)):
            difference, pin, standin_slew, plain_slew, own, ratio, allowed, verdict = row
            lines.append(f"    {label}: {pin} stand-in {standin_slew * 1e3:.1f} ps, plain {plain_slew * 1e3:.1f} ps, "
                         f"{difference:+.1f} ps (allowed {-lower_ps:+.1f} to {allowed:+.1f}, net ratio {own:.3f})")
        for row in sorted(higher, key=lambda row: row[6] - row[0])[:10] + sorted(lower)[:10]:
            difference, pin, standin_slew, plain_slew, own, ratio, allowed, verdict = row
            lines.append(f"    {verdict}: {pin} {difference:+.1f} ps (allowed {-lower_ps:+.1f} to {allowed:+.1f}, "
                         f"net ratio {own:.3f}, used {ratio:.3f})")
        if higher:
            faults.append(f"{corner} {group}: {len(higher)} pins read higher than their capacitance explains, "
                          f"the first {higher[0][1]}")
        if lower:
            explained = [row for row in lower if row[0] >= row[3] * (row[4] - 1.0) * 1e3 - lower_ps]
            lines.append(f"    {len(explained)} of the {len(lower)} lower pins are within {lower_ps:g} ps of what "
                         f"the smaller capacitance of their own net explains")
            worst = min(lower)
            faults.append(f"{corner} {group}: {len(lower)} pins read more than {lower_ps:g} ps lower, "
                          f"worst {worst[1]} by {-worst[0]:.1f} ps")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", action="append", required=True, help="corner name, one for each set of files")
    parser.add_argument("--standin", action="append", required=True, help="the stand-in's pin file")
    parser.add_argument("--plain", action="append", required=True, help="the plain session's pin file")
    parser.add_argument("--standin-spef", action="append", required=True)
    parser.add_argument("--signoff-spef", action="append", required=True)
    parser.add_argument("--groups", nargs="+", choices=GROUPS, default=list(GROUPS))
    parser.add_argument("--higher-ps", type=float, default=3.0)
    parser.add_argument("--lower-ps", type=float, default=5.0)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", help="every pin compared, tab-separated")
    options = parser.parse_args()

    counts = {len(getattr(options, name)) for name in ("corner", "standin", "plain", "standin_spef", "signoff_spef")}
    if len(counts) != 1:
        sys.exit("give each --corner its --standin, --plain, --standin-spef and --signoff-spef")

    lines = [f"stand-in slew against the plain session: at most {options.lower_ps:g} ps lower, "
             f"higher by the capacitance ratio plus {options.higher_ps:g} ps"]
    faults = []
    table = ["corner\tgroup\tpin\tstandin_ns\tplain_ns\tdifference_ps\tnet_ratio\tratio_used\tallowed_ps\tverdict"]
    for number, corner in enumerate(options.corner):
        files = {name: getattr(options, name)[number] for name in ("standin", "plain", "standin_spef", "signoff_spef")}
        try:
            for path in files.values():
                open(path).close()
            corner_lines, corner_faults = compare_corner(corner, files, options.groups,
                                                         options.higher_ps, options.lower_ps, table)
        except (OSError, Unread) as error:
            corner_lines = [f"corner {corner}: not compared"]
            corner_faults = [f"{corner}: {error}"]
        lines += corner_lines
        faults += corner_faults

    lines.append("slew compare: " + ("PASS" if not faults else f"FAIL, {len(faults)} faults"))
    with open(options.report, "w") as stream:
        stream.write("\n".join(lines + faults) + "\n")
    if options.table:
        with open(options.table, "w") as stream:
            stream.write("\n".join(table) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(fault, file=sys.stderr)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
