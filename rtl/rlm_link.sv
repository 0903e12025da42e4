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

  // LANE ARRAYS
  logic [3:0]  lane_clk;
  logic [3:0]  lane_rst_n;
  logic [65:0] lane_data [4];

  assign lane_clk = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
  assign lane_rst_n = {lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
  assign lane_data[0] = lane_data0;
  assign lane_data[1] = lane_data1;
  assign lane_data[2] = lane_data2;
  assign lane_data[3] = lane_data3;

  // PER-LANE RECEIVE PATH
  logic [3:0]   lane_rst_n_sync;
  logic [3:0]   buffer_req;         // registered in each buffer
  logic [3:0]   pop;
  logic [3:0]   head_valid;
  logic [3:0]   head_tag;
  logic [255:0] head_data;
  logic [3:0]   full;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        core_rst_n_lane;
    logic        lane_rst_n_core;
    logic        lane_req;
    logic        core_req;
    logic        wr_valid;
    logic        wr_tag;
    logic [63:0] wr_data;
    logic        lane_block_lock;
    logic        lane_mb_lock;
    logic        lane_overflow_flag;

    rlm_reset_sync u_lane_reset (
      .clk        (lane_clk[lane]),
      .rst_n      (lane_rst_n[lane]),
      .test_mode  (test_mode),
      .rst_n_sync (lane_rst_n_sync[lane])
    );

    // Each side of the buffer is held in reset by either reset, so a lane
    // reset reaches the running core logic only through a synchronizer.
    rlm_sync #(.WIDTH(1)) u_core_reset_to_lane (
      .clk (lane_clk[lane]),
      .d   (core_rst_n_sync),
      .q   (core_rst_n_lane)
    );

    rlm_sync #(.WIDTH(1)) u_lane_reset_to_core (
      .clk (core_clk),
      .d   (lane_rst_n_sync[lane]),
      .q   (lane_rst_n_core)
    );

    assign lane_req = !lane_rst_n_sync[lane] || !core_rst_n_lane;
    assign core_req = !core_rst_n_sync || !lane_rst_n_core;

    rlm_lane_rx u_lane_rx (
      .clk        (lane_clk[lane]),
      .rst_n      (lane_rst_n_sync[lane]),
      .lane_data  (lane_data[lane]),
      .wr_valid   (wr_valid),
      .wr_tag     (wr_tag),
      .wr_data    (wr_data),
      .block_lock (lane_block_lock),
      .mb_lock    (lane_mb_lock)
    );

    rlm_elastic_buffer u_buffer (
      .lane_clk      (lane_clk[lane]),
      .lane_req      (lane_req),
      .wr_valid      (wr_valid),
      .wr_tag        (wr_tag),
      .wr_data       (wr_data),
      .lane_overflow (lane_overflow_flag),
      .core_clk      (core_clk),
      .core_req      (core_req),
      .core_req_q    (buffer_req[lane]),
      .link_up       (link_up),
      .pop           (pop[lane]),
      .head_valid    (head_valid[lane]),
      .head_tag      (head_tag[lane]),
      .head_data     (head_data[64*lane +: 64]),
      .full          (full[lane])
    );

    rlm_sync #(.WIDTH(3)) u_status_sync (
      .clk (core_clk),
      .d   ({lane_overflow_flag, lane_mb_lock, lane_block_lock}),
      .q   ({lane_overflow[lane], mb_lock[lane], block_lock[lane]})
    );
  end

  // RELEASE
  logic         read_valid;
  logic         read_tag;
  logic [255:0] read_data;

  rlm_release u_release (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .sysref        (sysref),
    .link_en       (link_en),
    .rbd           (rbd),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .head_data     (head_data),
    .full          (full),
    .buffer_req    (buffer_req),
    .block_lock    (block_lock),
    .mb_lock       (mb_lock),
    .pop           (pop),
    .read_valid    (read_valid),
    .read_tag      (read_tag),
    .read_data     (read_data),
    .link_up       (link_up),
    .link_up_pulse (link_up_pulse),
    .link_drop     (link_drop),
    .release_fail  (release_fail),
    .drop_cause    (drop_cause)
  );

  // STREAM
  rlm_stream u_stream (
    .clk          (core_clk),
    .rst_n        (core_rst_n_sync),
    .read_valid   (read_valid),
    .read_tag     (read_tag),
    .read_data    (read_data),
    .tap_valid    (tap_valid),
    .tap_beat     (tap_beat),
    .tap_data     (tap_data),
    .tap_mb_start (tap_mb_start),
    .dpd_valid    (dpd_valid),
    .dpd_mb_start (dpd_mb_start),
    .dpd_data     (dpd_data)
  );

endmodule
