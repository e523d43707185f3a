26 Power, third 1.3 layout: the quotient's first bits in a ring, the reciprocal's last stage into the multipliers
=================================================================================================================

0153267, with run 25's breakdown as its reason: 156 quotient-bit flops in
the reciprocal, each clocked on every pixel; the first twelve bits are final
after stage 5 and passed six more stages, and now wait in a ring of five
rows (about 44 clock loads fewer, 0.4 mW expected). The multiply stage's
copy of the quotient (scale_r, 25 flops, 0.24 mW expected) goes: the planes
are read beside the reciprocal's eleventh stage and the scale beside its
twelfth, whose register feeds the multipliers, so the pipeline is one stage
shorter and a buffer is freed a cycle sooner. The always-open gates of run
25 are out. Same runs as run 24; the measure's files as in run 24.

A reciprocal of fewer stages was costed first and not built: a radix-4
restoring digit with 3m carried needs three carry-propagate adds where two
radix-2 steps need two; seven stages would carry m, 3m and the remainder
(540 flops against 636 here, about -1.0 mW) but add about 1.1 mW of adder
logic (the remainder cones draw about 0.13 mW a stage for two steps, run
24), before glitches; no saving is left.

======================== ========================= =========================
figure                   run 25                    run 26
======================== ========================= =========================
whole run                44.378 mW                 43.704 mW, 4,414.8 nJ
                                                   (101,015.5 ns)
window                   46.330 mW                 45.593 mW, 4,343.1 nJ
                                                   (95,257.4 ns)
flops                    18.820 mW                 18.346 mW
clock buffers            7.433 mW                  7.332 mW
clock gates              0.354 mW                  0.345 mW
other buffers            5.544 mW                  5.555 mW
logic                    13.627 mW                 13.463 mW
reciprocal               8.096 mW                  7.949 mW
cells synthesized        85,375                    85,879
fragments a cycle        0.968                     0.969 (0.9687)
======================== ========================= =========================

Flow: 56.73% placed, setup +0.359 ns, hold +0.090 ns, global route 2
tracks over, no routing violation. Named risks (slow corner, own
extraction): plane +0.181, multiply +0.169, reciprocal +0.659, scale
+1.808, final +1.203 ns.

The window is at 90.2% of 1.2's (target 87.5%, 44.25 mW), the whole run
at 43.70 mW (target 42.87). By the registers they feed (run 26, window),
the largest logic is the four multipliers (8.2 mW with their operand
buffers), then the four attribute planes (2.46 mW), the edge sums (0.65),
the 1/w plane (0.48) and the reciprocal's 22 restoring steps (about 2.4).
