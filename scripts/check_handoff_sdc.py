#!/usr/bin/env python3
"""Port slack under the hand-off SDCs against the project's own, and of the timing models against the netlist,
in plain timer sessions on the hand-off views."""

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

TCL = Path(__file__).resolve().parent.parent / "flow" / "handoff" / "port_slack.tcl"
RESET_TCL = Path(__file__).resolve().parent / "reset_slack.tcl"
PERIOD_SHARE = 0.02
READS_FILES = re.compile(r"(^|[\s\[{;])(source|include|read_\w+|open|exec|file|glob|load)(?=\s|$|\])")
ABSOLUTE_PATH = re.compile(r"(^|[\s\[{\"=])(/|~)")
# the timer's warnings and errors, such as an object that matches nothing
WARNING = re.compile(r"^(Warning|Error)\b")
REFERENCE_PIN = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
DECLARATION = re.compile(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;")
MODEL_TOP = "rast_model"
# The resets are bounded by a max delay that ignores clock latency, while a model
# arc holds the capture clock's insertion delay. The model comparison takes them
# per port and clock from reset_slack.tcl instead, counted from the capture clock.
MODEL_SKIPS = {"resets"}
MIN_CHECK = {"recovery": "removal", "setup": "hold"}


def stand_alone(path):
    """Lines of a hand-off SDC that read a file or name an absolute path."""
    faults = []
    for number, line in enumerate(open(path), 1):
        if line.lstrip().startswith("#"):
            continue
        if READS_FILES.search(line):
            faults.append(f"{path}:{number}: reads a file: {line.strip()}")
        elif ABSOLUTE_PATH.search(line):
            faults.append(f"{path}:{number}: absolute path: {line.strip()}")
    return faults


def port_budgets(handoff, output):
    """The hand-off SDC with its budgets counted from the clock ports, which the model's arcs start from."""
    text = REFERENCE_PIN.sub("", Path(handoff).read_text())
    if "-reference_pin" in text:
        raise SystemExit(f"{handoff}: a -reference_pin is left after removing them")
    Path(output).write_text(text)


def model_top(netlist, output):
    """A top with the block's ports and one instance of the model."""
    ports, names = [], []
    with open(netlist) as stream:
        inside = False
        for line in stream:
            if re.match(r"\s*module\s+rast\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = DECLARATION.match(line)
            if match:
                ports.append(f"  {match.group(1)} {match.group(2) or ''}{match.group(3)};")
                names.append(match.group(3))
            elif ports and line.strip():
                break
    if not ports:
        raise SystemExit(f"{netlist}: no ports of rast")
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    Path(output).write_text(f"module {MODEL_TOP} ({', '.join(names)});\n" + "\n".join(ports) +
                            f"\n  rast u_model (\n    {connections});\nendmodule\n")


def run_session(job, args):
    mode, corner, kind, sdc = job
    work = Path(args.work)
    name = f"{mode}_{corner}_{kind}"
    slacks = work / f"{name}.tsv"
    resets = work / f"{name}_resets.tsv"
    log = work / f"{name}.log"
    slacks.unlink(missing_ok=True)
    resets.unlink(missing_ok=True)
    timed_resets = kind in ("netlist", "model")
    libraries, spef = args.corners[corner]
    netlist = work / "model_top.v" if kind == "model" else Path(args.netlist)
    environment = dict(os.environ, CORNER_LIBS=" ".join(libraries), CORNER_SPEF=str(Path(spef).resolve()),
                       NETLIST=str(netlist.resolve()), TOP=MODEL_TOP if kind == "model" else "rast",
                       TIMING_MODEL=str(Path(args.models.get((mode, corner), "")).resolve()),
                       CHECK_SDC=str(Path(sdc).resolve()), SDC_KIND=kind, SLACKS=str(slacks.resolve()),
                       RESET_SLACKS=str(resets.resolve()))
    start = time.time()
    with open(log, "w") as stream:
        script = RESET_TCL if timed_resets else TCL
        status = subprocess.call([args.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                 env=environment, stdout=stream, stderr=subprocess.STDOUT, cwd=work)
    faults = []
    if status != 0:
        faults.append(f"{log}: the timer ended with status {status}")
    inside = False
    others = 0
    for line in open(log):
        if line.startswith("constraints begin"):
            inside = True
        elif line.startswith("constraints end"):
            inside = False
        elif line.startswith("Error") or (inside and WARNING.match(line)):
            faults.append(f"{log}: {line.strip()}")
        elif WARNING.match(line):
            others += 1
    summary = f"{time.time() - start:.0f} s, {others} warnings outside the SDC"
    if not slacks.exists() or (timed_resets and not resets.exists()):
        faults.append(f"{log}: wrote no slacks")
        return job, None, faults, summary
    periods, port_slacks = read_slacks(slacks)
    return job, (periods, port_slacks, read_resets(resets) if timed_resets else {}), faults, summary


def read_slacks(path):
    periods, slacks = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "clock":
            periods[fields[1]] = float(fields[2])
        elif fields[0] == "slack":
            group, clock, delay, slack, start, end = fields[1:7]
            slacks[(group, delay)] = (clock, None if slack == "none" else float(slack), start, end)
    return periods, slacks


def read_resets(path):
    """Per reset group: capture clock, loads timed, worst slack from the capture clock, its check, min paths."""
    resets = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "reset":
            continue
        group, clock, delay = fields[1:4]
        entry = resets.setdefault(group, {"clock": clock})
        if delay == "max":
            loads, slack, role, end = fields[4:8]
            entry.update(loads=int(loads), slack=None if slack == "none" else float(slack), role=role, end=end)
        else:
            entry["holds"] = int(fields[4])
    return resets


def text(slack):
    return "none" if slack is None else f"{slack:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--handoff", action="append", required=True, metavar="MODE=SDC", help="hand-off SDC of a mode")
    parser.add_argument("--project", action="append", required=True, metavar="MODE=SDC",
                        help="the project's own SDC of the same mode")
    parser.add_argument("--spef", action="append", required=True, metavar="CORNER=SPEF", help="hand-off parasitics")
    parser.add_argument("--liberty", action="append", required=True, metavar="CORNER=LIB", help="the kit's Liberty")
    parser.add_argument("--model", action="append", default=[], metavar="MODE/CORNER=LIB",
                        help="hand-off timing model, timed against the netlist under the mode's hand-off SDC")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs and slacks")
    parser.add_argument("--report", help="the table, also written here")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=4, help="sessions side by side, one thread each")
    parser.add_argument("--only", action="append", metavar="CORNER", help="time these corners alone")
    args = parser.parse_args()

    def pairs(items):
        found = {}
        for item in items:
            key, _, path = item.partition("=")
            found.setdefault(key, []).append(path)
        return found

    spefs, libraries = pairs(args.spef), pairs(args.liberty)
    args.corners = {corner: ([str(Path(library).resolve()) for library in libraries.get(corner, [])], paths[0])
                    for corner, paths in spefs.items() if not args.only or corner in args.only}
    if not args.corners:
        parser.error("no corner to time")
    for corner, (found, _) in args.corners.items():
        if not found:
            parser.error(f"no Liberty for the {corner} corner")
    handoffs, projects = pairs(args.handoff), pairs(args.project)
    if handoffs.keys() != projects.keys():
        parser.error("every mode needs a hand-off and a project SDC")
    modes = {mode: (handoffs[mode][0], projects[mode][0]) for mode in handoffs}
    args.models = {}
    for key, paths in pairs(args.model).items():
        mode, _, corner = key.partition("/")
        if mode not in modes:
            parser.error(f"the model {paths[0]} is of a mode without an SDC")
        if corner in args.corners:
            args.models[(mode, corner)] = paths[0]
    modelled = sorted({mode for mode, _ in args.models})
    for mode in modelled:
        for corner in args.corners:
            if (mode, corner) not in args.models:
                parser.error(f"the {mode} mode has no model at the {corner} corner")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    faults = []
    for handoff, _ in modes.values():
        faults += stand_alone(handoff)

    jobs = [(mode, corner, kind, sdc) for mode, (handoff, project) in modes.items() for corner in args.corners
            for kind, sdc in (("handoff", handoff), ("project", project))]
    if modelled:
        model_top(args.netlist, work / "model_top.v")
    for mode in modelled:
        ports = work / f"{mode}_ports.sdc"
        port_budgets(modes[mode][0], ports)
        jobs += [(mode, corner, kind, ports) for corner in args.corners for kind in ("netlist", "model")]
    results = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for job, result, session_faults, summary in pool.map(lambda job: run_session(job, args), jobs):
            print(f"{job[0]} {job[1]} {job[2]}: {summary}", file=sys.stderr)
            results[job[:3]] = result
            faults += session_faults

    # Each row holds a hand-off view to its reference: the hand-off SDC to the project's
    # on the netlist (sdc), or the timing model to the netlist under the same SDC (model).
    # A model's rows end with the resets, per port and capture clock.
    lines = ["mode   corner views group            check     hand-off reference     diff  limit",
             "------ ------ ----- ---------------- -------- --------- --------- -------- ------"]
    rows = [(mode, corner, "sdc", "handoff", "project") for mode in modes for corner in args.corners]
    rows += [(mode, corner, "model", "model", "netlist") for mode in modelled for corner in args.corners]
    passed = failed = untimed = 0
    loads = {}

    def compare(label, got, reference, limit, kind, reference_kind):
        nonlocal passed, failed
        if got is None and reference is None:
            difference, verdict = None, "ok"
        elif got is None or reference is None:
            difference, verdict = None, "FAIL"
        else:
            difference = got - reference
            verdict = "ok" if abs(difference) <= limit + 5e-7 else "FAIL"
        lines.append(f"{label} {text(got):>9} {text(reference):>9} {text(difference):>8} {limit:6.3f}  {verdict}")
        if verdict == "ok":
            passed += 1
        elif difference is None:
            failed += 1
            missing, found = (kind, reference_kind) if got is None else (reference_kind, kind)
            faults.append(f"{' '.join(label.split())}: the {found} session has a path, the {missing} session none")
        else:
            failed += 1
            faults.append(f"{' '.join(label.split())}: {text(got)} ns against {text(reference)} ns, "
                          f"more than {limit:.3f} ns apart")

    for mode, corner, views, kind, reference_kind in rows:
        checked, against = results.get((mode, corner, kind)), results.get((mode, corner, reference_kind))
        if checked is None or against is None:
            continue
        periods = against[0]
        for (group, delay), (clock, reference, _, _) in against[1].items():
            if views == "model" and group in MODEL_SKIPS:
                continue
            got = checked[1].get((group, delay), (clock, None))[1]
            check = "setup" if delay == "max" else "hold"
            compare(f"{mode:6} {corner:6} {views:5} {group:16} {check:8}", got, reference,
                    PERIOD_SHARE * periods[clock], kind, reference_kind)
        if views != "model":
            continue
        for group in list(against[2]) + [group for group in checked[2] if group not in against[2]]:
            reset, model_reset = against[2].get(group, {}), checked[2].get(group, {})
            clock = reset.get("clock") or model_reset["clock"]
            role = reset.get("role") if reset.get("role") in MIN_CHECK else "setup"
            loads.setdefault(mode, []).append((group, reset.get("loads", 0), role))
            compare(f"{mode:6} {corner:6} {views:5} {group:16} {role:8}", model_reset.get("slack"),
                    reset.get("slack"), PERIOD_SHARE * periods[clock], kind, reference_kind)

            # Removal stays untimed only while neither session finds a path that the hold cut should remove.
            label = f"{mode:6} {corner:6} {views:5} {group:16} {MIN_CHECK[role]:8}"
            timed = [f"the {name} session " + ("gave no figure" if entry.get("holds") is None else "times it")
                     for name, entry in ((kind, model_reset), (reference_kind, reset)) if entry.get("holds") != 0]
            if timed:
                failed += 1
                lines.append(f"{label} {'-':>9} {'-':>9} {'-':>8} {'-':>6}  FAIL")
                faults.append(f"{' '.join(label.split())}: {' and '.join(timed)}, while the SDC should cut hold "
                              f"at the resets")
            else:
                untimed += 1
                lines.append(f"{label} {'none':>9} {'none':>9} {'-':>8} {'-':>6}  untimed (the SDC cuts hold at the resets)")
    for mode, groups in loads.items():
        seen = dict((group, (count, role)) for group, count, role in groups)
        lines.append(f"reset loads, {mode}: " + ", ".join(f"{group} {count} ({role})" for group, (count, role) in seen.items()))
    table = "\n".join(lines)
    print(table)
    if args.report:
        Path(args.report).write_text(table + "\n")
    if len(results) != len(jobs) or None in results.values():
        faults.append("a session gave no slacks")
    for fault in faults:
        print(fault, file=sys.stderr)
    print(f"port groups: {passed} passed, {failed} failed, {untimed} untimed (removal at the resets)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
