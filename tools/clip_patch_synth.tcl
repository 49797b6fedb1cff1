# Synthesis of the release 1.1 patch logic alone, run by gatesyn, with the libraries and barred cells of 1.0

set out $::env(PATCH_DIR)
file mkdir $out

# Libraries
read_liberty {*}$::env(SLOW_LIBS)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(CELL_LEFS)
set_dont_use {*SDF* *DFFHQx4* *DFFLQ* *DHLx* *DLLx* *x1p* *xp*}

# Registers keep their names and polarity, as in the synthesis of the whole block.
set_thread_count $::env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top clip_patch {*}$::env(PATCH_RTL)
read_sdc $::env(PATCH_SDC)
synthesize -effort high

write_netlist $out/clip_patch.v
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 10 > $out/paths.txt
