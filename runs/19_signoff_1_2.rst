19 Release 1.2 layout and its sign-off
======================================

The layout of run 18 (the 1.1 RTL with the 1.2 constraints of b0e2e01,
clk at 7.50 ns) in the working build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` at commit b0e2e01: the whole ``signoff run
signoff/rast.toml --record`` in both modes at all three corners, the
project's own checks and the named-risk report. It took 22 minutes 33
seconds and ended SIGNOFF PASS (31 checks passed; rebuilt, levels and
record not applicable). runs/signoff.csv is the record that it wrote. The
GDS has SHA-256 8a309943...abf80c280; the extra DRC decks of run 20 read
this file. ``make signoff-117p5`` then timed the same layout with clk at
8.51 ns (the 117.5 MHz row below).

Excerpt of the run (the verdict lines)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  bench        16 of 16 items passed, 91 s
    PASS  antenna      1 of 1 items passed, 103 s
    PASS  placement    3 of 3 items passed, 110 s
    PASS  crossings    8 of 8 items passed, 159 s
    PASS  equiv        6 of 6 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 174 s
    PASS  grid         7 of 7 items passed, 200 s
    PASS  parasitics   3 of 3 items passed, 206 s
    PASS  electrical   19 of 19 items passed, 206 s
    PASS  slack        39 of 39 items passed, 216 s
    PASS  corners      12 of 12 items passed, 223 s
    PASS  macros       7 of 7 items passed, 229 s
    PASS  frozen       4 of 4 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 357 s
    PASS  constrained  19 of 19 items passed, 364 s
    PASS  clocks       16 of 16 items passed, 364 s
    PASS  exceptions   3 of 3 items passed, 365 s
    PASS  sdc          21 of 21 items passed, 365 s
    PASS  gatesim      24 of 24 items passed, 388 s
    PASS  power        4 of 4 items passed, 433 s
    PASS  routing      6 of 6 items passed, 477 s
    PASS  ir           2 of 2 items passed, 708 s
    PASS  lvs          10 of 10 items passed, 877 s
    PASS  drc          3 of 3 items passed, 945 s
    PASS  rtl          7 of 7 items passed, 980 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 224 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rast: 31 passed; not applicable: rebuilt, levels, record

The frozen check found 0 changes to outline, pins, pin order and the eight
SRAMs' places against flow/released/rast_1.0.def; the floorplan check held
die, core, pins and SRAMs to the same file, with 56.62% placed and 57.22%
routed under the ceiling of 59% that run 18 set.

================================ ====================== ======================
figure                           run 14 (1.1, 8.51 ns)  run 19 (1.2, 7.50 ns)
================================ ====================== ======================
setup slack, func slow / typ /   +0.404 / +2.759 /      +0.246 / +1.992 /
fast (ns)                        +3.526                 +2.678
hold slack, func fast / typ /    +0.013 / +0.069 /      +0.096 / +0.190 /
slow (ns)                        +0.187                 +0.342
shift setup slow / hold fast     +21.39 / +0.078        +21.82 / +0.096
(ns)
die (um)                         2220.48 x 1716.12      the same (3,810,610 um2,
                                                        goal at most 3,812,000)
utilization, netlist / placed /  54.0% / 55.7% / 56.5%  54.4% / 56.6% / 57.2%
routed
cells synthesized / logic /      84,724 / 79,003 /      86,574 / 84,054 /
placed                           96,008                 98,846
wire length                      5.33 m                 5.44 m
IR drop VDD / VSS                0.147% / 0.217%        0.189% / 0.209%
                                 (2.61 mV)              (2.26 / 2.51 mV)
power, workload                  42.87 mW (clock 7.42)  48.98 mW (clock 8.25)
clock latency / skew (clk, slow) 2.02 / 0.157 ns        1.86 / 0.200 ns
port skew                        0.049 ns               0.113 ns
own clock check, clk skew        0.192 / 0.069 ns       0.208 / 0.087 ns
slow / fast
mutants                          30 of 30, control 20   30 of 30, control 20
                                 of 20                  of 20; no survivor
coverage lines / branches        99.84% / 99.39%        99.84% / 99.39%
faults planted                   9 of 9 caught          9 of 9 caught
rtl points on random cycles      921 of 28,344          917 of 28,344
DRC main decks / LVS / router    0 / clean / 0          0 / clean / 0
bench: fragments a cycle /       0.969 / 3 / 37         0.969 / 3 / 37
fetch latency / setup cycles
================================ ====================== ======================

The logic-cell figures are the sign-off's own count of the synthesized
netlist, buffers and ties aside (bar 99,000).

Figures that moved past the record's tolerance (2%, or 2% of the period
for a slack) from run 14, and why:

- period 8.51 to 7.50 ns: the grade. The bounds of the crossings and
  resets follow it (max_delays 48.51 to 47.5 ns), and the bench's
  workload ends at 96,026 ns instead of 108,932 ns in the same cycles.
- setup slack +0.404 to +0.246 ns (0.158 ns, past 2% of 7.50 ns): the
  period is 1.01 ns shorter, and the layout's repair at 7.50 ns won back
  all but 0.16 ns of it. The worst path is setup's write data again
  (u_setup.step[2] to wr_data[12]).
- power +14.2% (clock +11.2%): clk runs 13.5% faster on the same
  workload; energy per workload is about the same (4.94 uJ).
- synthesized cells +2.2% (setup +974, interpolator +624, traverser
  +253), logic cells +6.4% and placed cells +3.0%, wire length +2.0%: the
  shorter period, which synthesis meets with more and faster logic in
  place of about 3,200 of its buffers, and the layout's repair with
  larger gates and more buffers.
- IR drop on VDD 0.147% to 0.189%: the power above, with the worst point
  now beside the vertex pins at (484, 1705); still 6.3% of the 3% limit.
- port skew 0.049 to 0.113 ns: the register nearest the mean moved; the
  window is 0.5 ns.

Hold at the fast corner rose to +0.096 ns: its worst path is now a scan
path in the control counters (u_ctrl.cycles[11] to cycles[12]); 1.1's
worst, setup's write data into an SRAM data input, is no longer the
worst.

The named-risk report (``make risk-paths``, on the sign-off's
parasitics) gives the same figures as run 18, from the same layout:
worst setup +0.245 ns (setup's write data), traverser loop +0.350, pop
+0.372, descend +0.449, push +0.515, gates +0.430, fetch request +0.830,
SRAM read to the read register +0.658, read register to the interpolator
+1.406 and to the traverser +3.151, vertex inputs +0.763, vtx_ready
+2.390, frag_ready +1.614, fragment outputs +2.286, crossings
+6.087/+3.260; worst hold +0.096 (control counters' scan path), then the
traverser's stack scan path +0.103 and vertex inputs +0.104.

With ef736fa in place, ``make eco`` on this unchanged layout took 1
second and ran no stage (review row G4); before it, ``make signoff`` had
run the finish stage and the ECO again, with the same GDS as result.

Own checks: floorplan and scan pass; scan shift through all eight chains
(1,289 cycles at 40 ns, 140,160 checks, no error); the four-state reset
check finds no unknown on the RTL or the placed netlist (3 seeds each);
clock tree within 10% of the period (clk skew 0.208 ns slow, limit 0.75);
no shape on TopMetal2 or TopVia2.

117.5 MHz row
-------------

``make signoff-117p5`` ran ``signoff run signoff/rast.toml -D
clk_period=8.51 --only corners,parasitics,slack,clocks,electrical,
constrained,exceptions --out build/signoff-117p5`` on the same layout, in
4 minutes 46 seconds: the seven checks passed (SIGNOFF PARTIAL, as for
any --only run), in both modes at all three corners.

================================ ========== ========== ==========
clk at 8.51 ns                   slow       typical    fast
================================ ========== ========== ==========
setup, functional (ns)           +1.256     +3.002     +3.688
hold, functional (ns)            +0.342     +0.190     +0.096
setup, shift (ns)                +21.824    +22.612    +23.030
hold, shift (ns)                 +0.342     +0.190     +0.096
================================ ========== ========== ==========

The sdc check is left out of this run: it holds the shortest period to
design.json's target, 7.50 ns, and so fails at 8.51 ns by design (run 18
showed it failing on that item alone, 20 of 21 items passing). The same
constraints pass it at 7.50 ns above. Hold and shift figures do not depend
on the clk period.
