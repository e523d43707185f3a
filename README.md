# rast

rast is the homogeneous rasterizer and attribute interpolator of an avionics
display processor, on IHP SG13G2. It takes triangles as 144-bit vertex
beats, forms their edges and perspective planes in a setup unit with two
24x24 multipliers, keeps up to 128 triangles of the current 64x64 screen
tile in a store of eight 256x64 SRAMs, walks each tile down to 2x2 quads,
and sends one perspective-correct fragment (x, y, Z, u, v, fog) per covered
pixel on a 96-bit port, with APB for control and status. It is signed off
with clk at 7.50 ns (133.3 MHz) and also timed at the specification's
117.5 MHz, in two outlines: the released outline of the specification and a
compact outline at 85% of its die (release 2.0). From release 2.2 each
carries its own metal fill and is timed with it. scan_en (from release
2.3) and the core reset (from release 2.4) reach their loads through trees
built after placement. From release 2.5 a triangle whose Q can be small
takes wider plane cofactors, rounded to nearest from release 2.6, and bin
markers and empty triangles pass the interpolator without holding a
coefficient buffer.

![rast routed layout](doc/rast_layout.png)

The released outline, 2220.48 x 1716.12 um, with the eight SRAMs in two
columns along the south, setup under the vertex pins in the north-west and
the interpolator under the fragment pins in the north-east, drawn with its
clock tree (release 2.6, run 62). The compact outline, 2052.00 x 1576.26
um, is in doc/rast_layout_compact.png. The plan, the interface, the design
review, the integration notes and the release history are in doc/, and
runs/ holds the table of runs and a record of each run named below.

## Targets and results

