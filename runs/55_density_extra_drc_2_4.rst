55 Density rules and the kit's extra DRC decks on release 2.4's GDS
===================================================================

Working build, the GDS of run 52's third layouts (cf7846d), which run 56's
clean build gave again: released 95c692dd...2e0d, compact 17d62dcc...92b1.

Density
-------

``make density`` and ``make density-compact`` (the density configurations'
DRC check, 25 and 22 minutes, the second beside the first's end). Both
ended OPEN with exactly the two rows of tb/pending each: AFil.g (Activ's
global minimum) and TM2.c (TopMetal2's). Every other rule passed, the
windows included. Global density in percent, as the density deck reports
it:

=========== ============ ================= ================= ==============
layer       kit's range  released          compact           2.3 (run 50)
=========== ============ ================= ================= ==============
Activ       35 to 55     31.37             33.16             31.36 / 33.13
GatPoly     at least 15  18.59             17.79             18.56 / 17.77
Metal1      35 to 60     44.66             43.17             44.60 / 43.14
Metal2      35 to 60     38.15             35.21             38.04 / 35.40
Metal3      35 to 60     38.82             36.44             38.87 / 36.58
Metal4      35 to 60     37.29             36.30             37.22 / 36.52
Metal5      35 to 60     44.26             44.14             44.40 / 44.52
TopMetal1   25 to 70     39.44             39.15             39.42 / 39.72
TopMetal2   25 to 70     0                 0                 0 / 0
=========== ============ ================= ================= ==============

The reset tree's wires and the ECO's refill around 1,315 rerouted nets
moved the compact outline's figures by up to 0.57 points; its Metal2 is now
0.21 points over the minimum, the least margin of any filled layer. The
pending row's compact Activ figure was brought to 33.2% after the release
commit (a reason's text; the density configurations are not part of the
sign-off).

Extra DRC decks
---------------

``make drc-extra`` and ``make drc-extra-compact`` (the sign-off's DRC check
with the kit's six extra decks on, on a copy of the final GDS whose hash
the run records). Both ended PASS drc, 3 of 3 items: the main deck and all
six extra decks with 0 markers (no item in any of their reports).

=========== ================== ========================================
outline     whole run          decks 0 to 5 (minutes)
=========== ================== ========================================
released    123 minutes        110, 12, 14, 26, 118, 22
compact     80 minutes         75, 10, 13, 23, 57, 21
=========== ================== ========================================

The released run ran beside the sign-offs of run 53 and the compact decks;
a first compact run, started beside the released one, was stopped for
memory after 12 minutes and started again 32 minutes later. Runs of both
on the second layouts (before the ECO's fix of review F7) were stopped
when that layout was replaced.
