Integration notes
=================

rast is one hard block of the display processor, placed once on the chip
between the geometry engine (vertex port) and the pixel engine (fragment
port), which both abut its north edge. This page gives what the chip
integrator and both neighbours need beyond the ports and registers given
in "rast interface", for release 1.3 in the released outline; section
"Release 2.0: the compact outline" gives what differs in the compact
outline, and section "Release 2.6 against release 2.4" what release 2.6
changes in either. Release 2.1 changes neither layout and adds the test integration
of both outlines: section "Scan and test", and the test-mode models and
checks under "Timing views". Its figures come from the full
sign-off of the 1.3 layout and the project's own checks on it (run 29), its
power at 8.51 ns and in the fragment window (run 30), and its hand-off
views, their check and the trial route (run 31), unless another run is
named. Coordinates are in um from the die's south-west
corner.

Release 2.6 against release 2.4
-------------------------------

Release 2.6 mends three faults of release 2.4 in both outlines: attributes
of thin triangles past the accuracy target, the rate lost behind every bin
open, bin close and empty triangle, and hand-off parasitics with a small
fraction of the sign-off's via resistance. The RTL and the netlist are new
(91,722 cells against 85,871), laid out again in each outline's own die,
core, pins, SRAM places and grid: the frozen and floorplan checks pass with
0 changes (run 62).

A triangle now takes one of two plane formats (specification, "Planes").
Triangles on the narrow planes, release 2.4's, give the same fragments bit
for bit, and the bench's workload is such a stream. Triangles whose three w
lie within a factor of 1024 and whose Q can fall below 2^19 units of the
narrow planes take the wide planes, with 31-bit cofactors and difference
planes rounded to nearest, and their attributes differ from 2.4's (by up
to 108 LSB of u on the needles of the specification). A chip test that
compares fragments bit for bit must take its expected values from the 2.6
reference model. Ports, handshakes, registers and resets behave as in 2.4,
but a bin open, bin close or empty triangle no longer holds an interpolator
buffer, so the next triangle's first fragment follows the last one within
a few cycles: bins of one triangle run at 0.98 fragments a cycle (0.77 to
0.82 in 2.4), and the bench workload at 0.990 (0.969), ending at 94,009 ns
instead of 96,071 ns. IDLE and CYCLES count these items while their token
is in flight, as they did while the item held a buffer.

Timing and power at 7.50 ns, released and compact outline (run 62; 2.4:
run 53). "With the fill" is the project's own extraction:

=================================== ===================== =====================
figure                              2.4                   2.6
=================================== ===================== =====================
setup, slow, sign-off               +0.295 / +0.163 ns    +0.372 / +0.159 ns
setup, slow, with the fill          +0.055 / +0.039 ns    +0.118 / +0.046 ns
hold, fast, sign-off                +0.085 / +0.071 ns    +0.061 / +0.092 ns
power, whole run, sign-off          43.15 / 42.57 mW      44.46 / 43.90 mW
power, with the fill's cost         43.76 / 43.04 mW      45.08 / 44.38 mW
energy of the workload              4,111 / 4,056 nJ      4,144 / 4,091 nJ
power, fragment window (released)   45.04 mW              46.45 mW
IR drop, worst rail                 0.203% / 0.177%       0.204% / 0.214%
=================================== ===================== =====================

The workload's energy rises by 0.8% and 0.9% with the wider datapath,
and it runs 2.1% faster, so its mean power rises by 3.0% and 3.1%. The
compact outline misses its power goal of 43.70 mW, and the released
outline its target of 42.87 mW (README).

Every view was written again from the new layouts. The SPEF files carry
the sign-off's cut resistances, 22 ohm a cut on Cont, 20 ohm on Via1 to
Via4, 4 ohm on TopVia1 and 2.2 ohm on TopVia2. Release 2.4's SPEF files
read the platform's settings in a session that took their kohm figures as
ohm, about a ten-thousandth of these (run 59), so its Liberty models and
timing tables were optimistic: on release 2.4's layout the mean clk
insertion read 1.752 ns in its views and 1.822 ns with the right vias, the
fragment outputs' latest clock to output 2.900 and 2.985 ns. A chip that
timed against release 2.4's views should time again with 2.6's. The hand-off
check now holds each SPEF to an extraction with the kit's cut resistances
(section "Timing views").

Release 2.0: the compact outline
--------------------------------

Release 2.0 is release 1.3 in a smaller outline, for a chip with less room
for the block: the same RTL and netlist (85,871 cells), laid out in a die
of 85% of the released one at most. It is not a drop-in for release 1.3:
die, core, pin positions, SRAM places and grid are new. A chip that keeps
release 1.0's outline takes release 1.3 (the released outline), which this
release leaves as it was (the same GDS, 9fc398aa...5bc8). Figures of the
compact outline come from its sign-off (run 34), its power in the fragment
window and at 8.51 ns (run 35), its hand-off views and trial route
(run 36) and the extra DRC decks (run 37); the rest of this page gives the
released outline.

What stays, in either outline:

============================== ==============================================
unchanged                      shown by
============================== ==============================================
ports, names, directions,      the same RTL and netlist; make handoff-check
widths                         holds the compact views to rast_pkg.sv,
                               rast.sv and "rast interface"
pin order and edges            the one rast_pins.txt; the compact sign-off's
                               frozen check keeps the pin order against
                               release 1.0 (0 changes)
pin pitch and span of the      floorplan check "pin pitch": every vertex and
vertex and fragment groups     fragment pin stands where release 1.0 has it
                               relative to its group's first pin
register map, resets, bank     the same RTL, rast_banks.txt and bank places
address map                    in the same rows and columns
fetch timing, fragments        bench on the compact layout's sign-off: fetch
                               3 cycles, setup 37 cycles, 0.969 fragments a
                               cycle, every fragment bit for bit
models' arcs                   the same ports, clocks and arcs per mode and
                               corner; the delays are new (see the tables)
scan                           the same eight chains (seven clk chains of
                               1,175 or 1,176 flops, the pclk chain of 86)
============================== ==============================================

What is new:

================================ ============================================
figure                           compact outline (release 2.0)
================================ ============================================
die                              2052.00 x 1576.26 um (3,234,486 um2), long
                                 edge north; released 2220.48 x 1716.12 um
core                             7.68 7.56 to 2044.32 1568.70 um (413 rows)
vertex pins (north, Metal4)      146 pins, x = 69.12 to 957.60 um; released
                                 110.88 to 999.36 (moved 41.76 um west)
clk, rst_n (north)               x = 1024.32, 1028.16 um
fragment pins (north, Metal4)    98 pins, x = 1094.40 to 1982.88 um; released
                                 1221.12 to 2109.60 (moved 126.72 um west)
APB pins (west, Metal3)          83 pins, y = 1466.22 to 1259.58 um
test pins (west, Metal3)         18 pins, y = 1249.50 to 1206.66 um
SRAMs, banks 0 and 2 (west)      x = 7.68 um; rows A to D at y = 7.56 (MX),
                                 207.90 (R0), 347.76 (MX), 548.10 (R0), as
                                 released
SRAMs, banks 1 and 3 (east)      x = 1259.84 um (released 1428.32), the same
                                 rows
spine between the columns        467.68 um (released 636.16)
TopMetal1 straps                 3.0 um every 75.6 um as released, from the
                                 same first centres (VSS 26.58, VDD 64.38 um):
                                 27 of each net (29 released)
assumed chip feed                the same TopMetal2 grid (VDD at 50 + 200 k,
                                 VSS at 150 + 200 k um): 216 points on each
                                 net (8 rows of 27), signoff/
                                 rast_compact_power.toml
================================ ============================================

Where the vertex and fragment neighbours abut the north edge, each shifts
its port row by the group's offset above: the pins keep their pitch
(about 6.13 and 9.16 um) and span (888.48 um) to the track, so the rows
still meet pin for pin.

Power and IR drop, typical corner, bench workload, against release 1.3 in
the released outline:

=============================== ==================== ====================
figure                          1.3, released        2.0, compact
                                outline              outline
=============================== ==================== ====================
power at 7.50 ns, whole run     43.70 mW (run 29)    42.91 mW (run 34)
power at 7.50 ns, window        45.59 mW (run 30)    44.76 mW
power at 8.51 ns, whole run     38.65 mW (run 30)    37.94 mW
power at 8.51 ns, window        40.22 mW (run 30)    39.47 mW
clock tree, whole run, 7.50 ns  7.52 mW              7.09 mW
energy of the workload          4,415 nJ             4,335 nJ
IR drop VDD / VSS, 7.50 ns      0.157% / 0.234%      0.180% / 0.196%
IR drop VDD / VSS, 8.51 ns      0.139% / 0.207%      0.159% / 0.173%
clock latency / skew, clk, slow 1.98 / 0.196 ns      1.71 / 0.177 ns
signal wire                     5.36 m               4.97 m
=============================== ==================== ====================

