#!/usr/bin/env python3
"""Resistance of each cut layer of a technology LEF, as LAYER OHMS pairs on one line."""

import argparse
import sys


def read_cut_resistance(path):
    """{layer: ohms per cut} of every cut layer, in the LEF's order."""
    resistance, layer, is_cut = {}, None, False
    for line in open(path):
        text = line.split("#", 1)[0]
        words = text.replace(";", " ").split()
        if not words:
            continue
        # A layer's definition opens without a semicolon, unlike a layer inside a VIA.
        if words[0] == "LAYER" and len(words) == 2 and ";" not in text and layer is None:
            layer, is_cut = words[1], False
        elif layer and words[0] == "END" and words[1:] == [layer]:
            if is_cut and layer not in resistance:
                raise SystemExit(f"{path}: cut layer {layer} has no RESISTANCE")
            layer = None
        elif layer and words[0] == "TYPE":
            is_cut = words[1:] == ["CUT"]
        elif layer and is_cut and words[0] == "RESISTANCE":
            resistance[layer] = float(words[1])
    if not resistance:
        raise SystemExit(f"{path}: no cut layer with a RESISTANCE")
    return resistance


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF")
    args = parser.parse_args()
    print(" ".join(f"{layer} {ohms:g}" for layer, ohms in read_cut_resistance(args.lef).items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
