61 Release 2.6 wide planes rounded to nearest
=============================================

Commits 9911c7e (rounded wide planes, accuracy check per attribute, F1
and F2), e74e4e9 (fill spacing after the ECO) and the commit of this record
(narrow residue triangles in the sliver case). ``python3
model/check_model.py --long --jobs 4`` (8 minutes 40 seconds on a loaded
machine), ``--fault floored-wide`` for the before figures, and ``signoff
run signoff/rast.toml --only lock,design,bench,mutants,coverage``.

Fault
-----

On the wide planes of release 2.5 fog kept g = 12 fraction bits and each
difference-plane coefficient was floored, so the floors of pa, pb and pc
could take up to 2^12 (lx + ly + 2^k) / Q of an LSB. Two thin triangles
along the bottom edge of tile (0,0), F1 and F2 (heights 2.23 and 2.14
pixels, w ratios 956 and 1023), missed the 2^-10 + 1 LSB target at pixel
(46,63), where Q is 641,415 units and lx + ly + 2^k is 173: fog 249
against 250.52 and 216 against 217.43, 2.09 and 1.71 of the allowance.
The three floors there took 0.99 LSB. The search had scored the largest
error over all attributes and started from no shape like theirs, so it
never reached the corner.

Fix
---

The wide planes round each coefficient to nearest, (sum + 2^(g-1)) >>> g,
and keep g = 24, 16, 16 and 11 for Z, u, v and fog, in the 363 bits that
g = 21, 17, 17 and 12 took (coefficients of 31, 31, 31 and 28 bits). On a
triangle of the class, where Q is at least 2^19 units, the rounding then
takes at most a quarter of the target for Z, u and v, and 0.50 LSB for fog,
beside the final rounding's half. Setup adds the half step to the low
products of the coefficient that leaves the multipliers next, which keeps
the sum below 2^32. Z at g = 24 needs a rounding shift D of 0 at Q = 1: each
perspective multiplier keeps its product from half the smallest drop's
step upwards and takes drop - (24 - g), so u and v drop 7 low product bits
and fog 12 where 2 were dropped before. Rounding can carry a pixel past
full scale, so every attribute is clamped at both ends. The narrow planes
are unchanged, and the workload's locked fragments with them.

Figures
-------

Worst of the search as a share of the allowance over 1 LSB (1 misses;
negative: within 1 LSB by that much of the allowance), each attribute
climbed on its own from N1 to N4, F1, F2, their narrow-plane versions, 24
edge needles a band and two slivers, 280 climbs of 1,500 steps:

============== ============================ ================================
band, attr.    release 2.5 arithmetic       built
               (``--fault floored-wide``,
               short search)
============== ============================ ================================
1024, Z        -                            0.617 (N2 moved, narrow planes)
1024, u        0.823 (F1 moved)             0.584 (N2)
1024, v        0.683 (F2 moved)             0.596 (N2 moved)
1024, fog      2.093 (F1), FAIL             -1.205 (an edge needle)
32, Z          -                            0.577 (an edge needle)
32, u, v       -                            0.449, 0.413
32, fog        -                            -32.0
============== ============================ ================================

The worst of ratio 1024 in Z lies on the narrow planes, next to the rule's
bound. Under the fault the named targets fail on F1 and F2, the case
targets on the sliver case's two triangles at (46,63), and the search at
fog 2.093. With the built arithmetic F1 reads fog 250 and F2 217 at
(46,63) (exact 250.52 and 217.43). Every pixel of the cases, of 6,043 sweep
and named triangles (3,273,563 pixels) and of 360 slivers (33,233 pixels)
lies within the bound B, with the rounding term halved for the wide
planes; Q is at least 1 and every constant attribute exact. The sweep's
worst for heights of at least 2 pixels at ratio 1024 is Z 2^-12.72, u
2^-13.53 and v 2^-13.86 of full scale over 1 LSB, fog within 1 LSB.

Weakness left: under the fault, the edge needles alone took fog to 0.72
(400 steps) and 0.93 (1,500 steps) of the allowance, short of the miss;
the search finds the fault only from F1 and F2.

Bench, faults and mutants
-------------------------

Every bench run of design.json passes with the new sliver and farbins
fragments (F1, F2, N1 to N4 and the farbins case's wide triangles changed);
the workload's fragments are the locked file's. The rate stays 0.9901
fragments a cycle, fetch latency 3, setup 37 cycles. The fault patches
were written again against the new lines; the upper clamp's patch now takes
it off every attribute, and wide_rounding_dropped leaves the half step out.
Both fail the bench, as does every older patch.

The sign-off's mutants check kept one survivor of release 2.5, bit 1 of
the low cofactor bits in setup's narrow q sums stuck at 0. The other cases'
narrow triangles mostly have cofactors exact to their low 3 bits, so the
narrow q sums did not depend on that bit. A model of the nine places of
the slip (every vertex of qa, qb and qc) over the cases' triangles found
three of the nine seen by the workload, mesh and farbins cases and six by
none; six random triangles of the sweep that together change fragments
under each of the nine now sit in the sliver case (gen_cases.py,
NARROW_LOW_BITS), 7,967 fragments more.

Synthesis: 91,730 cells and 8,488 registers, area 1,953,375 um2 (2.5:
92,027, 8,511, 1,957,784): the interpolator 363 cells fewer, setup 116.
