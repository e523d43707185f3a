34 Compact outline sign-off (release 2.0 layout)
================================================

``make signoff-compact SIGNOFF_FLAGS=--record`` (``make OUTLINE=compact
signoff``) on the working build of 5d01ab6: floorplan 1 of run 33 with the
ECO on the sign-off's corner scales of the wire capacitance (1.12 slow,
0.88 fast) and a setup margin of 0.05 ns (review K6). The layout was made
from floorplan to ECO in 2.0 minutes at 8 flow threads; the sign-off took
17.4 minutes. GDS SHA-256
3a4b95184f31d9333196d387cdbd7a23ec048971c1677e5103474ea7e9c1a6f3. After
the run the utilization ceiling went from 70 to 68% (flow/compact.mk, as
the trial set it); the layout made again with it gave the same GDS.

SIGNOFF PASS rast-compact: 31 passed; not applicable: rebuilt, levels,
record (18 figures written to runs/signoff.csv as rows rast-compact; the
rows of rast are kept). The lock copy equals the specification's (bench
and workload case unchanged); frozen 1 of 1 (pin order against release
1.0, 0 changes); goals 6 of 6, among them the compact outline's own
die_area_um2 3,234,486 <= 3,239,000 and power_mw 42.913 <= 43.70 beside
the locked die limit of 3,812,000; faults 12 of 12; mutants 30 of 30,
control 19 of 20 (the same survivor as in run 29, norm_pixel's reset);
coverage 99.85% lines, 99.42% branches. The project's own checks that
``make signoff`` runs after it passed on the same layout: floorplan and scan
(die target, pin pitch, chains), scan shift through all eight chains
(134,653 checks, 0 errors), four-state reset at three phases on RTL and
placed netlist, clock tree, GDS layers, named-risk paths.

================================ ====================== ======================
figure                           run 29 (1.3, released  run 34 (2.0, compact
                                 outline)               outline)
================================ ====================== ======================
die                              2220.48 x 1716.12 um,  2052.00 x 1576.26 um,
                                 3,810,610 um2          3,234,486 um2 (-15.1%)
core                             3,750,909 um2          3,179,480 um2
utilization routed               56.7%                  66.6%
setup slack, func slow / typ /   +0.229 / +1.922 /      +0.100 / +1.960 /
fast (ns)                        +2.499                 +2.564
hold slack, func fast / typ /    +0.084 / +0.167 /      +0.087 / +0.181 /
slow (ns)                        +0.302                 +0.306
shift setup slow / hold fast     +21.72 / +0.084        +21.82 / +0.087
power, whole workload run        43.70 mW, 4,414.8 nJ   42.91 mW, 4,334.8 nJ
(typical corner)
clock / sequential /             7.52 / 17.62 / 18.03   7.09 / 17.55 / 17.74
combinational (mW)
IR drop VDD / VSS                0.157% / 0.234%        0.180% / 0.196%
worst IR points                  reciprocal clock       VDD clock buffer at
                                 leaves at the east     (1661, 782), VSS
                                 edge                   reciprocal at (2036,
                                                        877)
feed points VDD / VSS            261 / 232              216 / 216
cells synthesized / registers    85,871 / 8,315         85,871 / 8,315
cell area after layout           1,382,380 um2          1,371,540 um2
wire length                      5.36 m                 4.97 m (-7.4%)
wire on Metal2 / 3 / 4 / 5       1.07 / 1.55 / 1.39 /   0.99 / 1.48 / 1.24 /
                                 1.35 m                 1.26 m
clock latency / skew (clk, slow) 1.98 / 0.196 ns        1.71 / 0.177 ns
port skew                        0.103 ns               0.062 ns
global route overflow            2 tracks               10 tracks over the
                                                        adjusted capacity,
                                                        with free tracks
fragments a cycle, workload      0.969 (0.9687)         0.969 (0.9687)
fetch / setup cycles             3 / 37                 3 / 37
================================ ====================== ======================

Named risks, slow corner setup (``make risk-paths`` on the sign-off's own
parasitics):

===================== ============ ============ ===============================
group                 run 29       run 34       compact worst path
===================== ============ ============ ===============================
trav.loop             +0.290       +0.119       u_trav.stack_entry[0][3] to
                                                node_peak[91]
fetch.request         +1.173       +0.408       u_fetch.read_active to bank 1
(edge 1)                                        macro 1 A_ADDR[4]
fetch.sram_read       +0.628       +0.321       bank 3 macro 0 A_DOUT[60] to
(edge 2)                                        read_data[60]
fetch.to_interp       +1.622       +1.384
fetch.to_trav         +2.678       +3.219
interp.multiply       +0.227       +0.099       recip bits ring to
                                                u_pmul_z.product_q[53]
interp.plane          +0.275       +0.150
vertex.in             +0.995       +0.708
fragment.ready        +0.915       +1.042
fragment.out          +2.147       +2.308
===================== ============ ============ ===============================

Figures that moved from run 29 beyond the record's tolerance (2%; a slack
2% of the period, 0.15 ns), with their causes. These are a new layout of
the same netlist in a smaller die, recorded as rows of their own
(rast-compact), so the rows of rast stand:

- die, core and die width and height -15.1%, -15.2%, -7.6% and -8.2%: the
  compact outline, as targeted.
- utilization +17.4% (56.7 to 66.6%): the same cells in a smaller core.
- wire length -7.4% (Metal4 -11.0%, Metal2 -7.8%): the block is 168 um
  narrower and 140 um lower, so the buses between setup, the spine and the
  interpolator are shorter. Wire capacitance -3.2%.
- clock latency -14.0% (1.98 to 1.71 ns at the slow corner) and the pclk
  arrival -20%: the trunk from the clk pin to the farthest leaves is
  shorter; the clock tree's power -5.6% (7.52 to 7.09 mW).
- port skew -39.6%: the port registers sit closer together under the
  shorter pin rows.
- power -1.8%, within the tolerance: less wire, less clock.
- setup slack -0.129 ns (+0.229 to +0.100), within the 0.15 ns tolerance:
  the denser placement lengthens the traverser's loop and the multiply;
  the ECO repairs to a 0.05 ns margin on the sign-off's scales.
- the fetch's edges lose 0.77 ns (request) and 0.31 ns (SRAM read): the
  address and read buses cross a spine 168 um narrower and more crowded
  (Metal2 56% of its adjusted capacity on the guides' count, 44% in the
  released outline, run 33). Where the fetch's cells sit against the
  released layout was not measured.
