05 Setup repair at placement
============================

Cause. At detailed placement the flow had sized only for slew and load, so
placed timing read -2.60 ns (TNS -709 ns) on clk at the slow corner. The
worst path was the traverser loop, ``u_trav.node_level[1]`` to
``u_trav.node_peak[51]``: about 35 levels, but driven through inv_1 and
o21ai_1 cells with slews of 0.4 to 0.8 ns, and 8.85 ns long. The logic
itself fits: the tree's repair closed it with 0.6 ns to spare.

Fix. flow/placed.tcl repairs setup on placement parasitics after detailed
placement, with a 0.1 ns margin, and legalizes again (8 s).

============================== ================= =================
figure                         before (run 03)   after (commit e4bdeb9)
============================== ================= =================
clk WNS / TNS, placed, slow    -2.60 / -709 ns   +0.824 / 0 ns
global-route overflow          8 tracks          13 tracks
router violations              0                 0
setup slow, routed (flow)      +0.622 ns         +0.433 ns
hold fast, after the ECO       +0.104 ns         +0.063 ns
============================== ================= =================

The trial ran in a folder of its own and was repeated in the main build
with identical figures. The routed setup margin is smaller, since the
placement repair sized for placement wires and the tree's repair had less
left to fix; both are well inside the limits. The overflow stays single
gcell edges at +1.
