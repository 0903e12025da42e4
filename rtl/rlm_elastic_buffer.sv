// Elastic buffer: eight blocks from one lane, read in the core domain.
module rlm_elastic_buffer (
  // LANE SIDE
  input  logic        lane_clk,
  input  logic        lane_req,       // buffer reset request in lane_clk
  input  logic        wr_valid,
  input  logic        wr_tag,
  input  logic [63:0] wr_data,
  output logic        lane_overflow,  // sticky until the next buffer reset

  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_req,       // buffer reset request in core_clk
  output logic        core_req_q,     // the same, registered, for the reader
  input  logic        link_up,        // core register, synchronized here
  input  logic        pop,            // only while head_valid
  output logic        head_valid,
  output logic        head_tag,
  output logic [63:0] head_data,
  output logic        full            // eight or more words, one cycle late
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // ENTRIES
  logic [64:0] entry [8];             // {tag, data}, lane-domain flops

  // POINTERS AND REQUESTS
  logic [3:0] wr_ptr;
  logic [3:0] wr_gray;                // drives the core synchronizer directly
  logic [3:0] rd_ptr;
  logic [3:0] rd_gray;                // drives the lane synchronizer directly
  logic       lane_req_q;
  logic [3:0] wr_gray_core;
  logic [3:0] rd_gray_lane;
  logic       lane_req_core;
  logic       core_req_lane;
  logic       released;

  rlm_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  rlm_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk (lane_clk),
    .d   (rd_gray),
    .q   (rd_gray_lane)
  );

  rlm_sync #(.WIDTH(1)) u_lane_req_sync (
    .clk (core_clk),
    .d   (lane_req_q),
    .q   (lane_req_core)
  );

  rlm_sync #(.WIDTH(2)) u_core_to_lane_sync (
    .clk (lane_clk),
    .d   ({core_req_q, link_up}),
    .q   ({core_req_lane, released})
  );

  // LANE SIDE WRITE
  // Overflow is judged at a write, on the pointer before it. The read pointer
  // seen here runs up to three words behind the reader, so only a fill of
  // eleven or more is certainly an overwrite of an unread word.
  logic [3:0] lane_fill;

  assign lane_fill = wr_ptr - from_gray(rd_gray_lane);

  always_ff @(posedge lane_clk) begin
    lane_req_q <= lane_req;
  end

  // The pointer stays frozen until the core side is seen in reset, so the
  // reader never sees it jump while it is still running.
  always_ff @(posedge lane_clk) begin
    if (lane_req) begin
      if (core_req_lane) begin
        wr_ptr <= 4'd0;
        wr_gray <= 4'd0;
      end
      lane_overflow <= 1'b0;
    end else begin
      if (wr_valid) begin
        wr_ptr <= wr_ptr + 4'd1;
        wr_gray <= to_gray(wr_ptr + 4'd1);
        if (released && lane_fill >= 4'd11) begin
          lane_overflow <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!lane_req && wr_valid) begin
      entry[wr_ptr[2:0]] <= {wr_tag, wr_data};
    end
  end

  // CORE SIDE READ
  logic [3:0] fill;
  logic       load;

  assign fill = from_gray(wr_gray_core) - rd_ptr;
  // The Gray pointers differ whenever the buffer holds a word.
  assign load = !core_req_q && !head_valid && (wr_gray_core != rd_gray);

  always_ff @(posedge core_clk) begin
    core_req_q <= core_req;
  end

  always_ff @(posedge core_clk) begin
    if (core_req_q) begin
      if (lane_req_core) begin
        rd_ptr <= 4'd0;
        rd_gray <= 4'd0;
      end
      head_valid <= 1'b0;
      full <= 1'b0;
    end else begin
      if (pop) begin
        rd_ptr <= rd_ptr + 4'd1;
        rd_gray <= to_gray(rd_ptr + 4'd1);
        head_valid <= 1'b0;
      end else if (load) begin
        head_valid <= 1'b1;
      end
      full <= (fill >= 4'd8);
    end
  end

  // An entry is sampled once, when the synchronized write pointer first
  // covers it, and then held here until popped. Sampling it again could
  // catch the writer lapping the entry.
  always_ff @(posedge core_clk) begin
    if (load) begin
      {head_tag, head_data} <= entry[rd_ptr[2:0]];
    end
  end

endmodule
