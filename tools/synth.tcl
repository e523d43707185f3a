# gatesyn script: rast at the slow corner

# optional words: design file, output folder, constraints
set design_file [lindex [concat $argv design.json] 0]
set out [lindex [concat [lrange $argv 1 end] build/synth] 0]
set sdc_file [lindex [concat [lrange $argv 2 end] constraints/rast_func.sdc] 0]
file mkdir $out

# sources in the order of design.json
set channel [open $design_file]
set design [read $channel]
close $channel
regexp {"top":\s*"([^"]+)"} $design -> top
regexp {"files":\s*\[([^\]]*)\]} $design -> listed
set sources {}
foreach {quoted name} [regexp -all -inline {"([^"]+)"} $listed] {
  lappend sources $name
}

# slow corner, macros last
set pdk_root [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]
set cells $pdk_root/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram $pdk_root/ihp-sg13g2/libs.ref/sg13g2_sram
set macro RM_IHPSG13_1P_256x64_c2_bm_bist
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$macro.lef

# The kit's own list, plus the scan flops and latches. The layout swaps every
# flop for its scan twin, so synthesis must not use a scan flop as a mux.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}

# Registers keep their names and polarity, so that the layout's netlist can be
# checked register by register against the RTL, constant ones included.
set_thread_count 4
set_keep_hierarchy -all -across
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Aim 5% beyond the layout's late derate, to leave room for what placement loses.
set_timing_derate -late -cell_delay 1.10

# Clock gates are placed by hand in the RTL and stay, even where always enabled.
set gates [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1} *]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/rast.v

# cells by unit: cell names begin with the instance path of their unit
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set tally {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] < 0 ? $top : [lindex [split $name /] 0]}]
  if {![dict exists $tally $unit]} {
    dict set tally $unit {logic 0 register 0 macro 0 logic_area 0.0 register_area 0.0 macro_area 0.0}
  }
  set kind [expr {[get_property $cell is_macro] ? "macro" : [dict exists $registers $name] ? "register" : "logic"}]
  dict set tally $unit $kind [expr {[dict get $tally $unit $kind] + 1}]
  dict set tally $unit ${kind}_area [expr {[dict get $tally $unit ${kind}_area] + [get_property $cell area]}]
}
set channel [open $out/cells_by_unit.txt w]
puts $channel [format "%-16s %8s %10s %7s %14s %14s" unit cells registers macros register_um2 logic_um2]
foreach unit [lsort [dict keys $tally]] {
  set counts [dict get $tally $unit]
  puts $channel [format "%-16s %8d %10d %7d %14.1f %14.1f" $unit \
    [expr {[dict get $counts logic] + [dict get $counts register]}] [dict get $counts register] \
    [dict get $counts macro] [dict get $counts register_area] [dict get $counts logic_area]]
}
close $channel
