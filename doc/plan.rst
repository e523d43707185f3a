rast specification
==================

rast is the homogeneous rasterizer and attribute interpolator of the display
processor. It takes triangles as vertex beats from the geometry engine, one
64x64 screen tile (a bin) at a time, and sends one fragment beat per covered
pixel to the pixel engine. It runs on IHP SG13G2 at 117.5 MHz (clk), with an
APB control port at 40 MHz (pclk) and eight 256x64 single-port SRAM macros.
Release 1.2 is a speed grade of the same block with clk at 7.50 ns
(133.3 MHz); section "Clocks and scan" gives the periods. Release 1.3 is
the same grade at lower power (section "Power").
The chip drives one 1280x1024 display at 60 Hz, which is 20 by 16 tiles.

This page is the specification. doc/interface.rst gives the ports, the
registers and the outcome of every conflict that can be seen at them. The
bit-accurate reference model in model/ follows this page, and where the two
disagree this page is right.

Data flow
---------

=============== ================================================================
unit            job
=============== ================================================================
setup           collects three vertices, forms the cofactors (adjugate) of the
                3x3 vertex matrix, the determinant, the edges and the five
                planes on two 24x24 multipliers, and writes 16 words to the store
store           128 entries as a circular queue, four banks of two macros
fetch           reads the four words of the oldest entry from all banks
traverser       walks the tile down to 2x2 quads, one node a cycle
interpolator    exact coverage of each quad, then one covered pixel a cycle:
                planes, reciprocal, four perspective multipliers, fragment
control         APB registers in the pclk domain, counters in the clk domain
=============== ================================================================

Every entry of the store is one item: a triangle, an empty triangle (culled,
or off the tile), a bin open or a bin close. Items leave the store in the
order in which they entered, pass the traverser and the interpolator in that
order, and every item leaves exactly one token in the quad stream.

Numbers
-------

All values are integers. ``>>>`` is an arithmetic shift right (floor
division by a power of two), ``bitlen(v)`` is the number of bits of the
non-negative integer v (``bitlen(0) = 0``) and ``sgn`` is +1 or -1.

Vertex beat
~~~~~~~~~~~

========= ========== =============================================================
bits      field      format
========= ========== =============================================================
23:0      x          two's complement; screen x = x / w
47:24     y          two's complement; screen y = y / w
71:48     w          two's complement; a triangle with a w of 0 or below is empty
95:72     Z          unsigned
111:96    u          unsigned
127:112   v          unsigned
135:128   fog        unsigned
137:136   kind       0 vertex, 1 bin open, 2 bin close, 3 reserved
143:138   (unused)   ignored
========= ========== =============================================================

A bin open carries the tile column in bits 4:0 and the tile row in bits 8:5;
its other bits are ignored. Bits 135:0 of a bin close and of a reserved beat
are ignored.
The tile origin is (64 col, 64 row) in pixels. Pixel (X, Y) is sampled at
the integer point (X, Y), and tile-local coordinates are lx = X - 64 col,
ly = Y - 64 row, both 0 to 63.

Beats are taken in order. Three vertex beats inside an open bin form one
triangle. The following are protocol errors, each counted once in the
ERRORS register: a vertex outside an open bin (dropped), a bin close with no
open bin (dropped), a bin open inside an open bin (the new tile replaces the
old one, any pending vertices are dropped and no marker is sent for the old
bin), a bin close with one or two pending vertices (they are dropped; the
marker is still sent) and a reserved beat (dropped; vertices already
pending stay). Triangles formed before a bin open that replaces a tile keep
the old tile, and the new bin numbers its triangles from 0.

Cofactors and determinant
~~~~~~~~~~~~~~~~~~~~~~~~~

