# Worst slack of each port group of the hand-off netlist, at one corner

# Any error ends the session with status 1, so that the check can't read a
# half-built table as a pass.
if { [catch {
  foreach library $::env(CORNER_LIBS) {
    read_liberty $library
  }

  # A model session links a one-cell top around the block's timing model.
  if { $::env(SDC_KIND) eq "model" } {
    read_liberty $::env(TIMING_MODEL)
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  if { $::env(SDC_KIND) ne "model" } {
    read_spef $::env(CORNER_SPEF)
  }

  # The project's own constraints count their budgets from the built tree.
  if { $::env(SDC_KIND) eq "project" } {
    set ::clock_tree_built 1
  }
  puts "constraints begin"
  read_sdc $::env(CHECK_SDC)
  puts "constraints end"

  # Block and model are compared as the model was written, without
  # uncertainty or derates.
  if { $::env(SDC_KIND) in {netlist model} } {
    set_clock_uncertainty 0 [all_clocks]
    unset_timing_derate
  }

  set groups {
    vertex_inputs    from clk  {vtx_valid vtx_data[*]}
    vtx_ready        to   clk  {vtx_ready}
    frag_ready       from clk  {frag_ready}
    fragment_outputs to   clk  {frag_valid frag_data[*]}
    apb_inputs       from pclk {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb_outputs      to   pclk {apb_prdata[*] apb_pready apb_pslverr}
    scan_en_clk      from clk  {scan_en}
    scan_en_pclk     from pclk {scan_en}
    scan_inputs      from clk  {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    scan_outputs     to   clk  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    scan_in_pclk     from pclk {scan_in[7]}
    scan_out_pclk    to   pclk {scan_out[7]}
    resets           from clk  {rst_n presetn}
  }

  # scan_en reaches the registers of both clocks. Each of its groups keeps the
  # paths that its own clock launches and captures, so that the clocks are
  # compared apart. Its arrival on the other clock is bounded by a max delay
  # that ignores clock latency, which no model arc can hold (as for the resets).
  # The timer takes no -through at a path's start, so every path to each
  # endpoint is found and those launched by the other clock are dropped.
  set own_clock_groups {scan_en_clk scan_en_pclk}

  set stream [open $::env(SLACKS) w]
  foreach clock [all_clocks] {
    puts $stream "clock\t[get_name $clock]\t[get_property $clock period]"
  }
  foreach {group side clock patterns} $groups {
    set ports [get_ports $patterns]
    set ends_of [list -$side $ports -group_path_count 1]
    if { $group in $own_clock_groups } {
      set ends_of [list -from $ports -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 4]
    }
    foreach delay {max min} {
      set ends [find_timing_paths {*}$ends_of -path_delay $delay -sort_by_slack]
      set worst ""
      foreach end $ends {
        if { $group in $own_clock_groups && [get_name [get_property $end startpoint_clock]] ne $clock } {
          continue
        }
        set slack [get_property $end slack]
        if { $worst eq "" || $slack < [lindex $worst 0] } {
          set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
      }
      if { $worst eq "" } {
        set worst {none - -}
      }
      puts $stream [join [list slack $group $clock $delay {*}$worst] "\t"]
    }
  }
  close $stream
} message] } {
  puts "Error: $message"
  exit 1
}
