# Halos, bank regions and soft blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr { round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu) }]

proc microns { box } {
  upvar dbu dbu
  return [lmap value $box { expr { double($value) / $dbu } }]
}

# macro boxes by bank and index
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MACRO) } {
    continue
  }
  set name [$inst getName]
  regexp {^(.*?bank\\?\[?(\d+)\\?\]?)[./\\]} $name -> prefix bank
  regexp {bank\\?\[?\d+.*(?:sram|macro)\\?\[?(\d+)} $name -> index
  dict set prefixes $bank $prefix
  set box [$inst getBBox]
  dict set macros $bank $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The macro placer blocks whole channels, which would shut out the banks'
# own logic, so its blockages give way to the ones below.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# halos: no cells within the halo of a macro
dict for { bank pair } $macros {
  dict for { index box } $pair {
    lassign $box x0 y0 x1 y1
    set ring [list [expr { max($x0 - $halo, [$core xMin]) }] [expr { max($y0 - $halo, [$core yMin]) }] \
      [expr { min($x1 + $halo, [$core xMax]) }] [expr { min($y1 + $halo, [$core yMax]) }]]
    create_blockage -region [microns $ring]
  }
}

# bank channels: the bank's read register, select and clock gate in a band
# along the middle, soft blockages between the band and the halos, so that
# the resizer may still drop buffers there
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set density $::env(PLACE_DENSITY)
foreach bank {0 1 2 3} {
  lassign [dict get $macros $bank 0] x0 y0 x1 y1
  lassign [dict get $macros $bank 1] u0 v0 u1 v1
  set bottom [expr { $y1 + $halo }]
  set top [expr { $v0 - $halo }]

  # the bank's cells, by the macro's path up to the bank
  set members {}
  set area 0
  set prefix [dict get $prefixes $bank]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string first $prefix $name] == 0
         && [string index $name [string length $prefix]] in {. / \\}
         && [[$inst getMaster] getType] == "CORE" } {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
    }
  }
  set rows [expr { max(2, int(ceil($area / $density / ($x1 - $x0) / $row_height))) }]
  set middle [expr { ($bottom + $top) / 2 }]
  set band_bottom [expr { [$core yMin] + ($middle - [$core yMin]) / $row_height * $row_height - $rows / 2 * $row_height }]
  set band_top [expr { $band_bottom + $rows * $row_height }]
  if { $band_bottom <= $bottom || $band_top >= $top } {
    utl::error FLW 832 "bank $bank logic needs $rows rows, more than its channel holds"
  }

  set region [odb::dbRegion_create $block bank$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $band_bottom $x1 $band_top
  set group [odb::dbGroup_create $region bank$bank]
  foreach inst $members {
    $group addInst $inst
  }
  create_blockage -region [microns [list $x0 $bottom $x1 $band_bottom]] -soft
  create_blockage -region [microns [list $x0 $band_top $x1 $top]] -soft
  utl::info FLW 831 "Bank $bank logic: [llength $members] cells in $rows rows mid-channel."
}

# spine trunk: the middle of the gap between the columns, up to the top of
# the macro rows, kept for the buses between banks and core and the clock
lassign [dict get $macros 0 0] x0 y0 west_edge y1
lassign [dict get $macros 1 0] east_edge y0 x1 y1
set rows_top [lindex [dict get $macros 2 1] 3]
set middle [expr { ($west_edge + $east_edge) / 2 }]
set half [expr { min(round($::env(SPINE_WIDTH) * $dbu / 2), ($east_edge - $west_edge) / 2 - $halo) }]
set spine [list [expr { $middle - $half }] [$core yMin] [expr { $middle + $half }] [expr { $rows_top + $halo }]]
create_blockage -region [microns $spine] -soft

# Channel mouths: the bank buses leave the channels at the inner macro ends and
# turn north there, beside the spine's own logic. A soft blockage two halos
# wide outside each inner halo keeps a lane free for them.
set lane [expr { 2 * $halo }]
set lane_top [expr { $rows_top + $halo }]
create_blockage -region [microns [list [expr { $west_edge + $halo }] [$core yMin] \
  [expr { $west_edge + $halo + $lane }] $lane_top]] -soft
create_blockage -region [microns [list [expr { $east_edge - $halo - $lane }] [$core yMin] \
  [expr { $east_edge - $halo }] $lane_top]] -soft

# Edge strips: the columns are flush with the core, so between each outer macro
# end and the die edge only a strip of about 8 um is left. The router crowded
# the bank buses into it, on the short way round the macros. Vertical layers
# are closed there, so these buses take the spine as planned.
set die [$block getDieArea]
set strip_top [expr { $rows_top + $halo }]
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] != "ROUTING" || [$layer getDirection] != "VERTICAL"
       || [$layer getRoutingLevel] < [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
       || [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } {
    continue
  }
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$core xMin] $strip_top
  odb::dbObstruction_create $block $layer [$core xMax] [$die yMin] [$die xMax] $strip_top
  utl::info FLW 833 "[$layer getName] closed beside the macro columns up to y = [expr { double($strip_top) / $dbu }] um."
}
