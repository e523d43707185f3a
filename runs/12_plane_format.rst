12 Release 1.1 plane format, the model's accuracy check
=======================================================

Commit 291f79a. ``python3 model/check_model.py --long`` (2 minutes 40
seconds) and ``python3 model/format_attempts.py 150`` (2 seconds) were run
in the project's checkout. CI runs the check's short form
(``make model-check``: 300 sweep triangles and 72 slivers, 16 seconds).

Every case and sweep
--------------------

Every covered pixel of the seven cases, of 6,037 sweep triangles
(3,273,250 pixels) and of 360 slivers (33,233 pixels) lies within the
specification's per-pixel bound B, with Q at least 1; every constant
attribute came out exact, Z included. The sweep draws w ratios
log-uniformly from 1 to 2^16, a third of the triangles with a height under
2 pixels, and adds the V2 triangle with constant and random attributes
and the review's S1, S2 (every tile it reaches), S4 and V3. On the V2
triangle with constant attributes, pixel (19,48) now has Q = 1,278,992
(1.0: -1, clamped to 1) and every attribute exact (1.0: 0).

Largest error as log2 of the error over full scale; ``err-1`` is the error
less 1 LSB, which the targets judge (-inf: within 1 LSB); fog's -8.99 is
its final rounding of half an LSB.

========== ======= ====== ======= ======= ======= ===== ======== ========
group      ratio   height Z       u       v       fog   err-1    target
========== ======= ====== ======= ======= ======= ===== ======== ========
sweep      <= 32   >= 2   -21.32  -16.96  -16.98  -8.99 -21.57   -14
sweep      <= 32   < 2    -15.29  -14.31  -14.45  -8.99 -14.85   (none)
sweep      <= 1024 >= 2   -12.40  -13.61  -11.98  -8.99 -12.07   -10
sweep      <= 1024 < 2    -11.83  -13.11  -12.85  -8.99 -11.83   (none)
sweep      <= 2^16 >= 2   -11.62  -11.48  -11.99  -8.99 -11.54   (none)
sweep      <= 2^16 < 2    -10.73  -10.80  -9.66   -8.97 -9.68    (none)
slivers    32      >= 2   -17.80  -16.73  -16.64  -8.99 -17.82   -14
slivers    1024    >= 2   -12.60  -12.25  -12.71  -8.94 -12.36   -10
========== ======= ====== ======= ======= ======= ===== ======== ========

Slivers are 2 pixels high (the apex lifted by steps of 1/R until the
height is at least 2), their long edge across the whole tile at a random
angle, w = 1 at one vertex and R at the other two, in every order. The
targets hold with 3.6 bits to spare at ratio 32 and 2.1 at ratio 1024.
The bound B itself stays within 2^-16.2 and 2^-10.1 on them.

Formats tried
-------------

``model/format_attempts.py`` measures each format on the same 150 slivers
at each ratio (its own sliver set: three fixed directions, w = 1 at the
apex), with the quotient in floating point, so the figures show the
planes' error alone:

================================================================== ======== ==========
format                                                             ratio 32 ratio 1024
================================================================== ======== ==========
24-bit cofactors, planes shifted by the largest cofactor (c70fcd1) -10.8    -6.3
28-bit cofactors, planes shifted by the largest cofactor           -10.7    -11.1
28-bit cofactors, planes from the tile centre, to nearest          -14.0    -12.0
28-bit cofactors normalized, planes shifted by n - 3 (built)       -15.5    -11.7
================================================================== ======== ==========

The first format missed both targets on slivers, and the long sweep found
a random triangle 2.01 pixels high at ratio 440 past 2^-10 (review row
R1). Four more bits of cofactor fixed the large ratios, but a plane shift
sized by the largest cofactor left small exact triangles, whose C' dwarfs
A and B, with few significant bits in their planes (row R2). Evaluating
from the tile centre halves the lever but needs signed offsets and a
rounded constant term in the interpolator and still only just meets ratio
32. Normalizing the cofactors, with an exponent that may be negative, keeps
26 significant bits in every A and B and lets the planes take a fixed
shift, which needs no scale field in words 1 to 3.

Faults
------

The nine [[fault]] entries of signoff/rast.toml were planted one at a time
by ``signoff run signoff/rast.toml --only faults`` on the same RTL and
model; each was caught (bench runs workload or farbins; the model's slip
by the mesh check). The full sign-off of run 14 repeats them.
