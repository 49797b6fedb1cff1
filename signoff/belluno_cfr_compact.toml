# Release 1.5: the compact derivative of release 1.4, laid out from synthesis in a smaller outline
include = "signoff/belluno_cfr_compact.limits.toml"
design = "mrev/design.json"

[files]
synth = "build/compact/synth/belluno_cfr.v"
def = "build/compact/spare/final/belluno_cfr.def"
gds = "build/compact/spare/final/belluno_cfr.gds"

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

# What the derivative keeps of release 1.4
[frozen]
start = "build/mrev/final/belluno_cfr.def"
keep = ["ports", "pin_order"]
reason = "a new layout of 1.4's function in a smaller outline: the ports and the edge and order of every pin stay 1.4's, while the pin shapes, the outline, every place, the netlist and the clock trees are new. The logic is not compared with 1.4's netlist, which carries the fix in spares; the equivalence and rtl checks prove the derivative against the 1.4 RTL"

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
