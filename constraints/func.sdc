# Belluno-CFR functional mode, in ps and fF

# Clocks
# A speed grade's constraints set clk_period before they read this file.
if {![info exists clk_period]} {
    set clk_period 889
}
set hclk_period 4000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# Scan shift and the reset bypass are off in functional use, and mode shift times them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has only a typical view, so it takes twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Reference for port budgets
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Sample streams
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$compute -max [expr {0.40 * $clk_period}] $stream_in
set_input_delay {*}$compute -min 0 $stream_in
set stream_out [get_ports {m_axis_tdata[*] m_axis_tvalid}]
set_output_delay {*}$compute -max [expr {0.40 * $clk_period}] $stream_out
set_output_delay {*}$compute -min 0 $stream_out

# Observation bus
set observe_in [get_ports {obs_in_data[*] obs_in_valid}]
set_input_delay {*}$compute -max [expr {0.50 * $clk_period}] $observe_in
set_input_delay {*}$compute -min 0 $observe_in
set observe_out [get_ports {obs_out_data[*] obs_out_valid}]
set_output_delay {*}$compute -max [expr {0.50 * $clk_period}] $observe_out
set_output_delay {*}$compute -min 0 $observe_out

# AHB-Lite
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 2000 $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set ahb_out [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 2000 $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Fabric reset
set_input_delay {*}$fabric -max [expr {0.50 * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$fabric -min 0 [get_ports hresetn]

# Scan and test ports
set test_in [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$compute -max [expr {0.50 * $clk_period}] $test_in
set_input_delay {*}$compute -min 0 $test_in
set test_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$compute -max [expr {0.50 * $clk_period}] $test_out
set_output_delay {*}$compute -min 0 $test_out
set_input_delay {*}$fabric -max [expr {0.50 * $hclk_period}] [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric -max [expr {0.50 * $hclk_period}] [get_ports {scan_out[0]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[0]}]

# Compute reset
# rst_n is asserted and released at any time and only reaches the reset synchronizer, so it gets
# a bound of half a clk period in place of a port budget, and no removal check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {0.50 * $clk_period}]
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The domains meet only at two-flop synchronizers and at the committed settings, which stay still
# from the request until the acknowledge has returned. One clk period keeps the bits of each
# crossing close together, and the handshake makes hold irrelevant.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
