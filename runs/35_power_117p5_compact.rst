35 Compact outline: power in the window and at 8.51 ns, timing at 8.51 ns; released outline made again
========================================================================================================

Working build, run 34's compact layout (GDS 3a4b9518...a6f3), each check
alone in its own folder:

- ``make power-window-compact`` (signoff/rast_compact_window.toml, --only
  power, with the breakdown);
- ``signoff run signoff/rast_compact_117p5.toml -D clk_period=8.51 --only
  power,ir`` and ``signoff run signoff/rast_compact_117p5_window.toml -D
  clk_period=8.51 --only power``;
- ``signoff run signoff/rast_compact.toml -D clk_period=8.51 --only
  corners,parasitics,slack,clocks,electrical,constrained,exceptions`` (the
  checks of ``make signoff-117p5-compact``).

=============================== ===================== =====================
figure                          1.3, released outline 2.0, compact outline
                                (runs 29, 30)
=============================== ===================== =====================
power at 7.50 ns, whole run     43.70 mW              42.91 mW (run 34)
power at 7.50 ns, window        45.59 mW, 4,343.1 nJ  44.76 mW, 4,263.2 nJ
                                                      (95,257.4 ns)
power at 8.51 ns, whole run     38.65 mW              37.94 mW, 4,334.6 nJ
                                                      (114,240.5 ns)
power at 8.51 ns, window        40.22 mW              39.47 mW
IR drop VDD / VSS at 8.51 ns    0.139% / 0.207%       0.159% / 0.173%
setup / hold at 8.51 ns         +1.239 / +0.084 ns    +1.110 / +0.087 ns
(func, slow / fast)
setup typical / fast, 8.51 ns   +2.932 / +3.509 ns    +2.970 / +3.574 ns
=============================== ===================== =====================

Window breakdown at 7.50 ns (compact; 1.3 in brackets): flops 18.27
(18.35), clock buffers 6.88 (7.33), clock gates 0.34 (0.35), other buffers
5.38 (5.56), logic 13.33 (13.46), SRAMs 0.55 (0.55) mW; interpolator 27.36
(27.34), of it multipliers 9.15 (9.12) and reciprocal 7.94 (7.95); setup
3.77 (3.73), traverser 1.32 (1.31), trees and repair at the top 10.81
(11.71) mW. The saving is in the clock buffers and the top's trees and
repair buffers, which the shorter distances need less of; the units' own
cells draw the same.

All seven timing checks pass at 8.51 ns. The sdc check is left out as in
the released outline's 117.5 MHz row, since it holds the period to
design.json's 7.50 ns.

Released outline made again: after the scripts changed for the two
outlines (pins.tcl, config.mk, eco.tcl, tools.mk), ``make eco`` in the
working build laid the released outline out from the floorplan (3.0
minutes, 8 threads) and gave release 1.3's GDS, SHA-256
9fc398aa356a67f3706deedcdde7fa985e2b81d3d345e73b39bf6a9fe5e45bc8, with the
floorplan check passing (die target, pin pitch and release 1.0's pins and
SRAM places).
