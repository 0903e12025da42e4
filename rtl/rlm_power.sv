// Forward and reverse power sums over the captured samples.
module rlm_power (
  input  logic         clk,             // capture gated clock
  input  logic         rst_n,
  input  logic         clear,           // pulse at the start of a sequence

  input  logic         word_valid,
  input  logic         word_beat,       // 0 forward, 1 reverse
  input  logic [127:0] word_data,

  output logic [47:0]  power_fwd,
  output logic [47:0]  power_rev
);

  // Components are numbered 2j for I and 2j+1 for Q of sample j
  logic [3:0]               valid_pipe;
  logic [3:0]               beat_pipe;
  logic [7:0][11:0]         component;
  logic signed [11:0]       component_rounded [8];
  logic signed [17:0]       partial_high [8];
  logic signed [17:0]       partial_low [8];
  logic [22:0]              square [8];
  logic [25:0]              word_sum;
  logic [25:0]              square_total;

  // VALID AND BEAT
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      valid_pipe <= '0;
    else
      valid_pipe <= {valid_pipe[2:0], word_valid};
    beat_pipe <= {beat_pipe[2:0], word_beat};
  end

  // ROUND TO Q1.11
  for (genvar index = 0; index < 8; index++) begin : g_round
    rlm_round_sat u_round (
      .value_in  (word_data[16*index +: 16]),
      .value_out (component_rounded[index])
    );
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++)
      component[index] <= component_rounded[index];
  end

  // SQUARE, TWO STAGES
  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++) begin
      partial_high[index] <= $signed(component[index]) * $signed(component[index][11:6]);
      partial_low[index]  <= $signed(component[index]) * $signed({1'b0, component[index][5:0]});
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 8; index++)
      square[index] <= 23'($signed({partial_high[index], 6'b0}) + 24'(partial_low[index]));
  end

  // SUM OF THE WORD
  always_comb begin
    square_total = '0;
    for (int index = 0; index < 8; index++)
      square_total = square_total + 26'(square[index]);
  end

  always_ff @(posedge clk)
    word_sum <= square_total;

  // ACCUMULATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      power_fwd <= '0;
      power_rev <= '0;
    end else if (valid_pipe[3]) begin
      if (beat_pipe[3])
        power_rev <= power_rev + 48'(word_sum);
      else
        power_fwd <= power_fwd + 48'(word_sum);
    end
  end

endmodule
