include = "signoff/shanxi_rlm.limits.toml"
name = "shanxi_rlm_respin"
design = "$source/design.json"

# The 1.3 sources with the ID change, and the respin layout
[vars]
source = "build/respin/src"
patience = 3

[files]
synth = "build/respin/synth/shanxi_rlm.v"
def = "build/respin/flow/final.def"
gds = "build/respin/flow/final.gds"

# PIN COMPATIBILITY
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the respin replaces release 1.1 in the same slot, so its outline and every pin, with its layer, shape, place and order, must be those of the 1.1 layout"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/shanxi_rlm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shanxi_rlm_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["$source/sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$source/sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# POWER
[power]
workload = "test=workload"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "AHB-Lite inputs that the slave has no use for: htrans[0] only tells SEQ from NONSEQ, and no register has a writable bit above bit 20"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_link.g_lane[*].u_buffer.wr_gray", "u_link.g_lane[*].u_buffer.rd_gray", "u_link.g_lane[*].u_lane_rx.block_lock", "u_link.g_lane[*].u_lane_rx.mb_lock", "u_link.g_lane[*].u_buffer.lane_overflow", "u_link.u_release.link_up", "u_bridge.host_req", "u_bridge.core_ack", "u_regs.irq"]
reason = "Gray pointers change one bit a word; lane status, link state, the bridge request and acknowledge levels and the interrupt are single registered levels"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n*"]
to = ["u_link.g_lane[*].u_lane_reset.stage1", "u_link.g_lane[*].u_lane_reset.stage2"]
reason = "each lane reset asserts at once and is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
reason = "the core reset asserts at once and is released through its two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_link.g_lane[*].u_lane_reset.stage2", "u_link.g_lane[*].u_buffer.core_req_q", "u_link.g_lane[*].u_buffer.lane_req_q"]
reason = "buffer reset handshake: a domain's synchronized reset or buffer reset request enters the other domain only through a two-stage synchronizer, which asserts and releases there"

[[crossing]]
scheme = "qualified"
from = ["u_link.g_lane[*].u_buffer.entry"]
to = ["u_link.g_lane[*].u_buffer.head_data", "u_link.g_lane[*].u_buffer.head_tag", "u_link.g_lane[*].u_buffer.stopped"]
reason = "buffer words are read only once the synchronized write pointer shows them written, and the writer does not return to an entry for eight words; the stop mark reads the tag of the entry at the read pointer only in the cycle that loads it into the head, under the same condition"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.host_addr", "u_bridge.host_write", "u_bridge.host_wdata"]
to = ["u_bridge.bus_addr", "u_bridge.bus_write", "u_bridge.bus_wdata"]
reason = "the request fields are held from before the request level rises until the acknowledge returns, and are taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.core_rdata", "u_bridge.core_error"]
to = ["u_bridge.rsp_rdata", "u_bridge.rsp_error"]
reason = "the response is held from before the acknowledge rises until the next request, and is taken on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "lane_rst_n*"]
to = ["u_link.g_lane[*].u_core_reset_to_lane.stage1", "u_link.g_lane[*].u_lane_reset_to_core.stage1"]
reason = "a reset's assertion reaches the other domain of each elastic buffer only through a two-stage synchronizer there"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*"]
reason = "the reset synchronizer asserts its output at once, and the domain's registers, which have synchronous resets because scan flops have none, take it at their next edges; the reset is held for at least 96 core or 32 lane cycles, so a register that misses the first edge or goes metastable there is reset many edges before the release, which is synchronous"

# COVERAGE
[[coverage.exclude]]
module = "rlm_compute"
text = ["default: begin"]
reason = "while the sequencer is active its phase is capture, correlate or peak, so the default arm for the idle code is never taken"

[[coverage.exclude]]
module = "rlm_compute"
text = ["if (mem_req && !window_pending && active) begin"]
reason = "the register block raises mem_req only the cycle after it saw the engine idle with no START pending, so the engine is never active when a window request arrives"
