47 Release 2.2, clean build of both outlines
============================================

A clone of 760baae in a new, empty folder, with build/ linked to a new,
empty folder and an empty HOME, one step after another; the sign-offs ran
alone but for the extra DRC decks of run 46 in the working build.

Layouts and hand-off (10:55 to 11:22)
-------------------------------------

``make synth``, ``make eco`` (5 minutes, one ECO round) and
``make eco-compact`` (4 minutes, two rounds) gave the working build's GDS
bit for bit:

=========== ==================================================================
outline     GDS (SHA-256)
=========== ==================================================================
released    e13e33970b78a4974f0074247d6b935fdb9312dbb45d7a50d5e55dd7cdd7f8bf
compact     d523fecb1dead4474862f4f2c86b1dc61fbde269faaf09694c3f2615249b5818
=========== ==================================================================

so the density and extra DRC runs of run 46 hold for these GDS.
``make handoff-check`` and its compact twin: the views of both outlines,
0 faults (the abstract with TopMetal1 obstructed outside its supply pin
shapes: 177 rectangles around 174 pin shapes released, 165 around 162
compact), 300 of 300
port groups each (SDCs within 0.003 and 0.006 ns, models within 0.012 and
0.016 ns), 117.5 MHz SDC 78 of 78 each. Chain files: 8 chains, 8,315 flops;
mask files: sources 512, capture 256, launch and capture 2,741, crossing
70, in both outlines. ``make handoff-check-test`` refused all five bad
inputs in both outlines, the abstract with one TopMetal1 obstruction taken
out among them (``FAIL LEF: TopMetal1 is open at (0.0, 0.0) to (25.08,
1.64)``). ``make trial-route`` and its twin: 347 of 347 pins reached in
both tops of each outline, overflow 0, 0 violations, nothing on TopMetal1
or TopMetal2. ``make recip-test``: 8,388,608 divisors, 0 mismatches.

The hand-off tables (``make handoff-tables``) came out different from the
committed doc/handoff_timing.rst and doc/handoff_timing_compact.rst, which
760baae still held from release 2.1: the models changed with the fill.
They were committed from this build afterwards (the commit that records
this run).

Sign-offs (from 11:53)
----------------------

``make signoff "SIGNOFF_FLAGS=--release -j 8"`` and its compact twin:
each a whole sign-off under the release bars (eight cores, to keep the
memory within the machine's beside the extra DRC decks of run 46), then
the own checks, the timing and power with the fill and the named risks on
the fill's parasitics.

=============================== ==================== ====================
figure                          released             compact
=============================== ==================== ====================
verdict (--release)             SIGNOFF PASS rast,   SIGNOFF PASS
                                32 checks            rast-compact, 32
setup, func, slow (sign-off)    +0.291               +0.190
hold, worst mode, fast          +0.082               +0.085
setup, shift, slow              +14.956              +14.347
power (sign-off)                43.716 mW            42.975 mW
IR drop, worst rail             0.234%               0.204%
die, utilization                3,810,610 um2,       3,234,486 um2,
                                56.74%               66.65%
setup / hold with the fill      +0.056 / +0.090      +0.046 / +0.095
power without / with fill       38.208 / 38.820 mW   37.477 / 37.955 mW
fill's cost, power with it      +0.612, 44.328 mW    +0.478, 43.453 mW
named risks with the fill:      +0.910 / +0.588 /    +0.129 / +0.254 /
fetch request / SRAM read /     +0.078               +0.051
traverser loop
=============================== ==================== ====================

The record check passed within 2% of runs/signoff.csv in both. The own
checks passed in both: floorplan and scan, scan shift (267,693 checks, 0
errors), the four-state mask check (256 / 2,673 and 256 / 2,735 unknown
flops of the capture and launch-and-capture lists, none unlisted), reset,
clocks and GDS layers (0 shapes on TopMetal2 and TopVia2). The compact
outline's power with the fill's cost, 43.453 mW, meets its goal of at most
43.70 mW by 0.25 mW; the sign-off alone reads 42.975 mW.

``make signoff-117p5`` and its twin (the sign-off's seven timing checks
with clk at 8.51 ns): all pass, setup +1.301 / +1.199 ns and hold +0.082 /
+0.085 ns without the fill; the timing with the fill at 8.51 ns (``make
fill-timing CLK_PERIOD=8.51``, working build, same GDS) reads setup +1.066
/ +1.056 ns and hold +0.090 / +0.095 ns. ``make checks-test`` and its twin:
every own check refused its bad inputs (scan shift three, reset two, mask
check three, clock tree two, GDS layers one, floorplan check its faults).
``make congestion-map-test-compact`` refused both bad guide files. All
steps ended with status 0 (10:55 to 13:18); ``git status`` showed only the
two regenerated hand-off tables.

CI
--

``HOME= sh -c .ci/run`` in a clone of 760baae: passed in 593 s (the
model's short check, lock, design, bench, mutants and coverage, placement
of both outlines, the equivalence check of the placed netlist, the early
checks and both floorplan checks), and in a clone of e954b5c, which adds
this record and the README's figures, in 505 s.
