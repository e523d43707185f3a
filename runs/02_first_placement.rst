02 First placement
==================

The first layout run took the 90,237-cell netlist of run 01 through the
floorplan, scan swap, placement, chain stitching, clock tree and global
route (commit c9a2290, eight threads). Floorplan to detailed placement took
51 s, and two runs gave identical results.

=========================== ============================================
figure                      value
=========================== ============================================
core                        2286 x 1765 um, 51.99% outline utilization
placed utilization          54.41%
scan chains                 7 x 1,297 flops on clk, 86 on pclk
clk WNS / TNS, placed       -4.09 ns / -2,075.65 ns (2,380 endpoints)
clk WNS after tree, repair  +0.64 ns (placement estimates)
hold at the fast corner     +0.100 ns, 118 hold buffers
clk skew / latency          472 ps / 1.51 to 1.98 ns, 1,593 buffers
global route overflow       1,085 tracks (Metal2 818, Metal4 213)
=========================== ============================================

Worst placed paths before repair: the interpolator's quad mask
(``u_interp.edge_tag`` to ``mask_bits[3]``, -4.09 ns), the traverser loop
(``item_a`` to ``stack_entry``, -2.18 ns, mostly wire and select fanout)
and setup's step counter into the multiplier registers (-0.81 ns). The
tree and repair closed all of them at placement estimates.

Diagnosis. The overflow sits over the setup logic in the north-west, whose
wide operand selects feed two multipliers, and across the pin channels'
mouths. The SRAM Liberty gives A_DOUT a maximum capacitance of 6.4e-14 pF,
which no net can meet.

What followed: routing-layer adjustments set where the placer does not read
them, cell padding over the hot spot, and a tree with bounded skew (run 03).
Not run: detailed routing, GDS, sign-off.
