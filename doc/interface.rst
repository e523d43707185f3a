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
clk             in    1             core clock, 7.50 ns (1.2) or 8.51 ns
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
low while rst_n is asserted and while setup has no room. It falls at the
first clk edge after the edge that writes CTRL.enable = 0, so one more beat
can be taken at that edge, and stays low until the first clk edge after the
edge that writes CTRL.enable = 1. frag_valid is low while rst_n is asserted.

Registers
---------

APB accesses are 32 bits wide, and bits 11:2 of apb_paddr select the
register. ID, STATUS and SCRATCH are kept in the pclk domain and answer in
the first access cycle. CTRL and the counters are kept in the clk domain.
An access to one of them is passed to the core by a toggle handshake, with
the request held stable beside the toggle, and takes six wait states with
clk at 7.50 ns or 8.51 ns and pclk at 25 ns. apb_pready is high only in the
last cycle of a transfer, and apb_pslverr only together with it. An
undecoded offset, and a write to ID or STATUS, completes with pslverr in the
first access cycle. A write to a read-only clk register completes with
pslverr after the crossing's wait states. A read with pslverr returns 0,
and a write with pslverr changes nothing.

======= =========== ====== ====== ============ ===================================
offset  name        access domain reset        contents
======= =========== ====== ====== ============ ===================================
0x000   ID          RO     pclk                0x52415354
0x004   CTRL        RW     clk    0x1, rst_n   bit 0 enable: vertex beats are taken;
                                               bit 1 clear: writing 1 clears every
                                               counter and maximum below, reads 0
0x008   STATUS      RO     pclk                bit 0: the core is in reset
0x00C   SCRATCH     RW     pclk   0, presetn   32 bits, no effect on the core
0x010   FRAGMENTS   RO     clk    0, rst_n     fragment beats sent, markers left out
0x014   TRIANGLES   RO     clk    0, rst_n     triangles formed by setup, empty ones
                                               included
0x018   EMPTY       RO     clk    0, rst_n     empty triangles (culled or off the tile)
0x01C   ERRORS      RO     clk    0, rst_n     protocol errors on the vertex port
0x020   FETCH_MAX   RO     clk    0, rst_n     largest fetch latency in cycles
0x024   SETUP_MAX   RO     clk    0, rst_n     largest setup time of one triangle in
                                               cycles, empty ones included
0x028   STACK_MAX   RO     clk    0, rst_n     largest traverser stack occupancy
0x02C   IDLE        RO     clk                 bit 0: no item, no pending vertex
                                               and no fragment beat in the core,
                                               the output queue included
0x030   CYCLES      RO     clk    0, rst_n     clk cycles in which the core was not idle
======= =========== ====== ====== ============ ===================================

FRAGMENTS, TRIANGLES, EMPTY, ERRORS and CYCLES are 32-bit counters that
wrap. The maxima hold the largest value seen since the last reset or clear.
The fetch latency is counted from the clk edge at which fetch takes a slot
to the edge at which the interpolator registers word 0 of it, which is 3 by
construction (the specification's limit is 4). Unused upper bits read 0.

The core counts an event two clk cycles after it happens, and a clear takes
effect one clk cycle after the CTRL write, so it also removes an event of
the write's own cycle. The core performs the access at the clk edge at which
it answers. Because the request takes longer than two clk cycles to reach
the core, a read always includes every event that happened before its
setup phase. IDLE and CYCLES follow the core's busy state one clk cycle
late.

Below, a transfer completes at the pclk edge at which apb_pready is sampled
high. The request toggle and the answer toggle each cross through a
four-stage synchronizer. The core answers on the first clk edge after the
request has passed its synchronizer, and apb_pready rises on the first pclk
edge after the answer has passed its own. With t the time from the pclk edge
that ends the setup phase to the next clk edge (0 < t <= Tclk), an access to
a clk register therefore takes floor((t + 4 Tclk) / Tpclk) + 5 wait states.
With clk at 7.50 ns (release 1.2) or 8.51 ns (releases 1.0 and 1.1, and 1.2
run at 117.5 MHz) and pclk at 25 ns, that is six at every phase of the two
clocks.

Each domain also takes the other domain's reset in as data, through a
two-stage synchronizer that its own raw reset clears. The counts below hold
when the first stage of that synchronizer resolves at once. When it
resolves one edge late, each of them grows by one edge.

In the pclk domain the core counts as in reset from the second pclk edge
after rst_n falls until the second pclk edge after rst_n rises. STATUS bit 0
shows this state. While it is set, an access to a clk register completes
with pslverr in its first access cycle and the pclk end of the crossing is
held in reset. An access that was already waiting when rst_n fell completes
by the fourth pclk edge after the fall, with pslverr, unless its answer had
already entered the APB side's synchronizer. In that case it can complete
normally up to the third edge, with read data taken before the reset, or
with a write that took effect and is then undone by the reset.

The APB side leaves reset on the second pclk edge after presetn rises. An
access that began before then is taken at the first pclk edge after the APB
side leaves reset (the third after presetn rises) and answered from there
as any other access. Because presetn itself clears the synchronizer that
samples rst_n, that synchronizer already holds rst_n when the APB side
leaves reset, so an access in the first cycle after that reaches the core
if rst_n is high. If presetn rises inside the recovery window of these
flops, the core can count as in reset for one more pclk cycle, and such an
access then completes with pslverr.

In the clk domain the end of the crossing is held from the second clk edge
after presetn falls until the second clk edge after presetn rises, and
whenever the core is in reset. The rest of the core does not see presetn.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - setup writes and fetch reads the same macro in one cycle
     - the read goes ahead, and the write waits while that macro is read, at
       most the four cycles of one fetch
   * - fetch of the next item while the interpolator uses both coefficient
       buffers
     - fetch waits until a buffer is free, so a buffer in use is never written
   * - APB access to a clk register while STATUS bit 0 is set
     - completes in its first access cycle with pslverr and has no effect
   * - rst_n falls while an APB access to a clk register waits
     - completes with pslverr by the fourth pclk edge after the fall, or
       normally by the third if its answer had already entered the APB side's
       synchronizer. CTRL then holds its reset value either way.
   * - presetn falls during an access to a clk register
     - the access is dropped. A write either reached CTRL whole, clear
       included, or not at all, and it is never repeated.
   * - rst_n and presetn both asserted, released in either order
     - both ends of the crossing restart with both toggles at 0, and no request
       or completion is seen that was not made after the release
   * - CTRL.clear in the cycle of a counted event
     - the counter reads 0 afterwards: clear wins
   * - CTRL write with both enable and clear
     - both take effect
   * - read of a counter while it counts
     - returns its value at the clk edge at which the core answers
   * - vertex beat held valid from the release of rst_n
     - vtx_ready rises on the third clk edge after the release (the fourth
       if its synchronizer resolves one edge late), and the beat is taken on
       the first edge at which it is high (CTRL.enable resets to 1)
   * - APB access to a clk register in the first pclk cycles after rst_n is
       released
     - completes with pslverr until STATUS bit 0 clears, normally afterwards
   * - APB access in the first pclk cycle after presetn is released
     - completes once the APB side has left reset, normally, or for a clk
       register with pslverr while rst_n is low
