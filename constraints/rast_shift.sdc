# rast constraints, test mode: scan shift and capture at the tester clock
#
# One mode times both phases of a scan test. test_mode is held at 1 by the chip's
# test controller for the whole test; scan_en is 1 while the chains shift and 0
# for the capture pulses, so it is left free here and timed as an input. Every
# scan flop is then timed through its scan input (shift) and through its data
# input (capture), every clock gate with its test enable, and scan_en itself to
# every scan enable and clock-gate test enable on both clocks.

# clocks
set clk_period 40.0
set pclk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test_mode passes the raw resets to the flops and keeps the SRAMs idle. scan_en
# is not held: with scan_en at 1 every clock gate is open and every flop takes its
# scan input, with scan_en at 0 they follow the functional logic.
set_case_analysis 1 [get_ports test_mode]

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

# Test ports get 40% of the test period on the side of the tester. Chain 7 and its port run on pclk.
set core_test_budget [expr {0.4 * $clk_period}]
set apb_test_budget [expr {0.4 * $pclk_period}]
set core_test_inputs [get_ports {test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $core_test_budget $core_test_inputs
set_input_delay {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_test_budget $core_test_outputs
set_output_delay {*}$core_outside -min 0.0 $core_test_outputs
set_input_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $apb_test_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]

# scan_en reaches the scan enables and clock-gate test enables of both clocks'
# registers (pclk's: chain 7), so it is timed on each clock, with 40% of the test
# period outside the block and a minimum of 0.
set_input_delay {*}$core_outside -max $core_test_budget [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
set_input_delay {*}$apb_outside -max $apb_test_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports scan_en]

# clk and pclk stay asynchronous in test mode, and no chain crosses between them.
# What one clock launches must reach the other clock's registers within one clk
# period, and is not checked for hold: the functional crossings, and scan_en on
# one clock at the other clock's registers, where its arrival on that clock says
# nothing of its time. scan_en on each clock keeps its setup and hold checks at
# that clock's own registers.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# test_mode hands the raw resets to every flop, and the tester holds them still
# through a test, so their wires are bounded by one clk period, as for a crossing.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Each reset is also sampled as data by the other domain's two-stage synchronizer.
# Giving each an arrival on its own clock makes that sampler's first stage a
# clock-crossing endpoint, bounded like the crossings above.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
