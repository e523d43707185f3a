13 First 1.1 netlist in release 1.0's outline
=============================================

Commit c70fcd1, the first netlist of release 1.1 (24-bit plane cofactors,
superseded by the 28-bit format before layout), was cloned into a new folder
with an empty build folder and run with ``make FLOW_THREADS=8 global-route``
and ``make floorplan-check``: synthesis, the floorplan in the fixed outline
of release 1.0, placement, the clock tree and global routing with the
placement-stage and post-tree repairs. It took 1 minute 49 seconds.

================================ ===================================================
figure                           value
================================ ===================================================
cells                            83,810 (1.0: 80,962); setup 22,098, interpolator
                                 49,390
outline                          die 0 0 2220.48 1716.12, core 7.68 7.56 2212.80
                                 1708.56 um, as released; 349 pins and 8 SRAMs at
                                 their released places (floorplan check)
utilization, netlist             53.35% of the core (1.0: 51.99%)
utilization, placed              55.27% (1.0: 53.67%)
utilization after the tree and   56.3% (233 hold buffers at the fast corner)
global-route repairs
global-route overflow            1 track on 1 gcell edge over the adjusted
                                 capacity, with free tracks left on it (vertical,
                                 at (396,1015) in setup's cofactor registers);
                                 1.0 ended with the same figure and routed clean
setup slack after global route   +0.68 ns at the slow corner; clk minimum period
                                 7.83 ns
antennas                         0 violations
================================ ===================================================

The ceiling on placed utilization is set from this run: 57%, about 1.7
points above the trial's 55.27%. The final format adds about 2,000 cells in
setup's rounding and shift-add and the interpolator's wider Q and P
(about one point), and global routing at 55.3% left a single track over on
one edge. A netlist that places above 57% in this core would need a new
trial before layout.
