03 Routing: overflow, skew and the first routed layout
======================================================

Runs 4 to 22 took the flow from placement to a routed, streamed layout on
the netlists of commits 602a7f1 to 0329513 (80,000 to 81,000 cells, eight
threads). Each change was judged at global route, from the congestion map
and the layout picture.

======= =========================================================== ========= ======== ===========
run     change                                                      overflow  skew     WNS at grt
======= =========================================================== ========= ======== ===========
3       none (run 02)                                               1,085     472 ps   +0.65
4       new netlist, settings unchanged                             242       363 ps   +0.71
5       vertical layers closed in the 8 um strip between the        114                +0.52
        macro columns and the die edge, where bank buses crowded
6       layer adjustments (0.65, 0.5, 0.15) set only for global     72                 +0.40
        routing, so the placer no longer reads them
8       setup's cells padded by one site                            33
10      one site on setup, two on its operand selects               11
12      Metal1 to TopMetal1 via stacks limited to two columns;      2
        a full-width stack took half the Metal2 and Metal4 tracks
        under each strap
14      tree skew bounded at 0.15 ns                                8         113 ps   +0.17
16      placer routability target 0.9                               2         108 ps   +0.79
======= =========================================================== ========= ======== ===========

Tried and reverted, with no gain: padding only the operand selects (82),
two sites on all of setup (44), 60 global-route iterations (11), three
sites on the selects (16), lanes extended above the macro rows (9).

Diagnosis. The overflow came from three places: the bank buses squeezed
into the strip between the macro columns and the die edge, setup's wide
operand selects in the north-west, and power via stacks under the
TopMetal1 straps. The skew came from the tree builder, which trades skew
for setup slack unless bounded.

The remaining 2 to 8 tracks are single gcell edges at +1 over the adjusted
capacity, with free tracks beside them, in setup's select area and at the
top corners of the macro columns. They move with each netlist. Detailed
routing was started with them and ended with 0 violations (633 at the
start).

Final layout of run 22, commit 0329513, 81,096 cells:

===================================== ==========================
figure                                value
===================================== ==========================
router violations                     0
setup slow / fast (flow report)       +0.621 / +3.456 ns
hold slow / fast, after the ECO       +0.307 / +0.104 ns
clk latency, slow                     1.669 to 2.003 ns
utilization / signal wire             55% / 5,071,024 um
signal layers                         Metal2 to Metal4 used
===================================== ==========================

Left open here: the flow's own drop estimate read 4.65% on VDD and 13.6% on
VSS, at the interpolator in the north-east and the east core edge where
rails run 72 um past the last strap. Sign-off's drop, with its own feed
model, decides (run 04).
