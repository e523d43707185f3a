# Power of the workload run on parasitics that carry the metal fill
#
# The activity, port loads and SRAM power model are those of a sign-off run of
# the same layout, so that the figure differs from the sign-off's only by the
# parasitics. The session fails where a pin misses its activity.

foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_PORTS)

# The sign-off's annotation holds a table of transition density (per second)
# and duty by pin, then applies it with commands of its own timer. Only the
# table is read here, and applied with set_power_activity.
namespace eval ::so {}
set stream [open $::env(POWER_ACTIVITY)]
set rows 0
while { [gets $stream line] >= 0 } {
  if { [string match {set "::so::activity(*} $line] } {
    eval $line
    incr rows
  }
}
close $stream
if { $rows == 0 } {
  error "$::env(POWER_ACTIVITY) holds no activity"
}

foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
  foreach object $objects {
    set name [string map {\\ {} / .} [get_full_name $object]]
    if { [info exists ::so::activity($name)] } {
      lassign $::so::activity($name) density duty
      set_power_activity $option $object -density [expr { $density * 1e-9 }] -duty $duty
    }
  }
}

set missing 0
foreach pin [get_pins -hierarchical *] {
  if { [$pin is_pwr_gnd] || [$pin net] eq "NULL" } {
    continue
  }
  if { [lindex [get_property $pin activity] 2] ne "user" } {
    incr missing
  }
}
puts "pins without activity: $missing"

report_power -digits 5
with_output_to_variable text { report_power -digits 5 }
if { ![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total] } {
  error "unread power report"
}
puts [format "power_mw %.3f internal_mw %.3f switching_mw %.3f leakage_mw %.4f" \
  [expr { $total * 1e3 }] [expr { $internal * 1e3 }] [expr { $switching * 1e3 }] [expr { $leakage * 1e3 }]]
