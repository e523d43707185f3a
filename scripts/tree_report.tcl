# Distribution trees of scan_en, test_mode and the synchronized resets at one corner

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)

# ports before the parasitics, so a wrong name stops the session at once
set scan_enable $::env(SCAN_ENABLE)
set test_mode $::env(TEST_MODE)
set reset_ports $::env(RESET_PORTS)
foreach name [list $scan_enable $test_mode {*}$reset_ports] {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    error "no port $name in $::env(LAYOUT_ODB)"
  }
  if {[get_nets -quiet -of_objects $port] eq ""} {
    error "port $name drives no net in $::env(LAYOUT_ODB)"
  }
}

read_spef $::env(LAYOUT_SPEF)

source [file join [file dirname [info script]] annotation.tcl]
require_annotation $::env(LAYOUT_SPEF) $::env(LAYOUT_ODB)

set records [open $::env(TREE_RECORDS).new w]
puts $records "corner\t$::env(CORNER)"

# {output inversion role} where the cell passes the pin on: a buffer, an
# inverter, or a gate that the case analysis leaves with this one live input.
proc passes {pin} {
  set cell [get_cells -of_objects $pin]
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell eq ""} {
    return ""
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] != 1} {
    return ""
  }
  set output [lindex $outputs 0]
  if {[get_property $lib_cell is_buffer]} {
    return [list $output 0 buffer]
  }
  if {[get_property $lib_cell is_inverter]} {
    return [list $output 1 inverter]
  }
  if {[get_property $lib_cell is_sequential] || [get_property $cell is_macro]} {
    return ""
  }

  set senses {}
  set others 0
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set edges [[lindex [$input vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge to_pin] ne $output || [sta::Edge_is_disabled_constant $edge]} {
        continue
      }
      if {$input eq $pin} {
        lappend senses [$edge sense]
      } else {
        incr others
      }
    }
    $edges finish
  }
  set senses [lsort -unique $senses]
  if {$others || [llength $senses] != 1} {
    return ""
  }
  switch [lindex $senses 0] {
    positive_unate { return [list $output 0 gate] }
    negative_unate { return [list $output 1 gate] }
  }
  return ""
}

# trace SOURCE: {depth inversion pin} of every load, and {depth cell role} of
# every cell that passes the signal on
proc trace {source} {
  set loads {}
  set cells {}
  set front [list [list 0 0 $source]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry depth inversion driver
      set net [get_nets -of_objects $driver]
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend loads [list $depth $inversion $port]
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set passed [passes $pin]
        if {$passed eq ""} {
          lappend loads [list $depth $inversion $pin]
          continue
        }
        lassign $passed output inverts role
        lappend cells [list [expr {$depth + 1}] [get_cells -of_objects $pin] $role]
        lappend next [list [expr {$depth + 1}] [expr {$inversion ^ $inverts}] $output]
      }
    }
    set front $next
  }
  return [list $loads $cells]
}

# A kind nobody expects stops the session: a clock pin, a port, a cell without
# a model. Antenna diodes are kept apart from the loads.
proc load_kind {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [get_property $cell liberty_cell] eq ""} {
    return unknown
  }
  set lib_cell [get_property $cell liberty_cell]
  set macro [get_property $cell is_macro]
  set sequential [get_property $lib_cell is_sequential]
  if {[get_pins -quiet -of_objects $cell -filter "direction == output"] eq ""} {
    return [expr {$macro || $sequential ? "unknown" : "diode"}]
  }
  if {[get_property $pin is_clock]} {
    return unknown
  }
  if {[get_property $lib_cell is_clock_gate]} {
    set kinds {SCE test_enable GATE other}
  } elseif {$sequential && !$macro} {
    set kinds {SCE scan_enable RESET_B reset SET_B reset D other SCD other}
  } else {
    return other
  }
  set name [get_property $pin lib_pin_name]
  if {![dict exists $kinds $name]} {
    return unknown
  }
  return [dict get $kinds $name]
}

proc register_clock {pin} {
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $clock_pin lib_pin_name] eq "CLK"} {
      return [join [lsort [lmap clock [get_property $clock_pin clocks] { get_name $clock }]] ,]
    }
  }
  return -
}

# {CLOCK {rise|fall {max|min ns}}} at the pin, the latest or earliest of the
# clock's path tags
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach rise_fall {rise fall} {
    foreach min_max {max min} {
      set paths [$vertex path_iterator $rise_fall $min_max]
      while {[$paths has_next]} {
        set path [$paths next]
        set clock [lindex [$path tag] 3]
        if {[get_clocks -quiet $clock] eq ""} {
          error "unread path tag at [get_full_name $pin]: [$path tag]"
        }
        set time [expr {[$path arrival] * 1e9}]
        if {[dict exists $found $clock $rise_fall $min_max]} {
          set held [dict get $found $clock $rise_fall $min_max]
          set time [expr {$min_max eq "max" ? max($held, $time) : min($held, $time)}]
        }
        dict set found $clock $rise_fall $min_max $time
      }
      $paths finish
    }
  }
  return $found
}

