48 scan_en tree, both outlines
==============================

Working build, commits 101f73b to df911dc, release 1.3's netlist. The tree
is built by flow/scan_en_tree.tcl right after global placement (plan, "Scan
enable tree and the fill's remaining checks (release 2.3)"). We built it
there, and not on the routed and filled database, because the loads have
their places then and the buffers can still be legalized, routed and filled
like any cell. A tree built on the routed database would have had to move
placed cells or leave the buffers where the rows are full, and reroute the
nets around them through the fill.

Trials at placement
-------------------

Each trial built the tree on release 2.2's released 3_3_place_gp.odb and
timed scan_en on placement parasitics in the test mode at the slow corner
(a session of its own, not a flow stage). The figure is the latest arrival
at a load less the port's 16 ns plus its driver; the string had no
placement figure, since it is made later by the repairs.

=============================== ====== ======= ======== ===========================
fanouts by level, spans (um)    levels buffers latest   what it showed
=============================== ====== ======= ======== ===========================
8 at every level, none          5      1,207   5.4 ns   leaf groups across a macro:
                                                        0.38 pF on a sg13g2_buf_2
8, spans 150 400 800 1600       5      1,346   4.8 ns   wires led round the SRAMs
8 8 4, 150 400 800 1600         6      1,373   4.9 ns
8 8 4, 120 300 600 1200         6      1,452   4.4 ns
8 4, 120 300 600 1200           7      1,616   3.9 ns   chosen, with 100 um leaves
8 8 2, 120 300 600 1200         10     1,576   4.6 ns   deeper, no faster
=============================== ====== ======= ======== ===========================

The placement parasitics lead a wire round the macros where every layer
is closed, so a group that straddles an SRAM gives its buffer a long wire.
The spans bound each group's box, x and y together, and halve a group that
is wider. With 100 um at the leaves the released outline gets 1,695
buffers and the compact one 1,667. No tree pin was over a slew,
capacitance or fanout limit.

Layouts
-------

``make eco`` and ``make eco-compact`` (8 threads, about 4 minutes each).
The first released layout came out of placement with the tree rebuilt by
the repairs: 13 levels, 446 sg13g2_buf_2, 463 sg13g2_buf_1 and 498
inverters (3_5_place_dp.odb), since func holds scan_en at 0 and the repair
after detailed placement sizes and rebuffers every untimed net (review
E4). With the cells and nets kept as built, the tree leaves every stage
as it was built. The first sign-off then stopped in its gate-level checks
on a cell named as its net (E8, run 49); renaming the nets gave the same
layouts.

=========================== ============== ============== ==============
figure                      released       compact        release 2.2
=========================== ============== ============== ==============
scan_en tree                7 levels,      7 levels,      string: 22 / 26
                            1,695 buffers  1,667 buffers  levels, 1,455 /
                                                          1,508 cells
signal wire                 5.49 m         5.04 m         5.40 / 4.97 m
global route overflow       8 tracks       9 tracks       2 / 10 tracks
ECO rounds, setup and hold  1: +0.067 /    1: +0.034 /    1 / 2 rounds
on the filled database      +0.083 ns      +0.096 ns
=========================== ============== ============== ==============

Tree figures
------------

``make tree-report`` and ``make tree-report-compact`` on the ECO'd layouts
with the parasitics of the fill; release 2.2's figures from the same
report on its layouts (rebuilt from 7f1a3ba in a folder of its own; the
released GDS equalled the release's, e13e3397...f8bf). Insertion is from
the scan_en pin to the loads, rising edge, in ns.

================================== ================= ================= ================= =================
figure                             released 2.3      compact 2.3       released 2.2      compact 2.2
================================== ================= ================= ================= =================
levels, buffers                    7, 1,695          7, 1,667          22, 1,455 (306    26, 1,508 (409
                                                                       inverters)        inverters)
insertion worst / best, slow       3.576 / 1.487     3.451 / 1.501     7.632 / 0.384     8.340 / 0.888
spread, slow                       2.089             1.950             7.248             7.452
insertion worst / best, fast       1.730 / 0.658     1.622 / 0.693     2.823 / 0.151     3.097 / 0.339
spread, fast                       1.071             0.929             2.673             2.758
u_setup's gated scan enables,      +0.588            +0.626            +0.090            +0.292
worst hold, fast
chain 7 (pclk), worst hold, fast   +0.698            +0.731            +0.433            +0.899
earliest load, hold, fast          +0.614            +0.657            +0.090            +0.292
latest load, insertion / hold,     1.730 / +1.415    1.622 / +1.394    2.823 / +2.637    3.097 / +2.524
fast
================================== ================= ================= ================= =================

The latest loads: in 2.3 u_store.g_bank[2].u_bank.read_data[16] (released)
and u_setup.move_sum[60] (compact); in 2.2 the test enable of bank 2's read
gate (released) and u_trav.u_fifo.g_row[10].row[1] (compact), at the end
of the string. The earliest: in 2.3 u_setup.det[60] and
u_setup.g_vertex[0].z_reg[16]; in 2.2 u_setup.move_carry[19] and
u_setup.g_difference[11].plane_reg[29], at its head.

The spread is the wire from the root beside the pin (west edge, 1,381 um
up) to the far side of the die; every load sits 7 buffers deep. The loads
at the head of the string, u_setup's gated scan enables behind u_run_gate,
now get the tree's delay, and their hold in the test mode rose from +0.090
to +0.588 ns. No hold needed the tree's delay to be raised.

Distributions that stay as they were (not rebuilt, since no check calls
for it): test_mode 3 levels and 4 cells in both outlines (2.2 released: 4
levels), held constant in every timed mode; rst_n 36 levels and 1,599
buffers (compact 46 and 1,666), worst insertion 5.95 ns and spread 5.24 ns
at the slow corner in func (compact 6.45 and 5.56); presetn 5 levels and
13 cells (compact 14), 1.17 and 0.72 ns (compact 1.15 and 0.70). Both
resets meet recovery and removal in the sign-off and with the fill.

Test-mode timing with the fill (``make fill-timing``): released setup
+19.586 ns (slow) and hold +0.083 ns (fast), compact +19.735 and +0.079
ns; the worst hold is now a functional path timed in the test mode, not
scan_en.
