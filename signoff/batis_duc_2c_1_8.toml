# Batis-DUC at two carriers, release 1.8: sign-off configuration
include = ["signoff/batis_duc_2c.limits.toml", "signoff/power_feeds_2c.toml"]
name = "batis_duc_2c-1.8"
design = "$release/design.json"

# Release 1.5 with the lane alignment mend, laid out anew in a copy of its
# commit, with this tree's testbench
[vars]
release = "build/release-1.8/2c"
source = "build/release-1.8/2c/source"

[files]
synth = "$source/build/2c/synth/batis_duc_2c.synth.v"
def = "$source/build/2c/pnr/final.def"
gds = "$source/build/2c/pnr/final.gds"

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

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_duc.g_lane[*].u_lane_fifo.read_gray_q", "u_duc.g_lane[*].u_lane_fifo.write_gray_q", "u_duc.g_lane[*].u_lane_fifo.u_read_handshake.acknowledge_q", "u_duc.g_lane[*].u_lane_fifo.u_read_handshake.flag_q", "u_duc.g_lane[*].u_lane_fifo.u_read_handshake.reset_q", "u_duc.g_lane[*].u_lane_fifo.u_write_handshake.acknowledge_q", "u_duc.g_lane[*].u_lane_fifo.u_write_handshake.flag_q", "u_duc.g_lane[*].u_lane_fifo.u_write_handshake.reset_q", "u_duc.u_request_fifo.read_gray_q", "u_duc.u_request_fifo.write_gray_q", "u_duc.u_request_fifo.u_read_handshake.acknowledge_q", "u_duc.u_request_fifo.u_read_handshake.flag_q", "u_duc.u_request_fifo.u_read_handshake.reset_q", "u_duc.u_request_fifo.u_write_handshake.acknowledge_q", "u_duc.u_request_fifo.u_write_handshake.flag_q", "u_duc.u_request_fifo.u_write_handshake.reset_q", "u_duc.u_reply_fifo.read_gray_q", "u_duc.u_reply_fifo.write_gray_q", "u_duc.u_reply_fifo.u_read_handshake.acknowledge_q", "u_duc.u_reply_fifo.u_read_handshake.flag_q", "u_duc.u_reply_fifo.u_read_handshake.reset_q", "u_duc.u_reply_fifo.u_write_handshake.acknowledge_q", "u_duc.u_reply_fifo.u_write_handshake.flag_q", "u_duc.u_reply_fifo.u_write_handshake.reset_q"]
reason = "Gray pointers, the reset handshake flags and the registered resets of the six crossing FIFOs, each into a synchronizer of the other side's clock; pointers change one bit at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_duc.g_lane[*].u_lane_rx.in_data", "u_duc.g_lane[*].u_lane_rx.align_error_toggle", "u_duc.g_lane[*].u_lane_rx.code_error_toggle", "u_duc.g_lane[*].u_lane_rx.drop_toggle", "u_duc.g_lane[*].u_lane_rx.sync_loss_toggle", "u_duc.u_regfile.lane_resync"]
reason = "lane status levels and event toggles into the core, and the lane resync level into each lane, each bit a level that a synchronizer samples"

[[crossing]]
scheme = "qualified"
from = ["u_duc.g_lane[*].u_lane_fifo.storage_q"]
to = ["u_duc.u_lane_align.head_start_q", "u_duc.u_lane_align.release_sample_q", "u_duc.u_lane_align.slot_q", "u_duc.u_lane_align.last_slot_q"]
reason = "lane FIFO words are written before the write pointer crosses, and the core takes a word only when its synchronized write pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_duc.u_request_fifo.storage_q"]
to = ["u_duc.u_regfile.request_q"]
reason = "ring request words are written before the write pointer crosses, and the core takes a word only when its synchronized write pointer shows it"

[[crossing]]
scheme = "qualified"
from = ["u_duc.u_reply_fifo.storage_q"]
to = ["u_duc.u_ring_node.ring_out_data"]
reason = "reply words are written before the write pointer crosses, and the ring node takes a word only when its synchronized write pointer shows it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane0_rst_n", "lane1_rst_n", "lane2_rst_n", "lane3_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each domain's reset port is asserted asynchronously and released through its own reset synchronizer"

# Release 1.8: a new layout of release 1.5 in its outline and pins
[frozen]
start = "build/release-1.5/source/build/2c/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.8 lays release 1.5 out anew with the lane alignment mend alone, so that the parent sees new timing views and nothing else at the block's edge; make rebuilds release 1.5 from its commit (d34361a) into build/release-1.5 and compares the new layout with its routed design"

# Targets of the derivative
# The drop is held within the one-carrier block's published share, so that
# the parent's share holds for either block.
[[goal]]
figure = "ir_drop_pct"
max = 2.15

# The outline frozen before placement, 219.240 x 136.890 um
[[goal]]
figure = "die_area_um2"
max = 30012
