22 Release 1.2, clean build
===========================

Commit 61216d8 was cloned into a new, empty folder beside the
specification's lock, with build/ linked to a new, empty folder and an
empty HOME, and ran in turn (seconds):

======================================================= ====== ====
step                                                    time   exit
======================================================= ====== ====
``make signoff`` (synthesis, layout, ECO, sign-off,     1,520  0
own checks, named risks)
``make signoff-117p5`` (timing at 8.51 ns)              273    0
``make handoff``                                        42     0
``make handoff-check``                                  203    0
``make handoff-tables``                                 2      0
``make trial-route``                                    2      0
``make antenna-changes`` against 1.0's and 1.1's        2      0
abstracts (runs 11 and 17)
``signoff run signoff/rast.toml --release``             1,209  0
======================================================= ====== ====

- ``make signoff`` ended SIGNOFF PASS: 32 checks passed (lock and frozen
  among them, the record check 20 of 20 within tolerance of run 19's
  record), rebuilt and levels not applicable. Every own check passed.
- The ECO's GDS has SHA-256 8a309943...abf80c280, the same file as runs
  18 to 21 and the one that the extra DRC decks of run 20 read.
- The timing at 8.51 ns passed its seven checks with the figures of run 19.
- The hand-off check passed 252 of 252 port groups and 66 of 66 at 117.5
  MHz; the trial route reached 347 of 347 pins in both tops.
- After handoff-tables and antenna-changes, ``git status`` showed no
  change: the generated doc/handoff_timing.rst, doc/antenna_changes.rst and
  doc/antenna_changes_1_1.rst equal the committed ones.
- ``signoff run --release`` (the release bars, nothing open) ended SIGNOFF
  PASS with the same 32 checks passed and the record 20 of 20.

Release 1.2 is therefore commit 61216d8. The one later commit before this
record (1ff61aa) changes the specification's text only.
