"""Power with the metal fill: the sign-off's figure plus the fill's measured cost."""

import argparse
import json
import re
import sys


def read_figures(path):
    with open(path) as stream:
        text = stream.read()
    match = re.fullmatch(r"power_mw (\S+) internal_mw (\S+) switching_mw (\S+) leakage_mw (\S+)\n", text)
    if not match:
        sys.exit(f"{path}: unread power line: {text!r}")
    return dict(zip(("power", "internal", "switching", "leakage"), map(float, match.groups())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--with", dest="filled", required=True, help="power.txt with the fill")
    parser.add_argument("--without", required=True, help="power.txt with the fill taken out")
    args = parser.parse_args()

    with open(args.signoff) as stream:
        report = json.load(stream)
    try:
        signoff_mw = report["checks"]["power"]["figures"]["power_mw"]["value"]
    except KeyError:
        sys.exit(f"{args.signoff} holds no power figure")
    filled = read_figures(args.filled)
    bare = read_figures(args.without)
    cost = filled["power"] - bare["power"]
    print(f"without fill {bare['power']:.3f} mW (switching {bare['switching']:.3f})")
    print(f"with fill    {filled['power']:.3f} mW (switching {filled['switching']:.3f})")
    print(f"fill's cost  {cost:+.3f} mW")
    print(f"sign-off     {signoff_mw:.3f} mW, with the fill's cost {signoff_mw + cost:.3f} mW")


if __name__ == "__main__":
    main()
