20 The kit's extra DRC rules on the 1.2 GDS
===========================================

``make drc-extra`` ran the sign-off's drc check with the kit's extra rules
switched on, in its own configuration and output folder, on the final GDS
of the 1.2 layout of runs 18 and 19 (commit b0e2e01). That GDS has the
SHA-256 8a309943...abf80c280, the same file as the release build of run 22
(commit 61216d8). It started at 15:31 and ended after 120 minutes with drc
PASS and no marker, while runs 19, 21 and 22 and CI shared the machine for
most of that time.

============================ ========= ========
deck                         time (s)  markers
============================ ========= ========
main, front end              429       0
main, back end               391       0
main, wells                  538       0
extra 0 (front-end rules)    6,946     0
extra 1 (LU.a)               853       0
extra 2 (LU.d)               880       0
extra 3 (LU.d1)              883       0
extra 4 (LU.c, LU.c1)        6,725     0
extra 5 (metal rules)        463       0
============================ ========= ========

The times run from each deck's start to its report file.

Excerpt of the run::

    PASS  drc          3 of 3 items passed, 7189 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The GDS and the database agree (no shape missing, no cell differing);
862 rules ran. Nothing had to be fixed. As for 1.0 (run 09) and 1.1 (run
15), the release sign-off keeps ``decks.extra_rules = false`` on the
strength of this run on the same GDS, and the kit's density rules were not
run (the block carries no fill).
