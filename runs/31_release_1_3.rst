31 Release 1.3, clean build
===========================

A clone of e443aa9 in a new, empty folder beside the specification's lock,
with build/ linked to an empty folder and an empty HOME, ran in turn
``make signoff`` (1,396 s), ``make signoff-117p5`` (270 s), ``make
handoff`` (37 s), ``make handoff-check`` (168 s), ``make handoff-tables``,
``make trial-route``, ``make antenna-changes`` against the released
abstracts of 1.0, 1.1 and 1.2, ``make recip-test`` (103 s) and ``signoff
run signoff/rast.toml --release`` (1,100 s). Every step ended with 0.

- make signoff: SIGNOFF PASS rast, 32 passed (the record 20 of 20 against
  run 29's runs/signoff.csv, lock, frozen 0 changes, faults 12 of 12);
  not applicable: rebuilt, levels. The own checks and the named-risk report
  passed.
- The GDS is run 29's, SHA-256
  9fc398aa356a67f3706deedcdde7fa985e2b81d3d345e73b39bf6a9fe5e45bc8.
- make signoff-117p5: the same figures as run 30 (setup +1.239 ns at 8.51
  ns).
- make handoff-check: 252 of 252 port groups and 66 of 66 at 117.5 MHz;
  SDCs within 0.003 ns of the project's constraints, models within 0.011
  ns (slow), 0.009 (typical), 0.007 (fast) of the netlist.
- make trial-route: 347 of 347 pins reached, overflow 0, 0 violations,
  nothing on TopMetal1 or TopMetal2, in both tops.
- make antenna-changes: 180 pins differ from 1.0, 175 from 1.1, 179 from
  1.2; largest max area ratio 1,074 (scan_in[2], Metal5). The generated
  tables and doc/handoff_timing.rst differ from the 1.2 ones in the clone
  and were committed from it (3f3bbdc).
- make recip-test: recip: PASS, 8,388,608 values checked, 0 mismatches.
- signoff --release: SIGNOFF PASS rast, 32 passed, under the release bars.
