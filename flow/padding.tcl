# Padding in the setup unit

# Setup holds nine 49-bit cofactors and the plane accumulators, and each of
# their bits runs to the multiplier operands, the plane sums and the store's
# write word. Its wires overfill Metal2 at the placement density, so every
# cell of setup keeps a free site on either side, and the AND-OR cells that
# select the multiplier operands keep two.
set setup_cells [get_cells u_setup.*]
set_placement_padding -instances $setup_cells -left 1 -right 1
set select_cells [get_cells -filter "ref_name =~ sg13g2_a22*oi_*" u_setup.*]
set_placement_padding -instances $select_cells -left 2 -right 2
utl::info FLW 861 "Padded [llength $setup_cells] cells of setup, [llength $select_cells] of them by two sites."
