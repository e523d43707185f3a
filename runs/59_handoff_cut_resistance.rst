59 Hand-off parasitics with the sign-off's cut resistances
==========================================================

Commit 09fcaa0, on release 2.4's released layout (the working build of
commit 4da986a, layout bit for bit that of run 56), four threads.

Fault
-----

The hand-off extraction (flow/handoff/extract.tcl) sourced the platform's
RC settings and then extracted without setting any cut resistance of its
own. Those settings give Via1 to Via4 2 ohm, TopVia1 0.4 ohm and TopVia2
0.22 ohm, a tenth of the kit's, and in a session without Liberty their
values are read in kohm units as ohm: an extraction with 0.002, 0.0004 and
0.00022 ohm gave release 2.4's rast_nominal.spef byte for byte. The
sign-off takes the kit's values from the technology LEF (Cont 22, Via1 to
Via4 20, TopVia1 4, TopVia2 2.2 ohm), as the ECO and the fill stand-in
already did. Every hand-off SPEF and every Liberty model built on them was
therefore optimistic; the hand-off check compared the models with the
netlist on the same SPEF and could not see it.

Fix
---

The hand-off extraction takes the cut resistances of flow/extraction.mk,
the list the ECO and the fill stand-in read, and logs them. make
handoff-check first extracts the same routed database again with the
flow's rules, the fill and the cut resistances read straight from the
LEF (scripts/cut_resistance.py), and compares every net of each corner's
hand-off SPEF with it (scripts/check_handoff_spef.py): the same number of
resistors and the total resistance within 0.1% or 0.01 ohm. The report
gives the worst net of five groups found in the routed DEF, and the
logged cut resistances are held to the LEF.

Figures
-------

====================================== ============================== ==============================
figure                                 views of release 2.4           views after the fix
====================================== ============================== ==============================
SPEF against the reference, 15 groups  15 fail; 98,977 of 98,986 nets all pass, 0.000 ohm; the SPEF
                                       apart; worst net10181 733      byte for byte the reference's
                                       against 2,333 ohm (-69%),
                                       clknet_0_pclk -85%
cut resistances in the log             none of the 7 layers           all 7 equal to the LEF
port groups compared                   324 pass, 24 untimed, 78 at    the same
                                       117.5 MHz
worst SDC / model difference           0.005 / 0.013 ns               0.003 / 0.016 ns
mean clk insertion, slow               1.752 ns                       1.822 ns
fragment outputs, clock to output,     2.900 ns                       2.985 ns
slow, most
vertex inputs, setup margin, slow      1.001 ns                       0.955 ns
bad inputs refused                     8                              9
====================================== ============================== ==============================

The ninth bad input is a slow SPEF extracted with the platform's
intended 2 ohm vias: all five groups fail, worst net10181 with 893
against 2,333 ohm (62% low), and its log fails the six rows Via1 to Via4,
TopVia1 and TopVia2. ``make handoff`` took 112 s, ``make handoff-check``
233 to 276 s and ``make handoff-check-test`` 277 to 310 s. The compact
outline's views were not rebuilt on release 2.4's layout; both outlines'
views of release 2.5 are in run 60.
