rast interface
==============

This page gives what the neighbours and the chip see of rast: its ports,
its registers, and the outcome wherever two requests meet on one address or
resource. The formats of the beats and the arithmetic are in the
specification (doc/plan.rst).

Ports
-----

=============== ===== ===== ======= ===================================================
port            dir   width clock   notes
=============== ===== ===== ======= ===================================================
clk             in    1             core clock, 117.5 MHz
rst_n           in    1             core reset, active low, asynchronous assertion
vtx_valid       in    1     clk
vtx_data        in    144   clk     one vertex or control beat
vtx_ready       out   1     clk     from a flop
frag_valid      out   1     clk     from a flop
frag_data       out   96    clk     from flops
frag_ready      in    1     clk
pclk            in    1             APB clock, 40 MHz, asynchronous to clk
presetn         in    1             APB reset, active low, asynchronous assertion
apb_psel        in    1     pclk
apb_penable     in    1     pclk
apb_pwrite      in    1     pclk
apb_paddr       in    12    pclk    byte address; bits 1:0 are ignored
apb_pwdata      in    32    pclk
apb_prdata      out   32    pclk    from flops
apb_pready      out   1     pclk    from a flop
apb_pslverr     out   1     pclk    from a flop
scan_en         in    1             scan shift enable; opens every clock gate
test_mode       in    1             raw resets to the flops, SRAMs disabled
scan_in         in    8             chain inputs, 0 to 6 in clk, 7 in pclk
scan_out        out   8             chain outputs
=============== ===== ===== ======= ===================================================

Both streaming ports follow the usual valid/ready rule: a beat moves on
every clk edge at which valid and ready are both high, valid never waits
for ready, and data holds while valid is high and ready low. vtx_ready is
low while rst_n is asserted, while CTRL.enable is 0, and while setup has no
room; frag_valid is low while rst_n is asserted.

Registers
---------

APB accesses are 32 bits wide. Registers in the pclk domain answer with
pready in the first access cycle. Registers in the clk domain are reached
through a toggle handshake and answer after a few cycles of both clocks;
while the core is in reset they answer at once with pslverr.

======= =========== ====== ====== ==========================================
offset  name        access domain contents
======= =========== ====== ====== ==========================================
0x000   ID          RO     pclk   0x52415354
0x004   CTRL        RW     clk    bit 0 enable (reset 1): vertex beats are taken;
                                  bit 1 clear: writing 1 clears every counter
                                  and maximum below, reads 0
0x008   STATUS      RO     pclk   bit 0: core in reset
0x00C   SCRATCH     RW     pclk   32 bits, reset 0
0x010   FRAGMENTS   RO     clk    fragment beats sent, markers left out
0x014   TRIANGLES   RO     clk    triangles formed by setup, empty ones included
0x018   EMPTY       RO     clk    empty triangles (culled or off the tile)
0x01C   ERRORS      RO     clk    protocol errors on the vertex port
0x020   FETCH_MAX   RO     clk    largest fetch latency in cycles
0x024   SETUP_MAX   RO     clk    largest setup time of one triangle in cycles
0x028   STACK_MAX   RO     clk    largest traverser stack occupancy
0x02C   IDLE        RO     clk    bit 0: no item anywhere in the core
0x030   CYCLES      RO     clk    clk cycles in which the core was not idle
======= =========== ====== ====== ==========================================

Counters are 32 bits and wrap. Any other offset, and a write to a read-only
register, completes with pslverr; a read with pslverr returns 0 and a write
with pslverr changes nothing.

Where requests meet
-------------------

=============================================== ==============================================
case                                            outcome
=============================================== ==============================================
setup writes and fetch reads the same macro     the read goes ahead; the write waits a cycle
in one cycle
fetch of the next item while the interpolator    fetch waits until a buffer is free; a buffer
uses both coefficient buffers                    in use is never written
APB access to a clk register during rst_n        completes at once with pslverr, no effect
APB access to a clk register when rst_n is       completes with pslverr; a write may or may
asserted while it waits                          not have reached CTRL
presetn during a clk register access             the access is dropped; a write may or may not
                                                 have reached CTRL
CTRL.clear in the cycle of a counted event       the counter reads 0 afterwards: clear wins
vertex beat in the first clk cycle after rst_n   taken if CTRL.enable (reset 1) and vtx_valid
is released                                      are high
APB access in the first pclk cycle after         completes normally
presetn is released
=============================================== ==============================================
