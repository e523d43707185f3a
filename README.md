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

Figures come from the layout of commit e4bdeb9 (RTL frozen at 0329513)
and its full sign-off, run 06 (runs/06_signoff.rst), unless another run is
named. Later commits change documents, records, the CI's netlisting
helper and the hand-off model script only.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns uncertainty | 8.51 ns | setup slack +0.244 ns (typical +2.518, fast +3.375) | 06 |
| hold, fast corner 1.32 V -40 C | >= 0 | hold slack +0.077 ns (typical +0.140, slow +0.202) | 06 |
| scan shift, both clocks 40 ns, setup / hold | >= 0 | +21.95 / +0.077 ns | 06 |
| APB clock 40 MHz, asynchronous | 25 ns | met (pclk paths in the same runs) | 06 |
| vertex port budget | 3.4 ns outside | met, from the mean clock arrival | 06 |
| fragment port budget | 3.8 ns outside | met | 06 |
| APB budgets | 12.5 ns each side | met; outputs from flops | 06 |
| fragments per cycle, mid-size triangles | >= 0.85 | 0.969 (model estimate 0.989) | 06, bench workload |
| placed timing, clk, slow corner | within 5% of the period (WNS >= -0.43 ns) | +0.824 ns after placement, TNS 0 | 05 |
| fetch latency | <= 4 cycles | 3 | 06, every bench run |
| setup time per triangle | <= 40 cycles | 38 | 06 |
| static IR drop per rail | <= 3% | VDD 0.14%, VSS 0.17% (2.06 mV), fed where an assumed chip TopMetal2 grid crosses the block's straps | 06 |
| outline | about 1.3:1, long edge north, 52% start | die 2220.96 x 1716.12 um (1.29:1), core 3.75 mm2; 52.0% of the core at the outline, 54.7% routed | 06 |
| signal layers / TopMetal2 | Metal1 to Metal5 / none | Metal2 to Metal4 used, supplies up to TopMetal1 / none | 06, own GDS check |
| size | about 33,000 cells (ceiling 66,000, synthesized logic up to 1.5 times that) | 81,088 cells (76,911 logic cells) | 06, specification "Size" |
| clock skew, clk | 10% of the period over all registers (own check); port registers within the sign-off window | 0.143 ns slow, 0.103 ns fast; sign-off 0.203 ns, port skew 0.102 ns | 06 |
| DRC / LVS | clean | 0 markers (kit's main, front-end, back-end and well rules) / clean | 06 |

## What is closed and what is open

Closed: the full sign-off of run 06 ends SIGNOFF PASS at both modes and
all three corners, with every check of the sign-off command passed or not
applicable, and the project's own checks (floorplan and scan, scan shift
through all eight chains, four-state reset, clock tree, GDS layers,
hand-off views) pass on the same layout. The RTL is frozen at 0329513.

Not checked, and therefore open: two of the six decks of the kit's extra
DRC rules (the sign-off runs them only at a designer's request over 10,000
cells; on this layout the other four are clean, run 07, and decks 0 and 4
had not ended after 51 minutes), and the kit's density rules (no fill
beyond filler cells).

No row stands in tb/pending, and there is no signoff/pending: nothing that
the sign-off command judges is open. These remain open outside it:

- The attribute planes use 20-bit cofactors, all that the store's 768 bits
  for planes and exact edges allow. Where the w values of one triangle
  differ by more than about 30 times, attributes near the vertex with the
  largest w lose accuracy (specification, "Perspective-correct
  attributes"; review row V2).
- The design is about 2.5 times the planned cell count; the specification's
  "Size" section gives the corrected size and why.
- One mutant survives: bit 19 of the 32-bit ERRORS counter, which needs
  2^19 protocol errors.
- The equivalence check in CI and the sign-off's rtl check both take an
  unknown value of the RTL (an array index past the end in setup, on
  states that no input reaches) as either value, and 785 of the rtl
  check's 26,382 points rest on random runs rather than proof.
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
