# Release 1.2's load repair: a metal change on the grade's final layout from
# synthesis, which moves one load of a register copy onto the original copy
include = "signoff/belluno_cfr_1200.limits.toml"
design = "grade/design.json"

[files]
synth = "build/grade_1200/synth/belluno_cfr.v"
def = "build/grade_1200/load_fix/final/belluno_cfr.def"
gds = "build/grade_1200/load_fix/final/belluno_cfr.gds"

[[mode]]
name = "func"
sdc = ["constraints/grade_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after the floorplan and the chains are stitched after global placement"

# What the load repair may change
[frozen]
start = "build/grade_1200/final/belluno_cfr.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a repair made in the metal layers alone: one input pin moves from the net of a register copy to the net of the original copy, which holds the same value, so the netlist and the logic change while every cell, the fill and the clock trees stay as they are, and the power straps on M8 and M9 with their vias stay whole"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The two nets of the repair (grade/load_fix.tsv): the copy's and the
# original's
[[goal]]
figure = "nets_rerouted"
max = 2

# Netlist structure
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite tells NONSEQ and SEQ from IDLE and BUSY by htrans[1] alone, and the slave treats NONSEQ and SEQ alike"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_stage1_q", "u_reset_sync.sync_stage2_q", "rst_pipe_q"]
modes = ["func"]
reason = "rst_n is asserted asynchronously into the reset synchronizer, and the two plain flops behind it make the assertion synchronous too"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the reset straight from the pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_cdc.req_q", "u_settings_cdc.ack_q", "u_settings_cdc.need_q", "u_stream_in.grid_error_q"]
reason = "handshake levels of the settings transfer and the sticky grid error, each held until the other side has seen it"

[[crossing]]
scheme = "qualified"
from = ["u_settings_cdc.active_kt1_q", "u_settings_cdc.active_kt2_q", "u_settings_cdc.active_profile_q", "u_settings_cdc.active_clear_q"]
reason = "the committed set is held still from the request until the acknowledge returns, and the compute side loads it only at the take, which follows from the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_clip_count.held1_q", "u_clip_count.held2_q"]
reason = "the held counts change only in the cycle after a take, and the fabric side copies them only in the cycle in which the acknowledge's synchronizer first shows it, 14 clk cycles after the change"
