# Macro rows along the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set channel [expr { round($::env(MACRO_PIN_CHANNEL) * $dbu) }]
set gap [expr { round($::env(MACRO_ROW_GAP) * $dbu) }]
set halo [expr { round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu) }]

# macros by bank: the number after "bank" in the path, and the last number
# after "sram" or "macro"
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MACRO) } {
    continue
  }
  if { ![regexp {bank\\?\[?(\d+).*(?:sram|macro)\\?\[?(\d+)} [$inst getName] -> bank index] } {
    utl::error FLW 821 "[$inst getName] is no bank macro"
  }
  dict set macros $bank $index $inst
}
foreach bank {0 1 2 3} {
  foreach index {0 1} {
    if { ![dict exists $macros $bank $index] } {
      utl::error FLW 822 "bank $bank has no macro $index"
    }
  }
}

set master [[dict get $macros 0 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

# rows from the south: A (MX), channel, B (R0), gap, C (MX), channel, D (R0)
# A bank's two macros face each other across their channel, so A_DOUT[i] of
# both lies at the same x. Rows start on cell rows, so channels hold whole rows.
proc on_row { y } {
  upvar core core row_height row_height
  set offset [expr { $y - [$core yMin] }]
  return [expr { [$core yMin] + int(ceil(double($offset) / $row_height)) * $row_height }]
}
set row_a [$core yMin]
set row_b [on_row [expr { $row_a + $height + $channel }]]
set row_c [on_row [expr { $row_b + $height + $gap }]]
set row_d [on_row [expr { $row_c + $height + $channel }]]
set rows [list $row_a $row_b $row_c $row_d]
set orients {MX R0 MX R0}

# banks 0 and 2 west, 1 and 3 east, each column flush with its core edge
set west [$core xMin]
set east [expr { [$core xMax] - $width }]
set spine [expr { $east - $west - $width }]
if { $spine < 2 * $halo } {
  utl::error FLW 823 "the core leaves no spine between the macro columns"
}

foreach bank {0 1 2 3} {
  set x [expr { $bank % 2 == 0 ? $west : $east }]
  foreach index {0 1} {
    set row [expr { 2 * ($bank / 2) + $index }]
    set inst [dict get $macros $bank $index]
    $inst setOrient [lindex $orients $row]
    $inst setLocation $x [lindex $rows $row]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

utl::info FLW 824 [format "Macro rows at y = %s um, spine %.2f um wide." \
  [lmap row $rows { format %.2f [expr { double($row) / $dbu }] }] [expr { double($spine) / $dbu }]]
