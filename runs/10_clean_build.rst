10 First clean build for release 1.0
====================================

The hand-off netlist left out the five antenna diodes that its SPEF and GDS
hold (the views' timer session warned 31 times). Commit f658074 writes it
with them, so release 1.0 is the clean build of run 11, which repeats this
one with that change. Everything below still holds for the layout.

Commit ac5717b was cloned into a new folder beside the project's checkout,
given an empty build folder and an empty HOME, and built there with
``make signoff``, ``make handoff``, ``make handoff-check`` and
``make handoff-tables``, one after the other:

============== ====== ========= ===============================================
step           status time (s)  result
============== ====== ========= ===============================================
signoff        0      1170      layout to GDS and ECO, SIGNOFF PASS (30 checks
                                passed), own checks and named-risk report pass
handoff        0      26        GDS, LEF, Liberty and SPEF per corner, netlist,
                                SDCs, pin order and bank map
handoff-check  0      81        views against the RTL and pin order; 132 of 132
                                port-group slacks within 2% of the period
handoff-tables 0      1         doc/handoff_timing.rst, equal to the committed
                                file
============== ====== ========= ===============================================

The sign-off ran without ``--record``, so its record check held the run's
main figures to runs/signoff.csv of run 08. All 20 passed, and none moved at
all: the flow repeats exactly with its pinned thread counts, and this build's
GDS has the same SHA-256 (c2c9789a...a06d3d2) as run 08's and as the GDS
that the extra DRC decks of run 09 read. The lock check passed here, with
the project's copy of the limits equal to the specification's.

The same clone then ran ``signoff run signoff/rast.toml --release`` with an
output folder of its own, which applies the release bars (nothing may be
open). It took 14 minutes 35 seconds and ended SIGNOFF PASS, with the
report's release flag set, 30 checks passed and the same figures. As at
every release of over 10,000 cells, it left out the kit's extra DRC rules,
which run 09 ran on the same GDS.

Nothing came out differently from the build folder that the project's
checkout used. Every file came from the commit, the generated table file
was written again unchanged, and no stage took a stale input.

Figures
-------

================================ ==============================================
figure                           run 10
================================ ==============================================
setup slack, func slow / typ /   +0.430 / +2.811 / +3.564 ns
fast
hold slack, func fast / typ /    +0.071 / +0.140 / +0.218 ns
slow
shift, setup slow / hold fast    +21.26 / +0.085 ns
die                              2220.48 x 1716.12 um, 3,810,610 um2 (goal at
                                 most 3,812,000)
cells synthesized / logic /      80,962 / 76,649 / 91,542; 8,002 registers
placed
utilization                      52.0% at the outline, 54.5% routed
IR drop VDD / VSS                0.149% (1.79 mV) / 0.175% (2.10 mV)
power, workload                  40.35 mW, 6.57 mW of it in the clock tree
clock latency, skew (clk slow)   1.86 ns mean, 0.182 ns; port skew 0.060 ns
fragments per cycle / fetch /    0.969 / 3 cycles / 38 cycles
setup
mutants, coverage                30 of 30 and control 20 of 20; lines 99.84%,
                                 branches 99.38%
DRC main decks / LVS / router    0 / clean (534,445 instances) / 0
================================ ==============================================

Hand-off SDCs against sign-off
------------------------------

The check loads each hand-off SDC in a plain OpenSTA session with only
rast.v, the corner's SPEF and the kit's Liberty, beside the project's own
constraints in the same session. Excerpt of build/handoff/work/port_slack.txt
(hand-off, project, difference, limit, in ns)::

    func   slow   vertex_inputs    setup    +1.427   +1.426   +0.001  0.170  ok
    func   slow   fragment_outputs setup    +3.442   +3.443   -0.001  0.170  ok
    func   slow   scan_outputs     setup    +2.381   +2.383   -0.001  0.170  ok
    func   slow   apb_inputs       setup    +8.729   +8.729   +0.000  0.500  ok
    func   fast   vertex_inputs    hold     +0.078   +0.078   -0.000  0.170  ok
    func   fast   apb_outputs      hold     +0.148   +0.148   -0.000  0.500  ok
    port groups: 132 passed, 0 failed

Where the sign-off report names a port path, its figure lies within 2% of
the period of the hand-off session's, though the sign-off extracts with its
own rules:

============================= ================ ================= ======
item of the sign-off          sign-off (ns)    hand-off SDC (ns) diff
============================= ================ ================= ======
output setup, slow            +2.366 scan_out  +2.381 scan       0.015
                              [5]              outputs
output setup, typical         +3.405           +3.422            0.017
output setup, fast            +3.986           +4.004            0.018
setup, typical (vtx_valid)    +2.811           +2.812            0.001
setup, fast (frag_ready)      +3.564           +3.568            0.004
output hold, slow             +0.427           +0.434 APB        0.007
                              apb_pslverr      outputs
output hold, fast             +0.144           +0.148            0.004
============================= ================ ================= ======

Named risks
-----------

The named-risk report at the end of ``make signoff`` gave the same paths
and slacks as run 08 (traverser loop +0.430, fetch request +1.373, SRAM
read +1.601, vertex inputs +1.430, frag_ready +1.957, worst hold +0.071
on an SRAM data input).

Not run here
------------

The kit's extra DRC decks are not part of ``make signoff``. They ran on
this same GDS in run 09. The density rules were not run, since the block's
GDS carries no fill.
