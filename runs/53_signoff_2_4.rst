53 Sign-off of both outlines with the core reset tree
=====================================================

Working build at cf7846d (layouts of run 52), one whole sign-off at a time
(``make signoff`` and ``make signoff-compact`` with ``--record -j 8``): the
sign-off, the own checks, the timing and power with the fill, the tree
report, the reset margins and the named risks on the fill's parasitics.

The first compact sign-off failed its DRC on four M4Fil.c markers, fill
0.30 um from a wire that the ECO had rerouted without noticing (review F7);
the third layouts of run 52 fixed it. The first released sign-off of those
layouts was stopped by the kernel for memory in its last check (faults),
with the extra DRC decks of both outlines beside it; run again with only
the compact decks' end beside it, it passed.

=============================== ==================== ====================
figure                          released             compact
=============================== ==================== ====================
verdict                         SIGNOFF PASS rast,   SIGNOFF PASS
                                31 checks            rast-compact, 31
setup, func, slow (sign-off)    +0.295 (2.3: +0.260) +0.163 (+0.187)
hold, worst mode, fast          +0.085 (+0.063)      +0.071 (+0.060)
setup, shift, slow              +19.528 (+19.724)    +19.731 (+19.907)
recovery, slow                  +3.517 (+0.806)      +3.718 (+0.323)
removal, worst, fast            +0.308 (+0.296)      +0.247 (+0.275)
power (sign-off)                43.153 mW (43.799)   42.575 mW (42.666)
IR drop, worst rail             0.203% (0.215%)      0.177% (0.222%)
utilization, routed             56.84% (56.93%)      67.01% (67.03%)
clock latency, skew, port skew  1.81, 0.279, 0.165   1.70, 0.159, 0.107
                                (2.09, 0.257, 0.136) (1.94, 0.198, 0.104)
goals (compact)                 -                    die and power met;
                                                     fetch 3, setup 37,
                                                     0.9687 a cycle
=============================== ==================== ====================

With the fill (``make fill-timing``, ``make fill-power``):

=============================== ==================== ====================
figure                          released             compact
=============================== ==================== ====================
setup, func, slow               +0.055 (2.3: +0.067) +0.039 (+0.034)
hold, worst mode, fast          +0.080 (+0.083)      +0.079 (+0.079)
setup, shift, slow              +19.411 (+19.586)    +19.613 (+19.735)
slew slack, worst, any corner   +0.219 ns (+0.251)   +0.235 ns (+0.240)
capacitance slack, worst        +0.0245 pF (+0.0377) +0.0066 pF (+0.0294)
clock pin slew, typical         68.0 ps (69.9)       61.6 ps (59.0)
fill's cost, power with it      +0.605, 43.758 mW    +0.463, 43.038 mW
compact goal 43.70 mW           -                    met by 0.662 mW
release 1.3's 42.87 mW target   missed by 0.888 mW   -
IR drop with the fill's power   VDD 0.164%, VSS      VDD 0.161%, VSS
                                0.206%               0.178%
named risks: fetch request /    +0.867 / +0.675 /    +0.381 / +0.208 /
SRAM read / traverser loop      +0.055               +0.039
minimum pulse width (figure)    +3.190 ns            +3.292 ns
=============================== ==================== ====================

Recovery and removal (``make reset-margins``; release 2.3's figures from
the same sessions on its layouts, with the mux's output as the string's
root). The core reset's loads are those reached through the tree's root
(through the mux in 2.3); "crossing" is u_apb_state_c.sync_reg[1] through
u_ctrl's gate to u_ctrl.req_seen, which does not pass through the tree.

================================= ================ ================ ================ ================
margin (ns)                       released 2.4     compact 2.4      released 2.3     compact 2.3
================================= ================ ================ ================ ================
core reset recovery, slow,        +3.522           +3.726           +0.812           +0.327
sign-off parasitics
the same with the fill            +3.328           +3.565           +0.638           +0.143
core reset removal, fast,         +0.670           +0.643           +0.365           +0.423
sign-off parasitics
the same with the fill            +0.688           +0.665           +0.372           +0.434
crossing removal, fast, sign-off  +0.324           +0.249           +0.296           +0.275
the same with the fill            +0.329           +0.254           +0.304           +0.283
worst removal of any reset, fast  +0.309 (APB      +0.247 (crossing +0.296           +0.275
                                  reset)           reset)
