57 Release 2.5 plane formats: narrow and wide planes
====================================================

Commits a0d647d (31-bit planes for every triangle), 7fcaa7f (format
attempts) and 514a968 (two formats, built). ``python3
model/check_model.py --long`` (5 minutes 50 seconds), and with ``--fault
narrow``, which gives every triangle the narrow planes as release 2.4 did,
for the before figures. ``python3 model/format_attempts.py 150`` for the
formats on slivers.

Fault
-----

Four needles (N1 to N4, specification "Planes"), each 2 to 3 pixels high
at a w ratio of 734 to 969, missed the 2^-10 + 1 LSB target of their band
under release 2.4's 28-bit cofactors. Their small-w vertex lies in tile
(0,0) and both large-w vertices far outside it. Near the large-w vertex Q
is small (131,486 units at N1's pixel (60,27)) beside the rounding of the
large cofactors (the rounded edges 116, 62 and 109 units above the exact
ones there), so each weight is off by up to 2^-10.2. The sweep's random
triangles and the slivers, w = 1 at the apex and R at both ends, hold no
such shape, and the targets had been judged on them alone.

First fix, not kept
-------------------

31-bit cofactors for every triangle (a0d647d): A and B keep 29
significant bits and the δ_j term of the bound falls by 8; qa, qb and qc
take 32 bits and the difference planes g = 21, 17, 17 and 12 (34, 30, 30
and 27-bit coefficients), which fit words 1 to 3. Every band met its
target (search 0.433 of the allowance at ratio 1024), but the workload's
fragments changed on 4,458 of 12,304 pixels, and the sign-off's lock
holds tests/cases/workload.frag as release 2.4 wrote it; the lock cannot
be left open. Of the workload's triangles, the band-2 one with the smallest
lower bound of Q has |det| / w_max = 2^19.12 units of the narrow planes,
the needles 2^16.5 to 2^17.3.

Built
-----

Both formats, chosen per triangle: the wide planes (31-bit cofactors, the
first fix's fields) when the three w lie within a factor of 1024 and
|det| / w_max is below 2^(t + 19) with the narrow planes' t; release
2.4's narrow planes otherwise. Setup rounds to 31 bits and derives the
narrow cofactors exactly (ceil(A / 8)), with a correction |d| k beside the
low products and the q sums from the low 3 bits of each cofactor. Bit 1022
names the format, and the interpolator reads each field by it. The
workload's 72 triangles all take the narrow planes and give the locked
fragments bit for bit; of the cases' triangles, the sliver case's four
needles and two of farbins take the wide ones. The hill climbing of the
check also starts from each needle with its small-w vertex moved, a pixel
at a time, until the narrow planes serve it, so that the search reaches
the narrow side of the rule.

Figures
-------

Worst error less 1 LSB as log2 of full scale (-inf: within 1 LSB), and the
search's worst as a share of the band's allowance (1 misses):

=========================== ======= ========================= =========================
group                       target  narrow planes only        both formats (built)
                                    (release 2.4)
=========================== ======= ========================= =========================
sweep and named, ratio <=   -14     Z -21.57, u v fog -inf    Z -21.57, u v fog -inf
32, heights >= 2
sweep and named, ratio <=   -10     Z -9.04, u -9.16, v       Z -12.72, u -11.87, v
1024, heights >= 2                  -9.27 (N1 to N4), FAIL    -12.10, fog -inf
slivers, ratio 32           -14     Z -17.82, u v fog -inf    the same
slivers, ratio 1024         -10     Z -12.60, u -12.36, v     Z -15.52, u -12.25, v
                                    -12.86                    -12.52
search, ratio 32            1       0.162 (Z)                 0.162 (Z, narrow planes)
search, ratio 1024          1       2.184 (Z at N2's (53,57)) 0.633 (v, narrow planes,
                                                              N2 moved: height 5.40)
=========================== ======= ========================= =========================

The worst of the built search lies on the narrow side of the rule, next to
its bound; on the wide side it was 0.433 (u at N1's (60,27)). Every pixel of
the cases, of 6,041 sweep and named triangles (3,273,469 pixels) and of
360 slivers (33,233 pixels) lies within the bound B with Q at least 1, and
every constant attribute is exact. The bound itself gives about 2^-9.4 F
for a triangle on the narrow planes of the 1024 class and 2^-9.4, 2^-8.7
and 2^-6.8 of full scale for Z, u and v, and fog on the wide planes at a
ratio over height of 512, so the 2^-10 target rests on the sweep and the
search, not on the bound.

The format attempts measure the planes alone (quotient in floating
point, no final rounding) on their own 150 slivers: at ratio 1024, Z
2^-14.9, u 2^-12.0, v 2^-12.1 and fog 2^-9.6 of full scale with the wide
format, against 2^-12.7, 2^-12.8, 2^-11.7 and 2^-12.4 with the narrow one.
The wide planes' coarser u and fog show there; fog's 2^-9.6 is 0.33 LSB,
inside the 1 LSB of the target.

Bench and faults
----------------

The simulator ran every bench run of design.json and ``make rate-cases``:
all pass, the workload's fragments equal to the locked file, the needles
at the end of the sliver case compared bit for bit. The farbins case's
ABOVE_RANGE list lost its triangle at (31,51) under the first fix, where Z
no longer passed full scale before the clamp; ``gen_cases.py --search above
--seed 1`` gave the one at (6,42), which the built formats keep. Each of
the ten RTL fault patches of the bench (three written again for the new
lines, t_clamped at the new offset of 29) was applied to a copy of the RTL
and failed at least one of the workload, farbins, sliver and backpressure
runs.

Synthesis: 92,027 cells (92,019 as the sign-off counts them) and 8,511
registers, area 1,957,784 um2 (release 2.4: 85,879, 8,315, 1,895,193),
the layout estimate meeting 7.50 ns by 0.01 ns. The first fix alone gave 85,836 cells; its first synthesis, with
the low products as seven shifted additions, 87,663 cells and a 0.19 ns
miss, which one 7x24 product from registered lanes removed.
