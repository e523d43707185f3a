# Abstract LEF of the routed block
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set supply_layer TopMetal1

# supply pin shapes
set pin_boxes {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] eq $supply_layer } {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# The chip reaches our straps on TopMetal1 from TopMetal2, and may not route on
# TopMetal1 over the block, which holds our fill between the straps. The
# straps must be all the supply metal we draw there.
set stray 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne $supply_layer } {
        continue
      }
      set covered 0
      foreach pin_box $pin_boxes {
        lassign $pin_box x0 y0 x1 y1
        if { [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1 } {
          set covered 1
          break
        }
      }
      if { !$covered } {
        incr stray
      }
    }
  }
}
if { $stray > 0 } {
  utl::error FLW 901 "$stray shapes on $supply_layer lie outside the supply pins"
}
puts "[llength $pin_boxes] supply pin shapes on $supply_layer"

# Every layer that holds wires is blocked over the whole die. On the supply
# layer that blockage would cover the pins too, so it is replaced by one that
# covers the die outside them: bands between the pins' edges, each cut where a
# pin spans it.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set edges [list [$die yMin] [$die yMax]]
foreach pin_box $pin_boxes {
  lappend edges [lindex $pin_box 1] [lindex $pin_box 3]
}
set edges [lsort -integer -unique $edges]
set blocked {}
foreach y0 [lrange $edges 0 end-1] y1 [lrange $edges 1 end] {
  set spans {}
  foreach pin_box $pin_boxes {
    lassign $pin_box x0 py0 x1 py1
    if { $py0 <= $y0 && $py1 >= $y1 } {
      lappend spans [list $x0 $x1]
    }
  }
  set x [$die xMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1
    if { $x0 > $x } {
      lappend blocked [list $x $y0 $x0 $y1]
    }
    set x [expr { max($x, $x1) }]
  }
  if { $x < [$die xMax] } {
    lappend blocked [list $x $y0 [$die xMax] $y1]
  }
}
set obstruction [list "    LAYER $supply_layer ;"]
foreach box $blocked {
  lappend obstruction [format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr { double($value) / $dbu } }]]
}

set stream [open $::env(ABSTRACT_LEF)]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set section ""
set layer ""
foreach line $lines {
  set words [string map {";" " "} $line]
  switch -- [lindex $words 0] {
    OBS { set section OBS }
    LAYER { set layer [lindex $words 1] }
    END { set section "" ; set layer "" }
  }
  if { $section eq "OBS" && $layer eq $supply_layer } {
    continue
  }
  lappend kept $line
}

# the supply layer's blockage goes last in the OBS section
set index [lsearch -regexp $kept {^\s*OBS\s*$}]
if { $index < 0 } {
  utl::error FLW 902 "the abstract has no OBS section"
}
set end [lsearch -start $index -regexp $kept {^\s*END\s*$}]
set kept [linsert $kept $end {*}$obstruction]
puts "[llength $blocked] blockages on $supply_layer outside the supply pins"

set stream [open $::env(ABSTRACT_LEF) w]
puts -nonewline $stream [join $kept "\n"]
close $stream
