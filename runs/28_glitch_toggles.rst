28 Toggles with and without cell delays, 1.2 against 1.3 (glitches)
===================================================================

``make toggle-compare`` on the routed netlists of release 1.2 (the
working build of runs 18 to 21, GDS 8a309943...) and of run 26 (the 1.3
interpolator), each with its typical-corner SPEF from the sign-off's
parasitics check. The layout tool writes a typical SDF (midpoint of early
and late delays); the simulator replays tests/cases/workload.vtx at 7.50
ns with frag_ready high (scripts/toggle_bench.sv, every fragment compared
with workload.frag, 0 mismatches in all four runs) and writes SAIF toggle
counts over 10,000 clk cycles from 500 cycles after the first fragment,
once without delays and once with the SDF; every variable starts at 0.
scripts/toggle_compare.py weights each net's toggles by its SPEF
capacitance and its loads' pin capacitance (half C V^2 a toggle at 1.2 V)
and gives them to the driving cell's unit. About 8 minutes.

================== ============================ ============================
unit               1.2: no delay / SDF / extra  1.3: no delay / SDF / extra
                   (mW)                         (mW)
================== ============================ ============================
reciprocal         2.097 / 3.210 / 1.113        2.081 / 3.128 / 1.046
multiplier z       1.708 / 3.424 / 1.716        1.738 / 3.258 / 1.520
multiplier u       1.423 / 2.884 / 1.461        1.246 / 2.583 / 1.337
multiplier v       1.440 / 2.883 / 1.443        1.339 / 2.543 / 1.204
multiplier fog     0.995 / 1.865 / 0.870        0.946 / 1.728 / 0.782
interpolator, rest 4.207 / 6.015 / 1.808        4.063 / 5.798 / 1.735
setup              1.333 / 1.837 / 0.504        1.307 / 1.804 / 0.497
traverser          0.473 / 0.723 / 0.249        0.493 / 0.761 / 0.268
top                0.181 / 0.186 / 0.005        0.168 / 0.173 / 0.005
clock tree         4.028 / 4.028 / 0            3.768 / 3.768 / 0
total              17.885 / 27.055 / 9.170      17.148 / 25.543 / 8.395
================== ============================ ============================

The glitches' net switching, which the power check leaves out, is 9.17 mW
in 1.2 and 8.40 mW in 1.3: no unit glitches more in 1.3 (multiplier u's
ratio of toggles rises from 2.33 to 2.45, but its extra power falls), and
1.3's saving, 0.74 mW of net switching without delays here, is 1.51 mW
with them, so the power check's saving is quoted net of glitches. These
figures count net switching only (the cells' internal energy of the extra
transitions is left out), the simulator drops pulses shorter than a
cell's delay, and the window covers 10,000 of the workload's 12,700
fragment cycles: a lower bound on glitch power, for comparing the releases.
