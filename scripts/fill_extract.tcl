# Parasitics of the routed block with its metal fill, at nominal wire capacitance
#
# The sign-off's own extraction leaves the fill of the database out, so this
# one stands in wherever the fill must be seen. It takes the sign-off's rules
# and cut resistances, so that on a layout without fill both agree.

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach {layer ohms} $::env(CUT_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}

# FILL=without takes the fill out first, for the same layout's figures
# without it.
set fills [$block getFills]
if { $::env(FILL) eq "without" } {
  foreach fill $fills {
    odb::dbFill_destroy $fill
  }
} elseif { $::env(FILL) ne "with" } {
  utl::error FLW 931 "FILL is '$::env(FILL)', not with or without"
} elseif { [llength $fills] == 0 } {
  utl::error FLW 930 "$::env(LAYOUT_ODB) holds no fill"
}
puts "fill shapes: [llength $fills], extracted $::env(FILL) them"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(LAYOUT_SPEF)