The compact block draws 1.8% less than release 1.3: 7.4% less wire, and
a clock tree 14% shorter in latency (0.43 mW less). Its worst VDD point is
a clock buffer in the east half at (1661, 782), its worst VSS point the
reciprocal's last stages at the east edge (2036, 877), so the chip's grid
keeps 2.82% (33.8 mV) of the limit on VDD and 2.80% (33.6 mV) on VSS there,
for the assumed grid.

Timing at 7.50 ns (run 34): setup +0.100 ns at the slow corner (1.3:
+0.229), hold +0.087 ns at the fast corner; the worst setup paths are the
multiplier's product and the traverser's one-cycle loop (+0.119 ns). The
port budgets hold with the compact outline's own models
(doc/handoff_timing_compact.rst). The hand-off views of the compact
outline have the released names in a folder of their own
(build/compact/handoff, ``make handoff-compact``). Release 2.0 is commit
689fcc6; its clean build (run 38) gave the GDS of run 34, SHA-256
3a4b95184f31d9333196d387cdbd7a23ec048971c1677e5103474ea7e9c1a6f3, and
flow/released/rast_compact_2.0.def holds its outline, pins and SRAM places.
The compact abstract's antenna figures are in its LEF; no table against
release 1.3 is given, since every pin's wiring is new.

Release 1.3 against release 1.2
-------------------------------

Release 1.3 is the 7.50 ns grade at lower power: a new revision of the
interpolator and of the control's counters, laid out inside the outline
and pins of releases 1.0 to 1.2. Nothing that the chip's floorplan rests on
has moved: die and core, signal pins, their layers, positions and order,
SRAM places, bank map and power grid pass the frozen check with 0 changes
(run 29), and rast_pins.txt is the same file. The ports, the register map,
the resets and every fragment are as in 1.2; in cycles the pixel pipeline is
two stages shorter, which no register shows (fetch 3 cycles, setup 37
cycles, 0.969 fragments a cycle on the bench workload, the workload 0.05%
longer).

Power and IR drop, typical corner, on the bench workload (whole run, and
the fragment window from the first to the last fragment):

=============================== ============== ============== ==============
figure                          1.1            1.2            1.3
=============================== ============== ============== ==============
power at 7.50 ns, whole run     -              48.98 mW       43.70 mW
                                               (run 19)       (run 29)
power at 7.50 ns, window        -              50.57 mW       45.59 mW
                                               (run 23)       (run 30)
power at 8.51 ns, whole run     42.87 mW       43.28 mW       38.65 mW
                                (run 14)       (run 30)       (run 30)
power at 8.51 ns, window        not measured   44.61 mW       40.22 mW
                                               (run 30)       (run 30)
energy of the workload          4,946 nJ       4,945 nJ       4,415 nJ
clock tree, whole run, 7.50 ns  -              8.25 mW        7.52 mW
IR drop VDD / VSS, 7.50 ns      -              0.189% /       0.157% /
                                               0.209%         0.234%
IR drop VDD / VSS, 8.51 ns      0.147% /       0.166% /       0.139% /
                                0.217%         0.184%         0.207%
=============================== ============== ============== ==============

A chip that budgeted its supply and IR drop for release 1.1 at 117.5 MHz
(42.87 mW) can take release 1.3 at 117.5 MHz with 4.2 mW to spare, but at
133.3 MHz release 1.3 draws 0.83 mW (1.9%) more than that budget: the
target of at most 42.87 mW at 7.50 ns was missed (README). The block's own
IR drop stays under 8% of the 3% limit on either rail; the VSS drop at
7.50 ns rises to 0.234% (2.81 mV) at the east edge, where the reciprocal's
last stages and their clock leaves now sit, so the chip's grid keeps 2.77%
(33.2 mV) of the limit there. The power check counts no glitches; their net
switching falls from 9.17 mW in 1.2 to 8.40 mW in 1.3 (run 28).

What changed in the views: every timing arc and the netlist, SPEF, GDS and
LEF (the layout is new, with the same names for ports, pins and the
registers that the constraints name); the Liberty models of both modes per
corner, the stand-alone SDCs at 7.50 and 8.51 ns and the timing tables were
written again from it (run 31); the antenna figures behind the pins are
listed against 1.0, 1.1 and 1.2 (section "Antenna figures against releases
1.0, 1.1 and 1.2"). There are 34 more clock gates inside the block (114),
each with a test enable from scan_en, so the scan chains and the shift
mode are as in 1.2; the chains hold 8,315 flops (8,656 in 1.2), in seven
clk chains of 1,175 or 1,176 flops and the pclk chain of 86.

Release 1.2 against release 1.1
-------------------------------

Release 1.2 is a speed grade of release 1.1: the same RTL, laid out again
for clk at 7.50 ns (133.3 MHz) instead of 8.51 ns (117.5 MHz), inside the
outline and pins of releases 1.0 and 1.1. Nothing that the chip's floorplan
rests on has moved:

============================== ==============================================
unchanged                      shown by
============================== ==============================================
die and core                   frozen check of the sign-off (outline, 0
                               changes) and floorplan check, run 19
signal pins, layers and        frozen check (pins, 0 changes), run 19
positions
pin order                      frozen check (pin order, 0 changes), run 19.
                               rast_pins.txt is the same file.
SRAM places and orientations   frozen check (placement, 0 changes) and
                               floorplan check, run 19
bank map and power grid        the same files and grid script
ports, registers, behaviour    the same RTL as 1.1: the same fragments bit
                               for bit, registers and resets
============================== ==============================================

In cycles nothing changes either: 0.969 fragments a cycle on the bench
workload, a fetch of 3 cycles and at most 37 cycles of setup a triangle
(run 19). At 7.50 ns that is about 129 M fragments a second, against 114 M
at 117.5 MHz.

What differs between the grades:

- The clk period in the hand-off constraints and tables. rast_func.sdc
  creates clk at 7.50 ns, and doc/handoff_timing.rst holds the models
  against the budgets at 7.50 ns. The crossings between clk and pclk and
  the reset wires are bounded by one clk period, now 7.50 ns.
- The port budgets stay in nanoseconds: 3.4 ns outside on the vertex port,
  3.8 ns on the fragment port, 12.5 ns each side on APB. They assume that
  both neighbours keep 3.4 ns and 3.8 ns on their side at 7.50 ns. The
  block then has 3.84 ns of a vertex input's cycle (7.50 less 3.4 and the
  0.26 ns uncertainty) and 3.44 ns of a fragment output's; its models fit
  them with 1.00 ns and 2.53 ns to spare at the slow corner
  (doc/handoff_timing.rst). The clk test ports now have a fixed 3.4 ns
  outside too (1.1 gave them 40% of the period, 3.40 ns at 8.51 ns).
- Every timing arc. The layout was repaired and sized for 7.50 ns, so the
  models, netlist, SPEF and GDS are all new, with the same names; make
  handoff-check holds the models' ports and clocks to the RTL and the
  chains, as for 1.1.
- The antenna figures behind 81 pins against 1.0 and 110 against 1.1
  (section "Antenna figures against releases 1.0, 1.1 and 1.2").
- Power: 48.98 mW on the bench workload at 7.50 ns (clock tree 8.25 mW),
  against 42.87 mW for 1.1 at 8.51 ns; about the same energy a workload.

A chip that runs 1.2 at 117.5 MHz takes the same GDS, LEF, netlist, SPEF
and Liberty models, and rast_func_117p5mhz.sdc in place of rast_func.sdc:
the same constraints with clk at 8.51 ns. The block's budgets are in
nanoseconds, so only the period and the crossing bounds differ. The
sign-off's timing checks of the 1.2 layout at 8.51 ns pass in both modes
at all three corners (run 19, ``make signoff-117p5``): setup +1.256 ns,
hold +0.096 ns. The Liberty models carry no period and serve both clocks.

These figures moved from 1.1:

=================================== ====================== ======================
figure                              1.1 (run 14, 8.51 ns)  1.2 (run 19, 7.50 ns)
=================================== ====================== ======================
setup slack, functional, slow (ns)  +0.404                 +0.246 (+1.256 at
                                                           8.51 ns)
