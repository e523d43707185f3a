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
built after placement.

![rast routed layout](doc/rast_layout.png)

The released outline, 2220.48 x 1716.12 um, with the eight SRAMs in two
columns along the south, setup under the vertex pins in the north-west and
the interpolator under the fragment pins in the north-east, drawn with its
clock tree (release 2.4, run 53). The compact outline, 2052.00 x 1576.26
um, is in doc/rast_layout_compact.png. The plan, the interface, the design
review, the integration notes and the release history are in doc/, and
runs/ holds the table of runs and a record of each run named below.

## Targets and results

| target | limit | released outline | compact outline | runs |
|---|---|---|---|---|
| die | released: at most 3,812,000 um2 (specification); compact: at most 3,239,000 um2 (85% of the released die); about 1.3:1, long edge north | 2220.48 x 1716.12 um, 3,810,610 um2, 1.294:1; frozen check 0 changes to outline, pins, pin order, SRAM places | 2052.00 x 1576.26 um, 3,234,486 um2 (84.9%), 1.302:1; frozen check 0 changes to the pin order | 53 / 53 |
| utilization | ceiling from a trial of the netlist: 59% released, 68% compact | 53.8% of the netlist, 56.2% placed, 56.8% routed | 63.4% of the netlist, 66.2% placed, 67.0% routed; global route 20 tracks over the adjusted capacity, detailed routing clean | 18, 53 / 33, 53 |
| power, whole workload run, clk 7.50 ns | released: at most 42.87 mW (1.3's target); compact: at most 1.3's 43.70 mW | **missed: 43.15 mW** at sign-off, without the fill; **43.76 mW** with the fill's measured cost (+0.61 mW) | 42.57 mW at sign-off; **43.04 mW** with the fill's cost (+0.46 mW), goal met by 0.66 mW (`make fill-power` fails above 43.70) | 53 / 53 |
| power in the fragment window, clk 7.50 ns | released: at most 87.5% of 1.2's 50.57 mW; compact: against 1.3's 45.59 mW | **missed: 45.04 mW, 89.1%** at sign-off; 45.67 mW, 90.3% with the fill's cost (+0.63 mW) (1.2: run 23) | 44.44 mW, 97.5% of 1.3's (87.9% of 1.2's); 44.92 mW with the fill's cost (+0.48 mW) | 53 / 53 |
| power breakdown, window | - | flops 18.37, clock buffers 6.94, clock gates 0.35, other buffers 5.44, logic 13.39, SRAMs 0.55 mW; interpolator 27.46 (multipliers 9.14, reciprocal 7.99), setup 3.73, traverser 1.33, top 11.01 mW (sign-off, without the fill) | flops 18.29, clock buffers 6.38, clock gates 0.35, other buffers 5.49, logic 13.37, SRAMs 0.55 mW; interpolator 27.25 (multipliers 9.08, reciprocal 7.93), setup 3.71, traverser 1.28, top 10.67 mW | 53 / 53 |
| workload's time and rate | 0.969 fragments a cycle kept, at least 0.85 | 101,015.5 ns; 0.969 (0.9687) | the same | 53 / 53 |
| glitches left out by the power check | no unit glitching more than in 1.2 | net switching of glitches 8.40 mW (1.2: 9.17) | not measured (same netlist) | 28 / - |
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 7.50 ns, with the fill | +0.055 ns with the fill (typical +1.875, fast +2.487); sign-off without fill +0.295 | +0.039 ns with the fill (typical +1.910, fast +2.551); sign-off without fill +0.163 | 53 / 53 |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 at every corner, with the fill | +0.080 ns with the fill (func, the same path in the test mode); sign-off without fill +0.085 (scan_in[7] to chain 7's first flop, timed in func) | +0.079 ns with the fill; sign-off without fill +0.071 (vtx_data[121] into u_setup) | 53 / 53 |
| the same layout at 8.51 ns (117.5 MHz) | >= 0; power reported | setup +1.065 ns with the fill, hold +0.080 ns; sign-off +1.305 / +0.085, its seven timing checks pass; power 38.65 mW whole run, 40.22 mW window on 1.3's layout without fill (run 30) | setup +1.049 ns with the fill, hold +0.079 ns; sign-off +1.173 / +0.071, seven checks pass; power 37.94 / 39.47 mW on 2.0's layout (run 35) | 53 / 53 |
| test mode (shift and capture), both clocks 40 ns, asynchronous; setup slow, hold at all three corners | >= 0, with the fill | setup +19.411 ns, hold +0.080 ns with the fill; sign-off +19.528 / +0.085 | setup +19.613 ns, hold +0.079 ns with the fill; sign-off +19.731 / +0.071 | 53 / 53 |
| scan_en in the test mode, 16 ns outside, minimum 0 | timed on clk and on pclk; arcs on both in the test-mode models | tree of 7 levels and 1,695 buffers; 1.54 to 3.74 ns from the pin to the loads (slow), 0.68 to 1.82 ns (fast); worst scan_en hold +0.644 ns at u_setup's gated scan enables, chain 7 +0.744 ns (fast, with the fill); arcs on clk and pclk at three corners | tree of 7 levels and 1,667 buffers; 1.47 to 3.56 ns (slow), 0.66 to 1.70 ns (fast); worst hold +0.608 ns, chain 7 +0.712 ns; arcs on clk and pclk | 53 / 53 |
| core reset, recovery and removal in func | a tree with a known depth; recovery and removal met at sign-off and with the fill | tree of 7 levels and 1,677 buffers from the mux after u_core_reset; 1.46 to 3.15 ns (slow), 0.60 to 1.43 ns (fast); recovery +3.517 ns (2.3: +0.806), removal through the tree +0.670 ns, worst removal +0.308 ns (the APB side's reset); with the fill +3.328 / +0.688 | tree of 7 levels and 1,634 buffers; 1.47 to 3.05 ns (slow), 0.61 to 1.44 ns (fast); recovery +3.718 ns (2.3: +0.323), through the tree +0.643 ns, worst removal +0.247 ns (the crossing reset); with the fill +3.565 / +0.665 | 52, 53 / 52, 53 |
| slew, capacitance and clock-pin slew with the fill | Liberty and SDC limits in both modes at three corners; clock pins at most 150 ps at the typical corner | slew +0.219 ns (held nets' slews included from 2.4), capacitance +0.0245 pF, clock pins 68.0 ps; figures only: minimum pulse width +3.190 ns (a clock gate's high phase, slow), port registers' window 0.165 of 0.5 ns on clk at sign-off | slew +0.235 ns, capacitance +0.0066 pF, clock pins 61.6 ps; pulse width +3.292 ns, port window 0.107 of 0.5 ns | 53 / 53 |
| at-speed capture, clk 7.50 ns, test_mode 1 | argued from func or timed | argued path class by path class (plan, "Capture mode and the test hand-off (release 2.1)"): the known paths are functional, timed in func (setup +0.055 ns with the fill) | the same argument (func setup +0.039 ns with the fill) | 29, 53 / 34, 53 |
| scan chain file (hand-off) | traced from the routed netlist; each loaded bit lands in the named flop; fails with two flops swapped | 8 chains, 8,315 flops (1,176 / 1,175, and 86 on pclk); shift simulation 267,693 checks, 0 errors; swapped file caught | the same counts; 267,693 checks, 0 errors; swapped file caught | 53 / 53 |
| mask file (hand-off) | every flop that ends unknown in a four-state capture is listed; fails with one removed | sources 512, capture 256, launch and capture 2,741, crossing 70; 128 loads: 256 and 2,673 unknown, none unlisted; each section's bad input caught | the same counts; 256 and 2,735 unknown, none unlisted; bad inputs caught | 53 / 53 |
| APB clock 40 MHz, asynchronous | 25 ns | met | met | 53 / 53 |
| vertex port budget | 3.4 ns outside | met, vtx inputs +0.766 ns with the fill (slow) | met, +0.650 ns with the fill | 53 / 53 |
| fragment port budget | 3.8 ns outside | met, frag_ready +0.794 ns, outputs +2.008 ns with the fill | met, frag_ready +1.055 ns, outputs +2.196 ns with the fill | 53 / 53 |
| APB budgets | 12.5 ns each side | met; outputs from flops | met | 53 / 53 |
| test ports, functional mode | at least 3.4 ns outside | 3.4 ns on clk, 10 ns on pclk; sdc check passes | the same constraints; sdc check passes | 53 / 53 |
| fetch's edges at the slow corner (named risks) | >= 0, with the fill | request +0.867, SRAM read +0.675 ns | request +0.381, SRAM read +0.208 ns | 53 / 53 |
| traverser's loop in one cycle (named risk) | >= 0, with the fill | +0.055 ns | +0.039 ns | 53 / 53 |
| fragments per cycle, mid-size triangles | >= 0.85 | 0.969 | 0.969 | 53 / 53 |
| fetch latency | 3 cycles (specification; sign-off goal <= 4) | 3 | 3 | 53 / 53 |
| setup time per triangle | <= 40 cycles | 37 | 37 | 53 / 53 |
| static IR drop per rail, workload at 7.50 ns | <= 3% | worst rail 0.203% at sign-off; 0.206% scaled by the power with the fill's cost | worst rail 0.177%; 0.178% with the fill's cost | 53 / 53 |
| pins | one order file; vertex and fragment groups at release 1.0's pitch and span | release 1.0's places | release 1.0's pitch (6.13, 9.16 um) and span (888.48 um), pin for pin; groups 41.76 and 126.72 um west | 53 / 53 |
| signal layers / TopMetal2 | Metal1 to Metal5 / none | Metal2 to Metal5 / nothing drawn, no fill | Metal2 to Metal5 / nothing drawn, no fill | 53 / 53 |
| size | at most 1.2's 86,574 cells | 85,871 cells (8,315 registers) | the same netlist | 53 / 53 |
| reciprocal | floor(2^47 / m) for every normalized m | all 8,388,608 divisors, 0 mismatches | the same RTL | 31, 42 |
| clock tree, clk, slow corner | port registers within the sign-off window | latency 1.81 ns, skew 0.279 ns, port skew 0.165 ns | latency 1.70 ns, skew 0.159 ns, port skew 0.107 ns | 53 / 53 |
| DRC / LVS | clean, the fill rules included | 0 markers / clean | 0 markers / clean (the first layout had 4 fill markers, review F7) | 53 / 53 |
| metal density, global, the kit's rules (Metal1 to Metal5 35 to 60%, TopMetal1 25 to 70%) | every rule of a layer the block fills; TopMetal2 and Activ open with their reasons | Metal1 to Metal5 44.7, 38.2, 38.8, 37.3, 44.3%, TopMetal1 39.4%, every window within range; Activ 31.4% and TopMetal2 0% open | 43.2, 35.2, 36.4, 36.3, 44.1%, TopMetal1 39.2%, every window within range; Activ 33.2% and TopMetal2 0% open | 55 / 55 |
| DRC, the kit's extra rules | clean | 0 markers in all six extra decks (123 minutes) | 0 markers in all six extra decks (80 minutes) | 55 / 55 |
| hand-off SDCs and timing models | source nothing; each port group within 2% of the period; scan_en compared on each clock; the resets compared from the capture clock; models and SPEF with the fill | 324 of 324 groups, 24 removal rows untimed (SDCs within 0.006 ns, models within 0.013 ns); 117.5 MHz SDC 78 of 78; eight bad inputs refused, a reset arc 1 ns off among them | 324 of 324 groups, 24 untimed (SDCs within 0.002 ns, models within 0.020 ns); 117.5 MHz SDC 78 of 78; eight bad inputs refused | 53 / 53 |
| trial route to the pins | every signal pin reached on Metal2 to Metal5, TopMetal1 and TopMetal2 free | 347 of 347, overflow 0, 0 violations, two tops | 347 of 347, overflow 0, 0 violations, two tops | 53 / 53 |

The figures are those of release 2.4, commit f462abc: the working build's
tree trials and layouts (run 52), sign-offs, power runs and hand-off (run
53), slew comparison (run 54) and density and extra DRC runs (run 55), on
the GDS that the clean build of f462abc (run 56) gave again, released
95c692dd...2e0d and compact 17d62dcc...92b1, and the clean build's own. "With the fill"
marks the project's own extraction, which sees the fill; the sign-off's
does not (runs 43 and 53). Rows whose run is of an earlier release were not
run again on 2.4's layouts. Power is at the typical corner on the
bench's workload run.

Perspective-correct attributes come from the model's accuracy check (run
12, `python3 model/check_model.py --long`) on 6,037 random triangles with w
ratios log-uniform from 1 to 2^16, 360 slivers 2 pixels high across the
tile and the review's cases. Errors are log2 of the largest error over full
scale less 1 LSB (-inf: within 1 LSB). The plane arithmetic is unchanged
since 1.1 and every fragment of the bench matches the model bit for bit.

| target | limit | random triangles | slivers |
|---|---|---|---|
| Q before the clamp, every covered pixel | >= 1 | always (proved in the specification; at least 1 on every pixel checked) | the same |
| w within 32, heights >= 2 pixels | 2^-14 of full scale + 1 LSB | 2^-21.6 (Z; u, v, fog within 1 LSB) | 2^-17.8 |
| w within 1024, heights >= 2 pixels | 2^-10 of full scale + 1 LSB | 2^-12.1 | 2^-12.4 |
| every pixel, thin triangles included | within the specification's bound B | all 3,273,250 sweep pixels and every pixel of the cases | all 33,233 |
| constant attribute | exact (Z within 2 LSB) | exact, Z included | - |

## What is closed and what is open

Release 2.4 is commit f462abc (GDS released 95c692dd...2e0d, compact
17d62dcc...92b1). Both outlines are signed off with their fill, the scan_en
tree and the core reset tree in the layout (SIGNOFF PASS rast and
rast-compact under the release bars, run 56);
their timing, electrical limits and power with the fill come from the
project's own extraction, since the sign-off's leaves the fill out. tb/pending holds the
specification's row for this work, which covers nothing by itself, a
'tool:' row for the sign-off's extraction, which leaves the fill out, and
the density configurations' two open rules of each outline.

| item | state | runs or document |
|---|---|---|
| metal fill in both outlines: Metal1 to Metal5 over the die, TopMetal1 between the straps, clock nets cleared where density allows; ECO in rounds on the filled database | closed | 43 to 45 |
| timing with the fill in both modes at three corners, both outlines (stand-in extraction) | closed | 49, 51 |
| slew, capacitance and clock-pin slew with the fill, both modes, three corners; each check seen to fail on a bad input (`make fill-checks-test`) | closed | 49 |
| compact power goal enforced with the fill's cost (`make fill-power` fails above 43.70 mW); released figure reported against 42.87 mW | closed | 49 |
| scan_en as a tree in both outlines: 7 levels, 1,695 / 1,667 buffers, built after global placement and kept through the repairs; insertion 3.74 / 3.56 ns worst and 2.21 / 2.08 ns spread at the slow corner in 2.4 (string of 2.2: 7.63 / 8.34 and 7.25 / 7.45) | closed | 48, 53 |
| core reset as a tree in both outlines (review F2): built from the same table as scan_en's, named by its driver, loads found by query; 7 levels, 1,677 / 1,634 buffers, the mux and synchronizer at the loads' centre; insertion 3.15 / 3.05 ns worst and 1.69 / 1.58 ns spread at the slow corner (string of 2.3: 5.95 / 6.45 and 5.24 / 5.56); recovery +3.517 / +3.718 ns at sign-off (2.3: +0.806 / +0.323) | closed | 52, 53 |
| resets in the hand-off models' comparison (review F1): rst_n and presetn compared from the capture clock's arrival, removal reported as untimed with the hold cut as its reason; two bad models and an SDC without the cut refused | closed | 53 |
| the stand-in's slew at an SRAM's A_MEN (review F3): the stand-in's timer gave nets held by case analysis no slew; case values are lifted while slews are read; A_MEN and the core reset's leaves agree with a plain timer session pin by pin at three corners (`make slew-compare`) | closed | 54 |
| ECO: cells over their capacitance limit on the filled database sized up (review F4); fill cleared around every rerouted net (review F7); ECO_RESULTS of another build refused (review F6) | closed | 52, 53 |
| the string's net over its capacitance limit with the fill in release 2.2's released layout (review E7) | closed by the tree | 49 |
| power over the whole run and in the fragment window, with the breakdown, on the 2.4 layouts, with the fill's cost | closed | 53 |
| scan_en's spread of 2.21 / 2.08 ns at the slow corner: the root stands beside the pin on the west edge, and the far loads are up to 2 mm further | note | 48, 53 |
| presetn (5 levels, 13 / 12 cells) and the crossing resets are not rebuilt; the worst removal, +0.308 / +0.247 ns at the fast corner, is on the APB side's reset and the crossing reset, outside the core reset's tree | note | 53 |
| `make slew-compare` fails: on long nets the stand-in's slew reads up to 66 ps lower than a plain timer session's on the sign-off's parasitics (200 largest slews) and up to 13 ps at SCE pins, where its extraction gives the net less capacitance (per net 0.93 to 1.5 times the sign-off's; review F5); A_MEN and the core reset's leaves pass | open | 54 |
| `make fill-checks-test`, `make tree-report-test` and `make slew-compare-test` need a routed layout, so CI does not run them | note | 53, 54 |
| sign-off's extraction leaves the fill out, so its timing, power and IR drop are without fill; the router's extraction stands in (`make fill-timing`, `make fill-power`); tried again with signoff 1.6d on 2.4's released DEF with and without its fill: the same wire capacitance to the last digit (872.8344 pF slow) | open, 'tool:' row | 43, 53 |
| stand-in reads setup 78 ps worse than the sign-off on a layout without fill (2.3% more wire capacitance) | note | 43 |
| density: every rule of the filled layers passes; Activ's global minimum (31.4% / 33.2% against 35%) open, since nothing may go over a cell; TopMetal2's (0%) open, the chip's layer | open, two rows each | 55 |
| density windows pass, but the rules give no figure for a passing window, so the worst window is not stated | note | 55 |
| compact Metal2 35.21% against the 35% minimum: the fill takes nearly all that the routing leaves | note | 55 |
| abstract obstructs TopMetal1 outside the supply pins; hand-off check and its bad input | closed | 49 |
| IR drop with the fill: the sign-off's drop scaled by the power with the fill's cost (0.206% / 0.178%), not computed again, since the stand-in's power leaves out the clock pins' internal power | note | 53 |
| glitch comparison not repeated on the 2.2 to 2.4 layouts | open | 28 |
| review rows D1 to D8, E1 to E8 and F1 to F4, F6, F7 | closed | design review |
| test mode times shift and capture together, scan_en on clk and pclk, both outlines | closed | 39, 41 |
| test hand-off: chain file, mask file, scan_en arcs in the test-mode models | closed | 40 |
| one synthesis for a make of each outline at once | closed | 39 |
| released outline sign-off at 7.50 ns, both modes, three corners, within 2% of the record | closed | 53, 56 |
| compact outline sign-off with its die and power goals (power at sign-off, and with the fill's cost) | closed | 53, 56 |
| own checks on both layouts: floorplan and scan, scan shift, four-state reset, clock tree, GDS layers, named-risk paths, the tree report and the reset margins on the fill's parasitics | closed | 53, 56 |
| lock copy equal to the specification's, bench and workload case unchanged | closed | 53, 56 |
| hand-off views with both trees and the fill, checks and trial route of both outlines | closed | 53, 56 |
| kit's extra DRC decks on both GDS of release 2.4 | closed | 55 |
| both layouts rebuilt in a clean clone give the working build's GDS | closed | 56 |
| the clean build of 2.4 ran the sign-offs, the own checks and the 117.5 MHz rows, but not the own checks' bad-input tests, which ran on the same GDS in the working build | note | 53, 54, 56 |
| review rows H1 to H11, K1 to K7 and T1 to T7 | closed or answered | design review |
| mutants 30 of 30, twelve planted faults caught, control mutants 19 of 20 | one open | 29 |
| power, whole run, released outline: 43.15 mW at sign-off, 43.76 mW with the fill, against at most 42.87 mW; set by the multipliers, the reciprocal's stages and the clock trunk | missed | 24 to 27, 53 |
| power, fragment window, released outline: 45.04 mW, 89.1% of 1.2's 50.57 mW against 87.5% (45.67 mW, 90.3% with the fill's cost) | missed | 30, 53 |
| surviving control mutant: reset taken off u_interp.norm_pixel, invisible to the locked bench, its proof did not finish | open | 29 |
| compact SRAM read +0.21 ns, traverser loop +0.04 ns and capacitance +0.0066 pF with the fill (released +0.68 / +0.06 ns, +0.0245 pF), first to fail on a smaller die or faster clock | open | 53 |
| compact arrangement chosen from one trial; a single macro column and upright macros not laid out | open | 33 |
| glitch comparison not repeated on the compact layout | open | 28 |
| compact abstract's antenna figures not tabulated against 1.3's | open | 36 |
| trial route's bad-input test ran on the released views only | open | 21, 36 |
| congestion map counts guides, so tiles over 100% are no overflow; it only compares layouts | note | 33 |
| glitch figures: net switching only, simulator pulse filtering, typical delays, 10,000 of 12,700 fragment cycles | open | 28 |
| mesh case's turnover bins catch an early-freed buffer in about one instance in ten; the assertion catches the plain fault in every run | open | review H10 |
| accuracy judged on the model's sweep and slivers; no target below 2-pixel heights beyond the per-pixel bound | open | 12 |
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
