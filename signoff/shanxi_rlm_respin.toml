include = "signoff/shanxi_rlm.limits.toml"
name = "shanxi_rlm_respin"
design = "$source/design.json"

# The 1.3 sources with the ID and reset edge changes, and the respin layout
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
reason = "the response is held from the acknowledge until the next request and is taken on the synchronized acknowledge, two hclk edges after its first stage; a core reset in the cycle of the acknowledge can set the error flag one core edge later, well before that"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "lane_rst_n*"]
to = ["u_link.g_lane[*].u_core_reset_to_lane.stage1", "u_link.g_lane[*].u_lane_reset_to_core.stage1"]
reason = "a reset's assertion reaches the other domain of each elastic buffer only through a two-stage synchronizer there"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*"]
to = [
  "u_bridge.active", "u_bridge.bus_valid", "u_bridge.core_ack", "u_bridge.core_error", "u_bridge.withdrawn",
  "u_compute.aborted", "u_compute.active", "u_compute.blocks", "u_compute.busy_ack", "u_compute.capture_go",
  "u_compute.correlate_go", "u_compute.done", "u_compute.peak_go", "u_compute.phase_state",
  "u_compute.snapshot_index", "u_compute.snapshot_last", "u_compute.window_ack", "u_compute.window_launch",
  "u_compute.window_pending", "u_compute.window_stage",
  "u_compute.u_capture.bank_enable", "u_compute.u_capture.bank_write", "u_compute.u_capture.capture_done",
  "u_compute.u_capture.forward_written", "u_compute.u_capture.running", "u_compute.u_capture.word_valid",
  "u_compute.u_capture_gate.u_icg.ENA",
  "u_compute.u_correlator.acc_read_valid", "u_compute.u_correlator.correlate_done",
  "u_compute.u_correlator.read_enable_6", "u_compute.u_correlator.read_pending_7", "u_compute.u_correlator.running",
  "u_compute.u_correlator.valid_1", "u_compute.u_correlator.valid_2", "u_compute.u_correlator.valid_3",
  "u_compute.u_correlator.valid_4", "u_compute.u_correlator.valid_5", "u_compute.u_correlator.valid_9",
  "u_compute.u_correlator.valid_pipe",
  "u_compute.u_correlator_gate.u_icg.ENA",
  "u_compute.u_peak.entry_valid", "u_compute.u_peak.flush", "u_compute.u_peak.last_mag", "u_compute.u_peak.last_raw",
  "u_compute.u_peak.peak_done", "u_compute.u_peak.peak_lag", "u_compute.u_peak.peak_mag", "u_compute.u_peak.rising",
  "u_compute.u_peak.running", "u_compute.u_peak.valid_abs", "u_compute.u_peak.valid_mag",
  "u_compute.u_peak.valid_order", "u_compute.u_peak.valid_raw", "u_compute.u_peak.valid_wait",
  "u_compute.u_power.power_fwd", "u_compute.u_power.power_rev", "u_compute.u_power.valid_pipe",
  "u_link.g_lane[*].u_buffer.core_req_q", "u_link.g_lane[*].u_buffer.entry",
  "u_link.g_lane[*].u_buffer.lane_overflow", "u_link.g_lane[*].u_buffer.lane_req_q",
  "u_link.g_lane[*].u_buffer.wr_gray", "u_link.g_lane[*].u_buffer.wr_ptr",
  "u_link.g_lane[*].u_lane_rx.block_lock", "u_link.g_lane[*].u_lane_rx.have_first",
  "u_link.g_lane[*].u_lane_rx.header_count", "u_link.g_lane[*].u_lane_rx.invalid_count",
  "u_link.g_lane[*].u_lane_rx.mb_lock", "u_link.g_lane[*].u_lane_rx.missed", "u_link.g_lane[*].u_lane_rx.position",
  "u_link.g_lane[*].u_lane_rx.shift", "u_link.g_lane[*].u_lane_rx.skip_q", "u_link.g_lane[*].u_lane_rx.wr_valid",
  "u_link.u_release.count", "u_link.u_release.counting", "u_link.u_release.drop_cause", "u_link.u_release.due",
  "u_link.u_release.link_drop", "u_link.u_release.link_up", "u_link.u_release.link_up_pulse",
  "u_link.u_release.pace", "u_link.u_release.read_valid", "u_link.u_release.release_fail",
  "u_link.u_release.strobe_due",
  "u_link.u_stream.dpd_mb_start", "u_link.u_stream.dpd_valid", "u_link.u_stream.east_mb_start",
  "u_link.u_stream.east_valid", "u_link.u_stream.mid_beat", "u_link.u_stream.mid_mb_start",
  "u_link.u_stream.mid_valid", "u_link.u_stream.split_valid",
  "u_regs.bus_done", "u_regs.caplen_q", "u_regs.drop_status", "u_regs.irq", "u_regs.irq_enable", "u_regs.irq_status",
  "u_regs.link_en", "u_regs.mem_req", "u_regs.page_step", "u_regs.peak_local", "u_regs.peak_mode_q", "u_regs.rbd",
  "u_regs.snapshots_q", "u_regs.start", "u_regs.status_aborted", "u_regs.status_done", "u_regs.waiting"
]
reason = "the reset synchronizer asserts at once, and these registers, with synchronous resets because scan flops have none, take the fall at the next edge or the one after. Every reset lasts at least 96 core or 32 lane cycles and is released synchronously, so a register with a constant reset value is reset long before the release. The bridge acknowledge and error flag end an access with its own response or ERROR whichever edge each takes, because the flag is set from answered, which has no reset. The write pointers and entries of each buffer take the request through lane_req_q, which is 0 at the first edge, so all take it at one edge. lane_req_q and core_req_q sample the request alone. The clock gate enables open both gates for the reset, and a gate that opens an edge late leaves its registers to the edges after (reset edge testbenches of the bridge and the buffer)"

# COVERAGE
[[coverage.exclude]]
module = "rlm_compute"
text = ["default: begin"]
reason = "while the sequencer is active its phase is capture, correlate or peak, so the default arm for the idle code is never taken"

[[coverage.exclude]]
module = "rlm_compute"
text = ["if (mem_req && !window_pending && active) begin"]
reason = "the register block raises mem_req only the cycle after it saw the engine idle with no START pending, so the engine is never active when a window request arrives"