hold slack, functional, fast (ns)   +0.013                 +0.096
power on the workload               42.87 mW (clock 7.42)  48.98 mW (clock 8.25)
static IR drop, VDD / VSS           0.147% / 0.217%        0.189% / 0.209%
VSS drop left for the chip          2.78% (33.4 mV)        2.79% (33.5 mV)
VDD drop left for the chip          2.85% (34.2 mV)        2.81% (33.7 mV)
cells synthesized                   84,724                 86,574
flops, in eight chains              8,656                  8,656, same lengths
=================================== ====================== ======================

Release 1.1 against release 1.0
-------------------------------

Release 1.0 (commit f658074, run 11) is the one the chip has placed.
Release 1.1 changes the interpolator's plane arithmetic (rows V2 and R1 to
R6 of "Design review") and is laid out inside 1.0's outline and pins, so
nothing that the chip's floorplan rests on has moved:

============================== ==============================================
unchanged                      shown by
============================== ==============================================
die and core                   frozen check of the sign-off (outline, 0
                               changes) and floorplan check, run 14
signal pins, layers and        frozen check (pins, 0 changes), run 14. Both
positions                      abstracts hold the same pin shapes.
pin order                      frozen check (pin order, 0 changes), run 14.
                               rast_pins.txt is the same file.
SRAM places and orientations   frozen check (placement, 0 changes) and
                               floorplan check, run 14
bank map                       rast_banks.txt is the same file
power grid and supply pins     the grid script is unchanged, and both
                               abstracts hold the same TopMetal1 straps and
                               obstructions
ports and registers            "rast interface" and the top-level RTL are
                               unchanged
============================== ==============================================

In function only the fragments' attributes change. In 1.0 the sum Q of the
1/w plane could fall below 1 on covered pixels of a triangle whose three w
differ widely, and every attribute of such a pixel then read 0. Errors
passed 1% of full scale from a w ratio of about 30. 1.1 builds the planes
from 28-bit normalized cofactors and takes Q as their exact sum, which is
at least 1 on every covered pixel. Each attribute is formed as its value at
vertex 0 plus difference planes. On the model's sweep and on slivers
(run 12), for triangles at least 2 pixels high, every attribute lies
within 2^-14 of full scale plus 1 LSB where the three w lie within a
factor of 32, and within 2^-10 plus 1 LSB within a factor of 1024; every
pixel lies within the per-pixel bound that "rast specification" derives
(sections "Planes" and "Perspective-correct attributes").
The rounding differs from 1.0's, so the same vertices can give other
attribute values (1,251 of the 2,026 fragments of the testbench's smoke
case differ). A chip test that compares fragments bit for bit must
therefore take its expected values from the 1.1 reference model. Ports,
handshakes, registers and resets behave as in 1.0. The rate on the bench
workload is 0.969 fragments a cycle and the fetch latency 3 cycles in both
releases, and setup took at most 37 cycles a triangle on the bench (38 in
1.0).

Every view except the pin order and the bank map was written again:

======================== ==============================================================
view                     in release 1.1
======================== ==============================================================
rast.gds                 the 1.1 layout, SHA-256 5115cb64...319d91bd (1.0:
                         c2c9789a...a06d3d2)
rast.lef                 same size, pins, obstructions and straps. The antenna
                         figures differ on 90 of the 349 pins (listed in 1.1's
                         integration notes).
rast.v                   the 1.1 netlist, with 3 antenna diodes (1.0 had 5)
rast_*.spef              extraction of the 1.1 layout
rast_slow.lib,           timing models of the 1.1 layout, under the same names
rast_typ.lib,
rast_fast.lib
rast_shift_*.lib         new in 1.1. The 1.0 hand-off had functional models only.
rast_func.sdc,           the same budgets, counted from the clock pins of other
rast_shift.sdc           registers (u_interp.u_recip.bits_q[10][20] for clk and
                         u_apb.prdata_reg[17] for pclk), with the new mean arrivals
                         in the comments
rast_pins.txt,           unchanged
rast_banks.txt
======================== ==============================================================

The trial route through the abstract is also new in 1.1. These figures
moved:

=================================== ====================== ======================
figure                              1.0 (run 11)           1.1 (run 14)
=================================== ====================== ======================
setup slack, functional, slow (ns)  +0.430                 +0.404
hold slack, functional, fast (ns)   +0.071                 +0.013
power on the workload               40.35 mW (clock 6.57)  42.87 mW (clock 7.42)
static IR drop, VDD / VSS           0.149% / 0.175%        0.147% / 0.217%
VSS drop left for the chip          2.83% (33.9 mV)        2.78% (33.4 mV)
flops, in eight chains              8,002                  8,656
shift cycles for a full load        1,131                  1,225
=================================== ====================== ======================

The nets into the 90 pins whose antenna figures changed must be checked
again against 1.1's abstract. They are 57 bits of vtx_data, scan_in[6:0],
six bits of apb_paddr, four each of apb_pwdata and frag_data, three of
apb_prdata, and scan_out[1], scan_en, test_mode, clk, pclk, rst_n, presetn,
apb_pwrite and frag_ready. The section "Antenna figures against release
1.0" lists every figure that changed.

Views
-----

``make handoff`` builds the views into build/handoff/ from the routed
layout after its ECO:

====================== =========================================================
file                   contents
====================== =========================================================
rast.gds               the layout, pins drawn on their metal, with its metal
                       fill on Metal1 to Metal5 and TopMetal1 (from release
                       2.2)
rast.lef               abstract: size, pins, obstructions on Metal1 to Metal5
                       and on TopMetal1 outside the supply pins (from release
                       2.2; TopMetal1 was open up to 2.1), TopMetal1 supply
                       pins
rast_slow.lib          timing model at 1.08 V, 125 C
rast_typ.lib           timing model at 1.20 V, 25 C
rast_fast.lib          timing model at 1.32 V, -40 C
rast_shift_*.lib       timing models of the test mode (shift and capture),
                       at the same three corners
rast.v                 routed netlist with the antenna diodes, without fill,
                       decap and tap cells
rast_*.spef            parasitics per corner, extracted with the fill
rast_func.sdc          constraints, functional mode, clk at 7.50 ns
rast_func_117p5mhz.sdc the same with clk at 8.51 ns, for a chip that runs
                       the block at 117.5 MHz
rast_shift.sdc         constraints, test mode (shift and capture)
rast_pins.txt          pin order
rast_banks.txt         store banks and SRAM address map
rast_scan_chains.txt   scan chains in shift order (from release 2.1)
rast_scan_masks.txt    sources of unknowns in test mode and the flops to mask
                       (from release 2.1)
====================== =========================================================

The pin order and the bank map are committed as flow/pins/rast_pins.txt and
flow/pins/rast_banks.txt. The flow places the pins from the first, the
floorplan check holds the placed macros to the second, and the hand-off
copies both unchanged. ``make handoff-check`` holds the LEF's pins to the
RTL's ports and to the pin order, each Liberty model to the ports and
clocks, each shift model's scan arcs to the clocks of the chains, and the
LEF's size to the layout's die.

Outline and pins
----------------

The die is 2220.48 x 1716.12 um with the long edge north, and the core
2205.12 x 1701.00 um inside it. The vertex port takes the west half of the
north edge and the fragment port the east half, each bus in the order of
its neighbour's port list, with clk and rst_n between them. APB and the test
ports are on the west edge, north of the macro rows. The east and south
edges carry no pins.

Every signal pin is a minimum-width shape four widths long that touches the
die edge, 0.20 x 0.80 um on Metal4 along the north edge and 0.80 x 0.20 um
on Metal3 along the west edge. A bus is listed high bit first. The pins of
a group are spread evenly and snapped to the track grid. Their positions
follow from the die size, so they move only if the outline changes.

