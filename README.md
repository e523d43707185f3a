# rast

rast is the homogeneous rasterizer and attribute interpolator of an avionics
display processor, on IHP SG13G2 at 117.5 MHz, with a speed grade at
133.3 MHz (release 1.2), at that grade a release of lower power (1.3), and
that release in a compact outline of 85% of the die (2.0), and both with
their scan test timed whole and handed off for test integration (2.1).
It takes triangles as
144-bit vertex beats, forms their edges and perspective planes in a setup
unit with two 24x24 multipliers, keeps up to 128 triangles of the current
64x64 screen tile in a store of eight 256x64 SRAMs, walks each tile down to
2x2 quads, and sends one perspective-correct fragment (x, y, Z, u, v, fog)
per covered pixel on a 96-bit port, with APB for control and status.

![rast routed layout](doc/rast_layout.png)

The routed block in the released outline, 2220.48 x 1716.12 um: the eight
SRAMs in two columns along the south, setup in the north-west under the
vertex pins, the interpolator in the north-east under the fragment pins
(release 1.3, run 29). The compact outline of release 2.0, 2052.00 x
1576.26 um, has the same arrangement with a narrower spine:
doc/rast_layout_compact.png (run 34).

## Release 2.1

Release 2.1 times the scan test as a whole and hands the chip's test
integration what it needs, in both outlines, with release 1.3's RTL and
netlist (85,871 cells) and both layouts unchanged: the released outline's
GDS is still release 1.3's (9fc398aa...5bc8) and the compact outline's
release 2.0's (3a4b9518...a6f3), relaid from this tree in run 39.

- **One test mode.** The test mode keeps the name shift and now times shift
  and capture together: test_mode held at 1, scan_en free, both clocks at
  40 ns and asynchronous. scan_en is timed on clk and on pclk with 16 ns
  outside the block and a minimum of 0, each register against scan_en on
  its own clock; the crossing bounds run from clock to clock, so they take
  only scan_en's foreign arrival. At-speed capture (clk at 7.50 ns with
  test_mode at 1) is argued path class by path class in the plan's section
  "Capture mode and the test hand-off (release 2.1)": every path that
  carries a known value at speed is a functional path, timed in func.
- **Test hand-off.** Each outline's hand-off adds rast_scan_chains.txt
  (chains traced from the routed netlist, flops in shift order with their
  scan inputs, read by the shift simulation) and rast_scan_masks.txt (the
  512 A_DOUT pins, the flops unknown after one capture and after a launch
  and a capture at speed, the crossing receivers, checked by a four-state
  simulation of the routed netlist), and its test-mode models carry
  scan_en's setup and hold arcs on clk and pclk, which `make handoff-check`
  compares clock by clock. The integration notes' section "Scan and test"
  is written for the chip's test engineer.
- **Build.** A make of each outline at once synthesizes once: the shared
  synthesis runs under a lock, and stamps are written through files of
  each make's own (run 39).

The design review's rows T1 to T7 give the failing cases, fixes and
coverage.

Release 2.1 is commit 65a1a2e. A clone of it in an empty folder with an
empty build folder and HOME ran, for both outlines, `make signoff`, `signoff
run --release`, the 117.5 MHz timing checks, the hand-off views with their
checks, bad inputs and tables, the trial routes, the reciprocal test and
every own check's bad inputs: SIGNOFF PASS rast and SIGNOFF PASS
rast-compact, also under the release bars, records compared, generated
tables as committed, and each outline's GDS its release's (run 42,
runs/42_release_2_1.rst). CI passed from a clean clone of it in 552 s.

## Release 2.0

Release 2.0 is release 1.3's RTL in a compact outline, for a chip with less
room for the block: die 2052.00 x 1576.26 um (3,234,486 um2, 84.9% of the
released die, target at most 3,239,000 um2), long edge north at 1.30:1,
core at 63.4% of the netlist. It is not a drop-in: die, core, pin
positions, SRAM places and grid are its own, while the ports, the pin order
(one file for both outlines), the register map and resets, the bank address
map, the fetch timing and every fragment are release 1.3's. The vertex and
fragment groups keep release 1.0's pitch and span, pin for pin, so an
abutting neighbour's port row still meets them; only their offsets moved
(41.76 and 126.72 um west). The eight SRAMs keep the released arrangement,
two columns and four rows, with a spine of 467.68 um (636.16); a trial
placement and global route judged it (run 33). The released outline stays
the product of the specification, with its own build, frozen check and
figures, and is unchanged: its relayout from this tree gives release 1.3's
GDS (9fc398aa...5bc8).

