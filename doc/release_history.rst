Release history
===============

Every release of rast is one commit, and each was built once from a clone
of that commit in a new, empty folder, with an empty build folder and an
empty HOME. That clean build has its own run record, and its GDS is the one
handed over.

======= ======= ========================== =========== ===========================
release commit  clock and outline          clean build GDS (SHA-256)
======= ======= ========================== =========== ===========================
2.4     f462abc 7.50 ns, both outlines     run 56      95c692dd...2e0d (released),
                with the core reset tree               17d62dcc...92b1 (compact)
2.3     fdfa605 7.50 ns, both outlines     run 51      3636df9a...67ed (released),
                with the scan_en tree                  748d89e0...cb5e (compact)
2.2     760baae 7.50 ns, both outlines     run 47      e13e3397...f8bf (released),
                with metal fill                        d523fecb...5818 (compact)
2.1     65a1a2e 7.50 ns, both outlines     run 42      those of 1.3 and 2.0
2.0     689fcc6 7.50 ns, compact outline   run 38      3a4b9518...a6f3 (compact),
                added                                  9fc398aa...5bc8 (released)
1.3     e443aa9 7.50 ns, released outline  run 31      9fc398aa...5bc8
1.2     61216d8 7.50 ns, released outline  run 22      8a309943...abf80c280
1.1     47974d5 8.51 ns, released outline  run 17      5115cb64...319d91bd
1.0     f658074 8.51 ns, released outline  run 11      c2c9789a...a06d3d2
======= ======= ========================== =========== ===========================

Release 2.6, not released
-------------------------

The work for release 2.6 gives triangles whose Q can be small 31-bit plane
cofactors and difference planes rounded to nearest, beside release 2.4's
narrow planes (the needles of the specification and the thin triangles F1
and F2 missed the 2^-10 target), lets bin opens, bin closes and empty
triangles pass the interpolator without holding a coefficient buffer
(one-triangle bins ran at 0.77 to 0.82 fragments a cycle), and gives the
hand-off SPEF the sign-off's cut resistances (runs 57 to 62). Its layouts
of commit 4ffafa0 (GDS 3efe9b54...386e released, ee887374...c642 compact) sign off in the
released outline; the compact outline stays SIGNOFF OPEN on its power goal
(43.90 mW against 43.70 mW), and no clean build of a clone was made,
so it is not a release. The bench's workload keeps its fragments bit for
bit. Release 2.5 (commit 9fffe17, run 60) was the same work with the wide
planes floored; it was not released either.

Release 2.4
-----------

Release 2.4 builds the core reset as a tree in both outlines. Slew repair
had left it a string of 36 and 46 levels, on which the worst recovery path
spent 5.8 and 6.2 ns of the 7.50 ns cycle. The flow's tree script now
builds scan_en's and the core reset's trees from one table; the core reset
is named by the mux that drives it, its loads are found by query, and the
mux and synchronizer move to the loads' centre with the root (runs 52 and
53). The tree has 7 levels, its deepest load is 3.2 ns from the
synchronizer at the slow corner, and recovery rose from +0.81 and +0.32 ns
to +3.52 and +3.72 ns; removal stays met, its worst outside the tree.

The hand-off check now compares rst_n and presetn between each timing model
and the netlist, counted from the capture clock's arrival, and refuses a
model whose reset arc is 1 ns off. The stand-in's low slew at the SRAMs'
A_MEN pins came from its timer, which gave nets held by case analysis no
slew; it now reads slews with the case values lifted, and ``make
slew-compare`` holds it to a plain timer session pin by pin (run 54). On
long nets the stand-in's extraction still gives less capacitance than the
sign-off's, and that comparison fails there (review F5). The ECO now sizes
up any cell over its capacitance limit on the filled database and clears
the fill around every net that it reroutes (reviews F4 and F7). The RTL and
netlist are release 1.3's.

Release 2.3
-----------

Release 2.3 builds scan_en as a tree in both outlines. Slew repair had left
it a string of small buffers, 7.6 ns deep at the slow corner with a spread
of 7.2 ns. The tree is built right after global placement by a script of
the flow: the loads are grouped by place into eights, the buffers into
fours, up to a root beside the pin, 7 levels in both outlines, and its
cells are kept as built through the repairs (runs 48 and 49). The deepest
load is now 3.6 ns from the pin and the spread is 2.1 ns; the test mode's
setup rose by about 5 ns, and scan_en's worst hold from +0.090 to +0.614
ns.

The timing with the fill now also judges slew, capacitance and the clock
pins' slew, and ``make fill-power`` fails the compact outline above its
43.70 mW goal; IR drop with the fill is the sign-off's scaled by the fill's
power. Release 2.2's released layout had one net over its capacitance limit
with the fill, on the scan_en string (review E7); the tree removed it. Power
was measured again on both layouts, over the whole run and in the fragment
window. The RTL and netlist are release 1.3's.