North edge, from west to east (pin centres in the hand-off of run 16, the
same as in 1.0's):

======== ===================================================== ====== ====================
group    pins                                                  count  x (um)
======== ===================================================== ====== ====================
vertex   vtx_valid, vtx_data[143] to vtx_data[0], vtx_ready    146    110.88 to 999.36
core     clk, rst_n                                            2      1108.32, 1112.16
fragment frag_valid, frag_data[95] to frag_data[0], frag_ready 98     1221.12 to 2109.60
======== ===================================================== ====== ====================

The vertex pins are about 6.1 um apart and the fragment pins about 9.2 um.
Each port group keeps a twentieth of the die width (111 um) free at its
corner of the die and towards the middle of the edge.

West edge, from north to south:

===== =========================================================== ====== ====================
group pins                                                        count  y (um)
===== =========================================================== ====== ====================
APB   pclk, presetn, apb_psel, apb_penable, apb_pwrite,           83     1597.68 to 1391.04
      apb_paddr[11:0], apb_pwdata[31:0], apb_prdata[31:0],
      apb_pready, apb_pslverr
test  scan_en, test_mode, scan_in[7:0], scan_out[7:0]             18     1380.96 to 1338.12
===== =========================================================== ====== ====================

The west pins are 2.52 um apart (six Metal3 tracks), with 10.08 um between
the two groups.

Store banks and SRAM address map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store keeps 128 entries, each a 1024-bit coefficient vector of four
words, in four 64-bit banks read in parallel. Each bank is built from two
256x64 macros (u_store.g_bank[b].u_bank.g_macro[m].u_sram.u_macro). For
entry slot t (0 to 127) and word w (0 to 3):

- every bank holds the word in macro t[0], at address {t[6:1], w[1:0]}
- bank b holds vector bits [256w+64b+63:256w+64b] of it

The even slots are thus in macro 0 and the odd slots in macro 1, 64 slots
of four words each. For example, word 2 of slot 37 lies in macro 1 at
address 74 (t[6:1] = 18, so 4 x 18 + 2), and bank 3 holds vector bits
767:704 of it. Word 0 of bank 3 (vector bits 255:192) carries the entry's
header. Empty triangles and bin markers write only that word, and the
specification, "Store entries and the bank address mapping", gives every
field.

======= =================== ====== ====== ======= ==================== ==================
bank    vector bits of      macro  slots  column  x (um)               row, y (um)
        word w
======= =================== ====== ====== ======= ==================== ==================
0       256w+63:256w        0      even   west    7.68 to 792.16       A, 7.56 to 126.34
0                           1      odd    west    7.68 to 792.16       B, 207.90 to 326.68
1       256w+127:256w+64    0      even   east    1428.32 to 2212.80   A, 7.56 to 126.34
1                           1      odd    east    1428.32 to 2212.80   B, 207.90 to 326.68
2       256w+191:256w+128   0      even   west    7.68 to 792.16       C, 347.76 to 466.54
2                           1      odd    west    7.68 to 792.16       D, 548.10 to 666.88
3       256w+255:256w+192   0      even   east    1428.32 to 2212.80   C, 347.76 to 466.54
3                           1      odd    east    1428.32 to 2212.80   D, 548.10 to 666.88
======= =================== ====== ====== ======= ==================== ==================

Positions are those of the layout of run 14, the same as 1.0's. Rows A and
C are mirrored (MX, pins north) and rows B and D upright (R0, pins south),
so the two macros of a bank face each other across an 81.56 um pin channel
that holds the bank's select mux and read register. The macro rows end at y = 666.88
um, and the spine between the columns is 636.16 um wide.

Power
-----

The supplies are VDD and VSS. The block's supply pins are its TopMetal1
straps, which the chip's TopMetal2 grid feeds through TopVia2 wherever the
two cross. Inside the block, Metal1 rails on every cell row join the straps,
and Metal5 straps over each macro join the macros' Metal4 supplies (VDD!,
VDDARRAY! and VSS!) to TopMetal1. flow/grid.tcl builds the grid.

=============================== ===============================================
TopMetal1 straps                in the hand-off of run 21, as in 1.0
=============================== ===============================================
width and direction             3.0 um, vertical, the full die height
pitch of each net               75.6 um (20 cell rows)
VSS centres                     x = 26.58 + 75.6 k um, k = 0 to 28
VDD centres                     x = 64.38 + 75.6 k um, 37.8 um east of each
                                VSS strap
straps                          29 of each net
free gap between two straps     34.8 um
=============================== ===============================================

On the bench workload at 7.50 ns the block draws 43.70 mW, 7.52 mW of it
in the clock tree (run 29), and 38.65 mW at 8.51 ns (run 30). Release 1.2
drew 48.98 mW at 7.50 ns (8.25 mW in the tree), release 1.1 42.87 mW and
7.42 mW at 8.51 ns, and release 1.0 40.35 mW and 6.57 mW; section "Release
1.3 against release 1.2" gives the fragment window too.

IR drop
~~~~~~~

The specification's limit of 3% static drop per rail holds for the chip as
a whole. The drops of the chip's grid and of the block add, so the limit is
shared out between the two levels. For the block's own share we assume the
chip's grid over the block to be horizontal TopMetal2 straps, one net every
100 um, with VDD at y = 50 + 200 k um and VSS at y = 150 + 200 k um from
the block's south edge. Each point where such a strap crosses a block strap
of its net is taken as an ideal source, which gives 261 VDD points (9 rows
of 29) and 232 VSS points (8 rows of 29). scripts/feed_points.py writes
these points from the routed DEF into signoff/rast_power.toml.

The sign-off of release 2.3's released outline (run 49) gives, against
1.2 V, at the power of the workload at 7.50 ns, and with that drop scaled
by the power with the fill's cost (44.41 against 43.80 mW), since the
sign-off's power leaves the fill out:

==== =============== ================ ============ ====================================== ==================
rail block's drop    with the fill    share of 3%  worst point                            left for the chip
==== =============== ================ ============ ====================================== ==================
VDD  0.161%, 1.94 mV 0.164%, 1.97 mV  5.5%         interpolator clock leaf (1619, 1697)   2.84%, 34.0 mV
VSS  0.215%, 2.58 mV 0.218%, 2.62 mV  7.3%         repair buffer at the east edge         2.78%, 33.4 mV
                                                   (2194, 1081)
==== =============== ================ ============ ====================================== ==================

The compact outline reads 0.170% and 0.222% (0.172% and 0.224% with the
fill's cost), its worst points in the interpolator's corner of the die.
Release 1.3 read 0.157% and 0.234% (run 29). The chip's grid must therefore
keep its own drop, up to the points above, within 2.78% (33.4 mV) on VSS
and 2.84% (34.0 mV) on VDD in the released outline, and within 2.78%
(33.3 mV) on VSS in the compact one. For 1.2 at 7.50
ns the figures were 2.79% (33.5 mV) and 2.81% (33.7 mV), for 1.1 at 8.51
ns 2.78% (33.4 mV) and 2.85% (34.2 mV), and for 1.0 the VSS figure was
2.83% (33.9 mV). A chip that runs 1.3 at 117.5 MHz draws less and keeps
more (0.139% and 0.207%, run 30). These shares hold
only for a chip grid at least as dense as the one assumed. A sparser grid,
or straps that cross the block at other rows, raise the block's drop, and
we then repeat the analysis with the chip's real grid (its pitch and offsets
are the constants at the top of scripts/feed_points.py).

TopMetal2 and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing of the block is drawn on TopMetal2 or TopVia2 (the project's GDS
layer check found no shape there in run 19), so TopMetal2 is left entirely
to the chip, for its grid and its signals, anywhere over the block. The
kit's rule TM2.bR (5 um between TopMetal2 lines wider than 5 um that run
side by side for more than 50 um) therefore concerns only the chip's own
lines over the block, its straps and rings included.

From release 2.2 the block fills TopMetal1 between its straps, so the
chip routes nothing on TopMetal1 over the block (up to release 2.1 it
could route there between the straps). It connects its grid by TopVia2
onto straps of the matching net. Metal1 to Metal5, TopMetal1 and the vias
between them belong to the block over the whole die.

Abstract and obstructions
-------------------------

flow/handoff/abstract.tcl writes rast.lef from the routed database after
the ECO. It first collects the TopMetal1 shapes of the VDD and VSS pins and
stops with an error if any TopMetal1 wire of the block lies outside them.
It then writes the abstract with every layer that holds wires obstructed
over the whole die. On TopMetal1 that obstruction would cover the pins too,
so it is replaced by rectangles over the rest of the die, cut around every
pin shape (177 rectangles around 174 pin shapes in the released outline,
165 around 162 in the compact one), and the chip reaches the pins from
TopVia2. ``make handoff-check`` holds TopMetal1 blocked everywhere outside
the pins and over none of them.

In the hand-off of run 21 (release 1.2), rast.lef holds the same layers
and shapes as 1.0's and 1.1's; from release 2.2 TopMetal1 carries the
obstructions as well:

=================== ===========================================================
layer               contents
=================== ===========================================================
Metal1 to Metal5    one obstruction each over the whole die, 0 0 2220.48
                    1716.12
