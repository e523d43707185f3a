45 Sign-off of both outlines with the fill
==========================================

Working build. ``signoff run signoff/rast.toml`` and
signoff/rast_compact.toml on the layouts of commit cb9e838 (run 44, step
5), each alone but for the density run of its outline beside it, then the
timing and power with the fill (``make fill-timing``, ``make fill-power``)
and the named risks on the fill's parasitics.

Released outline: SIGNOFF PASS rast, 32 checks (rebuilt and levels not
applicable), record within 2% of runs/signoff.csv. Compact outline:
SIGNOFF FAIL rast-compact, 31 passed, drc failed with 228 markers of the
fill rules MFil.c on Metal1 to Metal5 (Metal2 87, Metal3 100, Metal4 24,
Metal5 14, Metal1 3), for example::

  fail rule/M3Fil.c: 100 of '5.18. M3Fil.c : Min. Metal3:filler space to
    Metal3 is 0.42 um' at (71.68, 1381.10) in rast, (52.16, 1373.55) ...

The routing check found no short. The ECO's second round had routed 369
nets again, and the router had also changed the wires of nets around them
to clear its own violations, into fill that was still in place (review
D8). The ECO now keeps every net's wire (length and box) from before
detailed routing and clears the fill around every net whose wire changed
(commit 14fc4d9): in the compact outline 1,561 nets had new wires in the
first round against 775 that it changed, and 420 against 374 in the
second; in the released outline 182 against 172. The sign-off's DRC of the
new layouts is in the density runs of run 46 and the release build.

The sign-off's figures, without the fill (its extraction leaves it out),
and the stand-in's with it, on the layouts after the fix (stand-in) and
before it (sign-off; the fix moved no figure of the stand-in by more than
2 ps):

=============================== ================ ================
figure                          released         compact
=============================== ================ ================
setup, func, slow (sign-off)    +0.291           +0.190
hold, worst mode, fast          +0.082 (shift)   +0.087
setup, test mode, slow          +14.956          +14.347
power, workload (sign-off)      43.716 mW        42.974 mW
IR drop, worst rail             0.234%           0.204%
wire capacitance, slow          857.6 pF         831.2 pF
setup, func, slow, with fill    +0.056           +0.046
hold, fast, with fill           +0.090           +0.095
setup, shift, slow, with fill   +14.578          +14.048
power, fill's cost              +0.612 mW        (release build)
=============================== ================ ================

The stand-in's figures with the fill at every corner, after the fix:

=========== ================ ================ ================ ================
corner      released func    released shift   compact func     compact shift
=========== ================ ================ ================ ================
slow        +0.056 / +0.315  +14.578 / +0.323 +0.046 / +0.312  +14.048 / +0.312
typical     +1.839 / +0.178  +18.186 / +0.178 +1.887 / +0.190  +17.861 / +0.190
fast        +2.453 / +0.092  +20.318 / +0.090 +2.585 / +0.095  +20.115 / +0.095
=========== ================ ================ ================ ================

(setup / hold in ns, no failing endpoint.) The fill costs the released
outline 64.2 pF of nominal wire capacitance (783.65 to 847.84 pF, +8.2%)
and 0.612 mW at the typical corner (38.208 to 38.820 mW in the stand-in,
switching 17.230 to 17.840 mW), so its power with the fill is 43.716 +
0.612 = 44.328 mW.

The named risks on the fill's parasitics after the fix (``make
risk-paths`` on the stand-in's SPEF, slow corner, setup, ns), against the
same layouts' releases without fill:

====================== ================== ==================
risk                   released (1.3)     compact (2.0)
====================== ================== ==================
fetch request          +0.910 (+1.173)    +0.129 (+0.408)
fetch SRAM read        +0.588 (+0.628)    +0.254 (+0.321)
traverser loop         +0.078 (+0.290)    +0.051 (+0.119)
interpolator multiply  +0.068             +0.046
vertex input           +0.852             +0.593
fragment ready         +0.773             +1.050
====================== ================== ==================

All are met; the compact fetch request lost 0.28 ns and the traverser loop
0.07 ns to the fill and the ECO's repairs around it.
