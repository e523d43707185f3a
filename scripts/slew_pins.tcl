# Slews of the pins on which the stand-in is held to a plain timer session

set slew_sram_pin A_MEN
set slew_scan_pin SCE
set slew_reset_pin RESET_B
set slew_reset_port rst_n
set slew_reset_register {u_core_reset.sync_reg\[1\]*}
set slew_reset_mux sg13g2_mux2_*

proc slew_is_buffer { cell } {
  set lib_cell [get_property $cell liberty_cell]
  expr { $lib_cell ne "" && [get_property $lib_cell is_buffer] }
}

# The driver of the net at PIN, followed back through buffers: "port NAME" or
# "pin NAME".
proc slew_origin { pin } {
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      return "none"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if { [llength $driver] != 1 } {
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      if { [llength $driver] == 0 && [llength $ports] == 1 } {
        return "port [get_full_name $ports]"
      }
      return "none"
    }
    set cell [get_cells -of_objects $driver]
    if { ![slew_is_buffer $cell] } {
      return "pin [get_full_name $driver]"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

# Pins named LEAF that PIN reaches through buffers alone
proc slew_buffer_leaves { pin leaf } {
  set leaves {}
  set waiting [list $pin]
  while { [llength $waiting] } {
    set waiting [lassign $waiting driver]
    set net [get_nets -quiet -of_objects $driver]
    if { $net eq "" } {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if { [slew_is_buffer $cell] } {
        lappend waiting [get_pins -of_objects $cell -filter "direction == output"]
      } elseif { [get_property $load lib_pin_name] eq $leaf } {
        lappend leaves $load
      }
    }
  }
  return $leaves
}

# The core reset is the mux that takes rst_n and the synchronizer's last stage.
# Synthesis names it afresh on every run and may copy it, so it is found by its
# inputs, and every copy counts.
proc slew_reset_leaves {} {
  set registers {}
  foreach cell [get_cells -quiet u_core_reset.*] {
    set name [get_full_name $cell]
    if { [string match $::slew_reset_register $name] && [get_pins -quiet $name/Q] ne "" } {
      lappend registers $name
    }
  }
  if { [llength $registers] != 1 } {
    error "the core reset synchronizer's last stage matches [llength $registers] cells"
  }
  set synchronized "pin [lindex $registers 0]/Q"
  set leaves {}
  set muxes 0
  foreach cell [get_cells -quiet -filter "ref_name =~ $::slew_reset_mux" *] {
    set origins [lmap input [get_pins -of_objects $cell -filter "direction == input"] { slew_origin $input }]
    if { "port $::slew_reset_port" ni $origins || $synchronized ni $origins } {
      continue
    }
    incr muxes
    set output [get_pins -of_objects $cell -filter "direction == output"]
    lappend leaves {*}[slew_buffer_leaves $output $::slew_reset_pin]
  }
  puts "core reset: $muxes muxes of $::slew_reset_port and $synchronized reach [llength $leaves] $::slew_reset_pin pins"
  return $leaves
}

# A line of FILE: the pin's net, and the nets at the inputs of its driver,
# whose edge the driver passes on
proc slew_line { channel group pin } {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    error "[get_full_name $pin] is on no net"
  }
  set upstream {}
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set input_net [get_nets -quiet -of_objects $input]
      if { $input_net ne "" } {
        lappend upstream [get_full_name $input_net]
      }
    }
  }
  puts $channel [format "%s\t%s\t%.6f\t%s\t%s" $group [get_full_name $pin] [get_property $pin slew_max] \
    [get_full_name $net] [join [lsort -unique $upstream] " "]]
}

# FILE gets a line for each SRAM A_MEN pin, for the WORST_COUNT pins of largest
# slew (or the pins named in WORST_PINS, when given), and for the leaves of the
# scan enable and core reset trees.
proc write_slew_pins { file worst_count worst_pins } {
  set_cmd_units -time ns
  if { ![llength $worst_pins] } {
    set ranked [lmap pin [get_pins -hierarchical *] { list [get_property $pin slew_max] [get_full_name $pin] }]
    set ranked [lsort -real -decreasing -index 0 [lsort -index 1 $ranked]]
    set worst_pins [lmap entry [lrange $ranked 0 [expr { $worst_count - 1 }]] { lindex $entry 1 }]
  }

  set channel [open $file.new w]
  puts $channel "group\tpin\tslew_ns\tnet\tupstream"
  foreach pin [get_pins -quiet -hierarchical */$::slew_sram_pin] {
    slew_line $channel sram $pin
  }
  foreach name $worst_pins {
    set pin [get_pins -quiet $name]
    if { [llength $pin] != 1 } {
      error "no pin $name in this design"
    }
    slew_line $channel worst $pin
  }
  foreach pin [get_pins -quiet -hierarchical */$::slew_scan_pin] {
    slew_line $channel scan_enable $pin
  }
  foreach pin [slew_reset_leaves] {
    slew_line $channel core_reset $pin
  }
  close $channel
  file rename -force $file.new $file
}
