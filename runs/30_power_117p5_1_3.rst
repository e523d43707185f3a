30 Release 1.3 in the fragment window and at 117.5 MHz, against 1.2
===================================================================

On run 29's layout (GDS 9fc398aa...): ``make power-window`` (the power check
alone in the fragment window), ``make signoff-117p5`` (the sign-off's timing
checks with -D clk_period=8.51, sdc left out as in 1.2), and the power and
IR checks with the workload at 8.51 ns, ``signoff run
signoff/rast_117p5.toml -D clk_period=8.51 --only power,ir`` and
``signoff/rast_117p5_window.toml ... --only power``, each in its own --out.
The same two 8.51 ns power runs on release 1.2's layout (the working build
of runs 18 to 21, GDS 8a309943...) give its row. The measure's files are
those of 61216d8 but for the new 117.5 MHz configurations, whose only
difference from signoff/rast.toml is the workload's ``+period_ns=8.51``:
without it the check refuses to run, since the bench's clock would not be
the constraints' (``the workload test=workload runs clk at 7.5 ns, and the
mode func signs it off at 8.51 ns``).

=============================== ================= =================
figure                          1.2               1.3
=============================== ================= =================
7.50 ns, window                 50.567 mW         45.593 mW
                                (run 23)          4,343.1 nJ,
                                                  95,257.4 ns
8.51 ns, whole run              43.280 mW,        38.645 mW,
                                4,942.1 nJ,       4,414.8 nJ,
                                114,190.5 ns      114,240.5 ns
8.51 ns, window                 44.605 mW,        40.215 mW,
                                108,017.5 ns      108,085.5 ns
8.51 ns, clock tree             7.29 mW           6.64 mW
IR drop VDD / VSS at 8.51 ns    0.166% / 0.184%   0.139% / 0.207%
=============================== ================= =================

Release 1.1 drew 42.87 mW at 8.51 ns over the whole run (run 14).

Timing at 8.51 ns (1.3): setup +1.239 ns slow, +2.932 typical, +3.509
fast; hold +0.084 fast, +0.167 typical, +0.302 slow; shift +21.72 /
+0.084 ns; parasitics, electrical, slack, corners, exceptions,
constrained and clocks pass.
