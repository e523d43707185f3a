# Slews of the stand-in's pins in a plain timer session on the sign-off's parasitics

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_spef $::env(LAYOUT_SPEF)

# Only inputs that nothing reads may lack parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found \d+ unannotated drivers\.\n(.*)Found (\d+) partially} $annotation -> unannotated partial] } {
  error "unread parasitic annotation report: $annotation"
}
if { $partial > 0 } {
  error "$::env(LAYOUT_SPEF) does not cover $::env(NETLIST): $annotation"
}
foreach name $unannotated {
  set net [get_nets -quiet $name]
  if { [get_ports -quiet $name] eq "" || $net ne "" && [llength [get_pins -quiet -of_objects $net]] > 0 } {
    error "$::env(LAYOUT_SPEF) does not cover $::env(NETLIST): no parasitics for $name"
  }
}

set ::clock_tree_built 1
foreach sdc $::env(MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# the stand-in's pins of largest slew, from its own file
set worst_pins {}
set channel [open $::env(STANDIN_PINS)]
gets $channel
while { [gets $channel line] >= 0 } {
  lassign [split $line \t] group pin
  if { $group eq "worst" } {
    lappend worst_pins $pin
  }
}
close $channel
if { ![llength $worst_pins] } {
  error "$::env(STANDIN_PINS) names no pins of largest slew"
}

source [file join [file dirname [info script]] slew_pins.tcl]
write_slew_pins $::env(SLEW_PINS) 0 $worst_pins
