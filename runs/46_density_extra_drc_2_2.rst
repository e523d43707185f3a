46 Density rules and the kit's extra DRC decks on the filled GDS
================================================================

Working build at commit 14fc4d9, on the final GDS of each outline
(released e13e33970b78a497...f8bf, compact d523fecb1dead447...5818),
which the release build (run 47) gave again bit for bit.

Density
-------

``make density`` and ``make density-compact``: the DRC check of
signoff/rast_density.toml and signoff/rast_compact_density.toml, the main
deck with the kit's density rules, alone (``--only drc``). Both ended
``OPEN drc``, 3 of 5 items passed, the two failing rules being the rows of
tb/pending, and the verdict SIGNOFF PARTIAL (a run of one check). Every rule
of the main deck passed, the fill rules MFil.a2 and MFil.c included.
Global density in percent, as the density deck reports it:

=========== ============== ============= ============= ==========================
layer       kit's range    released      compact       without fill (run 43)
=========== ============== ============= ============= ==========================
Activ       35 to 55       31.29         32.97         31.3 / 33.0, open
GatPoly     at least 15    18.57         17.75         passes
Metal1      35 to 60       44.67         43.16         27.1 / 29.8
Metal2      35 to 60       38.18         35.43         13.6 / 15.5
Metal3      35 to 60       39.03         36.66         16.4 / 18.9
Metal4      35 to 60       37.28         36.64         16.7 / 18.7
Metal5      35 to 60       44.40         44.54         9.3 / 10.3
TopMetal1   25 to 70       39.37         39.12         7.8 / 7.9
TopMetal2   25 to 70       0             0             0, open
=========== ============== ============= ============= ==========================

No 800 um window of Activ or of Metal1 to Metal5 is reported under its
minimum or over its maximum in either outline (before the fill, 77 and 54
windows were under). The deck reports no figure for a window that passes,
so the worst window is not known. The open items::

  fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
    at (1026.00, 788.13) in rast [open: Activ covers 33.0% of the die ...]
  fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]:
    25.00.' at (1026.00, 788.13) in rast [open: TopMetal2 belongs to the chip ...]

The margin on the compact outline's Metal2 is 0.43 points: its routing
leaves little else to fill (run 44).

The kit's extra DRC decks
-------------------------

``make drc-extra`` and ``make drc-extra-compact`` (the DRC check with the
extra rules on a copy of each GDS), both at once:

Compact outline: PASS drc, 3 of 3 items, the main deck and all six extra
decks with 0 markers (each deck's log ends "Number of DRC errors for
maximum rule set: 0"), in 79 minutes; decks 0 and 4 took 75 and 64
minutes, decks 1, 2, 3 and 5 between 9 and 15 minutes.

Released outline: PASS drc, 3 of 3 items, the main deck and all
six extra decks with 0 markers, in 145 minutes; decks 0 and 4 took 134
and 140 minutes (99 and 105 on release 1.3's GDS without fill, run 32),
decks 1, 2, 3 and 5 between 9 and 17 minutes.

Each run copies the GDS first and records both hashes (gds.sha256): they
are the final GDS above.

Not kept: the first attempts, beside the density runs and a sign-off, were
stopped, or killed by the kernel for memory (a deck and a density run's
main process). The runs above ran beside the density runs and the release
build of run 47, whose sign-offs used eight cores.