For the vertices (x_i, y_i, w_i), i = 0, 1, 2, and j = i+1, k = i+2 modulo 3,
setup forms the cofactors exactly (49-bit two's complement)::

    A_i = y_j w_k - w_j y_k
    B_i = w_j x_k - x_j w_k
    C_i = x_j y_k - y_j x_k
    det = x_0 A_0 + x_1 A_1 + x_2 A_2

The edge function of the edge opposite vertex i is
E_i(X, Y) = A_i X + B_i Y + C_i. At vertex i it equals det / w_i, and it is 0
on the other two vertices. The determinant is exact: each A_i is split into
A_i[23:0] (unsigned), A_i[47:24] (unsigned) and A_i[48] (sign), which takes
nine products. The multipliers take a 24-bit two's complement operand and a
24-bit operand that is either two's complement or unsigned, so the unsigned
pieces of A_i and the unsigned attributes fit.

Besides the w check of the vertex beat, a triangle with det = 0 is empty,
and of an empty triangle only its token goes on. When det is not 0,
sgn = sign(det), and the edges are oriented so that the inside is positive:
A_i, B_i, C_i below mean sgn times the values above.

Moving to the tile origin
~~~~~~~~~~~~~~~~~~~~~~~~~

The constant terms are moved at full width, by shift and add outside the
multipliers, before anything is rounded::

    C'_i = C_i + 64 col A_i + 64 row B_i        (61-bit)

so that E_i(lx, ly) = A_i lx + B_i ly + C'_i in tile-local coordinates.

Edges for the traverser
~~~~~~~~~~~~~~~~~~~~~~~

Over the tile, edge i ranges from ``min_i = C'_i + 63 (min(A_i,0) + min(B_i,0))``
to ``max_i = C'_i + 63 (max(A_i,0) + max(B_i,0))``.

- If max_i < 0 for any edge, no pixel of the tile can be covered and the
  triangle is stored as an empty triangle.
- If min_i > 0, the edge covers the whole tile and is stored as
  a_r = b_r = 0, c_r = 2^30, s_i = 0 and zero low bits.
- Otherwise the edge crosses the tile. Its shift is
  ``s_i = max(0, bitlen(max(|A_i|, |B_i|)) - 23)`` (0 to 25), and it is stored
  as ``a_r = A_i >>> s_i``, ``b_r = B_i >>> s_i`` (24-bit), ``c_r = C'_i >>> s_i``
  (32-bit, and ``|c_r| < 2^30``), with the low bits
  ``lowA = A_i - (a_r << s_i)`` and likewise lowB, lowC (25 bits, unsigned).

Because every term is floored, the rounded value
``E_r(lx, ly) = a_r lx + b_r ly + c_r`` satisfies
``E_r <= E_i / 2^s_i < E_r + 1 + lx + ly <= E_r + 127``. The traverser uses this
bound: a region is outside an edge when its largest E_r is -127 or less.
An edge with s_i = 0 is held exactly (E_r = E_i), and for it the region is
outside when its largest E_r is -1 or less; without this, small triangles
at small w would emit many empty quads. Header bit 251+i marks edge i as
exact. The 32-bit sums never wrap, since ``|c_r| < 2^30`` and
``|a_r|, |b_r| <= 2^23``.

Exact coverage
~~~~~~~~~~~~~~

The interpolator rebuilds each edge exactly, ``A_i = (a_r << s_i) + lowA``
and likewise B_i and C'_i, and evaluates E_i(lx, ly) at every pixel of a
quad at full width. A pixel is covered when, for every edge, E_i > 0, or
E_i = 0 and the edge is a top-left edge: A_i > 0, or A_i = 0 and B_i > 0.
Two triangles that share an edge hold exactly negated coefficients for it,
so a pixel on the edge, or on a shared vertex, is drawn exactly once.

Planes
~~~~~~

The planes use the oriented cofactors ``a_j = A_j``, ``b_j = B_j`` and
``c_j = C'_j`` of the edges above, so that every edge value is positive
inside. They come in two formats, narrow and wide, which differ in the
number M of bits to which the cofactors are rounded: M = 28 for the narrow
planes and M = 31 for the wide ones. The cofactors are normalized and
rounded up to M bits, with one exponent for A and B and one for C'::

    t   = bitlen(max(|a_j|, |b_j|)) - (M - 2)           (negative for small cofactors)
    t_c = bitlen(max |c_j|) - (M - 2)
    t   = max(t, t_c - 7),   t_c = max(t_c, t),   k = t_c - t      (0 to 7)
    Ã_j = ceil(a_j / 2^t),   B̃_j = ceil(b_j / 2^t),   C̃_j = ceil(c_j / 2^t_c)

A negative exponent is an exact shift left. Each rounded cofactor lies within
±2^(M-2), and the largest of Ã_j and B̃_j reaches at least 2^(M-3), so A and
B always keep M - 2 significant bits (26 and 29). The exponent t is raised to
t_c - 7 only when C' is more than about 2^7 times A and B, that is when the
constant term belongs to an edge so far from the tile that every covered
pixel lies deep inside it. In units of 2^t, edge j is
``Ẽ_j = Ã_j lx + B̃_j ly + C̃_j 2^k``.

A triangle takes the wide planes when its three w lie within a factor of
1024 and ``|det| / w_max``, the smallest exact Q over the triangle, is below
``2^(t + 19)`` with the narrow planes' t, that is when Q can fall below 2^19
units of the narrow planes on a covered pixel. Every other triangle takes
the narrow planes. Bit 1022 of the entry is 1 for the wide planes. Setup
rounds the cofactors to 31 bits in either case and derives the narrow ones,
which are exactly ``ceil(Ã_j / 8)`` of the wide ones.

The 1/w plane is the exact sum of the rounded edges; the exponent t cancels
in every quotient below and is not stored::

    qa = Ã_0 + Ã_1 + Ã_2,   qb = B̃_0 + B̃_1 + B̃_2,   qc = C̃_0 + C̃_1 + C̃_2   (M + 1 bits)

Each attribute f (Z, u, v, fog, of n = 24, 16, 16 and 8 bits) is stored as
its value f_0 at vertex 0 and a difference plane, from d_j = f_j - f_0,
with g fraction bits. The narrow planes floor each coefficient and the wide
planes round it to nearest::

    pa = (d_1 Ã_1 + d_2 Ã_2) >>> g                 (narrow)
    pa = (d_1 Ã_1 + d_2 Ã_2 + 2^(g-1)) >>> g       (wide)

and pb and pc likewise from B̃ and C̃. Since ``|d_j| < 2^n`` and
``|Ã_j| <= 2^(M-2)``, ``|d_1 Ã_1 + d_2 Ã_2| <= 2^(n+M-1) - 2^(M-1)``, so
that the half step cannot carry it over, and a coefficient takes n + M - g
bits:

============ ========================== ==========================
attribute    narrow planes: g, bits     wide planes: g, bits
============ ========================== ==========================
Z            21, 31                     24, 31
u, v         13, 31                     16, 31
fog          5, 31                      11, 28
============ ========================== ==========================

Each term d_j Ã_j of the wide planes is one product: the top 24 bits of the
cofactor, ``Ã_j >>> 7``, go through a multiplier with the difference's
magnitude (a 25-bit difference of Z is taken unsigned), and the low 7 bits
times that magnitude are added beside it; the sum is subtracted when d_j is
negative. That is 24 products, so setup takes 18 + 9 + 24 = 51 products.
For the narrow planes a correction ``|d_j| k_j`` joins them, with
``8 ceil(Ã_j / 8) = Ã_j + k_j`` (0 <= k_j < 8, taken with the sign of d_j),
so that the sum is exactly 8 times the narrow one and the floor by 2^g
takes 3 bits more. For the wide planes the half step joins the low products. The narrow sums q are likewise formed from the wide ones
and the low 3 bits of each cofactor.

Perspective-correct attributes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For a covered pixel, with g the fraction bits of the attribute's plane in the
triangle's format::

    Q  = qa lx + qb ly + (qc << k)                           (40-bit, Q >= 1)
    e  = bitlen(Q) - 1
    m  = (Q << 23) >>> e                                     (24-bit, 2^23 to 2^24 - 1)
    r  = floor(2^47 / m)                                     (25-bit)
    P  = pa lx + pb ly + (pc << k)                           (42, 39, 39 and 39-bit)
    h  = max(0, e - g - 9)
    p  = P >>> h                                             (36-bit)
    f  = f_0 + ((p r + floor(2^D / 2)) >>> D),   D = 24 + e - g - h   (0 to 33)

and the attribute is f clamped to [0, 2^n - 1]. D is 0 only for Z on the
wide planes at Q = 1, where nothing is rounded. On a covered pixel
``|P| < 8 Q + 254``: ``|d_1 Ẽ_1 + d_2 Ẽ_2| <= F Q``, since the Ẽ_j are at
least 0 and sum to Q, and the floors by 2^g take less than
lx + ly + 2^k <= 254 units (the rounding of the wide planes at most half of
that). Hence ``|p| < 2^(n + 10)``, so p needs no saturation, and ``f - f_0``
lies within F + 254 x 2^g. The rounded planes give a weighted mean of
values of at most F, and the reciprocal's gain, under 2^-23, adds less than
2 to Z and less than half an LSB to u, v and fog. The floors of the narrow
planes only lower the mean, so there only Z passes full scale, by at most 2.
The rounding of the wide planes moves it either way, and a pixel of very
small Q can land far past either end. The clamp takes it back.

*Q is never below 1.* Every rounded cofactor is at least the exact one
divided by its power of two, and lx, ly and 2^k are not negative, so
``Ẽ_j >= E_j / 2^t`` and ``Q >= (E_0 + E_1 + E_2) / 2^t``. On a covered
pixel every E_j is an integer of at least 0 and they are not all 0 (the
three edge lines of a triangle with det ≠ 0 share no point), so Q > 0, and
Q is an integer. This holds for every triangle, whatever its w ratio or
shape; there is no clamp of Q in the hardware.

*Error bound.* Write f for the exact value ``sum f_j E_j / sum E_j`` at the
pixel, ``δ_j = Ẽ_j - E_j / 2^t`` (0 <= δ_j < lx + ly + 2^k) and F = 2^n - 1.
The quotient of the rounded planes, ``f_0 + sum d_j Ẽ_j / Q = sum f_j Ẽ_j / Q``,
is itself a weighted mean of the three f_j with weights of at least 0, and
it differs from f by exactly ``sum (f_j - f) δ_j / Q``. The floor of the
difference plane moves P 2^g by less than 2^g (lx + ly + 2^k), and the
rounding of the wide planes by at most half of that (ρ = 1 narrow, 1/2
wide). The floor by 2^h moves the quotient by less than 2^-9, the
reciprocal is within 2^-23 (1 + 2^-20) of 1/Q relative, and the final
rounding adds at most 1/2. Hence, on every covered pixel::

    |out - f| <= B = sum_j |f_j - f| δ_j / Q + ρ 2^g (lx + ly + 2^k) / Q
                     + 2^-9 + (|f - f_0| + 1) 2^-22 + 1/2

The clamp only moves the output toward [0, F], where f lies. The model's
accuracy check evaluates B with the pixel's own δ_j on every covered pixel
of every case and of its sweep; a pixel past B fails.

A constant attribute has d_j = 0, so P = 0 and the output is f_0 exactly,
Z included.

*What the bound gives by triangle class.* Let h_min be the smallest of the
triangle's three heights on the screen and R = w_max / w_min. The cofactors
of edge j are w_k w_l times its screen direction, and the exact Q is
smallest, ``w_0 w_1 w_2 D / w_max``, at the vertex of the largest w (D is
twice the screen area), so ``max(|a_j|, |b_j|) <= (R / h_min) Q_exact`` over
the triangle. When t comes from A and B, ``max(|a_j|, |b_j|) >= 2^(t+M-3)``,
so ``Q >= 2^(M-3) h_min / R``; when the clamp sets t, every covered pixel
lies at least 2^(t+M-2) inside one edge, so Q >= 2^(M-2). With δ_j < 254
this gives::

    |out - f| <= (3 F + ρ 2^g) 254 R / (2^(M-3) h_min) + 1/2 + 2^-9 + 2^-21 F

For the narrow planes 2^g is (F + 1) / 8, which is about 2^-15.4 F R /
h_min: 2^-11.4 of full scale for R / h_min up to 16 (w within a factor of
32, heights of 2 pixels) and 2^-6.4 up to 512 (a factor of 1024). For the
wide planes ρ 2^g is (F + 1) / 2 for Z, u and v and 4 (F + 1) for fog,
about 2^-18.2 of F times R / h_min for Z, u and v and 2^-17.2 for fog. A
triangle on the narrow planes in the 1024 class has Q of at least 2^19
units wherever it is drawn, so the bound there is about 2^-9.4 F. The
rounding of the wide planes alone is at most ρ 2^g 254 / 2^19 on a
triangle of the class: a quarter of the 2^-10 target for Z, u and v, and
0.50 LSB for fog, which leaves fog 0.25 LSB beside the final rounding's
half. The bound lines up all three edges' rounding at the far corner of the
tile with Q at its smallest; the sweep and the search below measure what
triangles show, and the targets are judged on them.

*Targets, the sweep and the search.* The targets are: Q never below 1
(proved above); for triangles whose three heights are at least 2 pixels,
every attribute within 2^-14 of its full scale plus 1 LSB of f where the
three w lie within a factor of 32, and within 2^-10 plus 1 LSB within a
factor of 1024; a constant attribute exact (Z within 2 LSB). The model's
accuracy check (model/check_model.py) runs random triangles with w ratios
log-uniform from 1 to 2^16, thin ones among them, the review's cases,
slivers about 2 pixels high whose long edge crosses the whole tile with w
= 1 at the apex and R at both ends, the needles N1 to N4 and the thin
triangles F1 and F2. A needle has its small-w vertex inside the tile and
both large-w vertices far outside, so that near the large-w vertex Q is
small beside the rounding of the large cofactors. F1 and F2 lie along the
tile's bottom edge with the small-w vertex at the edge, and their worst
pixel is in the last row, where lx + ly + 2^k is large and Q small. The
check also judges every fragment of every case against the targets.
Beside the sweep, it searches each class for its worst case by hill
climbing, once for each attribute, scored against that attribute's own
allowance. It starts from the needles, from the needles with their small-w
vertex moved until the narrow planes serve them, from F1 and F2, from
edge needles like them along each of the four tile edges, and from
slivers. A step moves one vertex, changes one w at a fixed screen position
or one attribute, keeps the triangle in the class, and is kept when it
does not lower the attribute's error over 1 LSB. Its figures by band are
in the README and the runs records of the plane format.

The narrow planes alone (releases 1.1 to 2.4) put the needles at 1.7 to
2.0 times the 2^-10 target (N1: u off by 108.6 LSB at pixel (60,27), where
Q is 131,486 units and the rounded edges lie 116, 62 and 109 units above
the exact ones). Three more bits of cofactor divide the δ_j term by 8.
Words 1 to 3 have no room for 15 more bits, so the wide planes keep fewer
fraction bits than the narrow ones would give them: g = n for Z, u and v
and n + 3 for fog. Floored, coefficients of so few fraction bits would
take up to a whole step at each of lx, ly and 2^k, which put fog on thin
triangles at twice its target (F1 and F2 below). Rounded to nearest they
take half a step, which fits the table above beside the δ_j term, and Z at
g = n needs a rounding shift D down to 0. The narrow planes stay where Q
keeps clear of their rounding, which also keeps the fragments of the
bench's workload as they were. Earlier formats measured on slivers (runs
record): 24-bit cofactors reached 2^-10.8 and 2^-6.3 of full scale at R =
32 and 1024; a common exponent for the difference planes, sized by the
largest cofactor, lost the planes' low bits on small exact triangles;
evaluation from the tile centre needed more bits for the constant terms
than words 1 to 3 hold.

