08 Rebuilt layout and its sign-off
==================================

A clone of commit d54c7b5 in a new folder, with an empty build folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis, the layout to GDS with
its ECO stage, the whole ``signoff run signoff/rast.toml --record`` in both
modes at all three corners, the project's own checks and the named-risk
report. It took 21 minutes 46 seconds and ended SIGNOFF PASS (28 checks
passed). runs/signoff.csv is the record that it wrote.

Three things changed since run 06, each from the review of the signed-off
layout (doc/design_review.rst, rows L1 to L5): the RTL has no unknown next
state (e29124d), the GDS carries no dates (ff58018), and each port's buffer
is placed beside its pin (b88d82c). The outline follows from the netlist at
52%, and the smaller netlist made the die 0.48 um narrower.

Lock is N/A in this run only because the clone's parent folder holds no
copy of the specification's lock. A trial full sign-off in the project's
own checkout, on the layout just before the port-buffer change, passed lock
with the copy equal, and so does run 10.

The risk report at the end of ``make signoff`` first stopped on nine
drivers without parasitics: the inputs that nothing reads, which have no
wire. Commit 5ca49d3 lets those alone pass, and the report was run again on
the same layout and parasitics. A SPEF of the layout before still stops it.

================================ ====================== ======================
figure                           run 06 (e4bdeb9)       run 08 (d54c7b5)
================================ ====================== ======================
setup slack, func slow / typ /   +0.244 / +2.518 /      +0.430 / +2.811 /
fast (ns)                        +3.375                 +3.564
hold slack, func fast / typ /    +0.077 / +0.140 /      +0.071 / +0.140 /
slow (ns)                        +0.202                 +0.218
shift setup slow / hold fast     +21.95 / +0.077        +21.26 / +0.085
(ns)
die (um)                         2220.96 x 1716.12      2220.48 x 1716.12
                                                        (3,810,610 um2, goal
                                                        at most 3,812,000)
utilization at the outline /     52.0% / 54.7%          52.0% / 54.5%
routed
cells synthesized / logic /      81,088 / 76,911 /      80,962 / 76,649 /
placed                           92,123                 91,542
wire length                      5.06 m                 5.16 m
IR drop VDD / VSS                0.14% / 0.17%          0.149% / 0.175%
                                                        (2.10 mV)
power, workload                  39.98 mW               40.35 mW (clock 6.57)
clock latency / skew (clk, slow) 1.73 / 0.203 ns        1.86 / 0.182 ns
port skew                        0.102 ns               0.060 ns
mutants                          49 of 50               30 of 30 drawn, control
                                                        20 of 20; no survivor
coverage lines / branches        99.8% / 99.4%          99.84% / 99.38%
rtl points on random cycles      785 of 26,382          827 of 26,382
DRC main decks / LVS / router    0 / clean / 0          0 / clean / 0
================================ ====================== ======================

The equivalence check of the placed netlist (CI and ``make equiv``) now runs
with the reference's unknowns free, since the reference has none; it ended
EQUIVALENT. The sign-off's rtl check reports no unknown either. It still
leaves 827 of 26,382 compare points (the interpolator's plane registers
among them) to 20,000 random cycles, so that note of the README stands.