Metal3              101 signal pins on the west edge
Metal4              246 signal pins on the north edge
TopMetal1           VDD and VSS pins, 29 straps each; obstructions over the
                    rest of the die from release 2.2 (none up to 2.1)
TopMetal2           nothing
cut layers          nothing
=================== ===========================================================

The signal pins also carry the antenna areas of the block's own wires and
gates for the chip's antenna check. The nine inputs that nothing reads
(vtx_data[143:138], apb_paddr[1:0] and apb_penable) have no wire inside the
block and carry none. The chip reaches every signal pin from outside the die
edge. Over the block it may route only on TopMetal2, as above (up to
release 2.1 also on TopMetal1 between the straps).

Trial route
~~~~~~~~~~~

To show that a chip router can reach every signal pin through these
obstructions, ``make trial-route`` places the abstract in a small top of its
own and routes it. flow/handoff/trial_top.py writes the top as a DEF from
rast.lef alone. The block sits at (33.6, 33.6) in a die of 2287.68 x 1783.32
um, which leaves a margin of 33.6 um on every side. That margin is 70
pitches of Metal2 and Metal4 (0.48 um) and 80 of Metal3 and Metal5 (0.42
um), so the top's tracks meet the block's pins as the block's own tracks
do. Each of the 347 signal pins gets one port on the top's die edge, with
the same layer and shape as the pin (Metal4 on the north edge and Metal3 on
the west edge), and one net joins the two.

We route two tops, which differ only in where the ports sit along the edge:

- facing, where each port lies straight out from its pin, as an abutting
  neighbour's pin would
- spread, where the ports of an edge are spaced evenly over the whole edge
  in pin order, so every route has to turn in the margin and come onto its
  pin from the side

The global and detailed routers take the signals on Metal2 to Metal5 only,
so TopMetal1 and TopMetal2 stay free. The supplies are not routed in the
trial, and VDD and VSS are left open. flow/handoff/trial_count.py then reads
the routed DEF back and counts a pin as reached when the wires and vias of
its net join the port to the pin shape. The overflow is the sum, over the
global router's congestion report, of usage above capacity. The violations
are the entries of the detailed router's report. The target fails unless
every pin in the abstract is reached, both counts are 0 and no shape lies
on TopMetal1 or TopMetal2.

On the abstract of release 1.2 (run 21) and, for comparison, of releases
1.1 (run 16) and 1.0, with 4 threads:

====== ======= ============ ======== ========== ============ ======
top    release pins reached overflow violations wire (um)    vias
====== ======= ============ ======== ========== ============ ======
facing 1.2     347 of 347   0        0          11,659       0
spread 1.2     347 of 347   0        0          108,093      1,108
facing 1.1     347 of 347   0        0          11,659       0
spread 1.1     347 of 347   0        0          108,093      1,046
facing 1.0     347 of 347   0        0          11,659       0
spread 1.0     347 of 347   0        0          108,076      1,098
====== ======= ============ ======== ========== ============ ======


In the facing top every route is one straight wire on the pin's own layer.
In the spread top 63 of the long nets broke the antenna rule against the
block's gate areas given in the LEF, in both releases, and the detailed
router cured them with jumpers (short hops onto a higher layer) before its
final count. On 1.1's abstract it placed 67 jumpers, on 1.2's 64 for 63
nets. The chip's router may
meet the same on long nets into these pins. Both tops route in under a
second.

``make trial-route-test`` shows that the count fails on three bad inputs
(about 30 s, most of it in the detailed route of the narrow margin). On
1.2's abstract it ran in run 21, on 1.1's in run 16:

========================================= ===================== ===================== ==================
bad input                                 1.2 abstract          1.1 abstract          1.0 abstract
========================================= ===================== ===================== ==================
obstructions 2 um past the die edge       1,041 violations      1,041 violations,     1,041 violations
                                                                shorts with the
                                                                block's obstruction
                                                                on all 347 nets
spread top with a margin of 3.36 um       overflow 10,068,      overflow 10,035,      overflow 9,965,
                                          3,054 violations      3,077 violations      3,063 violations
facing route without apb_paddr[0]'s wire  346 of 347 pins       346 of 347            346 of 347
                                          reached
========================================= ===================== ===================== ==================

The trial shows pin access and routing through the abstract only. It does
not check the merged GDS against the kit's DRC deck or antenna deck, and
the top holds no cells, so no timing is read from it.

Antenna figures against releases 1.0, 1.1 and 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.3 abstract keeps 1.0's pin shapes, but the wires and gates behind
many pins changed again in the new layout, and with them the antenna
figures that the chip's antenna check adds to its own wires: 180 pins
differ from 1.0 (86 bits of vtx_data, 52 of frag_data, nine of apb_pwdata,
eight of apb_prdata, six each of apb_paddr and scan_in, four of scan_out,
and apb_pwrite, vtx_valid, frag_ready, scan_en, test_mode, clk, pclk, rst_n
and presetn), 175 from 1.1 and 179 from 1.2. The nets into them must be
checked again against 1.3's abstract. The largest max area ratio of any pin
is 1,074, on Metal5 of scan_in[2]; it was 1,230 (scan_in[5]) in 1.2, 513
in 1.1 and 749 (scan_in[6]) in 1.0. The nine unread inputs still carry no
figures.

``make antenna-changes RELEASED_LEF=PATH`` writes the table below from the
released abstract at PATH and this build's, and stops if PATH is not given;
the tables against 1.1 and 1.2 are doc/antenna_changes_1_1.rst and
doc/antenna_changes_1_2.rst, written by the same target with
ANTENNA_LABELS="1.1 1.3" or "1.2 1.3" and ANTENNA_CHANGES set to the file
(run 31).
It refuses a pin that only one abstract holds, rather than leaving it out,
and ``make antenna-changes-test`` shows that it fails on an abstract
without vtx_ready and on one without any pin, and finds a single gate area
changed on vtx_valid. A figure that only one abstract gives is shown as
none on the other side.

.. include:: antenna_changes.rst

Metal fill and density
----------------------

From release 2.2 the block carries its own metal fill, and its extraction,
timing, SPEF and timing models include it. The fill is on the kit's fill
datatype (22) of each layer, drawn by the project's rules with the kit's
figures (plan, "Metal fill and timing with the fill (release 2.2)"). The
global density of each layer over the block's die, by the kit's density
rules on the final GDS of release 2.6 (``make density``, ``make
density-compact``, run 62):

=========== ============ ================= ================= =====================
layer       kit's range  released outline  compact outline   fill
=========== ============ ================= ================= =====================
Activ       35 to 55     31.90             33.60             none (below)
GatPoly     at least 15  18.46             17.64             none
Metal1      35 to 60     44.25             42.77             die, not in SRAMs
Metal2      35 to 60     37.25             34.12 (below)     die, not in SRAMs
Metal3      35 to 60     37.85             36.09             die, not in SRAMs
Metal4      35 to 60     36.73             36.54             die, not in SRAMs
Metal5      35 to 60     44.71             45.74             die, SRAMs too
TopMetal1   25 to 70     40.84             41.18             between the straps
TopMetal2   25 to 70     0                 0                 none, the chip's
=========== ============ ================= ================= =====================

The compact outline's Metal2 falls 0.88 points below the kit's global
minimum, since the larger netlist's routing leaves the fill less room
there, and its density configuration fails on that rule.

Without fill the block covered 9 to 17% on Metal2 to Metal5 (run 43).

Every 800 um window of Activ and Metal1 to Metal5 lies within the kit's
25 to 65% (Activ) and 25 to 75% (metal): the rules report no window in
either outline. They report no figure for a window that passes, so the
worst window is not given here.

The chip's fill and routes must leave Metal1 to Metal5, TopMetal1 and the
vias between them alone inside the block's outline: the block's fill is
within 1 um of its edge, and the abstract obstructs all of them (TopMetal1
outside the supply pins, from release 2.2; up to release 2.1 TopMetal1 was
open between the straps). Over the block the chip fills TopMetal2, its own
layer, and runs its grid there, reaching the straps by TopVia2. It cannot
add Activ or GatPoly over the block: the rows are full of cells and no
device layer may go over a cell. The block's Activ is under the kit's
global minimum on its own, while every window passes; the global figure is
the chip's, over its whole area, and the block's share is given above.

The block's fill adds capacitance to its nets: 8.2% of the wire
capacitance in the released outline (run 45), and 0.61 mW to the
workload's power there (0.47 mW in the compact outline, run 49). The sign-off's extraction does not see the fill (run 43),
so the block's timing and power with the fill come from the project's own
extraction, which does. The hand-off SPEF and the timing models are
extracted with the fill, so the chip's timing sees it.


