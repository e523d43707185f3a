36 Compact outline hand-off views, their checks and the trial route
===================================================================

On run 34's compact layout (GDS 3a4b9518...a6f3), working build, in
build/compact/handoff: ``make handoff-compact`` (GDS, LEF, netlist, SPEF
per corner, the functional and shift Liberty models per corner, each corner
in a session of its own, the stand-alone SDCs at 7.50 and 8.51 ns, pin order
and bank map; 44 s), ``make handoff-check-compact``,
``make handoff-tables-compact`` (doc/handoff_timing_compact.rst, generated)
and ``make trial-route-compact``.

- View check: LEF 2052.0 x 1576.26 um, 347 signal pins and 2 supply pins;
  ports, directions, pin order and clock pins of the six models agree with
  rast_pkg.sv, rast.sv, "rast interface" and the chains; 0 faults.
- Port slack in plain sta, per mode and corner: 252 of 252 port groups
  pass; the hand-off SDCs are within 0.009 ns of the project's constraints
  (released outline, run 31: 0.003 ns) and the models of both modes within
  0.014 ns of the netlist (0.011 ns), against a limit of 0.150 ns. The
  117.5 MHz SDC: 66 of 66 groups, within 0.009 ns.
- Trial route of the compact abstract in the facing and the spread top:
  347 of 347 pins reached on Metal2 to Metal5, global route overflow 0,
  0 detailed route violations, no shape on TopMetal1 or TopMetal2, in both.
- doc/handoff_timing.rst, generated again from the released outline's views
  in the working build with the same script (which now takes the page's
  title and names the models' folder from their paths), came out unchanged.

The bad-input tests of these checks (handoff-check-test, trial-route-test)
were run on the released outline's views in runs 16 and 31 and were not
repeated on the compact views.
