include = "signoff/belluno_cfr.limits.toml"
design = "design.json"

[files]
synth = "build/synth/belluno_cfr.v"
def = "build/final/belluno_cfr.def"
gds = "build/final/belluno_cfr.gds"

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

# Netlist structure
[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[19]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[31]"]
reason = "no register has a field in these read-data bits and the identifier holds 0 there, so they read 0 in every transfer"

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
reason = "the committed set is held still from the request until the acknowledge returns, and the compute side loads it only at the take, which follows from the request's synchroniser"