The kit's extra DRC rules, which a release of over 10,000 cells leaves out
of its sign-off, ran on 1.0's GDS in all six decks and found no marker
(run 09, on the same GDS as run 11). Decks 0 and 4 took 106 and 135
minutes on their own core each, so a chip-level run of them should be
planned accordingly. Run 15 ran the same six decks on the 1.1 GDS
(SHA-256 5115cb64...319d91bd): all six ended with no marker, decks 0
and 4 after 124 and 144 minutes (run 15). Run 20 ran them on the 1.2 GDS
(SHA-256 8a309943...abf80c280): all six ended with no marker, decks 0 and
4 after 116 and 112 minutes. On the filled GDS of release 2.2 (run 46) the
compact outline's six decks ended with no marker after 79 minutes; the released
outline's after 145 minutes, decks 0 and 4 after 134 and 140 minutes, about a third
longer than on release 1.3's GDS without fill (99 and 105 minutes). On
release 2.3's GDS (run 50) all six decks ended with no marker again, after
142 minutes (released; decks 0 and 4 after 112 and 139) and 73 minutes
(compact).

Clocks
------

============ ======== ===========================================================
clock        period   notes
============ ======== ===========================================================
clk          7.50 ns  133.3 MHz in release 1.2, enters at the north edge. The
                      same layout is also timed at 8.51 ns (117.5 MHz), the
                      clock of releases 1.0 and 1.1.
pclk         25 ns    40 MHz, asynchronous to clk, enters at the west edge
both, shift  40 ns    test mode: test_mode = 1, scan_en free
============ ======== ===========================================================

Clock arrival at the clock pins of the registers and SRAMs in run 19 (the
project's clock check, late arrival):

====== ================ ================ ==========
clock  slow corner (ns) fast corner (ns) clock pins
====== ================ ================ ==========
clk    1.702 to 1.910   0.756 to 0.843   8,578
pclk   0.513 to 0.521   0.220 to 0.222   86
====== ================ ================ ==========

The clk pins are those of 8,570 flops and the eight SRAMs. In 1.1 (run 14)
clk reached them at 1.887 to 2.079 ns (slow) and 0.829 to 0.898 ns (fast);
in 1.0 it reached 7,924 pins at 1.75 to 1.93 ns and 0.76 to 0.84 ns. The
tree's plan, skew bound and root are the same in all three releases.

Resets
------

rst_n resets the clk domain and presetn the pclk domain. Both are active low
and asynchronous, so the chip may assert either at any time and the logic
enters reset at once. Each is released through a two-stage synchronizer in
its own domain, and that domain leaves reset on the second edge of its own
clock after the release. Each domain also samples the other domain's reset
through a two-stage synchronizer, and while the other side is in reset it
holds its own end of the register crossing in reset. Both ends therefore
enter and leave that state on their own clock edges.

The specification gives the minimum lengths:

======== ============================ ============================
reset    clk cycles (7.50 ns)         pclk cycles (25 ns)
======== ============================ ============================
rst_n    3                            3
presetn  3                            3
======== ============================ ============================

Both clocks must run during a reset, since each length covers the other
domain's sampler. With both running, either reset lasts at least 75 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - rst_n alone
     - presetn alone
   * - clears
     - the core: setup, store, fetch, traverser, interpolator, counters and
       maxima. CTRL returns to 0x1 (enabled).
     - the APB side, which returns to idle, and SCRATCH, which returns to 0
   * - vertex and fragment ports
     - vtx_ready and frag_valid are low from the assertion, so no beat is
       taken or sent. Items inside the block are lost. vtx_ready rises on
       the third clk edge after the release (the fourth if its
       synchronizer resolves one edge late).
     - work on
   * - APB
     - ID, STATUS and SCRATCH work on. An access to a clk register
       completes with pslverr and has no effect.
     - apb_pready stays low, so no transfer completes. An access begun
       meanwhile is taken at the first pclk edge after the APB side leaves
       reset (the third after presetn rises) and answered from there as any
       other access.
   * - the other domain
     - from the second or third pclk edge after rst_n falls until the
       second or third after it rises, the APB side holds its end of the
       crossing in reset and STATUS bit 0 reads 1
     - from the second or third clk edge after presetn falls until the
       second or third after it rises, the core holds its end of the
       crossing. A request in flight is dropped, and its write took effect
       whole or not at all.

After rst_n the block has no open bin, so the geometry engine starts again
with a bin open. A vertex before it is dropped and counted as a protocol
error. The section "Registers" of "rast interface" gives the exact edges of
an access that meets a reset.

With test_mode at 1 both release synchronizers are bypassed. The raw rst_n
and presetn then reach the flops' asynchronous clears directly, and each end
of the crossing follows only its own domain's reset, so the tester controls
reset itself. In functional operation test_mode must be 0.

Core reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

From release 2.4 the core reset reaches its loads through a buffer tree
built after placement, as scan_en does. Its source is the mux after
u_core_reset, which passes the synchronizer's last stage in functional
operation and rst_n in the test mode. The mux and both synchronizer stages
stand at the centre of the loads with the tree's root. The tree has 7
levels in both outlines (sg13g2_buf_16 at the root and the level below,
three sg13g2_buf_8 levels, one sg13g2_buf_4 level and sg13g2_buf_2 leaves
with at most 8 loads each) and reaches the asynchronous clears of 8,186
flops and one input of u_ctrl's crossing reset gate: 1,677 buffers in the
released outline, 1,634 in the compact one. Releases 2.3 and earlier had a
string of small buffers there, 36 and 46 levels deep. presetn reaches its
67 clears through 5 levels (13 and 12 cells) and was not rebuilt.

The figures below are from the ECO'd layouts (``make tree-report`` with the
fill's parasitics; ``make reset-margins`` on the sign-off's parasitics for
the removal through the tree and of the crossing reset (u_ctrl.req_seen);
the sign-off's own report for the rest; run 53). Insertion runs from the
synchronizer's last stage to the clears, in func.

===================================== =================== ===================
figure (ns)                           released            compact
===================================== =================== ===================
insertion, slow corner                1.458 to 3.151      1.474 to 3.051
insertion, fast corner                0.600 to 1.431      0.610 to 1.440
recovery, slow corner (sign-off)      +3.517              +3.718
removal through the tree, fast        +0.670              +0.643
removal of the crossing reset, fast   +0.324              +0.249
worst removal of any reset, fast      +0.308              +0.247
===================================== =================== ===================

With the fill, recovery reads +3.328 (compact +3.565) at the slow corner
and the crossing reset's removal +0.329 (compact +0.254) at the fast one.
The crossing reset's removal, from u_apb_state_c.sync_reg[1] through
u_ctrl's gate to u_ctrl.req_seen and the request synchronizer, does not pass
through the tree; in release 2.3 it read +0.296 and +0.275 ns. The worst
removal of all is that crossing reset's in the compact outline and the APB
side's own reset (u_apb_reset to u_apb.scratch[1]) in the released one. rst_n and presetn themselves are bounded at the ports
by one clk period, ignoring clock latency, and their removal is not timed
there, since the constraints cut hold from both ports. The chip releases
both resets asynchronously; each domain's own synchronizer then times the
release.

Scan and test
-------------

This section is for the chip's test engineer and holds for release 2.1 in
both outlines (runs 39 and 40), with scan_en's tree from release 2.3. Every flop is a scan flop: 8,315 of them, in
eight chains from scan_in[i] to scan_out[i], and 114 clock gates whose test
enable is scan_en. Each chain runs on one clock, so none crosses between clk
and pclk and none needs a lockup latch.

======= ======= =================
chain   clock   flops
======= ======= =================
0 to 6  clk     1,176 or 1,175
7       pclk    86
======= ======= =================

A full load takes 1,176 shift cycles. Both outlines have these lengths; the
order of the flops follows each layout's placement, so each hand-off has its
own chain file.

=========== =================================================================
signal      in test
=========== =================================================================
test_mode   1 for the whole test. It passes the raw resets to every flop's
            clear and holds every SRAM's A_MEN low, so the arrays are
            neither read nor written and their outputs are unknown. It does
            not act on the clock gates or the scan multiplexers.
scan_en     1 to shift: every flop takes its scan input and every clock gate
            is open. 0 to capture: every flop takes its functional input and
            every clock gate follows its functional enable.
rst_n,      held at 1 by the tester for the whole test
presetn
=========== =================================================================

The chip's test controller sets test_mode before a test and holds it; no
timed mode lets it switch, so the block's constraints and models treat it as
a constant. In functional operation test_mode and scan_en must be 0, which
the functional constraints set by case analysis. The SRAMs' BIST ports are
tied off, so scan does not test the arrays.

A test goes as follows: shift the chains with scan_en at 1, drop scan_en,
give one capture pulse (or a launch and a capture pulse at speed on clk),
raise scan_en, and shift the response out while the next load goes in.

Test constraints
~~~~~~~~~~~~~~~~

constraints/rast_shift.sdc (rast_shift.sdc in the hand-off) times the whole
test in one mode, named shift: both clocks at 40 ns, asynchronous to each
other, test_mode at 1 by case analysis and scan_en free. The timer thus
takes every flop through its scan input and through its functional input,
and scan_en to every scan enable and clock-gate test enable.

=============== ======= ===================================================
port            clock   outside the block
=============== ======= ===================================================
scan_en         clk and 16 ns (40% of 40 ns), minimum 0, on each clock;
                pclk    each register is judged on its own clock
scan_in[6:0],   clk     16 ns, minimum 0
scan_out[6:0]
scan_in[7],     pclk    16 ns, minimum 0
scan_out[7]
test_mode       clk     held at 1 (16 ns given, no path is timed)
=============== ======= ===================================================

scan_en's time on one clock says nothing of its time at the other clock's
registers, so, like the functional crossings, that pair only has to settle
within one clk period and has no hold check. A chip that times its test mode
with these constraints must keep scan_en, on each clock, within the table's
budget of that clock's edges.

In run 39 the test mode met setup by +14.96 ns at the slow corner and hold
by +0.083 ns at the fast corner in the released outline (compact: +14.38
and +0.087 ns). The worst hold in the released outline is scan_en to the
scan enables of u_setup's gated subtree, whose clock arrives latest. The
functional mode is unchanged (setup +0.229 and +0.100 ns).

scan_en distribution
~~~~~~~~~~~~~~~~~~~~

From release 2.3 scan_en reaches its 8,429 loads (8,315 scan enables and
114 clock-gate test enables, both clocks) through a buffer tree built after
placement: 7 levels in both outlines, a sg13g2_buf_16 root beside the pin
and a second sg13g2_buf_16 level, three sg13g2_buf_8 levels, one
sg13g2_buf_4 level and sg13g2_buf_2 leaves with at most 8 loads each (1,695
buffers in the released outline, 1,667 in the compact one). Release 2.2 and
earlier had a string of small buffers there (7.6 ns deep at the slow
corner). The figures below are from release 2.4's ECO'd layouts with their
fill (``make tree-report``, run 53); arrivals count from the clock's edge
with the test mode's input delays (0 ns early, 16 ns late, from the mean
clock arrival at the registers).

