# Parasitics of the routed block with the kit's rules and the sign-off's cut resistances
read_db $::env(LAYOUT_ODB)
set tech [ord::get_db_tech]

# The platform's RC settings are not read. They give the vias a tenth of the
# kit's resistance, and in a session without Liberty their kohm read as ohm.
# The sign-off takes the kit's values, and so does CUT_RESISTANCE.
if { [llength $::env(CUT_RESISTANCE)] == 0 } {
  utl::error FLW 950 "CUT_RESISTANCE is empty"
}
foreach {name ohms} $::env(CUT_RESISTANCE) {
  set layer [$tech findLayer $name]
  if { $layer eq "NULL" || [$layer getType] ne "CUT" } {
    utl::error FLW 951 "$name is no cut layer"
  }
  $layer setResistance $ohms
}

# used values, for the hand-off check
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "CUT" } {
    puts "cut resistance [$layer getName] [$layer getResistance] ohm"
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(LAYOUT_SPEF)
