52 Core reset tree, both outlines
=================================

Working build, commits 126246f to cf7846d, release 1.3's netlist. The core
reset is built as a tree by flow/distribution_trees.tcl, which now builds
scan_en's tree too, from the rows of flow/distribution_trees.txt (plan,
"Core reset tree and the stand-in's slew (release 2.4)").

Trials at placement
-------------------

Each trial built the core reset's tree on release 2.3's 3_3_place_gp.odb of
the outline and timed it on placement parasitics at the slow corner with
ideal clocks (scripts/tree_trial.tcl, a session of its own, 2 threads). The
figure is the latest arrival at a load less the arrival at the mux's output.
The first trial named the source by its two inputs alone and stopped: two
cells matched (review F2), the core reset's mux and u_ctrl's copy of it for
the crossing reset. The table names the mux's pins since.

=============================== =================== ========== ================== ==================
root, fanouts, spans (um)       levels, buffers     area um2   worst, spread      worst, spread
                                (released)          released   released (ns)      compact (ns)
=============================== =================== ========== ================== ==================
at the mux (west edge), 8 4,    7, 1,677            18,677     4.354, 2.242       4.742, 2.882
100 300 600 1200
centre, 8 4, the same spans     7, 1,677            18,677     3.654, 2.108       4.198, 2.733
centre, 8 at every level        6, 1,501            15,535     4.284, 2.689       4.223, 2.621
centre, 8 8 4                   6, 1,522            16,030     4.412, 2.791       3.987, 2.565
centre, 8 4, 100 200 400 800    7, 1,719            19,469     3.675, 2.130       3.869, 2.444
centre, 8 4, sg13g2_buf_16 from 7, 1,677            19,265     3.546, 2.095       4.110, 2.764
the fourth level up
=============================== =================== ========== ================== ==================

Moving the root, the mux and both synchronizer stages to the loads' centre
shortened the worst insertion by 0.70 ns (released) and 0.54 ns (compact),
so the table moves them. The other variants moved it by 0.1 to 0.3 ns either
way, differently in the two outlines; the tree keeps scan_en's fanouts,
spans and cells. Placement parasitics lead long wires round the macros, so
these figures run about 0.5 ns above the routed ones.

Layouts
-------

``make eco`` and ``make eco-compact`` (8 threads, about 5 minutes each).
Global placement is unchanged; the trees are built, then the chains
stitched, so the synchronizer joins a chain at its new place.

The first released layout passed its ECO (setup +0.056, hold +0.084 ns on
the filled database) but the capacitance check with the fill failed on one
repair buffer, load_slew4892 (sg13g2_buf_1, on u_setup.wr_data[6]'s wire
to the south-west), 304.3 fF against 300 in func at the slow corner (review
F4). It is not on a reset net; the new placement gave it about 800 um of
wire. The ECO now takes each standard cell over its capacitance limit on
the filled database one size up: the second layout made it sg13g2_buf_2 in
round 1, with the same setup and hold. The compact layouts had no such cell.

The compact outline's first sign-off (run 53) then failed DRC on four
M4Fil.c markers: fill 0.30 um from a Metal4 segment of
scan_chain_in_buffered_0, whose jog the ECO's router had moved without
changing its length or box (review F7). The ECO now knows a net by every
shape of its wire. The third layouts, the ones signed off, cleared and put
back the fill around 272 (released) and 1,315 (compact) rerouted nets in
place of 236 and 1,194; timing came out within 1 ps.

=========================== ============== ============== ==================
figure                      released       compact        release 2.3
=========================== ============== ============== ==================
core reset                  tree, 7        tree, 7        string: 36 / 46
                            levels, 1,677  levels, 1,634  levels, 1,599 /
                            buffers        buffers        1,666 buffers
scan_en tree                7 levels,      7 levels,      the same
                            1,695 buffers  1,667 buffers
utilization, routed         56.84%         67.01%         56.93% / 67.03%
signal wire                 5.48 m         5.16 m         5.49 / 5.04 m
global route overflow       3 tracks       20 tracks      8 / 9 tracks
ECO rounds, setup and hold  1: +0.055 /    1: +0.039 /    1: +0.067 /
on the filled database      +0.084 ns      +0.081 ns      +0.083, +0.034 /
                                                          +0.096
=========================== ============== ============== ==================

The tree's cells and nets are don't-touch and the tree report after the
ECO finds it as built: from the synchronizer's last stage, the mux, then 7
levels. The repairs sized the mux to sg13g2_mux2_1 (sg13g2_mux2_2 at global
placement) and put one sg13g2_buf_4 on the synchronizer's output toward
u_ctrl's copy of the mux, which the report counts with the tree's 1,677
buffers (1,678). Routing ended with no violation in either outline.

Tree figures
------------

``make tree-report`` and ``make tree-report-compact`` on the ECO'd layouts
with the parasitics of the fill; release 2.3's figures from the same report
on its layouts. Insertion is from the synchronizer's last stage to the
loads, rising edge, in ns; the resets are timed in func.

================================== ============== ============== ============== ==============
figure                             released 2.4   compact 2.4    released 2.3   compact 2.3
================================== ============== ============== ============== ==============
core reset levels, buffers         8, 1,678       8, 1,635       36, 1,599      46, 1,666
(the mux counts as a level)
buffer area, um2                   18,691.9       18,174.8       12,813.3       13,344.9
insertion worst / best, slow       3.151 / 1.458  3.051 / 1.474  5.952 / 0.709  6.450 / 0.886
spread, slow                       1.693          1.577          5.243          5.564
insertion worst / best, fast       1.431 / 0.600  1.440 / 0.610  2.333 / 0.282  2.636 / 0.353
spread, fast                       0.831          0.830          2.050          2.283
scan_en insertion worst, slow      3.739          3.555          3.576          3.451
scan_en spread, slow               2.205          2.083          2.089          1.950
================================== ============== ============== ============== ==============

The tree's cells take 5,879 um2 (released) and 4,830 um2 (compact) more
than the string's; the compact outline placed at 66.17% of its 68% ceiling (floorplan check).
scan_en's tree has the same groups as in 2.3, and its insertion moved by
up to 0.16 ns with the cells that the reset tree's buffers displaced.

Recovery and removal before and after (``make reset-margins`` on release
2.3's layouts, with CORE_RESET_ROOT at the mux's output, and on the 2.4
layouts after run 53's sign-offs) are in run 53.

Not done here: the trials timed placement only, and none of the six
variants was laid out.
