#!/usr/bin/env python3
"""Four-state reset simulation: no control output of rast may be unknown after reset."""

import argparse
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

CLK_PERIOD_NS = 7.50
PCLK_PERIOD_NS = 25.0
RESET_NS = 75.0
CONTROL_OUTPUTS = {"clk": ["vtx_ready", "frag_valid"], "pclk": ["apb_pready", "apb_pslverr"]}

# APB accesses after reset: (write, byte address, data)
ACCESSES = [
    (0, 0x000, 0),
    (1, 0x00C, 0x1234_5678),
    (0, 0x00C, 0),
    (0, 0x004, 0),
    (1, 0x004, 0x1),
    (0, 0x008, 0),
    (0, 0x010, 0),
    (0, 0x040, 0),
]


def vertex(x, y, w, z, u, v, fog):
    return (x & 0xFFFFFF) | (y & 0xFFFFFF) << 24 | (w & 0xFFFFFF) << 48 | z << 72 | u << 96 | v << 112 | fog << 128


# bin open at tile (0, 0), one triangle of about 300 pixels, bin close
BEATS = [
    1 << 136,
    vertex(4, 4, 1, 0x100000, 0x1000, 0x2000, 0x10),
    vertex(30, 6, 1, 0x200000, 0x3000, 0x1000, 0x40),
    vertex(8, 28, 1, 0x300000, 0x2000, 0x4000, 0x80),
    2 << 136,
]


def testbench(seed):
    """Both resets from an unknown start, then register accesses and one small bin."""
    generator = random.Random(seed)
    # Both resets fall before the first edge of either clock, while every flop is still
    # unknown. The 75 ns that follow hold exactly three pclk edges (12.5, 37.5 and 62.5 ns).
    assert_at = 0.1
    clk_start = round(assert_at + generator.uniform(0.1, CLK_PERIOD_NS), 3)
    beats = "\n".join(f"    beats[{i}] = 144'h{beat:036x};" for i, beat in enumerate(BEATS))
    accesses = "\n".join(f"        apb_access(1'b{write}, 12'h{address:03x}, 32'h{data:08x});"
                         for write, address, data in ACCESSES)
    checks = []
    for clock, outputs in CONTROL_OUTPUTS.items():
        for output in outputs:
            checks.append(f"  always @(negedge {clock}) if (watching) expect_known(\"{output}\", {output});")
    return f"""`timescale 1ns/1ps
module reset_xsim_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;
  logic vtx_valid;
  logic [143:0] vtx_data;
  logic vtx_ready;
  logic frag_valid;
  logic [95:0] frag_data;
  logic frag_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  rast dut (.*);

  // clocks, with a random phase between them
  initial begin
    #{clk_start};
    forever #{CLK_PERIOD_NS / 2} clk = ~clk;
  end

  always #{PCLK_PERIOD_NS / 2} pclk = ~pclk;

  // unknown outputs, sampled in the middle of every cycle of their own clock
  bit watching = 1'b0;
  int checked = 0;
  int cycles = 0;
  int unknown = 0;
  int accesses = 0;
  int markers = 0;
  int fragments = 0;
  int errors = 0;

  task automatic expect_known(input string name, input logic value);
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $display("reset xsim: %s is %b at %0t ps", name, value, $realtime);
    end
  endtask

{chr(10).join(checks)}

  always @(negedge clk) if (watching) cycles++;

  // fragment beats
  always @(negedge clk) begin
    if (watching && frag_valid === 1'b1 && frag_ready === 1'b1) begin
      fragments++;
      if (frag_data[95] === 1'b1) markers++;
    end
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    bit done;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      done = apb_pready === 1'b1;
      @(posedge pclk);
      waited++;
    end while (!done && waited < 64);
    if (!done) begin
      errors++;
      $display("reset xsim: access to %h never completed", address);
    end
    accesses++;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  logic [143:0] beats [{len(BEATS)}];

  initial begin
{beats}

    // unknown inputs until both resets are asserted
    rst_n = 1'bx;
    presetn = 1'bx;
    vtx_valid = 1'bx;
    vtx_data = 'x;
    frag_ready = 1'bx;
    apb_psel = 1'bx;
    apb_penable = 1'bx;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
    #{assert_at};

    // both resets for the minimum length, inputs idle
    rst_n = 1'b0;
    presetn = 1'b0;
    vtx_valid = 1'b0;
    vtx_data = '0;
    frag_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    #1;
    watching = 1'b1;
    #{RESET_NS - 1};
    rst_n = 1'b1;
    presetn = 1'b1;

    // idle, then register accesses beside one bin of vertex beats
    repeat (20) @(posedge pclk);
    fork
      begin
{accesses}
      end
      begin
        bit taken;
        for (int i = 0; i < {len(BEATS)}; i++) begin
          @(posedge clk);
          vtx_valid <= 1'b1;
          vtx_data <= beats[i];
          do begin
            @(negedge clk);
            taken = vtx_ready === 1'b1;
            @(posedge clk);
          end while (!taken);
          vtx_valid <= 1'b0;
        end
      end
    join
    fork
      wait (markers > 0);
      repeat (5000) @(posedge clk);
    join_any
    repeat (200) @(posedge clk);

    if (markers == 0) begin
      errors++;
      $display("reset xsim: the bin close never came out");
    end
    $display("reset xsim: %0d clk cycles, %0d samples, %0d unknown, %0d accesses, %0d fragments",
             cycles, checked, unknown, accesses, fragments);
    if (unknown == 0 && errors == 0) $display("reset xsim passed");
    else $error("reset xsim failed");
    $finish;
  end

endmodule
"""


