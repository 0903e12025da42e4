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

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] CAPTURE   = 2'd1;
  localparam logic [1:0] CORRELATE = 2'd2;
  localparam logic [1:0] PEAK      = 2'd3;

  logic capture_clk;
  logic correlator_clk;
  logic capture_done;
  logic correlate_done;
  logic peak_done;
  logic window_ack;
  logic [31:0] window_data;

  // SEQUENCER, UNGATED
  // A go pulse is raised together with the phase that opens its clock gate, so the
  // gated unit always sees it on its next edge.
  logic       active;
  logic [1:0] phase_state;
  logic [7:0] snapshot_last;
  logic [3:0] blocks;
  logic       capture_go;
  logic       correlate_go;
  logic       peak_go;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      active         <= 1'b0;
      phase_state    <= IDLE;
      snapshot_index <= '0;
      snapshot_last  <= '0;
      blocks         <= '0;
      capture_go     <= 1'b0;
      correlate_go   <= 1'b0;
      peak_go        <= 1'b0;
      done           <= 1'b0;
      aborted        <= 1'b0;
    end else begin
      capture_go   <= 1'b0;
      correlate_go <= 1'b0;
      peak_go      <= 1'b0;
      done         <= 1'b0;
      aborted      <= 1'b0;
      if (!active) begin
        if (start) begin
          active         <= 1'b1;
          phase_state    <= CAPTURE;
          snapshot_index <= '0;
          snapshot_last  <= snapshots_m1;
          blocks         <= cap_blocks;
          capture_go     <= 1'b1;
        end
      end else begin
        case (phase_state)
          CAPTURE: begin
            if (link_drop) begin
              active      <= 1'b0;
              phase_state <= IDLE;
              aborted     <= 1'b1;
            end else if (capture_done) begin
              phase_state  <= CORRELATE;
              correlate_go <= 1'b1;
            end
          end
          CORRELATE: begin
            if (correlate_done && snapshot_index == snapshot_last) begin
              phase_state <= PEAK;
              peak_go     <= 1'b1;
            end else if (correlate_done) begin
              snapshot_index <= snapshot_index + 8'd1;
              phase_state    <= CAPTURE;
              capture_go     <= 1'b1;
            end
          end
          PEAK: begin
            if (peak_done) begin
              active      <= 1'b0;
              phase_state <= IDLE;
              done        <= 1'b1;
            end
          end
          default: begin
            active      <= 1'b0;
            phase_state <= IDLE;
          end
        endcase
      end
    end
  end

  assign busy  = active;
  assign phase = phase_state;

  // MEMORY WINDOW, UNGATED
  // A request while busy is acknowledged at once and never reaches the memories. Its
  // read data is the last window word, which the register block discards.
  logic        window_pending;
  logic        window_launch;
  logic        window_select;
  logic [12:0] window_address;
  logic        busy_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_pending <= 1'b0;
      window_launch  <= 1'b0;
      busy_ack       <= 1'b0;
    end else begin
      window_launch <= 1'b0;
      busy_ack      <= 1'b0;
      if (mem_req && !window_pending && active) begin
        busy_ack <= 1'b1;
      end else if (mem_req && !window_pending) begin
        window_pending <= 1'b1;
        window_launch  <= 1'b1;
      end else if (window_ack) begin
        window_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (mem_req && !window_pending) begin
      window_select  <= mem_sel;
      window_address <= mem_addr;
    end
  end

  assign mem_ack   = window_ack || busy_ack;
  assign mem_rdata = window_data;

  // CLOCK GATES
  // Both stay open through the reset, so every gated flop sees its synchronous reset.
  logic capture_enable;
  logic correlator_enable;

  assign capture_enable    = !core_rst_n || window_pending
                          || (active && (phase_state == CAPTURE || phase_state == CORRELATE));
  assign correlator_enable = !core_rst_n || window_pending
                          || (active && (phase_state == CORRELATE || phase_state == PEAK));

  rlm_clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  rlm_clock_gate u_correlator_gate (
    .clk         (core_clk),
    .enable      (correlator_enable),
    .test_enable (scan_en),
    .gated_clk   (correlator_clk)
  );

  // CAPTURE AND POWER
  logic [7:0]        capture_read_enable;
  logic [7:0][7:0]   capture_read_row;
  logic [7:0]        correlator_read_enable;
  logic [7:0][7:0]   correlator_read_row;
  logic [7:0][127:0] capture_read_data;
  logic              word_valid;
  logic              word_beat;
  logic [127:0]      word_data;
  logic              window_capture_read;

  assign window_capture_read = window_launch && !window_select;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      capture_read_enable[bank] = correlator_read_enable[bank]
                               || (window_capture_read && window_address[12:10] == bank[2:0]);
      capture_read_row[bank]    = window_capture_read ? window_address[9:2] : correlator_read_row[bank];
    end
  end

  rlm_capture u_capture (
    .clk          (capture_clk),
    .rst_n        (core_rst_n),
    .go           (capture_go),
    .cap_blocks   (blocks),
    .link_up      (link_up),
    .link_drop    (link_drop),
    .capture_done (capture_done),
    .tap_valid    (tap_valid),
    .tap_beat     (tap_beat),
    .tap_data     (tap_data),
    .word_valid   (word_valid),
    .word_beat    (word_beat),
    .word_data    (word_data),
    .read_enable  (capture_read_enable),
    .read_row     (capture_read_row),
    .read_data    (capture_read_data)
  );

  rlm_power u_power (
    .clk        (capture_clk),
    .rst_n      (core_rst_n),
    .clear      (capture_go && snapshot_index == 8'd0),
    .word_valid (word_valid),
    .word_beat  (word_beat),
    .word_data  (word_data),
    .power_fwd  (power_fwd),
    .power_rev  (power_rev)
  );

  // CORRELATOR AND PEAK
  logic         acc_read_enable;
  logic [6:0]   acc_read_address;
  logic         acc_read_valid;
  logic [383:0] acc_read_data;
  logic         peak_read_enable;
  logic [6:0]   peak_read_address;
  logic         window_acc_read;

  assign window_acc_read  = window_launch && window_select;
  assign acc_read_enable  = peak_read_enable || window_acc_read;
  assign acc_read_address = window_acc_read ? window_address[10:4] : peak_read_address;

  rlm_correlator #(
    .LAG_LANES (LAG_LANES)
  ) u_correlator (
    .clk                 (correlator_clk),
    .rst_n               (core_rst_n),
    .go                  (correlate_go),
    .first_snapshot      (snapshot_index == 8'd0),
    .cap_blocks          (blocks),
    .correlate_done      (correlate_done),
    .capture_read_enable (correlator_read_enable),
    .capture_read_row    (correlator_read_row),
    .capture_read_data   (capture_read_data),
    .acc_read_enable     (acc_read_enable),
    .acc_read_address    (acc_read_address),
    .acc_read_valid      (acc_read_valid),
    .acc_read_data       (acc_read_data)
  );

  rlm_peak u_peak (
    .clk              (correlator_clk),
    .rst_n            (core_rst_n),
    .go               (peak_go),
    .peak_done        (peak_done),
    .acc_read_enable  (peak_read_enable),
    .acc_read_address (peak_read_address),
    .acc_read_data    (acc_read_data),
    .peak_lag         (peak_lag),
    .peak_mag         (peak_mag)
  );

  // WINDOW READ DATA, CORRELATOR CLOCK
  // Capture words arrive two edges after the launch, accumulator words three.
  logic [1:0]  window_stage;
  logic [95:0] window_lag;
  logic [31:0] window_capture_word;
  logic [31:0] window_acc_word;

  always_ff @(posedge correlator_clk) begin
    if (!core_rst_n) begin
      window_stage <= '0;
      window_ack   <= 1'b0;
    end else begin
      window_stage <= {window_stage[0], window_launch};
      window_ack   <= (window_stage[1] && !window_select) || (acc_read_valid && window_select && window_pending);
    end
  end

  assign window_capture_word = capture_read_data[window_address[12:10]][32*window_address[1:0] +: 32];
  assign window_lag          = acc_read_data[96*window_address[3:2] +: 96];

  always_comb begin
    case (window_address[1:0])
      2'd0:    window_acc_word = window_lag[31:0];
      2'd1:    window_acc_word = {{16{window_lag[47]}}, window_lag[47:32]};
      2'd2:    window_acc_word = window_lag[79:48];
      default: window_acc_word = {{16{window_lag[95]}}, window_lag[95:80]};
    endcase
  end

  always_ff @(posedge correlator_clk) begin
    if (window_stage[1] && !window_select)
      window_data <= window_capture_word;
    else if (acc_read_valid && window_select && window_pending)
      window_data <= window_acc_word;
  end

endmodule
