42 Release 2.1, clean build of both outlines
============================================

A clone of 65a1a2e in a new, empty folder with build/ linked to an empty
folder and an empty HOME, one step after another (05:00 to 07:01, flow
threads 8):

======================================================== ======= ==============================
step                                                     minutes result
======================================================== ======= ==============================
make synth                                               0.3     85,871 cells
make eco, make eco-compact                               3.3,    GDS 9fc398aa...5bc8 (release
                                                         3.2     1.3's) and 3a4b9518...a6f3
                                                                 (release 2.0's)
make signoff (with own checks and named risks)           28.6    SIGNOFF PASS rast: 32 passed,
                                                                 record compared
make signoff-compact                                     21.4    SIGNOFF PASS rast-compact: 32
                                                                 passed, record compared
signoff run signoff/rast.toml --release                  20.5    SIGNOFF PASS (release bars)
signoff run signoff/rast_compact.toml --release          17.0    SIGNOFF PASS (release bars)
make signoff-117p5, make signoff-117p5-compact           5.0,    7 checks pass each at 8.51 ns
                                                         4.7
make handoff-check, make handoff-check-compact           3.9,    300 of 300 port groups and 78
(with make handoff)                                      3.7     of 78 at 117.5 MHz, each
make handoff-check-test, make handoff-check-test-compact 1.5,    four bad inputs refused, each
                                                         1.5
make handoff-tables, make handoff-tables-compact         0.1     as committed (git status
                                                                 clean)
make trial-route, make trial-route-compact               0.1     347 of 347 pins, overflow 0,
                                                                 0 violations, both tops, each
make recip-test                                          1.7     8,388,608 divisors, 0
                                                                 mismatches
make checks-test, make checks-test-compact               2.0,    every bad input caught: chain
                                                         1.9     file swapped, each mask section
                                                                 short of one flop, floorplan
                                                                 faults among them
make congestion-map-test-compact                         0.1     both bad guide files refused
======================================================== ======= ==============================

Both sign-offs, in both modes at all three corners: setup +0.2287 /
+0.0995 ns, hold +0.0826 / +0.0872 ns, test mode setup +14.956 / +14.385
ns, power 43.704 / 42.913 mW, die 3,810,610 / 3,234,486 um2, timed
endpoints 59,294 and excepted 33,732 each, the figures of run 41. The own
checks at the end of ``make signoff`` passed in both outlines, the shift
simulation (267,693 checks, 0 errors) and the four-state mask check (256
and 2,673 / 2,735 flops unknown, none unlisted) among them.

Each outline's GDS equals its release: the released outline's release
1.3's, SHA-256
9fc398aa356a67f3706deedcdde7fa985e2b81d3d345e73b39bf6a9fe5e45bc8, and the
compact outline's release 2.0's, SHA-256
3a4b95184f31d9333196d387cdbd7a23ec048971c1677e5103474ea7e9c1a6f3. No layout
changed, so the kit's extra DRC decks of runs 32 and 37 still hold and
were not run again.

CI (``HOME= sh -c .ci/run`` in a clean clone of 65a1a2e beside the lock)
passed in 552 s, with both outlines placed, early, equivalence and both
floorplan and scan checks.
