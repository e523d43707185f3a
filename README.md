# rast

rast is the homogeneous rasterizer and attribute interpolator of an avionics
display processor, on IHP SG13G2 at 117.5 MHz, with a speed grade at
133.3 MHz (release 1.2). It takes triangles as
144-bit vertex beats, forms their edges and perspective planes in a setup
unit with two 24x24 multipliers, keeps up to 128 triangles of the current
64x64 screen tile in a store of eight 256x64 SRAMs, walks each tile down to
2x2 quads, and sends one perspective-correct fragment (x, y, Z, u, v, fog)
per covered pixel on a 96-bit port, with APB for control and status.

![rast routed layout](doc/rast_layout.png)

The routed block, 2220.48 x 1716.12 um: the eight SRAMs in two columns
along the south, setup in the north-west under the vertex pins, the
interpolator in the north-east under the fragment pins (release 1.2, run 19).

## Release 1.2

Release 1.2 is a speed grade of release 1.1: the same RTL, laid out and
signed off with clk at 7.50 ns (133.3 MHz) instead of 8.51 ns (117.5 MHz),
at the same fragments a cycle, so 129 M fragments a second against 114 M.
It is a drop-in: die, core, pin order and positions, SRAM places and power
grid of releases 1.0 and 1.1, which the sign-off's frozen check confirms
(0 changes), and the same register-visible behaviour. Its first layout
(run 18) met every path at 7.50 ns with the 1.1 RTL, so no RTL changed;
the constraints give clk 7.50 ns and the clk test ports a fixed 3.4 ns
budget. Release 1.2 is commit 61216d8. A clone of it in an empty folder
with an empty HOME built every view with `make signoff`, `make
signoff-117p5`, `make handoff`, `make handoff-check`, `make
handoff-tables` and `make trial-route` and ended SIGNOFF PASS, also under
the release bars (`--release`), with every own check passing, the record
20 of 20 and the same GDS (run 22, runs/22_release_1_2.rst). Later commits
hold records and documents only. The same layout is also timed at 8.51
ns, so a chip can run 1.2 at 117.5 MHz with rast_func_117p5mhz.sdc of the
hand-off. What the chip
integrator needs, and what changed from 1.1, is in doc/integration.rst.

Earlier releases stay buildable from their commits: clone the repository
into a new folder beside the specification's lock (as for any build),
check out f658074 (release 1.0) or 47974d5 (release 1.1), link build/ to an
empty folder, and run `make signoff`, `make handoff` and `make
handoff-check` (runs 11 and 17 are those builds). Their views and figures
are those of runs 09 and 11 (1.0) and 14 to 17 (1.1).

## Targets and results

