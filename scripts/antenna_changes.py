#!/usr/bin/env python3
"""Write an RST table of the pins whose antenna figures differ between two abstracts of the block."""

import argparse
import re
import sys
from pathlib import Path

FIGURES = {
    "ANTENNAPARTIALMETALAREA": "partial metal area (um2)",
    "ANTENNAPARTIALMETALSIDEAREA": "partial metal side area (um2)",
    "ANTENNAPARTIALCUTAREA": "partial cut area (um2)",
    "ANTENNADIFFAREA": "diffusion area (um2)",
    "ANTENNAGATEAREA": "gate area (um2)",
    "ANTENNAMAXAREACAR": "max area ratio",
    "ANTENNAMAXSIDEAREACAR": "max side area ratio",
    "ANTENNAMAXCUTCAR": "max cut ratio",
}

# figures that belong to the oxide model set before them
OXIDE_FIGURES = {"ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


def statements(path):
    """LEF statements as lists of tokens, with the block keywords PIN, PORT and END standing alone."""
    if not Path(path).is_file():
        raise SystemExit(f"{path}: no such file")
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    result = []
    current = []
    for line in text.splitlines():
        words = line.replace(";", " ; ").split()
        if not current and words and words[0] in ("PIN", "END", "MACRO"):
            result.append(words[:2])
            words = words[2:]
        elif not current and words and words[0] in ("PORT", "OBS"):
            result.append(words[:1])
            words = words[1:]
        for word in words:
            if word == ";":
                result.append(current)
                current = []
            else:
                current.append(word)
    if current:
        raise SystemExit(f"{path}: the file ends inside '{' '.join(current[:6])}'")
    return result


def read_antennas(path, macro):
    """{pin: {(keyword, layer, oxide): (value, text)}} of the pins of one macro."""
    pins = {}
    in_macro = False
    found_macro = False
    pin = None
    figures = None
    oxide = "OXIDE1"
    in_port = False
    for words in statements(path):
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            in_macro = len(words) > 1 and words[1] == macro
            found_macro = found_macro or in_macro
            continue
        if not in_macro:
            continue
        if keyword == "END" and len(words) > 1 and words[1] == macro:
            if pin is not None:
                raise SystemExit(f"{path}: PIN {pin} has no END before the end of {macro}")
            in_macro = False
            continue
        if keyword == "PIN":
            if pin is not None:
                raise SystemExit(f"{path}: PIN {words[1]} starts inside PIN {pin}")
            pin = words[1]
            if pin in pins:
                raise SystemExit(f"{path}: PIN {pin} is given twice")
            figures = {}
            oxide = "OXIDE1"
            continue
        if pin is None:
            continue
        if keyword in ("PORT", "OBS"):
            in_port = True
        elif keyword == "END":
            if in_port and len(words) == 1:
                in_port = False
            elif len(words) > 1 and words[1] == pin:
                pins[pin] = figures
                pin = None
            else:
                raise SystemExit(f"{path}: END {' '.join(words[1:])} inside PIN {pin}")
        elif in_port:
            continue
        elif keyword == "ANTENNAMODEL":
            oxide = words[1]
        elif keyword.startswith("ANTENNA"):
            if len(words) not in (2, 4) or (len(words) == 4 and words[2] != "LAYER"):
                raise SystemExit(f"{path}: PIN {pin}: can't read '{' '.join(words)}'")
            try:
                value = float(words[1])
            except ValueError:
                raise SystemExit(f"{path}: PIN {pin}: {keyword} has no number: '{words[1]}'")
            layer = words[3] if len(words) == 4 else ""
            key = (keyword, layer, oxide if keyword in OXIDE_FIGURES else "")
            if key in figures:
                raise SystemExit(f"{path}: PIN {pin} gives {keyword} on '{layer}' twice")
            figures[key] = (value, words[1])
    if not found_macro:
        raise SystemExit(f"{path}: no MACRO {macro}")
    if pin is not None:
        raise SystemExit(f"{path}: PIN {pin} has no END")
    if not pins:
        raise SystemExit(f"{path}: MACRO {macro} has no PIN")
    return pins


def pin_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), -int(match.group(2))) if match else (name, 0)


def figure_order(key):
    keyword, layer, oxide = key
    rank = list(FIGURES).index(keyword) if keyword in FIGURES else len(FIGURES)
    return (layer, rank, keyword, oxide)


def figure_name(key):
    keyword, _, oxide = key
    name = FIGURES.get(keyword, keyword)
    return f"{name}, {oxide}" if oxide and oxide != "OXIDE1" else name


def short(text):
    return text.rstrip("0").rstrip(".") if "." in text else text


def count(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [border]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="abstract of the released block")
    parser.add_argument("--current", required=True, help="abstract of this build")
    parser.add_argument("--macro", default="rast")
    parser.add_argument("--labels", nargs=2, default=["released", "current"], metavar=("RELEASED", "CURRENT"))
    parser.add_argument("--command", required=True, help="command that regenerates the output")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    released = read_antennas(args.released, args.macro)
    current = read_antennas(args.current, args.macro)

    # A pin missing on one side is a changed interface, not a changed figure.
    only_released = sorted(set(released) - set(current), key=pin_order)
    only_current = sorted(set(current) - set(released), key=pin_order)
    if only_released or only_current:
        for names, path in ((only_released, args.current), (only_current, args.released)):
            if names:
                print(f"{path}: no PIN {', '.join(names[:8])}{' and more' if len(names) > 8 else ''}"
                      f" ({count(len(names), 'pin')})", file=sys.stderr)
        return 1

    rows = []
    changed_pins = 0
    for pin in sorted(current, key=pin_order):
        keys = sorted(set(released[pin]) | set(current[pin]), key=figure_order)
        changes = [key for key in keys
                   if (released[pin].get(key) or (None,))[0] != (current[pin].get(key) or (None,))[0]]
        if changes:
            changed_pins += 1
        for key in changes:
            before = released[pin].get(key)
            after = current[pin].get(key)
            rows.append([pin, key[1] or "any", figure_name(key),
                         short(before[1]) if before else "none", short(after[1]) if after else "none"])

    out = [f".. Generated by ``{args.command}`` (scripts/antenna_changes.py) from two abstracts.",
           ".. Edit the script or the abstracts, not this file.", ""]
    total = len(current)
    if not rows:
        out.append(f"No antenna figure of the {total} pins differs between {args.labels[0]} and {args.labels[1]}.")
    else:
        out.append(f"{changed_pins} of {total} pins differ, in {count(len(rows), 'figure')}.")
        out += [""] + simple_table(["pin", "layer", "figure", args.labels[0], args.labels[1]], rows)
    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"{changed_pins} of {total} pins differ, in {count(len(rows), 'figure')}: {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