proc arrival_fields {found clocks} {
  set fields {}
  foreach clock $clocks {
    foreach key {{rise max} {fall max} {rise min} {fall min}} {
      if {[dict exists $found $clock {*}$key]} {
        lappend fields [format %.4f [dict get $found $clock {*}$key]]
      } else {
        lappend fields -
      }
    }
  }
  return $fields
}

# report NET MODE SOURCE TIMED writes the tree and, when TIMED, the arrivals at
# the source and at every load on each of the source's clocks.
proc report {name mode source timed} {
  global records
  lassign [trace $source] loads cells
  if {![llength $loads]} {
    error "$name reaches no load"
  }
  set clocks {}
  if {$timed} {
    set source_arrivals [arrivals $source]
    set clocks [lsort [dict keys $source_arrivals]]
    if {![llength $clocks]} {
      error "$name has no arrival at [get_full_name $source]"
    }
  }
  puts $records [join [list net $name $mode [get_full_name $source] [join $clocks ,]] \t]
  foreach clock $clocks {
    puts $records [join [list source $name $clock {*}[arrival_fields $source_arrivals [list $clock]]] \t]
  }
  foreach entry $cells {
    lassign $entry depth cell role
    set lib_cell [get_property $cell liberty_cell]
    set area [format %.4f [get_property $lib_cell area]]
    puts $records [join [list cell $name [get_full_name $cell] [get_property $lib_cell name] $role $depth $area] \t]
  }
  foreach entry $loads {
    lassign $entry depth inversion pin
    set kind [load_kind $pin]
    if {$kind eq "unknown"} {
      error "$name reaches [get_full_name $pin], a load of no known kind"
    }
    set fields [list load $name [get_full_name $pin] $kind [register_clock $pin] $depth $inversion]
    if {$timed} {
      set slack [get_property $pin slack_min]
      lappend fields [expr {abs($slack) < 1e6 ? [format %.4f $slack] : "-"}]
      lappend fields {*}[arrival_fields [arrivals $pin] $clocks]
    }
    puts $records [join $fields \t]
  }
}

# shift mode: scan_en free, test_mode held at 1
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]

report $scan_enable shift [sta::get_port_pin [get_ports $scan_enable]] 1
report $test_mode shift [sta::get_port_pin [get_ports $test_mode]] 0

# loads behind each of u_setup's clock gates
set gates 0
foreach gate [get_cells -quiet $::env(GATED_UNIT).*] {
  set lib_cell [get_property $gate liberty_cell]
  if {$lib_cell eq "" || ![get_property $lib_cell is_clock_gate]} {
    continue
  }
  incr gates
  set gated_clock [get_pins -of_objects $gate -filter "direction == output"]
  foreach entry [lindex [trace $gated_clock] 0] {
    set pin [lindex $entry 2]
    puts $records [join [list gated [get_full_name $gate] [get_full_name [get_cells -of_objects $pin]]] \t]
  }
}
if {!$gates} {
  error "no clock gate in $::env(GATED_UNIT)"
}

# The resets are timed in func.
if {$::env(FUNC_SDC) ne ""} {
  set_mode func
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]

  foreach port $reset_ports {
    # The synchronizer's stages are the registers named *sync_reg* whose reset
    # pins the port reaches through buffers alone and whose first stage samples
    # a constant 1. The other domain's sampler is reset by the same port, but
    # samples the other reset. The output is the last stage.
    set stages {}
    foreach entry [lindex [trace [sta::get_port_pin [get_ports $port]]] 0] {
      set pin [lindex $entry 2]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || [load_kind $pin] ne "reset"} {
        continue
      }
      if {[regexp {^(.*sync_reg)\[(\d+)\]} [get_full_name $cell] -> key stage]} {
        dict set stages $key $stage $cell
      }
    }
    dict for {key registers} $stages {
      set first [dict get $registers [lindex [lsort -integer [dict keys $registers]] 0]]
      set data [get_pins -of_objects $first -filter "lib_pin_name == D"]
      if {[llength $data] != 1 || [sta::pin_sim_logic_value $data] ne "1"} {
        dict unset stages $key
      }
    }
    if {[dict size $stages] != 1} {
      error "$port resets [dict size $stages] synchronizers ([dict keys $stages]), not one"
    }
    set key [lindex [dict keys $stages] 0]
    set last [lindex [lsort -integer [dict keys [dict get $stages $key]]] end]
    set register [dict get $stages $key $last]
    set output [get_pins -of_objects $register -filter "direction == output"]
    if {[llength $output] != 1} {
      error "$key has [llength $output] outputs"
    }
    report $port func $output 1
  }
}

close $records
file rename -force $::env(TREE_RECORDS).new $::env(TREE_RECORDS)
