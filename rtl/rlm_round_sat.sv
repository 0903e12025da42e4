// Rounds a Q1.15 value to Q1.11, half to even, with saturation.
module rlm_round_sat (
  input  logic signed [15:0] value_in,
  output logic signed [11:0] value_out
);

  logic signed [11:0] truncated;
  logic               round_up;

  assign truncated = value_in[15:4];

  // Ties (dropped bits 1000) go up only when the kept LSB is odd.
  assign round_up = value_in[3] & (value_in[4] | (|value_in[2:0]));

  // Only the largest positive codes round past 2047
  assign value_out = (round_up && truncated != 12'sd2047) ? truncated + 12'sd1 : truncated;

endmodule
