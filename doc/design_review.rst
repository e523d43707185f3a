Design review
=============

The plan was reviewed by readers who had no part in it and got only the
requirements and the plan. They worked concrete cases through it and
reported the faults that they could show. A second review of the plan
followed, and the team's own reading of the specification added the last
rows. Each row gives the failing case, its severity, the fix, and the test
or run that covers it. Test names are testbench runs (``+test=NAME``) and
their cases in tests/cases/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two consecutive 144 to 200 pixel triangles: the traverser runs ahead,
       so a prefetch of t+1 at the start of t's walk lands in the buffer
       that still holds t, and t is shaded with t+1's planes.
     - serious
     - Fetch of t+1 is issued only when a coefficient buffer is free, which
       is after the interpolator has moved on to t. Latency is counted from
       that issue.
     - workload, backpressure (every fragment compared); assertion in the
       interpolator that no buffer in use is written
   * - R2
     - Diagonal sliver (1,1), (63,62), (62,63): each level pushes three
       children, so a stack of 12 stalled waiting for a pop deadlocked.
     - serious
     - No stall for stack room. Worst-case occupancy derived as 12 for the
       chosen order (4x4 nodes emit from their mask); STACK_DEPTH is at
       least 12; overflow assertion.
     - sliver (STACK_MAX read over APB equals 12)
   * - R3
     - 64x64 square at w = 3001 split on its diagonal: a per-triangle shift
       with flooring dropped all 63 pixels of the diagonal.
     - serious
     - Coverage is decided by an exact test with full-width edge
       coefficients and a top-left rule; the rounded edges only steer the
       traversal, with a proven error bound.
     - mesh (every sample drawn exactly once, checked by the model's
       generator and compared fragment by fragment)
   * - R4
     - Edge far from the tile origin (w = 1000, (0,0), (1279,500), (0,500),
       bin (0,0)): the tile-local constant wrapped in 32 bits.
     - serious
     - An edge that misses the tile becomes a = b = 0, c = 2^30, or empties
       the triangle; a crossing edge has ``|c| < 2^30``.
     - farbins
   * - R5
     - Vertex at x = -8,000,000, w = 4000 in tile column 10: moving vertices
       before the adjugate overflowed 24-bit operands.
     - serious
     - Cofactors from the raw vertices; only the constant terms are moved,
       at full width.
     - farbins; setup cycles read over APB in every run
   * - R6
     - A bin whose last triangle covers nothing, or an empty bin, never
       closed at the pixel engine.
     - serious
     - One marker beat at every bin close.
     - bins
   * - R7
     - After an odd number of CTRL writes, a reset of one domain alone left
       req and ack unequal, and the old command was loaded again.
     - serious
     - Both ends of the crossing are held in reset by either reset; clk
       registers answer with pslverr while the core is in reset.
     - resets
   * - R8
     - v0 = v1 = (100,200), v2 = (300,200): a zero-area triangle drew 256
       stray fragments and fed 0 to the reciprocal.
     - serious
     - det = 0 culls the triangle; only its token goes on.
     - degenerate
   * - R9
     - Flops at 63.5 um2 made standard cells about 15% larger than planned.
     - moderate
     - Outline derived from the synthesized netlist at 52%.
     - floorplan check on the placed design
   * - R10
     - APB budgets of 12.5 ns each side leave nothing for an input to output
       path.
     - moderate
     - prdata, pready and pslverr come from flops.
     - the constraints' APB port paths at the slow corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - All w = 4096, V0 (1260,1000), V1 (1270, 1000+15/4096), V2 (1260,1010),
       u = 60000 at V2: cutting cofactors to 24 bits before the move lost
       V2's x term, giving u of about 20,770 for 17,990.
     - serious
     - Constant terms are moved at full width first; only then is the
       common plane shift chosen.
     - farbins; the model's floating-point accuracy check
   * - S2
     - (8000000, 8000000, 8000), (600,100,1), (601,101,1): three products of
       shifted cofactors gave det = 0 for a 250-pixel triangle.
     - serious
     - Exact determinant from nine products of the split cofactors.
     - farbins
   * - S3
     - presetn alone clears the request toggle; if the core saw the toggle
       before the APB reset state, it repeated the last write. rst_n alone
       during an access could complete it without pslverr.
     - serious
     - The reset state reaches the other domain through the clearing input
       of its reset synchronizer, together with the toggles and their edge
       detectors, so it can never arrive after them.
     - resets (assertion swept over each cycle of the handshake)
   * - S4
     - Four triangles meeting at tile-local (32,32) with w = 4098: separately
       rounded edges left the shared vertex undrawn.
     - serious
     - The traversal tests carry a proven rounding bound, and each pixel is
       decided by an exact test whose low bits are stored in words 1 to 3.
     - mesh

Review of the specification
---------------------------

The specification, which changed the plan's traversal, coverage and
planes, was reviewed again by a reader who got only the requirements and
the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - (10,10), (34,14), (14,34) at w = 1: the -127 bound also applied to
       exact edges, so 145 of 222 quads were empty and the rate was 0.65
       fragments a cycle (0.33 at worst over random triangles at w = 1).
     - serious
     - Exact edges (s_i = 0, flagged in the header) use -1.
     - workload (0.97 measured), smoke
   * - V2
     - (50,4,1), (4748,16096,300), (11439,4171,300) with constant
       attributes: Q = -1 at pixel (19,48), so every attribute read 0.
       Errors over 1% from a w ratio of about 30.
     - serious
     - Fixed in release 1.1 (rows R1 to R3 below): oriented cofactors
       normalized and rounded up to 28 bits, Q their exact sum (at least 1
       on every covered pixel, proved), attributes as f_0 plus difference
       planes, with the error bound derived in the specification.
     - farbins (the triangle with constant and random attributes); the
       model's accuracy check and its sweep (run 12)
   * - V3
     - Flat triangle at w = 1 with Z = 2^24 - 1: the 17-bit reciprocal gave
       an error of 339 LSB.
     - moderate
     - m is 24 bits and r = floor(2^47 / m), 25 bits.
     - farbins, smoke (Z compared exactly)
   * - V4
     - vtx_ready can rise only on the third clk edge after rst_n is released,
       against "the first edge"; an access in the first pclk cycle after
       presetn meets a slave still in reset.
     - moderate
     - Release latencies stated in cycles; an access whose setup phase fell
       in reset is still answered.
     - resets (first beat and first access after each release)
   * - V5
     - presetn falling 0.1 ns before the clk edge that samples a CTRL clear
       cut into 224 counter flops asynchronously.
     - moderate
     - Each foreign reset is taken in as data through two stages; toggles
       cross through four; held words have no reset.
     - resets (assertion swept over every cycle of a handshake)
   * - V6
     - Head at slot 2 and setup writing slot 4 (both macro 0): the write
       waits four cycles, not one.
     - minor
     - Text corrected: the write waits while the macro is read.
     - backpressure
   * - V7
     - Unsigned 24-bit operands on a signed multiplier; a_r can reach -2^23.
     - minor
     - Operand signedness and the move by shift and add stated; bound
       corrected to 2^23.
     - setup's own bench (200,000 operand pairs)

