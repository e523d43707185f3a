56 Release 2.4, clean build of both outlines
============================================

A clone of f462abc in a new, empty folder, with build/ linked to a new,
empty folder and an empty HOME, one step after another. The sign-offs
waited until the working build's density runs had ended (memory).

Layouts and hand-off (23:41 to 00:15)
-------------------------------------

``make synth``, ``make eco`` (4.6 minutes, one ECO round) and ``make
eco-compact`` (5.0 minutes, one round) gave the working build's GDS bit
for bit:

=========== ==================================================================
outline     GDS (SHA-256)
=========== ==================================================================
released    95c692dd401889ab04781723a73ae05de4cd85c1d585ba48a4498849469c2e0d
compact     17d62dcc23165ddc835c9a5295245f5fe9e0769120b72233736610b8b4bf92b1
=========== ==================================================================

so the density and extra DRC runs of run 55 hold for these GDS. ``make
handoff-check`` and its compact twin: 324 of 324 port groups each with 24
removal rows untimed, 117.5 MHz SDC 78 of 78 each. ``make
handoff-check-test`` refused all eight bad inputs in both outlines. ``make
handoff-tables`` and its twin wrote the committed tables again (``git
status`` clean). ``make trial-route`` and its twin: 347 of 347 pins in
both tops of each outline, overflow 0. ``make recip-test``: 8,388,608
divisors, 0 mismatches.

Sign-offs (00:15 to 01:35)
----------------------------

``make signoff "SIGNOFF_FLAGS=--release -j 8"`` and its compact twin: each
a whole sign-off under the release bars, then the own checks, the timing,
limits and power with the fill, the tree report, the reset margins and the
named risks on the fill's parasitics. The sign-off lines are in
runs/56_signoff_excerpt.txt.

=============================== ==================== ====================
figure                          released             compact
=============================== ==================== ====================
verdict (--release)             SIGNOFF PASS rast,   SIGNOFF PASS
                                                     rast-compact, 32
                                32 checks
setup, func, slow (sign-off)    +0.295               +0.163
hold, worst mode, fast          +0.085               +0.071
setup, shift, slow              +19.528              +19.731
recovery, slow (sign-off)       +3.517               +3.718
power (sign-off)                43.153 mW            42.575 mW
IR drop, worst rail             0.203%               0.177%
setup / hold with the fill      +0.055 / +0.080      +0.039 / +0.079
slew / capacitance slack with   +0.219 ns /          +0.235 ns /
the fill, clock pins (typical)  +0.0245 pF, 68.0 ps  +0.0066 pF, 61.6 ps
fill's cost, power with it      +0.605, 43.758 mW    +0.463, 43.038 mW
                                (1.3's target 42.87  (goal 43.70 mW met
                                missed by 0.888)     by 0.662)
core reset tree                 7 levels, 1,677      7 levels, 1,634
                                buffers, 3.151 ns    buffers, 3.051 ns
                                worst (slow)         worst (slow)
=============================== ==================== ====================

Every figure of both reports equals the working build's of run 53 but the
rtl check's simulation time. The record check passed within 2% of
runs/signoff.csv in both (20 of 20 items). The own checks, the timing and
power with the fill, the tree report and the reset margins that follow the
released sign-off gave the working build's figures again (the same fill
summary, tree report and margins to the last digit).

``make signoff-117p5`` and its twin (the sign-off's seven timing checks
with clk at 8.51 ns): all pass, setup +1.305 / +1.173 ns and hold +0.085 /
+0.071 ns, as in run 53. The build was stopped at 01:36, after these, so
that the release would land in time: the own checks' bad inputs (``make
checks-test``, ``make fill-checks-test``, ``make tree-report-test``,
``make slew-compare-test`` and their twins, ``make
congestion-map-test-compact``) were not run in this clean build. They ran
on the same GDS in the working build (runs 53 and 54), where every bad
input failed with its own message. All steps that ran ended with status 0;
``git status`` was clean after the hand-off tables.

CI
--

``HOME= sh -c .ci/run`` in a clone of cf7846d passed in 489 s (run 53), and
in a clone of 406751d, which adds the README's, release history's and runs'
figures to the release commit, in 567 s: the model's short check, lock,
design, bench, mutants and coverage, placement of both outlines with both
trees, the equivalence check of the placed netlist, the early checks and
both floorplan checks.
