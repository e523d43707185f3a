# rast constraints, functional mode

# clocks: clk runs at 7.50 ns (133.3 MHz) in release 1.2. A sign-off mode may
# set CLK_PERIOD in the environment to time the same layout at another period,
# such as 8.51 ns (117.5 MHz), the period of releases 1.0 and 1.1.
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
} else {
  set clk_period 7.50
}
set pclk_period 25.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan is off in this mode: every clock gate follows its enable, and the reset synchronizers drive the flops.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_max_fanout 8 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# vertex port
set vertex_inputs [get_ports {vtx_valid vtx_data[*]}]
set_input_delay {*}$core_outside -max 3.4 $vertex_inputs
set_input_delay {*}$core_outside -min 0.0 $vertex_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports vtx_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports vtx_ready]

# fragment port
set fragment_outputs [get_ports {frag_valid frag_data[*]}]
set_input_delay {*}$core_outside -max 3.8 [get_ports frag_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports frag_ready]
set_output_delay {*}$core_outside -max 3.8 $fragment_outputs
set_output_delay {*}$core_outside -min 0.0 $fragment_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 12.5 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 12.5 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Test ports get 3.4 ns on the side of the tester on clk, as the vertex port has,
# whatever the period, and 40% of pclk's period. The chains are idle here, but
# timing them like that needs no exception. Chain 7 and its port run on pclk.
set core_test_budget 3.4
set apb_test_budget [expr {0.4 * $pclk_period}]
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# clk and pclk are asynchronous. Data crosses only as held words behind a toggle
# that passes four synchronizer stages, so a crossing path must settle within one
# period of clk, the faster clock, and is not checked for hold.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# Each reset reaches the clear pins of its own synchronizer and the first stage of
# the other domain's two-stage sampler, so its wires are bounded by one clk period,
# as for a crossing.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Each reset is also sampled as data by the other domain's two-stage synchronizer.
# Giving each an arrival on its own clock makes that sampler's first stage a
# clock-crossing endpoint, bounded like the crossings above.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
