60 Release 2.5: layouts, sign-offs and hand-off of both outlines
================================================================

Commit 9fffe17, in a worktree of that commit with a new, empty build
folder. Both layouts took 5 to 7 minutes at seven threads each; a whole
sign-off with its own checks 45 minutes (``make signoff "SIGNOFF_FLAGS=--record
-j 8"`` and its compact twin, one at a time).

First layouts
-------------

The first placement of the netlist with both plane formats stopped in the
tree step twice. The table named the crossing gate's input by its
synthesized instance, u_ctrl._1580_/B1, which this netlist calls
_1599_ (review G5); and the timing-driven placement had put an inverter
pair on the core reset's net (rebuffer2321, an sg13g2_inv_4), which the
step took for a load (review G6). With both mended, each outline routed
without violations, and the floorplan check failed on utilization alone:
59.11% placed against the ceiling of 59%, and 69.40% against 68% (review
G7). The netlist is 3.3% larger in area than 2.4's; the ceilings were set
again from this trial by the rule of releases 1.2 and 2.0, 1.8 and 1.4
points over the routed figure: 61% and 71%.

Sign-offs
---------

``SIGNOFF PASS rast: 31 passed``. The compact outline's first sign-off
ended ``SIGNOFF FAIL rast-compact: 30 passed; failed: goals`` on
``fail power_mw: 44.726 (at most 43.7)``; with that goal listed in
tb/pending it ended ``SIGNOFF OPEN rast-compact (not signed off): 30
passed; open: goals``. runs/signoff.csv holds both outlines' figures of
these runs.

============================== ==================== ====================
figure                         released             compact
============================== ==================== ====================
setup, func, slow (sign-off)   +0.200 (2.4 +0.295)  +0.166 (2.4 +0.163)
hold, worst mode, fast         +0.096               +0.066
setup, shift, slow             +19.583              +19.357
power (sign-off)               45.074 mW (43.153)   44.726 mW (42.575)
power with the fill's cost     45.675 mW            45.185 mW
IR drop, worst rail            0.200%               0.239%
setup / hold with the fill     +0.052 / +0.098      +0.132 / +0.072
slew / capacitance slack with  +0.207 ns /          +0.275 ns /
the fill, clock pins (typical) +0.0222 pF, 71.1 ps  +0.0357 pF, 73.1 ps
8.51 ns, sign-off              +1.210 / +0.096      +1.176 / +0.066
cells (sign-off's count)       92,019               92,019
utilization placed, routed     58.7%, 59.1%         69.4%
============================== ==================== ====================

The workload ends at 94,009 ns instead of 96,071 ns, since header-only
items no longer stall the interpolator (run 58), and its energy rises by
2.2% (released, 4,201 nJ) and 2.8% (compact, 4,168 nJ). The released
outline's fragment window reads 47.107 mW (2.4: 45.04), with the
interpolator at 27.36 mW (27.46), setup at 4.14 mW (3.73) and the cells
outside the units, the clock trunk and the trees among them, at 12.78 mW
(11.01).

Own checks and trees
--------------------

Floorplan and scan, scan shift (273,993 checks, 0 errors on each
outline), masks, four-state reset, clock tree, GDS layers, tree report,
reset margins and named-risk paths passed on both outlines. The compact
``make fill-power`` failed as it should above 43.70 mW (45.185 mW), which
stopped that make before the tree report, the reset margins and the
named-risk paths; they were run after it with the same commands. The core
reset tree has 7 levels and 1,697 / 1,674 buffers; its worst insertion at
the slow corner is 2.556 / 3.281 ns. Recovery through it is +4.157 /
+3.542 ns at sign-off and removal +0.657 / +0.591 ns at the fast corner;
the worst removal of any reset, +0.289 / +0.264 ns, is the crossing
reset's. Named risks with the fill at the slow corner: fetch request
+0.931 / +0.935 ns, SRAM read +0.576 / +0.132 ns, traverser loop +0.059 /
+0.242 ns.

Hand-off
--------

``make handoff``, ``make handoff-check``, ``make handoff-check-test`` and
``make handoff-tables`` on both outlines (2 and 14 minutes). Every SPEF
equals the reference extraction with the kit's cut resistances in all 15
net groups (0.000 ohm); 324 of 324 port groups and 24 removal rows
untimed; SDCs within 0.011 / 0.019 ns and models within 0.047 / 0.016 ns
of the netlist; the 117.5 MHz SDCs 78 of 78. All nine bad inputs were
refused in both outlines. The trial route reached 347 of 347 pins in both
tops of each outline with no overflow and no violation.

Density and extra DRC
---------------------

``make density`` (31 minutes): ``SIGNOFF PARTIAL rast-density``, open
only on AFil.g (Activ 31.86%) and TM2.c, as listed. ``make density-compact``
(24 minutes): ``SIGNOFF FAIL rast-compact-density`` on M2.j, the global
Metal2 minimum of 35%, at 34.44% (2.4: 35.21%), beside the listed AFil.g
(33.74%) and TM2.c. The larger netlist's routing leaves the compact fill
less room on Metal2; the fill was not changed in this run. Densities,
released / compact: Metal1 44.09 / 42.78, Metal2 36.86 / 34.44, Metal3
37.93 / 35.75, Metal4 36.52 / 35.80, Metal5 44.80 / 44.50, TopMetal1 40.50
/ 40.02, GatPoly 18.40 / 17.63%.

The kit's extra decks: ``make drc-extra`` (161 minutes, beside the other
runs) gave ``PASS drc 3 of 3 items`` with 0 items in all six extra decks on
the released GDS. ``make drc-extra-compact``, started at 12:46, had ended
decks 1 to 5 with 0 items when this record was written; deck 0 was still
running.

CI
--

``.ci/run`` in a clone of commit a594d76 with a new build folder and an
empty HOME: the model's check, the lock, design, bench, mutants and
coverage checks, the rate cases, placement, equivalence, the early check
and the floorplan and scan check of both outlines passed (exit 0). A first
try ran it with an emptied environment, which left the flow without its
platform folder, and stopped at the floorplan; the second ran with the
machine's environment and an empty HOME.

Not run
-------

The slew comparison of run 54, the glitch comparison and a build in a
clean clone with an empty HOME were not run on 2.5; the compact outline's
fragment-window power and breakdown were not measured.
