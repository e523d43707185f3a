# Port slack of a block or model session, then the resets' slack counted from the capture clock

source [file join [file dirname [file normalize [info script]]] .. flow handoff port_slack.tcl]

# The model writer gives a reset only setup arcs, one per clock, each the worst
# load's port-to-pin delay plus its recovery or setup time less the capture
# clock's arrival at that flop's clock pin (rst_n, slow functional model of
# release 2.3, zero slews: 2.098 + 0.272 - 1.820 = 0.550 ns). The max delay on the
# resets ignores that arrival, so it is added back to each load's slack here, in
# the block and at the model's pins alike.
if { [catch {
  set stream [open $::env(RESET_SLACKS) w]
  foreach port {rst_n presetn} {
    foreach clock [all_clocks] {
      set ends [find_timing_paths -from [get_ports $port] -to $clock -path_delay max \
                  -group_path_count 1000000 -endpoint_path_count 1]
      set worst {none - -}
      foreach end $ends {
        set slack [expr {[get_property $end slack] + [sta::time_sta_ui [$end target_clk_delay]]}]
        if { [lindex $worst 0] eq "none" || $slack < [lindex $worst 0] } {
          set worst [list $slack [$end check_role] [get_full_name [get_property $end endpoint]]]
        }
      }
      set group ${port}_[get_name $clock]
      puts $stream [join [list reset $group [get_name $clock] max [llength $ends] {*}$worst] "\t"]

      # The constraints cut hold from both resets, so no removal path may be left.
      set holds [find_timing_paths -from [get_ports $port] -to $clock -path_delay min -group_path_count 1]
      puts $stream [join [list reset $group [get_name $clock] min [llength $holds]] "\t"]
    }
  }
  close $stream
} message] } {
  puts "Error: $message"
  exit 1
}
