43 Metal fill: density without fill, extraction with fill, fill trials
======================================================================

Working build at commit 4929e11 (release 2.1's layouts of both outlines,
without fill). Three questions were measured before any fill went into
the flow: how far each layer is from the kit's density rules, whether the
sign-off's extraction sees fill put into the routed database, and what a
fill costs in timing and power.

Density of the GDS without fill
-------------------------------

``signoff run signoff/rast_density.toml --only drc`` (and
signoff/rast_compact_density.toml), the main deck with the density rules
added, on release 2.1's GDS of each outline (18 and 15 minutes). Global
density in percent of the die; the windows are the 800 um windows under
the kit's 25% (none is over its maximum):

=============== ============== ============= ================= ===============================
layer           kit's range    released      compact           windows under the minimum
=============== ============== ============= ================= ===============================
Activ           35 to 55       31.3          33.0              none
GatPoly         at least 15    passes        passes            -
Metal1          35 to 60       27.1          29.8              2 (22.1% worst) / none
Metal2          35 to 60       13.6          15.5              20 (8.3%) / 15 (9.7%)
Metal3          35 to 60       16.4          18.9              18 (10.7%) / 12 (12.8%)
Metal4          35 to 60       16.7          18.7              17 (9.1%) / 12 (9.7%)
Metal5          35 to 60       9.3           10.3              20 (8.4%) / 15 (9.1%)
TopMetal1       25 to 70       7.8           7.9               -
TopMetal2       25 to 70       0             0                 -
=============== ============== ============= ================= ===============================

Both runs ended SIGNOFF FAIL, on these rules alone (13 and 12 items).
Every metal layer needs fill, on Metal2 to Metal5 about 20 to 26 points of
the die. Activ is short by 3.7 and 2.0 points; its windows pass.

The sign-off's extraction and fill
----------------------------------

The released routed database was filled by a first trial of rules (5 x 2
um shapes on Metal2 to Metal5 at 1 um from other metal, 8 um squares on
TopMetal1; 218,406 shapes) and written as a DEF with its FILLS section.
The sign-off's parasitics and slack checks on that DEF (a scratch
configuration, ``--only parasitics,slack``) gave exactly the figures of
the layout without fill: wire capacitance 857.356 pF at the slow corner,
setup +0.22867 ns. Its database held all 218,406 fill shapes; its
extraction leaves them out. The router's own extraction of the same
database saw them: 783.6 pF of wire capacitance without fill, 809.5 pF
with it (+3.3%), 93,017 of 99,477 nets changed. That is the 'tool:' row
of signoff/pending, and the timing and power with the fill stand in
(``make fill-timing``, ``make fill-power``, plan "Metal fill and timing
with the fill").

The stand-in against the sign-off
---------------------------------

``make fill-timing FILL=without`` on the same layout (its fill taken out)
against the sign-off's slack of run 41:

=========== =============== ================== ================
mode        corner          setup              hold
=========== =============== ================== ================
func        slow            +0.151 (+0.229)    +0.302 (+0.302)
func        typical         +1.918 (+1.922)    +0.167 (+0.167)
func        fast            +2.497 (+2.499)    +0.086 (+0.084)
shift       slow            +14.947 (+14.956)  +0.302 (+0.302)
shift       fast            +20.436 (+20.439)  +0.083 (+0.083)
=========== =============== ================== ================

The sign-off's figures are in brackets.
Everything agrees within 10 ps but setup at the slow corner, which the
stand-in reads 78 ps worse (u_interp.u_pmul_v.product_q[33]): the
router's extraction gives 783.5 pF of nominal wire capacitance where the
sign-off's gives 765.5 pF (+2.3%), with the same rules and cut
resistances. The stand-in is the more pessimistic of the two.

Fill trials
-----------

Each trial filled the released routed database of release 2.1 in one
session and was timed and powered by the stand-in. Power is the
sign-off's workload activity on the typical parasitics; its cost is the
difference against the same layout without fill (38.198 mW in the
stand-in; the sign-off's own figure is 43.704 mW, the difference being
internal power of the clock pins, which the fill does not move).
Fill is in percent of the die:

======= ================================ ===== ===== ===== ===== ===== ====== ======== ======== =========
trial   rules                            M1    M2    M3    M4    M5    TM1    wire pF  setup    power
======= ================================ ===== ===== ===== ===== ===== ====== ======== ======== =========
1       5x2 um at 1.0 um                 -     7.4   7.4   10.4  19.7  38.4   809.5    +0.085   -
A       4x1, 2x1 at 0.42                 -     19.7  18.0  21.5  33.8  38.4   850.1    -        +0.833
B       4x1, 2x1, 0.84 to other metal    -     12.8  12.1  16.0  27.7  38.4   825.2    +0.066   -
C       4x1, 2x1 at 1.0, 0.6 between     -     10.3  9.7   13.3  23.0  38.4   818.5    +0.071   -
E       5x2, 4x1, 2x1, 1x1 at 0.42; M1   16.7  23.2  21.0  25.5  39.4  38.4   859.9    -        +0.947
E2      E, clocks cleared 1.5 um on      16.3  19.1  15.7  18.4  32.8  30.7   836.0    +0.023   +0.457
        every layer, 0.5 um over
E3      E, clocks cleared 1.0 um on      16.7  20.5  19.3  23.3  37.0  38.4   852.9    +0.001   +0.779
        their own layer
E7      E, clocks cleared 1.0 um on      16.7  23.2  21.0  19.5  33.8  31.5   845.3    +0.021   +0.587
        Metal4, Metal5, TopMetal1 only
E8      E7 with 1.5 um and 0.5 over      16.3  23.2  21.0  18.4  32.8  30.7   842.8    +0.034   +0.554
======= ================================ ===== ===== ===== ===== ===== ====== ======== ======== =========

Setup is the stand-in's at the slow corner in func (+0.151 without fill;
- where its run was not kept).
With the drawn density above, only E and E7 keep Metal2 and Metal3 over
35% (E7: 36.8 and 37.4); E2, E3 and E5 (not listed: clocks cleared over
and under only) leave Metal2 or Metal3 under it. The clock nets (1,729
nets, 277 mm: 98 on Metal4, 100 on Metal5, 44 and 43 on Metal2 and
Metal3) switch twice a cycle, so the fill beside and over them costs most
of the power: E7 clears them only on the layers with density to spare,
and costs 0.587 mW against E's 0.947. E7 became the project's rules
(flow/fill_rules.json, clearance in flow/config.mk).

Not done here: the fill's effect on the compact outline was measured only
after it went into the flow (run 44), and no Activ or GatPoly fill was
tried (plan, "Metal fill and timing with the fill").
