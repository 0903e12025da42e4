// Request and acknowledge handshake that carries one register access from hclk to core_clk.
module rlm_bridge (
  // HOST SIDE
  input  logic        hclk,
  input  logic        hclk_rst_n,       // synchronized hclk reset
  input  logic        req_start,        // pulse, only while idle
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  output logic        idle,
  output logic        rsp_valid,        // pulse
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,       // synchronized core reset
  output logic        bus_valid,        // pulse
  output logic        bus_write,
  output logic [15:2] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done,         // pulse
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  // The request and acknowledge are levels that return to zero, so zero is
  // idle on both sides. The host in reset drops its request. The core in
  // reset copies the request into its acknowledge and sets the error flag
  // for a request it takes that way. After a reset of either side both levels
  // meet at zero, and no access is replayed or invented.

  // HOST REQUEST
  logic        host_req;
  logic        host_write;
  logic [15:2] host_addr;
  logic [31:0] host_wdata;
  logic        host_ack;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      host_req <= 1'b0;
    end else if (req_start) begin
      host_req <= 1'b1;
    end else if (host_ack) begin
      host_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (req_start) begin
      host_write <= req_write;
      host_addr  <= req_addr;
      host_wdata <= req_wdata;
    end
  end

  // HOST RESPONSE
  // The core holds its response flops from the acknowledge until the next
  // request, so they are sampled here once the synchronized acknowledge is high.
  logic        core_ack;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        response;

  rlm_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (core_ack),
    .q   (host_ack)
  );

  assign response = host_req & host_ack;

  always_ff @(posedge hclk) begin
    if (!hclk_rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= response;
    end
  end

  always_ff @(posedge hclk) begin
    if (response) begin
      rsp_error <= core_error;
      rsp_rdata <= core_rdata;
    end
  end

  assign idle = ~host_req & ~host_ack & ~rsp_valid;

  // CORE REQUEST
  logic core_req;
  logic begin_access;
  logic active;
  logic withdrawn;                      // host reset during the access
  logic finish;

  rlm_sync #(.WIDTH(1)) u_req_sync (
    .clk (core_clk),
    .d   (host_req),
    .q   (core_req)
  );

  assign begin_access = core_req & ~core_ack & ~active;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active    <= 1'b0;
      withdrawn <= 1'b0;
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= begin_access;
      if (begin_access) begin
        active <= 1'b1;
      end else if (bus_done) begin
        active <= 1'b0;
      end
      if (!active) begin
        withdrawn <= 1'b0;
      end else if (!core_req) begin
        withdrawn <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (begin_access) begin
      bus_write <= host_write;
      bus_addr  <= host_addr;
      bus_wdata <= host_wdata;
    end
  end

  // CORE ACKNOWLEDGE
  // An access whose request was dropped by a host reset finishes without an
  // acknowledge, because a later request may already be waiting behind it
  // and must not take its response.
  assign finish = active & bus_done & core_req & ~withdrawn;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= core_req;
    end else if (finish) begin
      core_ack <= 1'b1;
    end else if (!core_req) begin
      core_ack <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_req && !core_ack) begin
        core_error <= 1'b1;
      end
    end else if (finish) begin
      core_error <= bus_error;
      core_rdata <= bus_rdata;
    end
  end

endmodule