Review of the changed traversal, reciprocal and resets
------------------------------------------------------

The traversal without an inside test, the 4-bit stack entries, the 25-bit
reciprocal and the reset scheme with foreign resets sampled as data were
reviewed once more by a reader who got only the requirements and the
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - presetn released 50 to 78 ns before rst_n: if the APB side's copy of
       the core reset read "running" when it left reset, a write was
       forwarded, executed twice by the core and answered with pslverr.
     - serious
     - Both samplers of the foreign reset reset to "in reset" and are cleared
       by their own domain's raw reset, so each side knows the other's state
       when it leaves reset.
     - resets (both resets, released in either order)
   * - W2
     - Q = 3, fog = 255 everywhere: r is floored, so the floored product gave
       254.
     - moderate
     - The product is rounded at half an output step; u, v and fog of a
       constant attribute are exact, Z within 2 LSB.
     - every case (attributes compared exactly)
   * - W3
     - STATUS set "at most two" edges after rst_n in one page and "second or
       third" in the other.
     - minor
     - One window, stated once with the late-resolution rule.
     - resets
   * - W4
     - "A beat in the first clk cycle after release is taken" against
       vtx_ready rising on the third edge.
     - minor
     - Row restated: the beat is taken on the first edge with vtx_ready high.
     - resets (first beat after each core reset)
   * - W5
     - "Pushes the others head first" read literally reverses the pop order.
     - minor
     - Wording: the last child is pushed first.
     - sliver, mesh (quad order compared through the fragments)

Specification
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The planned fragment beat (x 11, y 10, Z 24, u 16, v 16, fog 8,
       index 11, two flags) needs 98 bits on a 96-bit port.
     - serious
     - The triangle index is 9 bits, the number within the bin modulo 512.
     - smoke, bins (fields compared)
   * - F2
     - 3 edges at 159 bits and five planes at 24-bit cofactors need about
       830 bits, more than the 768 bits of words 1 to 3.
     - moderate
     - Plane cofactors are cut to 20 bits after the move; edges keep only
       their low bits in words 1 to 3.
     - farbins, the model's accuracy check

Review of the signed-off layout
-------------------------------