*Bit budget of words 1 to 3.* The shifts and low bits of the exact edges
take bits 256 to 495 as before. The planes take the rest, laid out by
format:

============== =============== ===============
field          narrow: bits at wide: bits at
============== =============== ===============
qa, qb, qc     87 at 496       96 at 496
k              3 at 583        3 at 592
f_0 (4)        64 at 586       64 at 595
Z plane        93 at 650       93 at 659
u plane        93 at 743       93 at 752
v plane        93 at 836       93 at 845
fog plane      93 at 929       84 at 938
format         1 at 1022 (0)   1 at 1022 (1)
zero           1 at 1023       1 at 1023
============== =============== ===============

Fragment beat
~~~~~~~~~~~~~

========= ========== ======================================================
bits      field      meaning
========= ========== ======================================================
10:0      x          screen x, 64 col + lx
20:11     y          screen y, 64 row + ly
44:21     Z          attribute
60:45     u          attribute
76:61     v          attribute
84:77     fog        attribute
93:85     index      triangle's number within the bin, modulo 512
94        eot        set on the last fragment of a triangle
95        marker     set on the bin-close beat
========= ========== ======================================================

Triangles of a bin are numbered from 0 in the order of their vertices,
empty triangles included. The fragments of a triangle come in Morton order
of their quads (the order of the traversal below), and inside a quad in the
order (0,0), (1,0), (0,1), (1,1). A triangle that covers no pixel sends no
fragment. Every bin close sends one marker beat with x and y at the tile
origin, index equal to the number of triangles in the bin modulo 512, and
all other fields 0.

Store entries and the bank address mapping
------------------------------------------

An entry holds a 1024-bit coefficient vector. Word w (0 to 3) is vector
bits [256w+255:256w], and bank b (0 to 3) holds bits [256w+64b+63:256w+64b]
of it. Word w of entry slot t lies in macro m = t[0] of bank b, at address
{t[6:1], w[1:0]}. Triangles are written whole (16 words). Empty triangles,
bin opens and bin closes write only word 0 of bank 3, which holds the header;
their other words are stale, and fetch reads them but nobody uses them.

============= ====================== ============================================
vector bits   field                  notes
============= ====================== ============================================
80i+23:80i    a_r of edge i          i = 0, 1, 2
80i+47:80i+24 b_r of edge i
80i+79:80i+48 c_r of edge i
241:240       kind                   0 triangle, 1 empty, 2 bin open, 3 bin close
246:242       tile column
250:247       tile row
253:251       exact flag of edge i   1 when s_i = 0
255:254       zero
5i+260:5i+256 s_i
271+75i...    lowA_i, lowB_i, lowC_i 25 bits each, at 271+75i, +25, +50
1021:496      planes                 in the layout of their format (the bit budget
                                     of "Perspective-correct attributes"): qa, qb,
                                     qc, k, the four f_0 and the 12 coefficients
1022          format                 1 for the wide planes
1023          zero
============= ====================== ============================================

rtl/rast_pkg.sv holds the same positions.

Setup writes one 64-bit word a cycle into the slot at the tail of the queue
and commits the entry after its last word. A slot is readable once
committed and free when fetch has read its word 3. When a write and a read
meet on the same macro in the same cycle, the read goes ahead and the write
waits in setup's write register while that macro is read (at most the four
cycles of one fetch).

Fetch, four cycles at most
--------------------------

Fetch issues a read of the oldest entry when the store is not empty, the
traverser has room for the next edges, and the interpolator has a free
coefficient buffer. It then reads words 0 to 3 from all four banks on four
consecutive cycles.

===== ============================================================
edge  what is registered
===== ============================================================
0     slot index in fetch (the latency count starts)
1     address, enables and macro select captured by the SRAMs
2     SRAM data after the 2:1 bank-select mux, in the bank's read register
3     word 0 in the traverser's and interpolator's registers (count ends)
===== ============================================================

The measured fetch latency is therefore 3 cycles; the limit is 4. Fetch
cannot tell an item's kind before it reads it, so it issues any item only
while the interpolator's coefficient buffer that the next triangle will
take is free, and a buffer in use is never written.

Traversal
---------

The traverser takes word 0 of each item. A bin open, bin close or empty
triangle produces only its token. A triangle is walked from the tile (size
64) down to 2x2 quads. For a node of size S at (ox, oy) the children of size
h = S/2 are, in Morton order, (ox, oy), (ox+h, oy), (ox, oy+h) and
(ox+h, oy+h). A child at (x0, y0) is out when for some crossing edge::

    c_r + a_r x0 + b_r y0 + (h-1)(max(a_r,0) + max(b_r,0)) <= -127    (-1 for an exact edge)

that is, when its largest E_r proves every pixel outside that edge. The
walk is depth first in Morton order: every child that is not out is walked
further, and at S = 4 every child that is not out is emitted as a quad.
The quad stream is therefore the Morton-ordered set of quads that the walk
could not prove outside, followed by the item's token. The interpolator's
exact test decides each pixel, so an emitted quad may hold no covered
pixel.

Every token carries its item's tile column and row in place of a quad
position, and the interpolator takes a bin's tile from its bin open's
token. The quads and the token of a triangle carry the tag of its
coefficient buffer. The traverser and the interpolator both turn to the
other buffer at each triangle, so their tags stay in step.

