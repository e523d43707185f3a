# laypnr: the Verilog netlist of a layout, for the equivalence check
# The flow's own views are read, since its grid uses the via rules of the
# flow platform's technology LEF.
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $kit/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
