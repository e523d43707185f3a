"""Power and IR drop with the metal fill: the sign-off's figures plus the fill's measured cost."""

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


def rail_drops(report, path):
    """Worst static drop of each rail, as the sign-off's IR check gives it."""
    try:
        items = report["checks"]["ir"]["items"]
    except KeyError:
        sys.exit(f"{path} holds no IR check (checks.ir.items)")
    drops = {}
    for item in items:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"(\S+) % \(at most (\S+)\), (\S+) mV at ", item.get("text", ""))
        if not match:
            sys.exit(f"{path}: unread IR item {name}: {item.get('text')!r}")
        percent, limit, millivolts = map(float, match.groups())
        drops[name.removeprefix("drop/")] = (percent, millivolts, limit)
    if not drops:
        sys.exit(f"{path} holds no drop/RAIL item in its IR check")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--with", dest="filled", required=True, help="power.txt with the fill")
    parser.add_argument("--without", required=True, help="power.txt with the fill taken out")
    parser.add_argument("--max-mw", type=float, help="fail where the power with the fill is above this")
    parser.add_argument("--target-mw", type=float, help="a target that is reported against, never failed")
    parser.add_argument("--target-name", default="target", help="what the target is, for the report")
    parser.add_argument("--no-ir", action="store_true", help="for a run without an IR check: no drop is scaled")
    args = parser.parse_args()

    with open(args.signoff) as stream:
        report = json.load(stream)
    try:
        signoff_mw = report["checks"]["power"]["figures"]["power_mw"]["value"]
    except KeyError:
        sys.exit(f"{args.signoff} holds no power figure")
    drops = {} if args.no_ir else rail_drops(report, args.signoff)

    filled = read_figures(args.filled)
    bare = read_figures(args.without)
    cost = filled["power"] - bare["power"]
    total = signoff_mw + cost
    print(f"without fill {bare['power']:.3f} mW (switching {bare['switching']:.3f})")
    print(f"with fill    {filled['power']:.3f} mW (switching {filled['switching']:.3f})")
    print(f"fill's cost  {cost:+.3f} mW")
    print(f"sign-off     {signoff_mw:.3f} mW, with the fill's cost {total:.3f} mW")

    # The drop follows the current drawn, so the sign-off's worst drop is
    # scaled by the ratio of the powers.
    scale = total / signoff_mw
    if args.no_ir:
        print("IR drop not scaled: this run has no IR check")
    for rail, (percent, millivolts, limit) in sorted(drops.items()):
        print(f"IR drop {rail}  sign-off {percent:.4f} % ({millivolts:.2f} mV), with the fill's cost "
              f"{percent * scale:.4f} % ({millivolts * scale:.2f} mV), at most {limit:g} %")

    if args.target_mw is not None:
        margin = total - args.target_mw
        verdict = f"missed by {margin:.3f} mW" if margin > 0 else "met"
        print(f"{args.target_name} {args.target_mw:.2f} mW {verdict}")
    if args.max_mw is not None:
        if total > args.max_mw:
            sys.exit(f"power with the fill's cost {total:.3f} mW is over the bar of {args.max_mw:.2f} mW")
        print(f"bar {args.max_mw:.2f} mW met with {args.max_mw - total:.3f} mW to spare")


if __name__ == "__main__":
    main()
