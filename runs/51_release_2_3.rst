51 Release 2.3, clean build of both outlines
============================================

A clone of fdfa605 in a new, empty folder, with build/ linked to a new,
empty folder and an empty HOME, one step after another. The sign-offs
waited until the extra DRC decks of run 50 in the working build had ended.

Layouts and hand-off (16:26 to 16:53)
-------------------------------------

``make synth``, ``make eco`` (4.5 minutes, one ECO round) and
``make eco-compact`` (4.3 minutes, one round) gave the working build's GDS
bit for bit:

=========== ==================================================================
outline     GDS (SHA-256)
=========== ==================================================================
released    3636df9a04adcf55e0dd3a63d40e7498b9938b41c5bad56ac2287636c05267ed
compact     748d89e0e5060b91a9e5d85fb961f900577733a7fdd19392b549ffe8ccdacb5e
=========== ==================================================================

so the density and extra DRC runs of run 50 hold for these GDS.
``make handoff-check`` and its compact twin: 300 of 300 port groups each,
117.5 MHz SDC 78 of 78 each. ``make handoff-check-test`` refused all five
bad inputs in both outlines. ``make handoff-tables`` and its twin wrote
the committed tables again (``git status`` clean). ``make trial-route``
and its twin: 347 of 347 pins in both tops of each outline, overflow 0.
``make recip-test``: 8,388,608 divisors, 0 mismatches.

Sign-offs (17:19 to 18:37)
--------------------------

``make signoff "SIGNOFF_FLAGS=--release -j 8"`` and its compact twin: each
a whole sign-off under the release bars, then the own checks, the timing,
limits and power with the fill, the tree report and the named risks on the
fill's parasitics. The sign-off lines are in runs/51_signoff_excerpt.txt.

=============================== ==================== ====================
figure                          released             compact
=============================== ==================== ====================
verdict (--release)             SIGNOFF PASS rast,   SIGNOFF PASS
                                32 checks            rast-compact, 32
setup, func, slow (sign-off)    +0.260               +0.187
hold, worst mode, fast          +0.063               +0.060
setup, shift, slow              +19.724              +19.907
power (sign-off)                43.799 mW            42.666 mW
IR drop, worst rail             0.215%               0.222%
setup / hold with the fill      +0.067 / +0.083      +0.034 / +0.079
slew / capacitance slack with   +0.251 ns /          +0.240 ns /
the fill, clock pins (typical)  +0.0377 pF, 69.9 ps  +0.0294 pF, 59.0 ps
fill's cost, power with it      +0.610, 44.409 mW    +0.469, 43.135 mW
                                (1.3's target 42.87  (goal 43.70 mW met
                                missed by 1.539)     by 0.565)
scan_en tree                    7 levels, 1,695      7 levels, 1,667
                                buffers, 3.576 ns    buffers, 3.451 ns
                                worst (slow)         worst (slow)
=============================== ==================== ====================

Every figure of both reports equals the working build's of run 49 but the
bench's simulation time. The record check passed within 2% of
runs/signoff.csv in both.

``make signoff-117p5`` and its twin (the sign-off's seven timing checks
with clk at 8.51 ns): all pass, setup +1.270 / +1.197 ns and hold +0.063 /
+0.060 ns without the fill (with the fill, run 49: +1.077 / +1.044 and
+0.083 / +0.079 ns). ``make checks-test``, ``make fill-checks-test`` and
``make tree-report-test`` and their twins: every own check refused its bad
inputs. ``make congestion-map-test-compact`` refused both bad guide
files. All steps ended with status 0 (16:26 to 18:37); ``git status`` was
clean after the hand-off tables and at the end.

CI
--

``HOME= sh -c .ci/run`` in a clone of 5095550 passed in 552 s (run 49), and
in a clone of 37d9963, which adds this record and the README's final
figures to the release commit, in 478 s: the model's short check, lock,
design, bench, mutants and coverage, placement of both outlines with the
scan_en tree, the equivalence check of the placed netlist, the early
checks and both floorplan checks.