The hardware visits one node a cycle. It goes on with the first child that
is not out, and pushes the others onto a stack in flops, the last child
first, so that they pop in Morton order. A 4x4 node emits its quads from its own
4-bit mask, the first in the cycle of its test, and pushes nothing.

Each edge of a node is held as its peak: the largest E_r over the node,
plus 126 unless the edge is exact, so that a child is out exactly when its
peak is negative. A child's peak is the parent's less ``h |a_r|``, ``h |b_r|``, both
or neither, depending on where the edge's largest value lies. A stack
entry holds only the child's level and its Morton index (4 bits), and the
parent's three peaks are kept once per level. That is enough because a
depth-first walk pops every child of a parent before another node of that
level can push. On a pop the child's peaks are formed from its parent's in
the same cycle as the tests, so the loop still visits one node a cycle.

There is no test for children that are wholly inside. Such a test would
let whole blocks go to a scanner, but it takes as many adders again as the
out test, and the walk needs only one node a cycle for every 16 covered
pixels inside a triangle, far less than the interpolator's one pixel a
cycle.

Stack occupancy
~~~~~~~~~~~~~~~

A node pushes at most three children, and only nodes of size 64, 32, 16
and 8 push, since a 4x4 node emits its quads from its mask. The stack
therefore never holds more than W = 4 x 3 = 12 entries, counted after a
node's pushes. Any triangle that covers the whole tile reaches it, since
every node then has four live children. The stack never stalls for room,
so STACK_DEPTH must be at least 12; an assertion checks that it never
overflows, and the STACK_MAX register keeps the high-water mark. The depth
is 12: every entry up to W is reached, and since an entry is 4 bits, more
would add cells without use.

Interpolator
------------

The interpolator takes one quad a cycle from the quad FIFO, tests its four
pixels exactly, and issues the covered pixels one a cycle into its pipeline:
the 1/w plane, the pipelined reciprocal, the four attribute planes, the four
perspective multipliers and the clamp. A fragment is held at the output
until the next pixel or the item's token shows whether it is the last of
its triangle. The pipeline advances only while the output queue has room,
so frag_ready can stop it at any cycle without loss.

Pixel pipeline. Entries (a pixel or an item's token) move in lock-step on
one enable. After the 1/w plane (weight stage) the norm stage forms
e = bitlen(Q) - 1 and m; the reciprocal takes twelve stages of two
restoring steps each, carrying m as its 23-bit fraction; the attribute
planes are read beside its eleventh stage, the scale beside its twelfth,
whose register feeds the four multipliers; the product stage rounds, adds
the bases and clamps into the hold register. Fields that pass stages
unchanged do not ride in every stage: the entry and e wait in a ring of
ten rows (rast_delay_ring, one row written a step) from the norm stage to
the planes, the reciprocal's first twelve quotient bits wait in a ring of
five rows for its last stage, and the bases are read once, from the
coefficient buffer, in the product stage. Each stage's data registers are
clocked only when a pixel moves in (tokens and bubbles leave them as they
are); the entries move every step.

Coefficient buffers. Each triangle's four words fill one of two buffers,
used in turn. A buffer is freed when the triangle's token leaves the
product stage, the last stage that reads it (the bases), and an assertion
checks that no word is written into a buffer while any entry from the
intake to the product stage still reads it. The fetch refills a freed
buffer a few cycles later, and its latency is counted from the issue and
stays 3 cycles. A bin open, bin close or empty triangle takes no buffer at
its word 0. Its words 1 to 3 are stale and write nothing, and its token
leaves the intake at once and frees nothing. Between two bins of one
triangle each, for example, the second triangle takes the other buffer
while the first still drains, and its first fragment follows the first
triangle's last within a few cycles. The interpolator counts the
header-only tokens between its edge stage and the product stage, since
they hold no buffer, so that IDLE stays 0 while one is in flight.

Rates
-----

The interpolator issues one pixel a cycle and the traverser emits up to one
quad a cycle, so on triangles of 100 to 400 covered pixels the fragment port
carries at least 0.85 fragments a cycle with frag_ready held high. Setup
takes at most 40 cycles a triangle, counted from the cycle after the third
vertex is taken to the commit of the entry, leaving out cycles in which the
store was full or a write waited for a read. Empty triangles count too
(they take 21 cycles). Setup, traverser and interpolator overlap through the
store and the quad FIFO.

Power
-----

Power is measured as the sign-off's power check measures it: the typical
corner, the routed netlist with its parasitics, the activity of the bench's
workload run on tests/cases/workload (plusargs ``+test=workload``, clk at
7.50 ns), over the whole run and, in a configuration of its own
(signoff/rast_window.toml), from the bench's ``workload_start_ns`` to its
``workload_end_ns``, the fragment window. The bench, the workload case, the
runs of design.json and the [power] table are those of release 1.2, so the
figures compare; glitches are not counted, and ``make toggle-compare``
gives their net switching apart.

Release 1.3's targets at 7.50 ns are at most 42.87 mW over the whole run
(release 1.1's figure at 8.51 ns) and at most 87.5% of release 1.2's power
in the window, with the workload's time within 1% of 1.2's. Release 1.3
draws 43.70 mW over the whole run and 45.59 mW (90.2% of 50.57) in the
window, in 101,015 ns against 100,965; both targets are missed (README).
At 8.51 ns it draws 38.65 mW.

Resets
------

rst_n resets the clk domain and presetn the pclk domain. Both are active
low, asserted asynchronously and released through a two-stage synchronizer
in their own domain, so the logic leaves reset on the second edge of its
own clock after the release. Each reset is also taken into the other domain
as data, through a two-stage synchronizer, and there holds that domain's
end of the register crossing in reset. The foreign reset is thus asserted
and released on the domain's own clock edges, and never cuts into a
register in the middle of a sample.

- rst_n alone: the core empties (store, traverser, interpolator, setup,
  counters; CTRL returns to its reset value). vtx_ready and frag_valid are
  low from the assertion. The synchronizer takes two edges and the ready
  flop one, so vtx_ready rises on the third clk edge after the release (the
  fourth if its synchronizer resolves one edge late). In the pclk domain
  the core counts as in reset from the second or third pclk edge after
  rst_n falls until the second or third pclk edge after it rises.
  Meanwhile STATUS bit 0 reads 1, and an access to a clk register, whether
  waiting or new, completes with pslverr by the fourth pclk edge after rst_n
  falls, unless its answer was already crossing, in which case it completes
  normally by the third edge (the reset then undoes a write to CTRL). A write that completes with pslverr has no
  effect on CTRL beyond the reset itself. APB registers in the pclk domain
  (ID, STATUS, SCRATCH) work on.
- presetn alone: the APB side returns to idle and SCRATCH to 0. The core
  goes on; its end of the crossing is held from the second or third clk
  edge after presetn falls. A request that was in flight is dropped, and
  its write either took effect whole or not at all.
- Both: everything restarts.

Minimum lengths: rst_n must stay low for at least 3 clk cycles and 3 pclk
cycles (75 ns with both clocks running), and presetn for at least 3 pclk
cycles and 3 clk cycles. Each covers the two-stage synchronizer of the
other domain, so both ends of the crossing see the reset.

The crossing is a toggle handshake: the pclk side holds the address, data
and direction and flips the request toggle; the clk side flips the
acknowledge toggle after the access, with the read data held. Each toggle
crosses through four stages, two more than the reset state, so a toggle
that a reset cleared always arrives after the reset state that holds the
other end, and is never taken as a request or a completion. The held data
registers have no reset of their own, so a reset can never change them
while the other side samples them. After either reset both toggles are 0
and the handshake restarts from that common state.

Size
----

The plan estimated 33,000 cells. The first synthesis of the full RTL gave
90,245, the RTL as frozen gave 81,088 (run 01 and the runs table), and
release 1.0 was built from 80,962. Release 1.1 gives 84,732:

================ ======== ======= ========= =======
unit             planned  frozen  1.1       1.1
                          cells   cells     registers
================ ======== ======= ========= =======
setup            7,000    20,560  23,654    2,130
traverser        8,000    9,175   9,178     1,166
interpolator     14,000   48,479  49,027    4,717
store            2,300    1,281   1,279     290
control, fetch   2,000    1,597   1,594     353
total            33,000   81,088  84,732    8,656
================ ======== ======= ========= =======

The interpolator sets the size. At one pixel a cycle it evaluates three
57-bit exact edges at the four corners of every quad, five planes, a
25-bit reciprocal and four perspective multipliers, which the plan's
estimate did not foresee; the exact test and the 25-bit reciprocal were
added by the reviews, since without them shared vertices leave holes and
a flat Z is off by hundreds of LSB. Setup's full-width values (61 to 75
bits) and its products on two multipliers take most of its share. The
stack costs about 17 cells an entry, so its depth no longer moves the size,
and it is set to 12, the worst-case occupancy. The corrected planned size
is therefore 81,000 cells, within the ceiling of 66,000 x 1.5 logic cells
that the limits allow the synthesized netlist.

Release 1.1 adds 3,770 cells (4.7%) to release 1.0's 80,962, for review
row V2. Against the frozen counts above, setup rounds the cofactors to 28
bits in both directions, adds the low 4 bits of each cofactor beside the
multipliers and holds twelve difference planes (+3,094); the
interpolator's Q and P are wider while the clamp of Q, the saturation and
three upper clamps are gone (+548). Setup makes 51
products instead of 63 and takes 37 cycles a triangle (38 in 1.0).

Release 1.2 synthesizes the same RTL for clk at 7.50 ns and gives 86,574
cells (2.2% more; setup +974, interpolator +624, traverser +253 against the
1.1 column): synthesis meets the shorter period with more and faster logic
in place of about 3,200 of its buffers (run 19).

Release 1.3 gives 85,879 cells and 8,315 registers (run 26): the
interpolator's side fields wait in rings of rows instead of pipeline
copies and the bases are no longer copied (341 registers fewer), against
34 new clock gates and the rings' row selects.

Release 2.6 gives 91,730 cells and 8,488 registers (run 61), 3.1% more area
than 1.3: setup rounds to 31 bits, chooses the format and derives the
narrow planes from the wide ones, the interpolator reads both formats and
counts the header-only tokens, and the traverser carries each token's tile.
It misses the target of at most 1.2's 86,574 cells.

Floorplan
---------

Release 1.0's netlist set the outline: 1.205 mm2 of cells (flops counted
at their scan size) and 0.745 mm2 of macros at the 52% starting
utilization gave a core of 3.75 mm2, at 1.3:1 with the long edge north.
The chip has placed release 1.0, so the outline is now fixed and every
later netlist is laid out inside it: die 2220.48 x 1716.12 um (0 0 to
2220.48 1716.12), core 7.68 7.56 to 2212.80 1708.56, with the macro
places, pin order and positions and the power grid as released. The
floorplan check holds die and core to these figures, pins and SRAM places
to release 1.0's (flow/released/rast_1.0.def, written from 1.0's routed
layout by scripts/released_outline.py), and the placed utilization to a
ceiling set from a trial placement and global route of the first 1.1
netlist (runs record 13); the sign-off's frozen check keeps outline, pins,
pin order and SRAM places against the same file.

