# Clock arrival at every register clock pin of a routed layout, at one corner

# The DEF carries the antenna diodes, which the Verilog netlist leaves out.
foreach lef $::env(CHECK_LEF) {
  read_lef $lef
}
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# test inputs: the leaf buffer ahead of one clk register is cut, or made 30 times slower
if { [info exists ::env(CHECK_INJECT)] && $::env(CHECK_INJECT) != "" } {
  foreach register_pin [all_registers -clock clk -clock_pins] {
    set leaf_net [get_nets -of_objects $register_pin]
    set leaf_driver [get_pins -of_objects $leaf_net -filter "direction == output"]
    set leaf_cell [get_cells -of_objects $leaf_driver]
    set leaf_input [get_pins -of_objects $leaf_cell -filter "direction == input"]
    if { [llength $leaf_input] == 1 } {
      break
    }
  }
  if { $::env(CHECK_INJECT) == "cut" } {
    set_disable_timing $leaf_cell
  } else {
    set_timing_derate -late -cell_delay 30.0 $leaf_cell
  }
  puts "test input: $::env(CHECK_INJECT) at [get_full_name $leaf_cell] ahead of [get_full_name $register_pin]"
}

set out [open $::env(CHECK_ARRIVALS) w]

# clocks and their periods
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
}

# A pin that no clock reaches is written with an empty clock list.
foreach pin [all_registers -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  puts $out "pin\t[get_full_name $pin]\t[join $clocks ,]\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}
close $out
