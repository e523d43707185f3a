62 Release 2.6: layouts, sign-offs and hand-off of both outlines
================================================================

Commit 4ffafa0, in the working tree of main with a new, empty build
folder. Synthesis, then each layout with its ECO took 5 to 6 minutes at
eight (released) and seven (compact) threads; a whole sign-off with its own
checks 36 and 32 minutes (``make signoff "SIGNOFF_FLAGS=--record -j 6"``
and its compact twin, one at a time).

Layouts
-------

Both outlines routed without violations on the first try and met timing
after the ECO's rounds. The compact outline's first density run failed
M1Fil.c, M2Fil.c and M4Fil.c (7 markers): six fill shapes stood 0.27 to
0.32 um from a hold buffer's pin (hold28336) and from port wires that the
ECO's second round routed again (frag_data[5], [34], [44], [63] and one
net beside them), against 0.42 um. The ECO now clears fill within the
rules' space of other metal after its last round (commit e74e4e9, review
J3); it cleared those six shapes on the compact layout and none on the
released one. Both layouts were made again with it. The released GDS came
out byte for byte as before (3efe9b54...386e), and the compact density run
passed the three rules.

A first released sign-off, beside the extra DRC decks, the density runs
and the model's long check, was killed by the machine's memory limit in
its faults check; it was run again with six jobs. A second one was stopped
to add the narrow residue triangles to the sliver case (run 61).

Sign-offs
---------

``SIGNOFF PASS rast: 31 passed`` and ``SIGNOFF OPEN rast-compact (not
signed off): 30 passed; open: goals``, on ``fail power_mw: 43.898 (at most
43.7)``, listed in tb/pending. runs/signoff.csv holds both outlines'
figures of these runs. The pending row's reason then still gave 2.5's
44.73 mW; it was brought to 43.90 mW after the run, which changes no
result.

