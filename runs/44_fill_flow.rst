44 Metal fill in the flow, both outlines
========================================

Working build, commits f41e9c7 to cb9e838. Each step relaid both outlines
from the 1.3 netlist (``make eco``, ``make eco-compact``, 3.5 minutes each
with 8 threads) and timed the result with the fill
(``make fill-timing``, both modes at three corners, setup shown at the
slow corner in func and hold at the fast corner, worst of both modes).

================================== ============== ============== ==============================
step                               released       compact        what it showed
================================== ============== ============== ==============================
1 rules of run 43 (E7) in the flow -              -              the platform's rules were used
                                                                 (review D6), stopped
2 the project's rules on the       +0.021 /       -0.033 /       the ECO met its 0.05 ns margin
  flow's command line              +0.089         +0.096         on the flow's extraction rules
                                                                 and cut resistances (D7)
3 the ECO on the sign-off's rules  +0.062 /       +0.036 /       compact Metal2 and Metal3
  and cut resistances              +0.089         +0.096         under 35% (below)
4 fill to the die's edge, more     +0.056 /       -0.054 /       one ECO round is not enough
  shape lengths                    +0.090         not run        (14 endpoints fail)
5 ECO in rounds                    +0.056 /       +0.048 /       met
                                   +0.090         +0.095
================================== ============== ============== ==============================

Step 1: the fill stage's log filled TopMetal2 (170,945 shapes in all, only
5,679 on Metal1). The platform's settings set their own fill rules after
the design's are read, so the project's rules now reach the flow on its
command line (flow/flow.mk), and the rules file is an input of the
layout's stamp.

Step 2: the ECO repaired to +0.058 (released) and +0.050 ns (compact) on
its own extraction, the flow's rules without the sign-off's cut
resistances, while the stand-in read +0.021 and -0.033 ns (7 failing
endpoints, the multiplier paths into u_interp.u_pmul_v). The ECO now
extracts with the rules and cut resistances of the sign-off and the
stand-in (flow/extraction.mk).

Step 3: the density runs of step 3's GDS (``make density``,
``make density-compact``) passed every rule of the released outline but
AFil.g and TM2.c; the compact outline missed Metal2 and Metal3 as well:

=========== ========= =========
layer       released  compact
=========== ========= =========
Metal1      43.81     42.22
Metal2      36.74     33.87
Metal3      37.32     34.94
Metal4      36.24     35.26
Metal5      43.06     42.99
TopMetal1   39.37     39.10
=========== ========= =========

The compact outline routes the same wires in 85% of the area, so less of
it is free. Refilling its final database by trial rules gave, in percent of
the die on Metal2 and Metal3: 18.51 and 16.17 with the rules of step 3,
18.98 and 16.48 with five more shape lengths (5 x 1, 3 x 1, 1.5 x 1 um and
the others), and 20.03 and 17.89 with those and the margin between the core
and the die's edge filled too, 1 um from the edge. Step 4 takes the last.

Step 4: in the compact outline the ECO repaired 775 nets to +0.050 ns on
its extraction, and the stand-in read -0.054 ns after they were routed
again and refilled (u_interp.u_recip to u_interp.u_pmul_v.product_q[40]).
A round's repair sees the rerouted nets' wires as the global router
estimates them, without fill.

Step 5: the ECO repairs in rounds, each on the extraction of the refilled
database that the round before left, until setup and hold are met there
(at most three). The released outline met after one round (172 nets),
the compact after two (775, then 369 nets; setup -0.054, then +0.048 ns).
The ECO's last extraction and the stand-in agree to the picosecond.

Fill shapes in the final databases: 785,098 released and 592,756 compact,
after 63,600 and 51,782 were cleared from the clock nets.

Not kept: the first sign-off of step 3's released layout was killed by the
kernel for memory (11.5 GB in its main process) while both density runs and
a hand-off ran beside it; sign-off runs go beside at most one DRC run now.
