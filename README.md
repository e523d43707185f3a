# rast

rast is the homogeneous rasterizer and attribute interpolator of an avionics
display processor, on IHP SG13G2 at 117.5 MHz. It takes triangles as
144-bit vertex beats, forms their edges and perspective planes in a setup
unit with two 24x24 multipliers, keeps up to 128 triangles of the current
64x64 screen tile in a store of eight 256x64 SRAMs, walks each tile down to
2x2 quads, and sends one perspective-correct fragment (x, y, Z, u, v, fog)
per covered pixel on a 96-bit port, with APB for control and status.

![rast routed layout](doc/rast_layout.png)

The routed block, 2220.96 x 1716.12 um: the eight SRAMs in two columns
along the south, setup in the north-west under the vertex pins, the
interpolator in the north-east under the fragment pins.

## Targets and results

Figures come from commit 2ba68c2 (RTL frozen at 0329513), full sign-off
run 04 (runs/04_signoff.rst) unless another run is named.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 8.51 ns | setup slack SETUP_FUNC_SLOW ns | 04 |
| hold, fast corner 1.32 V -40 C | >= 0 | HOLD_FUNC_FAST ns | 04 |
| scan shift, both clocks 40 ns, setup / hold | >= 0 | SETUP_SHIFT_SLOW / HOLD_SHIFT_FAST ns | 04 |
| APB clock 40 MHz, asynchronous | 25 ns | met (pclk paths in the same runs) | 04 |
| vertex port budget | 3.4 ns outside | met, from the mean clock arrival | 04 |
| fragment port budget | 3.8 ns outside | met | 04 |
| APB budgets | 12.5 ns each side | met; outputs from flops | 04 |
| fragments per cycle, mid-size triangles | >= 0.85 | 0.969 (model estimate 0.989) | 04, bench workload |
| fetch latency | <= 4 cycles | 3 | 04, every bench run |
| setup time per triangle | <= 40 cycles | 38 | 04 |
| static IR drop per rail | <= 3% | IR_DROP | 05 |
| outline | about 1.3:1, long edge north, 52% start | 2220.96 x 1716.12 um (1.29:1), 52.0% outline, 55% routed | 03 |
| signal layers / TopMetal2 | Metal1 to Metal5 / none | Metal2 to Metal4 used / none | 04, own GDS check |
| size | about 33,000 cells (ceiling 66,000, synthesized logic up to 1.5 times that) | 81,088 cells | 01, specification "Size" |
| clock skew, clk | sign-off window for port registers | 0.159 ns slow, 0.080 ns fast over all registers | own clock check |
| DRC / LVS | clean | DRC_RESULT / clean | 04 |

## What is closed and what is open

VERDICT_PARAGRAPH

Open items stand in signoff/pending and tb/pending with their figures.

- The attribute planes use 20-bit cofactors, all that the store's 768 bits
  for planes and exact edges allow. Where the w values of one triangle
  differ by more than about 30 times, attributes near the vertex with the
  largest w lose accuracy (specification, "Perspective-correct
  attributes"; review row V2).
- The design is about 2.5 times the planned cell count; the specification's
  "Size" section gives the corrected size and why.
- One mutant survives: bit 19 of the 32-bit ERRORS counter, which needs
  2^19 protocol errors.
- The hand-off timing models include the block's uncertainty and derates.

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
| `make signoff` | every stage to GDS, the full sign-off and the own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin order and bank map |
| `make checks-test` | each own check on its bad input |

The project needs the sign-off command `signoff` (configuration in
signoff/rast.toml, limits in signoff/rast.limits.toml), OpenROAD-flow-scripts
with the IHP SG13G2 kit, KLayout and Python 3. The tools for synthesis,
place and route, simulation and equivalence, their versions and which step
each runs, are in tools/README.rst.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench, twelve runs |
| model/ | bit-accurate reference model and the generator of tests/cases/ |
| constraints/ | SDC for the func and shift modes |
| flow/ | floorplan, pins, grid, scan, placement, routing, ECO and hand-off scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, limits and pending items |
| doc/ | specification (plan.rst), interface, design review, integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the team's tools |
