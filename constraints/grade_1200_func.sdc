# Belluno-CFR 1.2 GHz speed grade (release 1.2), functional mode, in ps and fF
#
# The block's functional constraints (func.sdc, beside this file) with the
# compute clock at 833 ps in place of 889 ps. What that file derives from the
# period follows it (test ports, the compute reset's bound, the one-period
# bound on the crossings), and its fixed figures stay (hclk, the AHB-Lite
# budgets, uncertainty, derates, drivers and loads).

set clk_period 833
source [file join [file dirname [info script]] func.sdc]

# Sample streams and observation bus
# The outside delays stay at release 1.1's, 355.6 ps and 444.5 ps, because
# they are mostly wire at the top, which does not speed up with the clock.
# That is 42.7% and 53.4% of 833 ps, more than the 40% and 50% of the period
# that the specification asks for.
set grade_stream_outside [expr {0.40 * 889}]
set grade_observe_outside [expr {0.50 * 889}]
set_input_delay {*}$compute -max $grade_stream_outside $stream_in
set_output_delay {*}$compute -max $grade_stream_outside $stream_out
set_input_delay {*}$compute -max $grade_observe_outside $observe_in
set_output_delay {*}$compute -max $grade_observe_outside $observe_out