============================== ==================== ====================
figure                         released             compact
============================== ==================== ====================
setup, func, slow (sign-off)   +0.372 (2.5 +0.200)  +0.159 (2.5 +0.166)
hold, worst mode, fast         +0.061               +0.092
setup, shift, slow             +19.888              +19.668
power (sign-off)               44.463 mW (45.074)   43.898 mW (44.726)
power with the fill's cost     45.084 mW            44.382 mW
IR drop, worst rail            0.204%               0.214%
setup / hold with the fill     +0.118 / +0.074      +0.046 / +0.093
slew / capacitance slack with  +0.118 ns /          +0.224 ns /
the fill, clock pins (typical) +0.0151 pF, 61.7 ps  +0.0256 pF, 59.6 ps
8.51 ns, sign-off              +1.382 / +0.061      +1.169 / +0.092
cells (sign-off's count)       91,722               91,722
utilization placed, routed     58.0%, 59.0%         68.0%, 69.0%
wire capacitance, slow         991.6 pF             901.3 pF
============================== ==================== ====================

The workload's energy at sign-off is 4,144 nJ (released) and 4,091 nJ
(compact), 1.4% and 1.8% below release 2.5's on a netlist of 297 cells
fewer; where the difference lies was not traced. The released
outline's fragment window reads 46.453 mW (2.5: 47.107), 91.9% of 1.2's
50.57 mW, with the interpolator at 28.14 mW, setup at 4.26 mW and the
cells outside the units at 11.17 mW.

Own checks and trees
--------------------

Floorplan and scan, scan shift (273,256 checks, 0 errors on each outline),
masks, four-state reset, clock tree, GDS layers, tree report, reset margins
and named-risk paths passed on both outlines. The compact ``make
fill-power`` failed as it should above 43.70 mW (44.382 mW), which stopped
that make before the tree report, the reset margins and the named-risk
paths; they were run after it with the same commands. The core reset tree
has 7 levels and 1,730 / 1,671 buffers; its worst insertion at the slow
corner is 3.216 / 2.686 ns. Recovery through it is +3.550 / +3.797 ns at
sign-off and removal +0.643 / +0.674 ns at the fast corner; the worst
removal of any reset, +0.314 / +0.265 ns, is the crossing reset's. Named
risks with the fill at the slow corner: fetch request +1.344 / +0.061 ns,
SRAM read +0.502 / +0.135 ns, traverser loop +0.228 / +0.047 ns.

The sign-off's extraction was tried again on the released DEF with its
FILLS section (753,216 shapes) and without it, in a scratch configuration
(``--only parasitics,slack``): wire capacitance 991.5676610588295 pF at the
slow corner and setup +0.37209 ns in both, so the 'tool:' row stays.

Hand-off
--------

``make handoff``, ``make handoff-check`` and ``make handoff-check-test``
on both outlines. Every SPEF equals the reference extraction with the
kit's cut resistances in all 15 net groups (0.000 ohm); 324 of 324 port
groups and 24 removal rows untimed; SDCs within 0.008 / 0.011 ns and
models within 0.017 / 0.073 ns of the netlist; the 117.5 MHz SDCs 78 of
78. All nine bad inputs were refused in both outlines. The trial route
reached 347 of 347 pins in both tops of each outline with no overflow and
no violation.

Density and extra DRC
---------------------

``make density``: ``SIGNOFF PARTIAL rast-density``, open only on AFil.g
(Activ 31.90%) and TM2.c, as listed. ``make density-compact`` on the
layout with the fill-spacing clearance: ``SIGNOFF FAIL
rast-compact-density`` on M2.j, the global Metal2 minimum of 35%, at
34.12% (2.5: 34.44%), beside the listed AFil.g (33.60%) and TM2.c; the fill
was not changed. Densities, released / compact: Metal1 44.25 / 42.77,
Metal2 37.25 / 34.12, Metal3 37.85 / 36.09, Metal4 36.73 / 36.54, Metal5
44.71 / 45.74, TopMetal1 40.84 / 41.18, GatPoly 18.46 / 17.64%.

The kit's extra decks: ``make drc-extra`` (103 minutes, beside the other
runs) gave ``PASS drc 3 of 3 items`` with 0 items in all six extra decks on
the released GDS, the copy of 3efe9b54...386e. ``make drc-extra-compact`` (59
minutes) gave the same on the compact GDS, the copy of ee887374...c642.

Rebuild and CI
--------------

After commit f295b32, which changes only a comment of flow/eco.tcl, both
layouts were made again in the same build folder (``make eco``, ``make
eco-compact``, 3.5 minutes each): GDS and DEF came out byte for byte as
those signed off (released 3efe9b54...386e, compact ee887374...c642), the
ECO clearing 0 and 6 fill shapes as before. So did both layouts made again
after commit 9d1497e, which gives the two fill clearances one binning of
the fill shapes.

``.ci/run`` in a clone of commit 0a87a68 with a new build folder and an
empty HOME (8 minutes): the model's check, the lock, design, bench,
mutants and coverage checks, the rate cases (0.9762 and 0.9818),
placement, equivalence (EQUIVALENT), the early check and the floorplan and
scan check of both outlines passed (exit 0). The same in a clone of commit
6a3cf99, after the flow changes of f295b32 and 9d1497e, passed as well
(exit 0, 7.5 minutes).

Slew comparison
---------------

``make slew-compare`` and its compact twin (2 minutes each) fail as on
release 2.4 (run 54), with 6 faults each: on long nets the stand-in's slew
reads up to 49.2 / 53.6 ps lower than a plain timer session's on the
sign-off's parasitics at the slow corner (u_setup._27459_/C released,
u_ctrl.answer_data[23]/D compact), up to 12.5 / 23.7 ps at setup's gated
scan enables, and 5.0 ps at one released SRAM A_MEN pin; the core reset's
8,359 leaves agree within their allowance.

Not run
-------

The glitch comparison and a build in a clean clone with an empty HOME were
not run on 2.6.
