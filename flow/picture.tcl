# Layout picture from a DEF: macros, blockages, pins and the clock tree
read_lef $::env(KIT)/lef/sg13g2_tech.lef
read_lef $::env(KIT)/lef/sg13g2_stdcell.lef
read_lef $::env(KIT)/lef/$::env(SRAM_MACRO).lef
read_def $::env(LAYOUT_DEF)

# Only the clock nets are drawn, on Metal4 and Metal5. At this width the cells
# are too small to be drawn, and the signal wires would hide the floorplan.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] in {ROUTING CUT} && [$layer getName] ni {Metal4 Metal5} } {
    lappend hidden -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width 560 {*}$hidden \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(LAYOUT_IMAGE)
