58 Header-only items and the rate
=================================

Commit eb495b7. The simulator ran the bench at clk 7.50 ns with frag_ready
held high.

Fault
-----

With each of the workload's 72 triangles in a bin of its own, the bins
run gave 12,304 fragments in 15,029 cycles (0.8187 fragments a cycle).
After each marker 36 cycles passed before the next triangle's first
fragment, while inside a bin the gap was at most 4. Every item took one of
the interpolator's two coefficient buffers at its word 0, bin opens, bin
closes and empty triangles included, and held it until its token left the
product stage. With a triangle in one buffer and the bin close in the
other, the bin open waited for fetch until the triangle had drained, and
the next triangle's fetch, walk and pixel pipeline started behind it.

Fix
---

Only a triangle's word 0 takes a buffer and turns the interpolator's load
buffer. A header-only item's words 1 to 3 are stale and write nothing, its
token leaves the intake without a loaded buffer and releases nothing. The
traverser puts the tile of every token in its quad position and turns its
buffer tag on triangles only, so the buffer's header registers went. IDLE
and CYCLES count the header-only tokens in flight (a 5-bit count with an
overflow assertion), since no buffer is busy for them. Fetch still cannot
tell an item's kind before it reads it, so it issues any item only while
the buffer that the next triangle takes is free.

Figures
-------

=========================================== ==================== ====================
stream (fragments)                          before               after
=========================================== ==================== ====================
workload in bins of one (12,304), bins run  15,029 cycles,       12,553 cycles,
                                            0.8187, fails        0.9802
40 bins of one 120-pixel triangle           6,204 cycles,        4,917 cycles,
(4,800), tests/cases/bins_of_one            0.7737, fails        0.9762
40 triangles of 100 to 200 pixels with an   7,021 cycles,        5,817 cycles,
off-tile one between each pair, one bin     0.8134, fails        0.9818
(5,711), tests/cases/empty_between
workload (12,304)                           12,702 cycles,       12,427 cycles,
                                            0.9687               0.9901
=========================================== ==================== ====================

The twelve bench runs of design.json pass with the fragment streams as
before. The two case folders are not bench runs, since design.json holds
the twelve the sign-off allows; ``make rate-cases`` runs each through the
bench's workload run, which fails below 0.85, and failed on the old RTL
(0.7737). The fetch latency is 3 cycles in every run. The fault patches
buffer_freed_early and buffer_count_short were written again for the new
lines; the first trips the assertion on a write into a buffer in use, the
second gives fragment mismatches. The model's cycle estimate does not model
the buffers and gives 0.7901 for empty_between, since it adds 37 setup
cycles for each empty triangle in series; it was left as it is.

Left open: no bench run reads IDLE while only a header-only token is in
flight, so a fault in that count is seen by no test.
