# Recovery and removal margins of the resets in func at one corner
#
# Three groups of reset ends: the core reset's loads behind the tree (paths
# from the synchronizer's last stage through the tree's root), the crossing
# reset's removal from the APB side's sampler through u_ctrl's gate, and
# every asynchronous check of the layout. One line a group and check.

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_spef $::env(LAYOUT_SPEF)

source [file join [file dirname [info script]] annotation.tcl]
require_annotation $::env(LAYOUT_SPEF) $::env(LAYOUT_ODB)

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

proc cells_named { pattern } {
  set cells [get_cells -quiet $pattern]
  if { [llength $cells] != 1 } {
    error "[llength $cells] cells match $pattern"
  }
  return $cells
}

# worst DELAY (max: recovery, min: removal) of the asynchronous checks among
# the paths that OPTIONS select, as {slack start end count}
proc worst_async { delay options } {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 {*}$options]
  set worst ""
  set count 0
  foreach path $paths {
    set end [get_property $path endpoint]
    if { [get_property $end lib_pin_name] ni {RESET_B SET_B} } {
      continue
    }
    incr count
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name $end]]
    }
  }
  if { $worst eq "" } {
    error "no asynchronous [dict get {max recovery min removal} $delay] check among paths $options"
  }
  return [concat $worst $count]
}

set synchronizer [cells_named $::env(CORE_RESET_STAGE)]
set root [get_pins -quiet $::env(CORE_RESET_ROOT)]
set sampler [cells_named $::env(CROSSING_STAGE)]
set crossing_end [get_pins -quiet $::env(CROSSING_END)]
if { $root eq "" || $crossing_end eq "" } {
  error "no pin $::env(CORE_RESET_ROOT) or $::env(CROSSING_END)"
}

set groups [list \
  tree [list -from $synchronizer -through $root] \
  crossing [list -from $sampler -to $crossing_end] \
  all [list -to [get_pins -quiet -of_objects [all_registers] -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"]]]
set records [open $::env(MARGINS).new w]
foreach {group options} $groups {
  foreach delay {max min} {
    lassign [worst_async $delay $options] slack start end count
    puts $records [join [list $::env(CORNER) $group [dict get {max recovery min removal} $delay] \
                           [format %.4f $slack] $count $start $end] \t]
  }
}
close $records
file rename -force $::env(MARGINS).new $::env(MARGINS)
