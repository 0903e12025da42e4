// One complex multiply-accumulate lane of the correlator.
module rlm_lag_lane (
  input  logic               clk,
  input  logic signed [11:0] forward_re,     // Q1.11, one stage before the multiply
  input  logic signed [11:0] forward_im,
  input  logic signed [11:0] reverse_re,
  input  logic signed [11:0] reverse_im,
  input  logic [95:0]        acc_old,        // {im, re}, aligned with the complex sum
  input  logic               acc_clear,      // add to zero instead of acc_old
  output logic [95:0]        acc_new         // {im, re}
);

  // Products 0-3 are rr*fr, ri*fi, ri*fr, rr*fi
  logic signed [11:0] multiplicand [4];
  logic signed [11:0] multiplier [4];
  logic signed [17:0] partial_high [4];
  logic signed [17:0] partial_low [4];
  logic signed [23:0] product [4];
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;

  assign multiplicand[0] = reverse_re;
  assign multiplier[0]   = forward_re;
  assign multiplicand[1] = reverse_im;
  assign multiplier[1]   = forward_im;
  assign multiplicand[2] = reverse_im;
  assign multiplier[2]   = forward_re;
  assign multiplicand[3] = reverse_re;
  assign multiplier[3]   = forward_im;

  // MULTIPLY, SPLIT OVER TWO STAGES
  // The multiplier is cut into a signed upper six bits and an unsigned lower six bits.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++) begin
      partial_high[index] <= multiplicand[index] * $signed(multiplier[index][11:6]);
      partial_low[index]  <= multiplicand[index] * $signed({1'b0, multiplier[index][5:0]});
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < 4; index++)
      product[index] <= $signed({partial_high[index], 6'b0}) + 24'(partial_low[index]);
  end

  // COMPLEX SUM
  always_ff @(posedge clk) begin
    sum_re <= 25'(product[0]) + 25'(product[1]);
    sum_im <= 25'(product[2]) - 25'(product[3]);
  end

  // ACCUMULATE
  always_ff @(posedge clk) begin
    acc_new[47:0]  <= (acc_clear ? 48'd0 : acc_old[47:0])  + 48'(sum_re);
    acc_new[95:48] <= (acc_clear ? 48'd0 : acc_old[95:48]) + 48'(sum_im);
  end

endmodule
