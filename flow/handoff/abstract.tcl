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

# The chip may route on TopMetal1 between our straps, so that layer is left
# unblocked below. That holds only while the straps are all we draw there, and
# signal routing stops at Metal5.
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

# Every layer that holds wires is blocked over the whole die. The blockage of
# the supply layer is then taken out of the file, since it only covers the pins.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)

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
set stream [open $::env(ABSTRACT_LEF) w]
puts -nonewline $stream [join $kept "\n"]
close $stream
