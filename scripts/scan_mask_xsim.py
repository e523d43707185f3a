#!/usr/bin/env python3
"""Four-state capture simulation of the routed netlist against the scan mask file."""

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

from scan_masks import SRAM_CELL, SRAM_OUTPUT, Netlist, crossing_receivers, read_crossings, read_masks, reference
from scan_shift import read_chains

SHIFT_PERIOD_NS = 40
AT_SPEED_PERIOD_NS = 7.50
FLOP_CELL = re.compile(r"^sg13g2_s?df\w+$")

# Every pattern is shifted in once for each of three captures: one clk pulse, a
# launch and a capture pulse of clk at speed, and one pulse of both clocks together.
SCENARIOS = ["capture", "launch_capture", "both_clocks"]


def testbench(flops, unknown_nets, chains, patterns, seed):
    longest = max(chain["length"] for chain in chains)
    half = SHIFT_PERIOD_NS // 2
    at_speed_half = AT_SPEED_PERIOD_NS / 2
    lines = [
        "`timescale 1ns/10ps",
        "module scan_mask_xsim_tb;",
        "",
        "  logic clk = 1'b0;",
        "  logic pclk = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic [7:0] scan_in = '0;",
        "  wire [7:0] scan_out;",
        "  logic vtx_valid = 1'b0;",
        "  logic [143:0] vtx_data = '0;",
        "  logic frag_ready = 1'b0;",
        "  logic apb_psel = 1'b0;",
        "  logic apb_penable = 1'b0;",
        "  logic apb_pwrite = 1'b0;",
        "  logic [11:0] apb_paddr = '0;",
        "  logic [31:0] apb_pwdata = '0;",
        "  wire vtx_ready;",
        "  wire frag_valid;",
        "  wire [95:0] frag_data;",
        "  wire [31:0] apb_prdata;",
        "  wire apb_pready;",
        "  wire apb_pslverr;",
        "",
        "  // test mode throughout, both resets inactive",
        "  rast dut (",
        "    .clk(clk), .rst_n(1'b1), .pclk(pclk), .presetn(1'b1),",
        "    .vtx_valid(vtx_valid), .vtx_data(vtx_data), .vtx_ready(vtx_ready),",
        "    .frag_valid(frag_valid), .frag_data(frag_data), .frag_ready(frag_ready),",
        "    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),",
        "    .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),",
        "    .scan_en(scan_en), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)",
        "  );",
        "",
        "  // SRAM outputs unknown",
        "  initial begin",
        *[f"    force dut.{net} = 1'bx;" for net in unknown_nets],
        "  end",
        "",
        "  // xorshift, so that every simulator loads the same patterns",
        f"  bit [31:0] state = 32'd{seed};",
        "",
        "  function automatic bit [31:0] next_random();",
        "    state ^= state << 13;",
        "    state ^= state >> 17;",
        "    state ^= state << 5;",
        "    return state;",
        "  endfunction",
        "",
        "  int unknown = 0;",
        "",
        "  task automatic note(input string scenario, input int pattern, input string name, input logic q);",
        "    if ($isunknown(q)) begin",
        "      unknown++;",
        "      $display(\"scan mask xsim: %s %0d unknown %s\", scenario, pattern, name);",
        "    end",
        "  endtask",
        "",
        "  task automatic survey(input string scenario, input int pattern);",
        "    unknown = 0;",
    ]
    lines += [f"    note(scenario, pattern, \"{name}\", dut.{reference(name)}.Q);" for name in flops]
    lines += [
        "    $display(\"scan mask xsim: %s %0d done, %0d unknown\", scenario, pattern, unknown);",
        "  endtask",
        "",
        "  // both clocks shift, so the pclk chain loads too",
        "  task automatic load();",
        "    scan_en = 1'b1;",
        f"    repeat ({longest}) begin",
        f"      #{half // 2} scan_in = next_random();",
        f"      #{half - half // 2} clk = 1'b1; pclk = 1'b1;",
        f"      #{half} clk = 1'b0; pclk = 1'b0;",
        "    end",
        "  endtask",
        "",
        "  // known values at the functional inputs while capturing",
        "  task automatic drive_inputs();",
        "    vtx_valid = next_random();",
        "    vtx_data = {next_random(), next_random(), next_random(), next_random(), next_random()};",
        "    frag_ready = next_random();",
        "    apb_psel = next_random();",
        "    apb_penable = next_random();",
        "    apb_pwrite = next_random();",
        "    apb_paddr = next_random();",
        "    apb_pwdata = next_random();",
        "  endtask",
        "",
        "  task automatic capture(input string scenario);",
        f"    #{half} scan_en = 1'b0;",
        "    drive_inputs();",
        f"    #{half};",
        "    case (scenario)",
        "      \"capture\": begin",
        f"        clk = 1'b1; #{half} clk = 1'b0;",
        "      end",
        "      \"launch_capture\": begin",
        f"        clk = 1'b1; #{at_speed_half} clk = 1'b0; #{at_speed_half};",
        f"        clk = 1'b1; #{at_speed_half} clk = 1'b0;",
        "      end",
        "      \"both_clocks\": begin",
        f"        clk = 1'b1; pclk = 1'b1; #{half} clk = 1'b0; pclk = 1'b0;",
        "      end",
        "    endcase",
        f"    #{half};",
        "  endtask",
        "",
        "  initial begin",
        f"    for (int pattern = 0; pattern < {patterns}; pattern++) begin",
    ]
    for scenario in SCENARIOS:
        lines += [
            "      load();",
            f"      survey(\"load\", pattern);",
            f"      capture(\"{scenario}\");",
            f"      survey(\"{scenario}\", pattern);",
        ]
    lines += [
        "    end",
        "    $display(\"scan mask xsim: finished\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def read_log(path, patterns):
    """{scenario: {flop: patterns in which it ended unknown}} and the number of surveys done."""
    unknown = {scenario: {} for scenario in ["load", *SCENARIOS]}
    surveys = 0
    finished = False
    for line in open(path):
        match = re.match(r"scan mask xsim: (\w+) (\d+) unknown (\S+)$", line.strip())
        if match:
            unknown[match.group(1)].setdefault(match.group(3), set()).add(int(match.group(2)))
        elif re.match(r"scan mask xsim: \w+ \d+ done", line):
            surveys += 1
        elif line.strip() == "scan mask xsim: finished":
            finished = True
    complete = finished and surveys == 2 * len(SCENARIOS) * patterns
    return unknown, complete


def compare(masks, unknown, receivers):
    """Problems of the mask file against the simulation, and a table of figures."""
    problems = []
    rows = []
    capture = set(masks["capture"])
    # A receiver may take a changing source's value in the same pulse, so it can end unknown only with its source.
    follows = {flop for flop, (_, sources) in receivers.items() if capture & set(sources)}
    allowed = {
        "capture": capture,
        "launch_capture": set(masks["launch_capture"]),
        "both_clocks": capture | follows,
    }
    for scenario in SCENARIOS:
        seen = set(unknown[scenario])
        missing = sorted(seen - allowed[scenario])
        for flop in missing[:20]:
            problems.append(f"{scenario}: {flop} ended unknown and is not in the mask list")
        if len(missing) > 20:
            problems.append(f"{scenario}: {len(missing) - 20} more flops ended unknown outside the mask list")
        if allowed[scenario] and not seen:
            problems.append(f"{scenario}: no flop ended unknown, so the SRAM outputs never reached the flops")
        rows.append((scenario, len(seen), len(allowed[scenario]), len(allowed[scenario] - seen), len(missing)))
    loaded = sorted(unknown["load"])
    if loaded:
        problems.append(f"load: {len(loaded)} flops were unknown after shifting, first {loaded[0]}")

    listed = set(masks["crossing"])
    expected = set(receivers)
    if listed != expected:
        for flop in sorted(listed - expected)[:10]:
            problems.append(f"crossing: {flop} is listed but receives no crossing of the report")
        for flop in sorted(expected - listed)[:10]:
            problems.append(f"crossing: {flop} receives a crossing of the report and is not listed")
    return problems, rows


def drop_flop(path, section, flop, copy):
    """Copy of the mask file without one flop of one section, its count lowered to match."""
    lines = Path(path).read_text().splitlines()
    current = None
    kept = []
    for line in lines:
        words = line.split()
        if words and words[0] == "section":
            current = words[1]
            if current == section:
                line = f"section {section} {int(words[2]) - 1}"
        elif current == section and line.strip() == flop:
            continue
        kept.append(line)
    Path(copy).write_text("\n".join(kept) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--masks", required=True, help="mask file written by scan_masks.py")
    parser.add_argument("--chains", required=True, help="scan chain file of the netlist")
    parser.add_argument("--crossings", required=True, help="crossings.tsv of the sign-off crossing check")
    parser.add_argument("--mode", default="shift", help="mode of the crossing report that holds test_mode at 1")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models for the simulator")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files} (a file list) and {top} in it")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--patterns", type=int, default=128, help="scan loads for each of the three captures")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", choices=["capture", "launch_capture", "crossing"],
                        help="test mode: drop one flop from that section of a copy of the mask file, in a capture "
                             "section one that the simulation shows unknown; exits 0 when the check catches it")
    args = parser.parse_args()

    absent = [path for path in (args.netlist, args.masks, args.chains, args.crossings) if not Path(path).is_file()]
    if absent:
        print(f"scan mask xsim: {', '.join(absent)} missing")
        print("scan mask xsim failed")
        return 1

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    masks = read_masks(args.masks)
    netlist = Netlist(args.netlist)
    chains = sorted(read_chains(args.chains), key=lambda chain: chain["index"])
    flops = sorted(name for name, (cell, _) in netlist.instances.items() if FLOP_CELL.match(cell))

    # sources of the mask file against the netlist's SRAMs
    sources = {}
    for name, (cell, connections) in netlist.instances.items():
        if cell == SRAM_CELL:
            nets = connections.get(SRAM_OUTPUT, [])
            for i, net in enumerate(nets):
                sources[f"{name}/{SRAM_OUTPUT}[{len(nets) - 1 - i}]"] = net
    problems = []
    if set(masks["sources"]) != set(sources):
        problems.append(f"sources: the mask file lists {len(masks['sources'])} pins, the netlist has "
                        f"{len(sources)} {SRAM_OUTPUT} pins, {len(set(masks['sources']) ^ set(sources))} differ")
    listed = {name for chain in chains for name in chain["members"]}
    if listed != set(flops):
        problems.append(f"chains: {len(set(flops) - listed)} flops in no chain, {len(listed - set(flops))} listed flops "
                        "not in the netlist")
    for section in ("capture", "launch_capture", "crossing"):
        strangers = sorted(set(masks[section]) - set(flops))
        if strangers:
            problems.append(f"{section}: {len(strangers)} names are no flop of the netlist, first {strangers[0]}")
    if problems:
        for problem in problems:
            print(f"scan mask xsim: {problem}")
        print("scan mask xsim failed")
        return 1

    receivers = crossing_receivers(read_crossings(args.crossings, args.mode), flops)
    unknown_nets = sorted({netlist.reference(net) for net in sources.values() if not net.startswith("1'b")})
    bench = work / "scan_mask_xsim_tb.sv"
    bench.write_text(testbench(flops, unknown_nets, chains, args.patterns, args.seed))
    file_list = work / "files.f"
    file_list.write_text("\n".join([*[str(Path(m).resolve()) for m in args.models],
                                    str(Path(args.netlist).resolve()), str(bench)]) + "\n")
    command = args.simulator.format(files=shlex.quote(str(file_list)), top="scan_mask_xsim_tb")
    longest = max(chain["length"] for chain in chains)
    print(f"scan mask xsim: {len(flops)} flops, {len(unknown_nets)} SRAM output nets unknown, "
          f"{args.patterns} patterns of {longest} shift cycles for each capture")
    log = work / "sim.log"
    with open(log, "w") as output:
        status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    unknown, complete = read_log(log, args.patterns)
    if status != 0 or not complete:
        print(f"scan mask xsim: the simulation did not finish (exit {status}, log {log})")
        print("scan mask xsim failed")
        return 1

    masks_path = args.masks
    dropped = None
    if args.inject:
        if args.inject == "crossing":
            candidates = sorted(masks["crossing"])
        else:
            candidates = sorted(set(unknown[args.inject]) & set(masks[args.inject]))
        if not candidates:
            print(f"scan mask xsim: no flop of {args.inject} can be dropped")
            return 1
        dropped = candidates[0]
        masks_path = work / f"masks_without_{args.inject}.txt"
        drop_flop(args.masks, args.inject, dropped, masks_path)
        masks = read_masks(masks_path)
        print(f"scan mask xsim: test input, {dropped} dropped from {args.inject}")

    problems, rows = compare(masks, unknown, receivers)
    print(f"scan mask xsim: {'scenario':<16} {'unknown':>8} {'listed':>8} {'known':>8} {'missing':>8}")
    for scenario, seen, allowed, known, missing in rows:
        print(f"scan mask xsim: {scenario:<16} {seen:>8} {allowed:>8} {known:>8} {missing:>8}")
    print(f"scan mask xsim: crossing receivers listed {len(masks['crossing'])}, in the report {len(receivers)}, "
          f"unknown after the pulse of both clocks {len(set(unknown['both_clocks']) & set(receivers))}")
    for problem in problems:
        print(f"scan mask xsim: {problem}")
    passed = not problems
    print(f"scan mask xsim {'passed' if passed else 'failed'}")
    if args.inject:
        caught = any(problem.startswith(f"{args.inject}: {dropped} ") for problem in problems)
        print(f"scan mask xsim: test input {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
