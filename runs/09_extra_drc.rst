09 The kit's extra DRC rules, to their end
==========================================

``make drc-extra`` ran the sign-off's drc check with the kit's extra rules
switched on, in a configuration of its own (the sign-off configuration with
``decks.extra_rules = true``, written into the build folder) and with its own
output folder, on the final GDS of the layout of commit b88d82c. That GDS has the SHA-256
c2c9789a...a06d3d2, the same file as the clean builds of runs 08 and 10
and of the release, since the stream now carries no dates. It started at
06:28 and ended after 139 minutes with drc PASS and no marker.

Each deck runs on one core in flat mode. Times are the decks' own:

============================ ========= ========
deck                         time (s)  markers
============================ ========= ========
main, front end              547       0
main, back end               426       0
main, wells                  658       0
extra 0 (front-end rules)    6,363     0
extra 1 (LU.a)               922       0
extra 2 (LU.d)               858       0
extra 3 (LU.d1)              876       0
extra 4 (LU.c, LU.c1)        8,077     0
extra 5 (metal rules)        444       0
============================ ========= ========

Excerpt of the run::

    PASS  drc          3 of 3 items passed, 8333 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

Decks 0 and 4, which had not ended in runs 04 and 07, took 106 and 135
minutes. Nothing had to be fixed. The release sign-off keeps
``decks.extra_rules = false``, as the sign-off command does for a release of
over 10,000 cells, on the strength of this run on the same GDS. The kit's
density rules were not run (the block carries no fill).

An earlier start of the same run, on the GDS before the port buffers were
placed beside their pins, was stopped after 23 minutes with decks 1 and 2
clean, when that change made its GDS obsolete.
