Integration notes
=================

rast is one hard block of the display processor, placed once on the chip
between the geometry engine (vertex port) and the pixel engine (fragment
port), which both abut its north edge. This page gives what the chip
integrator and both neighbours need beyond the ports and registers in
doc/interface.rst.

Views
-----

``make handoff`` builds the views into build/handoff/ from the routed
layout after its ECO:

================= =========================================================
file              contents
================= =========================================================
rast.gds          the layout, pins drawn on their metal
rast.lef          abstract: size, pins, obstructions on Metal1 to Metal5,
                  TopMetal1 supply pins
rast_slow.lib     timing model at 1.08 V, 125 C
rast_typ.lib      timing model at 1.20 V, 25 C
rast_fast.lib     timing model at 1.32 V, -40 C
rast.v            routed netlist
rast_*.spef       parasitics per corner
rast_func.sdc     constraints, functional mode
rast_shift.sdc    constraints, scan shift mode
rast_pins.txt     pin order (flow/pins/rast_pins.txt)
rast_banks.txt    store bank and SRAM address map (flow/pins/rast_banks.txt)
================= =========================================================

Each timing model was written in a session with only its own corner
loaded, from constraints without driving cells, so the fast model carries
the fast clock-to-output. Three things about the views need care:

- The models carry the block's own delays alone, without its clock
  uncertainty or derates, which the chip applies once at the top.
- The kit's extraction rules are nominal only, so rast_slow.spef and
  rast_fast.spef are the nominal extraction with capacitance scaled by 1.12
  and 0.88, as sign-off does; resistance is nominal.
- The constraints source the sign-off command's helper for the port budgets
  (at_mean_arrival); the models leave out the clk/pclk crossing bounds,
  which are internal to the block.

``make handoff-check`` holds the LEF's pins to the RTL's ports and to the
pin order, each Liberty to the ports and clocks, and the LEF's size to the
layout's die.

Outline and pins
----------------

The die is 2220.96 x 1716.12 um with the long edge north. The vertex port
takes the west half of the north edge, the fragment port the east half,
each bus in the order of its neighbour's port list (bit 143 or 95 first,
from west to east), with clk and rst_n between them. APB and the test
ports are on the west edge, north of the macro rows. Signal pins are on
Metal3 and Metal4. The order is the committed file rast_pins.txt.

Nothing of the block is drawn on TopMetal2, which belongs to the chip.
Signals route up to Metal5, so the chip may route over the block only on
TopMetal1 between the block's straps, and on TopMetal2.

Power
-----

The supplies are VDD and VSS. The block's pins are its TopMetal1 straps, 3
um wide, each net every 75.6 um with the other net 37.8 um beside it,
running the full height of the die. The SRAMs' VDD!, VDDARRAY! and VSS! are joined to
them inside the block.

The static drop is judged with the chip's grid assumed as horizontal
TopMetal2 straps over the block, VDD at 50 um + 200 um k and VSS at 150 um
+ 200 um k from the die's south edge, fed where they cross the block's
straps (scripts/feed_points.py writes those points into the sign-off
configuration). The requirement of 3% per rail holds for the chip as a
whole, and the drops of the levels add, so the chip's grid has 3% less the
block's own drop (given in the README, with its run) for its share. A
sparser chip grid than the one assumed raises the block's drop.

Clocks and resets
-----------------

============ ============ ===========================================================
clock        period       notes
============ ============ ===========================================================
clk          8.51 ns      117.5 MHz; insertion delay 1.85 to 2.00 ns at the slow
                          corner, 0.80 to 0.88 ns at the fast corner
pclk         25 ns        asynchronous to clk; insertion about 0.47 ns slow, 0.20 fast
both, shift  40 ns        test_mode = scan_en = 1
============ ============ ===========================================================

The port budgets count from the mean clock arrival at the port registers:
3.4 ns outside the block on the vertex port, 3.8 ns on the fragment port,
12.5 ns on APB, each side. rst_n and presetn are asynchronous; each
neighbour may assert them at any time, for at least the minimum lengths in
the specification (3 cycles of both clocks).

Test
----

Eight scan chains: scan_in[i] to scan_out[i], chains 0 to 6 on clk (about
1,130 flops each) and chain 7 on pclk (86 flops). Shift at 40 ns with
test_mode and scan_en at 1; test_mode keeps the SRAMs disabled and passes
the raw resets to the flops. scripts/scan_shift.py shifts a pattern
through every chain of the routed netlist. The SRAMs' BIST ports are tied
off; the arrays are not tested by scan.
