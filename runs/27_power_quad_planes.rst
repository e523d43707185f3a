27 Power, fourth 1.3 layout: planes at the quad's corner, SRAM clocks gated (taken back)
========================================================================================

1d327a6, with run 26's cones as its reason: the four attribute planes drew
2.46 mW, computed afresh for every pixel although a quad's pixels follow
each other, and the eight SRAMs drew 0.55 mW on a clock that never stops.
The plane stage computed each plane at the quad's corner (2 qx, 2 qy) and
clocked it only when the quad changed (a token ends the held quad); the
scale stage added the pixel's dx a + dy b; each macro's clock passed a gate
enabled by its access. Same runs as run 24; the measure's files as in run 24.

======================== ========================= =========================
figure                   run 26                    run 27
======================== ========================= =========================
whole run                43.704 mW                 43.811 mW, 4,425.6 nJ
                                                   (101,015.5 ns)
window                   45.593 mW                 45.662 mW, 4,349.6 nJ
                                                   (95,257.4 ns)
flops                    18.346 mW                 17.590 mW
clock buffers            7.332 mW                  7.886 mW
clock gates              0.345 mW                  0.372 mW
other buffers            5.555 mW                  6.356 mW
logic                    13.463 mW                 12.951 mW
SRAMs                    0.552 mW                  0.505 mW
cells synthesized        85,879                    86,006
======================== ========================= =========================

By the registers they feed: the planes' logic fell from 2.46 to 0.71 mW and
their registers from 1.59 to 0.56 mW with their tree; the scale stage's
adds took the scaled cones from 0.43 to 1.59 mW, the multipliers' operand
cones rose by 0.43 mW and the clock subtrees and repair buffers by about
1.3 mW where the layout moved; the SRAMs saved 0.05 mW. With a + b
precomputed, so that a pixel costs one add, synthesis gave 86,903 cells,
over 1.2's 86,574, and that layout was stopped. Flow: 56.93% placed,
setup +0.363 ns, hold +0.091 ns, global route 17 tracks over, no routing
violation; named risks: multiply +0.121, scale +0.588 ns.

No gain, so 2a2b56e takes both changes back and release 1.3 keeps run
26's interpolator.
