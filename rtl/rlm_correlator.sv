// Correlates reverse against conjugated forward samples over 512 lags.
module rlm_correlator #(
  parameter int LAG_LANES = 4          // 2 or 4
) (
  input  logic                  clk,                // correlator gated clock
  input  logic                  rst_n,

  // CONTROL
  input  logic                  go,                 // pulse, correlates one snapshot
  input  logic                  first_snapshot,     // sampled at go
  input  logic [3:0]            cap_blocks,         // N = 256 * (cap_blocks + 1)
  output logic                  correlate_done,     // pulse, after the last write

  // CAPTURE MEMORY READS
  output logic [7:0]            capture_read_enable,
  output logic [7:0][7:0]       capture_read_row,
  input  logic [7:0][127:0]     capture_read_data,

  // ACCUMULATOR READS WHILE IDLE
  input  logic                  acc_read_enable,
  input  logic [6:0]            acc_read_address,
  output logic                  acc_read_valid,     // three edges after the request
  output logic [383:0]          acc_read_data
);

  localparam int GROUPS     = 512 / LAG_LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LANE_BITS  = 96 * LAG_LANES;
  localparam int FILES_USED = LANE_BITS / 64;       // regfiles written by one group

  // LOOP COUNTERS
  logic                  running;
  logic                  clear_first;
  logic [11:0]           sample;
  logic [GROUP_BITS-1:0] group;
  logic [11:0]           last_sample;
  logic                  last_group;

  assign last_sample = {cap_blocks, 8'hFF};
  assign last_group  = group == GROUP_BITS'(GROUPS - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (go) begin
      running <= 1'b1;
    end else if (running && last_group && sample == last_sample) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (go) begin
      sample      <= '0;
      group       <= '0;
      clear_first <= first_snapshot;
    end else if (running) begin
      group <= group + 1'b1;
      if (last_group)
        sample <= sample + 12'd1;
    end
  end

  // FORWARD WORD ADDRESSES
  // Lags LAG_LANES*group + j need f[base - j], which lie in words base/4 and base/4 - 1.
  logic signed [12:0] base;
  logic signed [10:0] word_high;
  logic signed [10:0] word_low;

  assign base      = $signed({1'b0, sample}) - $signed(13'(LAG_LANES * group));
  assign word_high = base[12:2];
  assign word_low  = word_high - 11'sd1;

  // STAGE 1
  logic                  valid_1;
  logic                  last_1;
  logic                  clear_1;
  logic [7:0]            row_high_1;
  logic [7:0]            row_low_1;
  logic [1:0]            bank_high_1;
  logic                  zero_high_1;
  logic                  zero_low_1;
  logic [1:0]            offset_1;
  logic                  load_reverse_1;
  logic [9:0]            reverse_word_1;
  logic [1:0]            reverse_select_1;
  logic [GROUP_BITS-1:0] group_1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_1 <= 1'b0;
    else
      valid_1 <= running;
    last_1           <= last_group && sample == last_sample;
    clear_1          <= clear_first && sample == 12'd0;
    row_high_1       <= word_high[9:2];
    row_low_1        <= word_low[9:2];
    bank_high_1      <= word_high[1:0];
    zero_high_1      <= word_high < 0;
    zero_low_1       <= word_low < 0;
    offset_1         <= base[1:0];
    load_reverse_1   <= sample[1:0] == 2'd0 && group == '0;
    reverse_word_1   <= sample[11:2];
    reverse_select_1 <= sample[1:0];
    group_1          <= group;
  end

  // Banks 0-3 hold forward words, 4-7 reverse words, word w in bank w mod 4
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      capture_read_enable[bank] = valid_1
                               && ((bank[1:0] == bank_high_1 && !zero_high_1)
                               ||  (bank[1:0] == bank_high_1 - 2'd1 && !zero_low_1));
      capture_read_row[bank]    = (bank[1:0] == bank_high_1) ? row_high_1 : row_low_1;
      capture_read_enable[bank + 4] = valid_1 && load_reverse_1 && reverse_word_1[1:0] == bank[1:0];
      capture_read_row[bank + 4]    = reverse_word_1[9:2];
    end
  end

  // STAGES 2 AND 3, WHILE THE CAPTURE MEMORIES READ
  logic                  valid_2;
  logic                  valid_3;
  logic [1:0]            bank_high_2;
  logic [1:0]            bank_high_3;
  logic                  zero_high_2;
  logic                  zero_high_3;
  logic                  zero_low_2;
  logic                  zero_low_3;
  logic                  load_reverse_2;
  logic                  load_reverse_3;
  logic [1:0]            reverse_bank_2;
  logic [1:0]            reverse_bank_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
    bank_high_2    <= bank_high_1;
    bank_high_3    <= bank_high_2;
    zero_high_2    <= zero_high_1;
    zero_high_3    <= zero_high_2;
    zero_low_2     <= zero_low_1;
    zero_low_3     <= zero_low_2;
    load_reverse_2 <= load_reverse_1;
    load_reverse_3 <= load_reverse_2;
    reverse_bank_2 <= reverse_word_1[1:0];
    reverse_bank_3 <= reverse_bank_2;
  end

  // Fields that are not needed until stage 4 or later
  logic [2:1]                 last_pipe;
  logic [2:1]                 clear_pipe;
  logic [2:1][1:0]            offset_pipe;
  logic [2:1][1:0]            reverse_select_pipe;
  logic [2:1][GROUP_BITS-1:0] group_pipe;

  always_ff @(posedge clk) begin
    last_pipe           <= {last_pipe[1], last_1};
    clear_pipe          <= {clear_pipe[1], clear_1};
    offset_pipe         <= {offset_pipe[1], offset_1};
    reverse_select_pipe <= {reverse_select_pipe[1], reverse_select_1};
    group_pipe          <= {group_pipe[1], group_1};
  end

  // STAGE 4, CAPTURE DATA REGISTERS
  logic                  valid_4;
  logic                  last_4;
  logic                  clear_4;
  logic [1:0]            offset_4;
  logic [1:0]            reverse_select_4;
  logic [GROUP_BITS-1:0] group_4;
  logic [127:0]          word_high_4;
  logic [127:0]          word_low_4;
  logic [127:0]          reverse_4;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
    last_4           <= last_pipe[2];
    clear_4          <= clear_pipe[2];
    offset_4         <= offset_pipe[2];
    reverse_select_4 <= reverse_select_pipe[2];
    group_4          <= group_pipe[2];
    word_high_4      <= zero_high_3 ? '0 : capture_read_data[bank_high_3];
    word_low_4       <= zero_low_3 ? '0 : capture_read_data[bank_high_3 - 2'd1];
    if (valid_3 && load_reverse_3)
      reverse_4 <= capture_read_data[reverse_bank_3 + 3'd4];
  end

  // STAGE 5, ALIGN AND ROUND
  // window[4 + p] is sample p of the newer word, window[p] sample p of the older one
  logic [7:0][31:0]          window;
  logic [31:0]               reverse_sample;
  logic [LAG_LANES-1:0][31:0] forward_sample;
  logic signed [11:0]        forward_re_rounded [LAG_LANES];
  logic signed [11:0]        forward_im_rounded [LAG_LANES];
  logic signed [11:0]        reverse_re_rounded;
  logic signed [11:0]        reverse_im_rounded;

  assign window         = {word_high_4, word_low_4};
  assign reverse_sample = reverse_4[32*reverse_select_4 +: 32];

  for (genvar lane = 0; lane < LAG_LANES; lane++) begin : g_align
    assign forward_sample[lane] = window[3'd4 + 3'(offset_4) - 3'(lane)];

    rlm_round_sat u_round_re (
      .value_in  (forward_sample[lane][15:0]),
      .value_out (forward_re_rounded[lane])
    );

    rlm_round_sat u_round_im (
      .value_in  (forward_sample[lane][31:16]),
      .value_out (forward_im_rounded[lane])
    );
  end

  rlm_round_sat u_round_reverse_re (
    .value_in  (reverse_sample[15:0]),
    .value_out (reverse_re_rounded)
  );

  rlm_round_sat u_round_reverse_im (
    .value_in  (reverse_sample[31:16]),
    .value_out (reverse_im_rounded)
  );

  logic                  valid_5;
  logic                  last_5;
  logic                  clear_5;
  logic [GROUP_BITS-1:0] group_5;
  logic signed [11:0]    forward_re_5 [LAG_LANES];
  logic signed [11:0]    forward_im_5 [LAG_LANES];
  logic signed [11:0]    reverse_re_5;
  logic signed [11:0]    reverse_im_5;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;
    last_5       <= last_4;
    clear_5      <= clear_4;
    group_5      <= group_4;
    forward_re_5 <= forward_re_rounded;
    forward_im_5 <= forward_im_rounded;
    reverse_re_5 <= reverse_re_rounded;
    reverse_im_5 <= reverse_im_rounded;
  end

  // STAGES 6 TO 8, ACCUMULATOR READ ALONGSIDE THE MULTIPLY
  // Group g uses word g of the regfiles with four lanes, and half g[0] of word g/2 with two.
  logic [6:0]            acc_word_5;
  logic                  read_enable_6;
  logic [6:0]            read_address_6;
  logic                  read_pending_7;
  logic [383:0]          read_word;
  logic [383:0]          read_word_8;
  logic [8:6]            valid_pipe;
  logic [8:6]            last_pipe_late;
  logic [8:6]            clear_pipe_late;
  logic [8:6][GROUP_BITS-1:0] group_pipe_late;

  assign acc_word_5 = 7'(group_5 >> (GROUP_BITS - 7));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_6  <= 1'b0;
      read_pending_7 <= 1'b0;
      acc_read_valid <= 1'b0;
      valid_pipe     <= '0;
    end else begin
      read_enable_6  <= valid_5 || acc_read_enable;
      read_pending_7 <= read_enable_6;
      acc_read_valid <= read_pending_7;
      valid_pipe     <= {valid_pipe[7:6], valid_5};
    end
    read_address_6  <= valid_5 ? acc_word_5 : acc_read_address;
    last_pipe_late  <= {last_pipe_late[7:6], last_5};
    clear_pipe_late <= {clear_pipe_late[7:6], clear_5};
    group_pipe_late <= {group_pipe_late[7:6], group_5};
    if (read_pending_7)
      read_word_8 <= read_word;
  end

  assign acc_read_data = read_word_8;

  // LANES
  logic [LANE_BITS-1:0] acc_old_8;
  logic [LANE_BITS-1:0] acc_new_9;

  if (LAG_LANES == 4) begin : g_full_word
    assign acc_old_8 = read_word_8;
  end else begin : g_half_word
    assign acc_old_8 = group_pipe_late[8][0] ? read_word_8[383:192] : read_word_8[191:0];
  end

  for (genvar lane = 0; lane < LAG_LANES; lane++) begin : g_lane
    rlm_lag_lane u_lane (
      .clk        (clk),
      .forward_re (forward_re_5[lane]),
      .forward_im (forward_im_5[lane]),
      .reverse_re (reverse_re_5),
      .reverse_im (reverse_im_5),
      .acc_old    (acc_old_8[96*lane +: 96]),
      .acc_clear  (clear_pipe_late[8]),
      .acc_new    (acc_new_9[96*lane +: 96])
    );
  end

  // STAGE 9, WRITE BACK
  logic                  valid_9;
  logic                  last_9;
  logic [GROUP_BITS-1:0] group_9;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_9        <= 1'b0;
      correlate_done <= 1'b0;
    end else begin
      valid_9        <= valid_pipe[8];
      correlate_done <= valid_9 && last_9;
    end
    last_9  <= last_pipe_late[8];
    group_9 <= group_pipe_late[8];
  end

  // ACCUMULATOR REGFILES
  for (genvar file = 0; file < 6; file++) begin : g_file
    logic write_enable;

    if (LAG_LANES == 4) begin : g_all
      assign write_enable = valid_9;
    end else begin : g_half
      assign write_enable = valid_9 && group_9[0] == (file >= 3);
    end

    rlm_sram_acc u_sram (
      .clk           (clk),
      .read_enable   (read_enable_6),
      .read_address  (read_address_6),
      .read_data     (read_word[64*file +: 64]),
      .write_enable  (write_enable),
      .write_address (7'(group_9 >> (GROUP_BITS - 7))),
      .write_data    (acc_new_9[64*(file % FILES_USED) +: 64])
    );
  end

endmodule