A reading of the first signed-off layout, as a block's reviewer would read
it, left the rows below open beside its verdict. Each was fixed at its cause
and covered by the rebuilt layout's full sign-off (run 08), the run of the
extra DRC decks (run 09) and the release build (run 11).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The kit's extra DRC decks 0 and 4 had not ended after 51 and 67
       minutes on the signed-off GDS, so the layout was never shown clean
       against them. The GDS also carried its stream date, so two streams
       of one layout differed and a DRC run could not be tied to a file.
     - moderate
     - ``make drc-extra`` runs all six extra decks to their end in a
       configuration of their own, on the final GDS, and records its hash.
       The GDS is written without dates, so the release build's GDS is the
       same file.
     - run 09
   * - L2
     - The reference synthesis of the frozen RTL held two don't-care
       constants: the interpolator's tile and triangle count had a case
       without a next value for a bin close, and the quad FIFO's read data
       an if/else-if chain with no final branch. Both equivalence checks
       then took them as either value. (The README had named an array
       index in setup; the frozen RTL's reference has no such read.)
     - minor
     - One written choice per register, after freeze, with this row as
       the reason. The reference has no unknown finding, and CI's
       equivalence check runs with unknowns of the reference free.
     - CI equivalence; sign-off equiv and rtl in runs 08 and 10
   * - L3
     - A mutant with bit 19 of the ERRORS counter stuck at 0 passed every
       bench run, since none raised 2^19 protocol errors.
     - minor
     - The bins run ends with stray beats at the port's full rate past
       2^20, ERRORS read exactly on each side of 2^19 and past 2^20
       against the specification's count, then each error kind alone. The
       counter and the design are unchanged.
     - bins; mutants in runs 08 and 10
   * - L4
     - The specification's named timing risks (traverser loop, fetch with
       its bank select, both wide ports, the pclk crossings) had no worst
       path on record, so a later change could eat their margin unseen.
     - minor
     - ``make risk-paths`` reports the worst path of each, setup at the
       slow corner and hold at the fast one, on the sign-off's parasitics,
       and fails on a group that matches nothing.
     - runs 08 and 10
   * - L5
     - The hand-off timing model ends each output's arc at the port's
       driver. With output buffers up to 320 um from their pins (and a
       scan output's buffer 2 mm away), the slow model was 0.35 ns short on
       frag_data and 0.8 ns on scan_out[5] against flat timing.
     - serious
     - Each port's buffer is placed beside its pin before the placement
       repair. The model's output margins then agree with flat timing
       within the 5% derate.
     - hand-off tables and the hand-off SDC check in run 11
   * - L6
     - The hand-off netlist came from the flow's final netlist, which leaves
       out the antenna diodes with the fill cells, while the hand-off SPEF
       and GDS hold them: a timer session of the views warned 31 times on
       nets it could not find, and the diodes' pin capacitance was lost.
     - minor
     - The hand-off writes its own netlist from the routed database,
       leaving out only cells without a signal pin.
     - the hand-off SDC check in run 11 (no warning in the hand-off
       sessions)

Release 1.1
-----------

Release 1.1 changes the plane format on row V2 and closes two gaps of the
1.0 hand-off, inside 1.0's outline and pins. The rows below are what its
work found, each with its case and what now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The first 1.1 format (c70fcd1) rounded the cofactors to 24 bits, one
       product a term. Slivers 2 pixels high across the tile, w = 1 at the
       apex and R at the ends, reached 2^-10.8 and 2^-6.3 of full scale at
       R = 32 and 1024, and a random triangle 2.01 pixels high at w ratio
       440 reached 2^-7.4, past the targets: the pixel at the far end of a
       63-pixel lever carries each edge's rounding, magnified by R / h_min
       against Q.
     - serious
     - 28-bit cofactors: the top 24 bits through the multiplier and the
       low 4 as a shift-add beside it, so setup keeps one product a term
       and 37 cycles.
     - the accuracy check's slivers and long sweep (run 12)
   * - R2
     - A common shift of the difference planes sized by the largest
       cofactor lost the planes' low bits on small, exact triangles whose
       C' dwarfs A and B (2^-10.7 of full scale at w ratio 32 with 28-bit
       cofactors).
     - moderate
     - The cofactor exponent may be negative, an exact shift left, so A and
       B always keep 26 significant bits and the planes take a fixed shift
       of n - 3.
     - run 12 (format measurements); the sweep's small triangles
   * - R3
     - With 1.1's arithmetic u, v and fog can never pass full scale and p
       never needs saturating, so the clamp's upper test and the
       saturation were unreachable logic: one mutant survived on it
       (c70fcd1).
     - minor
     - The specification proves both (``|P| < 8 Q + 254``); the RTL clamps Z
       at both ends and u, v and fog at 0 only, and has no saturation.
       The model asserts both bounds.
     - mutants (30 of 30), farbins (each reachable clamp side)
   * - R4
     - The outline was derived from the netlist, so any netlist of another
       size would have moved the pins and macros the chip has placed.
     - serious
     - Die and core fixed at 1.0's; the floorplan check and the sign-off's
       frozen check hold outline, pins, pin order and SRAM places to a DEF
       written from 1.0's routed layout; placed utilization has a ceiling
       from a trial of the first 1.1 netlist.
     - runs 13 and 14
   * - R5
     - The hand-off's timing models held the functional mode only, and
       the 1.0 models had never been compared with the netlist itself.
     - moderate
     - Shift-mode models per corner (chains 0 to 6 on clk, 7 on pclk);
       the hand-off check compares every port group of both modes' models
       with the netlist and SPEF in a plain timer session.
     - make handoff-check (run 16); handoff-check-test
   * - R6
     - No chip-level route had shown that the chip's router reaches every
       signal pin through the abstract's obstructions.
     - moderate
     - make trial-route routes every signal pin to ports beyond the north
       and west edges on Metal2 to Metal5 in two small tops.
     - run 16; trial-route-test


Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 with clk at 7.50 ns, inside
the same outline and pins. Rows G1 to G3 are the grade's conditions as its
work order set them; G4 is what the work found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A stage added to the fetch to close its request at 7.50 ns would
       make the fetch 4 cycles: within the sign-off's goal of 4, but not
       the 3 cycles that the specification ("Fetch, four cycles at most")
       and the register map give.
     - serious
     - None needed: the 1.1 RTL closes the fetch request at 7.50 ns with
       +0.830 ns (run 18), so the fetch is unchanged.
     - the bench's fetch count in every run (3 cycles, runs 18 and 19)
   * - G2
     - The clk test ports' functional budget was 40% of the period: 3.00
       ns at 7.50 ns, under the 3.4 ns that the sign-off configuration
       gives every port without a budget of its own. An early sign-off of
       run 18's placed DEF with it failed sdc on scan_in[0..6] and
       scan_out[0..6].
     - moderate
     - The budget is 3.4 ns whatever the period (b0e2e01).
     - the sdc check in CI's early sign-off and in the sign-off
   * - G3
     - The bench is locked for this work, so a change of behaviour could
       not be met by a new bench run, only by new triangles in the
       existing case files.
     - moderate
     - No RTL change was needed (run 18), so no case changed; the locked
       bench runs unchanged at 7.50 ns.
     - the lock check; bench 16 of 16 (runs 18 and 19)
   * - G4
     - ``make signoff`` ran the flow's finish stage and the ECO again on
       every call, since both were phony targets: it wrote the ECO's GDS
       again, with the same content, while the extra DRC decks were
       about to read it.
     - minor
     - Finish and ECO are file targets behind content stamps (ef736fa).
     - ``make eco`` on the unchanged layout of run 19 ran no stage (1 s)

Release 1.3
-----------

