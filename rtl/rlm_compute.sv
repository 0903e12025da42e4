// Capture, correlator, power and peak units behind their two clock gates.
module rlm_compute #(
  parameter int LAG_LANES = 4          // 2 or 4
) (
  input  logic              core_clk,
  input  logic              core_rst_n,      // synchronized core reset, active low
  input  logic              scan_en,         // clock gate test enable

  // CAPTURE TAP
  input  logic              tap_valid,
  input  logic              tap_beat,        // 0 forward, 1 reverse
  input  logic [127:0]      tap_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              tap_mb_start,    // not used, a capture starts on any beat 0
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              link_up,
  input  logic              link_drop,       // pulse

  // CONTROL
  input  logic              start,           // pulse, ignored while busy
  input  logic [3:0]        cap_blocks,      // N = 256 * (cap_blocks + 1), sampled at start
  input  logic [7:0]        snapshots_m1,    // S = snapshots_m1 + 1, sampled at start

  // STATUS
  output logic              busy,
  output logic              done,            // pulse, sequence finished
  output logic              aborted,         // pulse, sequence aborted by a link drop
  output logic [1:0]        phase,           // 0 idle, 1 capture, 2 correlate, 3 peak
  output logic [7:0]        snapshot_index,

  // RESULTS
  output logic [47:0]       power_fwd,
  output logic [47:0]       power_rev,
  output logic [3:0][8:0]   peak_lag,        // entry 0 is the largest
  output logic [3:0][47:0]  peak_mag,

  // MEMORY WINDOW
  input  logic              mem_req,         // pulse, one access at a time
  input  logic              mem_sel,         // 0 capture window, 1 accumulator window
  input  logic [12:0]       mem_addr,        // haddr[14:2] capture, haddr[12:2] accumulator
  output logic              mem_ack,         // pulse, mem_rdata valid
  output logic [31:0]       mem_rdata
);

endmodule
