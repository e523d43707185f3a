# Clock arrival at the registers of the routed block, at one corner and mode
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

# The project's constraints, with their budgets counted from the built tree
set ::clock_tree_built 1
read_sdc $::env(SOURCE_SDC)

set stream [open $::env(ARRIVALS) w]
foreach clock {clk pclk} {
  puts $stream "mean\t$clock\t[mean_clock_arrival $clock]"
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if { $at < 0 } {
    utl::error FLW 911 "no reference pin for $clock: $words"
  }
  puts $stream "reference\t$clock\t[get_full_name [lindex $words $at+1]]"

  # Early and late arrival of the rising edge at each register clock pin
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    puts $stream "register\t$clock\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
  }
}
close $stream
