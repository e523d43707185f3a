01 Trial synthesis
==================

The first synthesis of the whole RTL at stack depth 16 (``make synth``,
commit b8ed58f, four threads) gave 90,245 cells against the plan's 33,000.

====================== ======== ========= =========
unit                   planned  cells     registers
====================== ======== ========= =========
setup                  7,000    23,309    1,870
traverser              8,000    22,890    2,759
interpolator           14,000   41,116    3,885
store and channels     2,300    1,283     290
fetch, control, other  2,000    1,639     361
total                  33,000   90,245    9,165
====================== ======== ========= =========

Cause. The plan sized each unit before the arithmetic was fixed. The exact
coverage test (three 57-bit edge sums per quad corner), five plane
evaluators, a 25-bit reciprocal and four perspective multipliers at one
pixel a cycle make the interpolator three times its estimate. A stack
entry costs about 515 cells, not 220, since each bit has a 4:1 select, and
the traverser's inside test alone took about 5,500 cells.

What followed. The inside test and block scanner were dropped from the
traversal (the quad stream is the same, and the walk still needs only one
node a cycle per 16 inner pixels), the stack depth was set to the
worst-case occupancy of 12, and the outline was derived from this netlist's
area instead of the plan's 2.75 mm2. The corrected planned size is in the
specification.

Not run here: timing with wires; the worst path in synthesis's own report
(-1.78 ns at setup's edge length register, with its extra 10% derate) was
left to the placement run.
