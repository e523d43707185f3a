39 Test mode: shift and capture timed together, both outlines
=============================================================

Working build, commits 889da67 to db2304c. The layouts are release 1.3's
(released outline) and 2.0's (compact), relaid from this tree after
tools/tools.mk changed: ``make eco`` and ``make eco-compact`` gave the GDS
9fc398aa356a67f3...5bc8 and 3a4b95184f31d933...a6f3 again. Each timing
run is ``signoff run signoff/rast.toml --only timing`` (and
signoff/rast_compact.toml) in a folder of its own, on both modes at three
corners.

The test mode (constraints/rast_shift.sdc) now holds only test_mode at 1.
scan_en is free and has input delays of 16 ns (minimum 0) on clk and, with
-add_delay, on pclk.

First form: crossing bounds between the two clocks' registers
-------------------------------------------------------------

With set_max_delay and set_false_path -hold written from
[all_registers -clock clk] to [all_registers -clock pclk] and back, hold
failed in the test mode at every corner, in both outlines:

============ ========================== ==========================
corner       released outline           compact outline
============ ========================== ==========================
slow         -1.096 ns, 538 endpoints   -0.393 ns, 25 endpoints
typical      -0.759 ns, 716 endpoints   -0.321 ns, 48 endpoints
fast         -0.555 ns, 866 endpoints   -0.285 ns, 248 endpoints
============ ========================== ==========================

Every failing path starts at scan_en with its pclk input delay and ends at
a scan enable (SCE) of a clk register, for example at the slow corner::

  Startpoint: scan_en (input port clocked by pclk)
  Endpoint: u_setup.move_carry[19]$_DFF_PP0_ (clocked by clk)
    0.4449   input external delay (pclk reference pin)
    0.7654   data arrival time (scan_en, load_slew5660/X, SCE)
    2.0792   clock clk at u_setup.move_carry[19]/CLK, behind u_setup.u_run_gate
   -1.0955   slack (VIOLATED)

A session of our own with the same parasitics split scan_en's hold by the
clock of its input delay and the clock of the register (slow / fast): clk
to clk +0.344 / +0.082 ns, pclk to pclk +1.128 / +0.415 ns, clk to pclk
+2.568 / +1.053 ns, pclk to clk -1.096 / -0.556 ns. scan_en's time on pclk
says nothing of its time at clk's registers, so only that foreign pair
fails, and it is no real path.

Second form: bounds from each clock to the other's registers
------------------------------------------------------------

Bounds from [get_clocks clk] to pclk's registers and back removed the
misses: slack passed in both outlines, and the exceptions matched paths.
A cut of the foreign pair alone (``-from [get_clocks pclk] -through
[get_ports scan_en] -to`` clk's registers, and back) passed slack too, but
the sign-off's exception audit reported that the four lines matched no
path in any mode, although the timer applied them; it was dropped.

The hand-off's model comparison (run 40) then failed 21 port groups in the
test mode: in the session that times a Liberty model, all_registers finds
no register, and each bound with an empty register list became a bound on
every path of its clock, cutting every hold check.

Kept form: bounds from clock to clock
-------------------------------------

The bounds run from clock to clock, as in func. With scan_en on both
clocks, they take only its foreign arrival, and each register keeps
scan_en's setup and hold on its own clock. Both outlines (timing_r4,
timing_c4):

======================= ======================== ========================
figure                  released outline         compact outline
======================= ======================== ========================
test mode setup, slow   +14.956 ns (1.3: +21.72) +14.385 ns (2.0: +21.82)
test mode setup, typ /  +18.401 / +20.439 ns     +18.058 / +20.238 ns
fast
test mode hold, fast    +0.083 ns (1.3: +0.084)  +0.087 ns (2.0: +0.087)
test mode hold, typ /   +0.167 / +0.302 ns       +0.181 / +0.306 ns
slow
func setup / hold       +0.229 / +0.084 ns,      +0.100 / +0.087 ns,
                        unchanged                unchanged
timed endpoints         59,294 (1.3: 50,865)     59,294 (2.0: 50,865)
excepted endpoints      33,732 (1.3: 16,874)     33,732 (2.0: 16,874)
======================= ======================== ========================

The moved figures and their causes:

- Test-mode setup falls by 6.8 ns (released) and 7.4 ns (compact): it is
  now scan_en on clk, with 16 ns outside the block, to a clock gate's test
  enable (released: the read gate of bank 2, u_store.g_bank[2].u_bank.
  u_read_gate; compact: the traverser's u_trav.u_next_gate). Repair left
  scan_en a string of some twenty fanout buffers (load_slew*, mostly
  buf_1) rather than a tree: 7.3 ns from the port to the released gate at
  the slow corner. It was the scan chains alone before.
- The released outline's worst hold is now in the test mode: scan_en on
  clk to the scan enable of u_setup.move_carry[19], behind the gated clock
  of u_setup, +0.083 ns at the fast corner (func: +0.084 ns). In the compact
  outline the worst hold stays a functional path (+0.087 ns).
- Timed endpoints rise by 8,429: the scan enables of the 8,315 flops and
  the test enables of the 114 clock gates, now that scan_en is free; the
  data inputs were timed before as well in func.
- Excepted endpoints double: the clock-to-clock bounds now hold scan_en's
  foreign arrival at every register of the other clock, besides the
  crossing paths and the resets.

The crossing check passes in both modes (crossings_r): the reset scheme
names func alone, the bypass entry (other) the test mode; 8,280 reset
bypass crossings and 10 reset crossings, as before.

Synthesis lock
--------------

In a clean clone of 2bc1c92, ``make synth`` and ``make synth
OUTLINE=compact`` started half a second apart in one build folder. The first
synthesized (85,879 cells in the estimate, 8,315 registers); the second
waited on the lock and printed "build/synth/rast.v was made from this stamp
by another make"; both ended with status 0, and the netlist equals the
working build's (SHA-256 c22ad836bc2686f2...).