The eight macros (784.48 x 118.78 um) stand in two columns flush with the
core's west and east edges: banks 0 and 2 west, 1 and 3 east. From the
south, row A (MX, pins north), an 80 um pin channel, row B (R0, pins
south), a 20 um gap, row C (MX), a second 80 um channel and row D (R0), so
each bank's two macros face each other across the channel that holds its
select mux and read register. The macro rows take the southern 655 um;
the gap between the columns, 636 um here, holds a soft-blocked trunk of
320 um for the read data, write bus and clock. Setup sits in the north-west
under the vertex pins, the interpolator in the north-east under the
fragment pins, the traverser and fetch at the head of the spine. The
floorplan script finds every macro and port by query and derives every
coordinate from the macro size and the core; flow/pins/rast_pins.txt
holds the pin order and flow/pins/rast_banks.txt the bank address map.

========= ===================================================================
edge      pins
========= ===================================================================
north     vtx_valid, vtx_data[143:0], vtx_ready in the west half; clk and
          rst_n in the middle; frag_valid, frag_data[95:0], frag_ready in
          the east half, each in its neighbour's port-list order
west      pclk, presetn, apb_* and, south of them, scan_en, test_mode,
          scan_in, scan_out
========= ===================================================================

Signals route on Metal1 to Metal5. The grid is Metal1 rails, TopMetal1
straps (3 um every 75.6 um) over the whole core, which are the block's
supply pins, and Metal5 straps over the macro rows that join the macros'
Metal4 supplies to TopMetal1. Nothing is drawn on TopMetal2.

Compact derivative (release 2.0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 lays out release 1.3's RTL, synthesized as for 1.3, in a
second outline for a chip with less room for the block: a die of at most
85% of the released one (3,239,000 um2), about 1.3:1 with the long edge
north. It is not a drop-in: die, core, pin positions, SRAM places and grid
are its own, while the ports, the pin order, the register map and resets,
the bank address map, the fetch timing and every fragment stay release
1.3's. The released outline above stays the product of this specification,
with its own build, frozen check and figures; both are laid out from one
tree (flow/config.mk, and flow/compact.mk, which includes it and sets what
differs).

============================= ================================================
figure                        compact outline
============================= ================================================
die                           2052.00 x 1576.26 um = 3,234,486 um2 (84.9% of
                              3,810,610), aspect 1.302:1, a whole number of
                              tracks each way
core                          7.68 7.56 to 2044.32 1568.70 (2036.64 x
                              1561.14 um, 413 rows), the released margins
netlist in the core           63.4% (53.8% in the released core); placement
                              density 0.70, ceiling 68% (trial 65.9% placed,
                              66.6% after global route)
macros                        two columns flush with the core's west and east
                              edges, rows A to D from the south as released:
                              x = 7.68 (banks 0, 2) and 1259.84 (banks 1, 3)
spine                         467.68 um between the columns (636.16 released),
                              soft trunk 240 um (320)
vertex pins                   146 pins from x = 69.12 um, span 888.48 um,
                              pitch 6.13 um: release 1.0's, moved 41.76 um west
fragment pins                 98 pins from x = 1094.40 um, span 888.48 um,
                              pitch 9.16 um: release 1.0's, moved 126.72 um west
clock, reset                  the middle of the north edge, as released
APB and test pins             the west edge from 102.6 um below the core's top,
                              north of the macro rows, as released
grid                          the same script: TopMetal1 straps 3 um every
                              75.6 um, Metal5 straps over the macro rows
============================= ================================================

Arrangement. The data flow is the released one: vertices enter at the
north-west into setup, the store's write word runs south down the spine to
the eight macros, the fetch reads a bank pair's A_DOUT into the read
register in that pair's channel and sends it north up the spine to the
traverser and the interpolator, and fragments leave at the north-east. The
two columns keep every bank's read register beside its pair's A_DOUT pins
and both macros of a bank facing one channel, and take the same southern
655 um; only the spine narrows, by the 168 um that the die loses in width.
It still carries the four 64-bit read buses, the write bus, the addresses
and the clock trunk; over the macro rows Metal5 is shared by signals and the
macro grid, the specification's named risk. The trial of the 1.3 netlist
(runs record 33) routed globally with no overflow (10 gcell edges over the
adjusted capacity, all with free tracks), the spine's Metal2 at 56% of its
adjusted capacity on the guides' count (44% released) and its Metal5 at
29%; at the slow corner the fetch's edge 1 (request to the macros'
address pins) keeps +0.41 ns and edge 2 (A_DOUT into the read register)
+0.32 ns, against +1.17 and +0.63 ns in the released outline (runs record
34). Other arrangements were not laid out: a single column of all
eight macros (1,330 um of rows on one side) would put bank 0's read bus
over 1 mm from the traverser and leave setup and the interpolator one long
strip; macros turned upright would put their pins on a side edge, away
from the channels that hold the read registers.

Pins. One pin order file serves both outlines. The vertex and fragment
groups stay on the north edge in that order with release 1.0's pitch and
span, so that an abutting neighbour's port row still meets them pin for
pin; only each group's offset moves, by a whole number of tracks
(flow/pins.tcl with PIN_REFERENCE_WIDTH and the two shifts). APB stays on
the west edge (design review K5). The floorplan check holds both outlines
to their die target, aspect and long edge north, and the wide groups to
release 1.0's places relative to their first pin.