def drop_reset(source, signal, work):
    """Copy of an RTL file in which the reset branch no longer assigns one signal."""
    lines = Path(source).read_text().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(signal)}\s*<=\s*[^;]*;\s*$")
    for number, line in enumerate(lines):
        if assignment.match(line) and any(re.search(r"if\s*\(\s*!\s*\w*rst_n", earlier) for earlier in lines[max(0, number - 8):number]):
            del lines[number]
            copy = work / Path(source).name
            copy.write_text("".join(lines))
            return copy, number + 1
    raise SystemExit(f"reset xsim: no reset assignment of {signal} in {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="+", required=True, help="RTL files in order, or a netlist")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models for the simulator")
    parser.add_argument("--simulator", required=True,
                        help="simulator command with {files} (a file list) and {top} in it")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--label", default="rtl", help="name of this run")
    parser.add_argument("--seed", type=int, default=1, help="phase of the clocks and of the reset")
    parser.add_argument("--drop-reset", metavar="FILE:SIGNAL",
                        help="test mode: take SIGNAL out of the reset branch in a copy of FILE; exits 0 when the check catches it")
    args = parser.parse_args()

    work = (Path(args.work) / args.label).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sources = [str(Path(source).resolve()) for source in args.sources]
    if args.drop_reset:
        name, signal = args.drop_reset.split(":")
        position = [Path(source).name for source in sources].index(Path(name).name)
        copy, line = drop_reset(sources[position], signal, work)
        sources[position] = str(copy)
        print(f"reset xsim: test input, {signal} has no reset in {Path(name).name} (line {line} taken out)")

    bench = work / "reset_xsim_tb.sv"
    bench.write_text(testbench(args.seed))
    file_list = work / "files.f"
    file_list.write_text("\n".join([*[str(Path(model).resolve()) for model in args.models], *sources, str(bench)]) + "\n")
    command = args.simulator.format(files=shlex.quote(str(file_list)), top="reset_xsim_tb")
    log = work / "sim.log"
    with open(log, "w") as output:
        status = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    report = [line for line in open(log) if line.startswith("reset xsim")]
    print(f"reset xsim ({args.label}, seed {args.seed}):")
    print("".join(f"  {line}" for line in report), end="")
    passed = status == 0 and any(line.strip() == "reset xsim passed" for line in report)
    if not passed:
        print(f"reset xsim failed (simulator exit {status}, log {log})")
    if args.drop_reset:
        # The test input must be caught by the bench, which then prints its summary.
        caught = not passed and any(re.match(r"reset xsim: \d+ clk cycles", line) for line in report)
        print(f"reset xsim: test input {'caught' if caught else 'NOT caught'}")
        return 0 if caught else 1
    return 0 if passed else 1

if __name__ == "__main__":
    sys.exit(main())
