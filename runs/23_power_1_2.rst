23 Power of the release 1.2 layout, whole run and fragment window
=================================================================

The first run of release 1.3. The sign-off's power check on the layout of
release 1.2 (61216d8, GDS SHA-256 8a309943...abf80c280, the working build
folder of runs 18 to 21), twice: over the whole workload run (the
``make signoff`` of run 19, its power/instances.tsv) and in the fragment
window alone (``signoff run signoff/rast_window.toml --only power --out
build/power-1.2-window``, 4 minutes; the window runs from the bench's
``workload_start_ns`` to its ``workload_end_ns`` FIGURE line). The
breakdowns below are from ``scripts/power_breakdown.py`` (``make
power-breakdown``), which reads power/instances.tsv and the routed DEF and
traces each flop's clock pin back through the tree to its gate or port.
The measure's files (tb/rast_tb.sv, tests/cases/workload.*, design.json's
runs, signoff/rast.toml's [power]) are those of 61216d8.

========================== =================== ===================
figure                     whole run (run 19)  fragment window
========================== =================== ===================
workload_ns                100,965.5           95,197.4
                                               (828.8 to 96,026.2)
power                      48.976 mW           50.567 mW
energy                     4,944.9 nJ          4,813.8 nJ
flops (8,656)              21.397 mW           21.919 mW
clock buffers (1,605)      8.062 mW            8.087 mW
clock gates (80)           0.190 mW            0.191 mW
other buffers, inverters   5.600 mW            5.871 mW
logic                      13.195 mW           13.946 mW
SRAMs                      0.532 mW            0.552 mW
========================== =================== ===================

The targets follow: at most 42.87 mW over the whole run (4,328 nJ), and at
most 87.5% of 50.567 mW, 44.246 mW, in the window (4,212 nJ over the
same 95,197 ns). Outside the window the block draws 131.1 nJ in 5,768 ns
(22.7 mW), so both targets ask for about 6.3 mW while fragments flow; a
saving made only while idle cannot reach either.

By the clock that the flops see (window):

============================== ===== ========= ======= =========
source                         flops flops, mW buffers total, mW
============================== ===== ========= ======= =========
u_interp.u_pipe_gate           1,965 14.848    293     18.991
clk, ungated (and the 8 SRAMs) 308   1.704     196     4.223
u_setup.u_run_gate             652   1.027     112     1.355
u_interp.u_front_gate          96    0.660     15      0.942
u_interp.u_hold_gate           94    0.656     16      0.891
u_interp.u_edge_gate           186   0.464     29      0.692
the other 74 gates and pclk    5,355 2.560     944     3.103
============================== ===== ========= ======= =========

pipe_clk's gate opens in every cycle that the output queue has room, so
its 1,965 flops and their tree run in every cycle of the window, bubbles
included: 7.6 uW a flop and 2.1 uW of tree, about 9.7 uW in all. A flop
whose data barely moves (the bases, 4.4 to 4.9 uW) costs half of one that
changes every pixel (8.5 to 9 uW), and the clock pin and tree make up most
of both.

Largest pipe_clk registers (window): the reciprocal's divisor 264 flops
2.368 mW, remainder 264 flops 2.313 mW, pass-through fields 276 flops
(entry and exponent, twelve copies) 1.632 mW, quotient bits 156 flops
1.348 mW; the multipliers' products 196 flops 1.686 mW and scaled planes
108 flops 0.988 mW; the planes 156 flops 1.264 mW; the bases 64 flops in
each of three stages (plane, scale, product) 0.872 mW; the drops and
shifts 81 flops 0.489 mW; plane_r and scale_r 50 flops 0.434 mW; the
entries of the norm, plane, scale and product stages 65 flops 0.401 mW.
The interpolator's own logic draws 10.4 mW, the reciprocal's 2.2 mW and
the four multipliers' 6.3 mW. Outside the interpolator no register group
passes 0.2 mW; the fragment and busy-cycle counters (64 flops on the free
clock) draw 0.37 mW.

What follows from it (the reasons for the RTL changes of release 1.3,
each with its expected saving in the window at 9.7 uW a pipe_clk flop):

- Side fields that pass unchanged beside the pipeline: the entry and e
  through the norm stage and the reciprocal (299 flops a cycle) into a
  ring of rows of which one is written a step (about 2.2 mW); the bases,
  read once from the coefficient buffer in the product stage instead of
  copied three times (192 flops, about 1.2 mW); the drops and shifts as
  one exponent and three rounding shifts (45 flops fewer, 0.4 mW); plane_r
  dropped by reading the planes beside the reciprocal's last stage (25
  flops, 0.24 mW); the hold register's tile and triangle index, which only
  tokens move (18 flops, 0.15 mW).
- Stages clocked only when a valid entry moves in: the bubbles of the
  window (3.1% of its cycles at 0.969 fragments a cycle) and the idle
  cycles outside it; about 0.5 mW in the window.
- The upper 28 bits of the fragment and busy-cycle counters behind a gate
  that opens once in sixteen counts (about 0.3 mW).
- Not taken first: a reciprocal of fewer stages. A radix-4 restoring digit
  needs three carry-propagate adds (against m, 2m and 3m, with 3m carried)
  where two radix-2 steps need two, so six stages of two digits would save
  about 188 flops (1.8 mW) and add about half the reciprocal's logic
  power (about +1.0 mW, before glitches, which the check does not count).

The other buffers and inverters outside the units, read from the layout
(``python3 scripts/buffer_origins.py``, which traces each top-level buffer
not on a clock net back to the signal it carries and on to its loads):
4.10 mW in the window, of which 1.88 mW on the four multipliers' operand
trees (the quotient scale_r, its recoding shared by z, u and v, and each
multiplier's scaled plane: data that changes every pixel and fans out to
every partial-product row), 0.60 mW in the 138 input buffers of vtx_data
(each drives a median 670 um from the north pins to setup's three vertex
slots), 0.24 mW on setup's write data to all eight SRAMs (379 slew and 169
hold buffers over up to 2.3 mm), about 0.11 mW on the banks' read data, and
the rest spread over 680 small groups. By kind: 2.03 mW in timing repair
(rebuffer), 1.10 mW in fan-out and long-wire repair, 0.63 mW at the ports,
0.07 mW for hold. The two-buffer tags, the step selects of setup and
scan_en carry many buffers but little power. None of these is a placement
or repair setting to change: the operand trees follow the multipliers,
which stay (review H1), and moving the vertex slots to the pins moves the
same switching onto their outputs.
