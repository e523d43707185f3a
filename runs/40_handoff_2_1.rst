40 Test hand-off of both outlines: chain files, test-mode models, mask files
============================================================================

Working build, commits 12320f8 to c548c73, on the layouts of run 39
(release 1.3's and 2.0's GDS). For each outline, one make after another:
``make handoff``, ``make handoff-check``, ``make handoff-check-test``,
``make handoff-tables``, ``make scan-shift``, ``make scan-masks`` and
``make checks-test`` (with -compact for the compact outline).

Chain files
-----------

scripts/scan_chain_file.py traced the hand-off netlist (3 s): 8 chains,
8,315 flops, 1,176 or 1,175 on clk (chains 0 to 6) and 86 on pclk (chain 7),
all on the rising edge, in both outlines. Each chain passes inverter pairs
that repair left (4 in chain 0 of the released outline, up to 92 in others),
never an odd number between two flops. The chains equal the flow's
stitch-time lists in order and clock. The shift simulation loaded 1,240
cycles through the file into the routed netlist: 267,693 checks (every
flop's Q and scan input over the last 16 cycles, every scan_out), 0 errors,
in both outlines. It failed, as it must, on a flop skipped and two flops
swapped in the netlist and on the chain file with two neighbours of chain 0
swapped (positions 589 and 590: 32 errors, all on those two flops).

Test-mode models and the hand-off check
---------------------------------------

The test-mode models of both outlines carry scan_en's setup and hold arcs
on clk and on pclk at all three corners, and test_mode has none; the view
check demands exactly that. The port-slack check compares scan_en on each
clock by itself, taking the paths that the clock both launches and
captures. Under the hand-off SDCs (setup / hold):

========== ===================== ===================== ===================== =====================
corner     released, scan_en on  released, scan_en on  compact, scan_en on   compact, scan_en on
           clk                   pclk                  clk                   pclk
========== ===================== ===================== ===================== =====================
slow       +15.013 / +0.367 ns   +20.737 / +1.139 ns   +14.445 / +0.890 ns   +19.428 / +2.440 ns
typical    +18.465 / +0.195 ns   +21.861 / +0.673 ns   +18.109 / +0.514 ns   +21.139 / +1.422 ns
fast       +20.500 / +0.103 ns   +22.545 / +0.417 ns   +20.295 / +0.292 ns   +22.073 / +0.870 ns
========== ===================== ===================== ===================== =====================

All 300 port groups pass (252 before: scan_en's own groups are new), the
hand-off SDCs within 0.003 ns of the project's constraints and the models
within 0.011 ns of the netlist, as in release 1.3, and the 117.5 MHz SDC in
78 of 78 groups. The compact outline: 300 of 300 and 78 of 78, the SDCs
within 0.009 ns and the models within 0.014 ns, as in release 2.0.

The first run of the check failed one group in the released outline:
scan_en on clk, setup in the slow model, +17.611 ns against +16.547 in the
netlist. The group took every path captured by clk, and the worst was
scan_en's pclk arrival, bounded by a max delay that ignores clock latency,
which no model arc can hold (the resets are left out of the comparison for
the same reason). A filter of -from [get_clocks clk] -through
[get_ports scan_en] found no path at all in the plain timer, which takes no
-through at a path's start, so every group read none against none; the
check now finds every path to each endpoint and keeps those launched by the
group's clock.

Bad inputs (``make handoff-check-test``), all refused in both outlines:
the functional SDC with the vertex budget 1 ns longer (1.003 ns apart), the
slow test model at the fast corner (four groups apart by 1.40 to 4.02 ns),
the chain file with chain 7 on clk (scan_in[7] and scan_out[7] refused),
and the slow test model without scan_en's two pclk timing groups: the view
check reports "scan_en has no hold_rising or setup_rising arc from pclk",
and the port-slack check fails exactly scan_en_pclk setup and hold (none
against +21.628 and +0.820 ns). Up to release 2.0 these ran on the released
views only; they now run on the compact views too.

Mask files
----------

scripts/scan_masks.py wrote each outline's mask file in 5 s from the
hand-off netlist, the slow Liberty and the crossing report of a crossings
check of its own (``signoff run ... --only crossings``), with test_mode 1,
scan_en 0 and both resets 1:

================ ===== ===================================================
section          count contents
================ ===== ===================================================
sources          512   A_DOUT of the eight SRAMs
capture          256   the banks' read registers (read_data)
launch_capture   2,741 the above, the interpolator's buffer registers and
                       edge_raw, the traverser's next_* registers
crossing         70    36 on clk (answer_data, answer_error, clear,
                       enable_reg, the request synchronizer's first stage),
                       34 on pclk (prdata_reg, pslverr_reg, the answer
                       synchronizer's first stage)
================ ===== ===================================================

No clock gate's enable lies in a cone, so no gated register is listed for
that reason. The four-state check (scripts/scan_mask_xsim.py, 128 loads
shifted in through the chain file, A_DOUT forced unknown, 2 min 35 s on 4
threads):

=============================== ========== ========== =========== =======
capture                         unknown,   unknown,   listed      missing
                                released   compact
=============================== ========== ========== =========== =======
one pulse of clk                256        256        256         0
launch and capture at 7.50 ns   2,673      2,735      2,741       0
one pulse of both clocks        256        256        256         0
=============================== ========== ========== =========== =======

The 68 listed flops that stayed known in the released outline (62 of
u_interp.g_buffer[1].word3_q, 6 of top_left_q) need enables that random
loads rarely set; in the compact outline 6. No crossing receiver ended
unknown in the pulse of both clocks, since a zero-delay simulation has no
phase between them; the crossing section equals the report's 70 receivers.
With one flop dropped from each section in turn (capture, launch and
capture, crossing), the check failed each time, in both outlines.

``make checks-test`` caught every bad input of the own checks in both
outlines, the new ones (chain file swapped, each mask section short of one
flop) among them.
