25 Power, second 1.3 layout: data registers on pixels only, divisor fraction, always-open gates
===============================================================================================

409051a, with run 24's breakdown as its reason: tokens (about 2.4% of the
window's entries) still clocked every data stage, so each stage's data
registers now take pixels only while the entries move on pipe_clk; the
reciprocal carries m as its 23-bit fraction (its top bit is 1 on every
pixel); and the ungated registers of setup, traverser, store, control and
interpolator hang behind an always-open gate in each unit, to take the 290
flops at depth 11 off the clk root tree. Same runs as run 24; the measure's
files as in run 24.

======================== ========================= =========================
figure                   run 24                    run 25
======================== ========================= =========================
whole run                44.614 mW (101,090.5 ns)  44.378 mW, 4,486.2 nJ
                                                   (101,090.5 ns)
window                   46.632 mW                 46.330 mW, 4,416.0 nJ
                                                   (95,317.6 ns)
flops                    18.958 mW                 18.820 mW
clock buffers            7.337 mW                  7.433 mW
clock gates              0.329 mW                  0.354 mW (115)
other buffers            5.670 mW                  5.544 mW
logic                    13.787 mW                 13.627 mW
clk root tree            180 buffers, 2.75 mW      113 buffers, 2.05 mW
the five new gates'      -                         0.74 mW
subtrees
cells synthesized        85,717                    85,375
======================== ========================= =========================

Flow: 56.66% placed, setup +0.372 ns, hold +0.062 ns, no routing
violation. The tokens' and the fraction's share came as expected (about
0.3 mW); the root tree lost its long branch to the ungated flops, but the
new gates' own subtrees cost what it saved: the tree's power is in its
trunk across the die, not in the balance. The always-open gates were taken
out again in the next change.
