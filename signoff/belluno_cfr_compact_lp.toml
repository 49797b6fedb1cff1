# Release 1.6: the compact derivative at lower power, in release 1.5's slot
include = "signoff/belluno_cfr_compact_lp.limits.toml"
design = "compact_lp/design.json"

[files]
synth = "build/compact_lp/synth/belluno_cfr.v"
def = "build/compact_lp/spare/final/belluno_cfr.def"
gds = "build/compact_lp/spare/final/belluno_cfr.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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

# What 1.6 keeps of release 1.5
[frozen]
start = "build/compact/spare/final/belluno_cfr.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in for 1.5's slot of the same die: the outline, the ports, the pin shapes and places and the pin order stay 1.5's, while every cell place, the netlist and the clock trees are new. The logic is not compared with 1.5's netlist, since the product registers of the filter banks now sit behind clock gates; the equivalence and rtl checks prove 1.6 against its own RTL, and the bench runs 1.4's tests on it"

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
