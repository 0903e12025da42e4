// Lane receiver: block sync, descrambler and multiblock lock for one lane.
module rlm_lane_rx (
  input  logic        clk,            // lane_clkN
  input  logic        rst_n,          // lane reset, synchronized
  input  logic [65:0] lane_data,      // bit 0 received first
  output logic        wr_valid,       // one block for the buffer
  output logic        wr_tag,         // first block of a multiblock
  output logic [63:0] wr_data,        // descrambled payload
  output logic        block_lock,
  output logic        mb_lock
);

  // INPUT REGISTER AND WINDOW
  logic [65:0]  data_q;
  logic [65:0]  prev_q;
  logic [6:0]   shift;                // 0..65
  logic [131:0] pair;
  logic [65:0]  window_q;

  always_ff @(posedge clk) begin
    data_q <= lane_data;
    prev_q <= data_q;
  end

  assign pair = {data_q, prev_q};

  always_ff @(posedge clk) begin
    window_q <= 66'(pair >> shift);
  end

  // BLOCK LOCK
  logic       header_valid;
  logic       sync_bit;
  logic       skip_q;                 // window still aligned to the old shift
  logic [5:0] header_count;
  logic [4:0] invalid_count;
  logic       slip;
  logic       lock_lost;

  assign header_valid = window_q[1] ^ window_q[0];
  assign sync_bit = window_q[1];

  always_comb begin
    slip = 1'b0;
    lock_lost = 1'b0;
    if (!skip_q && !header_valid) begin
      if (!block_lock) begin
        slip = 1'b1;
      end else if (invalid_count == 5'd15) begin
        slip = 1'b1;
        lock_lost = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= 7'd0;
      skip_q <= 1'b0;
      header_count <= 6'd0;
      invalid_count <= 5'd0;
      block_lock <= 1'b0;
    end else begin
      skip_q <= slip;
      if (slip) begin
        shift <= (shift == 7'd65) ? 7'd0 : shift + 7'd1;
        header_count <= 6'd0;
        invalid_count <= 5'd0;
        block_lock <= 1'b0;
      end else if (!skip_q) begin
        header_count <= header_count + 6'd1;
        if (!block_lock) begin
          if (header_count == 6'd63) begin
            block_lock <= 1'b1;
            invalid_count <= 5'd0;
          end
        end else if (header_count == 6'd63) begin
          invalid_count <= 5'd0;
        end else if (!header_valid) begin
          invalid_count <= invalid_count + 5'd1;
        end
      end
    end
  end

  // DESCRAMBLER
  logic [63:0]  payload;
  logic [63:0]  payload_prev;
  logic [127:0] scrambled;
  logic [63:0]  descrambled;

  assign payload = window_q[65:2];
  assign scrambled = {payload, payload_prev};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      descrambled[i] = scrambled[64 + i] ^ scrambled[25 + i] ^ scrambled[6 + i];
    end
  end

  always_ff @(posedge clk) begin
    payload_prev <= payload;
  end

  // MULTIBLOCK LOCK
  logic [3:0] sync_history;           // previous four sync bits
  logic [4:0] position;               // block position in the multiblock
  logic       pilot;
  logic       have_first;
  logic       missed;

  assign pilot = (sync_history == 4'b0000) && sync_bit;

  always_ff @(posedge clk) begin
    sync_history <= {sync_history[2:0], sync_bit};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !block_lock || lock_lost) begin
      position <= 5'd0;
      have_first <= 1'b0;
      missed <= 1'b0;
      mb_lock <= 1'b0;
    end else if (!mb_lock) begin
      if (pilot) begin
        if (have_first && position == 5'd31) begin
          mb_lock <= 1'b1;
        end
        have_first <= 1'b1;
        missed <= 1'b0;
        position <= 5'd0;
      end else begin
        if (position == 5'd31) begin
          have_first <= 1'b0;
        end
        position <= position + 5'd1;
      end
    end else begin
      position <= position + 5'd1;
      if (position == 5'd31) begin
        if (pilot) begin
          missed <= 1'b0;
        end else if (missed) begin
          mb_lock <= 1'b0;
          have_first <= 1'b0;
          missed <= 1'b0;
        end else begin
          missed <= 1'b1;
        end
      end
    end
  end

  // BUFFER WRITE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= mb_lock && !lock_lost;
    end
  end

  always_ff @(posedge clk) begin
    wr_tag <= (position == 5'd0);
    wr_data <= descrambled;
  end

endmodule
