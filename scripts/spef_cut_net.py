"""A copy of a SPEF with the capacitance of one net scaled, a bad input for the slew comparison."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("net", help="the net's name, without the SPEF's escapes")
    parser.add_argument("scale", type=float)
    options = parser.parse_args()

    key = None
    inside = False
    section = None
    scaled = 0
    with open(options.spef) as stream:
        for line in stream:
            if key is None and line[:1] == "*" and line[1:2].isdigit():
                index, name = line.split(None, 1)
                if name.strip().replace("\\", "") == options.net:
                    key = index
            elif line.startswith("*D_NET"):
                fields = line.split()
                inside = fields[1] == key or fields[1].replace("\\", "") == options.net
                if inside:
                    line = f"*D_NET {fields[1]} {float(fields[2]) * options.scale:g}\n"
                    scaled += 1
            elif inside and line.startswith("*"):
                section = line.split()[0]
                inside = section != "*END"
            elif inside and section == "*CAP" and line.strip():
                fields = line.split()
                fields[-1] = f"{float(fields[-1]) * options.scale:g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            sys.stdout.write(line)
    if scaled < 2:
        sys.exit(f"{options.spef} holds no capacitance of net {options.net}")


if __name__ == "__main__":
    main()
