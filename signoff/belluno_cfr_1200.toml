# Release 1.2: the 1.2 GHz speed grade of release 1.1, laid out from
# synthesis with clk at 833 ps on the outline, macro places and pins of 1.1,
# as delivered after its load repair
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

# The footprint of release 1.1
[frozen]
start = "build/clip_eco/final/belluno_cfr.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the slots of release 1.1, so its ports, pin shapes, pin order and outline stay. Left out: netlist, logic, clock_tree, placement and base_layers, since the grade is a new implementation of the same RTL, synthesized, placed, clocked and routed again for 833 ps, so its cells, connections, tree, places and wires all differ from 1.1's. The macros' places are not a key of their own here: the floorplan script that placed 1.1's places them, and a check of our own compares them with 1.1's"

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
