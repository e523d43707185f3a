# Pins in the committed order

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# read the order, expanding buses as written
set order {}
set file [open $::env(PIN_ORDER_FILE)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if { $line == "" || [string index $line 0] == "#" } {
    continue
  }
  lassign $line edge group port
  if { [regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> base first last] } {
    set step [expr { $first > $last ? -1 : 1 }]
    for { set bit $first } { $bit != $last + $step } { incr bit $step } {
      lappend order [list $edge $group "$base\[$bit\]"]
    }
  } else {
    lappend order [list $edge $group $port]
  }
}
close $file

# every port once, and nothing else
set listed {}
foreach entry $order {
  set port [lindex $entry 2]
  if { [dict exists $listed $port] } {
    utl::error FLW 811 "$port is listed twice in $::env(PIN_ORDER_FILE)"
  }
  if { [$block findBTerm $port] == "NULL" } {
    utl::error FLW 812 "$port in $::env(PIN_ORDER_FILE) is not a port of the design"
  }
  dict set listed $port 1
}
foreach bterm [$block getBTerms] {
  if { ![dict exists $listed [$bterm getName]] } {
    utl::error FLW 813 "port [$bterm getName] is missing from $::env(PIN_ORDER_FILE)"
  }
}

# group members in order
set groups {}
foreach entry $order {
  lassign $entry edge group port
  dict lappend groups $group $port
}

# place a group evenly from one point to another along an edge
proc place_group { ports layer from to pitch_grid } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $ports]

  # minimum width, four widths long to meet the minimum area
  set width [$layer getWidth]
  set length [expr { 4 * $width }]

  lassign $from x0 y0
  lassign $to x1 y1
  set index 0
  foreach port $ports {
    set fraction [expr { $count > 1 ? double($index) / ($count - 1) : 0.5 }]
    set x [expr { round(($x0 + ($x1 - $x0) * $fraction) / $pitch_grid) * $pitch_grid }]
    set y [expr { round(($y0 + ($y1 - $y0) * $fraction) / $pitch_grid) * $pitch_grid }]
    if { $x0 == $x1 } {
      set size [list [expr { double($length) / $dbu }] [expr { double($width) / $dbu }]]
    } else {
      set size [list [expr { double($width) / $dbu }] [expr { double($length) / $dbu }]]
    }
    place_pin -pin_name $port -layer [$layer getName] -pin_size $size \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -force_to_die_boundary
    incr index
  }
}

set vertical [$tech findLayer $::env(PIN_LAYER_VERTICAL)]
set horizontal [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]
set x_grid [$vertical getPitchX]
set y_grid [$horizontal getPitchY]

set left [$die xMin]
set right [$die xMax]
set top [$die yMax]
set middle [expr { ($left + $right) / 2 }]
set keep_out [expr { ($right - $left) / 20 }]

# North edge: vertex port west, clock and reset in the middle, fragment port
# east. The vertex and fragment groups are laid out on a die of the reference
# width (by default this die's): each spans from a twentieth of it in from its
# end of the edge to a twentieth short of the middle. A shift, a whole number
# of tracks, then moves each group along the edge, so that it keeps the pitch
# and span that the reference width gives it.
proc setting_dbu { name default } {
  upvar dbu dbu
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    return $default
  }
  return [expr { round($::env($name) * $dbu) }]
}
set reference [setting_dbu PIN_REFERENCE_WIDTH [expr { $right - $left }]]
set reference_keep_out [expr { $reference / 20 }]
set reference_middle [expr { $reference / 2 }]
set shifts {}
foreach group {vertex fragment} variable {PIN_VERTEX_SHIFT PIN_FRAGMENT_SHIFT} {
  set shift [setting_dbu $variable 0]
  if { $shift % $x_grid != 0 } {
    utl::error FLW 815 "$variable is no whole number of [$vertical getName] tracks"
  }
  dict set shifts $group [expr { $left + $shift }]
}
set vertex_from [expr { [dict get $shifts vertex] + $reference_keep_out }]
set vertex_to [expr { [dict get $shifts vertex] + $reference_middle - $reference_keep_out }]
set fragment_from [expr { [dict get $shifts fragment] + $reference_middle + $reference_keep_out }]
set fragment_to [expr { [dict get $shifts fragment] + $reference - $reference_keep_out }]
if { $vertex_from < $left || $fragment_to > $right || $vertex_to >= $middle - 4 * $x_grid
     || $fragment_from <= $middle + 4 * $x_grid } {
  utl::error FLW 816 "the north groups leave the edge or reach its middle"
}
place_group [dict get $groups vertex] $vertical [list $vertex_from $top] [list $vertex_to $top] $x_grid
place_group [dict get $groups core] $vertical \
  [list [expr { $middle - 4 * $x_grid }] $top] [list [expr { $middle + 4 * $x_grid }] $top] $x_grid
place_group [dict get $groups fragment] $vertical [list $fragment_from $top] [list $fragment_to $top] $x_grid

# west edge: APB from the north-west corner down, test pins below it
# Six tracks apart, these slow groups stay short and close to their logic.
set west_pitch [expr { 6 * $y_grid }]
set apb [dict get $groups apb]
set test [dict get $groups test]
set apb_top [expr { [$core yMax] - $keep_out }]
set apb_bottom [expr { $apb_top - ([llength $apb] - 1) * $west_pitch }]
set test_top [expr { $apb_bottom - 4 * $west_pitch }]
set test_bottom [expr { $test_top - ([llength $test] - 1) * $west_pitch }]
place_group $apb $horizontal [list $left $apb_top] [list $left $apb_bottom] $y_grid
place_group $test $horizontal [list $left $test_top] [list $left $test_bottom] $y_grid

utl::info FLW 814 "Placed [llength $order] pins from $::env(PIN_ORDER_FILE)."
