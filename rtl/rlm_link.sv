// Link path: four lane receivers and buffers, release and stream.
module rlm_link (
  // LANES
  input  logic         lane_clk0,
  input  logic         lane_rst_n0,       // raw, active low
  input  logic [65:0]  lane_data0,
  input  logic         lane_clk1,
  input  logic         lane_rst_n1,
  input  logic [65:0]  lane_data1,
  input  logic         lane_clk2,
  input  logic         lane_rst_n2,
  input  logic [65:0]  lane_data2,
  input  logic         lane_clk3,
  input  logic         lane_rst_n3,
  input  logic [65:0]  lane_data3,

  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n_sync,   // core reset after its rlm_reset_sync
  input  logic         test_mode,

  // SYSREF AND DPD STREAM
  input  logic         sysref,            // straight from the port
  output logic         dpd_valid,         // straight to the ports
  output logic         dpd_mb_start,
  output logic [127:0] dpd_data,

  // CAPTURE TAP (mid-die register)
  output logic         tap_valid,
  output logic         tap_beat,          // 0 forward, 1 reverse
  output logic [127:0] tap_data,
  output logic         tap_mb_start,

  // CONFIGURATION
  input  logic         link_en,           // CTRL.LINK_EN
  input  logic [9:0]   rbd,               // release delay, core cycles

  // STATUS (core_clk)
  output logic         link_up,
  output logic         link_up_pulse,     // one cycle at release
  output logic         link_drop,         // one cycle at a drop
  output logic         release_fail,      // one cycle at a failed release
  output logic [16:0]  drop_cause,        // DROP_CAUSE bits, valid with link_drop
  output logic [3:0]   block_lock,
  output logic [3:0]   mb_lock,
  output logic [3:0]   lane_overflow      // lane-side sticky status
);

endmodule