Both outlines come from one tree: `make signoff` signs off the released
outline, `make signoff-compact` (any target with -compact, or
OUTLINE=compact) the compact one, with its own flow settings
(flow/compact.mk), build folder (build/compact), sign-off configuration
(signoff/rast_compact.toml, name rast-compact: the locked limits plus its
own goals, die at most 3,239,000 um2 and power at most 1.3's 43.70 mW),
feed points (signoff/rast_compact_power.toml) and record rows. The plan's
section "Compact derivative (release 2.0)" gives the arrangement and its
reasons, the design review rows K1 to K7 the faults found on the way.

The compact layout signs off at 7.50 ns with setup +0.100 ns (1.3: +0.229)
and hold +0.087 ns, draws 42.91 mW on the bench workload (1.3: 43.70 mW,
7.4% less wire, a clock tree of 14% less latency) and 44.76 mW in the
fragment window, with IR drop 0.180% / 0.196% (run 34, 35). The fetch's
edges keep +0.41 and +0.32 ns at the slow corner, against +1.17 and
+0.63 ns in the released outline: the narrower spine's cost (run 34).

Release 2.0 is commit 689fcc6. A clone of it in an empty folder with an
empty build folder and HOME ran `make signoff`, `make signoff-compact`,
`signoff run --release` of both configurations, `make signoff-117p5` and
its compact twin, the hand-off views, checks and tables, the trial routes,
the reciprocal test and every own check's bad inputs, for both outlines:
SIGNOFF PASS rast and SIGNOFF PASS rast-compact, also under the release
bars, with both records compared, the generated tables as committed, and
the GDS of runs 29 and 34; the released outline's GDS still equals release
1.3's (run 38, runs/38_release_2_0.rst). The kit's extra DRC decks ran
clean on the compact GDS (run 37). Later commits hold records, documents
and flow/released/rast_compact_2.0.def, the compact release's outline, pins
and SRAM places written by scripts/released_outline.py from that build, for
the frozen check of later compact releases.

## Release 1.3

Release 1.3 is the 7.50 ns grade of release 1.2 at lower power, a drop-in
at the same die, core, pin order and positions, SRAM places and power grid
(frozen check 0 changes), with the same register map and resets and every
fragment bit for bit as the model. Its interpolator no longer carries the
fields that pass its stages unchanged: the entry and e wait in a ring of
rows from the norm stage to the planes, the reciprocal's first twelve
quotient bits in another, and the bases are read once from the coefficient
buffer in the product stage (the buffer is freed when its token leaves that
stage, review H4); each stage's data registers are clocked only when a
pixel moves in; the reciprocal carries m as its 23-bit fraction; the
counters clock their upper bits once in sixteen counts. Every change cites
the power report of the layout before it (runs 23 to 27).

**The power targets are missed.** Over the whole bench workload at 7.50 ns
the block draws 43.70 mW (4,415 nJ) against the target of at most 42.87 mW
(release 1.1's figure at 8.51 ns; 4,328 nJ over the workload's 100,965 ns):
10.8% below release 1.2's 48.98 mW, 1.9% above the target. In the fragment window it draws 45.59 mW,
90.2% of release 1.2's 50.57 mW in the same window, against the target of
87.5% (44.25 mW). Four layouts were measured, each with its breakdown
(runs 24 to 27); the fourth, per-quad planes and gated SRAM clocks, saved
nothing and was taken back, so release 1.3 is the third (run 26, signed
off in run 29). What limits it: the four perspective multipliers and their
operands draw about 11 mW of the window's 45.6 mW and stay (review H1), the
reciprocal's twelve stages of remainder and divisor 8 mW, and the clock
tree 7.3 mW, most of it in the trunk that reaches the gated groups across
the die (run 25); a reciprocal of fewer stages adds as much adder power as
it saves in flops (run 26). At 8.51 ns the same layout draws 38.65 mW, 9.9%
below release 1.1's 42.87 mW. Counting glitches, which the power check
leaves out, 1.3's saving is larger: their net switching falls from 9.17 to
8.40 mW (run 28).

Release 1.3 is commit e443aa9. A clone of it in an empty folder with an
empty HOME built every view with `make signoff`, `make signoff-117p5`,
`make handoff`, `make handoff-check`, `make handoff-tables`, `make
trial-route` and `make recip-test` and ended SIGNOFF PASS, also under the
release bars (`--release`), with every own check passing, the record 20 of
20 and run 29's GDS (run 31, runs/31_release_1_3.rst). Later commits hold
records, documents and the tables that the clean build generated.
What the chip integrator needs, and what changed from 1.2, is in
doc/integration.rst.

## Release 1.2

Release 1.2 (commit 61216d8) is a speed grade of release 1.1: the same RTL,
laid out and signed off with clk at 7.50 ns (133.3 MHz) instead of 8.51 ns
(117.5 MHz), at the same fragments a cycle, so 129 M fragments a second
against 114 M, inside the outline and pins of releases 1.0 and 1.1 (runs 18
to 22).

Earlier releases stay buildable from their commits: clone the repository
into a new folder beside the specification's lock (as for any build),
check out f658074 (release 1.0), 47974d5 (release 1.1), 61216d8 (release
1.2), e443aa9 (release 1.3) or 689fcc6 (release 2.0), link build/ to an
empty folder, and run `make signoff`, `make handoff` and `make
handoff-check` (with -compact for 2.0's compact outline; runs 11, 17, 22,
31 and 38 are those builds). Their views and figures are those of runs 09
and 11 (1.0), 14 to 17 (1.1), 19 to 22 (1.2), 29 to 32 (1.3) and 33 to 38
(2.0). The released outline built from release 2.0's commit, or from
release 2.1's, is release 1.3's layout, the same GDS.

## Targets and results

Two columns, one for each outline; release 2.1 is commit 65a1a2e and its
clean build (run 42) reproduced every figure below from both layouts' GDS,
which are release 1.3's and 2.0's. The test mode's rows, scan_en's,
the chain and mask files' and the hand-off check's come from runs 39 and
40 (release 2.1). The released outline's other figures come
from the sign-off of run 29 (release 1.3's layout, commit b59f503 to
e443aa9: GDS 9fc398aa...; the relayout from this tree in run 35 and the
release build gave the same GDS), the power check alone in the fragment
window and at 8.51 ns and the sign-off's timing checks at 8.51 ns (run 30),
the glitch comparison (run 28), the release build of 1.3 (run 31), the
extra DRC decks (run 32) and the model check (run 12). The compact
outline's come from the trial (run 33), its sign-off (run 34), its power
alone in the window and at 8.51 ns and its timing checks at 8.51 ns
(run 35), its hand-off views, their checks and the trial route (run 36)
and its extra DRC decks (run 37). Power is at the typical corner on the
bench's workload run, as the sign-off's power check measures it.

| target | limit | released outline (1.3) | compact outline (2.0) |
|---|---|---|---|
| die | released: at most 3,812,000 um2 (specification); compact: at most 3,239,000 um2 (85% of the released die), about 1.3:1, long edge north | 2220.48 x 1716.12 um, 3,810,610 um2, 1.294:1; frozen check 0 changes to outline, pins, pin order, SRAM places (run 29) | 2052.00 x 1576.26 um, 3,234,486 um2 (84.9%), 1.302:1; frozen check 0 changes to the pin order (run 34) |
| utilization | ceiling from a trial of the netlist: 59% released (run 24), 68% compact (run 33) | 53.8% of the netlist, 56.7% placed and routed | 63.4% of the netlist, 65.9% placed, 66.6% routed; global route 10 gcell edges over the adjusted capacity, all with free tracks |
| power, whole workload run, clk 7.50 ns | released: at most 42.87 mW (1.3's target); compact: at most 1.3's 43.70 mW | **missed: 43.70 mW** (4,414.8 nJ over 101,015.5 ns); 1.2: 48.98 mW | 42.91 mW (4,334.8 nJ), goal met (run 34) |
| power in the fragment window, clk 7.50 ns | released: at most 87.5% of 1.2's 50.57 mW; compact: against 1.3's 45.59 mW | **missed: 45.59 mW, 90.2%** (run 30; 1.2: run 23) | 44.76 mW, 98.2% of 1.3's (88.5% of 1.2's) |
| power breakdown, window | - | flops 18.35, clock buffers 7.33, clock gates 0.35, other buffers 5.56, logic 13.46, SRAMs 0.55 mW; interpolator 27.34 (multipliers 9.12, reciprocal 7.95), setup 3.73, traverser 1.31, top 11.71 mW | flops 18.27, clock buffers 6.88, clock gates 0.34, other buffers 5.38, logic 13.33, SRAMs 0.55 mW; interpolator 27.36 (multipliers 9.15, reciprocal 7.94), setup 3.77, traverser 1.32, top 10.81 mW |
| workload's time and rate | 0.969 fragments a cycle kept, at least 0.85 | 101,015.5 ns; 0.969 (0.9687) | the same: 101,015.5 ns; 0.969 (0.9687) |
| glitches left out by the power check | no unit glitching more than in 1.2 | net switching of glitches 8.40 mW (1.2: 9.17) (run 28) | not measured on the compact layout (same netlist) |
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 7.50 ns | setup +0.229 ns (typical +1.922, fast +2.499) | setup +0.100 ns (typical +1.960, fast +2.564) |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 | +0.083 ns in the test mode (scan_en to u_setup's gated scan enables, run 39), func +0.084 ns (typical +0.167, slow +0.302) | +0.087 ns (typical +0.181, slow +0.306) |
| the same layout at 8.51 ns (117.5 MHz) | >= 0; power reported | setup +1.239 ns, hold +0.084 ns; power 38.65 mW whole run, 40.22 mW window; IR VDD 0.139%, VSS 0.207% (run 30) | setup +1.110 ns (typical +2.970, fast +3.574), hold +0.087 ns in both modes at three corners; slack, clocks, electrical, constrained, exceptions, corners, parasitics pass; power 37.94 mW whole run, 39.47 mW window; IR VDD 0.159%, VSS 0.173% |
| test mode (shift and capture), both clocks 40 ns, asynchronous; setup at the slow corner, hold at all three | >= 0 | setup +14.96 ns (typical +18.40, fast +20.44), hold +0.083 ns (typical +0.167, slow +0.302) (run 39; shift alone in 1.3: +21.72 / +0.084) | setup +14.38 ns (typical +18.06, fast +20.24), hold +0.087 ns (typical +0.181, slow +0.306) (run 39; 2.0: +21.82 / +0.087) |
| scan_en in the test mode, 16 ns outside, minimum 0 | timed on clk and on pclk; arcs on both in the test-mode models | each register against scan_en on its own clock; worst setup +14.96 ns (clock gate of bank 2), worst hold +0.083 ns (u_setup's gated scan enables); models carry setup and hold arcs on clk and pclk at three corners | worst setup +14.38 ns (u_trav.u_next_gate), hold +0.29 ns on clk and +0.87 ns on pclk at the fast corner (hand-off SDC, run 40); arcs on clk and pclk at three corners |
| at-speed capture, clk 7.50 ns, test_mode 1 | argued from func or timed | argued path class by path class (plan, "Capture mode and the test hand-off (release 2.1)"): the known paths are functional, timed in func (setup +0.229 ns) | the same argument (func setup +0.100 ns) |
| scan chain file (hand-off) | traced from the routed netlist; each loaded bit lands in the named flop; fails with two flops swapped | 8 chains, 8,315 flops (1,176 / 1,175, and 86 on pclk); shift simulation 267,693 checks, 0 errors; swapped file caught (run 40) | the same counts; 267,693 checks, 0 errors; swapped file caught |
| mask file (hand-off) | every flop that ends unknown in a four-state capture is listed; fails with one removed | sources 512, capture 256, launch and capture 2,741, crossing 70; 128 loads: 256 and 2,673 unknown, none unlisted; each section's bad input caught (run 40) | the same counts; 256 and 2,735 unknown, none unlisted; bad inputs caught |
| APB clock 40 MHz, asynchronous | 25 ns | met | met |
| vertex port budget | 3.4 ns outside | met, vtx inputs +0.995 ns (slow) | met, +0.708 ns |
| fragment port budget | 3.8 ns outside | met, frag_ready +0.915 ns, outputs +2.147 ns | met, frag_ready +1.042 ns, outputs +2.308 ns |
| APB budgets | 12.5 ns each side | met; outputs from flops | met |
| test ports, functional mode | at least 3.4 ns outside | 3.4 ns on clk, 10 ns on pclk; sdc check passes | the same constraints; sdc check passes |
| fetch's edges at the slow corner (named risks) | >= 0 | request +1.173, SRAM read +0.628 ns | request +0.408, SRAM read +0.321 ns |
| traverser's loop in one cycle (named risk) | >= 0 | +0.290 ns | +0.119 ns |
| fragments per cycle, mid-size triangles | >= 0.85 | 0.969 | 0.969 |
| fetch latency | 3 cycles (specification; sign-off goal <= 4) | 3 | 3 |
| setup time per triangle | <= 40 cycles | 37 | 37 |
| static IR drop per rail, workload at 7.50 ns | <= 3% | VDD 0.157% (1.88 mV), VSS 0.234% (2.81 mV), 261 / 232 feed points | VDD 0.180% (2.16 mV), VSS 0.196% (2.35 mV), 216 / 216 feed points on its own straps |
| pins | one order file; vertex and fragment groups at release 1.0's pitch and span | release 1.0's places | release 1.0's pitch (6.13, 9.16 um) and span (888.48 um), pin for pin; groups 41.76 and 126.72 um west |
| signal layers / TopMetal2 | Metal1 to Metal5 / none | Metal2 to Metal5 / none | Metal2 to Metal5 / none |
| size | at most 1.2's 86,574 cells | 85,871 cells (8,315 registers) | the same netlist |
| reciprocal | floor(2^47 / m) for every normalized m | all 8,388,608 divisors, 0 mismatches | the same RTL |
| clock tree, clk, slow corner | port registers within the sign-off window | latency 1.98 ns, skew 0.196 ns, port skew 0.103 ns, 7.52 mW | latency 1.71 ns, skew 0.177 ns, port skew 0.062 ns, 7.09 mW |
| DRC / LVS | clean | 0 markers / clean | 0 markers / clean |
| DRC, the kit's extra rules | clean | 0 markers in all six extra decks (run 32) | 0 markers in all six extra decks on the compact GDS (run 37, `make drc-extra-compact`, 70 minutes) |
| hand-off SDCs and timing models | source nothing; each port group within 2% of the period; scan_en compared on each clock | 300 of 300 groups (SDCs within 0.003 ns, models within 0.011 ns); 117.5 MHz SDC 78 of 78; four bad inputs refused (run 40) | 300 of 300 groups (SDCs within 0.009 ns, models within 0.014 ns); 117.5 MHz SDC 78 of 78; four bad inputs refused (run 40) |
| trial route to the pins | every signal pin reached on Metal2 to Metal5, TopMetal2 free | 347 of 347, overflow 0, 0 violations (run 31) | 347 of 347, overflow 0, 0 violations, two tops |

Perspective-correct attributes, from the model's accuracy check (run 12,
`python3 model/check_model.py --long`: 6,037 random triangles with w ratios
log-uniform from 1 to 2^16, 360 slivers 2 pixels high across the tile,
the review's cases), as log2 of the largest error over full scale less
1 LSB (-inf: within 1 LSB). The plane arithmetic is 1.1's, unchanged since, and every fragment of the bench matches the model bit for bit, so these hold for 1.2 and 1.3:

| target | limit | random triangles | slivers |
|---|---|---|---|
| Q before the clamp, every covered pixel | >= 1 | always (proved in the specification; at least 1 on every pixel checked) | the same |
| w within 32, heights >= 2 pixels | 2^-14 of full scale + 1 LSB | 2^-21.6 (Z; u, v, fog within 1 LSB) | 2^-17.8 |
| w within 1024, heights >= 2 pixels | 2^-10 of full scale + 1 LSB | 2^-12.1 | 2^-12.4 |
| every pixel, thin triangles included | within the specification's bound B | all 3,273,250 sweep pixels and every pixel of the cases | all 33,233 |
| constant attribute | exact (Z within 2 LSB) | exact, Z included | - |

## What is closed and what is open

Closed, release 2.1 (both outlines): the test mode times shift and capture
at 40 ns with scan_en free and timed on clk and pclk, and both outlines'
sign-offs end SIGNOFF PASS in both modes at all three corners with their
records renewed (run 41: timed endpoints 59,294, excepted 33,732), with no
change to either layout, since no test-mode path failed once the crossing
bounds were right (review T6). Each hand-off carries the chain file, the
mask file and test-mode models with scan_en's arcs on both clocks; the
hand-off check, the shift simulation and the four-state mask check pass
on both outlines and refuse their bad inputs (run 40). A make of each
outline at once synthesizes once (run 39). Review rows T1 to T7 are
closed. The clean build of 65a1a2e repeats all of it (run 42).

Closed, compact outline (release 2.0): its sign-off (run 34) ends SIGNOFF
PASS rast-compact at 7.50 ns in both modes and all three corners, with the
locked limits and its own goals (die 3,234,486 <= 3,239,000 um2, power
42.91 <= 43.70 mW), the frozen check of the pin order, the lock copy equal
to the specification's with the bench and workload case unchanged, and the
project's own checks passing on the same layout (floorplan and scan with
the die target and pin pitch, scan shift, four-state reset, clock tree, GDS
layers, named-risk paths). The same layout passes the timing checks at
8.51 ns, and its hand-off views pass make handoff-check (252 of 252 port
groups, 66 of 66 at 117.5 MHz) and the trial route (347 of 347 pins, run
36). The kit's extra DRC decks ran clean in all six on the compact GDS
(run 37). The clean build of 689fcc6 repeats both sign-offs, also under
the release bars, with the same GDS (run 38).

Closed, released outline (release 1.3, unchanged): the sign-off of run 29
and the release build of run 31 end SIGNOFF PASS at 7.50 ns in both modes
and all three corners, with every check of the sign-off command passed or
not applicable, the frozen check among them, the lock copy equal to the
specification's with the bench and the workload case unchanged, and the
project's own checks (floorplan and scan, scan shift through all eight
chains, four-state reset, clock tree, GDS layers, named-risk paths,
hand-off views, the hand-off SDC and timing-model check, the trial route,
the exhaustive reciprocal test) passing on the same layout. The same layout
passes the sign-off's timing checks at 8.51 ns. The kit's extra DRC rules,
which the release sign-off leaves out as for every release of over 10,000
cells, ran clean in all six decks on the same GDS (run 32, `make
drc-extra`, 109 minutes). Its relayout from this tree (run 35) gives the
same GDS. Review rows H1 to H11 and K1 to K7 are closed or answered
(doc/design_review.rst). Mutants 30 of 30, control 19 of 20; the twelve
planted faults are each caught.

tb/pending holds only the specification's row for this work, which covers
nothing by itself, and there is no signoff/pending: nothing that the
sign-off command judges is open. These remain open outside it:

- **Compact outline:** the fetch's edges keep +0.41 ns (request) and
  +0.32 ns (SRAM read) at the slow corner, against +1.17 and +0.63 ns in
  the released outline, and the traverser's loop +0.12 ns (+0.29): a
  smaller die or a faster clock would reach these first (run 34).
- The compact outline's arrangement was chosen from one trial (run 33);
  a single column of macros and upright macros were reasoned about, not
  laid out (plan, "Compact derivative (release 2.0)").
- The glitch comparison (run 28) was not repeated on the compact layout.
- The compact abstract's antenna figures are in its LEF; no table of them
  against release 1.3's was made (the layout is new, not a drop-in). The
  bad-input tests of the hand-off check and the trial route ran on the
  released views only (runs 31, 36).
- The congestion map counts the global route's guides, which cover more
  than the routes: tiles over 100% are no overflow, and the map only
  compares layouts (run 33).
- The compact outline's ECO times on the sign-off's corner scales of the
  wire capacitance, the released outline's on the nominal extraction, so
  that its layout stays release 1.3's (review K6).
- **Power, whole run: missed.** 43.70 mW against at most 42.87 mW at
  7.50 ns (run 29); the best of four layouts (runs 24 to 27). The
  multipliers, the reciprocal's remainder and divisor stages and the clock
  trunk set the floor (section "Release 1.3").
- **Power in the fragment window: missed.** 45.59 mW, 90.2% of 1.2's
  50.57 mW, against 87.5% (run 30).
- One control mutant survives (run 29): the reset taken off
  u_interp.norm_pixel, which only decides, until the first step after
  reset, whether the reciprocal's first stage takes a don't-care entry.
  The RTL runs start every register at zero, the value its reset gives, so
  no run of the locked bench can see it; the sign-off's proof of that did
  not finish in its time.
- The glitch figures of run 28 count the nets' switching only, with the
  simulator's pulse filtering and typical delays, over 10,000 of the
  workload's 12,700 fragment cycles; the cells' internal energy of the
  extra transitions is not counted.
- The mesh case's turnover bins catch a buffer freed early only where the
  stall pattern holds a triangle's tail during the refill, about one
  instance in ten; the assertion catches the plain fault in every run
  (review H10).
- The kit's density rules were not run. The block's GDS carries no fill,
  and the chip's fill step and density check must cover it
  (doc/integration.rst, "Metal fill and density").
- The targets are judged on the model's sweep and slivers. The bound that
  the specification derives for a whole triangle class (about
  2^-15.4 F R / h_min) is looser than the targets and does not prove them;
  triangles thinner than 2 pixels have no target beyond the per-pixel
  bound.
- The 117.5 MHz row leaves out the sign-off's sdc check, which holds the
  period to design.json's target of 7.50 ns; the same constraints pass it
  at 7.50 ns. Its power comes from configurations of its own
  (signoff/rast_117p5*.toml), whose workload gives the bench the 8.51 ns
  period.
- The design is about 2.6 times the planned cell count; the specification's
  "Size" section gives the corrected size and why.
- The sign-off's rtl check proves 7,331 of 8,311 registers' next states;
  980 of its 27,321 compare points rest on 64 runs of 20,000 random
  cycles (run 29; 917 in 1.2).
- **Test patterns:** none exist for the block, since no pattern generator
  is installed here, so its stuck-at coverage is not known (release 2.1
  hands over the chain and mask files for the chip's pattern generation).
- At-speed capture (clk at 7.50 ns with test_mode at 1) is argued from the
  functional mode path class by path class, not timed as a mode of its own
  (plan, "Capture mode and the test hand-off (release 2.1)").
- The mask file's lists follow the netlist's cones, so they may be larger
  than needed: after a launch and a capture, 68 listed flops (released) and
  6 (compact) stayed known in 128 random loads (run 40). The crossing
  section is checked against the crossing report alone, since a zero-delay
  simulation cannot show a crossing's unknown phase. The script's handling
  of a clock gate with an unknown enable is not exercised by this netlist,
  where no gate's enable lies in a cone; it was tried on a small netlist
  only.
- scan_en's fanout is a string of some twenty buffers (mostly buf_1) that
  the layout's repair left, 7.3 ns from the port to the farthest clock
  gate at the slow corner; the test mode meets it with +14.96 ns (released)
  and +14.39 ns (compact), but a tree would be shorter (run 39).
- The sign-off's exception audit counted no path for a cut written with
  -through [get_ports scan_en], although the timer applied it (run 39);
  the constraints do not use that form.
- Resets are left out of the models' comparison with the netlist.
- The frozen check and the floorplan check compare outline, pins, pin order,
  SRAM places and the TopMetal1 supply pins with release 1.0; the Metal5
  SRAM straps and the lower grid are not compared and follow from the
  unchanged grid script.
- The trial route routes signals only, through the abstract; no merged GDS
  of a top was checked against the kit's DRC or antenna decks.
- The fast timing model times the SRAMs at -55 C, the kit's only fast SRAM
  corner, and the cells at -40 C.
- The clock-tree skew bound (0.15 ns) is a setting of the layout tool, kept
  in tools/.
- Two makes of one outline in one build folder at once can still run a
  stage twice (run 21); run one make at a time for an outline. A make of
  each outline at once is safe: the shared synthesis runs once under a
  lock, and each make writes its stamps through files of its own (run 39).

## Using the repository

The test command, which .ci/run calls in CI:

    make ci

It runs the model's accuracy check (short form), the sign-off command's
lock, design, bench, mutants and coverage checks on the RTL, synthesis and the flow through global placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence check of the
placed netlist against the RTL, `signoff run --early` on the placed DEF,
and the floorplan and scan check; then the compact outline's placement from
the same netlist, `signoff run --early` on its placed DEF with its own
configuration, and its floorplan and scan check.

Every target below builds the released outline in build/. Its compact
twin, `make TARGET-compact` (or `make OUTLINE=compact TARGET`), builds the
compact outline in build/compact with flow/compact.mk and
signoff/rast_compact.toml, for example `make signoff-compact`,
`make handoff-compact`, `make drc-extra-compact`; generated documents of
the compact outline carry _compact in their names.

| target | what it builds |
|---|---|
| `make synth` | netlist and cells by unit in build/synth |
| `make place`, `make layout`, `make eco` | placed, routed and ECO'd layout |
| `make signoff` | every stage to GDS, the full sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), the own checks and the named-risk report |
| `make signoff-117p5` | the sign-off's timing checks of the same layout with clk at 8.51 ns (117.5 MHz), in build/signoff-117p5 |
| `make handoff` | GDS, LEF, Liberty per corner and mode, netlist, SPEF, stand-alone SDCs (also at 8.51 ns), pin order and bank map, scan chain file and mask file |
| `make antenna-changes RELEASED_LEF=...` | doc/antenna_changes.rst, the abstract's antenna figures against a released one (generated) |
| `make handoff-check` | the views against the RTL and pin order, and the hand-off SDCs in a plain timer session |
| `make handoff-tables` | doc/handoff_timing.rst, the timing models against the port budgets (generated) |
| `make scan-shift`, `make scan-masks` | patterns shifted through every chain of the routed netlist by the chain file; four-state capture of the routed netlist against the mask file (also at the end of `make signoff`) |
| `make risk-paths` | worst path of each named timing risk (also at the end of `make signoff`) |
| `make model-check` | the model's accuracy check and sweep, short form (`python3 model/check_model.py --long` for the long one) |
| `make trial-route` | the abstract routed to ports beyond its north and west edges in two small tops |
| `make released-outline RELEASED_LAYOUT=...` | release 1.0's outline, pins and SRAM places written again from its layout and compared with flow/released/rast_1.0.def |
| `make drc-extra` | the kit's extra DRC decks on the final GDS, in a configuration of their own (over an hour) |
| `make checks-test`, `make handoff-check-test`, `make trial-route-test`, `make congestion-map-test` | each own check on its bad input |
| `make congestion-map` | use of the global route by tile and layer, in the spine, the pin channels and north of the macros, with a picture (after `make global-route`) |
| `make reference-outline-compact REFERENCE_RELEASE=... REFERENCE_GDS_SHA256=...` | a compact release's outline, pins and SRAM places for the frozen check of its later releases (flow/released/rast_compact_2.0.def) |
| `make power-run`, `make power-window` | the sign-off's power check alone over the whole workload run and in the fragment window, each in its own folder, with the breakdown by unit, class, clock and register and the logic by the registers it feeds (scripts/power_breakdown.py) |
| `signoff run signoff/rast_117p5.toml -D clk_period=8.51 --only power,ir --out ...` | power and IR drop with the workload at 8.51 ns (signoff/rast_117p5_window.toml for the window) |
| `make toggle-compare TOGGLE_BASE_NETLIST=... TOGGLE_BASE_SPEF=... TOGGLE_NEW_NETLIST=... TOGGLE_NEW_SPEF=...` | net toggles of two routed netlists on the workload with and without typical delays, by unit (glitches) |
| `make recip-test` | all 2^23 divisors through the reciprocal against floor(2^47 / m), with stalls and bubbles (about two minutes, in build/recip_test) |

The project needs the sign-off command `signoff` (configurations in
signoff/rast.toml and signoff/rast_compact.toml, their shared part in
signoff/rast_common.toml, limits in signoff/rast.limits.toml), OpenROAD-flow-scripts
with the IHP SG13G2 kit, OpenSTA, KLayout and Python 3. The tools for synthesis,
place and route, simulation and equivalence, their versions and which step
each runs, are in tools/README.rst.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench, twelve runs (bins also floods protocol errors past 2^20) |
| tests/ | the bench's cases (generated by model/gen_cases.py) and faults planted by the sign-off |
| model/ | bit-accurate reference model, its accuracy check, the generator of tests/cases/ and the plane formats tried |
| constraints/ | SDC for the functional mode and the test mode (shift and capture, named shift) |
| flow/ | floorplan, pins, grid, scan, placement, routing, ECO and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, limits and pending items |
| doc/ | specification (plan.rst), interface, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the team's tools |
