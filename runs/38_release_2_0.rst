38 Release 2.0, clean build of both outlines
============================================

A clone of 689fcc6 in a new, empty folder with build/ linked to an empty
folder and an empty HOME, one step after another (00:48 to 02:33, flow
threads 8):

======================================================== ======= ==============================
step                                                     minutes result
======================================================== ======= ==============================
make synth                                               0.3     85,871 cells
make eco (released outline, floorplan to ECO)            3.1     GDS 9fc398aa...5bc8, release
                                                                 1.3's
make eco-compact                                         3.1     GDS 3a4b9518...a6f3, run 34's
make signoff (with own checks and named risks)           20.5    SIGNOFF PASS rast: 32 passed,
                                                                 record 20 of 20 compared
make signoff-compact                                     18.7    SIGNOFF PASS rast-compact: 32
                                                                 passed, record compared
signoff run signoff/rast.toml --release                  20.2    SIGNOFF PASS (release bars)
signoff run signoff/rast_compact.toml --release          16.5    SIGNOFF PASS (release bars)
make signoff-117p5, make signoff-117p5-compact           4.9,    7 checks pass each at 8.51 ns:
                                                         4.9     setup +1.239 / +1.110 ns, hold
                                                                 +0.084 / +0.087 ns
make handoff-check, make handoff-check-compact           4.0,    252 of 252 port groups and 66
(with make handoff)                                      3.7     of 66 at 117.5 MHz, each
make handoff-tables, make handoff-tables-compact         0.1     doc/handoff_timing.rst and
                                                                 doc/handoff_timing_compact.rst
                                                                 as committed (git status
                                                                 clean)
make trial-route, make trial-route-compact               0.1     347 of 347 pins, overflow 0,
                                                                 0 violations, both tops, each
make recip-test                                          1.8     8,388,608 divisors, 0
                                                                 mismatches
make checks-test                                         1.6     every bad input caught,
                                                                 floorplan faults outline,
                                                                 core, utilization, pin, macro,
                                                                 target, pitch among them
make checks-test-compact                                 1.5     every bad input caught,
                                                                 floorplan faults outline,
                                                                 core, utilization, target,
                                                                 pitch among them
make congestion-map-test-compact                         0.1     both bad guide files refused
======================================================== ======= ==============================

Both sign-offs: setup +0.2287 / +0.0995 ns, hold +0.0838 / +0.0872 ns,
power 43.704 / 42.913 mW, die 3,810,610 / 3,234,486 um2, the same figures
as runs 29 and 34, whose GDS both builds reproduced. The released outline's
GDS still equals release 1.3's (SHA-256 9fc398aa356a67f3706deedcdde7fa985e2b81d3d345e73b39bf6a9fe5e45bc8),
so it needs no new record; its frozen check against release 1.0 passed with
0 changes, the compact outline's (pin order) with 0 changes.

After the build, ``make reference-outline-compact REFERENCE_RELEASE="release
2.0 (commit 689fcc6, run 38)" REFERENCE_GDS_SHA256=3a4b9518...a6f3`` wrote
flow/released/rast_compact_2.0.def from that build's compact layout with
scripts/released_outline.py (413 rows, 349 pins, 8 SRAMs), for the frozen
check of later compact releases. The floorplan check, given that file and
the released outline's keep list (outline, pins, SRAM places), passes on
run 34's layout.
