Runs
====

One line per run that decided something. Figures are clk at the slow
corner unless noted; hold is the fast corner. Each run has a record beside
this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - 01 trial synthesis
     - b8ed58f
     - synthesis
     - -1.78 (synthesis estimate)
     -
     -
     -
     -
     - 90,245 cells, 1.22 mm2 before scan
     - 01_trial_synthesis.rst
   * - 02 first placement
     - c9a2290
     - global route
     - -4.09 placed, +0.64 after the tree
     - -2,075.65 placed
     - +0.100
     - 1,085 tracks
     -
     - core 2286 x 1765 um, 54.4% placed
     - 02_first_placement.rst
   * - 03 routing
     - 0329513
     - routed, GDS
     - +0.621 (flow), +0.415 (sign-off slack)
     - 0
     - +0.104
     - 2 to 8 tracks
     - 0 router
     - core 2205.6 x 1701.0 um, 55%
     - 03_routing.rst
   * - 04 first sign-off
     - 2ba68c2
     - full sign-off (stopped in extra DRC)
     - pass (slack)
     - 0
     - pass
     - 8 tracks
     - 0 (main decks)
     - 55% routed
     - 04_first_signoff.rst
   * - 05 placement repair
     - e4bdeb9
     - routed, GDS
     - +0.824 placed, +0.433 routed (flow)
     - 0
     - +0.063
     - 13 tracks
     - 0 router
     - 55% routed
     - 05_placement_repair.rst
   * - 06 sign-off
     - e4bdeb9
     - SIGNOFF PASS
     - +0.244
     - 0
     - +0.077
     - 13 tracks
     - 0
     - 54.7%, core 3.75 mm2
     - 06_signoff.rst
   * - 07 extra DRC rules
     - c55d788
     - DRC with extra rules (unfinished)
     -
     -
     -
     -
     - 0 in 4 of 6 extra decks; 2 not finished
     -
     - 07_extra_drc.rst
   * - 08 rebuilt layout, sign-off
     - d54c7b5
     - SIGNOFF PASS, own checks
     - +0.430 (flow +0.627, placed +0.866)
     - 0
     - +0.071
     - 1 track
     - 0
     - 54.5%, die 3,810,610 um2
     - 08_rebuild_signoff.rst
   * - 09 extra DRC rules, all six decks
     - b88d82c
     - DRC with extra rules (complete)
     -
     -
     -
     -
     - 0 in all six extra decks and the main decks
     -
     - 09_extra_drc.rst
   * - 10 clean build
     - ac5717b
     - SIGNOFF PASS, own checks, hand-off views
     - +0.430
     - 0
     - +0.071
     - 1 track
     - 0
     - 54.5%, die 3,810,610 um2
     - 10_clean_build.rst
   * - 11 release 1.0, clean build
     - f658074
     - SIGNOFF PASS (also with --release), own checks, hand-off views
     - +0.430
     - 0
     - +0.071
     - 1 track
     - 0
     - 54.5%, die 3,810,610 um2
     - 11_release.rst
   * - 13 first 1.1 netlist in 1.0's outline
     - c70fcd1
     - global route
     - +0.68 after global route
     - 0
     -
     - 1 track
     -
     - 83,810 cells, 55.27% placed
     - 13_trial_placement_1_1.rst
   * - 12 1.1 plane format, model
     - 291f79a
     - model accuracy check, long form
     -
     -
     -
     -
     -
     - every pixel within the bound; targets met with 2.1 bits or more
     - 12_plane_format.rst
   * - 14 release 1.1 layout, sign-off
     - 291f79a
     - SIGNOFF PASS (--record), own checks
     - +0.404
     - 0
     - +0.013
     - 5 tracks on 5 edges, all with free tracks
     - 0
     - 56.5%, die 3,810,610 um2, 84,724 cells
     - 14_signoff_1_1.rst
   * - 15 extra DRC rules on the 1.1 GDS
     - 291f79a
     - DRC with extra rules (complete)
     -
     -
     -
     -
     - 0 in all six extra decks and the main decks
     -
     - 15_extra_drc_1_1.rst
   * - 16 release 1.1 hand-off views and trial route
     - 291f79a
     - hand-off views, their checks, trial route
     -
     -
     -
     - 0 (trial route)
     - 0 (trial route)
     -
     - 16_handoff_1_1.rst
   * - 17 release 1.1, clean build
     - 47974d5
     - SIGNOFF PASS (also with --release), own checks, hand-off views, trial route
     - +0.404
     - 0
     - +0.013
     - 5 tracks on 5 edges, all with free tracks
     - 0
     - 56.5%, die 3,810,610 um2, 84,724 cells
     - 17_release_1_1.rst
   * - 18 the 1.1 RTL laid out at 7.50 ns (first run of 1.2)
     - b0e2e01
     - GDS after the ECO; sign-off timing at 7.50 and 8.51 ns; bench
     - +0.246 (+1.256 at 8.51 ns)
     - 0
     - +0.096
     - 3 tracks on 3 edges, all with free tracks
     - 0 (router)
     - 57.2% routed (56.6% placed), 86,582 cells; ceiling set to 59%
     - 18_first_layout_7p50.rst
   * - 19 release 1.2 layout and sign-off
     - b0e2e01
     - SIGNOFF PASS at 7.50 ns, --record; own checks; timing at 8.51 ns
     - +0.246
     - 0
     - +0.096
     - 3 tracks on 3 edges, all with free tracks
     - 0
     - 57.2%, die 3,810,610 um2, 86,574 cells
     - 19_signoff_1_2.rst
   * - 20 extra DRC rules on the 1.2 GDS
     - b0e2e01
     - DRC with extra rules (complete)
     -
     -
     -
     -
     - 0 in all six extra decks and the main decks
     -
     - 20_extra_drc_1_2.rst
   * - 21 release 1.2 hand-off views and trial route
     - ef736fa
     - hand-off views, their checks, trial route, antenna tables
     -
     -
     -
     - 0 (trial route)
     - 0 (trial route)
     -
     - 21_handoff_1_2.rst
   * - 22 release 1.2, clean build
     - 61216d8
     - SIGNOFF PASS (also with --release), timing at 8.51 ns, own checks, hand-off views, trial route
     - +0.246
     - 0
     - +0.096
     - 3 tracks on 3 edges, all with free tracks
     - 0
     - 57.2%, die 3,810,610 um2, 86,574 cells
     - 22_release_1_2.rst
   * - 23 release 1.2 power, whole run and fragment window
     - 5a15e9e
     - power check alone, breakdown by unit, class and clock
     -
     -
     -
     -
     -
     - 48.98 mW whole run, 50.57 mW in the window
     - 23_power_1_2.rst
   * - 24 power, first 1.3 layout
     - c58995a
     - layout, power whole run and window
     - +0.426 (flow)
     - 0
     - +0.091 (flow)
     - 8 tracks
     - 0
     - 56.8% placed; 44.61 / 46.63 mW
     - 24_power_side_fields.rst
   * - 25 power, second 1.3 layout
     - 409051a
     - layout, power whole run and window
     - +0.372 (flow)
     - 0
     - +0.062 (flow)
     - 1 track
     - 0
     - 56.7% placed; 44.38 / 46.33 mW
     - 25_power_token_gates.rst
   * - 26 power, third 1.3 layout
     - 0153267
     - layout, power whole run and window, named risks
     - +0.359 (flow)
     - 0
     - +0.090 (flow)
     - 2 tracks
     - 0
     - 56.7% placed; 43.70 / 45.59 mW
     - 26_power_quotient_ring.rst
   * - 27 power, fourth 1.3 layout (taken back)
     - 1d327a6
     - layout, power whole run and window, named risks
     - +0.363 (flow)
     - 0
     - +0.091 (flow)
     - 17 tracks
     - 0
     - 56.9% placed; 43.81 / 45.66 mW
     - 27_power_quad_planes.rst
   * - 28 glitch toggles, 1.2 against 1.3
     - 91bd62c
     - timed and zero-delay simulation of both netlists
     -
     -
     -
     -
     -
     - extra net switching 9.17 / 8.40 mW
     - 28_glitch_toggles.rst
   * - 29 release 1.3 sign-off
     - b59f503
     - SIGNOFF PASS, record renewed, own checks, named risks
     - +0.229
     - 0
     - +0.084
     - 2 tracks
     - 0
     - 57.1%, 85,871 cells, 43.70 mW
     - 29_signoff_1_3.rst
   * - 30 release 1.3 window and 117.5 MHz, 1.2 at 117.5 MHz
     - 9dd6f2e
     - power alone (window; whole and window at 8.51 ns), timing checks at 8.51 ns
     - +1.239 at 8.51 ns
     - 0
     - +0.084
     -
     -
     - 45.59 mW window; 38.65 / 40.22 mW at 8.51 ns
     - 30_power_117p5_1_3.rst
   * - 31 release 1.3, clean build
     - e443aa9
     - SIGNOFF PASS (also with --release), timing at 8.51 ns, own checks, hand-off views, trial route, reciprocal test
     - +0.229
     - 0
     - +0.084
     - 2 tracks
     - 0
     - 57.1%, die 3,810,610 um2, 85,871 cells
     - 31_release_1_3.rst
   * - 32 extra DRC on the 1.3 GDS
     - 21d8cd9
     - the kit's six extra decks and the main decks
     -
     -
     -
     -
     - 0 in all decks
     -
     - 32_extra_drc_1_3.rst
   * - 33 compact outline, trial and first layout
     - 5d01ab6
     - global route, then the layout and the sign-off's timing checks
     - +0.049 at global route; -0.124 signed off
     - -2.551 signed off
     - +0.100
     - 10 gcell edges over the adjusted capacity
     - 0 (router)
     - die 3,234,486 um2, 65.9% placed, 66.6% routed
     - 33_compact_trial.rst
   * - 34 compact outline sign-off
     - 5d01ab6
     - SIGNOFF PASS rast-compact (--record), own checks, named risks
     - +0.100
     - 0
     - +0.087
     - 10 gcell edges over the adjusted capacity
     - 0
     - die 3,234,486 um2, 66.6%, 42.91 mW
     - 34_signoff_compact.rst
   * - 35 compact window and 117.5 MHz; released outline made again
     - c0fd5d8
     - power alone (window; whole and window at 8.51 ns), timing checks at 8.51 ns; released layout to GDS
     - +1.110 at 8.51 ns
     - 0
     - +0.087
     -
     -
     - 44.76 mW window; 37.94 / 39.47 mW at 8.51 ns; released GDS 9fc398aa... again
     - 35_power_117p5_compact.rst
   * - 36 compact hand-off
     - c0fd5d8
     - hand-off views, view and port-slack check, timing tables, trial route
     -
     -
     -
     - 0 (trial route)
     - 0 (trial route)
     - 252 of 252 port groups; 347 of 347 pins
     - 36_handoff_compact.rst
   * - 37 extra DRC on the compact GDS
     - c0fd5d8
     - the kit's six extra decks and the main decks
     -
     -
     -
     -
     - 0 in all decks
     -
     - 37_extra_drc_compact.rst
   * - 38 release 2.0, clean build of both outlines
     - 689fcc6
     - SIGNOFF PASS rast and rast-compact (also with --release), timing at 8.51 ns, own checks and their bad inputs, hand-off views and checks, trial routes, reciprocal test
     - +0.229 / +0.100
     - 0
     - +0.084 / +0.087
     - 2 / 10 tracks
     - 0
     - die 3,810,610 / 3,234,486 um2
     - 38_release_2_0.rst
   * - 39 test mode timed whole, both outlines
     - 889da67 to db2304c
     - timing of both modes at three corners; GDS of 1.3 and 2.0 relaid; synthesis lock
     - +0.229 / +0.100 (test mode +14.96 / +14.38)
     - 0
     - +0.083 / +0.087
     -
     -
     - unchanged layouts
     - 39_test_mode_timing.rst
   * - 40 test hand-off of both outlines
     - 12320f8 to c548c73
     - chain files, test-mode models, mask files, hand-off check and bad inputs, scan and mask simulations
     -
     -
     -
     -
     -
     - 300 of 300 port groups each; masks 512 / 256 / 2,741 / 70
     - 40_handoff_2_1.rst
   * - 41 sign-off of both outlines with the test mode
     - c548c73
     - SIGNOFF PASS rast and rast-compact, records renewed
     - +0.229 / +0.100
     - 0
     - +0.083 / +0.087
     - 2 / 10 tracks
     - 0
     - die 3,810,610 / 3,234,486 um2
     - 41_signoff_2_1.rst
   * - 42 release 2.1, clean build of both outlines
     - 65a1a2e
     - SIGNOFF PASS rast and rast-compact (also with --release), timing at 8.51 ns, own checks and their bad inputs, hand-off views and checks with the test views, trial routes, reciprocal test
     - +0.229 / +0.100
     - 0
     - +0.083 / +0.087
     - 2 / 10 tracks
     - 0
     - die 3,810,610 / 3,234,486 um2
     - 42_release_2_1.rst
   * - 43 metal fill: density without fill, the sign-off's extraction, fill trials
     - 4929e11
     - density runs of both outlines; a filled DEF through the sign-off's parasitics and slack; nine fill trials timed and powered with the fill
     - +0.151 without fill, +0.021 with trial E7 (stand-in)
     - 0
     - -
     - -
     - -
     - power +0.457 to +0.947 mW by trial
     - 43_fill_measure.rst
   * - 44 metal fill in the flow, both outlines
     - f41e9c7 to cb9e838
     - five relayouts of both outlines with the fill; timing with the fill
     - +0.056 / +0.048 with the fill
     - 0
     - +0.090 / +0.095
     - 2 / 10 tracks
     - -
     - compact Metal2 33.9% before the die's margin was filled
     - 44_fill_flow.rst
   * - 45 sign-off of both outlines with the fill
     - cb9e838, 14fc4d9
     - SIGNOFF PASS rast; rast-compact failed DRC (228 fill markers, review D8), fixed; timing and power with the fill, named risks
     - +0.291 / +0.190 at sign-off; +0.056 / +0.046 with the fill
     - 0
     - +0.082 / +0.087; +0.090 / +0.095 with the fill
     - 2 / 10 tracks
     - 0 / 228
     - power 43.72 / 42.97 mW at sign-off, +0.61 mW fill (released)
     - 45_signoff_2_2.rst
   * - 46 density rules and the kit's extra DRC decks on the filled GDS
     - 14fc4d9
     - density of both outlines OPEN with only the two open rules each; extra decks of both outlines
     - -
     - -
     - -
     - -
     - 0, main deck and all six extra decks, both outlines
     - Metal2 38.18 / 35.43%
     - 46_density_extra_drc_2_2.rst
   * - 47 release 2.2, clean build of both outlines
     - 760baae
     - SIGNOFF PASS rast and rast-compact under the release bars, timing and power with the fill, own checks, timing at 8.51 ns, hand-off views and checks with the bad inputs, trial routes, reciprocal test; CI
     - +0.291 / +0.190 at sign-off; +0.056 / +0.046 with the fill
     - 0
     - +0.082 / +0.085; +0.090 / +0.095 with the fill
     - 2 / 10 tracks
     - 0
     - power 43.72 / 42.97 mW, with the fill 44.33 / 43.45 mW
     - 47_release_2_2.rst
   * - 48 scan_en tree, both outlines
     - 101f73b to df911dc
     - tree trials at placement; both layouts with the tree, filled and ECO'd; tree report before and after
     - +0.067 / +0.034 with the fill
     - 0
     - +0.083 / +0.079 with the fill
     - 8 / 9 tracks
     - -
     - scan_en 7 levels, 1,695 / 1,667 buffers; 3.58 / 3.45 ns worst insertion (slow)
     - 48_scan_en_tree.rst
   * - 49 sign-off of both outlines with the tree
     - df911dc, 5095550
     - SIGNOFF PASS rast and rast-compact; timing, slew, capacitance and power with the fill; power runs and window; hand-off; CI
     - +0.260 / +0.187 at sign-off; +0.067 / +0.034 with the fill
     - 0
     - +0.063 / +0.060; +0.083 / +0.079 with the fill
     - 8 / 9 tracks
     - 0
     - power 43.80 / 42.67 mW, with the fill 44.41 / 43.14 mW
     - 49_signoff_2_3.rst
   * - 50 density rules and the kit's extra DRC decks on release 2.3's GDS
     - df911dc
     - density of both outlines OPEN with only the two open rules each; extra decks of both outlines
     - -
     - -
     - -
     - -
     - 0, main deck and all six extra decks, both outlines
     - Metal2 38.04 / 35.40%
     - 50_density_extra_drc_2_3.rst
   * - 51 release 2.3, clean build of both outlines
     - fdfa605
     - SIGNOFF PASS rast and rast-compact under the release bars, timing, limits and power with the fill, tree report, own checks and their bad inputs, timing at 8.51 ns, hand-off views and checks, trial routes, reciprocal test
     - +0.260 / +0.187 at sign-off; +0.067 / +0.034 with the fill
     - 0
     - +0.063 / +0.060; +0.083 / +0.079 with the fill
     - 8 / 9 tracks
     - 0
     - power 43.80 / 42.67 mW, with the fill 44.41 / 43.14 mW
     - 51_release_2_3.rst
   * - 52 core reset tree, both outlines
     - 126246f to cf7846d
     - tree trials at placement; both layouts with the core reset tree, filled and ECO'd, three times (capacitance sizing, then fill around every rerouted net); tree report before and after
     - +0.055 / +0.039 with the fill
     - 0
     - +0.084 / +0.081 in the ECO
     - 3 / 20 tracks
     - -
     - core reset 7 levels, 1,677 / 1,634 buffers; 3.15 / 3.05 ns worst insertion (slow)
     - 52_core_reset_tree.rst
   * - 53 sign-off of both outlines with the core reset tree
     - cf7846d
     - SIGNOFF PASS rast and rast-compact; timing, slew, capacitance and power with the fill; reset margins; power runs and window; hand-off; CI
     - +0.295 / +0.163 at sign-off; +0.055 / +0.039 with the fill
     - 0
     - +0.085 / +0.071; +0.080 / +0.079 with the fill
     - 3 / 20 tracks
     - 0
     - recovery +3.517 / +3.718 ns; power 43.15 / 42.57 mW, with the fill 43.76 / 43.04 mW
     - 53_signoff_2_4.rst
   * - 54 the stand-in's slew against a plain timer session
     - 24a63bd, cf7846d
     - cause of the A_MEN difference on release 2.3; slew-compare and its five bad inputs on both 2.4 layouts
     - -
     - -
     - -
     - -
     - -
     - A_MEN and core reset leaves within the rule at three corners; 200 largest slews and some SCE pins up to 66 / 13 ps lower (open)
     - 54_slew_compare.rst
   * - 55 density rules and the kit's extra DRC decks on release 2.4's GDS
     - cf7846d
     - density of both outlines OPEN with only the two open rules each; extra decks of both outlines
     - -
     - -
     - -
     - -
     - 0, main deck and all six extra decks, both outlines
     - Metal2 38.15 / 35.21%
     - 55_density_extra_drc_2_4.rst
   * - 56 release 2.4, clean build of both outlines
     - f462abc
     - SIGNOFF PASS rast and rast-compact under the release bars, timing, limits and power with the fill, tree report and reset margins, hand-off views and checks with the resets, trial routes, reciprocal test
     - +0.295 / +0.163 at sign-off; +0.055 / +0.039 with the fill
     - 0
     - +0.085 / +0.071; +0.080 / +0.079 with the fill
     - 3 / 20 tracks
     - 0
     - GDS 95c692dd...2e0d / 17d62dcc...92b1 again; recovery +3.517 / +3.718 ns
     - 56_release_2_4.rst
   * - 57 release 2.5 plane formats
     - 514a968
     - model's long accuracy check, format attempts, bench
     - -
     -
     -
     -
     -
     - 92,027 cells (85,879); N1 to N4 within target, search 0.633 / 0.162 of the allowance
     - 57_plane_format_2_5.rst
   * - 58 header-only items and the rate
     - eb495b7
     - bench, rate cases
     - -
     -
     -
     -
     -
     - one-triangle bins 0.9802 (0.8187), workload 0.9901 (0.9687)
     - 58_header_items_rate.rst
   * - 59 hand-off parasitics with the sign-off's cut resistances
     - 09fcaa0
     - hand-off views, checks and bad inputs on release 2.4's released layout
     - -
     -
     -
     -
     -
     - 15 of 15 net groups apart before, all within 0.000 ohm after
     - 59_handoff_cut_resistance.rst
   * - 60 release 2.5, layouts, sign-offs and hand-off of both outlines
     - 9fffe17
     - SIGNOFF PASS rast; SIGNOFF OPEN rast-compact (power goal, 44.73 mW); own checks, timing and power with the fill, hand-off views and checks, trial routes, 117.5 MHz rows, density and extra DRC
     - +0.200 / +0.166 at sign-off; +0.052 / +0.132 with the fill
     - 0
     - +0.096 / +0.066; +0.098 / +0.072 with the fill
     - 0 after detailed routing
     - 0
     - 92,019 cells; 59.1% / 69.4% routed; GDS d1d4b7d5...0a36 / 6a40ae16...7537
     - 60_signoff_2_5.rst
   * - 61 wide planes rounded to nearest, accuracy check per attribute
     - 9911c7e, 08008b2
     - model check (long), bench, mutants
     - -
     -
     -
     -
     -
     - search 0.617 / 0.584 / 0.596 / -1.205 (Z, u, v, fog) at ratio 1024; 2.5's arithmetic fog 2.093
     - 61_wide_rounding_2_6.rst
   * - 62 release 2.6, layouts, sign-offs and hand-off of both outlines
     - 4ffafa0
     - SIGNOFF PASS rast; SIGNOFF OPEN rast-compact (power goal, 43.90 mW); own checks, timing and power with the fill, hand-off views and checks, trial routes, 117.5 MHz rows, density and extra DRC
     - +0.372 / +0.159 at sign-off; +0.118 / +0.046 with the fill
     - 0
     - +0.061 / +0.092; +0.074 / +0.093 with the fill
     - 0 after detailed routing
     - 0
     - 91,722 cells; 59.0% / 69.0% routed; GDS 3efe9b54...386e / ee887374...c642
     - 62_signoff_2_6.rst
