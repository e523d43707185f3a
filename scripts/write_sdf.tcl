# Typical-corner SDF of a routed netlist with its extracted parasitics

foreach name {CELL_LIB SRAM_LIB NETLIST SPEF SDF} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}

read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(NETLIST)
link_design rast
read_spef $::env(SPEF)

write_sdf -divider . -digits 4 -compute_unused_arcs -include_typ $::env(SDF)
puts "sdf written: $::env(SDF)"
