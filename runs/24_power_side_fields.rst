24 Power, first 1.3 layout: side fields in a ring, bases read once, stages clocked on valid entries
===================================================================================================

The first RTL change of release 1.3 (c58995a), with run 23's breakdown as
its reason: the entry and e through the norm stage and the reciprocal in a
ring of rows (rast_delay_ring), the bases read from the coefficient buffer
in the product stage (the buffer is freed when its token leaves that stage,
and the in-use count and its assertion reach it), one exponent and three
rounding shifts for the drops and shifts, plane_r dropped, the hold register
without tile and index, each stage's data registers clocked only when a
valid entry moves in, and the counters' upper bits behind a gate. Working
build folder, synthesis to the ECO's GDS (``make eco``, 8 threads), then the
power check alone over the whole run and in the window (``make power-run``,
``make power-window``, own folders) and the named-risk report on the layout's
own extraction (``make risk-paths``).

The measure is 1.2's: tb/rast_tb.sv and tests/cases/workload.* are as in
61216d8; design.json adds rtl/rast_delay_ring.sv to its file list and keeps
its runs; signoff/rast.toml changes only in [[fault]] entries, and [power]
(signoff/rast_power.toml) is unchanged.

======================== ========================= =========================
figure                   run 23 (1.2)              run 24
======================== ========================= =========================
whole run                48.976 mW, 4,944.9 nJ     44.614 mW, 4,510.1 nJ
                         (100,965.5 ns)            (101,090.5 ns)
window                   50.567 mW, 4,813.8 nJ     46.632 mW, 4,444.8 nJ
                         (95,197.4 ns)             (95,317.6 ns)
flops (window)           21.919 mW (8,656)         18.958 mW (8,372)
clock buffers            8.087 mW                  7.337 mW
clock gates              0.191 mW (80)             0.329 mW (110)
other buffers            5.871 mW                  5.670 mW
logic                    13.946 mW                 13.787 mW
reciprocal               9.816 mW                  8.133 mW
interpolator, own cells  10.445 mW                 9.623 mW
multipliers z, u, v, fog 3.097, 2.475, 2.444,      2.778, 2.232, 2.363,
                         1.847 mW                  1.679 mW
ring of rows             -                         0.573 mW
top (trees, repair)      13.251 mW                 12.432 mW
control                  0.676 mW                  0.403 mW
cells synthesized        86,574                    85,717
fragments a cycle        0.969                     0.968
======================== ========================= =========================

Flow: 56.83% placed, setup +0.426 ns (slow), hold +0.091 ns (fast), no
routing violation. Named risks (slow corner, own extraction): plane stage
+0.286, multiply +0.248, reciprocal +0.598, scale +1.866, final round and
add +1.017 ns.

The window fell by 3.94 mW (7.8%) where about 5.6 were expected: the ring
costs 0.57 mW against the 0.3 estimated, and the 30 new gates hang on the
clk root tree, whose buffers rose from 2.52 to 2.75 mW (11 levels to the
290 ungated flops, against 5 to 8 to the gates).
