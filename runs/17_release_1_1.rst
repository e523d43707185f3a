17 Release 1.1, one clean build
===============================

Commit 47974d5 was cloned into a new folder beside the project's checkout,
given an empty build folder and an empty HOME, and built there with the
steps below, one after the other:

================================== ====== ======== ==========================================
step                               status time (s) result
================================== ====== ======== ==========================================
``make signoff``                   0      1816     synthesis, layout to GDS and ECO, SIGNOFF
                                                   PASS (32 checks passed, lock, frozen and
                                                   the nine faults included; record 20 of
                                                   20 within tolerance of run 14), own
                                                   checks and named-risk report pass
``make handoff``                   0      59       GDS, LEF, six timing models (both modes,
                                                   three corners), SPEF per corner, netlist,
                                                   SDCs, pin order and bank map
``make handoff-check``             0      148      views against the RTL, pin order and
                                                   chain list; 252 of 252 port-group checks
                                                   of SDCs and models within 2% of the
                                                   period; no warning in the hand-off
                                                   sessions
``make handoff-tables``            0      3        doc/handoff_timing.rst, equal to the
                                                   committed file
``make trial-route``               0      2        347 of 347 pins reached, overflow 0,
                                                   0 violations, in both tops
``signoff run ... --release``      0      1648     SIGNOFF PASS with the release bars (report
                                                   release flag set), 32 checks passed
================================== ====== ======== ==========================================

The record check held the run's 20 main figures to runs/signoff.csv of
run 14, and none moved: setup +0.404 ns, hold +0.013 ns, 84,724 cells,
42.87 mW, as in run 14. The GDS has the same SHA-256 (5115cb64...319d91bd)
as run 14's, the file on which run 15 runs the kit's extra DRC decks, which
the release sign-off leaves out as for every release of over 10,000 cells.
The own checks repeated run 14's figures (scan shift 140,160 checks with no
error, no unknown after reset, clock tree and GDS layers pass).

CI (``.ci/run``, which calls ``make ci``) passed from another clean clone of
the same commit with an empty HOME in 7 minutes 44 seconds, while this
build and run 15 shared the machine: the model's accuracy check, lock,
design, bench, coverage and mutants, the flow through global placement,
equivalence, ``--early`` on the placed DEF and the floorplan and scan check.
