# Belluno-CFR scan shift mode, in ps and fF

# Clocks
set scan_period 10000
create_clock -name clk -period $scan_period [get_ports clk]
create_clock -name hclk -period $scan_period [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test controls
# The tester holds both high for the whole shift, so the functional capture paths and the
# reset synchronizer are out of this mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set half_period [expr {0.50 * $scan_period}]

# Ports on clk
set compute_in [get_ports {s_axis_tdata[*] s_axis_tvalid obs_in_data[*] obs_in_valid scan_en test_mode
    scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$compute -max $half_period $compute_in
set_input_delay {*}$compute -min 0 $compute_in
set compute_out [get_ports {m_axis_tdata[*] m_axis_tvalid obs_out_data[*] obs_out_valid
    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$compute -max $half_period $compute_out
set_output_delay {*}$compute -min 0 $compute_out

# Ports on hclk
set fabric_in [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[0]}]
set_input_delay {*}$fabric -max $half_period $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set fabric_out [get_ports {hrdata[*] hreadyout hresp scan_out[0]}]
set_output_delay {*}$fabric -max $half_period $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out

# Compute reset
# rst_n stays released during the shift and belongs to no clock, so it keeps the same kind of
# bound as in functional use, half a period and no removal check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $half_period
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Every chain stays in one domain, and the functional crossings carry no shift data, so they
# keep the bound and the cut hold of mode func, at one shift period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $scan_period
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $scan_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
