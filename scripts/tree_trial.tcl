# Trial of a distribution tree on a globally placed layout, timed at the slow
# corner on placement parasitics with ideal clocks. Writes one line of
# figures: levels, buffers, cell area, insertion from the source pin to the
# loads (worst, best, spread) and the worst slack at the loads.

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(PLACED_ODB)

set ::env(DISTRIBUTION_TREES) $::env(TRIAL_TABLE)
source $::env(TREE_SCRIPT)
if { $::env(LEGALIZE) } {
  detailed_placement
}

read_sdc $::env(TRIAL_SDC)
source $::env(RC_SCRIPT)
estimate_parasitics -placement

set block [ord::get_db_block]
set name $::env(TRIAL_TREE)
set buffers [lsort [lmap inst [$block getInsts] { expr { [string match ${name}_tree_* [$inst getName]] ? $inst : [continue] } }]]
if { ![llength $buffers] } {
  error "no cell of tree $name"
}
set area 0
set depth 0
foreach inst $buffers {
  set master [$inst getMaster]
  set area [expr { $area + [$master getWidth] * [$master getHeight] / 1e6 }]
  regexp "^${name}_tree_(\\d+)_" [$inst getName] -> level
  set depth [expr { max($depth, $level) }]
}

proc late_rise { pin } {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set time ""
  while { [$paths has_next] } {
    set arrival [expr { [[$paths next] arrival] * 1e9 }]
    set time [expr { $time eq "" ? $arrival : max($time, $arrival) }]
  }
  $paths finish
  return $time
}

# the root's input net is the source net
set root [$block findInst ${name}_tree_1_0]
set source_net [get_nets [[[$root findITerm A] getNet] getName]]
set source_pin [get_pins -of_objects $source_net -filter "direction == output"]
set start [late_rise $source_pin]

set worst -1e9
set best 1e9
set slack 1e9
set count 0
foreach inst $buffers {
  foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm X] getNet] getName]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if { [string match ${name}_tree_* [get_full_name $cell]] } {
      continue
    }
    set time [expr { [late_rise $pin] - $start }]
    set worst [expr { max($worst, $time) }]
    set best [expr { min($best, $time) }]
    set pin_slack [get_property $pin slack_max]
    if { abs($pin_slack) < 1e6 } {
      set slack [expr { min($slack, $pin_slack) }]
    }
    incr count
  }
}
puts [format "TRIAL %s loads %d levels %d buffers %d area %.1f worst %.3f best %.3f spread %.3f slack %.3f" \
        $name $count $depth [llength $buffers] $area $worst $best [expr { $worst - $best }] $slack]
