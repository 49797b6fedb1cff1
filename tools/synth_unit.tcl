# Synthesis of one unit alone, for the equivalence proof of a changed unit
# against the earlier release's RTL; run by gatesyn. Registers, polarity and
# instantiated clock gates are kept as in the block's synthesis, and no
# constraints are read, so the unit is built for area.

set out $::env(UNIT_OUT)
file mkdir $out

read_liberty {*}$::env(SLOW_LIBS)
read_liberty $::env(MACRO_LIB)
set_dont_use {*SDF* *DFFHQx4* *DFFLQ* *DHLx* *DLLx* *x1p* *xp*}

set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(UNIT_TOP) -parameter TAPS=$::env(TAPS) {*}$::env(UNIT_FILES)
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -effort low -stages $out/stages
write_netlist $out/netlist.v
report_cell_usage -flat > $out/cells.txt
