// Shanxi-RLM top level: link, compute engine and the AHB register path.
module shanxi_rlm #(
  parameter int LAG_LANES = 4             // 2 or 4
) (
  // LANES
  input  logic         lane_clk0,
  input  logic         lane_rst_n0,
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

  // SYSREF AND DPD STREAM
  input  logic         sysref,
  output logic         dpd_valid,
  output logic         dpd_mb_start,
  output logic [127:0] dpd_data,

  // CORE CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // AHB
  input  logic         hclk,
  // The AHB address phase takes hresetn as a synchronous reset, and only the
  // reset synchronizer takes it asynchronously.
  // verilator lint_off SYNCASYNCNET
  input  logic         hresetn,
  // verilator lint_on SYNCASYNCNET
  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  output logic         irq,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,           // chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_rst_n_sync;
  logic hclk_rst_n;

  rlm_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  rlm_reset_sync u_hclk_reset (
    .clk        (hclk),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst_n_sync (hclk_rst_n)
  );

  // LINK
  logic         tap_valid;
  logic         tap_beat;
  logic [127:0] tap_data;
  logic         tap_mb_start;
  logic         link_en;
  logic [9:0]   rbd;
  logic         link_up;
  logic         link_up_pulse;
  logic         link_drop;
  logic         release_fail;
  logic [16:0]  drop_cause;
  logic [3:0]   block_lock;
  logic [3:0]   mb_lock;
  logic [3:0]   lane_overflow;

  rlm_link u_link (
    .lane_clk0       (lane_clk0),
    .lane_rst_n0     (lane_rst_n0),
    .lane_data0      (lane_data0),
    .lane_clk1       (lane_clk1),
    .lane_rst_n1     (lane_rst_n1),
    .lane_data1      (lane_data1),
    .lane_clk2       (lane_clk2),
    .lane_rst_n2     (lane_rst_n2),
    .lane_data2      (lane_data2),
    .lane_clk3       (lane_clk3),
    .lane_rst_n3     (lane_rst_n3),
    .lane_data3      (lane_data3),
    .core_clk        (core_clk),
    .core_rst_n_sync (core_rst_n_sync),
    .test_mode       (test_mode),
    .sysref          (sysref),
    .dpd_valid       (dpd_valid),
    .dpd_mb_start    (dpd_mb_start),
    .dpd_data        (dpd_data),
    .tap_valid       (tap_valid),
    .tap_beat        (tap_beat),
    .tap_data        (tap_data),
    .tap_mb_start    (tap_mb_start),
    .link_en         (link_en),
    .rbd             (rbd),
    .link_up         (link_up),
    .link_up_pulse   (link_up_pulse),
    .link_drop       (link_drop),
    .release_fail    (release_fail),
    .drop_cause      (drop_cause),
    .block_lock      (block_lock),
    .mb_lock         (mb_lock),
    .lane_overflow   (lane_overflow)
  );

  // COMPUTE
  logic              start;
  logic [3:0]        cap_blocks;
  logic [7:0]        snapshots_m1;
  logic              busy;
  logic              engine_done;
  logic              engine_abort;
  logic [1:0]        phase;
  logic [7:0]        snapshot_index;
  logic [47:0]       power_fwd;
  logic [47:0]       power_rev;
  logic [3:0][8:0]   peak_lag;
  logic [3:0][47:0]  peak_mag;
  logic              mem_req;
  logic              mem_sel;
  logic [12:0]       mem_addr;
  logic              mem_ack;
  logic [31:0]       mem_rdata;

  rlm_compute #(
    .LAG_LANES (LAG_LANES)
  ) u_compute (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_sync),
    .scan_en        (scan_en),
    .tap_valid      (tap_valid),
    .tap_beat       (tap_beat),
    .tap_data       (tap_data),
    .tap_mb_start   (tap_mb_start),
    .link_up        (link_up),
    .link_drop      (link_drop),
    .start          (start),
    .cap_blocks     (cap_blocks),
    .snapshots_m1   (snapshots_m1),
    .busy           (busy),
    .done           (engine_done),
    .aborted        (engine_abort),
    .phase          (phase),
    .snapshot_index (snapshot_index),
    .power_fwd      (power_fwd),
    .power_rev      (power_rev),
    .peak_lag       (peak_lag),
    .peak_mag       (peak_mag),
    .mem_req        (mem_req),
    .mem_sel        (mem_sel),
    .mem_addr       (mem_addr),
    .mem_ack        (mem_ack),
    .mem_rdata      (mem_rdata)
  );

  // AHB SLAVE
  logic        req_start;
  logic        req_write;
  logic [15:2] req_addr;
  logic [31:0] req_wdata;
  logic        bridge_idle;
  logic        rsp_valid;
  logic        rsp_error;
  logic [31:0] rsp_rdata;
  logic        irq_core;
  logic        irq_sync;

  rlm_ahb_slave u_ahb_slave (
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hclk_rst_n  (hclk_rst_n),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .req_start   (req_start),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .bridge_idle (bridge_idle),
    .rsp_valid   (rsp_valid),
    .rsp_error   (rsp_error),
    .rsp_rdata   (rsp_rdata),
    .irq_sync    (irq_sync),
    .irq         (irq)
  );

  // BRIDGE
  logic        bus_valid;
  logic        bus_write;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;

  rlm_bridge u_bridge (
    .hclk       (hclk),
    .hclk_rst_n (hclk_rst_n),
    .req_start  (req_start),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .idle       (bridge_idle),
    .rsp_valid  (rsp_valid),
    .rsp_error  (rsp_error),
    .rsp_rdata  (rsp_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n_sync),
    .bus_valid  (bus_valid),
    .bus_write  (bus_write),
    .bus_addr   (bus_addr),
    .bus_wdata  (bus_wdata),
    .bus_done   (bus_done),
    .bus_error  (bus_error),
    .bus_rdata  (bus_rdata)
  );

  // REGISTERS
  rlm_regs u_regs (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n_sync),
    .bus_valid      (bus_valid),
    .bus_write      (bus_write),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_done       (bus_done),
    .bus_error      (bus_error),
    .bus_rdata      (bus_rdata),
    .link_en        (link_en),
    .rbd            (rbd),
    .link_up        (link_up),
    .link_up_pulse  (link_up_pulse),
    .link_drop      (link_drop),
    .release_fail   (release_fail),
    .drop_cause     (drop_cause),
    .block_lock     (block_lock),
    .mb_lock        (mb_lock),
    .lane_overflow  (lane_overflow),
    .start          (start),
    .cap_blocks     (cap_blocks),
    .snapshots_m1   (snapshots_m1),
    .busy           (busy),
    .engine_done    (engine_done),
    .engine_abort   (engine_abort),
    .phase          (phase),
    .snapshot_index (snapshot_index),
    .power_fwd      (power_fwd),
    .power_rev      (power_rev),
    .peak_lag       (peak_lag),
    .peak_mag       (peak_mag),
    .mem_req        (mem_req),
    .mem_sel        (mem_sel),
    .mem_addr       (mem_addr),
    .mem_ack        (mem_ack),
    .mem_rdata      (mem_rdata),
    .irq            (irq_core)
  );

  // INTERRUPT CROSSING
  rlm_sync #(.WIDTH(1)) u_irq_sync (
    .clk (hclk),
    .d   (irq_core),
    .q   (irq_sync)
  );

  // SCAN
  assign scan_out = '0;

endmodule
