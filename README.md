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
carries its own metal fill and is timed with it, and from release 2.3
scan_en reaches its loads through a tree built after placement.

![rast routed layout](doc/rast_layout.png)

The released outline, 2220.48 x 1716.12 um, with the eight SRAMs in two
columns along the south, setup under the vertex pins in the north-west and
the interpolator under the fragment pins in the north-east, drawn with its
clock tree (release 2.3, run 49). The compact outline, 2052.00 x 1576.26
um, is in doc/rast_layout_compact.png. The plan, the interface, the design
review, the integration notes and the release history are in doc/, and
runs/ holds the table of runs and a record of each run named below.

## Targets and results

| target | limit | released outline | compact outline | runs |
|---|---|---|---|---|
| die | released: at most 3,812,000 um2 (specification); compact: at most 3,239,000 um2 (85% of the released die); about 1.3:1, long edge north | 2220.48 x 1716.12 um, 3,810,610 um2, 1.294:1; frozen check 0 changes to outline, pins, pin order, SRAM places | 2052.00 x 1576.26 um, 3,234,486 um2 (84.9%), 1.302:1; frozen check 0 changes to the pin order | 49 / 49 |
| utilization | ceiling from a trial of the netlist: 59% released, 68% compact | 53.8% of the netlist, 56.9% placed and routed | 63.4% of the netlist, 67.0% routed; global route 9 tracks over the adjusted capacity, all with free tracks | 18, 49 / 33, 49 |
| power, whole workload run, clk 7.50 ns | released: at most 42.87 mW (1.3's target); compact: at most 1.3's 43.70 mW | **missed: 43.80 mW** at sign-off, without the fill; **44.41 mW** with the fill's measured cost (+0.61 mW) | 42.67 mW at sign-off; **43.14 mW** with the fill's cost (+0.47 mW), goal met by 0.57 mW (`make fill-power` fails above 43.70) | 49 / 49 |
| power in the fragment window, clk 7.50 ns | released: at most 87.5% of 1.2's 50.57 mW; compact: against 1.3's 45.59 mW | **missed: 45.69 mW, 90.3%** at sign-off; 46.33 mW, 91.6% with the fill's cost (+0.64 mW) (1.2: run 23) | 44.54 mW, 97.7% of 1.3's (88.1% of 1.2's); 45.03 mW with the fill's cost (+0.49 mW) | 49 / 49 |
| power breakdown, window | - | flops 18.33, clock buffers 7.45, clock gates 0.34, other buffers 5.55, logic 13.46, SRAMs 0.55 mW; interpolator 27.33 (multipliers 9.10, reciprocal 7.93), setup 3.73, traverser 1.33, top 11.81 mW (sign-off, without the fill) | flops 18.26, clock buffers 6.61, clock gates 0.34, other buffers 5.41, logic 13.36, SRAMs 0.55 mW; interpolator 27.26 (multipliers 9.07, reciprocal 7.93), setup 3.73, traverser 1.28, top 10.77 mW | 49 / 49 |
| workload's time and rate | 0.969 fragments a cycle kept, at least 0.85 | 101,015.5 ns; 0.969 (0.9687) | the same | 49 / 49 |
| glitches left out by the power check | no unit glitching more than in 1.2 | net switching of glitches 8.40 mW (1.2: 9.17) | not measured (same netlist) | 28 / - |
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 7.50 ns, with the fill | +0.067 ns with the fill (typical +1.717, fast +2.380); sign-off without fill +0.260 | +0.034 ns with the fill (typical +1.870, fast +2.474); sign-off without fill +0.187 | 49 / 49 |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 at every corner, with the fill | +0.083 ns with the fill (func, the same path in the test mode); sign-off without fill +0.063 (into an SRAM's A_DIN) | +0.079 ns with the fill; sign-off without fill +0.060 (scan_in[0] to chain 0's first flop) | 49 / 49 |
| the same layout at 8.51 ns (117.5 MHz) | >= 0; power reported | setup +1.077 ns with the fill, hold +0.083 ns; sign-off +1.270 / +0.063, its seven timing checks pass; power 38.65 mW whole run, 40.22 mW window on 1.3's layout without fill (run 30) | setup +1.044 ns with the fill, hold +0.079 ns; sign-off +1.197 / +0.060, seven checks pass; power 37.94 / 39.47 mW on 2.0's layout (run 35) | 49, 51 / 49, 51 |
| test mode (shift and capture), both clocks 40 ns, asynchronous; setup slow, hold at all three corners | >= 0, with the fill | setup +19.586 ns, hold +0.083 ns with the fill; sign-off +19.724 / +0.082 | setup +19.735 ns, hold +0.079 ns with the fill; sign-off +19.907 / +0.060 | 49 / 49 |
| scan_en in the test mode, 16 ns outside, minimum 0 | timed on clk and on pclk; arcs on both in the test-mode models | tree of 7 levels and 1,695 buffers; 1.49 to 3.58 ns from the pin to the loads (slow), 0.66 to 1.73 ns (fast); worst scan_en hold +0.614 ns, u_setup's gated scan enables +0.588 ns, chain 7 +0.698 ns (fast, with the fill); arcs on clk and pclk at three corners | tree of 7 levels and 1,667 buffers; 1.50 to 3.45 ns (slow), 0.69 to 1.62 ns (fast); worst hold +0.657 ns, u_setup's +0.626 ns, chain 7 +0.731 ns; arcs on clk and pclk | 48 / 48 |
| slew, capacitance and clock-pin slew with the fill | Liberty and SDC limits in both modes at three corners; clock pins at most 150 ps at the typical corner | slew +0.251 ns, capacitance +0.0377 pF, clock pins 69.9 ps; figures only: minimum pulse width +3.250 ns (an SRAM clock's high phase, slow), port registers' window 0.136 of 0.5 ns on clk at sign-off | slew +0.240 ns, capacitance +0.0294 pF, clock pins 59.0 ps; pulse width +3.256 ns, port window 0.104 of 0.5 ns | 49 / 49 |
| at-speed capture, clk 7.50 ns, test_mode 1 | argued from func or timed | argued path class by path class (plan, "Capture mode and the test hand-off (release 2.1)"): the known paths are functional, timed in func (setup +0.067 ns with the fill) | the same argument (func setup +0.034 ns with the fill) | 29, 49 / 34, 49 |
| scan chain file (hand-off) | traced from the routed netlist; each loaded bit lands in the named flop; fails with two flops swapped | 8 chains, 8,315 flops (1,176 / 1,175, and 86 on pclk); shift simulation 267,693 checks, 0 errors; swapped file caught | the same counts; 267,693 checks, 0 errors; swapped file caught | 49 / 49 |
| mask file (hand-off) | every flop that ends unknown in a four-state capture is listed; fails with one removed | sources 512, capture 256, launch and capture 2,741, crossing 70; 128 loads: 256 and 2,673 unknown, none unlisted; each section's bad input caught | the same counts; 256 and 2,735 unknown, none unlisted; bad inputs caught | 49 / 49 |
| APB clock 40 MHz, asynchronous | 25 ns | met | met | 49 / 49 |
| vertex port budget | 3.4 ns outside | met, vtx inputs +0.808 ns with the fill (slow) | met, +0.770 ns with the fill | 49 / 49 |
| fragment port budget | 3.8 ns outside | met, frag_ready +0.526 ns, outputs +2.007 ns with the fill | met, frag_ready +0.780 ns, outputs +2.201 ns with the fill | 49 / 49 |
| APB budgets | 12.5 ns each side | met; outputs from flops | met | 49 / 49 |
| test ports, functional mode | at least 3.4 ns outside | 3.4 ns on clk, 10 ns on pclk; sdc check passes | the same constraints; sdc check passes | 49 / 49 |
| fetch's edges at the slow corner (named risks) | >= 0, with the fill | request +0.685, SRAM read +0.660 ns | request +1.107, SRAM read +0.131 ns | 49 / 49 |
| traverser's loop in one cycle (named risk) | >= 0, with the fill | +0.087 ns | +0.083 ns | 49 / 49 |
| fragments per cycle, mid-size triangles | >= 0.85 | 0.969 | 0.969 | 49 / 49 |
| fetch latency | 3 cycles (specification; sign-off goal <= 4) | 3 | 3 | 49 / 49 |
| setup time per triangle | <= 40 cycles | 37 | 37 | 49 / 49 |
| static IR drop per rail, workload at 7.50 ns | <= 3% | worst rail 0.215% at sign-off; 0.218% scaled by the power with the fill's cost | worst rail 0.222%; 0.224% with the fill's cost | 49 / 49 |
| pins | one order file; vertex and fragment groups at release 1.0's pitch and span | release 1.0's places | release 1.0's pitch (6.13, 9.16 um) and span (888.48 um), pin for pin; groups 41.76 and 126.72 um west | 49 / 49 |
| signal layers / TopMetal2 | Metal1 to Metal5 / none | Metal2 to Metal5 / nothing drawn, no fill | Metal2 to Metal5 / nothing drawn, no fill | 49 / 49 |
| size | at most 1.2's 86,574 cells | 85,871 cells (8,315 registers) | the same netlist | 49 / 49 |
| reciprocal | floor(2^47 / m) for every normalized m | all 8,388,608 divisors, 0 mismatches | the same RTL | 31, 42 |
| clock tree, clk, slow corner | port registers within the sign-off window | latency 2.09 ns, skew 0.257 ns, port skew 0.136 ns | latency 1.94 ns, skew 0.198 ns, port skew 0.104 ns | 49 / 49 |
| DRC / LVS | clean, the fill rules included | 0 markers / clean | 0 markers / clean | 49 / 49 |
| metal density, global, the kit's rules (Metal1 to Metal5 35 to 60%, TopMetal1 25 to 70%) | every rule of a layer the block fills; TopMetal2 and Activ open with their reasons | Metal1 to Metal5 44.6, 38.0, 38.9, 37.2, 44.4%, TopMetal1 39.4%, every window within range; Activ 31.4% and TopMetal2 0% open | 43.1, 35.4, 36.6, 36.5, 44.5%, TopMetal1 39.7%, every window within range; Activ 33.1% and TopMetal2 0% open | 50 / 50 |
| DRC, the kit's extra rules | clean | 0 markers in all six extra decks (142 minutes) | 0 markers in all six extra decks (73 minutes) | 50 / 50 |
| hand-off SDCs and timing models | source nothing; each port group within 2% of the period; scan_en compared on each clock; models and SPEF with the fill | 300 of 300 groups (SDCs within 0.003 ns, models within 0.004 ns); 117.5 MHz SDC 78 of 78; five bad inputs refused, TopMetal1 open outside the pins among them | 300 of 300 groups (SDCs within 0.007 ns, models within 0.017 ns); 117.5 MHz SDC 78 of 78; five bad inputs refused | 49 / 49 |
| trial route to the pins | every signal pin reached on Metal2 to Metal5, TopMetal1 and TopMetal2 free | 347 of 347, overflow 0, 0 violations, two tops | 347 of 347, overflow 0, 0 violations, two tops | 49 / 49 |

The figures are those of release 2.3, commit fdfa605: the working build's
tree trials, sign-offs and power runs (runs 48 and 49) and its density and
extra DRC runs (run 50), on the GDS that the clean build of fdfa605 (run
51) gave again, released 3636df9a...67ed and compact 748d89e0...cb5e, and
the clean build's own. "With the
fill" marks the project's own extraction, which sees the fill; the
sign-off's does not (runs 43 and 49). Rows whose run is of an earlier
release were not run again on 2.3's layouts. Power is at the typical corner on the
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

Both outlines are signed off with their fill and the scan_en tree in the
layout (SIGNOFF PASS rast and rast-compact under the release bars, run 51);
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
| scan_en as a tree in both outlines: 7 levels, 1,695 / 1,667 buffers, built after global placement and kept through the repairs; insertion 3.58 / 3.45 ns worst and 2.09 / 1.95 ns spread at the slow corner (string: 7.63 / 8.34 and 7.25 / 7.45) | closed | 48, 49 |
| the string's net over its capacitance limit with the fill in release 2.2's released layout (review E7) | closed by the tree | 49 |
| power over the whole run and in the fragment window, with the breakdown, on the 2.3 layouts, with the fill's cost | closed | 49 |
| scan_en's spread of 2.09 / 1.95 ns at the slow corner: the root stands beside the pin on the west edge, and the far loads are up to 2 mm further | note | 48 |
| resets not rebuilt: rst_n reaches 8,186 reset pins through 36 / 46 levels, 5.95 / 6.45 ns worst and 5.24 / 5.56 ns spread at the slow corner; recovery and removal pass at sign-off and with the fill | note | 48 |
| the stand-in's slew at an SRAM's A_MEN reads 0.143 ns where the sign-off reads 0.240 ns (typical); cause not found, so its slew slack is not the sign-off's | open | 49 |
| `make fill-checks-test` and `make tree-report-test` need a routed layout, so CI does not run them | note | 49 |
| sign-off's extraction leaves the fill out, so its timing, power and IR drop are without fill; the router's extraction stands in (`make fill-timing`, `make fill-power`); tried again with signoff 1.6d on a DEF with and without its fill: the same wire capacitance to the last digit | open, 'tool:' row | 43, 49 |
| stand-in reads setup 78 ps worse than the sign-off on a layout without fill (2.3% more wire capacitance) | note | 43 |
| density: every rule of the filled layers passes; Activ's global minimum (31.4% / 33.1% against 35%) open, since nothing may go over a cell; TopMetal2's (0%) open, the chip's layer | open, two rows each | 50 |
| density windows pass, but the rules give no figure for a passing window, so the worst window is not stated | note | 50 |
| compact Metal2 35.40% against the 35% minimum: the fill takes nearly all that the routing leaves | note | 50 |
| abstract obstructs TopMetal1 outside the supply pins; hand-off check and its bad input | closed | 49 |
| IR drop with the fill: the sign-off's drop scaled by the power with the fill's cost (0.218% / 0.224%), not computed again, since the stand-in's power leaves out the clock pins' internal power | note | 49 |
| glitch comparison not repeated on the 2.2 and 2.3 layouts | open | 28 |
| review rows D1 to D8 and E1 to E8 | closed | design review |
| test mode times shift and capture together, scan_en on clk and pclk, both outlines | closed | 39, 41 |
| test hand-off: chain file, mask file, scan_en arcs in the test-mode models | closed | 40 |
| one synthesis for a make of each outline at once | closed | 39 |
| released outline sign-off at 7.50 ns, both modes, three corners, within 2% of the record | closed | 49, 51 |
| compact outline sign-off with its die and power goals (power at sign-off, and with the fill's cost) | closed | 49, 51 |
| own checks on both layouts: floorplan and scan, scan shift, four-state reset, clock tree, GDS layers, named-risk paths and the tree report on the fill's parasitics | closed | 49, 51 |
| lock copy equal to the specification's, bench and workload case unchanged | closed | 49, 51 |
| hand-off views with the tree and the fill, checks and trial route of both outlines | closed | 49, 51 |
| kit's extra DRC decks on both GDS of release 2.3 | closed | 50 |
| both layouts rebuilt in a clean clone give the working build's GDS | closed | 51 |
| review rows H1 to H11, K1 to K7 and T1 to T7 | closed or answered | design review |
| mutants 30 of 30, twelve planted faults caught, control mutants 19 of 20 | one open | 29 |
| power, whole run, released outline: 43.80 mW at sign-off, 44.41 mW with the fill, against at most 42.87 mW; set by the multipliers, the reciprocal's stages and the clock trunk | missed | 24 to 27, 49 |
| power, fragment window, released outline: 45.69 mW, 90.3% of 1.2's 50.57 mW against 87.5% (46.33 mW, 91.6% with the fill's cost) | missed | 30, 49 |
| surviving control mutant: reset taken off u_interp.norm_pixel, invisible to the locked bench, its proof did not finish | open | 29 |
| compact SRAM read +0.13 ns and traverser loop +0.08 ns with the fill (released +0.66 / +0.09), first to fail on a smaller die or faster clock | open | 49 |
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
| resets left out of the models' comparison with the netlist | open | - |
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
| `make signoff` | every stage to GDS, the full sign-off, the own checks, the timing and power with the fill and the named-risk report (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv, `SIGNOFF_FLAGS=--release` applies the release bars) |
| `make signoff-117p5` | the sign-off's timing checks with clk at 8.51 ns, in build/signoff-117p5 |
| `make handoff` | GDS, LEF, Liberty per corner and mode, netlist, SPEF, SDCs (also at 8.51 ns), pin order, bank map, chain file, mask file |
| `make handoff-check` | the views against the RTL and pin order, and the hand-off SDCs in a plain timer session |
| `make handoff-tables` | doc/handoff_timing.rst (generated) |
| `make antenna-changes RELEASED_LEF=...` | doc/antenna_changes.rst against a released abstract (generated) |
| `make scan-shift`, `make scan-masks` | shift through every chain by the chain file; four-state capture against the mask file |
| `make risk-paths` | worst path of each named timing risk (`RISK_SPEF_DIR=build/checks/fill_timing/with/parasitics` for the fill's parasitics, as `make signoff` does) |
| `make fill-timing`, `make fill-power` | setup, hold, slew, capacitance and clock-pin slew in both modes at three corners, and the workload's power with the IR drop scaled by it, on an extraction that sees the fill (`FILL=without` takes it out); the sign-off's extraction does not; fill-power fails the compact outline above 43.70 mW |
| `make fill-power-window` | the fill's cost in the fragment window, on the activity of `make power-window` |
| `make tree-report` | levels, buffers, insertion delay and spread of scan_en, test_mode and the two resets, and scan_en's arrival on each clock, at the slow and fast corners with the fill |
| `make density` | the kit's density rules with the main DRC deck on the final GDS (signoff/rast_density.toml, signoff/rast_compact_density.toml) |
| `make model-check` | the model's accuracy check, short form (`python3 model/check_model.py --long` for the long one) |
| `make trial-route` | the abstract routed to ports beyond its north and west edges in two small tops |
| `make recip-test` | all 2^23 divisors through the reciprocal against floor(2^47 / m), in build/recip_test |
| `make drc-extra` | the kit's extra DRC decks on the final GDS (over an hour) |
| `make checks-test`, `make handoff-check-test`, `make trial-route-test`, `make congestion-map-test`, `make fill-checks-test`, `make tree-report-test` | each check of our own on its bad input |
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
