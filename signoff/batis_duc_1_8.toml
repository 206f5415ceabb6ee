# Batis-DUC release 1.8: sign-off configuration
include = ["signoff/batis_duc.limits.toml", "signoff/power_feeds.toml"]
name = "batis_duc-1.8"
design = "$release/design.json"

# Release 1.3 with the lane alignment mend, laid out anew in a copy of its
# commit, with this tree's testbench
[vars]
release = "build/release-1.8/1c"
source = "build/release-1.8/1c/source"

[files]
synth = "$source/build/synth/batis_duc.synth.v"
def = "$source/build/pnr/final.def"
gds = "$source/build/pnr/final.gds"

# Modes: functional first
[[mode]]
name = "func"
sdc = ["$source/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["$source/constraints/shift.sdc"]

# Macros: the kit ships no usable model for two of them
[[macro]]
name = "fakeram7_128x64"
model = ["$source/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["$source/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["$source/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["$source/models/fakeregfile_64x64.sv"]

# Scan inserted by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped and stitched after the floorplan, so the RTL has the ports only, with outputs tied low"

# Unused carrier slot
[[allow]]
what = "unread_input"
names = ["s_carrier_tdata[32]", "s_carrier_tdata[33]", "s_carrier_tdata[34]", "s_carrier_tdata[35]", "s_carrier_tdata[36]", "s_carrier_tdata[37]", "s_carrier_tdata[38]", "s_carrier_tdata[39]", "s_carrier_tdata[40]", "s_carrier_tdata[41]", "s_carrier_tdata[42]", "s_carrier_tdata[43]", "s_carrier_tdata[44]", "s_carrier_tdata[45]", "s_carrier_tdata[46]", "s_carrier_tdata[47]", "s_carrier_tdata[48]", "s_carrier_tdata[49]", "s_carrier_tdata[50]", "s_carrier_tdata[51]", "s_carrier_tdata[52]", "s_carrier_tdata[53]", "s_carrier_tdata[54]", "s_carrier_tdata[55]", "s_carrier_tdata[56]", "s_carrier_tdata[57]", "s_carrier_tdata[58]", "s_carrier_tdata[59]", "s_carrier_tdata[60]", "s_carrier_tdata[61]", "s_carrier_tdata[62]", "s_carrier_tdata[63]"]
reason = "bits 63:32 of a carrier beat carry the second carrier's slot, which a one-carrier build ignores as the interface guide states"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_fifo.read_gray_q", "g_lane[*].u_lane_fifo.write_gray_q", "g_lane[*].u_lane_fifo.u_read_handshake.acknowledge_q", "g_lane[*].u_lane_fifo.u_read_handshake.flag_q", "g_lane[*].u_lane_fifo.u_read_handshake.reset_q", "g_lane[*].u_lane_fifo.u_write_handshake.acknowledge_q", "g_lane[*].u_lane_fifo.u_write_handshake.flag_q", "g_lane[*].u_lane_fifo.u_write_handshake.reset_q", "u_request_fifo.read_gray_q", "u_request_fifo.write_gray_q", "u_request_fifo.u_read_handshake.acknowledge_q", "u_request_fifo.u_read_handshake.flag_q", "u_request_fifo.u_read_handshake.reset_q", "u_request_fifo.u_write_handshake.acknowledge_q", "u_request_fifo.u_write_handshake.flag_q", "u_request_fifo.u_write_handshake.reset_q", "u_reply_fifo.read_gray_q", "u_reply_fifo.write_gray_q", "u_reply_fifo.u_read_handshake.acknowledge_q", "u_reply_fifo.u_read_handshake.flag_q", "u_reply_fifo.u_read_handshake.reset_q", "u_reply_fifo.u_write_handshake.acknowledge_q", "u_reply_fifo.u_write_handshake.flag_q", "u_reply_fifo.u_write_handshake.reset_q"]
reason = "Gray pointers, the reset handshake flags and the registered resets of the six crossing FIFOs, each into a synchronizer of the other side's clock; pointers change one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.in_data", "g_lane[*].u_lane_rx.align_error_toggle", "g_lane[*].u_lane_rx.code_error_toggle", "g_lane[*].u_lane_rx.drop_toggle", "g_lane[*].u_lane_rx.sync_loss_toggle", "u_regfile.lane_resync"]
reason = "lane status levels and event toggles into the core, and the lane resync level into each lane, each bit a level that a synchronizer samples"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_fifo.storage_q"]
to = ["u_lane_align.head_start_q", "u_lane_align.release_sample_q", "u_lane_align.slot_q", "u_lane_align.last_slot_q"]
reason = "lane FIFO words are written before the write pointer crosses, and the core takes a word only when its synchronized write pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.storage_q"]
to = ["u_regfile.request_q"]
reason = "ring request words are written before the write pointer crosses, and the core takes a word only when its synchronized write pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_reply_fifo.storage_q"]
to = ["u_ring_node.ring_out_data"]
reason = "reply words are written before the write pointer crosses, and the ring node takes a word only when its synchronized write pointer shows it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's reset port is asserted asynchronously and released through its own reset synchronizer"

# Release 1.8: a new layout of release 1.3 in its outline and pins
[frozen]
start = "build/release-1.3/source/build/eco/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.8 lays release 1.3 out anew with the lane alignment mend alone, so that the parent sees new timing views and nothing else at the block's edge; make rebuilds release 1.3 from its commit (64fe918) into build/release-1.3 and compares the new layout with its routed design"
