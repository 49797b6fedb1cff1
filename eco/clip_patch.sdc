# Clocks of the release 1.1 patch logic, in ps, for its synthesis alone
# The patch is mapped for 600 ps rather than 889, because its paths must also
# take the wires and clock skew of the free sites that the ECO finds for them.
# At 889 ps the counter's increment came out 17 gates deep and met by 6 ps.
create_clock -name clk -period 600 [get_ports clk]
create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_groups -asynchronous -group clk -group hclk
