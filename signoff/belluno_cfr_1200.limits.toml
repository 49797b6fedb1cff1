# Belluno-CFR 1.2 GHz speed grade: the targets of the 1.125 GHz block,
# with the compute clock at 833 ps and the same outline
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.025]

# functional port budgets
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["obs_in_*"]
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["obs_out_*"]
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift port budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# throughput: one sample every 8 cycles
[[goal]]
figure = "bench_cycles_per_sample"
max = 8.0

# latency: 320 cycles at 31 taps, 16 fewer for every two taps removed
[[goal]]
figure = "latency_margin_cycles"
value = "320 - 8 * (31 - bench_taps) - bench_latency_cycles"
min = 0

# outline, fixed at RTL freeze: 54% starting utilization at 1.6:1
# 9,184.6 um2 of cells and SRAMs at 31 taps, flops counted as scan flops,
# over 0.54 gives a 17,008.5 um2 core; with the 2.16 um core margin a 1.6:1
# die is 18,190 um2, and 50 um2 is left for snapping to rows and sites
[[goal]]
figure = "die_area_um2"
max = 18240.0
