50 Density rules and the kit's extra DRC decks on release 2.3's GDS
===================================================================

Working build, the GDS of run 48's layouts (released 6_final.gds as laid
out at df911dc; the renaming of the tree's nets left the layouts as they
were).

Density
-------

``signoff run signoff/rast_density.toml --only drc --out
build/density/rast-density`` and ``signoff run
signoff/rast_compact_density.toml --only drc --out
build/compact/density/rast-compact-density`` (the commands of ``make
density`` and ``make density-compact``, run without make so that a second
make did not share the build folder; 21 minutes each). Both ended OPEN
with exactly the two rows of tb/pending each: AFil.g (Activ's global
minimum) and TM2.c (TopMetal2's). Every other rule passed, the windows
included. Global density in percent, as the density deck reports it:

=========== ============ ================= ================= ==============
layer       kit's range  released          compact           2.2 (run 46)
=========== ============ ================= ================= ==============
Activ       35 to 55     31.36             33.13             31.29 / 32.97
GatPoly     at least 15  18.56             17.77             18.57 / 17.75
Metal1      35 to 60     44.60             43.14             44.67 / 43.16
Metal2      35 to 60     38.04             35.40             38.18 / 35.43
Metal3      35 to 60     38.87             36.58             39.03 / 36.66
Metal4      35 to 60     37.22             36.52             37.28 / 36.64
Metal5      35 to 60     44.40             44.52             44.40 / 44.54
TopMetal1   25 to 70     39.42             39.72             39.37 / 39.12
TopMetal2   25 to 70     0                 0                 0 / 0
=========== ============ ================= ================= ==============

The tree's wires took a little of the room that the fill had on Metal2 to
Metal4 (0.06 to 0.16 points); the compact outline's Metal2 stays 0.40
points over its minimum. The pending rows' Activ figures were brought to
31.4% and 33.1%.

Extra DRC decks
---------------

``make drc-extra`` and ``make drc-extra-compact`` (the sign-off's DRC check
with the kit's six extra decks on, on a copy of the final GDS whose hash
the run records, 3636df9a...67ed and 748d89e0...cb5e, which run 51's clean
build gave again). Both ended PASS drc, 3 of 3 items: the main deck and all
six extra decks with 0 markers, each deck's log ending "Number of DRC
errors for maximum rule set: 0".

=========== ================== ==================
outline     whole run          decks 0 and 4, the others
=========== ================== ==================
released    142 minutes        112 and 139, 15 to 30 minutes
compact     73 minutes         73 and 61, 15 to 29 minutes
=========== ================== ==================

The released run ran beside the sign-offs of run 49, the density runs and
the compact run; the compact run beside the released one, the density run
and part of run 51's layouts. Both ran before any sign-off of run 51 began.
