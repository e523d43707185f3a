33 Compact outline: trial placement and global route, and the first layout
==========================================================================

Floorplan 1 of the compact outline (release 2.0), from the commit of
5d01ab6 before its ECO setting (the same scripts, flow/compact.mk without
ECO_CAP_SCALE and ECO_SETUP_MARGIN): release 1.3's netlist (85,871 cells,
build/synth of e443aa9's RTL) in a die of 2052.00 x 1576.26 um
(3,234,486 um2, 84.9% of the released 3,810,610 um2, aspect 1.302:1, long
edge north), core 7.68 7.56 to 2044.32 1568.70 (413 rows). The macros keep
the released arrangement: two columns flush with the core's west and east
edges, rows A to D from the south as in 1.0, so the spine between the
columns is 467.68 um (636.16 released) and its soft trunk 240 um (320).
Working build folder (build/compact), 8 flow threads,
``make OUTLINE=compact global-route``, then ``make OUTLINE=compact eco``
and the sign-off's timing checks alone (--only corners, parasitics, slack,
clocks, electrical, own --out).

Trial (placement, tree, global route; 1.3 minutes):

================================= ======================= =======================
figure                            released (run 29's      compact, floorplan 1
                                  layout)
================================= ======================= =======================
netlist in the core               53.75%                  63.42%
placed (flow's design area)       55.98%                  65.88%
after global route                56.73%                  66.57%
placement density                 0.55 (feasible 0.548)   0.70 (feasible 0.696,
                                                          raised to 0.720)
global route usage M2 / M3 /      39.4 / 32.9 / 31.8 /    43.1 / 39.1 / 35.7 /
M4 / M5 (%)                       25.6                    28.1
gcell edges over the adjusted     8 tracks (run 24)       10 edges by 10 tracks,
capacity                                                  all with free tracks
tightest area                     (259, 979) in setup,    (864, 648) at the west
                                  98%                     mouth of the spine at
                                                          the top of the macro
                                                          rows, 97%
wire after global route           7.02 m                  6.59 m
setup after repair at global      +0.453 ns               +0.049 ns
route (flow's estimate)
hold after repair                 +0.101 ns               +0.100 ns
================================= ======================= =======================

Congestion map (``make congestion-map``: tracks that the global route's
guides take in tiles of 28.8 um against the tracks that the layer
adjustments of flow/global_route.tcl leave; a guide covers more than its
route, so tiles over 100% are no overflow, and the map compares layouts
rather than predicting one):

======================== ============================ ============================
region                   released, M2 / M3 / M4 / M5  compact, M2 / M3 / M4 / M5
                         mean, peak tile              mean, peak tile
======================== ============================ ============================
spine                    44 / 29 / 37 / 27%, 124%     56 / 33 / 44 / 29%, 131%
channel 1 (rows A, B)    39 / 45 / 14 / 39%, 108%     44 / 48 / 15 / 43%, 115%
channel 2 (rows C, D)    51 / 48 / 21 / 39%, 124%     55 / 56 / 22 / 46%, 131%
north of the macros      58 / 47 / 36 / 33%, 131%     67 / 58 / 42 / 38%, 137%
tiles over 100%, M2 / M3 213 / 56                     240 / 112
======================== ============================ ============================

runs/33_congestion_compact.png and runs/33_congestion_released.png are the
maps (white free, yellow half, red full by the guides; macros outlined). In
both, the fullest tiles are Metal2 in setup's north-west corner, under the
vertex pins (259 to 403 um east, 835 to 1037 um north), which padding.tcl
already spreads. The compact spine is fuller on Metal2 (56% against 44%)
and hottest in the lanes beside the inner halos, where the bank buses turn
north at the mouths of the channels; its Metal5, which the macro grid
shares over the rows, stays at 29%. Nothing in the map points at a spine
too narrow for its buses: channel 2's mouth and the spine's top reach 131%,
the setup corner 137% as in the released layout (131%).

First layout (finish and ECO, 1.5 minutes): no routing violation, 66.6%
routed, 5.00 m of signal wire (released 5.36 m). The ECO met setup on the
nominal extraction (+0.062 ns, u_interp.u_pmul_z.product_q[34]), but the
sign-off's timing checks, with the slow corner's wire capacitance times
1.12, found setup -0.124 ns on 59 endpoints (2.551 ns in all): the
traverser's one-cycle loop, u_trav.node_level[1] to u_trav.node_peak[77],
with an inv_1 and an o21ai_1 driving 45 and 43 fF of wire (0.32 and
0.37 ns). Hold +0.102 ns (flow), the clock tree's latency 1.46 to 1.80 ns
at the slow corner in the flow's report.

Decision: floorplan 1 is kept. The die target is met, global routing leaves
no overflow and every layer under half its adjusted capacity on average,
and the one timing miss is a sizing of the traverser's loop at the
sign-off's parasitics, not a wire across the spine. The fetch's edges stay positive at the slow
corner on the same placement (run 34's named-risk report, after the ECO):
edge 1, the request to the macros' address pins, +0.408 ns (1.173 released)
and edge 2, A_DOUT into the bank's read register, +0.321 ns (0.628
released); the narrower spine and the denser placement cost them 0.77 and
0.31 ns, and they are the paths to watch in a smaller die. The ECO now gives each corner the sign-off's scale and a
setup margin of 0.05 ns (review K6). Other arrangements were reasoned
about but not laid out: one column of all eight macros (1,330 um of rows
on one side) would put bank 0's read bus over 1 mm from the traverser and
leave setup and the interpolator one long strip; macros turned upright put
their pins on a side edge, away from the channels that hold the read
registers. The first layout also found that a new flow script emptied the
results without running finish, so the ECO stopped on a missing routed
database (review K7).
