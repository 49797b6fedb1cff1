# Belluno-CFR 1.2 GHz speed grade (release 1.2), functional mode, in ps and fF
#
# The block's functional constraints (func.sdc, beside this file) with the
# compute clock at 833 ps in place of 889 ps. The block's file is read and its
# one period line is replaced, so that the two files cannot drift apart; a
# block file with no such line, or with more than one, stops here. What that
# file derives from the period follows it (test ports, the compute reset's
# bound, the one-period bound on the crossings), and its fixed figures stay
# (hclk, the AHB-Lite budgets, uncertainty, derates, drivers and loads).

set grade_clk_period 833
set grade_block_sdc [file join [file dirname [info script]] func.sdc]
set grade_channel [open $grade_block_sdc r]
set grade_text [read $grade_channel]
close $grade_channel
if {[regsub -all -line {^set clk_period 889$} $grade_text "set clk_period $grade_clk_period" grade_text] != 1} {
    error "grade_1200_func.sdc: $grade_block_sdc must set clk_period to 889 on exactly one line"
}
eval $grade_text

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