Release 1.3 is the 7.50 ns grade at release 1.1's power, inside the same
outline and pins. Rows H1 to H5 came from a reading of the 1.2 RTL, bench
and power report before the change; H6 onwards are what the work found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Taking the multipliers' scaled and product registers out to save
       their 304 flops puts a 4.5 or 6 ns stage into the multiply cycle,
       which has about +0.4 ns at 7.50 ns.
     - serious
     - They stay. Only side fields went: the drops and bases (run 24) and
       the quotient's copy beside the multiply (run 26).
     - named-risk rows interp.scale, interp.multiply and interp.final
       (runs 24, 26, 28)
   * - H2
     - A saving made only while the pipeline is idle cannot reach the
       target: outside the fragment window the block draws 22.7 mW for
       5.7% of the run (run 23).
     - serious
     - Two targets, whole run and window, the window measured on the 1.2
       layout first (run 23). The changes act while fragments flow: fewer
       flops clocked for each pixel; the stages' gates stop the clock only
       where no pixel is held.
     - ``make power-window`` in runs 23 to 28
   * - H3
     - Deeper logic in a busy datapath adds glitches that the power
       check, which simulates without cell delays, does not count.
     - moderate
     - No released change deepens a busy path: the reciprocal keeps two
       restoring steps a stage, the final round loses its subtract, the
       scale stage gains a 6-bit compare ahead of its shift and the rings
       a row select. A timed simulation of 1.2 against 1.3 is listed in
       the README as stated there.
     - README, open items
   * - H4
     - A field held once per triangle and read after the reciprocal is
       read from a buffer that the fetch refills when the token leaves
       the reciprocal; the assertion on a write into a buffer in use
       counted readers only up to there.
     - serious
     - The bases are read from the buffer in the product stage, the
       buffer is freed when the token leaves that stage, and the in-use
       count and its assertion reach it (c58995a). The mesh case holds
       seven bins of covered, culled and empty triangles in turn (dd04208).
     - faults buffer_freed_early (the assertion) and buffer_count_short
       (the mesh case's fragments), both caught; backpressure and mesh
       runs
   * - H5
     - The power run is also defined by files outside the lock: the
       [power] table, design.json's runs, workload.txt.
     - moderate
     - None of them changed: design.json only adds rtl/rast_delay_ring.sv
       to its file list, signoff/rast.toml only [[fault]] entries, and
       [power] is the generated feed points; the window has its own
       configuration (signoff/rast_window.toml) and folder.
     - each power record states workload_ns and this diff (runs 24 to 28)
   * - H6
     - The clk root tree drew 2.75 mW to reach 290 ungated flops at depth
       11 against the gated groups at depths 5 to 8 (run 24); putting
       them behind an always-open gate in each unit took the root from
       180 to 113 buffers, but the new gates' subtrees cost what it saved
       (run 25).
     - minor
     - Taken out again (0153267): the tree's power is in its trunk across
       the die.
     - runs 24, 25
   * - H7
     - Computing the attribute planes at the quad's corner once a quad
       cut their logic from 2.46 to 0.71 mW, but the pixel's step added
       in the scale stage, the wider scaled cones and the tree took it
       back; with a + b precomputed the netlist reached 86,903 cells,
       over 1.2's 86,574. Clock gates on the SRAMs saved 0.05 mW.
     - minor
     - Taken back (2a2b56e); release 1.3 keeps run 26's interpolator.
     - run 27
   * - H8
     - The model fault ``model_negative_shift`` no longer reached the
       mesh coverage check once the mesh case held the new bins: the
       faulty model stops earlier, on its bound on P, so the fault's
       expected words did not appear.
     - minor
     - The fault expects the bound's assertion (c58995a).
     - sign-off faults check
   * - H9
     - Two fault patches stopped applying as the interpolator changed
       (fog_shift_off_by_one after the scale moved beside the
       reciprocal's last stage; z_upper_clamp_removed after the
       multipliers' ports changed), which the faults check reports as a
       failure.
     - minor
     - Written again against the released RTL.
     - sign-off faults check
   * - H10
     - The mesh case's turnover bins catch a buffer freed early only in
       the stall patterns that hold a triangle's tail while the next
       buffer is refilled: about one instance in ten per run; the
       backpressure run's single seed catches the planted faults through
       several instances.
     - minor
     - None beyond the number of instances; the assertion catches the
       plain fault in every run that refills a buffer in use.
     - faults buffer_freed_early, buffer_count_short
   * - H11
     - After a change of a layout source (the flow configuration's
       comment), ``make signoff`` stopped at the placed layout with "No
       rule to make target .../6_final.odb, needed by
       build/stamps/eco.sha": the ECO's content stamp reads the routed
       database, which only the finish stage writes.
     - minor
     - An empty rule names the routed database as a product of the finish
       stage (133d54a).
     - ``make signoff`` of run 29 and the clean build of run 31

Release 2.0 (compact outline)
-----------------------------

Release 2.0 lays out release 1.3's RTL in a second, compact outline of at
most 85% of the released die, beside the released outline, from one tree.
Rows K1 to K5 came from a reading of the sign-off configuration, the
floorplan scripts and CI before the change; K6 onwards are what the work
found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The specification's limits hold the die to 3,812,000 um2 and set no
       power bar, and a locked limit can be tightened only in the
       configuration that includes it: a compact layout of 3.5 mm2, or
       one drawing more than release 1.3, would still pass sign-off.
     - serious
     - The compact outline has its own configuration, rast-compact
       (signoff/rast_compact.toml), that includes the locked limits
       through the shared part (signoff/rast_common.toml) and adds its
       own goals: die_area_um2 at most 3,239,000 and power_mw at most
       43.70. The floorplan check holds the die target, the aspect and the
       long edge north as well.
     - goals of the compact sign-off (run 34); floorplan check fault
       ``target`` (die a tenth wider) in ``make checks-test-compact``
   * - K2
     - The released configuration's frozen check keeps outline, pins and
       SRAM places against release 1.0: it fails every compact layout.
       Dropping it instead would let the pin order drift unseen, and an
       abutting neighbour's port row no longer meets the pins.
     - serious
     - The compact configuration keeps [frozen] with the pin order alone
       against release 1.0's reference; the floorplan check holds the
       vertex and fragment groups to release 1.0's pitch and span, pin for
       pin, and lets only their offsets move.
     - frozen check of the compact sign-off (run 34); floorplan check
       fault ``pitch`` (one vertex pin a track east) in both outlines'
       ``checks-test``
   * - K3
     - CI places only the released outline: a change to a shared script
       (pins.tcl, macros.tcl, floorplan.tcl) that breaks only the compact
       outline passes CI.
     - moderate
     - ``make ci`` places both outlines from the one netlist, runs early
       on both placed DEFs and both floorplan and scan checks.
     - ``make ci`` from a clean clone of c0fd5d8 with an empty HOME
       (8.1 minutes, both outlines placed and checked)
   * - K4
     - The power check's feed points are the released straps' crossings
       with the assumed chip grid, up to x = 2181 um and y = 1650 um:
       on the compact die many fall outside it or off its straps, and the
       IR figure would be wrong or the check would fail.
     - serious
     - A power file of the compact outline's own,
       signoff/rast_compact_power.toml, written by scripts/feed_points.py
       from its routed TopMetal1 straps with the same assumed TopMetal2
       pitch (VDD at 50 um + 200 um k, VSS at 150 um + 200 um k).
     - ir check of the compact sign-off (run 34)
   * - K5
     - Moving the APB group to the north edge to shorten its routes on the
       narrower die would change the chip's APB wiring and crowd the
       north edge, where the vertex and fragment groups keep their span.
     - moderate
     - APB and the test group stay on the west edge, north of the macro
       rows, in the one pin order file of both outlines.
     - floorplan check groups ``pins`` and ``pin pitch`` (both outlines)
   * - K6
     - The first compact layout met setup by +0.062 ns in the ECO and
       missed it by 0.124 ns at sign-off (59 endpoints, the traverser's
       one-cycle loop: an inv_1 and an o21ai_1 driving 45 and 43 fF): the
       ECO timed the slow corner on the nominal extraction, sign-off on
       the wire capacitance times 1.12.
     - serious
     - The ECO can give each corner the sign-off's scale (ECO_CAP_SCALE)
       and a setup margin (ECO_SETUP_MARGIN); the compact outline sets
       slow 1.12, fast 0.88 and 0.05 ns. The released outline keeps its
       ECO as released, so that its layout stays release 1.3's.
     - compact sign-off (run 34)
   * - K7
     - After a change of a flow script, ``make eco`` emptied the results
       (the layout stamp changed) but ran no finish stage, since the
       placed DEF and so the finish and ECO stamps came out the same; the
       ECO then stopped with ORD-0007 on a routed database that no longer
       existed.
     - minor
     - The finish and ECO stamps hold the layout stamp as well.
     - the compact relayout of run 34 and the released relayout of run 35

Release 2.1 (capture mode and the test hand-off)
------------------------------------------------

Release 2.1 times the scan test as a whole and hands the chip's test
integration what it needs, with release 1.3's RTL and netlist in both
outlines. Rows T1 to T5 came from a reading of the test mode's constraints,
the hand-off and the integration notes before the change; T6 onwards are
what the work found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A capture pulse of both clocks takes the register crossing's
       receivers (the first synchronizer stages and the held words' read
       registers) from the other clock's registers at no known phase. A
       pattern that expects a value there fails at random on the tester.
     - serious
     - The mask file lists the receivers, read from the sign-off's
       crossing report. The integration notes give the two ways: pulse
       one clock in a capture, or mask the receivers.
     - the mask file's crossing section, checked equal to the crossing
       report (``make scan-masks``)
   * - T2
     - scan_en is a constant in every timed mode, so no check sees its
       paths to the flops' scan enables and the clock gates' test
       enables, and the test-mode models give it no arcs. Timed on clk
       alone, with the test mode's crossing bounds written between the
       clocks, scan_en would lose its hold check at pclk's registers.
     - serious
     - The test mode leaves scan_en free and times it on clk and on pclk
       (16 ns outside, minimum 0), so that every register is judged
       against scan_en on its own clock, setup and hold, whatever the
       crossing bounds take (T6). The test-mode models carry scan_en's
       setup and hold arcs on both clocks, and ``make handoff-check``
       compares scan_en on each clock by itself.
     - sign-off slack of the test mode at three corners; port groups
       scan_en_clk and scan_en_pclk of ``make handoff-check``; the slow
       test model without its pclk arcs in ``make handoff-check-test``
   * - T3
     - A launch and a capture pulse at speed carry the SRAMs' unknown
       outputs one flop stage further than a single capture does, and
       into every register behind a clock gate whose enable they reach.
       A mask of one capture leaves those flops unmasked.
     - serious
     - The mask file has a list for one capture and one for a launch and
       a capture, found through the netlist's cones, and a four-state
       simulation of the routed netlist checks that every flop that ends
       unknown is listed.
     - ``make scan-masks`` and its bad input (one unknown flop dropped)
       in ``make checks-test``
   * - T4
     - A third mode for capture, if the reset bypass's crossing entry does
       not name it, hands the raw resets' crossings to the reset scheme,
       which fails them, since test_mode feeds every flop's clear from
       the port.
     - moderate
     - The test is one mode, shift, which the entry for the bypass names;
       the reset entry names the functional mode alone.
     - sign-off crossings in both modes
   * - T5
     - The ECO reads only the functional constraints: a test-mode miss on
       the routed database would pass through it unrepaired, or be cut by
       an exception rather than fixed.
     - serious
     - A test-mode miss gets an ECO pass with the test constraints, then
       the functional mode is timed again, and the layout is recorded as
       new. No test-mode path fails in either outline once T6 is fixed, so
       neither layout changes.
     - sign-off slack of both modes in both outlines; the release build's
       GDS hashes against releases 1.3 and 2.0
   * - T6
     - The crossing bounds were first written between the two clocks'
       registers, as T2 has it. With scan_en timed on both clocks, the
       timer then took scan_en's pclk arrival to clk's scan enables as an
       ordinary path: hold failed by 1.10 ns at the slow corner (538
       endpoints) and 0.56 ns at the fast one (866), in u_setup's gated
       subtree, whose clock arrives 1.6 ns after pclk's. Bounds from each
       clock to the other clock's registers removed the misses, but their
       register lists are empty in a session that times the Liberty model,
       where they then cut every hold check (21 port groups of the model
       comparison failed). A cut of scan_en's foreign arrival alone
       (-through [get_ports scan_en]) removed the misses as well, but the
       sign-off's exception audit counted no path for it.
     - serious
     - The bounds run between the clocks, as in the functional mode. With
       scan_en on each clock they take only its foreign arrival at the
       other clock's registers, and its own arrival keeps setup and hold
       at every register, which is what T2 asks of the register form.
     - sign-off slack and exceptions of both outlines (run 39); the model
       comparison of ``make handoff-check`` (run 40)
   * - T7
     - The two outlines share the synthesis stamp and netlist folder: two
       makes at once wrote the stamp's temporary file together and could
       both run synthesis into one folder while the other's layout read
       the netlist.
     - minor
     - Each make writes its own temporary stamp file, and synthesis runs
       under a lock on the folder; the second make, once it holds the lock,
       keeps a netlist made from the stamp it wants.
     - two makes of the synthesis at once in a clean clone (run 39): one
       synthesized, the other kept its netlist

Release 2.2 (metal fill)
------------------------

Release 2.2 puts the block's own metal fill into both outlines and signs
them off with it, with release 1.3's RTL and netlist. Rows D1 to D5 came
from a reading of the flow, the sign-off and the integration notes before
the change; D6 onwards are what the work found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - Fill added after the ECO, or to the GDS alone, puts metal beside
       paths that the ECO repaired to a small margin without it; the
       compact fetch edges and traverser loop had +0.12 to +0.41 ns, and
       the chip would see the loss only through models without fill.
       Fill taken out and put back wholesale around an ECO would leave
       the final extraction without the fill the GDS carries.
     - serious
     - Fill is a stage of the routed database. The ECO extracts with the
       fill in place, with the sign-off's rules, cut resistances and
       corner scales, repairs to its margin, takes the fill out only
       around the nets it changes, routes them, and fills those places
       again; the final report, the SPEF and the models extract with the
       fill.
     - ``make fill-timing`` on the final database of each outline (both
       modes, three corners); the named-risk report on its parasitics
   * - D2
     - Fill raises the capacitance of every net beside it, and so the
       workload's switching power. The compact outline has 0.79 mW of room
       under its goal (42.91 against at most 43.70 mW); a fill chosen for
       density alone can take all of it.
     - serious
     - The spacing was chosen from measured trials (run 43): the kit's
       minimum spacing, to reach 35% on Metal2 and Metal3, and the clock
       nets cleared on Metal4, Metal5 and TopMetal1, which have density to
       spare.
     - ``make fill-power`` on each outline: the sign-off's power plus the
       fill's measured cost, against the goal
   * - D3
     - The SRAMs' abstracts obstruct Metal1 to Metal4 and nothing above.
       Fill on Metal1 to Metal4 inside their outlines would short or
       crowd the macros' own metal, which the abstract does not show;
       leaving Metal5 out over them would waste the largest free area of
       the layer that needs most fill.
     - serious
     - The fill treats the obstructions as metal of their layer and keeps
       its spacing to them, so it stays out of the macros on Metal1 to
       Metal4, and fills Metal5 over them between their straps.
     - the sign-off's DRC (the fill rules MFil.c and a2 included) and
       routing check (shorts with fill); the density runs
   * - D4
     - Fill on TopMetal1 between the straps takes the layer that the
       abstract of releases 1.0 to 2.1 left open to the chip. A chip
       router that uses it over the block would run into the fill.
     - serious
     - The abstract obstructs TopMetal1 everywhere outside the supply
       pins; the chip reaches the straps from TopMetal2 by TopVia2.
     - ``make handoff-check`` (TopMetal1 blocked outside the pins and
       over none of them) and its bad input in ``make handoff-check-test``
       (one blockage taken out)
   * - D5
     - If the sign-off's extraction does not see the fill, its timing,
       power and IR drop are those of the block without fill, and a
       SIGNOFF PASS says nothing of the fill's loss.
     - serious
     - Measured first (run 43): it does not. tb/pending holds a
       'tool:' row, and the router's extraction, which sees the fill,
       stands in for timing, power, the SPEF and the models. The ECO
       repairs on the same extraction, so no extra margin is needed for
       the loss.
     - ``make fill-timing`` and ``make fill-power`` in ``make signoff``;
       the stand-in held to the sign-off on a layout without fill
       (run 43)
   * - D6
     - The platform's settings name the platform's own fill rules after
       the design's settings are read. The first filled layouts took
       those rules, which fill TopMetal2 (the chip's layer) and put only
       5,679 shapes on Metal1.
     - serious
     - The project's rules reach the flow on its command line
       (flow/flow.mk); the fill file is an input of the layout's stamp.
     - ``make check-gds-layers`` (nothing of ours on TopMetal2); the
       fill stage's log (no TopMetal2 layer filled)
   * - D7
     - The ECO extracted with the flow's rules and the technology LEF's
       cut resistances. It met its 0.05 ns margin there, while the timing
       with the fill read +0.021 ns (released) and -0.033 ns with seven
       failing endpoints (compact) at the slow corner (run 44).
     - serious
     - The ECO extracts with the sign-off's rules and cut resistances
       (flow/extraction.mk, read by the flow and by the stand-in).
     - ``make fill-timing`` of both outlines after the ECO (run 44)
   * - D8
     - The router routes again, to clear its own violations, nets that the
       ECO did not change, and takes them into fill that is still in
       place. The compact outline's second ECO round left 228 fill shapes
       closer than 0.42 um to the metal of their layer (MFil.c on Metal1
       to Metal5, sign-off DRC, run 45); the routing check found no short.
     - serious
     - Each round keeps every net's wire (length and box) from before
       detailed routing, and takes the fill out around every net whose
       wire changed, not only around the nets it changed, before it fills
       again.
     - the sign-off's DRC of both outlines (MFil.c)

Release 2.3 (scan_en tree, the fill's remaining checks)
-------------------------------------------------------

Release 2.3 builds scan_en as a tree in both outlines, judges the limits
that the fill's capacitance can break, and enforces the compact outline's
power goal with the fill, with release 1.3's RTL and netlist. Rows E1 to
E3 came from a reading of release 2.2's hand-off and checks before the
change; E4 onwards are what the work found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The timing with the fill judged setup and hold only. The fill adds
       about 3% of wire capacitance, so a net near its capacitance limit,
       a slow input slew or a clock pin near 150 ps could pass the
       sign-off, which extracts without the fill, and fail with it. The
       IR drop was the sign-off's, without the fill's extra power.
     - serious
     - The sessions with the fill judge the Liberty and constraint limits
       of slew and capacitance in both modes at three corners, and clock
       pin slew at the typical corner against 150 ps. The IR drop is
       scaled by the power with the fill's cost over the sign-off's
       power, since the stand-in's own power leaves out the clock pins'
       internal power.
     - ``make fill-timing`` in ``make signoff``; ``make
       fill-checks-test`` (a tightened slew and capacitance limit, a
       50 ps clock bar, an unclocked register, a report without its IR
       check)
   * - E2
     - ``make fill-power`` printed the compact outline's power with the
       fill's cost and failed nothing, so a layout over the 43.70 mW goal
       with its fill would pass every check.
     - serious
     - fill-power fails above 43.70 mW in the compact outline and reports
       the released outline against release 1.3's 42.87 mW target.
     - ``make fill-power`` in ``make signoff``; ``make fill-checks-test``
       (a bar of 1 mW)
   * - E3
     - test_mode is held by case analysis in every timed mode. A tree
       report that gave it an arrival or a spread, as it gives scan_en,
       would state a timing that no check stands behind.
     - minor
     - test_mode is reported by levels and buffers alone, and the
       integration notes call it static for the whole test.
     - ``make tree-report``
   * - E4
     - The repairs after placement size and rebuffer every net that func
       leaves untimed. The first layout with the tree (run 48) came out
       of placement with 13 levels in place of 7, 463 sg13g2_buf_1 and
       498 inverters on scan_en.
     - serious
     - The tree's cells and nets are marked don't-touch when built.
     - ``make tree-report`` after the ECO (levels and buffers as built)
   * - E5
     - The SRAM's Liberty gives A_DOUT a max_capacitance of 6.4e-14 in a
       library whose unit is 1 pF. Read as written, every one of the 512
       A_DOUT pins failed its limit in the new capacitance check, while
       the sign-off reads 64 fF.
     - minor
     - The sessions read a run-time copy with the limit in pF; the copy's
       rule fails if the value is not found.
     - ``make fill-timing`` (no A_DOUT pin over its limit)
   * - E6
     - The timing with the fill stopped on parasitics with partly
       annotated drivers only. A SPEF cut after its first thousand nets
       passed it, since whole nets were missing.
     - serious
     - The fill, tree and risk sessions share one annotation check, which
       also stops on a driver without parasitics unless it is an input
       that nothing reads.
     - ``make tree-report-test`` (a cut SPEF)
   * - E7
     - On release 2.2's released layout, the new capacitance check with
       the fill found sg13g2_buf_1 _0819_ of the scan_en string driving
       the test enables of the four read gates over 1.59 mm: 317.6 fF
       against its 300 fF limit in the test mode at the slow corner
       (293.4 fF without the fill, 296.8 fF at sign-off).
     - serious
     - The scan_en tree takes the string's place; no scan_en net is
       longer than the spans of its level.
     - ``make fill-timing`` of release 2.3 (run 49)
   * - E8
     - The first trial named each tree buffer and its output net alike
       (scan_en_tree_1_0). The sign-off's gate-level simulation, power
       and IR checks read the routed netlist through a Verilog reader that
       refuses a cell named as a wire, and stopped with an error (run 49).
     - serious
     - The nets are named scan_en_LEVEL_INDEX, the cells
       scan_en_tree_LEVEL_INDEX.
     - the sign-off's gatesim, power and IR checks

Release 2.4 (core reset tree, resets in the models, the stand-in's slew)
------------------------------------------------------------------------

Release 2.4 builds the core reset as a tree in both outlines, compares the
resets between the hand-off models and the netlist, and finds the cause of
the stand-in's low slew at the SRAMs' A_MEN pins, with release 1.3's RTL and
netlist. Rows F1 to F3 came from a reading of release 2.3's hand-off and
checks before the change (the specification's rows F1 and F2 above belong
to another review); F4 onwards are what the work found.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The hand-off check compared every port group of the timing models
       with the netlist except rst_n and presetn. A model with a reset arc
       1 ns off would have passed, and a chip that timed its reset release
       on it would have been off by as much.
     - serious
     - The resets are compared on a quantity that both hold: each load's
       slack with the capture clock's arrival at that load added back,
       since the model's reset arc is the port-to-pin delay plus recovery
       less that arrival. Removal at the ports is reported as untimed,
       with the hold cut as its reason, and fails if a session finds a
       removal path.
     - ``make handoff-check``; ``make handoff-check-test`` (rst_n's arc
       on clk and presetn's on pclk 1 ns longer, an SDC without the hold
       cut at the resets)
   * - F2
     - Synthesis names the core reset's mux and its output net afresh
       (_0738_ and _0566_ in release 1.3's netlist). A tree script that
       named either would build on the wrong net, or on none, after any
       new synthesis. The first trial, which named the mux by its inputs
       alone, found two cells (FLW-0894): u_ctrl holds a second mux fed by
       rst_n and the synchronizer, the crossing reset's copy.
     - serious
     - The table names the source as the sg13g2_mux2 whose A0 is fed by
       rst_n and whose A1 by u_core_reset.sync_reg[1]'s Q, each through
       buffers alone, and exactly one cell must match. Every pin that the
       mux reaches must be a scan flop's RESET_B or the named input of the
       crossing gate, or the flow stops.
     - the flow's tree step (run 52: two cells matched and stopped the
       first trial); ``make tree-report`` (8,186 reset loads and 3 others)
   * - F3
     - The stand-in read 0.182 ns at an SRAM's A_MEN pin at the typical
       corner without the fill and 0.200 ns with it, where the sign-off
       read 0.224 ns (release 2.3's notes quoted 0.143 ns, a figure that
       none of its reports holds). The net's parasitics agreed within 3%. The
       sign-off's timer carries a slew along nets that case analysis holds
       constant and through the gates they feed, and the stand-in's gave
       them none: A_MEN's driver has test_mode on its other input. The same
       cause hid the slew of all 8,429 SCE pins in func by up to 335 ps.
     - serious
     - The stand-in lifts the ports' case values while it reads slews.
       ``make slew-compare`` holds it to a plain timer session on the
       sign-off's parasitics, pin by pin.
     - ``make slew-compare``; ``make slew-compare-test`` (an A_MEN net's
       capacitance cut to a quarter, a plain slew 50 ps lower, an unread
       line, no SRAM pin, a missing SPEF)
   * - F4
     - The first released layout with the reset tree left one repair
       buffer (load_slew4892, sg13g2_buf_1, about 800 um of wire) at
       304.3 fF against its 300 fF limit with the fill in, where the
       repairs had judged it without the fill.
     - serious
     - The ECO takes each standard cell over its capacitance limit on
       the filled database one size up in its family, and repeats its
       round until none is left.
     - ``make fill-timing`` (released: capacitance slack +0.0245 pF)
   * - F5
     - ``make slew-compare`` reads the stand-in's slew lower than the
       plain session's by more than 5 ps on long nets: on release 2.3, up
       to 57 ps among the 200 pins of largest slew and 14 ps at SCE pins.
       The stand-in's extraction gives about 2.3% more capacitance over
       all, but per net from 0.93 to 1.5 times the sign-off's, and about a
       tenth of the nets get less.
     - moderate
     - None: the extraction is the router's and the sign-off's own. The
       slew margin at sign-off is over 0.18 ns. Listed open.
     - ``make slew-compare`` fails on these groups (run 54)
   * - F6
     - A make run in another checkout with ECO_RESULTS naming a build's
       layout, to read it, would have met the ECO rule with its stamps
       stale and emptied that folder.
     - moderate
     - The ECO rule refuses an ECO_RESULTS that is not its own build's.
     - seen: ``make eco ECO_RESULTS=<another folder>`` stops and leaves it
   * - F7
     - The compact outline's first sign-off with the reset tree failed DRC
       on four M4Fil.c markers: Metal4 fill 0.30 um from a wire of
       scan_chain_in_buffered_0, against 0.42 um. The ECO's router had
       moved a jog of that net, which nothing else changed; the wire kept
       its length and box, so the ECO took it for unchanged and left the
       fill that the new segment ran past.
     - serious
     - The ECO knows a net by every shape of its wire, so a net rerouted
       in any way gets its fill cleared and put back by the fill rules.
     - the sign-off's DRC (run 53)

Release 2.5 (plane formats, header-only items, hand-off parasitics)
-------------------------------------------------------------------

Release 2.5 mends three faults found in release 2.4 (rows G1 to G3) with a
new RTL and netlist laid out again in both outlines. G4 onwards are what
the work found on the way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Four needles 2 to 3 pixels high at w ratios of 734 to 969 missed the
       2^-10 + 1 LSB target of their class (N1: u off by 108.6 LSB at
       pixel (60,27)). The small-w vertex lies in the tile and both large-w
       vertices far outside, so near the large-w vertex Q is small beside
       the rounding of the large cofactors. The sweep and the slivers held
       no such shape.
     - serious
     - Two plane formats (specification, "Planes"): the narrow planes of
       release 2.4 where det over the largest w keeps Q at 2^19 units or more, or
       the w ratio is over 1024, and 31-bit wide planes otherwise. The
       narrow planes keep the bench workload's locked fragments.
     - ``make model-check``: N1 to N4 among the named triangles, and hill
       climbing in each class from the needles on both formats and from
       slivers; ``--fault narrow`` fails it; the sliver case holds the
       needles, compared bit for bit
   * - G2
     - Every item took a coefficient buffer at its word 0, bin opens, bin
       closes and empty triangles included, and held it until its token
       left the product stage, so the pipeline drained behind each one:
       one-triangle bins ran at 0.77 to 0.82 fragments a cycle.
     - serious
     - Header-only items take no buffer, write none and release none;
       tokens carry their tile from the traverser, and IDLE counts the
       header-only tokens in flight. Fetch still issues only while the
       next triangle's buffer is free.
     - the bench's bins run (workload one triangle a bin, 0.9802);
       ``make rate-cases`` (bins of one, empty triangles between mid-size
       ones); the buffer assertions and the two buffer fault patches
   * - G3
     - The hand-off extraction read the platform's RC settings in a
       session without Liberty, so every via of the hand-off SPEF, and of
       the models built on it, had about a ten-thousandth of the sign-off's
       resistance (Via1 to Via4 at 0.002 ohm against 20).
     - serious
     - The hand-off extraction takes the cut resistances that the ECO and
       the fill stand-in use, and the hand-off check compares every net of
       each SPEF with a reference extraction whose cut resistances come
       from the kit's technology LEF.
     - ``make handoff-check`` (15 groups of nets); ``make
       handoff-check-test`` (a SPEF with the platform's 2 ohm vias)
   * - G4
     - 31-bit planes for every triangle, the first fix of G1, changed 4,458
       of the workload's 12,304 fragments, which the sign-off's lock holds
       as release 2.4 wrote them; the lock cannot be left open.
     - serious
     - The two formats of G1. Setup rounds to 31 bits and derives the
       narrow cofactors exactly, ceil(A / 8), with corrections beside the
       low products and the q sums, so both formats share its datapath.
     - the sign-off's lock and bench checks (workload bit for bit)
   * - G5
     - The core reset tree named the crossing gate's input by its
       synthesized instance (u_ctrl._1580_/B1), which the new netlist
       called _1599_, and global placement stopped (FLW-0863).
     - moderate
     - The table names the gate by the flop it feeds: the cell that drives
       u_ctrl.req_seen's RESET_B back through buffers and inverters.
     - the flow's tree step, which stops on any load outside its rules
   * - G6
     - The timing-driven placement put an inverter pair (rebuffer2321, an
       sg13g2_inv_4) on the new netlist's core reset net, which the tree
       step took for a load and stopped.
     - moderate
     - The tree step follows buffers and pairs of inverters from the
       source and stops on a load behind an odd number of inverters.
     - the flow's tree step (FLW-0866)
   * - G7
     - The netlist with both formats is 3.3% larger in area (92,027 cells
       against 85,879), over the placed-utilization ceilings of 59% and
       68% set from the trials of earlier netlists.
     - moderate
     - New ceilings from this netlist's trial by the rule set at 1.2 and
       2.0, 61% and 71%; both layouts route without violations. The
       project's size target of at most 86,574 cells is missed.
     - ``make check-floorplan`` and its compact twin

Release 2.6 (rounded wide planes)
---------------------------------

Release 2.6 mends a fault of release 2.5's wide planes (row J1) with a new
RTL and netlist laid out again in both outlines.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - On the wide planes fog kept 12 fraction bits and every coefficient
       was floored, so the floors of pa, pb and pc could take up to
       2^12 (lx + ly + 2^k) / Q of an LSB. Two thin triangles along the
       bottom edge of tile (0,0), F1 and F2, missed the 2^-10 + 1 LSB
       target at pixel (46,63): fog 249 against 250.52 and 216 against
       217.43. The search had not reached the corner, since it scored the
       largest error over all attributes and started from no such shape.
     - serious
     - The wide planes round each coefficient to nearest and keep g = 24,
       16, 16 and 11 for Z, u, v and fog in the same bits (specification,
       "Planes"). The perspective multipliers take rounding shifts down to
       0, and every attribute is clamped at both ends.
     - ``make model-check``: F1 and F2 among the named triangles, the
       cases judged against the targets, and a climb for each attribute
       from F1, F2 and edge needles; ``--fault floored-wide`` fails all
       three. The sliver case holds F1 and F2, compared bit for bit, and
       the bench fails with the half step left out
       (tests/faults/wide_rounding_dropped.patch).
   * - J2
     - The sign-off's mutants check kept a survivor since release 2.5: bit 1
       of the low cofactor bits in setup's narrow q sums stuck at 0. The
       cases' narrow triangles mostly have cofactors exact to their low 3
       bits, so no fragment depended on that bit.
     - moderate
     - Six narrow triangles of the sweep whose fragments change under the
       slip at each of its nine places join the sliver case
       (NARROW_LOW_BITS in gen_cases.py).
     - the bench's sliver run; the sign-off's mutants check (survivor gone)
   * - J3
     - The compact layout of the new netlist left six fill shapes 0.27 to
       0.32 um from a hold buffer's pin and from port wires that the ECO's
       second round routed again (M1Fil.c, M2Fil.c, M4Fil.c in the density
       run). Fresh fill at those spots keeps its space, so the rounds'
       clearing boxes went short; where was not found.
     - moderate
     - After the last round and the filler cells, the ECO takes out every
       fill shape within the fill rules' space of other metal on its layer
       (wires, vias, special wires, pins, cell pins and obstructions).
     - the density run of each outline (FLW-0878 counts the shapes: 6
       compact, 0 released)