Release 2.2
-----------

Release 2.2 puts the block's own metal fill into both outlines and signs
them off with it. The RTL and netlist are release 1.3's (85,871 cells);
both layouts were laid out afresh, since the fill is a stage of the routed
database and the ECO repairs on it.

Metal1 to Metal5 are filled over the die and TopMetal1 between the straps,
by the project's rules with the kit's figures, to 37 to 45% globally
(released outline) and every 800 um window within the kit's range; nothing
goes on TopMetal2, which is the chip's, or on Activ and GatPoly, which
cannot go over cells. Fill keeps clear of the clock nets on Metal4, Metal5
and TopMetal1, where density allows it, which halves the fill's cost in
power (run 43). The ECO extracts with the fill and with the sign-off's
rules, repairs in rounds until the refilled database meets setup and hold,
and takes the fill out only around the nets it routes again (runs 44 and
45). The abstract now obstructs TopMetal1 outside the supply pins.

The sign-off's extraction leaves the fill out (run 43), so the sign-off's
timing, power and IR drop are those of the block without fill; the
project's own extraction, which sees it, stands in for timing and power
(``make fill-timing``, ``make fill-power``) and gives the hand-off SPEF and
models. The kit's density rules run in a configuration of each outline's
own; they leave open only Activ's global minimum and TopMetal2's. The README
moved to its short form, and this history took the release stories out of
it.


Release 2.1 times the scan test as a whole and gives the chip's test
integration what it needs, in both outlines. The RTL and netlist (85,871
cells) are release 1.3's and neither layout changed. The released outline's
GDS is still release 1.3's and the compact outline's is release 2.0's, and
both were relaid from this tree in run 39. No layout had to change, since
no test-mode path failed once the crossing bounds were right (review T6).

The test mode keeps the name shift but now times shift and capture
together. test_mode is held at 1, scan_en is free and both clocks run at
40 ns, asynchronous to each other. scan_en is timed on clk and on pclk with
16 ns outside the block and a minimum of 0, and every register is checked
against scan_en on its own clock. The crossing bounds run from clock to
clock, so they take only the foreign arrival of scan_en. At-speed capture
(clk at 7.50 ns with test_mode at 1) is argued path class by path class in
the specification, section "Capture mode and the test hand-off (release
2.1)". Every path that carries a known value at speed is a functional path
and is timed in func.

Each outline's hand-off gains two files. rast_scan_chains.txt is traced
from the routed netlist and lists the flops of each chain in shift order
with their scan inputs, and the shift simulation reads it.
rast_scan_masks.txt lists the 512 A_DOUT pins, the flops that are unknown
after one capture and after a launch and capture at speed, and the
crossing receivers. A four-state simulation of the routed netlist checks
it. The test-mode timing models carry setup and hold arcs for scan_en on
clk and pclk, and ``make handoff-check`` compares them clock by clock. The
integration notes' section "Scan and test" is written for the chip's test
engineer.

A make of each outline at once now synthesizes only once, because the
shared synthesis runs under a lock and each make writes its stamps through
files of its own (run 39). Review rows T1 to T7 give the faults found on
the way.

The clean build of 65a1a2e (run 42) ran, for both outlines, ``make
signoff``, ``signoff run --release``, the 117.5 MHz timing checks, the
hand-off views with their checks, bad inputs and tables, the trial routes,
the reciprocal test and the bad input of every check of our own. Both
outlines ended SIGNOFF PASS, also under the release bars, with the records
compared and the generated tables as committed. CI passed from a clean
clone of the same commit in 552 s.

========================== ================== ==================
figure                     released (rast)    compact
========================== ================== ==================
setup, func, slow          +0.2287 ns         +0.0995 ns
hold, fast                 +0.0826 ns         +0.0872 ns
test mode setup, slow      +14.956 ns         +14.385 ns
power, whole workload      43.704 mW          42.913 mW
timed / excepted endpoints 59,294 / 33,732    59,294 / 33,732
hand-off port groups       300 of 300         300 of 300
shift simulation checks    267,693, 0 errors  267,693, 0 errors
GDS SHA-256                9fc398aa...5bc8    3a4b9518...a6f3
========================== ================== ==================

Release 2.0
-----------

Release 2.0 puts release 1.3's RTL into a compact outline for a chip with
less room for the block. The die is 2052.00 x 1576.26 um (3,234,486 um2,
84.9% of the released die, against a target of at most 3,239,000 um2), with
the long edge north at 1.30:1 and the core at 63.4% of the netlist.

