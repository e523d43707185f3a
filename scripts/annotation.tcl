# Parasitics that do not cover the layout stop the session
#
# A driver without parasitics means the SPEF was extracted from another layout,
# or cut short. Only inputs that nothing reads (they have no wire) may lack them.
proc require_annotation { spef odb } {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if { ![regexp {Found 0 partially unannotated drivers} $annotation] } {
    error "$spef does not cover $odb: $annotation"
  }
  if { ![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially} $annotation -> unannotated] } {
    error "unread parasitic annotation report: $annotation"
  }
  set block [ord::get_db_block]
  foreach name $unannotated {
    set bterm [$block findBTerm $name]
    if { $bterm eq "NULL" || [$bterm getNet] ne "NULL" && [llength [[$bterm getNet] getITerms]] > 0 } {
      error "$spef does not cover $odb: no parasitics for $name"
    }
  }
}
