# Worst paths of the known timing risks at one corner

file delete -force $::env(RISK_REPORT)

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

source [file join [file dirname [info script]] annotation.tcl]
require_annotation $::env(LAYOUT_SPEF) $::env(LAYOUT_ODB)

# Port budgets count from the built tree, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(RISK_SDC)
set_propagated_clock [all_clocks]

# setup at the slow corner, hold at the fast one
set delay [dict get {slow max fast min} $::env(CORNER)]
set check [dict get {max setup min hold} $delay]

# The crossings carry set_false_path -hold, so at the fast corner they may have no path.
set hold_free {crossing.clk_pclk crossing.pclk_clk}

set rows {}
set sections {}

# Every pattern must match on its own, so a renamed instance stops the run
# instead of leaving its group empty.
proc objects {kind patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_$kind -quiet $pattern]
    if {![llength $matched]} {
      error "$kind $pattern matches nothing"
    }
    lappend found {*}$matched
  }
  return $found
}

# risk GROUP -from|-through|-to {KIND PATTERNS} ... adds the worst path of the group.
proc risk {group args} {
  global delay check hold_free rows sections
  set options {}
  foreach {option spec} $args {
    lappend options $option [objects {*}$spec]
  }

  set ends [find_timing_paths -path_delay $delay -group_path_count 1 {*}$options]
  if {![llength $ends]} {
    if {$delay eq "min" && $group in $hold_free} {
      lappend rows [list $group - "no hold check" -]
      return
    }
    error "no $check path in group $group"
  }
  set ranked [lmap end $ends { list [get_property $end slack] $end }]
  set worst [lindex [lsort -real -index 0 $ranked] 0 1]
  lappend rows [list $group [format %.3f [get_property $worst slack]] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]

  with_output_to_variable text {
    report_checks -path_delay $delay {*}$options -fields {slew cap fanout} -digits 3
  }
  lappend sections $group $text
}

# whole design
risk all

# traverser loop
risk trav.loop -from {cells u_trav.*} -to {cells u_trav.*}
risk trav.pop -from {cells u_trav.stack_entry*} -to {cells u_trav.node_*}
risk trav.pop_parent -from {cells u_trav.g_parent*} -to {cells u_trav.node_*}
risk trav.descend -from {cells u_trav.node_*} -to {cells u_trav.node_*}
risk trav.push -from {cells u_trav.node_*} -to {cells u_trav.stack_entry*}
risk trav.gates -from {cells u_trav.*} -to {pins u_trav.*/GATE}

# Fetch. The bank select mux has synthesized names, so the read is tied to the
# macro outputs that feed it.
set macros u_store.g_bank*.u_bank.g_macro*.u_sram.u_macro
set fetch_registers {u_store.g_bank*.u_bank.read_data* u_fetch.*}
risk fetch.request -from {cells u_fetch.*} -to [list cells $macros]
risk fetch.sram_read -from [list pins $macros/A_CLK] -through [list pins $macros/A_DOUT*] \
  -to {cells u_store.g_bank*.u_bank.read_data*}
risk fetch.to_interp -from [list cells $fetch_registers] -to {cells u_interp.*}
risk fetch.to_trav -from [list cells $fetch_registers] -to {cells u_trav.*}

# Interpolator pixel pipeline: the reciprocal's stages, the attribute planes,
# the scale, the multiply (whose registers stay) and the final round and add
# into the hold register, then the gates that stop each stage.
risk interp.recip -from {cells u_interp.u_recip.*} -to {cells u_interp.u_recip.*}
risk interp.plane -to {cells u_interp.plane_*}
risk interp.scale -to {cells u_interp.u_pmul_*.scaled_q*}
risk interp.multiply -to {cells u_interp.u_pmul_*.product_q*}
risk interp.final -from {cells u_interp.u_pmul_*.product_q*} -to {cells u_interp.hold_*}
risk interp.gates -to {pins u_interp.*/GATE}

# vertex port
risk vertex.in -from {ports {vtx_valid vtx_data[*]}}
risk vertex.ready -to {ports vtx_ready}

# fragment port
risk fragment.ready -from {ports frag_ready}
risk fragment.out -to {ports {frag_valid frag_data[*]}}

# clock crossings
risk crossing.clk_pclk -from {clocks clk} -to {clocks pclk}
risk crossing.pclk_clk -from {clocks pclk} -to {clocks clk}

# report
set report [open $::env(RISK_REPORT) w]
puts $report "Worst $check paths of the known timing risks, $::env(CORNER) corner"
puts $report "layout      $::env(LAYOUT_ODB)"
puts $report "parasitics  $::env(LAYOUT_SPEF)"
puts $report "libraries   [join $::env(CORNER_LIBS) {, }]"
puts $report "constraints $::env(RISK_SDC)"
puts $report ""
set table [format "%-18s %8s  %-64s %s" group slack startpoint endpoint]
foreach row $rows {
  append table \n [format "%-18s %8s  %-64s %s" {*}$row]
}
puts $report $table
foreach {group text} $sections {
  puts $report "\n== $group\n"
  puts $report [string trim $text \n]
}
close $report
puts $table
