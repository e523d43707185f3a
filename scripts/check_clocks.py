#!/usr/bin/env python3
"""Clock insertion delay and skew of the whole tree, per clock and corner, on the routed layout."""

import argparse
import math
import os
import subprocess
import sys
from pathlib import Path

SKEW_SHARE = 0.10
TCL = Path(__file__).with_suffix(".tcl")


def run_corner(name, libraries, args, work):
    """Start the timer for one corner; returns the process and its arrival file."""
    arrivals = work / f"{name}.tsv"
    environment = dict(os.environ,
                       CHECK_LEF=" ".join(str(Path(lef).resolve()) for lef in args.lef),
                       CHECK_LIBERTY=" ".join(str(Path(lib).resolve()) for lib in libraries),
                       CHECK_DEF=str(Path(args.def_path).resolve()),
                       CHECK_SPEF=str(Path(args.spef).resolve()),
                       CHECK_SDC=str(Path(args.sdc).resolve()),
                       CHECK_ARRIVALS=str(arrivals),
                       CHECK_INJECT=args.inject or "")
    log = open(work / f"{name}.log", "w")
    command = [args.openroad, "-no_init", "-threads", str(args.threads), "-exit", str(TCL)]
    return subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=work), arrivals


def read_arrivals(path):
    periods, pins = {}, []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "pin":
            pins.append((fields[1], fields[2], fields[3], fields[4]))
    return periods, pins


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e6 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="parasitics extracted from it")
    parser.add_argument("--sdc", required=True, help="constraints of the layout, functional mode")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=LIB,LIB",
                        help="a corner and its Liberty files")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=2, help="threads of each corner's run; the corners run side by side")
    parser.add_argument("--inject", choices=["cut", "late"],
                        help="test mode: cut one leaf buffer of clk, or make it 30 times slower; exits 0 when the check catches it")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    corners = []
    for entry in args.corner:
        name, libraries = entry.split("=", 1)
        corners.append((name, libraries.split(",")))

    # Both corners side by side. They read the same extraction, which the flow makes
    # with the kit's one set of nominal rules, so only the cells change between them.
    runs = [(name, *run_corner(name, libraries, args, work)) for name, libraries in corners]
    failures = []
    results = []
    for name, process, arrivals in runs:
        if process.wait() != 0 or not arrivals.exists():
            failures.append(f"{name}: the timer failed, see {work / (name + '.log')}")
            continue
        results.append((name, *read_arrivals(arrivals)))
        for line in open(work / f"{name}.log"):
            if line.startswith("test input"):
                print(f"clock tree: {name}: {line.strip()}")

    # insertion delay and skew by clock, from the late arrivals
    rows = []
    for corner, periods, pins in results:
        unknown = [pin for pin, clocks, late, early in pins if not clocks or number(late) is None or number(early) is None]
        for pin in unknown[:5]:
            failures.append(f"{corner}: no clock arrival at {pin}")
        if len(unknown) > 5:
            failures.append(f"{corner}: {len(unknown) - 5} more register clock pins without a clock arrival")
        for clock, period in sorted(periods.items()):
            late = [number(l) for pin, clocks, l, e in pins if clocks.split(",")[0] == clock and pin not in unknown]
            early = [number(e) for pin, clocks, l, e in pins if clocks.split(",")[0] == clock and pin not in unknown]
            if not late:
                failures.append(f"{corner}: clock {clock} reaches no register")
                continue
            skew = max(late) - min(late)
            limit = SKEW_SHARE * period
            rows.append((clock, corner, len(late), min(late), sum(late) / len(late), max(late), skew,
                         max(late) - min(early), limit))
            if skew > limit:
                failures.append(f"{corner}: {clock} skew {skew:.3f} ns is over {limit:.3f} ns")

    print(f"clock tree, arrival at register clock pins in ns, late; 'spread' is the latest late less the earliest "
          f"early; the skew limit is {SKEW_SHARE:.0%} of the period")
    print(f"{'clock':6} {'corner':6} {'pins':>5} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7} {'spread':>7} {'limit':>7}")
    for clock, corner, count, low, mean, high, skew, spread, limit in sorted(rows):
        print(f"{clock:6} {corner:6} {count:5d} {low:7.3f} {mean:7.3f} {high:7.3f} {skew:7.3f} {spread:7.3f} {limit:7.3f}")
    for failure in failures:
        print(f"clock tree: {failure}")
    print("clock tree check " + ("passed" if not failures else "failed"))
    if args.inject:
        caught = len(results) == len(corners) and bool(failures)
        print(f"clock tree: test input {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