| target | limit | released outline | compact outline | runs |
|---|---|---|---|---|
| die | released: at most 3,812,000 um2 (specification); compact: at most 3,239,000 um2 (85% of the released die); about 1.3:1, long edge north | 2220.48 x 1716.12 um, 3,810,610 um2, 1.294:1; frozen check 0 changes to outline, pins, pin order, SRAM places | 2052.00 x 1576.26 um, 3,234,486 um2 (84.9%), 1.302:1; frozen check 0 changes to the pin order | 62 / 62 |
| utilization | ceiling from a trial of the netlist: 61% released, 71% compact | 55.4% of the netlist, 58.0% placed, 59.0% routed | 65.3% of the netlist, 68.0% placed, 69.0% routed; detailed routing clean | 62 / 62 |
| power, whole workload run, clk 7.50 ns | released: at most 42.87 mW (1.3's target); compact: at most 1.3's 43.70 mW | **missed: 44.46 mW** at sign-off, **45.08 mW** with the fill's cost (+0.62 mW); 2.4: 43.15 | **missed: 43.90 mW** at sign-off (tb/pending), **44.38 mW** with the fill's cost (+0.48 mW); 2.4: 42.57. The workload ends 2.1% sooner (rate fix) and takes 0.8% / 0.9% more energy than 2.4's (4,144 / 4,091 nJ) | 62 / 62 |
| power in the fragment window, clk 7.50 ns | released: at most 87.5% of 1.2's 50.57 mW; compact: against 1.3's 45.59 mW | **missed: 46.45 mW, 91.9%** at sign-off (2.4: 45.04 mW, 89.1%) | 45.86 mW at sign-off, 0.27 mW over 1.3's 45.59 mW (first measured on 2.6) | 62 / 62 |
| power breakdown, window | - | flops 18.77, clock buffers 6.72, clock gates 0.35, other buffers 5.82, logic 14.23, SRAMs 0.57 mW; interpolator 28.14 (multipliers 9.36, reciprocal 8.09), setup 4.26, traverser 1.36, top 11.17 mW (sign-off, without the fill) | flops 18.67, clock buffers 6.65, clock gates 0.35, other buffers 5.62, logic 14.01, SRAMs 0.57 mW; interpolator 27.90 (multipliers 9.19, reciprocal 8.09), setup 4.24, traverser 1.38, top 10.80 mW | 62 / 62 |
| workload's time and rate | at least 0.85 fragments a cycle | 93,195 ns from start to end (2.4: 95,257); 0.9901 (2.4: 0.9687) | the same | 62 / 62 |
| glitches left out by the power check | no unit glitching more than in 1.2 | net switching of glitches 8.40 mW (1.2: 9.17) | not measured (same netlist) | 28 / - |
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 7.50 ns, with the fill | +0.118 ns with the fill (typical +1.925, fast +2.536); sign-off without fill +0.372 | +0.046 ns with the fill (typical +1.749, fast +2.505); sign-off without fill +0.159 | 62 / 62 |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 at every corner, with the fill | +0.074 ns with the fill; sign-off without fill +0.061 | +0.093 ns with the fill; sign-off without fill +0.092 | 62 / 62 |
| the same layout at 8.51 ns (117.5 MHz) | >= 0; power reported | sign-off +1.382 / +0.061 ns, its seven timing checks pass; not timed with the fill at 8.51 ns; power 38.65 mW whole run, 40.22 mW window on 1.3's layout without fill (run 30) | sign-off +1.169 / +0.092 ns, seven checks pass; power 37.94 / 39.47 mW on 2.0's layout (run 35) | 62 / 62 |
| test mode (shift and capture), both clocks 40 ns, asynchronous; setup slow, hold at all three corners | >= 0, with the fill | setup +19.732 ns, hold +0.074 ns with the fill; sign-off +19.888 / +0.061 | setup +19.578 ns, hold +0.093 ns with the fill; sign-off +19.668 / +0.092 | 62 / 62 |
| scan_en in the test mode, 16 ns outside, minimum 0 | timed on clk and on pclk; arcs on both in the test-mode models | tree of 7 levels and 1,740 buffers; 1.56 to 3.34 ns from the pin to the loads (slow), 0.73 to 1.61 ns (fast); worst scan_en hold +0.677 ns at u_setup's gated scan enables, chain 7 +0.790 ns (fast, with the fill); arcs on clk and pclk at three corners | tree of 7 levels and 1,696 buffers; 1.47 to 2.96 ns (slow), 0.67 to 1.40 ns (fast); worst hold +0.602 ns, chain 7 +0.710 ns; arcs on clk and pclk | 62 / 62 |
| core reset, recovery and removal in func | a tree with a known depth; recovery and removal met at sign-off and with the fill | tree of 7 levels and 1,730 buffers from the mux after u_core_reset; 1.47 to 3.22 ns (slow), 0.61 to 1.45 ns (fast); recovery +3.550 ns, removal through the tree +0.643 ns, worst removal +0.314 ns (the crossing reset's answer sampler); with the fill +3.385 / +0.659 | tree of 7 levels and 1,671 buffers; 1.43 to 2.69 ns (slow), 0.59 to 1.23 ns (fast); recovery +3.797 ns, through the tree +0.674 ns, worst removal +0.265 ns (the crossing reset); with the fill +3.686 / +0.683 | 62 / 62 |
| slew, capacitance and clock-pin slew with the fill | Liberty and SDC limits in both modes at three corners; clock pins at most 150 ps at the typical corner | slew +0.118 ns, capacitance +0.0151 pF, clock pins 61.7 ps | slew +0.224 ns, capacitance +0.0256 pF, clock pins 59.6 ps | 62 / 62 |
| at-speed capture, clk 7.50 ns, test_mode 1 | argued from func or timed | argued path class by path class (plan, "Capture mode and the test hand-off (release 2.1)"): the known paths are functional, timed in func (setup +0.118 ns with the fill) | the same argument (func setup +0.046 ns with the fill) | 29, 62 / 34, 62 |
| scan chain file (hand-off) | traced from the routed netlist; each loaded bit lands in the named flop; fails with two flops swapped | 8 chains, 8,488 flops (1,200 / 1,201, and 86 on pclk); shift simulation 273,256 checks, 0 errors | the same counts; 273,256 checks, 0 errors | 62 / 62 |
| mask file (hand-off) | every flop that ends unknown in a four-state capture is listed; fails with one removed | capture 256, launch and capture 2,739 listed (2,583 unknown), both clocks 256, crossing 70; none unlisted | capture 256, launch and capture 2,739 listed (2,669 unknown), both clocks 256; none unlisted | 62 / 62 |
| APB clock 40 MHz, asynchronous | 25 ns | met | met | 62 / 62 |
| vertex port budget | 3.4 ns outside | met, vtx inputs +0.636 ns with the fill (slow) | met, +0.326 ns with the fill | 62 / 62 |
| fragment port budget | 3.8 ns outside | met, frag_ready +1.040 ns, outputs +1.967 ns with the fill | met, frag_ready +0.983 ns, outputs +2.105 ns with the fill | 62 / 62 |
| APB budgets | 12.5 ns each side | met; outputs from flops | met | 62 / 62 |
| test ports, functional mode | at least 3.4 ns outside | 3.4 ns on clk, 10 ns on pclk; sdc check passes | the same constraints; sdc check passes | 62 / 62 |
| fetch's edges at the slow corner (named risks) | >= 0, with the fill | request +1.344, SRAM read +0.502 ns | request +0.061, SRAM read +0.135 ns | 62 / 62 |
| traverser's loop in one cycle (named risk) | >= 0, with the fill | +0.228 ns | +0.047 ns | 62 / 62 |
| fragments per cycle, mid-size triangles | >= 0.85; also with bin markers and empty triangles between them | 0.9901 on the workload; one-triangle bins 0.9802 (2.4: 0.8187), rate cases 0.9762 and 0.9818 | the same RTL | 58, 62 |
| fetch latency | 3 cycles (specification; sign-off goal <= 4) | 3 | 3 | 62 / 62 |
| setup time per triangle | <= 40 cycles | 37 (empty triangles 21) | 37 | 62 / 62 |
| static IR drop per rail, workload at 7.50 ns | <= 3% | worst rail 0.204% at sign-off; 0.207% scaled by the power with the fill's cost | worst rail 0.214%; 0.217% with the fill's cost | 62 / 62 |
| pins | one order file; vertex and fragment groups at release 1.0's pitch and span | release 1.0's places | release 1.0's pitch (6.13, 9.16 um) and span (888.48 um), pin for pin; groups 41.76 and 126.72 um west | 62 / 62 |
| signal layers / TopMetal2 | Metal1 to Metal5 / none | Metal2 to Metal5 / nothing drawn, no fill | Metal2 to Metal5 / nothing drawn, no fill | 62 / 62 |
| size | at most 1.2's 86,574 cells | **missed: 91,722 cells** (8,488 registers); 2.4: 85,871 | the same netlist | 61, 62 |
| reciprocal | floor(2^47 / m) for every normalized m | all 8,388,608 divisors, 0 mismatches | the same RTL | 31, 42 |
| clock tree, clk, slow corner | skew within 10% of the period | latency 1.68 ns mean, skew 0.228 ns | latency 2.03 ns mean, skew 0.226 ns | 62 / 62 |
| DRC / LVS | clean, the fill rules included | 0 markers / clean | 0 markers / clean | 62 / 62 |
| metal density, global, the kit's rules (Metal1 to Metal5 35 to 60%, TopMetal1 25 to 70%) | every rule of a layer the block fills; TopMetal2 and Activ open with their reasons | Metal1 to Metal5 44.3, 37.3, 37.9, 36.7, 44.7%, TopMetal1 40.8%, every window within range; Activ 31.9% and TopMetal2 0% open (SIGNOFF PARTIAL rast-density, open: drc) | **missed: Metal2 34.1%** against 35% (M2.j, SIGNOFF FAIL rast-compact-density); Metal1, 3 to 5 42.8, 36.1, 36.5, 45.7%, TopMetal1 41.2%; Activ 33.6% and TopMetal2 0% open; the fill-spacing rules pass once the ECO clears fill within 0.42 um of other metal (six shapes) | 62 / 62 |
| DRC, the kit's extra rules | clean | 0 markers in all six extra decks (103 minutes) | 0 markers in all six extra decks (59 minutes) | 62 / 62 |
| hand-off SDCs and timing models | source nothing; each port group within 2% of the period; scan_en compared on each clock; the resets compared from the capture clock; models and SPEF with the fill and the sign-off's cut resistances | 324 of 324 groups, 24 removal rows untimed (SDCs within 0.008 ns, models within 0.017 ns, the resets included); SPEF equal to a reference extraction with the kit's cut resistances in 15 of 15 net groups (0.000 ohm); 117.5 MHz SDC 78 of 78; nine bad inputs refused | 324 of 324 groups, 24 untimed (SDCs within 0.011 ns, models within 0.018 ns outside the resets, 0.073 ns on rst_n in the test mode); SPEF 15 of 15 groups at 0.000 ohm; 117.5 MHz SDC 78 of 78; nine bad inputs refused | 62 / 62 |
| trial route to the pins | every signal pin reached on Metal2 to Metal5, TopMetal1 and TopMetal2 free | 347 of 347, overflow 0, 0 violations, two tops | 347 of 347, overflow 0, 0 violations, two tops | 62 / 62 |

The figures are those of release 2.6: the layouts, sign-offs with their
own checks, power runs, hand-off views and their checks, trial routes and
the density and extra DRC runs of run 62, built from commit 4ffafa0 (later
commits change documents, records, tb/pending's reasons, a comment of
flow/eco.tcl and the fill scripts' binning; both layouts made again at
commits f295b32 and 9d1497e gave the same GDS and DEF, byte for byte). "With
the fill" marks the project's own extraction, which sees the fill; the
sign-off's does not (runs 43 and 62). Rows whose run is of an earlier
release were not run again on 2.6's layouts. Power is at the typical
corner on the bench's workload run.

Perspective-correct attributes come from the model's accuracy check (run
61, `python3 model/check_model.py --long`) on 6,043 random triangles with w
ratios log-uniform from 1 to 2^16, the review's cases, the needles N1 to N4
and the thin triangles F1 and F2, 360 slivers 2 pixels high across the
tile, every fragment of the bench's cases, and a search of each class by
hill climbing, once for each attribute, from the needles on both plane
formats, F1, F2, edge needles along the four tile edges and slivers.
Errors are log2 of the largest error over full scale less 1 LSB (-inf:
within 1 LSB); the search gives its worst as a share of the target's
allowance over 1 LSB (1 misses, negative is within 1 LSB). A triangle takes
the narrow planes of releases 1.1 to 2.4 or, where Q can be small, the
wide ones, rounded to nearest (specification, "Planes"); every fragment of
the bench matches the model bit for bit.

| target | limit | random and named triangles | slivers | search (worst, Z / u / v / fog) |
|---|---|---|---|---|
| Q before the clamp, every covered pixel | >= 1 | always (proved in the specification; at least 1 on every pixel checked) | the same | - |
| w within 32, heights >= 2 pixels | 2^-14 of full scale + 1 LSB | 2^-21.6 (Z; u, v, fog within 1 LSB) | 2^-17.8 | 0.577 / 0.449 / 0.413 / -32.0 |
| w within 1024, heights >= 2 pixels | 2^-10 of full scale + 1 LSB | 2^-12.7 (Z; 2.4: 2^-9.0, the needles) | 2^-13.7 | 0.617 / 0.584 / 0.596 / -1.205 (2.5's arithmetic: fog 2.093 on F1) |
| every pixel, thin triangles included | within the specification's bound B | all 3,273,563 sweep and named pixels and every pixel of the cases | all 33,233 | - |
| constant attribute | exact (Z within 2 LSB) | exact, Z included | - | - |

## What is closed and what is open

Release 2.6 is the work of commits 4da986a to the head of main (release
2.5 was its first part, not released); its layouts and sign-offs come from
commit 4ffafa0. The released outline is signed off (SIGNOFF PASS rast, run
62); the compact outline is SIGNOFF OPEN on its power goal alone, which
tb/pending lists (43.90 mW against 43.70 mW), and its density
configuration fails on the global Metal2 minimum (34.1% against 35%). Both
are timed with their fill by the project's own extraction, since the
sign-off's leaves the fill out. CI's test command passed in clean clones
of commits 0a87a68 and 6a3cf99 with an empty HOME (8 minutes each, run
62). tb/pending holds the specification's row
for this work, which covers nothing by itself, a 'tool:' row for the
sign-off's extraction, the density configurations' two open rules of each
outline, and the compact outline's power goal. Release 2.4 (commit
f462abc, both outlines signed off under the release bars) was the last
release signed off in both outlines; no clean-clone build of 2.6 was made.
No script or patch of an ECO or metal change of an earlier layout is left
out of the build: the ECO stage (flow/eco.tcl) runs on every layout.

| item | state | runs or document |
|---|---|---|
| attributes of thin triangles within the 2^-10 target at w ratios up to 1024 (reviews G1, J1): the needles N1 to N4, the thin triangles F1 and F2 and the search of each attribute in each class pass on two plane formats, the narrow planes of 2.4 and 31-bit wide planes, rounded to nearest, where Q can be small (search 0.617 and 0.577 of the allowance at ratios 1024 and 32; 2.5's floored wide planes 2.093 on fog, 2.4's narrow planes alone 2.184) | closed | 57, 61 |
| the search finds 2.5's fog fault only from F1 and F2: from the edge needles alone it reached 0.72 (short) and 0.93 (long) of the allowance under --fault floored-wide | open | 61 |
| mutants check's survivor since 2.5 in setup's narrow q sums (bit 1 of a cofactor's low bits, review J2): six narrow triangles in the sliver case change fragments under the slip at each of its nine places; only the control survivor is left | closed | 61, 62 |
| fill within 0.42 um of a hold buffer's pin and of rerouted port wires in the compact layout (M1Fil.c, M2Fil.c, M4Fil.c, review J3): the ECO clears fill within the rules' space of other metal after its last round | closed | 62 |
| 31-bit planes for every triangle changed 4,458 of the workload's locked fragments; the narrow planes keep them bit for bit (review G4) | closed by the two formats | 57 |
| rate behind bin opens, bin closes and empty triangles (review G2): header-only items take no coefficient buffer; one-triangle bins 0.9802, `make rate-cases` 0.9762 and 0.9818, each failing below 0.85 | closed | 58 |
| hand-off SPEF and models with the sign-off's cut resistances (review G3): 2.4's vias carried about a ten-thousandth of them; `make handoff-check` holds each SPEF to a reference extraction with the kit's values, and its bad-input test refuses the platform's | closed | 59, 62 |
| tree step on the new netlist: the crossing gate found from the flop it feeds (review G5), inverter pairs followed (review G6) | closed | 60, 62 |
| power goal of the compact outline: 43.90 mW at sign-off, 44.38 mW with the fill's cost, against 43.70 mW; the workload runs 2.1% faster and takes 0.9% more energy than 2.4's | open, tb/pending | 62 |
| power, whole run, released outline: 44.46 mW at sign-off, 45.08 mW with the fill, against at most 42.87 mW; fragment window 46.45 mW, 91.9% of 1.2's 50.57 mW against 87.5% | missed | 62 |
| size: 91,722 cells against the target of at most 86,574 (review G7) | missed | 61, 62 |
| utilization ceilings set from the 2.5 netlist's trial, 61% and 71% (review G7); the 2.6 netlist places at 58.0% and 68.0% | note | 60, 62 |
| IDLE's count of header-only tokens in flight is read by no bench run, so a fault there is seen by no test | open | 58 |
| the two rate cases are not bench runs (design.json holds the twelve the sign-off allows); CI runs them by `make rate-cases` | note | 58 |
| the model's cycle estimate adds 37 setup cycles for each empty triangle in series (0.79 for empty_between, 0.98 measured) | note | 58 |
| the accuracy target rests on the sweep and the search: the bound gives about 2^-9.4 of full scale for the class at its edge on the narrow planes and 2^-9.2 (Z, u, v) and 2^-8.2 (fog) on the wide ones; the wide planes' rounding alone stays within a quarter of the target for Z, u and v and 0.50 LSB for fog | note | 57, 61 |
| compact power breakdown and fragment-window power, first measured on 2.6: 45.86 mW in the window, 0.27 mW over 1.3's 45.59 mW | closed, figure over 1.3's | 62 |
| metal fill in both outlines: Metal1 to Metal5 over the die, TopMetal1 between the straps, clock nets cleared where density allows; ECO in rounds on the filled database | closed | 43 to 45 |
| timing with the fill in both modes at three corners, both outlines (stand-in extraction) | closed | 49, 51 |
| slew, capacitance and clock-pin slew with the fill, both modes, three corners; each check seen to fail on a bad input (`make fill-checks-test`) | closed | 49 |
| compact power goal enforced with the fill's cost (`make fill-power` fails above 43.70 mW, as it does on 2.6 at 44.38 mW); released figure reported against 42.87 mW | closed | 49, 62 |
| scan_en as a tree in both outlines: 7 levels, 1,740 / 1,696 buffers in 2.6, built after global placement and kept through the repairs; insertion 3.34 / 2.96 ns worst and 1.73 / 1.45 ns spread at the slow corner (string of 2.2: 7.63 / 8.34 and 7.25 / 7.45) | closed | 48, 62 |
| core reset as a tree in both outlines (review F2): built from the same table as scan_en's, named by its driver, loads found by query; 7 levels, 1,730 / 1,671 buffers in 2.6; insertion 3.22 / 2.69 ns worst and 1.74 / 1.24 ns spread at the slow corner (string of 2.3: 5.95 / 6.45 and 5.24 / 5.56); recovery +3.550 / +3.797 ns at sign-off | closed | 52, 62 |
| resets in the hand-off models' comparison (review F1): rst_n and presetn compared from the capture clock's arrival, removal reported as untimed with the hold cut as its reason; two bad models and an SDC without the cut refused | closed | 53 |
| the stand-in's slew at an SRAM's A_MEN (review F3): the stand-in's timer gave nets held by case analysis no slew; case values are lifted while slews are read; A_MEN and the core reset's leaves agree with a plain timer session pin by pin at three corners (`make slew-compare`) | closed | 54 |
| ECO: cells over their capacitance limit on the filled database sized up (review F4); fill cleared around every rerouted net (review F7); ECO_RESULTS of another build refused (review F6) | closed | 52, 53 |
| the string's net over its capacitance limit with the fill in release 2.2's released layout (review E7) | closed by the tree | 49 |
| power over the whole run with the fill's cost on both 2.6 layouts, and in the fragment window with the breakdown | closed | 62 |
| scan_en's spread of 1.73 / 1.45 ns at the slow corner: the root stands beside the pin on the west edge, and the far loads are up to 2 mm further | note | 48, 62 |
| presetn (6 / 7 levels, 16 / 18 cells) and the crossing resets are not rebuilt; the worst removal, +0.314 / +0.265 ns at the fast corner at sign-off, is on the crossing reset, outside the core reset's tree | note | 62 |
| `make slew-compare` fails on the 2.4 and 2.6 layouts: on long nets the stand-in's slew reads up to 49 / 54 ps lower than a plain timer session's on the sign-off's parasitics (2.4: 66 ps), up to 12.5 / 23.7 ps at SCE pins, and by 5.0 ps at one released SRAM A_MEN pin (review F5); the slew slack with the fill, +0.118 / +0.224 ns, is larger than the largest difference | open | 54, 62 |
| `make fill-checks-test`, `make tree-report-test` and `make slew-compare-test` need a routed layout, so CI does not run them | note | 53, 54 |
| sign-off's extraction leaves the fill out, so its timing, power and IR drop are without fill; the router's extraction stands in (`make fill-timing`, `make fill-power`); tried again with signoff 1.6d on 2.6's released DEF with and without its 753,216 fill shapes: the same wire capacitance to the last digit (991.5677 pF slow) and the same setup slack (+0.37209 ns) | open, 'tool:' row | 43, 53, 62 |
| stand-in reads setup 78 ps worse than the sign-off on a layout without fill (2.3% more wire capacitance) | note | 43 |
| density: every rule of the filled layers passes in the released outline; Activ's global minimum (31.9% / 33.6% against 35%) open, since nothing may go over a cell; TopMetal2's (0%) open, the chip's layer | open, two rows each | 62 |
| density windows pass, but the rules give no figure for a passing window, so the worst window is not stated | note | 55 |
| compact Metal2 34.1% against the 35% global minimum (M2.j): the larger netlist's routing leaves the fill too little room; the compact density configuration fails on it; the fill was not changed | open | 60, 62 |
| abstract obstructs TopMetal1 outside the supply pins; hand-off check and its bad input | closed | 49 |
| IR drop with the fill: the sign-off's drop scaled by the power with the fill's cost (0.207% / 0.217%), not computed again, since the stand-in's power leaves out the clock pins' internal power | note | 62 |
| glitch comparison not repeated on the 2.2 to 2.4 layouts | open | 28 |
| review rows D1 to D8, E1 to E8, F1 to F4, F6, F7, G1 to G6 and J1 to J3; G7 with the size target missed | closed | design review |
| test mode times shift and capture together, scan_en on clk and pclk, both outlines | closed | 39, 41 |
| test hand-off: chain file, mask file, scan_en arcs in the test-mode models | closed | 40 |
| one synthesis for a make of each outline at once | closed | 39 |
| released outline sign-off at 7.50 ns, both modes, three corners; runs/signoff.csv renewed | closed | 62 |
| compact outline sign-off with its die goal; its power goal is the open row above | closed but for power | 62 |
| own checks on both layouts: floorplan and scan, scan shift, four-state reset, clock tree, GDS layers, named-risk paths, the tree report and the reset margins on the fill's parasitics | closed | 62 |
| lock copy equal to the specification's: the bench with its one-triangle-a-bin stream, the workload case unchanged | closed | 62 |
| hand-off views of 2.6 with both trees, the fill and the sign-off's cut resistances, checks, bad inputs and trial route of both outlines | closed | 62 |
| kit's extra DRC decks on both GDS of release 2.6: both clean in all six | closed | 62 |
| both 2.4 layouts rebuilt in a clean clone gave the working build's GDS; not repeated for 2.5 or 2.6; the released 2.6 layout made twice in the working build gave the same GDS | note | 56, 62 |
| release 2.6 was built in the working tree of main with a new, empty build folder, not in a clean clone with an empty HOME | note | 62 |
| review rows H1 to H11, K1 to K7 and T1 to T7 | closed or answered | design review |
| mutants 100%, thirteen planted faults caught, control mutants 95% (19 of 20) | one open | 62 |
| surviving control mutant: reset taken off u_interp.norm_pixel, invisible to the locked bench, its proof did not finish | open | 29 |
| compact fetch request +0.06 ns, SRAM read +0.14 ns, traverser loop +0.05 ns and setup +0.046 ns with the fill; released setup +0.118 ns and capacitance +0.0151 pF with the fill; first to fail on a smaller die or faster clock | open | 62 |
| compact arrangement chosen from one trial; a single macro column and upright macros not laid out | open | 33 |
| glitch comparison not repeated on the compact layout | open | 28 |
| compact abstract's antenna figures not tabulated against 1.3's | open | 36 |
| trial route's bad-input test ran on the released views only | open | 21, 36 |
| congestion map counts guides, so tiles over 100% are no overflow; it only compares layouts | note | 33 |
| glitch figures: net switching only, simulator pulse filtering, typical delays, 10,000 of 12,700 fragment cycles | open | 28 |
| mesh case's turnover bins catch an early-freed buffer in about one instance in ten; the assertion catches the plain fault in every run | open | review H10 |
| accuracy judged on the model's sweep, slivers and search; no target below 2-pixel heights beyond the per-pixel bound | open | 57, 61 |
| 117.5 MHz row leaves out the sdc check (period held to 7.50 ns); its power uses signoff/rast_117p5*.toml | note | 30, 35 |
| about 2.6 times the planned cell count (specification, "Size") | note | - |
| rtl check proves 7,331 of 8,311 registers' next states; 980 of 27,321 compare points rest on 64 random runs of 20,000 cycles | open | 29 |
| no test patterns (no pattern generator installed), so stuck-at coverage is unknown; chain and mask files handed over | open | 40 |
| at-speed capture argued path class by path class, not timed as its own mode | open | plan |
| mask lists may be larger than needed (68 / 6 listed flops stayed known); crossing section checked against the crossing report; unknown gate enable tried on a small netlist only | open | 40 |
| exception audit counts no path for a cut through [get_ports scan_en]; the constraints do not use that form | note | 39 |
| frozen and floorplan checks do not compare the Metal5 SRAM straps and the lower grid | open | - |
| trial route is signals only; no merged top GDS checked against DRC or antenna decks | open | - |
| fast timing model has the SRAMs at -55 C, the kit's only fast SRAM corner, and the cells at -40 C | note | - |
| clock-tree skew bound (0.15 ns) is a setting of the layout tool, kept in tools/ | note | - |
| two makes of one outline in one build folder can run a stage twice; run one at a time per outline | open | 21, 39 |

## Building and checking

CI (.ci/run) calls `make ci`. It runs the model's short accuracy check, the
sign-off command's lock, design, bench, mutants and coverage checks, the
flow through global placement, the equivalence check of the placed netlist,
`signoff run --early` on the placed DEF and the floorplan and scan check,
then the compact outline's placement, early check, and floorplan and scan
check.

Every target below builds the released outline in build/. Its compact twin,
`make TARGET-compact` or `make OUTLINE=compact TARGET`, builds in
build/compact with flow/compact.mk and signoff/rast_compact.toml. Generated
documents of the compact outline carry _compact in their names.

| target | what it does |
|---|---|
| `make synth` | netlist and cells by unit in build/synth |
| `make place`, `make layout`, `make eco` | placed, routed and ECO'd layout |
| `make signoff` | every stage to GDS, the full sign-off, the own checks, the timing and power with the fill, the tree report, the reset margins and the named-risk report (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make signoff-117p5` | the sign-off's timing checks with clk at 8.51 ns, in build/signoff-117p5 |
| `make handoff` | GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDCs (also at 8.51 ns), pin order, bank map, chain file, mask file |
| `make handoff-check` | the views against the RTL and pin order, and the hand-off SDCs in a plain timer session |
| `make handoff-tables` | doc/handoff_timing.rst (generated) |
| `make antenna-changes RELEASED_LEF=...` | doc/antenna_changes.rst against a released abstract (generated) |
| `make scan-shift`, `make scan-masks` | shift through every chain by the chain file; four-state capture against the mask file |
| `make risk-paths` | worst path of each named timing risk (`RISK_SPEF_DIR=build/checks/fill_timing/with/parasitics` for the fill's parasitics, as `make signoff` does) |
| `make fill-timing`, `make fill-power` | setup, hold, slew, capacitance and clock-pin slew in both modes at three corners, and the workload's power with the IR drop scaled by it, on an extraction that sees the fill (`FILL=without` takes it out); the sign-off's extraction does not; fill-power fails the compact outline above 43.70 mW |
| `make fill-power-window` | the fill's cost in the fragment window, on the activity of `make power-window` |
| `make tree-report` | levels, buffers, cell area, insertion delay and spread of scan_en, test_mode and the two resets, and scan_en's arrival on each clock, at the slow and fast corners with the fill |
| `make reset-margins` | recovery and removal of the core reset's loads through its tree, of the crossing reset and of every asynchronous check, at three corners on the sign-off's and the fill's parasitics |
| `make slew-compare` | the stand-in's slew without fill against a plain timer session on the sign-off's parasitics, pin by pin: SRAM A_MEN pins, the 200 largest slews and both trees' leaves |
| `make density` | the kit's density rules with the main DRC deck on the final GDS (signoff/rast_density.toml, signoff/rast_compact_density.toml) |
| `make rate-cases` | the bench's workload run on each case folder of tests/cases (bins of one triangle, empty triangles between mid-size ones), failing below 0.85 fragments a cycle |
| `make model-check` | the model's accuracy check, short form (`python3 model/check_model.py --long` for the long one) |
| `make trial-route` | the abstract routed to ports beyond its north and west edges in two small tops |
| `make recip-test` | all 2^23 divisors through the reciprocal against floor(2^47 / m), in build/recip_test |
| `make drc-extra` | the kit's extra DRC decks on the final GDS (over an hour) |
| `make checks-test`, `make handoff-check-test`, `make trial-route-test`, `make congestion-map-test`, `make fill-checks-test`, `make tree-report-test`, `make slew-compare-test` | each check of our own on its bad input |
| `make congestion-map` | global route use by tile and layer, with a picture (after `make global-route`) |
| `make released-outline RELEASED_LAYOUT=...` | release 1.0's outline, pins and SRAM places from its layout, compared with flow/released/rast_1.0.def |
| `make reference-outline-compact REFERENCE_RELEASE=... REFERENCE_GDS_SHA256=...` | a compact release's outline for the frozen check of later releases (flow/released/rast_compact_2.0.def) |
| `make power-run`, `make power-window` | the power check alone over the whole run or the fragment window, with the breakdown (scripts/power_breakdown.py) |
| `signoff run signoff/rast_117p5.toml -D clk_period=8.51 --only power,ir --out ...` | power and IR drop at 8.51 ns (signoff/rast_117p5_window.toml for the window) |
| `make toggle-compare TOGGLE_BASE_NETLIST=... TOGGLE_BASE_SPEF=... TOGGLE_NEW_NETLIST=... TOGGLE_NEW_SPEF=...` | net toggles of two routed netlists with and without typical delays, by unit |

Run one make at a time for an outline in one build folder.

Each release, its commit, its clean build and how to build it again are
in doc/release_history.rst.

## Tools

The project needs the sign-off command `signoff` (signoff/rast.toml and
signoff/rast_compact.toml, their shared part signoff/rast_common.toml,
limits in signoff/rast.limits.toml), OpenROAD-flow-scripts with the IHP
SG13G2 kit, OpenSTA, KLayout and Python 3. The tools for synthesis, place
and route, simulation and equivalence, their versions and the step each
runs are in tools/README.rst.
