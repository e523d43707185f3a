# Netlist of the routed block for the chip's timing and LVS
# The flow's final netlist leaves out the antenna diodes with the fill cells,
# yet the parasitics and the GDS hold them. Only cells without a signal pin
# (fill, decap, taps) are left out here.
read_db $::env(LAYOUT_ODB)

set removed {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend removed [$master getName]
    }
  }
}
write_verilog -remove_cells $removed $::env(LAYOUT_NETLIST)
