// Writes the tapped stream into the eight capture memories and serves their reads.
module rlm_capture (
  input  logic                  clk,             // capture gated clock
  input  logic                  rst_n,

  // CONTROL
  input  logic                  go,              // pulse, starts one snapshot
  input  logic [3:0]            cap_blocks,      // N = 256 * (cap_blocks + 1)
  input  logic                  link_up,
  input  logic                  link_drop,
  output logic                  capture_done,    // pulse

  // STREAM TAP
  input  logic                  tap_valid,
  input  logic                  tap_beat,
  input  logic [127:0]          tap_data,

  // WRITTEN WORDS, FOR THE POWER UNIT
  output logic                  word_valid,
  output logic                  word_beat,
  output logic [127:0]          word_data,

  // READ PORT, BANKS 0-3 FORWARD AND 4-7 REVERSE
  input  logic [7:0]            read_enable,
  input  logic [7:0][7:0]       read_row,
  output logic [7:0][127:0]     read_data        // two edges after the request
);

  logic         running;
  logic         forward_written;
  logic [9:0]   word_index;
  logic [9:0]   last_word;
  logic         take_forward;
  logic         take_reverse;
  logic [7:0]   write_strobe;

  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [7:0][7:0] bank_row;
  logic [127:0] write_data;

  // WORD COUNT
  assign last_word    = {cap_blocks, 6'h3F};
  assign take_forward = running && link_up && tap_valid && !tap_beat;
  assign take_reverse = running && link_up && tap_valid && tap_beat && forward_written;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_strobe[bank]     = take_forward && word_index[1:0] == bank[1:0];
      write_strobe[bank + 4] = take_reverse && word_index[1:0] == bank[1:0];
    end
  end

  // A link drop takes priority over go, so an aborted sequence never starts a capture.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running         <= 1'b0;
      forward_written <= 1'b0;
      capture_done    <= 1'b0;
    end else begin
      capture_done <= 1'b0;
      if (link_drop) begin
        running         <= 1'b0;
        forward_written <= 1'b0;
      end else if (go) begin
        running         <= 1'b1;
        forward_written <= 1'b0;
      end else if (take_forward) begin
        forward_written <= 1'b1;
      end else if (take_reverse) begin
        forward_written <= 1'b0;
        if (word_index == last_word) begin
          running      <= 1'b0;
          capture_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (go)
      word_index <= '0;
    else if (take_reverse)
      word_index <= word_index + 10'd1;
  end

  // MACRO INPUT REGISTERS
  // Capture and reads never overlap, so the write strobes simply win.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
    end else begin
      bank_write  <= write_strobe;
      bank_enable <= write_strobe | read_enable;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_row[bank] <= (take_forward || take_reverse) ? word_index[9:2] : read_row[bank];
    end
    if (take_forward || take_reverse)
      write_data <= tap_data;
  end

  // MEMORIES
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    rlm_sram_capture u_sram (
      .clk          (clk),
      .chip_enable  (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_row[bank]),
      .write_data   (write_data),
      .read_data    (read_data[bank])
    );
  end

  // POWER FEED
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= take_forward || take_reverse;
  end

  assign word_beat = |bank_write[7:4];
  assign word_data = write_data;

endmodule
