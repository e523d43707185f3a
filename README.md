# rast

rast is the homogeneous rasterizer and attribute interpolator of an avionics
display processor, on IHP SG13G2 at 117.5 MHz. It takes triangles as
144-bit vertex beats, forms their edges and perspective planes in a setup
unit with two 24x24 multipliers, keeps up to 128 triangles of the current
64x64 screen tile in a store of eight 256x64 SRAMs, walks each tile down to
2x2 quads, and sends one perspective-correct fragment (x, y, Z, u, v, fog)
per covered pixel on a 96-bit port, with APB for control and status.

![rast routed layout](doc/rast_layout.png)

The routed block, 2220.48 x 1716.12 um: the eight SRAMs in two columns
along the south, setup in the north-west under the vertex pins, the
interpolator in the north-east under the fragment pins.

## Release 1.0

Release 1.0 is commit f658074. A clone of it in an empty folder built every
view with `make signoff`, `make handoff` and `make handoff-check` and ended
SIGNOFF PASS, also under the release bars (`--release`), with every own
check passing (run 11, runs/11_release.rst).
The views and what the chip integrator and both neighbours need to use
them are in doc/integration.rst. Later commits hold records and documents
only.

## Targets and results

Figures come from the release build of commit f658074, run 11, unless
another run is named. Run 08, the same layout built from d54c7b5, recorded
runs/signoff.csv, and runs 10 and 11 matched it in every figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 8.51 ns | setup slack +0.430 ns (typical +2.811, fast +3.564) | 11 |
| hold, fast corner 1.32 V -40 C | >= 0 | hold slack +0.071 ns (typical +0.140, slow +0.218) | 11 |
| scan shift, both clocks 40 ns, setup / hold | >= 0 | +21.26 / +0.085 ns | 11 |
| APB clock 40 MHz, asynchronous | 25 ns | met (pclk paths in the same run) | 11 |
| vertex port budget | 3.4 ns outside | met, +1.430 ns at the slow corner, from the mean clock arrival | 11 |
| fragment port budget | 3.8 ns outside | met, frag_ready +1.957 ns, outputs +3.355 ns | 11 |
| APB budgets | 12.5 ns each side | met; outputs from flops | 11 |
| fragments per cycle, mid-size triangles | >= 0.85 | 0.969 (model estimate 0.989) | 11, bench workload |
| placed timing, clk, slow corner | within 5% of the period (WNS >= -0.43 ns) | +0.866 ns after placement, TNS 0 | 11 |
| fetch latency | <= 4 cycles | 3 | 11, every bench run |
| setup time per triangle | <= 40 cycles | 38 | 11 |
| static IR drop per rail | <= 3% | VDD 0.149%, VSS 0.175% (2.10 mV), fed where an assumed chip TopMetal2 grid crosses the block's straps | 11 |
| outline | about 1.3:1, long edge north, 52% start; die at most 3,812,000 um2 | die 2220.48 x 1716.12 um (1.29:1), 3,810,610 um2, core 3.75 mm2; 52.0% at the outline, 54.5% routed | 11 |
| signal layers / TopMetal2 | Metal1 to Metal5 / none | Metal2 to Metal5 used, supplies up to TopMetal1 / none | 11, own GDS check |
| size | about 33,000 cells (ceiling 66,000, synthesized logic up to 1.5 times that) | 80,962 cells (76,649 logic cells) | 11, specification "Size" |
| clock skew, clk | 10% of the period over all registers (own check); port registers within the sign-off window | 0.177 ns slow, 0.078 ns fast; sign-off 0.182 ns, port skew 0.060 ns | 11 |
| DRC / LVS | clean | 0 markers (kit's main, front-end, back-end and well rules) / clean | 11 |
| DRC, the kit's extra rules | clean | 0 markers in all six extra decks (decks 0 and 4 took 106 and 135 minutes) on the release GDS | 09 |
| hand-off SDCs | source nothing; each port group within 2% of the period of sign-off | 132 of 132 groups within 2 ps of the project's constraints | 11 |

## What is closed and what is open

Closed: the release build of run 11 ends SIGNOFF PASS at both modes and all
three corners, with every check of the sign-off command passed or not
applicable, the lock copy equal to the specification's, and the project's
own checks (floorplan and scan, scan shift through all eight chains,
four-state reset, clock tree, GDS layers, named-risk paths, hand-off views
and the hand-off SDC check) passing on the same layout. No mutant survives
(30 of 30, control 20 of 20). The reference of the RTL holds no unknown, so
the equivalence checks take none as either value. The kit's extra DRC
rules, which the release sign-off leaves out as for every release of over
10,000 cells, ran clean in all six decks on the same GDS (run 09,
`make drc-extra`, 139 minutes).

No row stands in tb/pending, and there is no signoff/pending: nothing that
the sign-off command judges is open. These remain open outside it:

- The kit's density rules were not run. The block's GDS carries no fill,
  and the chip's fill step and density check must cover it
  (doc/integration.rst, "Metal fill and density").
- The attribute planes use 20-bit cofactors, all that the store's 768 bits
  for planes and exact edges allow. Where the w values of one triangle
  differ by more than about 30 times, attributes near the vertex with the
  largest w lose accuracy (specification, "Perspective-correct
  attributes"; review row V2).
- The design is about 2.5 times the planned cell count; the specification's
  "Size" section gives the corrected size and why.
- The sign-off's rtl check proves 7,171 of 7,998 registers' next states;
  827 of its 26,382 compare points rest on 20,000 random cycles.
- Capture mode (test_mode 1, scan_en 0) is not timed, no test patterns
  exist for the block, and the timing models hold the functional mode
  only (scan_en and test_mode have no arcs). The chip's test integration
  times shift from the netlist with rast_shift.sdc.
- No chip-level trial route has shown that the chip's router reaches every
  signal pin through the LEF's obstructions.
- The fast timing model times the SRAMs at -55 C, the kit's only fast SRAM
  corner, and the cells at -40 C.
- The clock-tree skew bound (0.15 ns) is a setting of the layout tool, kept
  in tools/.

## Using the repository

The test command, which .ci/run calls in CI:

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks on the RTL, synthesis and the flow through global placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the equivalence check of the
placed netlist against the RTL, `signoff run --early` on the placed DEF,
and the floorplan and scan check.

| target | what it builds |
|---|---|
| `make synth` | netlist and cells by unit in build/synth |
| `make place`, `make layout`, `make eco` | placed, routed and ECO'd layout |
| `make signoff` | every stage to GDS, the full sign-off (`SIGNOFF_FLAGS=--record` renews runs/signoff.csv), the own checks and the named-risk report |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone SDCs, pin order and bank map |
| `make handoff-check` | the views against the RTL and pin order, and the hand-off SDCs in a plain timer session |
| `make handoff-tables` | doc/handoff_timing.rst, the timing models against the port budgets (generated) |
| `make risk-paths` | worst path of each named timing risk (also at the end of `make signoff`) |
| `make drc-extra` | the kit's extra DRC decks on the final GDS, in a configuration of their own (over an hour) |
| `make checks-test`, `make handoff-check-test` | each own check on its bad input |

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
| model/ | bit-accurate reference model and the generator of tests/cases/ |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, pins, grid, scan, placement, routing, ECO and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, limits and pending items |
| doc/ | specification (plan.rst), interface, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the team's tools |
