# Power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# cell grid: Metal1 rails, TopMetal1 straps that are the block's supply pins
# TopMetal2 stays free for the chip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr { double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu }]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.0 -pitch [expr { 20 * $row_height }] \
  -offset [expr { 5 * $row_height }] -extend_to_boundary
# A stack the full width of a strap took half of the Metal2 and Metal4 tracks
# under it. Two columns of cuts carry a rail's current with a wide margin and
# leave those tracks to the signals.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# macro grid: Metal5 straps across each macro join its upright Metal4 VDD!,
# VDDARRAY! and VSS! to TopMetal1. Three pairs a third of the macro's height
# apart put one VDD strap on VDD! and two on VDDARRAY! in either orientation.
set master [[ord::get_db] findMaster $::env(SRAM_MACRO)]
set step [expr { 4 * [[ord::get_db_tech] getManufacturingGrid] }]
set pitch [expr { [$master getHeight] / 3 / $step * $step }]
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACRO) -voltage_domains CORE \
  -grid_over_boundary -halo [lindex $::env(MACRO_PLACE_HALO) 0]
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 \
  -pitch [expr { double($pitch) / $dbu }] -offset [expr { double($pitch) / 4 / $dbu }]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
