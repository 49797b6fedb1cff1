# Belluno-CFR 1.2 GHz speed grade (release 1.2), functional mode, in ps and fF
#
# The block's functional constraints (func.sdc, beside this file) with the
# compute clock at 833 ps in place of 889 ps. Everything else is the block's
# file as it stands: what it derives from the period follows the new value
# (stream budgets 40%, observation bus 50%, test ports 50%, the compute
# reset's bound of half a period, and the one-period bound on the crossings),
# and the fixed figures stay (hclk at 4 ns and the AHB-Lite budgets of 2 ns,
# uncertainty, derates, drivers and loads). The block's file is read and its
# one period line is replaced, so that the two files cannot drift apart; a
# block file with no such line, or with more than one, stops here.

set grade_clk_period 833
set grade_block_sdc [file join [file dirname [info script]] func.sdc]
set grade_channel [open $grade_block_sdc r]
set grade_text [read $grade_channel]
close $grade_channel
if {[regsub -all -line {^set clk_period 889$} $grade_text "set clk_period $grade_clk_period" grade_text] != 1} {
    error "grade_1200_func.sdc: $grade_block_sdc must set clk_period to 889 on exactly one line"
}
eval $grade_text
