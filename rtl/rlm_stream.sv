// Stream: splits each 256-bit read into two beats and carries them east.
module rlm_stream (
  input  logic         clk,            // core_clk
  input  logic         rst_n,          // core reset, synchronized
  input  logic         read_valid,
  input  logic         read_tag,
  input  logic [255:0] read_data,      // {lane3, lane2, lane1, lane0}

  // CAPTURE TAP
  output logic         tap_valid,
  output logic         tap_beat,
  output logic [127:0] tap_data,
  output logic         tap_mb_start,

  // EAST OUTPUT REGISTER
  output logic         dpd_valid,
  output logic         dpd_mb_start,
  output logic [127:0] dpd_data
);

  // SPLIT REGISTER
  logic         split_valid;
  logic [127:0] split_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    split_data <= read_data[255:128];
  end

  // MID-DIE REGISTER
  // Reads are at least two cycles apart, so beat 1 never meets a new beat 0.
  logic         mid_valid;
  logic         mid_beat;
  logic         mid_mb_start;
  logic [127:0] mid_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_valid <= 1'b0;
      mid_beat <= 1'b0;
      mid_mb_start <= 1'b0;
    end else begin
      mid_valid <= read_valid || split_valid;
      mid_beat <= split_valid;
      mid_mb_start <= read_valid && read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      mid_data <= read_data[127:0];
    end else if (split_valid) begin
      mid_data <= split_data;
    end
  end

  assign tap_valid = mid_valid;
  assign tap_beat = mid_beat;
  assign tap_data = mid_data;
  assign tap_mb_start = mid_mb_start;

  // EAST PIPELINE REGISTER
  logic         east_valid;
  logic         east_mb_start;
  logic [127:0] east_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid <= 1'b0;
      east_mb_start <= 1'b0;
    end else begin
      east_valid <= mid_valid;
      east_mb_start <= mid_mb_start;
    end
  end

  always_ff @(posedge clk) begin
    east_data <= mid_data;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dpd_valid <= 1'b0;
      dpd_mb_start <= 1'b0;
    end else begin
      dpd_valid <= east_valid;
      dpd_mb_start <= east_mb_start;
    end
  end

  always_ff @(posedge clk) begin
    dpd_data <= east_data;
  end

endmodule
