18 The 1.1 RTL laid out at 7.50 ns
==================================

The first run of release 1.2. The RTL of release 1.1 (unchanged since
291f79a) with the 1.2 constraints, clk at 7.50 ns and the clk test ports'
budget at 3.4 ns (b0e2e01), in the working build folder: synthesis, the
layout in release 1.0's outline (``make eco``), then the sign-off's timing
checks with their own output folders, at 7.50 ns and at 8.51 ns
(``signoff run signoff/rast.toml [-D clk_period=8.51] --only ... --out``),
the bench at 7.50 ns (``--only lock,design,bench``) and the named-risk
report (``make risk-paths``) on the sign-off's parasitics. Flow threads 8;
synthesis to the ECO's GDS took about 15 minutes.

The first layout stopped at the floorplan check of the routed layout:
57.22% against the ceiling of 57% that run 13 set for 1.1 (56.62% placed,
before the tree and the repairs). Routing had ended with no violation and
global routing with 3 tracks over on 3 gcell edges (vertical, two in
setup's cofactor logic at y = 1318 um, one near the spine at (792, 655)
um), so this run is also the trial of the first 1.2 netlist: the ceiling
is now 59%, 1.8 points over the routed figure, as 1.1 kept 1.7 over its
trial. The same layout
was then made again to the ECO (same placed database, same GDS,
SHA-256 8a309943...abf80c280).

================================ ===================================================
figure                           value
================================ ===================================================
cells synthesized                86,582 (run 14 at 8.51 ns: 84,724, +2.2%)
synthesis estimate               -1.70 ns (ideal clocks, wires by fan-out, late
                                 derate 1.10: quad FIFO data from the traverser's
                                 magnitudes, then the fragment counter)
utilization                      54.40% of the netlist, 56.62% placed,
                                 57.22% routed
global route                     3 tracks over on 3 gcell edges, each with
                                 free tracks beside it
detailed route                   0 violations, 0 antenna violations
flow's own figures after the ECO setup +0.415 ns slow, hold +0.040 ns fast;
                                 clk minimum period 7.08 ns
sign-off timing at 7.50 ns       setup +0.246 ns (setup: u_setup.step[2] to
                                 wr_data[12]), hold +0.096 ns (fast); slack,
                                 clocks, electrical, sdc, constrained,
                                 exceptions, corners, parasitics all pass
sign-off timing at 8.51 ns       setup +1.256 ns, hold +0.096 ns; all pass but
                                 sdc's target item (8.51 ns against the design's
                                 target of 7.50 ns)
bench at 7.50 ns                 16 of 16 runs pass; 0.9693 fragments a cycle,
                                 fetch 3 cycles, setup 37 cycles
================================ ===================================================

Named risks, on the sign-off's parasitics of this run (setup at the slow
corner, hold at the fast), against the estimates that shifted run 14's
slacks by 1.01 ns:

================== ========= ========== ========= ==========================================
group              estimate  setup      hold      setup path
================== ========= ========== ========= ==========================================
worst of all       -0.61     +0.245     +0.096    u_setup.step[2] to u_setup.wr_data[12]
traverser loop     -0.49     +0.350     +0.103    item_a_magnitude[1] to node_peak[2]
traverser pop                +0.372     +0.282    stack_entry[0] to node_peak[28]
traverser descend            +0.449     +0.183    node_level[1] to node_peak[2]
traverser push               +0.515     +0.497    node_level[1] to stack_entry[1]
traverser gates              +0.430     +0.412    magnitudes to a quad FIFO row's gate
fetch request      -0.32     +0.830     +0.151    read_active to bank 1's A_MEN
SRAM read          +0.54     +0.658     +1.818    bank 0 A_DOUT[5] to read_data[5]
read register to   +0.94     +1.406     +0.280    read_data[0] to interpolator buffer
interpolator
read register to             +3.151     +0.178    delivery_word to the next-item gate
traverser
vertex inputs      +0.41     +0.763     +0.104    vtx_valid to a vertex slot's gate
vtx_ready                    +2.390     +0.321
frag_ready                   +1.614     +0.237
fragment outputs   +2.0      +2.286     +0.127    frag_valid
crossings                    +6.087 /   none
                             +3.260
================== ========= ========== ========= ==========================================

No named risk and no other path fails at 7.50 ns. The estimates took run
14's slacks and subtracted the 1.01 ns of period; the layout instead
repairs and sizes to the period it is given, so every class came out with
margin: the traverser loop gained 0.84 ns over the estimate and the fetch
request 1.15 ns, with the same RTL and floorplan. The worst paths are
logic paths between registers of one unit, none set by the tree's skew
(clk skew bound 0.15 ns). The hold path of 1.1 into an SRAM data input
(+0.013 ns) is no longer the worst (+0.087 ns on the flow's own extraction);
the worst hold, +0.096 ns, is a scan path in the control counters.

So no class fails and the specification's rule for changes after freeze
gives no reason for an RTL change: release 1.2 is the 1.1 RTL with the
1.2 constraints. The signed-off run is run 19.

An early sign-off of the placed DEF of this run with the test-port budget
at 40% of the period (3.00 ns), in a scratch copy, failed the sdc check
on the clk scan inputs and outputs ("[0, 3] ns as written ... max at least
3.4"), as review row G2 says; the committed constraints give 3.4 ns.
