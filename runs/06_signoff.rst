06 Sign-off
===========

The whole ``signoff run signoff/rast.toml --record`` on the layout of
commit e4bdeb9 (RTL frozen at 0329513, flow with the setup repair at
placement, ECO applied), both modes, three corners, the kit's DRC decks
without the extra rules as a release over 10,000 cells runs them. It took
about 20 minutes and ended SIGNOFF PASS; runs/signoff.csv holds its
figures.

================================ =====================================
figure                           value
================================ =====================================
setup slack, func slow / typ     +0.244 / +2.518 ns
/ fast
hold slack, func fast / typ      +0.077 / +0.140 / +0.202 ns
/ slow
setup / hold, shift slow / fast  +21.95 / +0.077 ns
clock latency / skew (clk)       1.73 ns mean / 0.203 ns
port skew                        0.102 ns
clock slew at typical            52.8 ps
power, workload                  39.98 mW (clock 6.66)
IR drop                          0.171% (2.06 mV), 261 VDD and 232 VSS
                                 feed points of the assumed chip grid
utilization                      54.7%
cells: synthesized / logic /     81,088 / 76,911 / 92,123
placed
DRC (main, front, back, wells)   0 markers; extra rules not run
LVS                              10 of 10 items
================================ =====================================

Excerpt of the report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    7 of 7 items passed, 57 s
            note: unread inputs that are listed: 9
    PASS  bench        16 of 16 items passed, 109 s
    PASS  crossings    8 of 8 items passed, 126 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: listed with a reason, and not verified: other/rst_n
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  coverage     3 of 3 items passed, 182 s
            note: 11 points in constant functions, or in code that constants switch off, are not counted
    PASS  equiv        6 of 6 items passed, 188 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
    PASS  placement    3 of 3 items passed, 190 s
    PASS  antenna      1 of 1 items passed, 215 s
    PASS  grid         7 of 7 items passed, 234 s
    PASS  macros       7 of 7 items passed, 238 s
    PASS  mutants      2 of 2 items passed, 264 s
            note: all: set aside by rule, without proof, and redrawn: 1. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 5 (all): rtl/rast_ctrl.sv:175: u_ctrl.g_rare[2].count[19] stuck at 0 (Yosys's $aldff, pin Q, bit 19 of 32)
    PASS  parasitics   3 of 3 items passed, 296 s
    PASS  electrical   19 of 19 items passed, 297 s
    PASS  slack        39 of 39 items passed, 300 s
    PASS  corners      12 of 12 items passed, 302 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  gatesim      24 of 24 items passed, 400 s
    PASS  exceptions   3 of 3 items passed, 448 s
    PASS  constrained  19 of 19 items passed, 448 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  clocks       16 of 16 items passed, 448 s
    PASS  sdc          21 of 21 items passed, 451 s
    PASS  power        4 of 4 items passed, 502 s
            note: activity comes from a run without cell delays, so glitch power is left out
    PASS  routing      6 of 6 items passed, 590 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 772 s
            note: static, with ideal supplies: VDD at the 261 points of power.sources; VSS at the 232 points of power.sources
    PASS  rtl          7 of 7 items passed, 792 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
            note: not a full proof: 785 of 26382 compare points rest on 20000 random cycles (u_interp.mask_bits[3], u_interp.plane_fog[10], u_interp.plane_fog[11] and 782 more)
    PASS  lvs          10 of 10 items passed, 892 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
    PASS  drc          3 of 3 items passed, 1030 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
