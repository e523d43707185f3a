37 Extra DRC decks on the compact GDS
=====================================

``make drc-extra-compact`` in the working build of c0fd5d8: the compact
outline's sign-off configuration with decks.extra_rules true, --only drc,
own --out, on a copy of run 34's GDS taken when the run started (SHA-256
3a4b95184f31d9333196d387cdbd7a23ec048971c1677e5103474ea7e9c1a6f3, the
same as the layout's and as the release build's, run 38). 70.2 minutes
(00:18 to 01:28), the decks on one core each beside other runs.

PASS drc, 3 of 3 items: 0 shapes of the database missing from the GDS,
0 cells differing, 862 KLayout rules run. Markers in every deck: 0
(extra decks 0 to 5, and the main front-end, back-end and well decks).
Deck 0 took about 70 minutes and deck 4 about 61 (released die, run 32:
99 and 105); decks 1, 2, 3 and 5 between 13 and 26 minutes. The SRAMs are
the kit's black boxes, not checked inside; density was not checked (no
fill), as in every release.
