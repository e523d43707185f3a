21 Release 1.2 hand-off views and trial route
=============================================

On the layout of runs 18 and 19, in the working build folder, after run
19, at commit ef736fa with the antenna tables' settings of 61216d8: ``make handoff`` (42 s), ``make handoff-check`` (3 min 15 s),
``make handoff-check-test``, ``make handoff-tables``, ``make trial-route``
and ``make trial-route-test``, then ``make antenna-changes`` against the
abstracts of the clean builds of releases 1.0 (run 11) and 1.1 (run 17).
Hand-off threads 4.

Views: rast.gds (the GDS of run 19, SHA-256 8a309943...abf80c280),
rast.lef (2220.48 x 1716.12 um, 347 signal pins, 2 supply pins), rast.v
(3 antenna diodes, on scan_in[3], scan_in[5] and one inner net), SPEF per
corner, the functional and shift timing models at the three corners, each
written in a session of its own (the sessions' worst slack: functional
setup +0.870 / +2.468 / +3.088 ns, hold +0.466 / +0.286 / +0.183 ns at
slow / typical / fast, from the constraints without driving cells),
rast_func.sdc (clk at 7.50 ns), rast_func_117p5mhz.sdc (clk at 8.51 ns,
new), rast_shift.sdc, pin order and bank map. The hand-off SDCs count
every budget from the clock pin of u_setup.len_ab[1] for clk (within 6 ps
of the mean at every corner) and of u_apb.ack_seen for pclk (within 1 ps).

================================ ===================================================
check                            result
================================ ===================================================
views against RTL, pin order,    LEF 2220.48 x 1716.12 um, 347 signal pins, 2 supply
chains                           pins; 6 timing models, 3 of shift; 0 faults
port slack, hand-off SDCs and    252 of 252 port groups; SDCs within 0.007 ns of the
models, both modes, 3 corners    project's constraints; models within 0.020 ns
                                 (slow), 0.017 (typical), 0.015 (fast) of the
                                 netlist, all on the setup of the clk scan inputs
                                 (limit 0.150 ns, 2% of 7.50 ns)
port slack, 117.5 MHz SDC        66 of 66 port groups against the project's
                                 constraints with CLK_PERIOD=8.51, within 0.007 ns
handoff-check-test               the vertex budget 1 ns longer refused (1.001 ns
                                 apart); the slow shift model at the fast corner
                                 refused (scan outputs 2.035 ns apart in setup,
                                 1.544 in hold, five other checks); chain 7 on clk
                                 refused
trial route, facing / spread     347 of 347 pins each, overflow 0, 0 violations;
                                 11,659 um, 0 vias / 108,093 um, 1,108 vias; 64
                                 jumpers for 63 nets in the spread top
trial-route-test                 obstructions past the edge 1,041 violations;
                                 margin 3.36 um overflow 10,068 and 3,054
                                 violations; an open net 346 of 347: each FAILED
                                 as it must
antenna figures                  81 of 349 pins differ from 1.0 (299 figures), 110
                                 from 1.1 (360 figures); largest max area ratio
                                 1,230 on Metal5 of scan_in[5] (1.1: 513)
================================ ===================================================

doc/handoff_timing.rst, doc/antenna_changes.rst (against 1.0) and
doc/antenna_changes_1_1.rst (against 1.1) were written by this run. In the
tables every margin is positive; the tightest functional input is the
vertex port, setup margin 0.997 ns at the slow corner against a room of
3.84 ns.

The first ``make handoff-check`` of this run stopped at once: it was
started while ``make signoff`` of run 19 was writing the synthesis stamp,
and both makes renamed the same temporary stamp file. Run alone after run
19 it passed; the stamps are not written for two makes at a time.