=============================== =================== ===================
figure (ns)                     released            compact
=============================== =================== ===================
pin to loads, slow corner       1.535 to 3.740      1.472 to 3.555
pin to loads, fast corner       0.684 to 1.819      0.657 to 1.703
arrival at clk's loads, slow    3.219 to 21.653     3.053 to 21.356
arrival at clk's loads, fast    1.436 to 18.651     1.422 to 18.549
arrival at pclk's loads, slow   1.991 to 18.370     1.793 to 18.431
arrival at pclk's loads, fast   0.912 to 17.062     0.833 to 17.047
worst scan_en hold, fast        +0.644              +0.608
=============================== =================== ===================

The test mode's worst setup with the fill is +19.41 ns (compact +19.61 ns)
at the slow corner, so scan_en has at least that in hand beyond its budget.
Its worst hold is +0.644 ns (compact +0.608 ns), at u_setup's gated scan
enables; the test mode's worst hold is a functional path (+0.080 and +0.079
ns). test_mode is static for the whole test and has no arrival in any timed
mode; it reaches its 13 loads through 3 levels (4 cells).

A launch and a capture pulse of clk at 7.50 ns is not timed as a mode of its
own. Every path that launches and captures a known value at speed is a
functional path and is timed at 7.50 ns in func; the specification's section
"Capture mode and the test hand-off (release 2.1)" goes through the path
classes. What it leaves unknown is in the mask file.

Chain file
~~~~~~~~~~

rast_scan_chains.txt is written by scripts/scan_chain_file.py from the
hand-off netlist, by tracing each chain from scan_in[i] through buffers and
inverter pairs to a flop's scan input (SCD), from its Q to the next flop and
on to scan_out[i]. A chain header gives the ports, clock, edge, length and
the inversions on the way, which always come in pairs between two flops, so
no flop sees its data inverted. Then one line per flop in shift order, with
its scan input pin; position 1 takes scan_in, and after L pulses the first
bit shifted in sits at position L, next to scan_out::

  chain 7 in scan_in[7] out scan_out[7] clock pclk edge rise length 86 inversions 0
  1 u_apb.scratch[29]$_DFFE_PP0P_ SCD

The shift simulation (``make scan-shift``) loads patterns by this file into
the routed netlist and checks, in the last 16 cycles, every flop's scan input
and output and every scan_out against the file; it fails on the same file
with two neighbours swapped.

Mask file
~~~~~~~~~

rast_scan_masks.txt is written by scripts/scan_masks.py from the hand-off
netlist and the sign-off's crossing report. It has four sections, each a
header with a count and one name a line:

=============== ======= ======================================================
section         count   contents
=============== ======= ======================================================
sources         512     A_DOUT of the eight SRAMs (instance/pin), unknown
                        while test_mode is 1
capture         256     flops that take an unknown in one capture pulse: the
                        banks' read registers
launch_capture  2,741   flops that can end unknown after a launch and a
                        capture pulse: the above, and the interpolator's and
                        traverser's registers one stage behind them
crossing        70      the receivers of the register crossing, 36 on clk and
                        34 on pclk
=============== ======= ======================================================

The lists follow the netlist's cones with test_mode, scan_en and the resets
at their test values, and a flop behind a clock gate whose enable can be
unknown counts as unknown too (none is, in this netlist). ``make
scan-masks`` simulates the routed netlist in four states: 128 random loads
shifted in through the chain file, every A_DOUT forced unknown, then one
capture pulse of clk, a launch and a capture pulse at 7.50 ns, and one pulse
of both clocks. Every flop that ends unknown must be on the list for that
capture; a list with one such flop taken out fails. In run 40 one capture
left exactly the 256 listed flops unknown, and a launch and capture 2,673 of
the 2,741 listed (compact: 2,735); the rest need enables that random loads
rarely set.

The crossing receivers take their value from the other clock's registers.
In a capture that pulses both clocks, the order and distance of the two
edges are not defined, so mask the 70 receivers, or pulse one clock in each
capture. A zero-delay simulation cannot show this, so the crossing section
is checked against the crossing report alone. Longer capture sequences
carry the unknowns further; the pattern generator should simulate them from
the sources.

No test patterns come with the block, since no pattern generator is
installed here. The stuck-at coverage of the chains and the capture logic is
therefore not known.

Timing views
------------

Each Liberty model was written in a session with only its own corner
loaded, from its mode's constraints without their driving cells, so the
fast model carries the fast clock-to-output. Five things about the models
and parasitics need care:

- The models carry the block's own delays alone, without its clock
  uncertainty or derates, which the chip applies once at the top. They
  leave out the clk/pclk crossing bounds, which are internal to the block.
- Each model holds one mode. rast_slow.lib, rast_typ.lib and rast_fast.lib
  hold scan_en and test_mode at 0 by case analysis, so neither has an arc
  there. The test-mode models hold test_mode at 1 and give scan_en setup
  and hold arcs on clk and on pclk (from release 2.1). The chip must tie
  test_mode to the mode's value in each timing mode, and scan_en to 0 in
  the functional one.
- The kit gives the SRAM's fast corner at -55 C only, so the fast model
  times the macros at -55 C and the cells at -40 C.
- A model ends each output's arc at the driver of the port, so every port's
  buffer is placed beside its pin and the wire inside the block lies ahead
  of it. With the driver 320 um away, the slow model had been 0.35 ns short
  on frag_data before this placement.
- The kit's extraction rules are nominal only, so rast_slow.spef and
  rast_fast.spef are the nominal extraction with capacitance scaled by 1.12
  and 0.88, as sign-off does. Resistance is nominal, with the cut
  resistances that the sign-off's extraction takes from the kit's
  technology LEF: 22 ohm a cut on Cont, 20 ohm on Via1 to Via4, 4 ohm on
  TopVia1 and 2.2 ohm on TopVia2. The platform's own RC settings, whose vias
  are far lower, are not read. Vias can carry most of a net's resistance.
  For example, the 80 vias of net10181 give 1,600 of its 2,333 ohm.