It is not a drop-in. Die, core, pin positions, SRAM places and power grid
are its own. The ports, the pin order (one file for both outlines), the
register map and resets, the bank address map, the fetch timing and every
fragment are release 1.3's. The vertex and fragment groups keep release
1.0's pitch and span pin for pin, so an abutting neighbour's port row still
meets them, and only their offsets moved (41.76 and 126.72 um west). The
eight SRAMs keep the released arrangement of two columns and four rows,
with a spine of 467.68 um instead of 636.16 um. A trial placement and
global route judged that arrangement (run 33).

The released outline stays the product of the specification, with its own
build, frozen check and figures. Its relayout from this tree gives release
1.3's GDS again. Both outlines come from one tree. ``make signoff`` signs
off the released outline and ``make signoff-compact`` the compact one, with
its own flow settings (flow/compact.mk), build folder (build/compact) and
sign-off configuration (signoff/rast_compact.toml, named rast-compact),
IR feed points (signoff/rast_compact_power.toml) and record rows. That
configuration holds the locked limits plus two goals of its own: a die of
at most 3,239,000 um2 and at most release 1.3's 43.70 mW. The
specification's section "Compact derivative (release 2.0)" gives the
arrangement and its reasons, and review rows K1 to K7 the faults found.

The compact layout signs off at 7.50 ns with setup +0.100 ns (1.3:
+0.229 ns) and hold +0.087 ns. It draws 42.91 mW on the bench workload
against 1.3's 43.70 mW, with 7.4% less wire and a clock tree of 14% less
latency, and 44.76 mW in the fragment window. IR drop is 0.180% on VDD and
0.196% on VSS (runs 34 and 35). The narrower spine costs slack on the
fetch, whose edges keep +0.41 and +0.32 ns at the slow corner against
+1.17 and +0.63 ns in the released outline (run 34).

The clean build of 689fcc6 (run 38) ran ``make signoff``, ``make
signoff-compact``, ``signoff run --release`` of both configurations, ``make
signoff-117p5`` and its compact twin, the hand-off views, checks and
tables, the trial routes, the reciprocal test and the bad inputs of our own
checks. Both outlines ended SIGNOFF PASS, also under the release bars, with
both records compared, the generated tables as committed and the GDS of
runs 29 and 34. The compact GDS has SHA-256
3a4b95184f31d9333196d387cdbd7a23ec048971c1677e5103474ea7e9c1a6f3. The
kit's extra DRC decks ran clean on it (run 37).

Later commits hold records, documents and flow/released/rast_compact_2.0.def.
That file is the compact release's outline, pins and SRAM places, written
by scripts/released_outline.py from the release build, and the frozen
check of later compact releases compares against it.

Release 1.3
-----------

Release 1.3 is the 7.50 ns grade of release 1.2 at lower power. It is a
drop-in with the same die, core, pin order and positions, SRAM places and
power grid (frozen check 0 changes), the same register map and resets, and
every fragment bit for bit as the model.

The interpolator no longer carries the fields that pass its stages
unchanged. The entry and e wait in a ring of rows from the norm stage to
the planes, and the reciprocal's first twelve quotient bits in another. The
bases are read once from the coefficient buffer in the product stage, and
the buffer is freed when its token leaves that stage (review H4). Each
stage's data registers are clocked only when a pixel moves in, the
reciprocal carries m as its 23-bit fraction, and the counters clock their
upper bits once in sixteen counts. Every change cites the power report of
the layout before it (runs 23 to 27).

The power targets are missed. Over the whole bench workload at 7.50 ns the
block draws 43.70 mW (4,415 nJ) against at most 42.87 mW, which is release
1.1's figure at 8.51 ns (4,328 nJ over the workload's 100,965 ns). That is
10.8% below release 1.2's 48.98 mW and 1.9% above the target. In the
fragment window it draws 45.59 mW, 90.2% of release 1.2's 50.57 mW, against
a target of 87.5% (44.25 mW).

Four layouts were measured, each with its breakdown (runs 24 to 27). The
fourth, with per-quad planes and gated SRAM clocks, saved nothing and was
taken back, so release 1.3 is the third (run 26, signed off in run 29). The
four perspective multipliers and their operands draw about 11 mW of the
window's 45.6 mW and stay (review H1). The reciprocal's twelve stages of
remainder and divisor draw 8 mW and the clock tree 7.3 mW, most of it in
the trunk that reaches the gated groups across the die (run 25). A
reciprocal of fewer stages adds as much adder power as it saves in flops
(run 26). At 8.51 ns the same layout draws 38.65 mW, 9.9% below release
1.1's 42.87 mW. Counting glitches, which the power check leaves out, the
saving is larger, since their net switching falls from 9.17 to 8.40 mW
(run 28).

