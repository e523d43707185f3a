14 Release 1.1 layout and its sign-off
======================================

The project's checkout at commit 291f79a (the later commit 7b585fa adds the
model check to CI only) ran ``make eco`` (synthesis and the layout to GDS
with its ECO stage, 3 minutes 45 seconds, 8 threads) and then
``make signoff SIGNOFF_FLAGS=--record``: the whole ``signoff run
signoff/rast.toml --record`` in both modes at all three corners, the
project's own checks and the named-risk report. It took 28 minutes 55
seconds and ended SIGNOFF PASS (31 checks passed; rebuilt, levels and
record not applicable). runs/signoff.csv is the record that it wrote.

The layout is release 1.0's outline and pins with the 1.1 netlist: the
frozen check found 0 changes to outline, pins, pin order and the eight
SRAMs' places against flow/released/rast_1.0.def, and the floorplan check
held die, core, pins and SRAMs to the same file, with 55.68% placed and
56.52% routed under the 57% ceiling of run 13. The GDS has SHA-256
5115cb64...319d91bd; the extra DRC decks of run 15 read this file.

================================ ====================== ======================
figure                           run 11 (1.0, f658074)  run 14 (1.1, 291f79a)
================================ ====================== ======================
setup slack, func slow / typ /   +0.430 / +2.811 /      +0.404 / +2.759 /
fast (ns)                        +3.564                 +3.526
hold slack, func fast / typ /    +0.071 / +0.140 /      +0.013 / +0.069 /
slow (ns)                        +0.218                 +0.187
shift setup slow / hold fast     +21.26 / +0.085        +21.39 / +0.078
(ns)
die (um)                         2220.48 x 1716.12      the same (3,810,610 um2,
                                                        goal at most 3,812,000)
utilization, netlist / placed /  52.0% / 53.7% / 54.5%  54.0% / 55.7% / 56.5%
routed
cells synthesized / logic /      80,962 / 76,649 /      84,724 / 79,003 /
placed                           91,542                 96,008
wire length                      5.16 m                 5.33 m
IR drop VDD / VSS                0.149% / 0.175%        0.147% / 0.217%
                                 (2.10 mV)              (2.61 mV)
power, workload                  40.35 mW (clock 6.57)  42.87 mW (clock 7.42)
clock latency / skew (clk, slow) 1.86 / 0.182 ns        2.02 / 0.157 ns
port skew                        0.060 ns               0.049 ns
own clock check, clk skew        0.177 / 0.078 ns       0.192 / 0.069 ns
slow / fast
mutants                          30 of 30, control 20   30 of 30, control 20
                                 of 20                  of 20; no survivor
coverage lines / branches        99.84% / 99.38%        99.84% / 99.39%
faults planted                   none                   9 of 9 caught
rtl points on random cycles      827 of 26,382          921 of 28,344
DRC main decks / LVS / router    0 / clean / 0          0 / clean / 0
bench: fragments a cycle /       0.969 / 3 / 38         0.969 / 3 / 37
fetch latency / setup cycles
================================ ====================== ======================

Figures that moved past the record's tolerance (2%, or 2% of the period
for a slack) from run 11, and why:

- synthesized cells +4.6%, cell area +5.9%, placed cells +4.9%, wire
  length +3.4%, timed endpoints +8.1% (52,844) and excepted endpoints
  +8.1% (17,550): the 1.1 planes, mostly in setup (28-bit rounding in
  both directions, the shift-add, twelve difference-plane registers) and
  the interpolator's wider Q and P; the excepted endpoints are scan inputs
  of the added flops.
- power +6.2% (clock +12.8%): the 654 added registers' clock pins (8,656
  against 8,002) and the larger setup switching on the workload.
- setup cycles 38 to 37: 24 attribute products instead of 36.
- IR drop on VSS 0.175% to 0.217%: the worst point moved to an
  interpolator clock leaf at (2195, 1021); still 7.2% of the 3% limit.

Hold at the fast corner fell to +0.013 ns (0.058 ns, within the
tolerance): its worst path is setup's write data into SRAM A_DIN[7], the
same kind of path as 1.0's worst hold (+0.071 ns, an SRAM data input); the
hold repair left it at that margin.
The named-risk report (``make risk-paths``): worst setup +0.403 ns (setup,
into a moved cofactor register), traverser loop +0.516, fetch request
+0.690, SRAM read to the read register +1.551, read register to the
interpolator +1.955 and to the traverser +4.395, vertex inputs +1.423,
frag_ready +2.025, fragment outputs +3.010, crossings +7.130/+5.403; worst
hold +0.013 at SRAM data input, then the fragment outputs +0.114.

Own checks: floorplan and scan pass; scan shift through all eight chains
(1,289 cycles at 40 ns, 140,160 checks, no error); the four-state reset
check finds no unknown on the RTL or the placed netlist (3 seeds each);
clock tree within 10% of the period; no shape on TopMetal2 or TopVia2.
