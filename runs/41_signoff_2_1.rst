41 Sign-off of both outlines with the test mode, records renewed
================================================================

Working build, commit c548c73, the layouts of run 39 (GDS of releases 1.3
and 2.0): ``signoff run signoff/rast.toml --record`` (25 minutes, 10 cores)
and then ``signoff run signoff/rast_compact.toml --record``.

- SIGNOFF PASS rast: 31 checks passed, rebuilt and levels not applicable,
  record written (not compared).
- SIGNOFF PASS rast-compact: the same, with its goals (die 3,234,486 <=
  3,239,000 um2, power 42.913 <= 43.70 mW) met.

Every figure of releases 1.3 and 2.0 holds: setup +0.2287 / +0.0995 ns,
power 43.704 / 42.913 mW, fetch 3 cycles, setup 37 cycles, 0.969
fragments a cycle, IR, DRC, LVS, frozen checks, crossings in both modes.
Figures that moved in runs/signoff.csv, the same in both outlines:

===================== ========= ======== ===================================
figure                1.3, 2.0  2.1      cause
===================== ========= ======== ===================================
timed_endpoints       50,865    59,294   scan_en free in the test mode: the
                                         scan enables of 8,315 flops and the
                                         test enables of 114 clock gates
excepted_endpoints    16,874    33,732   the clock-to-clock bounds of the
                                         test mode hold scan_en's foreign
                                         arrival at every register of the
                                         other clock
exceptions            16        15       scan_en's case analysis in the
                                         test mode is gone
hold_slack_ns         0.0838    0.0826   released outline only: scan_en on
                                         clk to u_setup's gated scan enables
                                         at the fast corner (run 39)
===================== ========= ======== ===================================