================================= ================ ================ ================ ================

These sessions read within 5 ps of the sign-off's own report (recovery
+3.517 and +3.718 there). No removal failed, so no tree delay was added.

The figures that moved, and why:

- Recovery gained 2.7 and 3.4 ns: the worst recovery path now spends the
  tree's 3.0 to 3.2 ns in place of the string's 5.8 to 6.2 ns.
- Removal through the tree rose from +0.37 to +0.67 ns (released), since
  the tree's shallowest load is 0.60 ns deep at the fast corner where the
  string's head was 0.28 ns deep. The worst removal of all is outside the
  tree: the APB side's reset in the released outline, the crossing reset in
  the compact one, both on a new placement.
- Setup and hold at sign-off moved by up to 35 ps, and the compact
  capacitance slack with the fill fell to +0.0066 pF: the reset tree's
  buffers displaced cells in legalization, and every later stage ran on
  the new placement. The worst setup with the fill is the traverser's loop
  in both outlines.
- Power at sign-off fell by 0.65 mW (released) and 0.09 mW (compact),
  mostly in the clock network (clock latency 1.81 against 2.09 ns): the
  clock tree was built again on the new placement. The reset tree draws
  only leakage once the reset is released.
- The stand-in's slew slack fell by 30 ps (released): its sessions now lift
  the case values while they read slews (review F3), so the held nets'
  slews count.

The own checks passed in both (floorplan and scan, scan shift 267,693
checks, the four-state mask check, reset, clocks, GDS layers), as did the
record check within 2% of runs/signoff.csv in the clean build (run 56).

Power in the fragment window (``make power-window``, ``make
fill-power-window`` and their compact twins): released 45.036 mW (2.3: 45.687), 4,290.0 nJ,
89.1% of release 1.2's 50.57 mW, and 45.669 mW with the fill's cost
(+0.633 mW); compact 44.435 mW (44.536), 4,232.7 nJ, 87.9% of 1.2's and
97.5% of 1.3's 45.59 mW, and 44.919 mW with the fill's cost (+0.484 mW).
Window breakdown (sign-off, released / compact): flops 18.37 / 18.29,
clock buffers 6.94 / 6.38, clock gates 0.35 / 0.35, other buffers and
inverters 5.44 / 5.49, logic 13.39 / 13.37, SRAMs 0.55 / 0.55 mW;
interpolator 27.46 / 27.25, setup 3.73 / 3.71, traverser 1.33 / 1.28, top
11.01 / 10.67 mW. The units' own cells draw as in 2.3; the clock buffers
fell by 0.51 and 0.23 mW with the rebuilt clock trees.

Timing at 8.51 ns (``make signoff-117p5`` and ``make fill-timing`` with
CLK_PERIOD=8.51): the sign-off's seven timing checks pass in both outlines, setup
+1.305 / +1.173 ns and hold +0.085 / +0.071 ns (2.3: +1.270 / +1.197,
+0.063 / +0.060); with the fill setup +1.065 / +1.049 ns and hold +0.080 /
+0.079 ns (2.3: +1.077 / +1.044, +0.083 / +0.079).

Hand-off (``make handoff-check``, ``make handoff-check-test``, ``make
handoff-tables``, ``make trial-route`` and their compact twins): 324 of 324
port groups with 24 removal rows untimed in each outline (SDCs within 0.006
and 0.002 ns, models within 0.013 and 0.020 ns, the largest on presetn in
the test mode), 117.5 MHz SDC 78 of 78, the eight bad inputs refused (the
rst_n and presetn arcs 1 ns longer: 0.999 and 0.997 ns apart, the only
failing row each), trial route 347 of 347 in both tops of each outline.
Own checks' bad inputs (``make fill-checks-test``, ``make
tree-report-test``, ``make checks-test`` of both outlines): every
bad input failed with its own message in both outlines. The layout
pictures were drawn again from the 2.4 layouts.

The 'tool:' row was tried again with signoff 1.6d: its parasitics check on
the released DEF with the fill (781,990 fill shapes) and on a copy with the
FILLS section taken out (``--only parasitics``) gave the same wire
capacitance to the last digit (872.8344 pF slow, 779.3165 typical, 685.7985
fast). The row stays.

CI (``HOME= sh -c .ci/run`` in a clone of cf7846d): passed in 489 s.
