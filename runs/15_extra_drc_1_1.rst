15 The kit's extra DRC rules on the 1.1 GDS
===========================================

``make drc-extra`` ran the sign-off's drc check with the kit's extra rules
switched on, in its own configuration and output folder, on the final GDS
of the 1.1 layout of run 14 (commit 291f79a). That GDS has the SHA-256
5115cb64...319d91bd, the same file as the release build of run 17 (commit
47974d5). It started at 11:45 and ended after 149 minutes with drc PASS
and no marker, while runs 16 and 17 and CI shared the machine for part of
that time.

============================ ========= ========
deck                         time (s)  markers
============================ ========= ========
main, front end              609       0
main, back end               626       0
main, wells                  642       0
extra 0 (front-end rules)    7,422     0
extra 1 (LU.a)               1,047     0
extra 2 (LU.d)               1,107     0
extra 3 (LU.d1)              1,057     0
extra 4 (LU.c, LU.c1)        8,645     0
extra 5 (metal rules)        594       0
============================ ========= ========

Excerpt of the run::

    PASS  drc          3 of 3 items passed, 8950 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: density was not checked

The GDS and the database agree (no shape missing, no cell differing);
862 rules ran. Nothing had to be fixed. As for 1.0 (run 09), the release
sign-off keeps ``decks.extra_rules = false`` on the strength of this run on
the same GDS, and the kit's density rules were not run (the block carries
no fill).
