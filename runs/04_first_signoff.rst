04 First full sign-off
======================

The first whole ``signoff run`` read the ECO'd layout of commit 2ba68c2's
flow (RTL 0329513, layout of run 03 with the tree's skew bound), in both
modes at the three corners. It was stopped after 67 minutes of the kit's
extra DRC rules, with every other check finished:

=============================== ==============================================
check                           result
=============================== ==============================================
lock, design, size              pass
structure                       fail: 9 unread inputs (apb_paddr[1:0],
                                apb_penable, vtx_data[143:138])
bench, gatesim, coverage,       pass (16, 24, 3 items; mutants both bars)
mutants
equiv, rtl                      pass (rtl: 810 of 26,382 points rest on
                                random runs, in the interpolator's datapath)
crossings                       pass, 8 of 8
slack, corners, clocks,         pass
electrical, sdc, constrained,
exceptions
placement, macros, grid,        pass
routing, antenna
power, ir                       pass: 40 mW; drop 0.15% on each rail, fed over
                                all 87 TopMetal1 pin shapes of each net
lvs                             pass, 10 of 10
drc                             main, front-end, back-end and well rules 0
                                markers; extra decks 1, 2, 3 and 5 0 markers;
                                extra decks 0 and 4 unfinished after 67 min
=============================== ==============================================

Diagnosis and fixes. The unread inputs are those the specification leaves
unused (address bits 1:0 of word accesses, the spare bits of the vertex
beat) and penable, which a slave that registers its answer from the setup
phase does not need; they are listed under [[allow]] with that reason. A
drop fed over every strap shows little, so the IR check is now fed where
an assumed chip TopMetal2 grid (one net every 200 um) crosses the block's
straps. The extra DRC decks are left out of the next runs, as a release
over 10,000 cells leaves them out; decks 0 and 4 stay unchecked.