Sign-off. The compact outline's configuration, rast-compact, includes the
locked limits and adds its own goals, tighter than them: die at most
3,239,000 um2 and power at most release 1.3's 43.70 mW (K1). Its frozen
check keeps the pin order alone against release 1.0's reference (K2), its
power check is fed where the same assumed TopMetal2 grid crosses its own
TopMetal1 straps (K4), and its record rows are named rast-compact. CI
places both outlines (K3). After release 2.0, scripts/released_outline.py
wrote the compact release's outline, pins and SRAM places
(flow/released/rast_compact_2.0.def) from its routed layout, for the frozen
check of later compact releases.

Clocks and scan
---------------

clk enters at the north edge and its tree runs down the spine to both
channels, where the SRAMs' clock pins are balanced with their read
registers; the tree's skew is bounded at 0.15 ns. pclk has its own small
tree in the west. Clock gates (sg13g2_slgcp_1 behind rast_clock_gate, test
input from scan_en) hold setup, traverser, interpolator stages, each bank's
read register and the control registers. In the interpolator each pixel
stage has a gate of its own, opened by advance and a pixel moving in
(weight, norm, each of the reciprocal's twelve stages, planes, scale,
product), the rings have a gate a row, and pipe_clk (advance alone) clocks
the entries and the rings' output registers; the tree builds a subtree
below each gate, which stops whole when its stage holds no new pixel. The
fragment and busy-cycle counters clock their upper 28 bits behind a gate
that opens once in sixteen counts. Every flop is a scan flop. Eight
chains are stitched by location after placement: 0 to 6 in the clk domain,
balanced, and 7 in the pclk domain, so no chain crosses clocks and none
needs a lockup latch; no chain ends on a synchronizer's first stage.

Periods. Releases 1.0 and 1.1 run clk at 8.51 ns (117.5 MHz). Release 1.2
is a speed grade of 1.1 at 7.50 ns (133.3 MHz), with the same RTL, outline,
pins and SRAM places, signed off at 7.50 ns and also timed at 8.51 ns, so
that a chip can run either grade at either clock. The SRAM's access at the
slow corner (5.46 ns with the late derate) sets the grade: with the bank
select, the read register's setup, the uncertainty and OCV, the read path
keeps about +0.6 ns at 7.50 ns and would keep almost none at 7.00 ns. pclk
stays at 25 ns. The ports' budgets are in nanoseconds and do not follow
the period: 3.4 ns outside on the vertex port and on the test ports, 3.8
ns on the fragment port, 12.5 ns each side on APB; a crossing is bounded
by one clk period. The clock-tree plan is the same in both grades (skew
bound 0.15 ns): no path of the 1.2 layout is set by the tree's skew.

RTL freeze
----------

The RTL is frozen at the commit that rounds the perspective product
(0329513). Later RTL changes need a reason from a report, a review or a
failing test, named in the commit.

Since the freeze two changes have been made. The first (e29124d), on review row L2: two
registers (the interpolator's tile and triangle count, the quad FIFO's read
data) had a state without a written next value, which synthesis turned into
an unknown that the equivalence checks had to take as either value. Both now
have one choice per register, and the function is unchanged.

The second is release 1.1, on review row V2: the plane format of words 1
to 3 and the interpolator's perspective arithmetic (sections "Planes" and
"Perspective-correct attributes"), so that Q can no longer fall below 1 and
attributes keep their accuracy at large w ratios. Ports, edges, coverage,
traversal, store and control are unchanged. It is a new revision of the
block inside the outline and pins that the chip has placed, not an ECO.

Release 1.2 changes no RTL. Its first layout, the 1.1 RTL at 7.50 ns, met
every path with margin, the traverser's loop and the fetch request
included, so no report gave a reason for a change.

Release 1.3 changes the interpolator and the control's counters for power,
each change with its reason in the power report of the layout before it
(runs 23 to 26): the rings of rows, the bases read once, the stages'
gates, the divisor's fraction, the counters' gated upper bits. Register
map, resets, ports and every fragment are as before; the pixel pipeline is
two stages shorter, which moves no register-visible figure (fetch 3 cycles,
setup 37 cycles, 0.969 fragments a cycle on the workload).

Releases 2.5 and 2.6 change setup, the traverser and the interpolator on
review rows G1, G2 and J1: the wide planes, rounded to nearest, and the rule
between the two formats, and the header-only items that no longer take a
coefficient buffer. Fragments of triangles on the narrow planes and every
port and register are as before; the workload runs at 0.990 fragments a
cycle (fetch 3 cycles, setup 37).

Modes
-----

======= ==========================================================
mode    settings
======= ==========================================================
func    test_mode = 0, scan_en = 0; clk 7.50 ns, pclk 25 ns
shift   test_mode = 1, scan_en free (1 shifts, 0 captures); both
        clocks 40 ns
======= ==========================================================

test_mode passes the raw resets to the flops and holds every SRAM's A_MEN
low. scan_en selects every flop's scan input and opens every clock gate.
Up to release 2.0 the shift mode held scan_en at 1 as well, so it timed the
chains alone; from release 2.1 it is the test mode of the next section.

Capture mode and the test hand-off (release 2.1)
------------------------------------------------

A scan test runs with test_mode at 1 from start to end: the chip's test
controller sets it before the test and holds it. The chains are loaded with
scan_en at 1, scan_en falls, one capture pulse (or a launch and a capture
pulse at speed) follows, scan_en rises and the chains are unloaded while the
next load goes in. Release 2.1 times that whole sequence and hands the
chip's test engineer what pattern generation needs, with release 1.3's RTL
and netlist and both outlines' layouts of releases 1.3 and 2.0.

One test mode
~~~~~~~~~~~~~

