29 Release 1.3 sign-off
=======================

``make signoff SIGNOFF_FLAGS=--record`` on the working build of 81a48fd to
b59f503 (the interpolator of 0153267, run 26; the layout was made again
after the flow configuration's comment changed, and gave run 26's figures:
85,879 cells, 56.73% placed, the same power). 22.8 minutes, flow threads 8.
GDS SHA-256 9fc398aa356a67f3706deedcdde7fa985e2b81d3d345e73b39bf6a9fe5e45bc8.

SIGNOFF PASS rast: 31 passed; not applicable: rebuilt, levels, record. The
lock copy equals the specification's (the bench and workload case
unchanged, tb/pending holding the lock's row); frozen 4 of 4 (0 changes to
outline, pins, pin order, SRAM places); faults 12 of 12 (the two buffer
faults and the reciprocal's borrow among them); mutants 30 of 30, control
19 of 20 (bar 14); coverage 99.85% lines, 99.42% branches. runs/signoff.csv
renewed.

The control mutant that survives (number 91) takes the reset off
u_interp.norm_pixel, the register that tells the reciprocal's first stage
that a pixel moves in. After reset it is written on the first step, and
until then it only decides whether that stage's gate opens for a don't-care
entry, so no output differs; the sign-off's proof of that did not finish in
its time. The RTL runs start every register at zero, which is the value
its reset would give, so no run of the locked bench can tell the two apart.

================================ ====================== ======================
figure                           run 19 (1.2)           run 29 (1.3)
================================ ====================== ======================
setup slack, func slow / typ /   +0.246 / +1.992 /      +0.229 / +1.922 /
fast (ns)                        +2.678                 +2.499
hold slack, func fast / typ /    +0.096 / +0.190 /      +0.084 / +0.167 /
slow (ns)                        +0.342                 +0.302
shift setup slow / hold fast     +21.82 / +0.096        +21.72 / +0.084
power, whole workload run        48.98 mW, 4,944.9 nJ   43.70 mW, 4,414.8 nJ
(typical corner)                 (100,965.5 ns)         (101,015.5 ns)
clock / sequential /             8.25 / 21.40 / 18.80   7.52 / 17.62 / 18.03
combinational (mW)
IR drop VDD / VSS                0.189% / 0.209%        0.157% / 0.234%
cells synthesized / logic        86,574 / 84,054        85,871 / 83,082
registers                        8,656                  8,315
utilization placed / routed      56.6% / 57.2%          56.7% / 57.1%
wire length                      5.44 m                 5.36 m
clock latency / skew (clk, slow) 1.86 / 0.200 ns        1.98 / 0.196 ns
port skew                        0.113 ns               0.103 ns
fragments a cycle, workload      0.969 (0.9693)         0.969 (0.9687)
================================ ====================== ======================

Figures that moved past the record's tolerance from run 19, with their
causes: power -10.8% and timed endpoints -3.7% (the interpolator's side
fields in rings and the bases read once: 341 registers fewer); excepted
endpoints -3.9% (fewer scan flops behind the same exceptions); hold slack
-0.012 ns (the worst fast-corner hold is now a scan data path inside
the traverser, u_trav.u_fifo row to u_trav.g_parent peak SCD, +0.084 ns in
the named-risk report); cell area -1.3% and wire -1.4%
(fewer registers); workload start -15 ns (the pixel pipeline is two
stages shorter).