The clean build of e443aa9 (run 31) built every view with ``make
signoff``, ``make signoff-117p5``, ``make handoff``, ``make
handoff-check``, ``make handoff-tables``, ``make trial-route`` and ``make
recip-test``. It ended SIGNOFF PASS, also under the release bars, with
every check of our own passing, the record 20 of 20 and run 29's GDS,
SHA-256 9fc398aa356a67f3706deedcdde7fa985e2b81d3d345e73b39bf6a9fe5e45bc8.
The kit's extra DRC decks ran clean on that GDS (run 32). Later commits
hold records, documents and the tables that the clean build generated. The
integration notes give what changed from release 1.2.

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1. The same RTL is laid out and
signed off with clk at 7.50 ns (133.3 MHz) instead of 8.51 ns (117.5 MHz)
at the same fragments a cycle, which gives 129 M fragments a second against
114 M. It is a drop-in inside the outline, pins, SRAM places and power grid
of releases 1.0 and 1.1 (frozen check 0 changes). Its first layout (run 18)
met every path at 7.50 ns with the 1.1 RTL, so no RTL changed. The
constraints give clk 7.50 ns and the clk test ports a fixed 3.4 ns budget.
The same layout is also timed at 8.51 ns, so a chip can run release 1.2 at
117.5 MHz with the hand-off's rast_func_117p5mhz.sdc.

The clean build of 61216d8 (run 22) ended SIGNOFF PASS with 32 checks
passed and the record 20 of 20 within tolerance of run 19, also under the
release bars. Setup was +0.246 ns and hold +0.096 ns, with 86,574 cells.
The timing at 8.51 ns passed its seven checks, the hand-off check passed
252 of 252 port groups and 66 of 66 at 117.5 MHz, and the trial route
reached 347 of 347 pins. The GDS has SHA-256 8a309943...abf80c280, the file
of runs 18 to 21 on which the extra DRC decks of run 20 ran clean. The one
later commit before that record (1ff61aa) changes the specification's text
only. Its power, measured afterwards, is 48.98 mW over the whole workload
and 50.57 mW in the fragment window (run 23).

Release 1.1
-----------

Release 1.1 changes the interpolator's plane arithmetic for review row V2,
where attributes lost their precision near the vertex of the largest w and
Q could fall below 1. It also closes two gaps of the 1.0 hand-off with
timing models of the shift mode and a chip-level trial route. It is laid
out inside release 1.0's outline, with die, core, pin order and positions,
SRAM places and power grid as released (frozen check 0 changes).

The clean build of 47974d5 (run 17) ended SIGNOFF PASS with 32 checks
passed, also under the release bars, and the record 20 of 20 against
run 14: setup +0.404 ns, hold +0.013 ns, 84,724 cells and 42.87 mW at
8.51 ns. The hand-off check passed 252 of 252 port groups and the trial
route reached 347 of 347 pins. The GDS has SHA-256 5115cb64...319d91bd,
the file on which the kit's extra DRC decks ran clean (run 15). CI passed
from another clean clone in 7 minutes 44 seconds.

Release 1.0
-----------

Release 1.0 is the block of the specification at 117.5 MHz (clk 8.51 ns)
in the released outline, 2220.48 x 1716.12 um (3,810,610 um2). Its first
clean build was commit ac5717b (run 10). Commit f658074 added the antenna
diodes to the hand-off netlist that its SPEF and GDS already held, and its
clean build (run 11) is the release.

That build ended SIGNOFF PASS with 30 checks passed, also under the release
bars, and held all 20 main figures of run 08. Setup was +0.430 / +2.811 /
+3.564 ns at the slow, typical and fast corners, hold +0.071 ns, shift
+21.26 / +0.085 ns and IR drop 0.149% on VDD and 0.175% on VSS, with 80,962
cells, mutants 30 of 30 and coverage 99.84% of lines and 99.38% of branches.
The hand-off check passed 132 of 132 port groups. The GDS has SHA-256
c2c9789a...a06d3d2, the same file as runs 08 and 10, on which all six of
the kit's extra DRC decks ran clean (run 09).

Building an earlier release
---------------------------

Every release stays buildable from its commit. Clone the repository into a
new folder beside the specification's lock, as for any build, check out the
release's commit, link build/ to an empty folder, and run ``make signoff``,
``make handoff`` and ``make handoff-check``. For release 2.0's compact
outline, add -compact to each target. Runs 11, 17, 22, 31, 38 and 42 are
those builds. The views and figures of each release are those of runs 09
and 11 (1.0), 14 to 17 (1.1), 19 to 22 (1.2), 29 to 32 (1.3), 33 to 38
(2.0) and 39 to 42 (2.1). The released outline built from the commit of
release 2.0 or 2.1 is release 1.3's layout, the same GDS.