We time shift and capture in one mode, which keeps the name shift (the
specification's clock entry for shift binds it). test_mode is held at 1 by
case analysis and scan_en is left free, so the timer takes each scan flop
through its scan input (shift) and through its data input (capture), each
clock gate with its test enable, and scan_en itself as an input to every
scan enable and clock-gate test enable. A separate capture mode would have
scan_en constant at 0 in it, as it is 1 in shift, and no mode would time
the one signal that switches between the two; with scan_en free in it, it
would time the scan paths a second time at the same period. One mode covers
every path of the test once.

Both clocks run at the tester's 40 ns and stay asynchronous to each other,
as in shift: setup is judged at the slow corner, hold at every corner, with
0.26 and 0.05 ns of uncertainty and 5% OCV. The scan ports keep 40% of the
period (16 ns) outside the block, with a minimum of 0, on the clock of
their chain; scan_en is timed so on clk and on pclk, since it reaches the
scan enables of both clocks' registers (on pclk the 86 flops of chain 7).
Each register is judged against scan_en on its own clock. scan_en's time on
one clock says nothing of its time at the other clock's registers, so that
pair is a crossing: like the functional crossings it must settle within one
clk period and has no hold check. The bounds run from clock to clock, as in
func; since scan_en is timed on both clocks, they take only its arrival on
the foreign clock, and its arrival on each register's own clock keeps setup
and hold (review T2 and T6).
The raw resets reach every flop through test_mode and are held inactive by
the tester, so they keep the bound of one clk period as a crossing does;
the sign-off's crossing entry for that bypass names the test mode (T4).

At-speed capture
~~~~~~~~~~~~~~~~

A launch and a capture pulse of clk at 7.50 ns with test_mode at 1 and
scan_en at 0 is not a mode of its own. Each class of path it can exercise
is either a functional path, timed at 7.50 ns in func at all three corners,
or carries no known value:

=============================== ==========================================
paths                           at speed in test mode
=============================== ==========================================
register to register (data      the functional paths: the same cells, nets
inputs, scan_en at 0)           and clock tree; test_mode switches no cell
                                on them, and the scan input is not selected
clock-gate enables              the functional enables (test enable at 0),
                                with their gating checks in func
SRAM read (fetch edges 1, 2)    A_MEN is held low and A_DOUT is unknown;
                                the flops behind it are in the mask file
SRAM inputs                     no access is made, so nothing is captured
resets                          raw, held inactive by the tester
clk to pclk and back            not pulsed at speed; the receivers are in
                                the mask file
ports                           held by the tester and not strobed at
                                speed; timed at 40 ns in the test mode
scan_en                         switches a whole tester cycle (40 ns)
                                before the launch pulse; test mode
=============================== ==========================================

So every path that launches and captures a known value at speed is timed at
7.50 ns in func, where the release holds its setup and hold at all three
corners. The clock tree has no test multiplexer, so its latencies are the
functional ones.

The test hand-off
~~~~~~~~~~~~~~~~~

Each outline's hand-off adds three views for test:

- rast_scan_chains.txt, written by scripts/scan_chain_file.py from the
  routed netlist: for each chain its scan_in and scan_out, clock and edge,
  length, and the flops in shift order with their scan input pins. The shift
  simulation loads patterns by this file and checks every flop.
- The test mode's timing models (rast_shift_CORNER.lib) with setup and hold
  arcs of scan_en on clk and on pclk, and none on test_mode.
- rast_scan_masks.txt, the sources of unknowns in test mode (the 512 A_DOUT
  pins of the eight SRAMs) and the flops that end unknown: after one capture
  pulse, after a launch and a capture pulse at speed, and the receivers of
  the register crossing, which are unknown in a capture that pulses both
  clocks (T1, T3). A four-state simulation of the routed netlist checks the
  first two lists.

Test patterns are not part of the release: no pattern generator is
installed here. Longer capture sequences are for the chip's pattern
generation to simulate from the sources of unknowns.

Metal fill and timing with the fill (release 2.2)
-------------------------------------------------

The kit asks every metal layer of the chip to cover at least 35% of its
area (25% on TopMetal1 and TopMetal2), and at least 25% of every 800 um
window, and the chip's fill step may not put metal into the block's
outline. Without fill the block covers 9 to 17% on Metal2 to Metal5
(run 43), so from release 2.2 the block carries its own fill on the layers
it owns and is timed and signed off with it. The RTL and netlist are
release 1.3's.

Layers and rules
~~~~~~~~~~~~~~~~

The fill is a stage of the routed database (the flow's density fill, with
the project's rules in flow/fill_rules.json), so that extraction, the ECO,
the hand-off SPEF and the timing models see it, and the GDS carries it on
the kit's fill datatype (22). The figures are the kit's: fill shapes 1 to
5 um wide, 0.42 um from each other and from other metal of their layer
(MFil.a1, a2, b, c), and on TopMetal1 5 to 10 um wide, 3 um apart and 3 um
from the straps (TM1Fil.a, a1, b, c).

========== ================================================ ============================
layer      fill                                             where
========== ================================================ ============================
Metal1     2 x 2, 1 x 2, 1 x 1 um                           the die outside the SRAMs
Metal2-5   5 x 2, then 5, 4, 3, 2, 1.5 and 1 um long by 1   the die; Metal5 over the
           um wide, the long side along the layer's         SRAMs too, which draw
           direction                                        nothing on it
TopMetal1  8 x 8 and 5 x 5 um, 3 um apart                   between the straps
TopMetal2  none                                             the chip's layer
Activ,     none                                             see below
GatPoly
========== ================================================ ============================

Fill keeps 1 um from the die's edge, so that the chip's metal outside the
block keeps its spacing. The SRAMs obstruct Metal1 to Metal4 in their
abstract, so the fill keeps out of their outlines on those layers; their
own metal counts towards the density. We fill to the kit's minimum with a
margin and stop short of the densest pattern, but on Metal2 and Metal3 the
shapes have to fill nearly all that the routing leaves: the compact
outline, which routes the same wires in 85% of the area, reached only 33.9
and 34.9% with the core alone and fewer shape lengths (run 44).

Activ is under its global minimum (31.3% released, 33.0% compact, against
35%), while its windows pass. The rows are full of cells and the sign-off
allows no device layer over a cell, so Activ fill could go only into the
macro halos and the core's margin, about 4% of the die, for at most two
points. The block's figure stays open in its density sign-off; the global
figure is the chip's, over its whole area.

Fill beside the clock nets
~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock nets switch twice a cycle, so fill beside them costs the most
power for the density it gives. The trials of run 43 (released outline)
measured the cost: the densest rules added 0.947 mW to the workload's
power, and clearing the clock wires on every layer halved that but left
Metal2 and Metal3 under 35%. The clock wires lie mostly on Metal4 and
Metal5 (98 and 100 of 277 mm). We clear them on the layers with density to
spare: fill keeps 1.0 um from a clock wire on Metal4 and Metal5 and none is
put right over or under one on Metal4, Metal5 and TopMetal1
(flow/fill.tcl, settings in flow/config.mk). That costs 0.587 mW
on the released outline, against the compact outline's room of 0.79 mW
under its goal (42.91 against at most 43.70 mW).

The ECO with the fill
~~~~~~~~~~~~~~~~~~~~~

The ECO works on the filled database. It extracts with the fill in place,
with the sign-off's rules and cut resistances and its corner scales of
wire capacitance (1.12 slow, 0.88 fast), and repairs setup to a margin of
0.05 ns and hold to 0.03 ns. Then it takes out the fill around the pins and
old wires of every net it changed (2 um beyond their box, on Metal1 to
Metal5), routes those nets, takes out the fill around their new wires,
fills the holes by the same rules and clears the clock nets again. The
router also changes the wires of nets around the ones it routes, to clear
its own violations, so the fill goes around every net whose wire changed
(review D8). A round
sees the rerouted nets as the global router estimates them, without fill,
so it extracts the refilled database again and repeats until setup and
hold are met there, for at most three rounds: the compact outline needed
two (run 44). The final report and the hand-off extract from that
database, with the fill.

Timing and power with the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's extraction leaves the fill of the database out: on a filled
layout it gave exactly the wire capacitance and slack of the same layout
without fill (run 43). Its timing, power and IR drop are therefore those
of the block without fill, and signoff/pending carries that as a 'tool:'
row. The router's extraction sees the fill, so it stands in:
``make fill-timing`` extracts with the sign-off's rules and cut
resistances, scales the wire capacitance by corner as the sign-off does,
and times both modes at the three corners with the committed constraints,
each in a session of its own; it fails on a negative slack.
``make fill-power`` runs the sign-off's own workload activity, port loads
and SRAM model on the typical parasitics with and without the fill, and
adds the difference to the sign-off's power. On the release 2.1 layout
without fill the stand-in agrees with the sign-off within 10 ps at every
corner but setup at the slow corner, which it reads 78 ps worse, since its
extraction gives 2.3% more wire capacitance. Its figures are the ones we
hold the fill's timing and power to.

Scan enable tree and the fill's remaining checks (release 2.3)
--------------------------------------------------------------

Release 2.2 left three things that a test engineer or a chip integrator
would question. scan_en reached its loads through a string of small
buffers that slew repair had built, the timing with the fill judged setup
and hold but not the limits that extra wire capacitance can break, and the
compact outline's power goal with the fill was printed but not enforced.
Release 2.3 builds scan_en as a tree, adds those checks, and measures power
again on the new layouts. The RTL and netlist stay release 1.3's.

scan_en as a tree
~~~~~~~~~~~~~~~~~

scan_en drives 8,429 loads: the scan enables (SCE) of the 8,315 scan flops
of both clocks and the test enables of the 114 clock gates. In func it is
held at 0, so the flow times none of it and its only constraints are the
cells' fanout, slew and capacitance limits. Slew repair met those with
leaf buffers fed by a trunk of about twenty small buffers in a row, 7.3 ns
from the pin to the farthest load at the slow corner (run 39). A test
engineer expects a distribution that is built, with a known depth and
spread, as the clock tree is.

flow/scan_en_tree.tcl builds it right after global placement, where the
loads have their places and before the repairs, the clock tree and routing,
which then route it as any other net. It finds the loads by query (every
SCE pin of a scan flop or clock gate), checks that scan_en reaches them and
nothing else through buffers alone, and takes out the synthesized buffers
of that net. It then cuts the loads into groups of at most 8, the cells'
fanout limit, by halving the set along the longer side of its box, and
puts a buffer at each group's centre. The buffers are grouped again by
fours, up to one root beside the scan_en pin, so the port drives one cell.
A group may reach at most 100 um across (x and y together) at the leaves,
then 300, 600 and 1200 um: a group that straddles an SRAM would otherwise
give its buffer a wire round the macro. The leaves are sg13g2_buf_2, the
next level sg13g2_buf_4, the three levels above sg13g2_buf_8, and the root
and the level below it sg13g2_buf_16.

The repairs after placement size every cell and rebuffer every net that
they judge free of timing, and scan_en is one of them since func holds it
constant. Without protection the first trial's tree came out of the
placement repair with 13 levels, 463 sg13g2_buf_1 and 498 inverters
(run 48). The tree's cells and nets are therefore marked don't-touch when
built; detailed placement still legalizes them. The figures that matter
are then the tree's own, with the fill, from the timing with the fill:
its levels and buffers, and the insertion delay and spread at the slow
and fast corners (``make tree-report``).

In the test mode scan_en keeps its budgets: 16 ns outside the block and a
minimum of 0, on clk and on pclk. A hold check at a load compares scan_en's
earliest arrival there with the load's clock arrival, both counted from the
mean clock arrival. The string gave the loads near its head almost no
delay, so u_setup's gated scan enables had the released outline's worst
test-mode hold (+0.083 ns). The tree gives every load at least its depth
of buffers. Should a load still fail hold, the remedy is the tree's own
delay at that load, never a smaller budget.

test_mode is held by case analysis in every timed mode, so it has no
arrival: we report only its levels and buffers. The two synchronized
resets are reported with their levels, buffers, worst insertion delay and
spread at the slow corner. None of these is rebuilt unless a check calls
for it.

The fill's remaining checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off judges slew, capacitance and clock-pin slew on its own
extraction, which leaves the fill out. The fill adds about 3% of wire
capacitance, so the timing with the fill (``make fill-timing``) now also
judges, in both modes at all three corners, the Liberty files' and the
constraints' limits of slew and capacitance, and at the typical corner the
slew at every register clock pin against the specification's 150 ps. Each
fails the run and was seen to fail on a bad input. Fanout does not depend
on parasitics and the sign-off judges it. Recovery and removal are path
ends of the same sessions. Pulse width and the port registers' window are
reported with their margins.

``make fill-power`` fails when the compact outline's power with the fill's
cost exceeds the goal of 43.70 mW, and reports the released outline's
figure against the 42.87 mW target that release 1.3 missed. IR drop is
not computed again with the fill, since the stand-in's own power leaves out
the clock pins' internal power and would understate the current. We scale
the sign-off's drop by the power with the fill's cost over the sign-off's
power, and give that figure beside the sign-off's.

Core reset tree and the stand-in's slew (release 2.4)
-----------------------------------------------------

Release 2.3 built scan_en as a tree but left the core reset as the repairs
had made it. Release 2.4 builds the core reset the same way, compares the
resets between the hand-off models and the netlist, and finds why the
stand-in read a lower slew than the sign-off at the SRAMs' A_MEN pins. The
RTL and netlist stay release 1.3's.

The core reset as a tree
~~~~~~~~~~~~~~~~~~~~~~~~

The core reset leaves the last stage of u_core_reset through a mux that
passes rst_n itself in the test mode (see Resets and Modes). It reaches the
asynchronous clears (RESET_B) of 8,186 flops and one input of u_ctrl's
crossing reset gate, the gate that also holds the clk end of the register
crossing while the APB side is in reset. Slew repair strung it in release
2.3: 36 levels and 1,599 buffers in the released outline, 46 and 1,666 in
the compact one. The worst recovery path then spent 35 buffers and 5.8 ns
(compact 6.2 ns) of the 7.50 ns cycle in the string, and recovery was met by
0.81 and 0.32 ns at the slow corner. A chip team expects a reset
distribution with a known depth and spread, built like the clock tree.

Both trees now come from one script and a table, flow/distribution_trees.tcl
and flow/distribution_trees.txt. A row gives the tree's source, its loads,
the fanout and span of each level, the buffer cells by level and where the
root goes. The core reset uses scan_en's fanouts, spans and cells: groups of
8 at the leaves, then 4, spans of 100, 300, 600 and 1200 um, sg13g2_buf_2 at
the leaves up to sg13g2_buf_16 at the top two levels. Trials at placement
with 8 at every level, 8 8 4, shorter spans or larger cells changed the
worst insertion by 0.1 to 0.3 ns one way or the other (run 52), so we kept
one set of sizes for both trees.

Synthesis names the mux and its output net afresh (_0738_ and _0566_ in
release 1.3's netlist), so the table names the source by what feeds it: the
sg13g2_mux2 whose A0 is fed by rst_n and whose A1 is fed by Q of
u_core_reset.sync_reg[1], each through buffers alone. The pins matter,
because u_ctrl holds a second mux fed by the same two nets, the crossing
reset's own copy. The loads are found by query: every pin that the mux
reaches through buffers must be the RESET_B of a scan flop or the crossing
gate's input, which the table names, and anything else stops the flow.
Exactly one cell may match the source.

Global placement put the synchronizer and the mux beside u_ctrl at the west
edge, about 1,000 um from the centre of the loads. With the root there, the
farthest loads were 0.70 ns (released) and 0.54 ns (compact) later at
placement than with the root at the loads' centre (run 52). The table
therefore moves the mux and both synchronizer stages to the centre with the
root, and detailed placement legalizes them. The trees are built before the
scan chains are stitched, so the chains take the synchronizer at its new
place. The tree's cells and nets are don't-touch, as scan_en's are, and come
through the repairs, the clock tree, the ECO and the fill as built.

Recovery from the synchronizer to the loads now spends the tree's 3.0 to 3.2
ns at the slow corner in place of the string's 5.8 to 6.2 ns. Removal gets
at least the tree's shallowest path, 0.6 ns at the fast corner, where the
string's head gave 0.28 ns. A removal that fails would be met by the tree's
own delay at the loads concerned, never by a relaxed budget. The crossing
reset's removal, from u_apb_state_c.sync_reg[1] through u_ctrl's gate to
u_ctrl.req_seen, and the APB side's own reset are the tightest checks of
the group, and neither passes through the tree. ``make reset-margins`` records the three groups (the
tree's loads, that crossing end, every asynchronous check) on the sign-off's
parasitics and on the fill's, and ``make tree-report`` gives the tree's
levels, buffers, insertion and spread at the slow and fast corners beside
scan_en's, with its cell area against the string's. The tree's cells take
5,900 um2 (released) and 4,800 um2 (compact) more than the string's, which
the compact outline's ceiling of 68% allows: it placed at 66.2% and routed
at 67.0% (run 53).

presetn and the crossing resets reach tens of loads and are not rebuilt.

Resets in the hand-off models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off check compared every port group of the timing models with the
netlist except the resets, since the constraints bound them by a max delay
that ignores clock latency while a model arc holds the capture clock's
insertion. A model with a wrong reset arc would have passed. The model
writer gives a reset one setup arc per clock, the worst load's delay from the
port plus that pin's recovery time less the capture clock's arrival at that
flop. The check now adds that arrival to each load's slack in both the
netlist and the model sessions and compares the worst of each reset on each
clock, within 2% of the clock's period as for the other groups. Removal is
not timed at the ports, because the constraints cut hold there, and the
report gives it as untimed with that reason.

The stand-in's slew
~~~~~~~~~~~~~~~~~~~

The sign-off's extraction leaves the fill out, so the stand-in sessions
judge slew with the fill in. On release 2.3 they read 0.182 ns at an
SRAM's A_MEN pin at the typical corner without the fill, where the sign-off
read 0.224 ns. The SPEF of that net agrees within 3% and the Liberty is the
same. The difference is in the timers: the sign-off's timer carries a slew
along nets that set_case_analysis holds constant and on through the gates
that they feed, and this one gives their drivers none. A_MEN's driver
(sg13g2_a21oi_2) has test_mode on its other input, which func holds at 0,
so its input slew read 0.477 ns in place of 0.767 ns. The same cause hid
the slew of every SCE pin in func, where scan_en is held. The stand-in now
lifts the ports' case values while it reads slews and sets them again for
the clock pins and paths.

``make slew-compare`` holds the stand-in without fill to a plain timer
session on the sign-off's parasitics and the same Liberty, pin by pin, at
each corner: every A_MEN pin, the stand-in's 200 pins of largest slew and
both trees' leaves. A pin may read higher by the share of capacitance that
the stand-in's extraction adds on its net and its driver's inputs, plus 3
ps, and at most 5 ps lower. The stand-in's extraction gives about 2.3% more
capacitance over all, but per net its ratio to the sign-off's runs from
0.93 to 1.5, so on the nets where it gives less the slew reads lower by
more than 5 ps. That difference is the extraction's, not the timer's, and
stays listed.