No mutant survived. The bit-19 mutant of the ERRORS counter was not among
those drawn in this run, so it was also shown by hand: a copy of the RTL
with that bit stuck at 0 fails the bins run three times ("ERRORS reads
0x00000001 just above 2^19, expected 0x00080001"), and the real RTL passes.

The own checks passed: floorplan and scan (chains 1131, 1131, 1131, 1130,
1131, 1131, 1131 on clk and 86 on pclk), scan shift through all eight
chains, the four-state reset check on the RTL and the placed netlist, the
clock tree (clk 1.754 to 1.931 ns slow, 0.763 to 0.840 ns fast; pclk 0.484
to 0.490 and 0.208 to 0.210 ns) and the GDS layers (no shape on TopMetal2).

The GDS of this run has the SHA-256 c2c9789a...a06d3d2, the same file as the
one that the extra DRC decks read (run 09).

Named risks
-----------

``make risk-paths`` on this layout with the sign-off's own parasitics, one
corner a session, gives the worst path of each risk that the specification
names. Setup is at the slow corner and hold at the fast corner, both in
ns. Its worst setup path (+0.430) is the sign-off's.

==================== ====== ====== =====================================================
risk                 setup  hold   worst setup path
==================== ====== ====== =====================================================
traverser loop       +0.430 +0.093 u_trav.item_a_magnitude[48] to u_trav.node_peak[72]
 pop (stack to node) +0.757 +0.201 u_trav.stack_entry[0][3] to u_trav.node_peak[91]
 node to node        +0.602 +0.174 u_trav.node_level[1] to u_trav.node_peak[72]
 push (node to       +0.805 +0.294 u_trav.node_level[1] to u_trav.stack_entry[3][3]
 stack)
fetch request to the +1.373 +0.181 u_fetch.read_slot[0] to bank 3 macro 0 A_MEN
SRAM
SRAM read, bank      +1.601 +1.821 bank 0 macro 0 A_DOUT[20] to u_store...read_data[20]
select
read register to     +2.341 +0.221 u_store...read_data[3] to u_interp...c_q[0][12]
interpolator
read register to     +3.525 +0.160 u_store...read_data[12] to u_trav.next_a[12]
traverser
vertex inputs        +1.430 +0.085 vtx_valid to u_setup.w_bad
vtx_ready            +3.491 +0.300 u_setup.vtx_ready to vtx_ready
frag_ready           +1.957 +0.290 frag_ready to u_ctrl.fragment_event
fragment outputs     +3.355 +0.105 u_interp.frag_data[9] to frag_data[9]
clk to pclk crossing +7.035        u_ctrl.answer_error to u_apb.prdata_reg[22], within
                                   the 8.51 ns bound (no hold check by design)
pclk to clk crossing +5.552        u_apb.request_addr[4] to u_ctrl.answer_data[23]
whole block, hold           +0.071 u_setup.wr_data[56] to bank 2 macro 1 A_DIN[56]
==================== ====== ====== =====================================================

The traverser loop, from the report::

    1.967    1.967   clock network delay (propagated)
    0.367    2.334 v u_trav.item_a_magnitude[48]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    0.372    4.601 ^ u_trav._11175_/Y (sg13g2_a21oi_1)
    ... 48 cells, most of them size 1 or 2 ...
    0.110    9.353 v u_trav._15367_/Y (sg13g2_nor2b_1)
    1.775   10.285   clock network delay (propagated)
   -0.347    9.783   library setup time
             0.430   slack (MET)

The SRAM read through the bank select::

    1.968    1.968   clock network delay (propagated)
    5.462    7.430 ^ ...g_macro[0].u_sram.u_macro/A_DOUT[20]
    0.138    7.734 v u_store.g_bank[0].u_bank._344_/Y (sg13g2_a22oi_1)
    0.382    8.116 ^ u_store.g_bank[0].u_bank._345_/Y (sg13g2_inv_1)
             1.601   slack (MET)

What we would do first if a later change ate a margin:

- Traverser loop. The launch clock arrives 0.19 ns after the capture clock
  and the path is small cells. We would first give the node and stack
  registers an earlier launch (a later capture clock leaf for node_peak),
  then upsize the carry cells. The loop cannot be pipelined.
- Fetch request. One nand2_1 drives 0.156 pF to the far bank's A_MEN
  (1.59 ns), so we would size or buffer that net before touching logic.
- SRAM read. The macro's 5.46 ns access is fixed, so we would move the read
  register's clock leaf later and keep the select mux in the pin channel.
- Read register to interpolator and traverser. The delay is in buffered
  long wires, so we would move the consuming registers towards the spine.
- Vertex inputs. An a221oi_1 in setup's beat decode drives 57 fF (1.14 ns);
  we would upsize it, then place the decode nearer the vertex pins.
- frag_ready. The pin's buffer (buf_1) drives the wire into the block; we
  would upsize it.
- Fragment outputs and vtx_ready. The output flop drives the wire to the
  pin's buffer; we would upsize the flop or add a buffer half way.
- Crossings. They have over 5 ns left under an 8.51 ns bound. We would
  place u_ctrl's answer registers nearer u_apb on the west edge.
- Hold. The worst hold is on SRAM data inputs (the macro's hold is 0.33 to
  0.37 ns); we would raise the hold margin of the repair at those pins.
