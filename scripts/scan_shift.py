#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed or routed netlist."""

import argparse
import random
import re
import shlex
import subprocess
import sys
from pathlib import Path

SHIFT_PERIOD_NS = 40
SNAPSHOTS = 16
SCAN_CELL = re.compile(r"^sg13g2_sdf\w+$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


HEADER = ("in", "out", "clock", "edge", "length", "inversions")


def read_chains(path):
    """Chains of the scan chain file, each with its flops and their scan input pins in shift order."""
    chains = []
    for number, line in enumerate(open(path), start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            fields = dict(zip(words[2::2], words[3::2]))
            if len(words) != 2 + 2 * len(HEADER) or set(fields) != set(HEADER):
                raise ValueError(f"{path}:{number}: a chain header needs {', '.join(HEADER)}")
            chains.append({"index": int(words[1]), "in": fields["in"], "out": fields["out"], "clock": fields["clock"],
                           "edge": fields["edge"], "length": int(fields["length"]),
                           "inversions": int(fields["inversions"]), "members": [], "pins": []})
        elif not chains or len(words) != 3 or words[0] != str(len(chains[-1]["members"]) + 1):
            raise ValueError(f"{path}:{number}: expected position {len(chains[-1]['members']) + 1 if chains else 1}, "
                             f"a flop and its scan input pin")
        else:
            chains[-1]["members"].append(words[1])
            chains[-1]["pins"].append(words[2])
    if not chains:
        raise ValueError(f"{path} holds no chain")
    return chains


def split_statements(text):
    """The netlist's statements, each with its offset."""
    for match in re.finditer(r"[^;]*;", text):
        yield match.start(), match.group(0)


def scan_connections(text):
    """Instance name to (statement offset, statement, {pin: net}) for every scan flop."""
    flops = {}
    for offset, statement in split_statements(text):
        match = INSTANCE.match(statement.rstrip(";"))
        if not match or not SCAN_CELL.match(match.group(1)):
            continue
        name = match.group(2).lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        flops[name] = (offset, statement, pins)
    return flops


def rewire(text, flops, changes):
    """Copy of the netlist with the SCD input of some flops moved to other nets."""
    edits = []
    for name, net in changes.items():
        offset, statement, _ = flops[name]
        new = re.sub(r"\.SCD\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", lambda _: f".SCD({net} )", statement)
        edits.append((offset, statement, new))
    for offset, old, new in sorted(edits, reverse=True):
        text = text[:offset] + new + text[offset + len(old):]
    return text


def middle_of_longest(chains):
    chain = max(chains, key=lambda c: c["length"])
    middle = len(chain["members"]) // 2
    return chain, middle


def inject(kind, text, flops, chains):
    """Break the longest chain in its middle, leaving the chain file as it is."""
    chain, middle = middle_of_longest(chains)
    before, first, second, after = chain["members"][middle - 1:middle + 3]
    q = {name: flops[name][2]["Q"] for name in (before, first, second)}
    if kind == "skip":
        changes = {second: q[before]}
        note = f"chain {chain['index']}: {first} skipped"
    else:
        changes = {second: q[before], first: q[second], after: q[first]}
        note = f"chain {chain['index']}: {first} and {second} swapped"
    return rewire(text, flops, changes), note


def swap_listed(path, chains, copy):
    """Copy of the chain file with two neighbours in the middle of the longest chain swapped."""
    chain, middle = middle_of_longest(chains)
    first, second = chain["members"][middle:middle + 2]
    lines = open(path).read().splitlines()
    header = next(number for number, line in enumerate(lines) if line.split()[:2] == ["chain", str(chain["index"])])
    for offset, name in ((middle + 1, second), (middle + 2, first)):
        position, _, pin = lines[header + offset].split()
        lines[header + offset] = f"{position} {name} {pin}"
    copy.write_text("\n".join(lines) + "\n")
    return {first, second}, f"chain {chain['index']}: {first} and {second} swapped in the chain file"


def sequence(state, length):
    """Maximal-length sequence of x^16 + x^14 + x^13 + x^11 + 1.

    A flop that sits d places from its listed position shows the sum of the
    sequence and its shift by d, which is the same sequence shifted again, and
    that is never 0 in 16 running bits. Sixteen snapshots of every flop
    therefore catch any skipped, extra or misplaced flop.
    """
    bits = []
    for _ in range(length):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def escaped(name):
    return f"\\{name} "


def testbench(chains, cycles, patterns):
    """Shift the patterns into every scan_in, watch every scan_out, and read every flop in the last cycles."""
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  logic clk = 1'b0;",
        "  logic [7:0] scan_in = '0;",
        "  wire [7:0] scan_out;",
        "  int errors = 0;",
        "  int checked = 0;",
        "",
        "  // unused functional ports",
        "  wire vtx_ready;",
        "  wire frag_valid;",
        "  wire [95:0] frag_data;",
        "  wire [31:0] apb_prdata;",
        "  wire apb_pready;",
        "  wire apb_pslverr;",
        "",
        "  // both clocks at the shift period, resets released",
        "  rast dut (",
        "    .clk(clk), .rst_n(1'b1), .pclk(clk), .presetn(1'b1),",
        "    .vtx_valid(1'b0), .vtx_data(144'd0), .vtx_ready(vtx_ready),",
        "    .frag_valid(frag_valid), .frag_data(frag_data), .frag_ready(1'b1),",
        "    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'd0), .apb_pwdata(32'd0),",
        "    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),",
        "    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)",
        "  );",
        "",
        f"  always #{SHIFT_PERIOD_NS // 2} clk = ~clk;",
        "",
        "  // patterns, bit k enters before edge k",
    ]
    for chain in chains:
        bits = "".join(str(bit) for bit in reversed(patterns[chain["index"]]))
        lines.append(f"  localparam logic [CYCLES-1:0] PATTERN_{chain['index']} = {cycles}'b{bits};")
    lines += [
        "",
        "  task automatic expect_bit(input string what, input int k, input logic seen, input logic wanted);",
        "    checked++;",
        "    if (seen !== wanted) begin",
        "      errors++;",
        "      if (errors <= 20) $display(\"scan shift: %s after edge %0d is %b, expected %b\", what, k, seen, wanted);",
        "    end",
        "  endtask",
        "",
        "  // before edge k, the scan input of flop i of a chain holds bit k + 1 - i",
        "  task automatic check_inputs(input int k);",
    ]
    for chain in chains:
        for position, (name, pin) in enumerate(zip(chain["members"], chain["pins"]), start=1):
            lines.append(f"    expect_bit(\"{name} {pin}\", k - 1, dut.{escaped(name)}.{pin}, "
                         f"PATTERN_{chain['index']}[k + 1 - {position}]);")
    lines += [
        "  endtask",
        "",
        "  // after edge k, flop i of a chain holds bit k + 1 - i",
        "  task automatic check_flops(input int k);",
    ]
    for chain in chains:
        for position, name in enumerate(chain["members"], start=1):
            lines.append(f"    expect_bit(\"{name}\", k, dut.{escaped(name)}.Q, "
                         f"PATTERN_{chain['index']}[k + 1 - {position}]);")
    lines += [
        "  endtask",
        "",
        "  initial begin",
        "    for (int k = 0; k < CYCLES; k++) begin",
        "      @(negedge clk);",
    ]
    for chain in chains:
        lines.append(f"      {chain['in']} = PATTERN_{chain['index']}[k];")
    lines += [
        f"      #{SHIFT_PERIOD_NS // 4};",
        f"      if (k >= CYCLES - {SNAPSHOTS}) check_inputs(k);",
        "      @(posedge clk);",
        f"      #{SHIFT_PERIOD_NS // 4};",
        "",
        "      // the last flop of a chain of length L reaches scan_out",
    ]
    for chain in chains:
        index, length, port = chain["index"], chain["length"], chain["out"]
        lines.append(f"      if (k + 1 >= {length}) expect_bit(\"{port}\", k, {port}, PATTERN_{index}[k + 1 - {length}]);")
    lines += [
        f"      if (k >= CYCLES - {SNAPSHOTS}) check_flops(k);",
        "    end",
        "",
        "    $display(\"scan shift: %0d checks, %0d errors\", checked, errors);",
        "    if (errors == 0) $display(\"scan shift passed\");",
        "    else $error(\"scan shift failed\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="placed or routed Verilog netlist")
    parser.add_argument("--chains", required=True, help="scan chain file traced from the netlist")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models for the simulator")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files} (a file list) and {top} in it")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--inject", choices=["skip", "swap", "file-swap"],
                        help="test mode: skip one flop, or swap two, in a copy of the netlist, or swap two in a copy "
                             "of the chain file; exits 0 when the check catches it")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        chains = sorted(read_chains(args.chains), key=lambda c: c["index"])
    except (ValueError, OSError) as error:
        print(f"scan shift: {error}")
        print("scan shift failed")
        return 1
    text = open(args.netlist).read()
    flops = scan_connections(text)

    swapped = set()
    if args.inject == "file-swap":
        listed = work / "chains_file-swap.txt"
        swapped, note = swap_listed(args.chains, chains, listed)
        chains = sorted(read_chains(listed), key=lambda c: c["index"])
        print(f"scan shift: test input, {note}")

    # chain file against the netlist
    problems = []
    for chain in chains:
        if len(chain["members"]) != chain["length"]:
            problems.append(f"chain {chain['index']} lists {len(chain['members'])} flops, its header {chain['length']}")
        missing = [name for name in chain["members"] if name not in flops]
        if missing:
            problems.append(f"chain {chain['index']}: {len(missing)} flops not in the netlist, first {missing[0]}")
        unwired = [f"{name} {pin}" for name, pin in zip(chain["members"], chain["pins"])
                   if name in flops and pin not in flops[name][2]]
        if unwired:
            problems.append(f"chain {chain['index']}: {len(unwired)} scan input pins not in the netlist, first {unwired[0]}")

        # The bench shifts on the rising edge of both clocks and expects every
        # bit unchanged at every flop and at scan_out.
        if chain["edge"] != "rise" or chain["inversions"] % 2:
            problems.append(f"chain {chain['index']} shifts on the {chain['edge']} edge with {chain['inversions']} "
                            f"inversions; the bench takes rising edges and an even count")
        for port, bus in ((chain["in"], "scan_in"), (chain["out"], "scan_out")):
            if not re.fullmatch(rf"{bus}\[[0-7]\]", port):
                problems.append(f"chain {chain['index']} names {port}, no bit of {bus}")
    ports = [chain[end] for chain in chains for end in ("in", "out")]
    if len(set(ports)) != len(ports):
        problems.append("two chains share a scan port")
    listed = {name for chain in chains for name in chain["members"]}
    unlisted = sorted(set(flops) - listed)
    if unlisted:
        problems.append(f"{len(unlisted)} scan flops are in no chain, first {unlisted[0]}")
    if problems:
        for problem in problems:
            print(f"scan shift: {problem}")
        print("scan shift failed")
        return 1

    netlist = Path(args.netlist).resolve()
    if args.inject in ("skip", "swap"):
        broken, note = inject(args.inject, text, flops, chains)
        netlist = work / f"netlist_{args.inject}.v"
        netlist.write_text(broken)
        print(f"scan shift: test input, {note}")

    # patterns longer than the longest chain
    longest = max(chain["length"] for chain in chains)
    cycles = longest + 4 * SNAPSHOTS
    generator = random.Random(args.seed)
    patterns = {chain["index"]: sequence(generator.randrange(1, 1 << 16), cycles) for chain in chains}

    bench = work / "scan_shift_tb.sv"
    bench.write_text(testbench(chains, cycles, patterns))
    file_list = work / "files.f"
    file_list.write_text("\n".join([*[str(Path(m).resolve()) for m in args.models], str(netlist), str(bench)]) + "\n")
    command = args.simulator.format(files=shlex.quote(str(file_list)), top="scan_shift_tb")
    print(f"scan shift: {len(chains)} chains of up to {longest} flops, {cycles} cycles at {SHIFT_PERIOD_NS} ns")
    log = work / (f"sim_{args.inject}.log" if args.inject else "sim.log")
    with open(log, "w") as output:
        status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    report = [line for line in open(log) if line.startswith("scan shift")]
    print("".join(report), end="")
    passed = status == 0 and any(line.strip() == "scan shift passed" for line in report)
    if not passed:
        print(f"scan shift failed (simulator exit {status}, log {log})")
    if args.inject:
        # The test input must be caught by the bench's own comparisons, not by a failed build,
        # and a swap in the chain file only at the two flops swapped.
        caught = not passed and any(re.match(r"scan shift: \d+ checks, [1-9]\d* errors", line) for line in report)
        if swapped:
            named = [line for line in report if " after edge " in line]
            caught = caught and all(line.split()[2] in swapped for line in named)
        print(f"scan shift: test input {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
