11 Release 1.0, one clean build
===============================

Commit f658074 was cloned into a new folder beside the project's checkout,
given an empty build folder and an empty HOME, and built there with the
steps below, one after the other. It repeats run 10 (runs/10_clean_build.rst)
with the one change made since: the hand-off netlist now holds the antenna
diodes that its SPEF and GDS hold.

================================== ====== ======== ==========================================
step                               status time (s) result
================================== ====== ======== ==========================================
``make signoff``                   0      1176     layout to GDS and ECO, SIGNOFF PASS (30
                                                   checks passed, lock included), own checks
                                                   and named-risk report pass
``make handoff``                   0      26       GDS, LEF, Liberty and SPEF per corner,
                                                   netlist, SDCs, pin order and bank map
``make handoff-check``             0      88       views against the RTL and pin order; 132
                                                   of 132 port-group slacks within 2% of the
                                                   period; no warning in the hand-off
                                                   sessions (31 in run 10)
``make handoff-tables``            0      2        doc/handoff_timing.rst, equal to the
                                                   committed file
``signoff run ... --release``      0      1126     SIGNOFF PASS with the release bars, 30
                                                   checks passed
================================== ====== ======== ==========================================

The record check held all 20 main figures to runs/signoff.csv of run 08, and
none moved. The GDS has the same SHA-256 (c2c9789a...a06d3d2) as runs 08 and
10 and as the GDS on which all six extra DRC decks ran clean (run 09), so
the release sign-off keeps the extra rules off, as the sign-off command does
for a release of over 10,000 cells.

Every figure of run 10 holds here. Setup slack is +0.430 / +2.811 / +3.564
ns at the slow, typical and fast corners, hold +0.071 ns at the fast corner,
shift +21.26 / +0.085 ns, the die 2220.48 x 1716.12 um (3,810,610 um2), IR
drop 0.149% on VDD and 0.175% on VSS, 80,962 cells, mutants 30 of 30 and
coverage 99.84% of lines and 99.38% of branches. The named-risk report gave
the paths of run 08. The only figures that moved are the hand-off check's
scan-input slacks, by 3 to 4 ps, from the diodes' pin capacitance on
test_mode and scan_in.

Nothing came out differently from the build folder that the project's
checkout used: every file came from the commit, the generated table was
written again unchanged, and no stage took a stale input.

Not run here: the kit's extra DRC decks (run 09, same GDS) and its density
rules (no fill in the block).