Figures come from the sign-off of run 19 (the release's layout, commit
b0e2e01; the release commit 61216d8 adds records, documents, a comment
and make targets, and its clean build gave the same GDS), its timing at 8.51 ns (run 19, `make
signoff-117p5`), its hand-off (run 21), the extra DRC decks (run 20) and
the model check (run 12), unless another run is named. The clean build of
run 22 (commit 61216d8) repeated every sign-off figure within the record's
tolerance (all 20) and the same GDS.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 7.50 ns (grade 1.2; the specification's limit is 8.51 ns) | setup slack +0.246 ns (typical +1.992, fast +2.678) | 19 |
| hold, fast corner 1.32 V -40 C, 50 ps uncertainty | >= 0 | hold slack +0.096 ns (typical +0.190, slow +0.342) | 19 |
| the same layout at 8.51 ns (117.5 MHz), both modes, three corners | >= 0 | setup +1.256 ns (typical +3.002, fast +3.688), hold +0.096 ns; slack, clocks, electrical, constrained, exceptions, corners, parasitics pass | 19 |
| scan shift, both clocks 40 ns, setup / hold | >= 0 | +21.82 / +0.096 ns | 19 |
| APB clock 40 MHz, asynchronous | 25 ns | met (pclk paths in the same run) | 19 |
| vertex port budget | 3.4 ns outside | met, vtx_valid +0.763 ns at the slow corner, from the mean clock arrival | 19 |
| fragment port budget | 3.8 ns outside | met, frag_ready +1.614 ns, outputs +2.286 ns | 19 |
| APB budgets | 12.5 ns each side | met; outputs from flops | 19 |
| test ports, functional mode | at least 3.4 ns outside (sign-off configuration) | 3.4 ns on clk, 10 ns on pclk; sdc check passes | 19 |
| fragments per cycle, mid-size triangles | >= 0.85 | 0.969 (model estimate 0.989) | 19, bench workload |
| fetch latency | 3 cycles (specification; sign-off goal <= 4) | 3 | 19, every bench run |
| setup time per triangle | <= 40 cycles | 37 | 19 |
| static IR drop per rail, workload at 7.50 ns | <= 3% | VDD 0.189% (2.26 mV), VSS 0.209% (2.51 mV), fed where an assumed chip TopMetal2 grid crosses the block's straps | 19 |
| outline | releases 1.0 and 1.1's: die 2220.48 x 1716.12 um, at most 3,812,000 um2 | the same die and core (3,810,610 um2); frozen check 0 changes to outline, pins, pin order, SRAM places | 19 |
| utilization in that core | ceiling 59% (set by run 18) | 54.4% of the netlist, 56.6% placed, 57.2% routed | 18, 19 |
| signal layers / TopMetal2 | Metal1 to Metal5 / none | Metal2 to Metal5 used, supplies up to TopMetal1 / none | 19, own GDS check |
| size | about 33,000 cells (ceiling 66,000, synthesized logic up to 1.5 times that; sign-off bar 99,000) | 86,574 cells (84,054 logic cells) | 19, specification "Size" |
| clock skew, clk | 10% of the period over all registers (own check); port registers within the sign-off window | 0.208 ns slow, 0.087 ns fast; sign-off 0.200 ns, port skew 0.113 ns | 19 |
| DRC / LVS | clean | 0 markers (kit's main, front-end, back-end and well rules) / clean | 19 |
| DRC, the kit's extra rules | clean | 0 markers in all six extra decks (decks 0 and 4 took 116 and 112 minutes) on the release GDS | 20 |
| hand-off SDCs and timing models | source nothing; each port group within 2% of the period | 252 of 252 groups: SDCs within 0.007 ns of the project's constraints, models of both modes within 0.020 ns of the netlist; 117.5 MHz SDC 66 of 66 | 21 |
| trial route to the pins | every signal pin reached on Metal2 to Metal5, TopMetal2 free | 347 of 347, overflow 0, 0 violations, two tops | 21 |

Perspective-correct attributes, from the model's accuracy check (run 12,
`python3 model/check_model.py --long`: 6,037 random triangles with w ratios
log-uniform from 1 to 2^16, 360 slivers 2 pixels high across the tile,
the review's cases), as log2 of the largest error over full scale less
1 LSB (-inf: within 1 LSB). The RTL is 1.1's, so these hold for 1.2:

| target | limit | random triangles | slivers |
|---|---|---|---|
| Q before the clamp, every covered pixel | >= 1 | always (proved in the specification; at least 1 on every pixel checked) | the same |
| w within 32, heights >= 2 pixels | 2^-14 of full scale + 1 LSB | 2^-21.6 (Z; u, v, fog within 1 LSB) | 2^-17.8 |
| w within 1024, heights >= 2 pixels | 2^-10 of full scale + 1 LSB | 2^-12.1 | 2^-12.4 |
| every pixel, thin triangles included | within the specification's bound B | all 3,273,250 sweep pixels and every pixel of the cases | all 33,233 |
| constant attribute | exact (Z within 2 LSB) | exact, Z included | - |

## What is closed and what is open

Closed: the sign-off of run 19 and the release build of run 22 end SIGNOFF
PASS at 7.50 ns in both modes
and all three corners, with every check of the sign-off command passed or
not applicable, the frozen check among them, the lock copy equal to the
specification's with the bench unchanged, and the project's own checks
(floorplan and scan, scan shift through all eight chains, four-state reset,
clock tree, GDS layers, named-risk paths, hand-off views, the hand-off SDC
and timing-model check, the trial route) passing on the same layout. The
same layout passes the sign-off's timing checks at 8.51 ns. The kit's
extra DRC rules, which the release sign-off leaves out as for every release
of over 10,000 cells, ran clean in all six decks on the same GDS (run 20,
`make drc-extra`, 120 minutes). Review rows G1
to G4 are closed (doc/design_review.rst). No mutant survives (30 of 30,
control 20 of 20) and the nine planted faults are each caught.

No row stands in tb/pending, and there is no signoff/pending: nothing that
the sign-off command judges is open. These remain open outside it:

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
  at 7.50 ns.
- The design is about 2.6 times the planned cell count; the specification's
  "Size" section gives the corrected size and why.
- The sign-off's rtl check proves 7,735 of 8,652 registers' next states;
  917 of its 28,344 compare points rest on 20,000 random cycles.
- Capture mode (test_mode 1, scan_en 0) is not timed and no test patterns
  exist for the block. The shift-mode timing models hold scan_en and
  test_mode at 1 and carry no arcs for them; resets are left out of the
  models' comparison with the netlist.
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
- Two makes in one build folder at once can collide on a stage's stamp
  file (run 21); run one make at a time in a build folder.

## Using the repository

The test command, which .ci/run calls in CI:

    make ci

It runs the model's accuracy check (short form), the sign-off command's
lock, design, bench, mutants and coverage checks on the RTL, synthesis and the flow through global placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence check of the
placed netlist against the RTL, `signoff run --early` on the placed DEF,
and the floorplan and scan check.

| target | what it builds |
|---|---|
| `make synth` | netlist and cells by unit in build/synth |
| `make place`, `make layout`, `make eco` | placed, routed and ECO'd layout |
| `make signoff` | every stage to GDS, the full sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), the own checks and the named-risk report |
| `make signoff-117p5` | the sign-off's timing checks of the same layout with clk at 8.51 ns (117.5 MHz), in build/signoff-117p5 |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDCs (also at 8.51 ns), pin order and bank map |
| `make antenna-changes RELEASED_LEF=...` | doc/antenna_changes.rst, the abstract's antenna figures against a released one (generated) |
| `make handoff-check` | the views against the RTL and pin order, and the hand-off SDCs in a plain timer session |
| `make handoff-tables` | doc/handoff_timing.rst, the timing models against the port budgets (generated) |
| `make risk-paths` | worst path of each named timing risk (also at the end of `make signoff`) |
| `make model-check` | the model's accuracy check and sweep, short form (`python3 model/check_model.py --long` for the long one) |
| `make trial-route` | the abstract routed to ports beyond its north and west edges in two small tops |
| `make released-outline RELEASED_LAYOUT=...` | release 1.0's outline, pins and SRAM places written again from its layout and compared with flow/released/rast_1.0.def |
| `make drc-extra` | the kit's extra DRC decks on the final GDS, in a configuration of their own (over an hour) |
| `make checks-test`, `make handoff-check-test`, `make trial-route-test` | each own check on its bad input |
| `make recip-test` | all 2^23 divisors through the reciprocal against floor(2^47 / m), with stalls and bubbles (about two minutes, in build/recip_test) |

The project needs the sign-off command `signoff` (configuration in
signoff/rast.toml, limits in signoff/rast.limits.toml), OpenROAD-flow-scripts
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
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, pins, grid, scan, placement, routing, ECO and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, limits and pending items |
| doc/ | specification (plan.rst), interface, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the team's tools |