The test-mode models (rast_shift_slow.lib, rast_shift_typ.lib and
rast_shift_fast.lib) are written from the routed database with the test
constraints, both clocks at 40 ns. Chains 0 to 6 run on clk and chain 7 on
pclk, so in these models scan_in[6:0] and scan_out[6:0] have their setup,
hold and clock-to-output arcs on clk, and scan_in[7] and scan_out[7] theirs
on pclk. scan_en has setup and hold arcs on both clocks, to the scan enables
and clock-gate test enables of each clock's registers; up to release 2.0 it
was held at 1 in these models and had none. test_mode carries no arc. The
other ports keep their arcs, against the test budgets.

The hand-off constraints, rast_func.sdc and rast_shift.sdc, source nothing,
so any timer reads them as they are. scripts/handoff_sdc.py writes them from
constraints/ and the routed database, and stops on any line that it cannot
carry over.

The port budgets are written as plain set_input_delay and set_output_delay
against clk or pclk, each with a -reference_pin that names the clock pin of
one register. The project's own constraints count the budgets from the mean
clock arrival at the registers, and we chose a reference pin over a number
per corner because OpenSTA and OpenROAD read -reference_pin directly and take
that pin's arrival from whatever corner and parasitics are loaded. One file
per mode therefore serves all three corners and follows a new extraction,
where a number would fix one corner's insertion delay in the file. The pin is
the register, among those nearest the mean at each corner, that lies nearest
it at every corner (in run 21 within 6 ps for clk and 1 ps for pclk). The
file's comments give the means. The pin lies inside the block, so these files apply to the
block's netlist, and the Liberty models carry their own arcs. OpenSTA
cannot replace an input delay that has a reference pin, so a chip script
that sets these ports again must use -add_delay.

``make handoff-check`` first holds the SPEF files to the sign-off's
extraction. A reference extraction of the same routed database uses the same
rules and the fill, but takes its cut resistances straight from the kit's
technology LEF, as the sign-off does for its own. Every net of each corner's
file must have as many resistors as in the reference and a total resistance
within 0.1% or 0.01 ohm of it, whichever is larger. Both extractions run the
same rules on one layout, so only a cut resistance can move a net, and a
single Via1 cut at the platform's setting would move it by 18 ohm. The
report gives the worst net of five groups found in the routed DEF: the nets
of the clock ports and of their root buffers, both clock trees, the 100
longest signal nets, the 100 signal nets with the most vias, and every net
(4, 1,681, 100, 100 and 98,986 nets in the released outline). The check also
holds the cut resistances in the hand-off extraction's log to the LEF, which
covers Cont, TopVia1 and TopVia2, where no signal net has a cut. We compare
the delivered files with an extraction made the way the sign-off makes its
own, rather than compare a list of settings, so that a wrong list, a stale
file or a script that reads the platform's settings shows up in the views
themselves. On the layouts of release 2.6 every net of both outlines agrees
exactly (0.000 ohm in all 15 groups, run 62).

``make handoff-check`` then loads each hand-off SDC once in a plain OpenSTA
session that holds only rast.v, the corner's SPEF and the kit's Liberty, and
compares the worst setup and hold slack of each port group with the
project's own constraints in the same session. It then times every Liberty
model, in both modes, in a session that holds only the model and the kit's
Liberty, and compares it group by group with rast.v and its SPEF under the
same constraints. There the hand-off SDC loses its reference pins, so that
the budgets count from the clock ports as the model's arcs do, and both
sessions drop the clock uncertainty and derates, as the models were
written. The scan ports form six groups: scan_in[6:0] (with test_mode) and
scan_out[6:0] on clk, scan_in[7] and scan_out[7] on pclk, and scan_en on
each clock by itself, taking only the paths that the clock both launches
and captures, so that a model without scan_en's arcs on one clock fails.
scan_en's arrival on the other clock is bounded like a crossing, by a max
delay that ignores clock latency, and is left out, because a model arc holds
the insertion delay that such a bound ignores. Every group must agree within
2% of its clock's period.

The resets need a comparison of their own. The model writer gives rst_n and
presetn no recovery or removal arc, only a setup arc on each clock, whose
value is the worst load's delay from the port plus that pin's recovery time
(or its setup time at the other domain's sampler), less the capture clock's
arrival at the same flop. In the slow functional model of release 2.3, for
example, rst_n has 0.550 ns on clk at zero slews, which is 2.098 ns to the
RESET_B pin of its synchronizer plus 0.272 ns of recovery less the 1.820 ns
at which clk reaches that flop. The model's own minimum and maximum clock
tree paths (1.72 and 1.96 ns) play no part. The constraints bound the resets
by a max delay that ignores clock latency, so the check adds the capture
clock's arrival at each load to that load's slack, in rast.v and at the
model's pins alike, and compares the worst of each reset on each clock
within 2% of that clock's period. In the functional mode a reset's loads on
its own clock are the RESET_B pins of its release synchronizer and of the
sampler in its domain that takes the other reset (four flops), and its one
load on the other clock is the D pin of the sampler that takes it as data.
In the test mode rst_n reaches 8,201 loads on clk and presetn 77 on pclk.
Removal is not timed at these ports, because the constraints cut hold from
both resets, and the report gives each removal row as untimed, which counts
neither as a pass nor as a failure. The chip need not time removal there
either, because in functional operation each reset reaches only synchronizer
flops, and in the test mode the tester holds both resets still. On the
hand-off views of release 2.6 (``make handoff-check`` on both outlines, run
62) each model agreed with rast.v within 0.017 ns on the resets in the
released outline (presetn in the test mode at the slow corner) and 0.073
ns in the compact one (rst_n in the test mode at the typical corner),
against limits of 0.150 ns on clk and 0.500 ns on pclk in the functional
mode and 0.800 ns in the test mode.

In run 62 (release 2.6) each outline passed all 324 comparisons of port
groups and left the 24 removal rows untimed, and passed the 78 of the 117.5
MHz constraints (rast_func_117p5mhz.sdc against the project's constraints
with clk at 8.51 ns). The hand-off SDCs lay within 0.008 ns (released) and
0.011 ns (compact) of the project's constraints, and the largest difference
between a model and the netlist outside the resets was 0.016 ns (released)
and 0.018 ns (compact), both on the scan inputs on clk in setup at the slow
corner; in 2.4 (run 53) it had been 0.013 and 0.020 ns, in 1.3 (run 31)
0.011 ns. ``make handoff-check-test`` shows that the checks refuse nine bad
inputs (run 62, on the views of both outlines; the numbers below are
release 2.4's released outline's, from runs 53 and 59):

==================================== ==========================================
bad input                            result
==================================== ==========================================
functional SDC with the vertex input vertex inputs 1.000 ns apart in setup
budget 1 ns longer, slow corner      (limit 0.150 ns)
the slow test model in place of the  scan_en on each clock, the clk scan
fast one, fast corner                outputs and three reset rows apart by
                                     more than 0.8 ns
chain file with chain 7 on clk       scan_in[7] and scan_out[7] refused,
                                     since their arcs are on pclk
the slow test model without          the view check: no setup or hold arc of
scan_en's arcs on pclk               scan_en on pclk; the port-slack check:
                                     scan_en on pclk, setup and hold, the
                                     netlist has a path and the model none
an abstract with one TopMetal1       the view check: TopMetal1 open outside
blockage taken out                   the supply pins
the slow functional model with       rst_n on clk 0.999 ns apart (limit
rst_n's arc on clk 1 ns longer       0.150 ns), the only row that fails
the fast test model with presetn's   presetn on pclk 0.997 ns apart (limit
arc on pclk 1 ns longer              0.800 ns), the only row that fails
a functional SDC without the hold    removal of rst_n on clk and of presetn
cut at the resets, typical corner    on pclk: rast.v has a path, the model
                                     none
the slow SPEF extracted with the     all five groups apart, worst net10181
platform's via resistances, and the  with 893 ohm against 2,333 (62% low);
log of that extraction               the log: Via1 to Via4, TopVia1 and
                                     TopVia2 below the kit's
==================================== ==========================================

The second is what a model written with both corners loaded would look
like. Its hold reads 1.5 ns better than the netlist's and would hide a hold
miss at the chip. The timing models' figures against the port budgets, per
corner and mode, and the clocks' insertion delay follow.

.. include:: handoff_timing.rst
