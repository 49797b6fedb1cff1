# Belluno-CFR compact derivative at lower power: the targets of the compact
# derivative at 1.125 GHz, with a goal on the power of the workload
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
period_ns = 0.889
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

# outline of the compact derivative: a 1.6:1 rectangle, long side east-west,
# of at most 16,000 um2 (about 160 x 100 um), 12% less than the block's
# 18,198.8 um2; with the 2.16 um core margin that is about 62% starting
# utilization for the block's 9,184.6 um2 of cells and SRAMs at 31 taps
[[goal]]
figure = "die_area_um2"
max = 16000.0

# power on the testbench's workload, at the command's default corner: at most
# 31.0 mW, 1.58 mW (4.8%) under the compact derivative's 32.58 mW, which is
# about a tenth of the 16.9 mW that its logic, registers and clock trees draw
# beside the four SRAMs (15.63 mW), which are read every compute cycle
[[goal]]
figure = "power_mw"
max = 31.0
