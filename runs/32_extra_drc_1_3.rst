32 The kit's extra DRC decks on the 1.3 GDS
===========================================

``make drc-extra`` on the working build of run 29: the sign-off
configuration with decks.extra_rules true, in its own configuration and
--out, on the final GDS, SHA-256
9fc398aa356a67f3706deedcdde7fa985e2b81d3d345e73b39bf6a9fe5e45bc8 (the GDS of
runs 29 and 31). 109 minutes in all.

PASS drc, 3 of 3 items: 862 KLayout rules run; 0 shapes of the database
missing from the GDS, 0 cells differing. Markers: 0 in each of the six
extra decks (deck 0 finished after 99 minutes, deck 4 after 105, decks 1,
2, 3 and 5 after 7 to 13 minutes each) and 0 in the main, front-end,
back-end and well decks. Density was not checked (no fill, as in every
release).
