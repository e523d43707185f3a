49 Sign-off of both outlines with the scan_en tree
==================================================

Working build at df911dc (layouts of run 48), one whole sign-off at a time
(``make signoff``, then ``make signoff-compact``): the sign-off, the own
checks, the timing and power with the fill (now with slew, capacitance and
clock-pin slew), the tree report and the named risks on the fill's
parasitics.

The first released sign-off, at 101f73b, stopped in gatesim, power and IR:
the sign-off's netlist reader refused a tree buffer that had the name of
its own output net (review E8). With the nets renamed (df911dc) the layouts
came out the same (wire length, ECO figures) and both sign-offs passed.

=============================== ==================== ====================
figure                          released             compact
=============================== ==================== ====================
verdict                         SIGNOFF PASS rast,   SIGNOFF PASS
                                32 checks            rast-compact, 32
setup, func, slow (sign-off)    +0.260 (2.2: +0.291) +0.187 (+0.190)
hold, worst mode, fast          +0.063 (+0.082)      +0.060 (+0.085)
setup, shift, slow              +19.724 (+14.956)    +19.907 (+14.347)
power (sign-off)                43.799 mW (43.716)   42.666 mW (42.975)
IR drop, worst rail             0.215% (0.234%)      0.222% (0.204%)
die, utilization                3,810,610 um2,       3,234,486 um2,
                                56.93%               67.03%
goals (compact)                 -                    die and power met;
                                                     fetch 3, setup 37,
                                                     0.9687 a cycle
=============================== ==================== ====================

With the fill (``make fill-timing``, ``make fill-power``, router's
extraction with the sign-off's rules and scales):

=============================== ==================== ====================
figure                          released             compact
=============================== ==================== ====================
setup, func, slow               +0.067 (2.2: +0.056) +0.034 (+0.046)
hold, worst mode, fast          +0.083 (+0.090)      +0.079 (+0.095)
setup, shift, slow              +19.586 (+14.578)    +19.735 (+14.048)
slew slack, worst, any corner   +0.251 ns            +0.240 ns
capacitance slack, worst        +0.0377 pF           +0.0294 pF
clock pin slew, typical         69.9 ps (of 150)     59.0 ps
fill's cost, power with it      +0.610, 44.409 mW    +0.469, 43.135 mW
compact goal 43.70 mW           -                    met by 0.565 mW
release 1.3's 42.87 mW target   missed by 1.539 mW   -
IR drop with the fill's power   VDD 0.164%, VSS      VDD 0.172%, VSS
                                0.218%               0.224%
named risks: fetch request /    +0.685 / +0.660 /    +1.107 / +0.131 /
SRAM read / traverser loop      +0.087               +0.083
at 8.51 ns: setup / hold        +1.077 / +0.083      +1.044 / +0.079
minimum pulse width (figure)    +3.250 ns            +3.256 ns
=============================== ==================== ====================

The minimum pulse width is the worst at the slow corner, an SRAM clock's
high phase (0.400 ns needed, 3.650 ns given), and is reported, not judged.
The port registers' window is the sign-off's, without the fill, worst over
the corners: on clk 0.136 ns of 0.5 (released) and 0.104 ns (compact), on
pclk under 0.01 ns of 0.75. Recovery and removal are path ends of the
sessions with the fill and pass with setup and hold; fanout does not depend
on the parasitics and the sign-off judges it (at most 8, met).

The figures that moved, and why:

- Test-mode setup rose by 4.8 and 5.9 ns: its worst path was scan_en
  through the string to a clock gate's test enable; the tree reaches every
  load 3.6 ns after the pin at most (run 48).
- The string's capacitance fault of release 2.2 (review E7) is gone; the
  worst capacitance slack is now a functional net.
- Hold at sign-off fell to +0.063 ns (released, into bank 0's A_DIN[5]
  from u_setup.wr_data[5]) and +0.060 ns (compact, scan_in[0] to the first
  flop of chain 0, timed in func through its scan input): both are paths
  of a new placement, not of the tree. With the fill they read +0.083 and
  +0.079 ns.
- Power moved by +0.083 and -0.307 mW at sign-off, nearly all in the clock
  network (+0.114 and -0.319 mW): the clock tree was built again on a new
  placement. scan_en is held at 0 in the workload, so the tree draws only
  leakage.
- The named risks moved with the layouts: the released SRAM read path lost
  0.07 ns of its margin with the fill and the compact one 0.12 ns; the
  compact fetch request gained 0.98 ns.

The own checks passed in both (floorplan and scan with "scan_en reaches
8429 scan enables, at most 8 a net", scan shift, the four-state mask check,
reset, clocks, GDS layers), as did the record check within 2% of
runs/signoff.csv.

The 'tool:' row was tried again with signoff 1.6d: its parasitics check on
the released DEF with the fill (781,399 fill shapes) and on a copy with the
FILLS section taken out gave the same wire capacitance to the last digit
(876.7127 pF slow, 782.7792 typical, 688.8457 fast). The row stays.

Not judged here: the stand-in's slew at an SRAM's A_MEN reads 0.143 ns
where the sign-off reads 0.240 ns at the typical corner, and the cause was
not found, so its slew figure is not the sign-off's (clock-pin slew agrees
within 0.3 ps); its clock-pin count includes the eight SRAM clock pins
(8,323 pins against the sign-off's 8,315 registers).

Power over the whole run and in the fragment window (``make power-run``,
``make power-window`` and their compact twins, the sign-off's power check
alone with the breakdown; ``make fill-power-window`` for the fill's cost in
the window):

=============================== ==================== ====================
figure                          released             compact
=============================== ==================== ====================
whole run, sign-off             43.799 mW            42.666 mW
whole run, with the fill's cost 44.409 mW (+0.610)   43.135 mW (+0.469)
window, sign-off                45.687 mW,           44.536 mW,
                                4,352.0 nJ           4,242.4 nJ
window, with the fill's cost    46.325 mW (+0.638)   45.027 mW (+0.491)
window against 1.2's 50.57 mW   90.3% (91.6% with    88.1% (89.0%)
                                the fill)
=============================== ==================== ====================

Window breakdown (sign-off, released / compact): flops 18.33 / 18.26,
clock buffers 7.45 / 6.61, clock gates 0.34 / 0.34, other buffers and
inverters 5.55 / 5.41, logic 13.46 / 13.36, SRAMs 0.55 / 0.55 mW;
interpolator 27.33 / 27.26 (multipliers 9.10 / 9.07, reciprocal 7.93 /
7.93), setup 3.73 / 3.73, traverser 1.33 / 1.28, top 11.81 / 10.77 mW.
Against release 1.3 and 2.0 (runs 30 and 35) the units' own cells draw the
same; the clock buffers moved with the rebuilt clock trees (+0.12 and
-0.27 mW).

Hand-off (``make handoff-check``, ``make handoff-check-test``, ``make
trial-route``, ``make handoff-tables`` and their compact twins): 300 of 300
port groups (SDCs within 0.003 and 0.007 ns, models within 0.004 and 0.017
ns), 117.5 MHz SDC 78 of 78, the five bad inputs refused in each outline,
trial route 347 of 347 pins in both tops of each outline with no overflow.
The test-mode models' scan_en arcs changed with the tree (setup on clk
from 6.60 to 1.42 ns at the slow corner in the released outline), and the
hand-off tables were regenerated. ``make fill-checks-test`` and ``make
tree-report-test`` of both outlines: every bad input failed with its own
message.

CI (``HOME= sh -c .ci/run`` in a clone of 5095550): passed in 552 s.
