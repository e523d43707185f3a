54 The stand-in's slew against a plain timer session
====================================================

Commits 24a63bd (the fix and the comparison) and cf7846d (the 2.4
layouts). The stand-in (``make fill-timing``) read a slew of 0.182 ns at
bank 0's A_MEN at the typical corner on release 2.3's released layout
without fill, where the sign-off read 0.224 ns (plan, "Core reset tree and
the stand-in's slew (release 2.4)"; review F3).

Cause
-----

On release 2.3's released layout, the A_MEN net
(u_store.g_bank[0].u_bank.g_macro[1].u_sram._003_, driven by _037_/Y, an
sg13g2_a21oi_2) carries 9.69 fF in the sign-off's SPEF and 9.96 fF in the
stand-in's, with resistances within 1%; the SRAM's pin capacitance is
3.10 fF in both sessions, from the same Liberty files. The difference is at
the driver's input B1, fed by test_mode through two inverters and a
sg13g2_buf_4. func holds test_mode at 0 by case analysis. The sign-off's
timer still carries a slew along that held net (0.377, 0.626 and 0.395 ns at
the three drivers, 0.767 ns at B1); the stand-in's gives the drivers none,
and B1 read 0.477 ns. The driver's output then read 0.137 ns against 0.168
ns, and A_MEN 0.182 against 0.224 ns. A plain timer session (``sta``) on
the sign-off's SPEF and the same Liberty read 0.2236 ns, the sign-off's
figure. The same cause hid the slew of all 8,429 SCE pins in func, where
scan_en is held at 0, by up to 335 ps.

The stand-in now lifts the ports' case values while it reads slews and sets
them again for the clock pins and paths; setup, hold, capacitance and
clock-pin figures came out the same. On 2.3's layouts without fill its
worst slew slack went from +0.288 to +0.253 ns at the typical corner
(sign-off +0.252) in the released outline and from +0.290 to +0.211 ns
(sign-off +0.207) in the compact one. The 0.143 ns that release 2.3's notes
quoted is in none of its reports.

Comparison on the 2.4 layouts
-----------------------------

``make slew-compare`` and ``make slew-compare-compact``: the stand-in
without fill against the plain session on the sign-off's SPEF of run 53,
func, three corners, four threads a session (about 75 s an outline). A pin
may read higher by the largest ratio of stand-in to sign-off capacitance
among its net and the nets at its driver's inputs, plus 3 ps, and at most 5
ps lower. Over all nets the stand-in's capacitance is 1.0229 (released) and
1.025 (compact) times the sign-off's.

=========================== ============== =================== ===================
group (pins)                corner         released            compact
=========================== ============== =================== ===================
SRAM A_MEN (8)              slow/typ/fast  all within the rule all within the rule
                                           (-0.7 to +3.3 ps)   (-2.8 ps worst)
core reset leaves (8,186)   slow/typ/fast  all within the rule all within the rule
                                           (-1.0 ps worst)     (-1.1 ps worst)
scan enable leaves (8,429)  slow           64 lower, -11.0 ps  37 lower, -12.7 ps
                            typ            24 lower, -6.9 ps   9 lower, -8.2 ps
                            fast           within the rule     2 lower, -5.2 ps
200 largest slews           slow           131 lower, -60.5 ps 140 lower, -66.3 ps
                            typ            139 lower, -35.5 ps 136 lower, -37.9 ps
                            fast           126 lower, -21.7 ps 132 lower, -23.8 ps
=========================== ============== =================== ===================

No pin read higher than its rule in any group. The worst lower pins are
u_interp._34688_/B1 (released, 1183.4 against 1243.9 ps, slow) and
u_interp.g_buffer[0].word3_q[104] (compact, 1171.3 against 1237.6 ps), on
nets to which the stand-in's extraction gives 0.949 and 0.945 times the
sign-off's capacitance; the worst SCE pins are u_trav's gated scan enables
(net ratio 0.977). Per net the ratio runs from about 0.93 to 1.5, and the
report finds that the net's own smaller capacitance explains all but a few
of the lower pins within 5 ps (126 of 131 in the slow corner's largest
slews, released). The difference is the two extractions', not the timers',
and stays open (review F5). The stand-in's worst slew slack with the fill
is +0.219 ns (released) and +0.235 ns (compact), so a difference of this
size does not decide the limit on these layouts.

``make slew-compare-test`` and its compact twin: the unchanged comparison
of the SRAM and core reset groups passes at the typical corner, and each of
five faults fails it alone with its own message: an A_MEN net's
capacitance cut to a quarter, a plain slew lowered by 50 ps, an unread line,
no SRAM pin in either file, a missing SPEF.

Not done: the comparison with the fill in, which the sign-off cannot give
(the 'tool:' row).
